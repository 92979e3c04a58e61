# The ECO's patched copy is synthesized with the top's own settings, into the
# ECO's folder.
ECO_SYNTH := $(subst OUT_DIR=$(TOP_DIR) ,OUT_DIR=$(ECO_DIR) ,$(subst RTL_FILES='$(TOP_RTL)',RTL_FILES='$(ECO_RTL)',$(TOP_SYNTH)))
ifeq ($(and $(findstring OUT_DIR=$(ECO_DIR) ,$(ECO_SYNTH)),$(findstring RTL_FILES='$(ECO_SOURCE)/,$(ECO_SYNTH))),)
$(error the ECO's synthesis settings do not name its own folder and RTL)
endif

$(ECO_DIR)/stamps/synth.sum: $(ECO_DESIGN) $(SLICE_DIR)/kve_slice_slow.lib FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) $(SLICE_DIR)/kve_slice_slow.lib tools/synth.tcl,$(ECO_SYNTH))

$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth.sum
	rm -rf $(ECO_DIR)/stages $(ECO_DIR)/hints
	env $(ECO_SYNTH) $(GATESYN) tools/synth.tcl > $(ECO_DIR)/logs/synth.log 2>&1
