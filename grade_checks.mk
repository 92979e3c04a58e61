# THE 1 GHZ GRADE'S OWN CHECKS
# The 900 MHz grade's checks, on the grade's levels and into a folder of their
# own. The slice is the released one as the grade signs it off
# (kve_slice_1ghz), and the flat checks read both levels' netlists and
# parasitics from the grade's sign-off runs. Revision A can stand in for the
# grade with GRADE_TOP_DEF=build/boreray_kve/final.def
# GRADE_SIGNOFF=build/signoff/boreray_kve GRADE_SLICE_SIGNOFF=build/signoff/kve_slice
GRADE_DIR ?= build/boreray_kve_1ghz
GRADE_SLICE_DIR ?= $(SLICE_DIR)
GRADE_TOP_DEF ?= $(GRADE_DIR)/final.def
GRADE_SLICE_DEF ?= $(GRADE_SLICE_DIR)/final.def
GRADE_CHECK_DESIGN ?= $(GRADE_DIR)/boreray_kve_1ghz.json
GRADE_SIGNOFF ?= $(SIGNOFF_DIR)/boreray_kve_1ghz
GRADE_SLICE_SIGNOFF ?= $(SIGNOFF_DIR)/kve_slice_1ghz
GRADE_CHECK_DIR ?= build/own_checks_1ghz
GRADE_CHECKS := scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold

# Until the Makefile includes this file, the checks call each other with it
# named after the Makefile.
GRADE_CHECKS_FILE := $(lastword $(MAKEFILE_LIST))
GRADE_SELF = $(SELF)$(if $(findstring include $(GRADE_CHECKS_FILE),$(file < $(firstword $(MAKEFILE_LIST)))),, \
  -f $(GRADE_CHECKS_FILE))

.PHONY: own-checks-1ghz own-checks-1ghz-selftest $(addsuffix -1ghz,$(GRADE_CHECKS)) signoff-power-1ghz

# LIMITS
# Skew is held to 90 ps of the 1,000 ps period. The scaled drop, clock slew,
# the SLVT share and the hold buffers keep the 900 MHz limits, which the
# constraints and the scripts hold already.
GRADE_SKEW_LIMIT := 90

# SETTINGS
GRADE_CHECK_RTL = $(if $(wildcard $(GRADE_CHECK_DESIGN)),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_CHECK_DESIGN)))
GRADE_TOP_LEFS = $(subst $(SLICE_DIR)/kve_slice.lef,$(GRADE_SLICE_DIR)/kve_slice.lef,$(TOP_LEFS))
GRADE_CHECK_SETTINGS = CHECK_DIR=$(GRADE_CHECK_DIR) SLICE_DEF=$(GRADE_SLICE_DEF) TOP_DEF=$(GRADE_TOP_DEF) \
  TOP_LEFS='$(GRADE_TOP_LEFS)' XCHECK_RTL='$(GRADE_CHECK_RTL)' \
  FLAT_TOP_SIGNOFF=$(GRADE_SIGNOFF) FLAT_TOP_NETLIST=$(GRADE_SIGNOFF)/layout/final.v \
  FLAT_TOP_PARASITICS=$(GRADE_SIGNOFF)/parasitics \
  FLAT_SLICE_NETLIST=$(GRADE_SLICE_SIGNOFF)/layout/final.v FLAT_SLICE_PARASITICS=$(GRADE_SLICE_SIGNOFF)/parasitics \
  SKEW_LIMIT=$(GRADE_SKEW_LIMIT)

