# GRADE BENCH
# The 1 GHz grade's bench is B's, from the grade's patched copy, and its files
# are listed in the order of the locked bench's own.
GRADE_BENCH_NAMES := kve_ref kve_mapper kve_host kve_scoreboard kve_ring kve_tap kve_env kve_tb
grade_bench_files = $(foreach name,$(GRADE_BENCH_NAMES),$1/$(name).sv)

.PHONY: map-latency map-latency-selftest gate-runs-1ghz gate-runs-1ghz-selftest

# MAPPING LATENCY
# The tracker is sized for 96 cycles of mapping, while the 900 MHz grade's
# engine takes 107 ns, which is 107 cycles at 1 GHz. The patch raises the
# workload's drawn bound and its misses' fixed latency to 107 in a copy of
# the grade's bench. The locked workload's limit of 4.0 cycles a command can
# fail in that copy, so the check is on the measurement alone and the bench
# verdicts are reported with it.
MAP_LATENCY_DIR := build/map_latency
MAP_LATENCY_PATCH := bench/map_latency_107.patch
MAP_LATENCY_SEEDS ?= 1 2 3 4 5
MAP_LATENCY_PERIOD := 1.0
MAP_LATENCY_CHECK = python3 scripts/map_latency.py --bound 96 --raised-bound 107 --period-ns $(MAP_LATENCY_PERIOD)

# $(call bench_copy,DIR,PATCH)
bench_copy = rm -rf $1 && mkdir -p $1 && cp -r $(GRADE_SOURCE)/tb $1/ && \
  { patch -p1 -N -s --no-backup-if-mismatch -d $1 -i $(CURDIR)/$2 || \
    { echo "FAIL map-latency: $2 does not apply to the grade's bench"; exit 1; }; }

# $(call bench_build,DIR,BENCH_TB)
bench_build = $(MAKE) -s --no-print-directory -f tb/bench.mk bench BENCH_DIR=$1 RTL_DIR=$(GRADE_SOURCE)/rtl \
  BENCH_FILES='$(call grade_bench_files,$2)' > $1/make.log 2>&1 || \
  { echo "FAIL map-latency: the bench in $1 did not build, see $1/make.log"; exit 1; }

# $(call workload_runs,DIR)
workload_runs = rm -f $1/workload.seed*.log; \
  for seed in $(MAP_LATENCY_SEEDS); do \
    $1/obj/Vkve_tb +verilator+seed+$$seed +test=workload +period_ns=$(MAP_LATENCY_PERIOD) > $1/workload.seed$$seed.log 2>&1 || \
      { echo "FAIL map-latency: seed $$seed in $1 exited with $$?, see $1/workload.seed$$seed.log"; exit 1; }; \
  done

map-latency: $(GRADE_DESIGN)
	@mkdir -p $(MAP_LATENCY_DIR)/bound_96
	@$(call bench_build,$(MAP_LATENCY_DIR)/bound_96,$(GRADE_SOURCE)/tb)
	@$(call bench_copy,$(MAP_LATENCY_DIR)/bound_107,$(MAP_LATENCY_PATCH))
	@$(call bench_build,$(MAP_LATENCY_DIR)/bound_107,$(MAP_LATENCY_DIR)/bound_107/tb)
	@$(call workload_runs,$(MAP_LATENCY_DIR)/bound_96)
	@$(call workload_runs,$(MAP_LATENCY_DIR)/bound_107)
	@$(MAP_LATENCY_CHECK) --out $(MAP_LATENCY_DIR)/summary.txt \
	  --base $(foreach seed,$(MAP_LATENCY_SEEDS),$(MAP_LATENCY_DIR)/bound_96/workload.seed$(seed).log) \
	  --raised $(foreach seed,$(MAP_LATENCY_SEEDS),$(MAP_LATENCY_DIR)/bound_107/workload.seed$(seed).log)

# The bad patch raises the mapping model's default bound, which the workload
# sets back to 96, so the check must find no latency over 96. A log without
# its figure and a missing log must be refused too.
MAP_LATENCY_SELFTEST_DIR := build/map_latency_selftest

