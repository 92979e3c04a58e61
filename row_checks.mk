# THE ROW DERIVATIVE'S OWN CHECKS
# A's checks on the derivative beside the released slice, with A's
# constraints in every mode and A's limits, into a folder of their own. The
# flat checks read both levels' netlists and parasitics from the sign-off
# runs of kve_slice and of the derivative.
ROW_TOP_DEF ?= $(ROW_DIR)/final.def
ROW_SLICE_DEF ?= $(SLICE_DIR)/final.def
ROW_SIGNOFF ?= $(SIGNOFF_DIR)/boreray_kve_row
ROW_SLICE_SIGNOFF ?= $(SIGNOFF_DIR)/kve_slice
ROW_CHECK_DIR ?= build/own_checks_row
ROW_CHECKS := scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold
# Release 1.6 holds the derivative's skew across the hierarchy to 60 ps.
ROW_SKEW_LIMIT := 60

.PHONY: own-checks-row own-checks-row-selftest $(addsuffix -row,$(ROW_CHECKS)) signoff-power-row \
  gate-runs-row gate-runs-row-selftest kept-layouts-row signoff-row signoff-row-record

# SETTINGS
ROW_CHECK_RTL = $(if $(wildcard $(ROW_DESIGN)),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROW_DESIGN)))
ROW_CHECK_SETTINGS = CHECK_DIR=$(ROW_CHECK_DIR) SLICE_DEF=$(ROW_SLICE_DEF) TOP_DEF=$(ROW_TOP_DEF) \
  XCHECK_RTL='$(ROW_CHECK_RTL)' \
  FLAT_TOP_SIGNOFF=$(ROW_SIGNOFF) FLAT_TOP_NETLIST=$(ROW_SIGNOFF)/layout/final.v \
  FLAT_TOP_PARASITICS=$(ROW_SIGNOFF)/parasitics \
  FLAT_SLICE_NETLIST=$(ROW_SLICE_SIGNOFF)/layout/final.v FLAT_SLICE_PARASITICS=$(ROW_SLICE_SIGNOFF)/parasitics \
  SKEW_LIMIT=$(ROW_SKEW_LIMIT)

# ALL CHECKS
# A sign-off run made before either DEF last changed would time another
# layout.
own-checks-row:
	@$(call require,own-checks-row,$(ROW_TOP_DEF) $(ROW_SLICE_DEF) $(ROW_SIGNOFF)/report.json \
	  $(ROW_SLICE_SIGNOFF)/report.json)
	@$(call layout_signed_off,$(ROW_SIGNOFF)/report.json,$(ROW_TOP_DEF)) || \
	  { echo "FAIL own-checks-row: the sign-off run in $(ROW_SIGNOFF) read another $(ROW_TOP_DEF)"; exit 1; }
	@$(call layout_signed_off,$(ROW_SLICE_SIGNOFF)/report.json,$(ROW_SLICE_DEF)) || \
	  { echo "FAIL own-checks-row: the sign-off run in $(ROW_SLICE_SIGNOFF) read another $(ROW_SLICE_DEF)"; exit 1; }
	@failed=""; \
	for check in $(ROW_CHECKS); do \
	  echo "== $$check"; \
	  $(SELF) $$check-row || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks-row:$$failed"; exit 1; fi; \
	echo "PASS own-checks-row: $(ROW_CHECKS) on $(ROW_TOP_DEF)"

# SCAN, CELLS AND FLAT CHECKS
scan-sim-row vt-hold-row flat-timing-row skew-row clock-slew-row:
	@$(SELF) $(@:-row=) $(ROW_CHECK_SETTINGS)

# RESET X CHECK
xcheck-row:
	@$(call require,xcheck-row,$(ROW_DESIGN))
	@$(SELF) xcheck $(ROW_CHECK_SETTINGS)

# STATIC IR DROP IN THE TEST MODES
# The slice's BIST and scan-shift runs are made here too, so that a clean
# build needs no runs of A's. Each of the derivative's runs counts the slices
# with the slice's run in its mode.
ROW_POWER_DIR ?= build/signoff_power_row
ROW_POWER_RUNS := $(foreach mode,$(POWER_MODES),kve_slice_$(mode) boreray_kve_row_$(mode))

