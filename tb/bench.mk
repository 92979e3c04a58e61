# make -f tb/bench.mk bench      builds the testbench under build/bench
# make -f tb/bench.mk runs       runs every entry of designs/bench_runs.txt
# make -f tb/bench.mk run ARGS="+test=ring"
# make -f tb/bench.mk bist-bits-selftest
# make -f tb/bench.mk sram-enable-selftest
# make -f tb/bench.mk gate-runs  runs every entry on the routed netlists of both levels
# make -f tb/bench.mk gate-runs-selftest

BENCH_DIR ?= build/bench
PERIOD_NS ?= 1.111
THREADS ?= 4

BENCH_FILES = tb/kve_ref.sv tb/kve_mapper.sv tb/kve_host.sv tb/kve_scoreboard.sv tb/kve_ring.sv \
              tb/kve_tap.sv tb/kve_env.sv tb/kve_tb.sv
RTL_DIR ?= rtl
MODEL_PACKAGE = models/kve_sram_fault_pkg.sv
DESIGN_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv)) $(MODEL_PACKAGE) $(filter-out $(MODEL_PACKAGE),$(sort $(wildcard models/*.sv)))
BENCH_BIN = $(BENCH_DIR)/obj/Vkve_tb
CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES = $(CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
             $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --top-module kve_tb \
                  --x-initial unique --x-assign unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                  -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) -O1 --Mdir $(BENCH_DIR)/obj

.PHONY: bench runs run bist-bits-selftest sram-enable-selftest gate-runs gate-runs-selftest

bench: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(DESIGN_FILES)
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) $(addprefix -v ,$(CELL_FILES)) $(DESIGN_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

run: $(BENCH_BIN)
	$(BENCH_BIN) +verilator+seed+1 $(ARGS) +period_ns=$(PERIOD_NS)

# One log per run; a run passes when its last bench line is BENCH PASS
runs: $(BENCH_BIN)
	@fails=0; n=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; n=$$((n + 1)); \
	  log=$(BENCH_DIR)/run.$$n.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; fails=$$((fails + 1)); fi; \
	  printf '%-4s %6.1f s  %s\n' $$verdict $$(echo "$$end - $$start" | bc) "$$args"; \
	done < designs/bench_runs.txt; \
	echo "$$fails of $$n runs failed"; [ $$fails -eq 0 ]

# BIST FAIL BITS SELFTEST
# The staging SRAM's fail bit (MBIST_STATUS bit 24) is tied low in a copy of
# the RTL, and bist_stuck must fail there and name that bit.
SELFTEST_DIR = $(BENCH_DIR)/bist-bits-selftest
BIST_STUCK_ARGS = $(shell grep '^+test=bist_stuck ' designs/bench_runs.txt)

bist-bits-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/rtl
	@cp rtl/*.sv $(SELFTEST_DIR)/rtl/
	@sed -i -f tests/cases/bist_bits_bad.sed $(SELFTEST_DIR)/rtl/kve_test_ctrl.sv
	@if cmp -s rtl/kve_test_ctrl.sv $(SELFTEST_DIR)/rtl/kve_test_ctrl.sv; then \
	  echo "FAIL bist-bits-selftest: tests/cases/bist_bits_bad.sed changed nothing"; exit 1; fi
	@test -n "$(BIST_STUCK_ARGS)" || { echo "FAIL bist-bits-selftest: no bist_stuck run in designs/bench_runs.txt"; exit 1; }
	@$(MAKE) -s --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(SELFTEST_DIR) RTL_DIR=$(SELFTEST_DIR)/rtl
	@log=$(SELFTEST_DIR)/bist_stuck.log; \
	$(SELFTEST_DIR)/obj/Vkve_tb +verilator+seed+1 $(BIST_STUCK_ARGS) +period_ns=$(PERIOD_NS) > $$log 2>&1; code=$$?; \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "FAIL bist-bits-selftest: bist_stuck passed with the staging SRAM's fail bit tied low"; exit 1; fi; \
	grep -m 1 'BENCH ERROR.*MBIST_STATUS bit 24 u_staging failed is 0' $$log || \
	  { echo "FAIL bist-bits-selftest: bist_stuck failed for another reason, see $$log"; exit 1; }; \
	echo "PASS bist-bits-selftest: bist_stuck rejected the RTL with the staging SRAM's fail bit tied low"

# SRAM ENABLE SELFTEST
# Each case holds one SRAM enabled in a copy of the RTL (case:file:instance),
# and the workload run must fail there on the enable rule and name that SRAM.
SRAM_SELFTEST_DIR = $(BENCH_DIR)/sram-enable-selftest
SRAM_SELFTEST_CASES = way:kve_slice_pipe:u_sram_way_1 staging:kve_hazard:u_staging contexts:kve_list:u_list_contexts
WORKLOAD_ARGS = $(shell grep '^+test=workload' designs/bench_runs.txt)

sram-enable-selftest:
	@test -n "$(WORKLOAD_ARGS)" || { echo "FAIL sram-enable-selftest: no workload run in designs/bench_runs.txt"; exit 1; }
	@for entry in $(SRAM_SELFTEST_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; instance=$${rest#*:}; \
	  dir=$(SRAM_SELFTEST_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/*.sv $$dir/rtl/ || exit 1; \
	  sed -i -f tests/cases/sram_enable_$${name}_bad.sed $$dir/rtl/$$file.sv || exit 1; \
	  if cmp -s rtl/$$file.sv $$dir/rtl/$$file.sv; then \
	    echo "FAIL sram-enable-selftest: tests/cases/sram_enable_$${name}_bad.sed changed nothing"; exit 1; fi; \
	  $(MAKE) -s --no-print-directory -f tb/bench.mk bench BENCH_DIR=$$dir RTL_DIR=$$dir/rtl || exit 1; \
	  log=$$dir/workload.log; \
	  $$dir/obj/Vkve_tb +verilator+seed+1 $(WORKLOAD_ARGS) +period_ns=$(PERIOD_NS) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "FAIL sram-enable-selftest: workload passed with $$instance held enabled"; exit 1; fi; \
	  grep -m 1 "BENCH ERROR.*SRAM enable rule: [^ ]*$$instance" $$log || \
	    { echo "FAIL sram-enable-selftest: workload failed for another reason with $$instance held enabled, see $$log"; exit 1; }; \
	done; \
	echo "PASS sram-enable-selftest: the workload run rejected each copy of the RTL with an SRAM held enabled"

# GATE-LEVEL RUNS
# Both routed levels together, four-state from an unknown start with
# zero-delay cells. Taps and fill have no models and are left out of the
# copies of the netlists.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GATE_TOP_NETLIST ?= build/boreray_kve/final.v
GATE_SLICE_NETLIST ?= build/kve_slice/final.v
GATE_RUNS ?= designs/bench_runs.txt
GATE_DIR = $(BENCH_DIR)/gate
GATE_FILES = $(GATE_DIR)/boreray_kve.v $(GATE_DIR)/kve_slice.v $(MODEL_PACKAGE) \
             $(filter-out $(MODEL_PACKAGE),$(sort $(wildcard models/*.sv))) $(BENCH_FILES)
PHYSICAL_CELL = ^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$

# The simulate macro reads its LVT and SLVT cell models under CHECK_DIR.
CHECK_DIR = $(GATE_DIR)
CHECK_THREADS = $(THREADS)
include tools/checks.mk

gate-runs:
	@for file in $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) $(GATE_RUNS); do \
	  test -f $$file || { echo "FAIL gate-runs: missing input $$file"; exit 1; }; done
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)/sim
	@grep -Ev '$(PHYSICAL_CELL)' $(GATE_TOP_NETLIST) > $(GATE_DIR)/boreray_kve.v
	@grep -Ev '$(PHYSICAL_CELL)' $(GATE_SLICE_NETLIST) > $(GATE_DIR)/kve_slice.v
	@python3 scripts/cell_variants.py $(GATE_DIR)/sim/cell_variants.v $(CELL_MODELS) > /dev/null
	@fails=0; n=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; n=$$((n + 1)); \
	  log=$(GATE_DIR)/run.$$n.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,kve_tb,$(GATE_FILES),$$args +period_ns=$(PERIOD_NS),$$log); code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; fails=$$((fails + 1)); fi; \
	  printf '%-4s %6.1f s  %s\n' $$verdict $$(echo "$$end - $$start" | bc) "$$args"; \
	done < $(GATE_RUNS); \
	[ $$n -gt 0 ] || { echo "FAIL gate-runs: no run in $(GATE_RUNS)"; exit 1; }; \
	echo "$$fails of $$n gate-level runs failed"; [ $$fails -eq 0 ]

# Command bits 0 and 1 trade places in a copy of the routed top, so stores
# arrive as retrieves, and the workload run must fail on its mapping requests.
GATE_SELFTEST_DIR = $(BENCH_DIR)/gate-runs-selftest

gate-runs-selftest:
	@test -n "$(WORKLOAD_ARGS)" || { echo "FAIL gate-runs-selftest: no workload run in designs/bench_runs.txt"; exit 1; }
	@rm -rf $(GATE_SELFTEST_DIR) && mkdir -p $(GATE_SELFTEST_DIR)
	@sed -f tests/cases/gate_runs_bad.sed $(GATE_TOP_NETLIST) > $(GATE_SELFTEST_DIR)/bad_top.v
	@if cmp -s $(GATE_TOP_NETLIST) $(GATE_SELFTEST_DIR)/bad_top.v; then \
	  echo "FAIL gate-runs-selftest: tests/cases/gate_runs_bad.sed changed nothing"; exit 1; fi
	@echo "$(WORKLOAD_ARGS)" > $(GATE_SELFTEST_DIR)/runs.txt
	@if $(MAKE) -s --no-print-directory -f tb/bench.mk gate-runs BENCH_DIR=$(GATE_SELFTEST_DIR) \
	  GATE_TOP_NETLIST=$(GATE_SELFTEST_DIR)/bad_top.v GATE_RUNS=$(GATE_SELFTEST_DIR)/runs.txt \
	  > $(GATE_SELFTEST_DIR)/gate-runs.log 2>&1; then \
	  echo "FAIL gate-runs-selftest: the workload run passed with command bits 0 and 1 swapped"; exit 1; fi
	@grep -m 1 'BENCH ERROR.*mapping request kind 0 for cid [0-9a-f]* op 01' $(GATE_SELFTEST_DIR)/gate/run.1.log || \
	  { echo "FAIL gate-runs-selftest: the workload run failed for another reason, see $(GATE_SELFTEST_DIR)/gate/run.1.log"; exit 1; }
	@echo "PASS gate-runs-selftest: the workload run rejected the routed top with command bits 0 and 1 swapped"
