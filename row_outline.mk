# FLOORPLAN OF THE ROW DERIVATIVE
# Slices, channels, strip, outline, SRAMs, pins, identification cells and
# spare cells, read from the final layout unless another DEF is named, for
# example the placed one: make row-floorplan-check ROW_FLOORPLAN_DEF=$(ROW_DIR)/place.def
ROW_FLOORPLAN_DIR := build/row_floorplan
ROW_FLOORPLAN_DEF ?= $(ROW_DIR)/final.def

# The top layer and the strip's height are taken from the derivative's flow
# settings, so that the check reads what the floorplan and the router are given.
ROW_FLOORPLAN_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(TOP_MACRO_LEFS)' \
  FLOORPLAN_SCRIPT=flow/row/floorplan.tcl $(lastword $(filter TOP_LAYER=%,$(ROW_FLOW))) \
  $(lastword $(filter STRIP_HEIGHT=%,$(ROW_FLOW)))

.PHONY: row-floorplan-check row-floorplan-selftest

# The DEF is no prerequisite, so that the check never starts a build of the
# derivative. A missing DEF fails every verdict.
row-floorplan-check:
	@mkdir -p $(ROW_FLOORPLAN_DIR)
	@env $(ROW_FLOORPLAN_ENV) DEF=$(ROW_FLOORPLAN_DEF) openroad -exit -no_init -no_splash checks/row_floorplan.tcl \
	  > $(ROW_FLOORPLAN_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^row floorplan:' $(ROW_FLOORPLAN_DIR)/check.log; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL ' $(ROW_FLOORPLAN_DIR)/check.log || \
	    echo "FAIL row-floorplan-check: the check stopped, see $(ROW_FLOORPLAN_DIR)/check.log"; \
	  exit 1; \
	fi; \
	echo "PASS row-floorplan-check: every verdict holds on $(ROW_FLOORPLAN_DEF)"

# The bad cases are committed DEFs that read the slice's abstract.
row-floorplan-selftest:
	@$(call require,row-floorplan-selftest,$(SLICE_DIR)/kve_slice.lef)
	@env $(ROW_FLOORPLAN_ENV) tests/row_floorplan_bad_case.sh
