CI_DIR := build/ci
CI_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := unit bench-slice bench-top selftests gpl-slice equiv-slice early-slice early-top floorplan-slice floorplan-bad-case \
  floorplan-top floorplan-top-bad-case rev-b-config bench-rev-b grade-config bench-slice-1ghz bench-grade grade-selftests \
  row-config bench-row row-selftests

FLOORPLAN_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(SLICE_MACRO_LEFS)' \
  FLOORPLAN_SCRIPT=flow/slice/floorplan.tcl $(filter TOP_LAYER=%,$(SLICE_FLOW))

# Each step logs to build/ci and leaves a mark when it passes. The steps run in
# this order, so that the slice's layout and views are built before the top.
define ci_step
	@echo "== $(1)"
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
	  touch $(CI_DIR)/$(1).passed; tail -n 4 $(CI_DIR)/$(1).log; echo "$(1): ok"; \
	else \
	  tail -n 40 $(CI_DIR)/$(1).log; echo "$(1): FAILED, see $(CI_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory -k $(addprefix ci-,$(CI_STEPS))
	@passed=$$(ls $(CI_DIR) | grep -c '\.passed$$'); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FUNCTION
ci-unit:
	$(call ci_step,unit,$(MAKE) unit UNIT_DIR=$(CI_DIR)/unit && $(MAKE) unit-selftest)

ci-bench-slice:
	$(call ci_step,bench-slice,signoff run signoff/kve_slice.toml --only $(CI_CHECKS))

ci-bench-top:
	$(call ci_step,bench-top,signoff run signoff/boreray_kve.toml --only $(CI_CHECKS))

# Checks that need no layout are shown rejecting their bad inputs.
ci-selftests:
	$(call ci_step,selftests,$(MAKE) view-merge-selftest handoff-modes-selftest ir-scaled-selftest \
	  own-checks-rev-b-selftest handoff-rev-b-selftest pins-kept-selftest input-reach-selftest && \
	  $(MAKE) -f tb/bench.mk bist-bits-selftest BENCH_DIR=$(CI_DIR)/bench)

# SLICE FLOW
# Unconstrained endpoints and constraints that match nothing fail the early
# sign-off below; illegal macros and open supplies fail the floorplan check.
ci-gpl-slice:
	$(call ci_step,gpl-slice,$(MAKE) gpl-slice)

ci-equiv-slice:
	$(call ci_step,equiv-slice,$(MAKE) equiv-slice)

# EARLY SIGN-OFF
# The top's synthesis reads every view of the slice, its abstract too.
ci-early-slice:
	$(call ci_step,early-slice,$(MAKE) $(SLICE_DIR)/place.def && signoff run signoff/kve_slice.toml --early $(SLICE_DIR)/place.def)

ci-early-top:
	$(call ci_step,early-top,$(MAKE) views-slice && $(MAKE) synth-top && signoff run signoff/boreray_kve.toml --early $(TOP_DIR)/synth.v)

# FLOORPLAN AND SCAN TARGETS
ci-floorplan-slice:
	$(call ci_step,floorplan-slice,$(MAKE) $(SLICE_DIR)/place.def && \
	  env $(FLOORPLAN_ENV) DEF=$(SLICE_DIR)/place.def openroad -exit -no_init -no_splash checks/slice_floorplan.tcl)

# The check must reject a layout that breaks its targets.
ci-floorplan-bad-case:
	$(call ci_step,floorplan-bad-case,env $(FLOORPLAN_ENV) tests/floorplan_bad_case.sh)

# The top's floorplan: slices, strip, channels, SRAMs and pins. Its bad case
# reads the slice's abstract.
TOP_FLOORPLAN_ENV = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(TOP_MACRO_LEFS)' \
  FLOORPLAN_SCRIPT=flow/top/floorplan.tcl $(filter TOP_LAYER=%,$(TOP_FLOW))

ci-floorplan-top:
	$(call ci_step,floorplan-top,$(MAKE) $(TOP_DIR)/place.def && \
	  env $(TOP_FLOORPLAN_ENV) DEF=$(TOP_DIR)/place.def openroad -exit -no_init -no_splash checks/top_floorplan.tcl)

ci-floorplan-top-bad-case:
	$(call ci_step,floorplan-top-bad-case,$(MAKE) $(SLICE_DIR)/kve_slice.lef && \
	  env $(TOP_FLOORPLAN_ENV) tests/top_floorplan_bad_case.sh)

# REVISION B
# B's configuration must be the generator's output from the top's. B's bench
# runs on the patched copy, and its run goes to its own folder, since a whole
# sign-off of B keeps its reports in sign-off's folder. The mask comparison
# needs both layouts and stays out of CI.
ci-rev-b-config:
	$(call ci_step,rev-b-config,$(MAKE) rev-b-config-check rev-b-config-selftest)

# The checks stand in a variable, since a comma would split the step's
# arguments.
REV_B_CI_CHECKS := lock,design,bench

ci-bench-rev-b:
	$(call ci_step,bench-rev-b,$(MAKE) rev-b-copy && \
	  signoff run signoff/boreray_kve_rev_b.toml --only $(REV_B_CI_CHECKS) --out $(CI_DIR)/signoff/boreray_kve_rev_b)

# THE 1 GHZ GRADE
# The grade's configurations read the function and the bench, on the slice's
# RTL and on the grade's patched copy. The outline-and-pins comparison and the
# other checks of the grade that need no layout are shown rejecting their
# bad inputs from committed cases.
ci-grade-config:
	$(call ci_step,grade-config,$(MAKE) grade-config-check grade-config-selftest)

ci-bench-slice-1ghz:
	$(call ci_step,bench-slice-1ghz,signoff run signoff/kve_slice_1ghz.toml --only $(REV_B_CI_CHECKS) \
	  --out $(CI_DIR)/signoff/kve_slice_1ghz)

ci-bench-grade:
	$(call ci_step,bench-grade,$(MAKE) grade-copy && \
	  signoff run signoff/boreray_kve_1ghz.toml --only $(REV_B_CI_CHECKS) --out $(CI_DIR)/signoff/boreray_kve_1ghz)

ci-grade-selftests:
	$(call ci_step,grade-selftests,$(MAKE) outline-compare-selftest kept-layouts-selftest map-latency-selftest \
	  own-checks-1ghz-selftest handoff-1ghz-selftest)

# THE ROW DERIVATIVE
# Its configuration must be the generator's output from A's, its bench runs on
# its patched copy, and its outline check and own checks are shown rejecting
# committed bad cases.
ci-row-config:
	$(call ci_step,row-config,$(MAKE) row-config-check row-config-selftest)

ci-bench-row:
	$(call ci_step,bench-row,$(MAKE) row-copy && \
	  signoff run signoff/boreray_kve_row.toml --only $(REV_B_CI_CHECKS) --out $(CI_DIR)/signoff/boreray_kve_row)

ci-row-selftests:
	$(call ci_step,row-selftests,$(MAKE) $(SLICE_DIR)/kve_slice.lef && $(MAKE) row-floorplan-selftest own-checks-row-selftest \
	  handoff-row-selftest row-estimate-selftest flat-timing-selftest row-port-gap-selftest)