map-latency-selftest: $(GRADE_DESIGN)
	@rm -rf $(MAP_LATENCY_SELFTEST_DIR) && mkdir -p $(MAP_LATENCY_SELFTEST_DIR)
	@$(call bench_copy,$(MAP_LATENCY_SELFTEST_DIR)/default_bound,tests/cases/map_latency_bad.patch)
	@$(call bench_build,$(MAP_LATENCY_SELFTEST_DIR)/default_bound,$(MAP_LATENCY_SELFTEST_DIR)/default_bound/tb)
	@$(call workload_runs,$(MAP_LATENCY_SELFTEST_DIR)/default_bound)
	@if $(MAP_LATENCY_CHECK) --raised $(foreach seed,$(MAP_LATENCY_SEEDS),$(MAP_LATENCY_SELFTEST_DIR)/default_bound/workload.seed$(seed).log) \
	  > $(MAP_LATENCY_SELFTEST_DIR)/default_bound.out; then \
	  echo "FAIL map-latency-selftest: a copy with the workload's bound left at 96 passed"; exit 1; fi
	@grep -q '^FAIL map_latency: longest mapping latency 96 at seed [0-9]* of the raised copy, not above 96' \
	  $(MAP_LATENCY_SELFTEST_DIR)/default_bound.out || \
	  { echo "FAIL map-latency-selftest: the copy failed for another reason, see $(MAP_LATENCY_SELFTEST_DIR)/default_bound.out"; exit 1; }
	@if $(MAP_LATENCY_CHECK) --raised tests/cases/map_latency_no_figure.log > $(MAP_LATENCY_SELFTEST_DIR)/no_figure.out; then \
	  echo "FAIL map-latency-selftest: a log without its figure passed"; exit 1; fi
	@grep -q '^FAIL map_latency: 0 FIGURE cycles_per_command lines' $(MAP_LATENCY_SELFTEST_DIR)/no_figure.out || \
	  { echo "FAIL map-latency-selftest: the log without its figure failed for another reason, see $(MAP_LATENCY_SELFTEST_DIR)/no_figure.out"; exit 1; }
	@if $(MAP_LATENCY_CHECK) --raised $(MAP_LATENCY_SELFTEST_DIR)/missing.log > $(MAP_LATENCY_SELFTEST_DIR)/missing.out; then \
	  echo "FAIL map-latency-selftest: a missing log passed"; exit 1; fi
	@grep -q '^FAIL map_latency: cannot read' $(MAP_LATENCY_SELFTEST_DIR)/missing.out || \
	  { echo "FAIL map-latency-selftest: the missing log failed for another reason, see $(MAP_LATENCY_SELFTEST_DIR)/missing.out"; exit 1; }
	@echo "PASS map-latency-selftest: refused a copy with only the model's default bound raised" \
	  "($$(grep -o 'longest mapping latency 96 at seed [0-9]*' $(MAP_LATENCY_SELFTEST_DIR)/default_bound.out)), a log without its figure and a missing log"

# GATE-LEVEL RUNS
# Every bench entry on the grade's routed netlists of both levels, with the
# grade's bench. The simulator keeps to the bench's four threads.
GRADE_SIGNOFF ?= $(SIGNOFF_DIR)/boreray_kve_1ghz
GRADE_SLICE_SIGNOFF ?= $(SIGNOFF_DIR)/kve_slice_1ghz
GATE_RUNS_1GHZ_DIR := build/gate_runs_1ghz
GATE_RUNS_1GHZ = BENCH_DIR=$1 CHECK_THREADS=4 PERIOD_NS=1.0 BENCH_FILES='$(call grade_bench_files,$(GRADE_SOURCE)/tb)' \
  GATE_TOP_NETLIST=$(GRADE_SIGNOFF)/layout/final.v GATE_SLICE_NETLIST=$(GRADE_SLICE_SIGNOFF)/layout/final.v

gate-runs-1ghz: $(GRADE_DESIGN)
	@for file in $(GRADE_SIGNOFF)/layout/final.v $(GRADE_SLICE_SIGNOFF)/layout/final.v; do \
	  test -f $$file || { echo "FAIL gate-runs-1ghz: missing input $$file"; exit 1; }; done
	@mkdir -p $(GATE_RUNS_1GHZ_DIR)
	@start=$$(date +%s); \
	$(MAKE) -s --no-print-directory -f tb/bench.mk gate-runs $(call GATE_RUNS_1GHZ,$(GATE_RUNS_1GHZ_DIR)) \
	  > $(GATE_RUNS_1GHZ_DIR)/gate-runs.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	cat $(GATE_RUNS_1GHZ_DIR)/gate-runs.log; \
	passed=$$(grep -c '^PASS .* s  +test=' $(GATE_RUNS_1GHZ_DIR)/gate-runs.log); \
	total=$$(grep -c '^\(PASS\|FAIL\) .* s  +test=' $(GATE_RUNS_1GHZ_DIR)/gate-runs.log); \
	if [ $$status -eq 0 ] && [ $$total -gt 0 ] && [ $$passed -eq $$total ]; then \
	  echo "PASS gate-runs-1ghz: $$passed of $$total runs pass at 1.0 ns on $(GRADE_SIGNOFF) and $(GRADE_SLICE_SIGNOFF) in $$seconds s"; \
	else \
	  echo "FAIL gate-runs-1ghz: $$passed of $$total runs pass on $(GRADE_SIGNOFF) and $(GRADE_SLICE_SIGNOFF), see $(GATE_RUNS_1GHZ_DIR)"; exit 1; \
	fi

# The locked bench's own bad case, command bits 0 and 1 swapped in a copy of
# the routed top, run with the grade's bench and period.
gate-runs-1ghz-selftest: $(GRADE_DESIGN)
	@$(MAKE) -s --no-print-directory -f tb/bench.mk gate-runs-selftest $(call GATE_RUNS_1GHZ,build/gate_runs_1ghz_selftest)
	@echo "PASS gate-runs-1ghz-selftest: the grade's bench at 1.0 ns rejected $(GRADE_SIGNOFF)/layout/final.v with command bits 0 and 1 swapped"