signoff-power-row:
	@rm -rf $(addprefix $(ROW_POWER_DIR)/,$(ROW_POWER_RUNS))
	@mkdir -p $(ROW_POWER_DIR)
	@status=0; \
	for mode in $(POWER_MODES); do \
	  slice=$(ROW_POWER_DIR)/kve_slice_$$mode; top=$(ROW_POWER_DIR)/boreray_kve_row_$$mode; \
	  echo "== signoff-power-row kve_slice $$mode"; \
	  $(call signoff_run,signoff/kve_slice.$${mode}_power.toml,--only power$(comma)ir$(comma)lvs -j $(CHECK_THREADS) \
	    --out $$slice,$$slice.log); \
	  echo "== signoff-power-row boreray_kve_row $$mode"; \
	  $(call signoff_run,signoff/boreray_kve_row.$${mode}_power.toml,--only power$(comma)ir -j $(CHECK_THREADS) \
	    --out $$top -D slice_run=$$slice,$$top.log); \
	done; \
	for run in $(ROW_POWER_RUNS); do \
	  test -s $(ROW_POWER_DIR)/$$run/report.json \
	    || { echo "FAIL signoff-power-row: $$run left no report, see $(ROW_POWER_DIR)/$$run.log"; status=1; }; \
	done; \
	exit $$status

ROW_IR_RUNS = --slice workload=$(ROW_SLICE_SIGNOFF)/report.json --top workload=$(ROW_SIGNOFF)/report.json \
  $(foreach mode,$(POWER_MODES),--slice $(mode)=$(ROW_POWER_DIR)/kve_slice_$(mode)/report.json \
    --top $(mode)=$(ROW_POWER_DIR)/boreray_kve_row_$(mode)/report.json)

ir-scaled-row: signoff-power-row
	@python3 scripts/ir_scaled.py $(ROW_IR_RUNS)

# SELFTEST
# The bad case is a sign-off report of another top DEF.
ROW_SELFTEST_DIR := $(ROW_CHECK_DIR)/selftest

own-checks-row-selftest:
	@mkdir -p $(ROW_SELFTEST_DIR)/other_layout
	@$(call require,own-checks-row-selftest,tests/cases/rev_b_other_layout.json tests/cases/top_floorplan_bad.def \
	  tests/cases/slice_floorplan_bad.def)
	@cp tests/cases/rev_b_other_layout.json $(ROW_SELFTEST_DIR)/other_layout/report.json
	@if $(SELF) own-checks-row ROW_CHECKS= ROW_SIGNOFF=$(ROW_SELFTEST_DIR)/other_layout \
	  ROW_SLICE_SIGNOFF=$(ROW_SELFTEST_DIR)/other_layout ROW_TOP_DEF=tests/cases/top_floorplan_bad.def \
	  ROW_SLICE_DEF=tests/cases/slice_floorplan_bad.def > $(ROW_SELFTEST_DIR)/other_layout.log 2>&1; then \
	  echo "FAIL own-checks-row-selftest: a sign-off run on another layout passed"; exit 1; fi
	@grep -q '^FAIL own-checks-row: the sign-off run in .* read another tests/cases/top_floorplan_bad.def' \
	  $(ROW_SELFTEST_DIR)/other_layout.log || \
	  { echo "FAIL own-checks-row-selftest: the other layout failed for another reason, see $(ROW_SELFTEST_DIR)/other_layout.log"; exit 1; }
	@echo "PASS own-checks-row-selftest: a sign-off run on another layout refused"

# GATE-LEVEL RUNS
# Every bench entry on the routed derivative and slice together, with B's
# bench from the derivative's copy at A's period. The simulator keeps to the
# bench's four threads.
ROW_GATE_DIR := build/gate_runs_row
ROW_PERIOD_NS := 1.111
ROW_GATE_NETLISTS = $(ROW_SIGNOFF)/layout/final.v $(ROW_SLICE_SIGNOFF)/layout/final.v
ROW_BENCH := $(MAKE) -s --no-print-directory -f tb/bench.mk
ROW_GATE_RUNS = BENCH_DIR=$1 CHECK_THREADS=4 PERIOD_NS=$(ROW_PERIOD_NS) \
  BENCH_FILES='$(call grade_bench_files,$(ROW_SOURCE)/tb)' \
  GATE_TOP_NETLIST=$(ROW_SIGNOFF)/layout/final.v GATE_SLICE_NETLIST=$(ROW_SLICE_SIGNOFF)/layout/final.v

