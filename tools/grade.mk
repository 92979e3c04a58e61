# The 1 GHz grade's patched copy is synthesized with the top's own settings
# and the grade's functional constraints, into its own folder.
GRADE_SYNTH := $(subst SDC=$(TOP_SDC) ,SDC=$(GRADE_SDC) ,$(subst OUT_DIR=$(TOP_DIR) ,OUT_DIR=$(GRADE_DIR) ,$(subst \
  RTL_FILES='$(TOP_RTL)',RTL_FILES='$(GRADE_RTL)',$(subst $(SLICE_DIR)/kve_slice_slow.lib,$(GRADE_SLICE_DIR)/kve_slice_slow.lib,$(TOP_SYNTH))))) \
  $(GRADE_SYNTH_SETTINGS)
ifeq ($(and $(findstring OUT_DIR=$(GRADE_DIR) ,$(GRADE_SYNTH)),$(findstring RTL_FILES='$(GRADE_SOURCE)/,$(GRADE_SYNTH)),$(findstring SDC=$(GRADE_SDC) ,$(GRADE_SYNTH))),)
$(error the grade's synthesis settings do not name its own folder, RTL and constraints)
endif

$(GRADE_DIR)/stamps/synth.sum: $(GRADE_DESIGN) $(GRADE_SLICE_DIR)/kve_slice_slow.lib FORCE
	$(call stamp,$(GRADE_RTL) $(GRADE_SDC) $(GRADE_SDC_PARTS) $(GRADE_SLICE_DIR)/kve_slice_slow.lib tools/synth.tcl,$(GRADE_SYNTH))

$(GRADE_DIR)/synth.v: $(GRADE_DIR)/stamps/synth.sum
	rm -rf $(GRADE_DIR)/stages $(GRADE_DIR)/hints
	env $(GRADE_SYNTH) $(GATESYN) tools/synth.tcl > $(GRADE_DIR)/logs/synth.log 2>&1

# The router's own settings, which the tree and global-route stages read.
GRADE_TOOL_SETTINGS := tools/laypnr_settings.tcl
