# make -f tb/bench.mk bench      builds the testbench under build/bench
# make -f tb/bench.mk runs       runs every entry of designs/bench_runs.txt
# make -f tb/bench.mk run ARGS="+test=ring"

BENCH_DIR ?= build/bench
PERIOD_NS ?= 1.111
THREADS ?= 4

BENCH_FILES = tb/kve_ref.sv tb/kve_mapper.sv tb/kve_host.sv tb/kve_scoreboard.sv tb/kve_ring.sv \
              tb/kve_tap.sv tb/kve_env.sv tb/kve_tb.sv
DESIGN_FILES = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
BENCH_BIN = $(BENCH_DIR)/obj/Vkve_tb
CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES = $(CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
             $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --top-module kve_tb \
                  --x-initial unique --x-assign unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                  -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) -O1 --Mdir $(BENCH_DIR)/obj

.PHONY: bench runs run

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