gate-runs-row: $(ROW_DESIGN)
	@$(call require,gate-runs-row,$(ROW_GATE_NETLISTS))
	@mkdir -p $(ROW_GATE_DIR)
	@start=$$(date +%s); \
	$(ROW_BENCH) gate-runs $(call ROW_GATE_RUNS,$(ROW_GATE_DIR)) > $(ROW_GATE_DIR)/gate-runs.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	cat $(ROW_GATE_DIR)/gate-runs.log; \
	passed=$$(grep -c '^PASS .* s  +test=' $(ROW_GATE_DIR)/gate-runs.log); \
	total=$$(grep -c '^\(PASS\|FAIL\) .* s  +test=' $(ROW_GATE_DIR)/gate-runs.log); \
	if [ $$status -eq 0 ] && [ $$total -gt 0 ] && [ $$passed -eq $$total ]; then \
	  echo "PASS gate-runs-row: $$passed of $$total runs pass at $(ROW_PERIOD_NS) ns on $(ROW_SIGNOFF) and $(ROW_SLICE_SIGNOFF) in $$seconds s"; \
	else \
	  echo "FAIL gate-runs-row: $$passed of $$total runs pass on $(ROW_SIGNOFF) and $(ROW_SLICE_SIGNOFF), see $(ROW_GATE_DIR)"; exit 1; \
	fi

# The locked bench's own bad case, command bits 0 and 1 swapped in a copy of
# the routed derivative.
gate-runs-row-selftest: $(ROW_DESIGN)
	@$(call require,gate-runs-row-selftest,$(ROW_GATE_NETLISTS))
	@$(ROW_BENCH) gate-runs-selftest $(call ROW_GATE_RUNS,build/gate_runs_row_selftest)
	@echo "PASS gate-runs-row-selftest: B's bench at $(ROW_PERIOD_NS) ns rejected $(ROW_SIGNOFF)/layout/final.v with command bits 0 and 1 swapped"

# RELEASED LAYOUTS KEPT
# Every level's layout keeps the sums of release 1.8 (run 37).
ROW_KEPT_SUMS ?= runs/r37_layouts.sha256
ROW_KEPT_DIR := build/kept_layouts_row

kept-layouts-row:
	@$(call require,kept-layouts-row,$(ROW_KEPT_SUMS))
	@mkdir -p $(ROW_KEPT_DIR)
	@status=0; \
	for sums in $(ROW_KEPT_SUMS); do \
	  log=$(ROW_KEPT_DIR)/$$(basename $$sums .sha256).log; \
	  (cd $(KEPT_ROOT) && sha256sum --strict -c $(CURDIR)/$$sums) > $$log 2>&1; result=$$?; \
	  cat $$log; \
	  if [ $$result -eq 0 ]; then \
	    echo "PASS kept_layouts: $$(grep -c ': OK$$' $$log) files under $(KEPT_ROOT) carry the sums of $$sums"; \
	  else \
	    echo "FAIL kept_layouts: files under $(KEPT_ROOT) differ from $$sums"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL kept-layouts-row: a released layout under $(KEPT_ROOT) has changed"; exit 1; fi; \
	echo "PASS kept-layouts-row: the layouts of $(ROW_KEPT_SUMS) are kept under $(KEPT_ROOT)"

# SIGN-OFF OF THE DERIVATIVE
# Every level is built first, the released grades too, since their layouts
# are checked against their sums. The slice's run comes before the
# derivative's, which takes each slice's verdict and power from it. The own
# checks, the floorplan, the gate-level runs and the kept layouts follow.
# Every step runs even when one before it fails, and the target fails at the
# end unless both runs say SIGNOFF PASS and every check passes.
ROW_LEVELS := kve_slice boreray_kve_row
ROW_RECORD_CHECKS := own-checks-row row-floorplan-check gate-runs-row kept-layouts-row flat-kept

