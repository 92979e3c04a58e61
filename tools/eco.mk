# Revision B's patched copy is synthesized with the top's own settings, into
# its own folder.
REV_B_SYNTH := $(subst OUT_DIR=$(TOP_DIR) ,OUT_DIR=$(REV_B_DIR) ,$(subst RTL_FILES='$(TOP_RTL)',RTL_FILES='$(REV_B_RTL)',$(TOP_SYNTH)))
ifeq ($(and $(findstring OUT_DIR=$(REV_B_DIR) ,$(REV_B_SYNTH)),$(findstring RTL_FILES='$(REV_B_SOURCE)/,$(REV_B_SYNTH))),)
$(error revision B's synthesis settings do not name its own folder and RTL)
endif

$(REV_B_DIR)/stamps/synth.sum: $(REV_B_DESIGN) $(SLICE_DIR)/kve_slice_slow.lib FORCE
	$(call stamp,$(REV_B_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) $(SLICE_DIR)/kve_slice_slow.lib tools/synth.tcl,$(REV_B_SYNTH))

$(REV_B_DIR)/synth.v: $(REV_B_DIR)/stamps/synth.sum
	rm -rf $(REV_B_DIR)/stages $(REV_B_DIR)/hints
	env $(REV_B_SYNTH) $(GATESYN) tools/synth.tcl > $(REV_B_DIR)/logs/synth.log 2>&1