# ALL CHECKS
# A sign-off run made before either DEF last changed would time another
# layout.
own-checks-1ghz:
	@$(call require,own-checks-1ghz,$(GRADE_TOP_DEF) $(GRADE_SLICE_DEF) $(GRADE_SIGNOFF)/report.json \
	  $(GRADE_SLICE_SIGNOFF)/report.json)
	@$(call layout_signed_off,$(GRADE_SIGNOFF)/report.json,$(GRADE_TOP_DEF)) || \
	  { echo "FAIL own-checks-1ghz: the sign-off run in $(GRADE_SIGNOFF) read another $(GRADE_TOP_DEF)"; exit 1; }
	@$(call layout_signed_off,$(GRADE_SLICE_SIGNOFF)/report.json,$(GRADE_SLICE_DEF)) || \
	  { echo "FAIL own-checks-1ghz: the sign-off run in $(GRADE_SLICE_SIGNOFF) read another $(GRADE_SLICE_DEF)"; exit 1; }
	@failed=""; \
	for check in $(GRADE_CHECKS); do \
	  echo "== $$check"; \
	  $(GRADE_SELF) $$check-1ghz || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks-1ghz:$$failed"; exit 1; fi; \
	echo "PASS own-checks-1ghz: $(GRADE_CHECKS) on $(GRADE_TOP_DEF)"

# SCAN, RESET AND CELLS
scan-sim-1ghz vt-hold-1ghz:
	@$(SELF) $(@:-1ghz=) $(GRADE_CHECK_SETTINGS)

xcheck-1ghz:
	@$(call require,xcheck-1ghz,$(GRADE_CHECK_DESIGN))
	@$(SELF) xcheck $(GRADE_CHECK_SETTINGS)

# FLAT CHECKS
# func and mbist are timed with the grade's constraints, and the scan modes
# with A's, which serve both grades at the tester's clock.
GRADE_SDC_NAME := boreray_kve_1ghz
GRADE_SDC_MODES := func mbist

flat-timing-1ghz skew-1ghz clock-slew-1ghz:
	@status=0; \
	$(SELF) $(@:-1ghz=) $(GRADE_CHECK_SETTINGS) FLAT_MODES='$(GRADE_SDC_MODES)' FLAT_SDC_NAME=$(GRADE_SDC_NAME) \
	  || status=1; \
	$(SELF) $(@:-1ghz=) $(GRADE_CHECK_SETTINGS) FLAT_MODES='$(filter-out $(GRADE_SDC_MODES),$(FLAT_MODES))' \
	  || status=1; \
	exit $$status

# STATIC IR DROP IN THE TEST MODES
# As for the 900 MHz grade, with the grade's configurations, whose BIST runs
# at 1 GHz. The power runs go one at a time on CHECK_THREADS cores.
GRADE_POWER_DIR ?= build/signoff_power_1ghz
GRADE_POWER_RUNS := $(foreach mode,$(POWER_MODES),kve_slice_1ghz_$(mode) boreray_kve_1ghz_$(mode))

signoff-power-1ghz:
	@rm -rf $(addprefix $(GRADE_POWER_DIR)/,$(GRADE_POWER_RUNS))
	@mkdir -p $(GRADE_POWER_DIR)
	@status=0; \
	for mode in $(POWER_MODES); do \
	  slice=$(GRADE_POWER_DIR)/kve_slice_1ghz_$$mode; top=$(GRADE_POWER_DIR)/boreray_kve_1ghz_$$mode; \
	  echo "== signoff-power-1ghz kve_slice_1ghz $$mode"; \
	  $(call signoff_run,signoff/kve_slice_1ghz.$${mode}_power.toml,--only power$(comma)ir$(comma)lvs -j $(CHECK_THREADS) \
	    --out $$slice -D slice=$(GRADE_SLICE_DIR),$$slice.log); \
	  echo "== signoff-power-1ghz boreray_kve_1ghz $$mode"; \
	  $(call signoff_run,signoff/boreray_kve_1ghz.$${mode}_power.toml,--only power$(comma)ir -j $(CHECK_THREADS) \
	    --out $$top -D grade=$(GRADE_DIR) -D slice=$(GRADE_SLICE_DIR) -D slice_run=$$slice,$$top.log); \
	done; \
	for run in $(GRADE_POWER_RUNS); do \
	  test -s $(GRADE_POWER_DIR)/$$run/report.json \
	    || { echo "FAIL signoff-power-1ghz: $$run left no report, see $(GRADE_POWER_DIR)/$$run.log"; status=1; }; \
	done; \
	exit $$status