# $(call signoff_row,OPTIONS)
define signoff_row
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for name in $(ROW_LEVELS); do \
	  echo "== signoff $$name"; \
	  $(call signoff_run,signoff/$$name.toml,$1,$(SIGNOFF_DIR)/$$name.log); \
	  grep -q '^SIGNOFF PASS ' $(SIGNOFF_DIR)/$$name.log || status=1; \
	done; \
	for check in $(ROW_RECORD_CHECKS); do \
	  echo "== $$check"; \
	  { $(SELF) $$check 2>&1 || echo "FAIL $$check: the target failed"; } | tee $(SIGNOFF_DIR)/$$check.log; \
	  if grep -q '^FAIL' $(SIGNOFF_DIR)/$$check.log || ! grep -q '^PASS' $(SIGNOFF_DIR)/$$check.log; then status=1; fi; \
	done; \
	echo "== verdicts"; \
	for name in $(ROW_LEVELS); do \
	  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)[ :]' $(SIGNOFF_DIR)/$$name.log | tail -n 1 | grep . \
	    || echo "SIGNOFF ERROR $$name: no verdict, see $(SIGNOFF_DIR)/$$name.log"; \
	done; \
	for check in $(ROW_RECORD_CHECKS); do \
	  grep -E '^(PASS|FAIL) ' $(SIGNOFF_DIR)/$$check.log | tail -n 1 | grep . \
	    || echo "FAIL $$check: no result, see $(SIGNOFF_DIR)/$$check.log"; \
	done; \
	exit $$status
endef

signoff-row: all rev-b grade row
	$(call signoff_row,)

signoff-row-record: all rev-b grade row
	$(call signoff_row,--record)

# BRANCH WIRE AND HIERARCHY GAP
# Each slice branch's wire delay and the gap between the slices' and the top's
# mean register arrival, read flat on sign-off's parasitics in func.
.PHONY: clock-branches clock-branches-row
clock-branches:
	$(call flat_runs,scripts/clock_branches.tcl,clock_branches)

clock-branches-row:
	@$(SELF) clock-branches $(ROW_CHECK_SETTINGS) FLAT_MODES=func

# CORRECTED FLAT TIMING OF THE KEPT LAYOUTS
# A, B and the 1 GHz grade keep their layouts, and their flat figures are read
# again with the corrected check. Each check needs sign-off's parasitics and
# timing tables of its top, so these groups run first, two at a time, each in
# its own folder; such a run is no sign-off.
KEPT_FLAT_RUNS := boreray_kve:boreray_kve_rev_b kve_slice_1ghz:boreray_kve_1ghz
KEPT_FLAT_GROUPS := parasitics,slack

.PHONY: flat-kept
flat-kept:
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for pair in $(KEPT_FLAT_RUNS); do \
	  for name in $${pair%%:*} $${pair##*:}; do \
	    signoff run signoff/$$name.toml --only $(KEPT_FLAT_GROUPS) -j 4 > $(SIGNOFF_DIR)/$$name.flat.log 2>&1 & \
	  done; \
	  wait; \
	  for name in $${pair%%:*} $${pair##*:}; do \
	    grep -q '^SIGNOFF PARTIAL ' $(SIGNOFF_DIR)/$$name.flat.log && ! grep -q '^FAIL ' $(SIGNOFF_DIR)/$$name.flat.log || \
	      { echo "FAIL flat-kept: sign-off's timing of $$name failed, see $(SIGNOFF_DIR)/$$name.flat.log"; status=1; }; \
	  done; \
	done; \
	echo "== A"; $(SELF) flat-timing || status=1; \
	echo "== B"; $(SELF) flat-timing $(REV_B_CHECK_SETTINGS) || status=1; \
	echo "== 1 GHz"; $(SELF) flat-timing-1ghz || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL flat-kept: a kept layout's corrected flat timing failed"; exit 1; fi; \
	echo "PASS flat-kept: the corrected flat timing passes on A, B and the 1 GHz grade"
