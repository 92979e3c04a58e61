POPPY ?= poppy
LAYPNR ?= laypnr
CHECK_THREADS ?= 4

# The kit has behavioural models of its RVT cells only. The LVT and SLVT
# names are made from them at run time by scripts/cell_variants.py.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)

# $(call simulate,TOP,FILES,PLUSARGS,LOG)
# Four-state, from an unknown start, with zero-delay cells.
simulate = $(POPPY) sim --top $1 --threads $(CHECK_THREADS) -nospecify \
  $(addprefix -v ,$(CELL_MODELS) $(CHECK_DIR)/sim/cell_variants.v) $2 $3 > $4 2>&1

# $(call time_flat,SCRIPT,SETTINGS,LOG)
# The router's timer reads both levels flat in well under a minute.
time_flat = env $2 $(LAYPNR) -threads $(CHECK_THREADS) -exit $1 > $3 2>&1