GRADE_IR_RUNS = --slice workload=$(GRADE_SLICE_SIGNOFF)/report.json --top workload=$(GRADE_SIGNOFF)/report.json \
  $(foreach mode,$(POWER_MODES),--slice $(mode)=$(GRADE_POWER_DIR)/kve_slice_1ghz_$(mode)/report.json \
    --top $(mode)=$(GRADE_POWER_DIR)/boreray_kve_1ghz_$(mode)/report.json)

ir-scaled-1ghz: signoff-power-1ghz
	@python3 scripts/ir_scaled.py $(GRADE_IR_RUNS)

# SELFTEST
# The bad cases are a sign-off report of another top DEF and a slice register
# 94 ps late, which passes at 100 ps.
GRADE_SELFTEST_DIR := $(GRADE_CHECK_DIR)/selftest
GRADE_SKEW_CASE = $(FLAT_BAD_CASE) SLICE_NETLIST=tests/cases/skew_grade_slice.v REPORT_DIR=$(GRADE_SELFTEST_DIR)

own-checks-1ghz-selftest:
	@mkdir -p $(GRADE_SELFTEST_DIR)/other_layout
	@$(call require,own-checks-1ghz-selftest,tests/cases/rev_b_other_layout.json tests/cases/top_floorplan_bad.def \
	  tests/cases/slice_floorplan_bad.def tests/cases/skew_grade_slice.v)
	@cp tests/cases/rev_b_other_layout.json $(GRADE_SELFTEST_DIR)/other_layout/report.json
	@if $(GRADE_SELF) own-checks-1ghz GRADE_CHECKS= GRADE_SIGNOFF=$(GRADE_SELFTEST_DIR)/other_layout \
	  GRADE_SLICE_SIGNOFF=$(GRADE_SELFTEST_DIR)/other_layout GRADE_TOP_DEF=tests/cases/top_floorplan_bad.def \
	  GRADE_SLICE_DEF=tests/cases/slice_floorplan_bad.def > $(GRADE_SELFTEST_DIR)/other_layout.log 2>&1; then \
	  echo "FAIL own-checks-1ghz-selftest: a sign-off run on another layout passed"; exit 1; fi
	@grep -q '^FAIL own-checks-1ghz: the sign-off run in .* read another tests/cases/top_floorplan_bad.def' \
	  $(GRADE_SELFTEST_DIR)/other_layout.log || \
	  { echo "FAIL own-checks-1ghz-selftest: the other layout failed for another reason, see $(GRADE_SELFTEST_DIR)/other_layout.log"; exit 1; }
	@$(call time_flat,scripts/clock_skew.tcl,$(GRADE_SKEW_CASE) SKEW_LIMIT=,$(GRADE_SELFTEST_DIR)/skew_900mhz.log) || \
	  { echo "FAIL own-checks-1ghz-selftest: the late slice register failed at 100 ps, see $(GRADE_SELFTEST_DIR)/skew_900mhz.log"; exit 1; }
	@if $(call time_flat,scripts/clock_skew.tcl,$(GRADE_SKEW_CASE) SKEW_LIMIT=$(GRADE_SKEW_LIMIT),$(GRADE_SELFTEST_DIR)/skew.log); then \
	  echo "FAIL own-checks-1ghz-selftest: a slice register 94 ps late passed at $(GRADE_SKEW_LIMIT) ps"; exit 1; fi
	@grep -q '^FAIL clock_skew func slow: skew 9[0-9.]* ps .*(limit $(GRADE_SKEW_LIMIT))' $(GRADE_SELFTEST_DIR)/skew.log || \
	  { echo "FAIL own-checks-1ghz-selftest: the late slice register failed for another reason, see $(GRADE_SELFTEST_DIR)/skew.log"; exit 1; }
	@echo "PASS own-checks-1ghz-selftest: a sign-off run on another layout refused, \
	$$(sed -n 's/^PASS clock_skew func slow: \(skew [0-9.]* ps\).*/\1/p' $(GRADE_SELFTEST_DIR)/skew_900mhz.log) passes at 100 ps \
	and fails at $(GRADE_SKEW_LIMIT) ps"
