# The row derivative's patched copy is synthesized with the top's own
# settings and constraints, into its own folder.
ROW_SYNTH := $(subst OUT_DIR=$(TOP_DIR) ,OUT_DIR=$(ROW_DIR) ,$(subst RTL_FILES='$(TOP_RTL)',RTL_FILES='$(ROW_RTL)',$(TOP_SYNTH)))
ifeq ($(and $(findstring OUT_DIR=$(ROW_DIR) ,$(ROW_SYNTH)),$(findstring RTL_FILES='$(ROW_SOURCE)/,$(ROW_SYNTH))),)
$(error the derivative's synthesis settings do not name its own folder and RTL)
endif

$(ROW_DIR)/stamps/synth.sum: $(ROW_DESIGN) $(SLICE_DIR)/kve_slice_slow.lib FORCE
	$(call stamp,$(ROW_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) $(SLICE_DIR)/kve_slice_slow.lib tools/synth.tcl,$(ROW_SYNTH))

$(ROW_DIR)/synth.v: $(ROW_DIR)/stamps/synth.sum
	rm -rf $(ROW_DIR)/stages $(ROW_DIR)/hints
	env $(ROW_SYNTH) $(GATESYN) tools/synth.tcl > $(ROW_DIR)/logs/synth.log 2>&1

# The router's own settings, which the tree and global-route stages read.
ROW_TOOL_SETTINGS := tools/laypnr_settings.tcl
# The router's own net setting that holds the slice branches to M6 and M7.
ROW_BRANCH_ROUTING := tools/row_branches.tcl
