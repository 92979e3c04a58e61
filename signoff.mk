# SETTINGS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLICE_DIR ?= build/kve_slice
TOP_DIR ?= build/boreray_kve
SIGNOFF_DIR ?= build/signoff
CHECK_DIR := build/own_checks

include tools/checks.mk

# The checks call each other through the makefile that make was started with.
SELF := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks own-checks-selftest check-netlists scan-sim scan-sim-selftest xcheck xcheck-rtl xcheck-netlist \
  xcheck-selftest flat-timing flat-timing-selftest flat-timing-old flat-timing-old-sessions flat-port-ends skew \
  skew-selftest clock-slew clock-slew-selftest signoff-power ir-scaled ir-scaled-selftest vt-hold vt-hold-selftest

# CHECKS
# Every check prints PASS or FAIL lines with its figure, and fails on a
# missing input.
OWN_CHECKS := scan-sim xcheck flat-timing skew clock-slew ir-scaled vt-hold

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(SELF) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(OWN_CHECKS)"

# Each check must reject its bad input from tests/cases.
own-checks-selftest:
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(SELF) $$check-selftest || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks-selftest:$$failed"; exit 1; fi; \
	echo "PASS own-checks-selftest: $(OWN_CHECKS) rejected their bad inputs"

# $(call require,CHECK,FILES)
require = for file in $2; do test -f $$file || { echo "FAIL $1: missing input $$file"; exit 1; }; done

# LAYOUTS
# Layout names the stage that every level is checked on, as in the sign-off
# configurations. Before the top is routed: make scan-sim TOP_LAYOUT=place
LAYOUT ?= final
SLICE_LAYOUT ?= $(LAYOUT)
TOP_LAYOUT ?= $(LAYOUT)
SLICE_DEF ?= $(SLICE_DIR)/$(SLICE_LAYOUT).def
TOP_DEF ?= $(TOP_DIR)/$(TOP_LAYOUT).def
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_LEFS ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_LEFS ?= $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(SLICE_DIR)/kve_slice.lef

# Netlists are written from each level's DEF without taps and fill.
SLICE_NETLIST ?= $(CHECK_DIR)/netlists/kve_slice.$(SLICE_LAYOUT).v
TOP_NETLIST ?= $(CHECK_DIR)/netlists/boreray_kve.$(TOP_LAYOUT).v

check-netlists:
	@mkdir -p $(CHECK_DIR)/netlists $(CHECK_DIR)/sim
	@$(call require,netlists,$(SLICE_DEF) $(TOP_DEF) $(SLICE_LEFS) $(TOP_LEFS))
	@rm -f $(CHECK_DIR)/netlists/kve_slice.$(SLICE_LAYOUT).v $(CHECK_DIR)/netlists/boreray_kve.$(TOP_LAYOUT).v
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(SLICE_LEFS)' DEF=$(SLICE_DEF) \
	  NETLIST=$(CHECK_DIR)/netlists/kve_slice.$(SLICE_LAYOUT).v \
	  openroad -exit -no_init -no_splash scripts/def_netlist.tcl > $(CHECK_DIR)/netlists/kve_slice.log 2>&1
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(TOP_LEFS)' DEF=$(TOP_DEF) \
	  NETLIST=$(CHECK_DIR)/netlists/boreray_kve.$(TOP_LAYOUT).v \
	  openroad -exit -no_init -no_splash scripts/def_netlist.tcl > $(CHECK_DIR)/netlists/boreray_kve.log 2>&1
	@python3 scripts/cell_variants.py $(CHECK_DIR)/sim/cell_variants.v $(CELL_MODELS) > /dev/null

# SCAN SHIFT
# Chains are traced in both netlists and balanced first, then each SCAN_CFG
# setting (16, 4 and 1 chains) shifts a pattern through the flat netlist.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_FILES = $(TOP_NETLIST) $(SLICE_NETLIST) $(wildcard models/*.sv) scripts/scan_tb.sv

scan-sim: check-netlists
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.args
	@$(call require,scan-sim,$(TOP_NETLIST) $(SLICE_NETLIST))
	@status=0; \
	python3 scripts/scan_chains.py --top $(TOP_NETLIST) --slice $(SLICE_NETLIST) --args $(SCAN_DIR)/chains.args \
	  | tee $(SCAN_DIR)/chains.log | grep -E '^(PASS|FAIL)' || status=1; \
	grep -q '^PASS chain_balance' $(SCAN_DIR)/chains.log || status=1; \
	test -s $(SCAN_DIR)/chains.args || { echo "FAIL scan-sim: no chains traced"; exit 1; }; \
	for config in 0 1 2; do \
	  log=$(SCAN_DIR)/scan_cfg_$$config.log; \
	  $(call simulate,scan_tb,$(SCAN_FILES),+config=$$config $$(cat $(SCAN_DIR)/chains.args),$$log) || status=1; \
	  grep -E '^FAIL' $$log; \
	  grep -E '^(PASS|FAIL) scan_shift' $$log || { echo "FAIL scan_shift: SCAN_CFG $$config did not finish, see $$log"; status=1; }; \
	  grep -q '^PASS scan_shift' $$log || status=1; \
	done; \
	exit $$status

# The bad slice stands in for the real one under the placed top's chains.
scan-sim-selftest:
	@mkdir -p $(CHECK_DIR)
	@if $(SELF) scan-sim LAYOUT=place SLICE_NETLIST=tests/cases/scan_bad_slice.v \
	  > $(CHECK_DIR)/scan-sim-selftest.log 2>&1; then \
	  echo "FAIL scan-sim-selftest: a slice with unbalanced segments and a flop off scan_en passed"; exit 1; fi; \
	grep -q '^FAIL chain_balance' $(CHECK_DIR)/scan-sim-selftest.log && \
	grep -q '^FAIL scan_shift: SCAN_CFG 0' $(CHECK_DIR)/scan-sim-selftest.log || \
	  { echo "FAIL scan-sim-selftest: the bad slice failed for another reason, see $(CHECK_DIR)/scan-sim-selftest.log"; exit 1; }; \
	echo "PASS scan-sim-selftest: unbalanced segments and a flop off scan_en rejected"

# RESET X CHECK
# The top's RTL and the flat netlist start unknown, take the three resets and
# must show no unknown control output afterwards.
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_RTL ?= $(TOP_RTL)

xcheck:
	@status=0; $(SELF) xcheck-rtl || status=1; $(SELF) xcheck-netlist || status=1; exit $$status

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR) $(CHECK_DIR)/sim
	@python3 scripts/cell_variants.py $(CHECK_DIR)/sim/cell_variants.v $(CELL_MODELS) > /dev/null
	@$(call require,xcheck,$(XCHECK_RTL))
	@status=0; \
	$(call simulate,xcheck_tb,$(XCHECK_RTL) $(wildcard models/*.sv) scripts/xcheck_tb.sv,,$(XCHECK_DIR)/rtl.log) || status=1; \
	grep -E '^(PASS|FAIL) xcheck' $(XCHECK_DIR)/rtl.log | sed 's/^\(PASS\|FAIL\) xcheck/\1 xcheck rtl/' \
	  || { echo "FAIL xcheck rtl: the simulation did not finish, see $(XCHECK_DIR)/rtl.log"; status=1; }; \
	grep -q '^PASS xcheck' $(XCHECK_DIR)/rtl.log || status=1; \
	exit $$status

xcheck-netlist: check-netlists
	@mkdir -p $(XCHECK_DIR)
	@status=0; \
	$(call simulate,xcheck_tb,$(TOP_NETLIST) $(SLICE_NETLIST) $(wildcard models/*.sv) scripts/xcheck_tb.sv,,$(XCHECK_DIR)/netlist.log) \
	  || status=1; \
	grep -E '^(PASS|FAIL) xcheck' $(XCHECK_DIR)/netlist.log | sed 's/^\(PASS\|FAIL\) xcheck/\1 xcheck netlist/' \
	  || { echo "FAIL xcheck netlist: the simulation did not finish, see $(XCHECK_DIR)/netlist.log"; status=1; }; \
	grep -q '^PASS xcheck' $(XCHECK_DIR)/netlist.log || status=1; \
	exit $$status

xcheck-selftest:
	@mkdir -p $(CHECK_DIR)
	@if $(SELF) xcheck-rtl XCHECK_DIR=$(CHECK_DIR)/xcheck-selftest \
	  XCHECK_RTL="$(filter-out rtl/kve_reset_sync.sv,$(TOP_RTL)) tests/cases/xcheck_reset_sync_bad.sv" \
	  > $(CHECK_DIR)/xcheck-selftest.log 2>&1; then \
	  echo "FAIL xcheck-selftest: a core reset synchronizer without its clear passed"; exit 1; fi; \
	grep -q '^FAIL xcheck rtl:.*cmd_ready' $(CHECK_DIR)/xcheck-selftest.log || \
	  { echo "FAIL xcheck-selftest: the bad synchronizer failed for another reason, see $(CHECK_DIR)/xcheck-selftest.log"; exit 1; }; \
	echo "PASS xcheck-selftest: a core reset synchronizer without its clear rejected"

# FLAT TIMING AND SKEW
# Both levels' final netlists and parasitics, as the sign-off command leaves
# them after a whole run of each level, read flat with the top's constraints
# in every mode at both corners, one session each.
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_MODES := func scan_shift scan_capture mbist
FLAT_CORNERS := slow:SS fast:FF
FLAT_TOP_SIGNOFF ?= $(SIGNOFF_DIR)/boreray_kve
FLAT_TOP_DEF ?= $(TOP_DEF)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_SLICE_NETLIST ?= $(SIGNOFF_DIR)/kve_slice/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_SIGNOFF)/parasitics
FLAT_SLICE_PARASITICS ?= $(SIGNOFF_DIR)/kve_slice/parasitics
FLAT_SLICES := u_slice_0 u_slice_1 u_slice_2 u_slice_3
# Each mode's constraints are constraints/$(FLAT_SDC_NAME).MODE.sdc.
FLAT_SDC_NAME ?= boreray_kve
# The slice's func and mbist constraints cut its paths to scan_out: the top
# must read nothing from those pins in those modes.
FLAT_QUIET_MODES := func mbist
FLAT_QUIET_PINS := scan_out*
SRAM_LIBS := $(foreach ram,fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(SRAM_LIBS) \
  $(foreach code,SS FF,$(FLAT_TOP_PARASITICS)/$(code).spef $(FLAT_SLICE_PARASITICS)/$(code).spef)

# $(call flat_runs,SCRIPT,CHECK,SETTINGS)
# SETTINGS may use the session's $$mode and $$name (slow or fast).
define flat_runs
	@mkdir -p $(FLAT_DIR)
	@$(call require,$2,$(FLAT_INPUTS))
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    name=$${corner%%:*}; code=$${corner##*:}; \
	    log=$(FLAT_DIR)/$2_$${mode}_$$name.log; \
	    $(call time_flat,$1,PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$name SLICES='$(FLAT_SLICES)' \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	      TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$code.spef SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$$code.spef \
	      SDC=constraints/$(FLAT_SDC_NAME).$$mode.sdc MACRO_LIBS='$(SRAM_LIBS)' REPORT_DIR=$(FLAT_DIR) \
	      QUIET_MODES='$(FLAT_QUIET_MODES)' QUIET_PINS='$(FLAT_QUIET_PINS)' $3,$$log) || status=1; \
	    grep -E '^(PASS|FAIL) ' $$log || { echo "FAIL $2 $$mode $$name: the timer stopped, see $$log"; status=1; }; \
	    grep -q '^FAIL ' $$log && status=1; \
	  done; \
	done; \
	exit $$status
endef

# Port budgets count from the register that the top's sign-off run chose for
# each clock, mode and corner, as its timing tables name it. The run must have
# read the top's DEF as it is now.
FLAT_REFERENCES = $(FLAT_DIR)/references

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@python3 scripts/signoff_references.py --run $(FLAT_TOP_SIGNOFF) --def $(FLAT_TOP_DEF) --modes $(FLAT_MODES) \
	  --corners $(FLAT_CORNERS) --out $(FLAT_REFERENCES)
	$(call flat_runs,scripts/flat_timing.tcl,flat_timing,REFERENCES=$(FLAT_REFERENCES)/$${mode}_$$name.tsv)

# RELEASE 1.5'S FLAT TIMING
# The check as it stood before it took sign-off's registers, read from git
# into the report folder, with the table of ends added. Its sessions read the
# constraints ahead of the parasitics and choose their own registers.
FLAT_OLD_REVISION ?= c6391dc
FLAT_OLD_DIR = $(FLAT_DIR)/old

flat-timing-old:
	@mkdir -p $(FLAT_OLD_DIR)
	@git show $(FLAT_OLD_REVISION):scripts/flat_load.tcl > $(FLAT_OLD_DIR)/flat_load.tcl
	@git show $(FLAT_OLD_REVISION):scripts/flat_timing.tcl \
	  | sed 's|^source .*/flat_load.tcl$$|&\nsource $(CURDIR)/scripts/flat_ends.tcl|' > $(FLAT_OLD_DIR)/flat_timing.tcl
	@grep -q flat_ends.tcl $(FLAT_OLD_DIR)/flat_timing.tcl || \
	  { echo "FAIL flat-timing-old: $(FLAT_OLD_REVISION):scripts/flat_timing.tcl sources no flat_load.tcl"; exit 1; }
	@$(SELF) flat-timing-old-sessions FLAT_DIR=$(FLAT_OLD_DIR)

flat-timing-old-sessions:
	$(call flat_runs,$(FLAT_DIR)/flat_timing.tcl,flat_timing)

# PORT ENDS
# The worst end of each group of input and of output ports in func, setup at
# SS and hold at FF, as sign-off, release 1.5's check and this check read
# them. It reads the tables of the last make flat-timing and make
# flat-timing-old.
flat-port-ends:
	@python3 scripts/port_ends.py --signoff $(FLAT_TOP_SIGNOFF) --old $(FLAT_OLD_DIR) --new $(FLAT_DIR) \
	  --out $(FLAT_DIR)/port_ends.tsv

skew:
	$(call flat_runs,scripts/clock_skew.tcl,clock_skew)

# The bad case is two levels of a few registers, with a slice register behind
# twelve clock buffers and a clock of 150 ps: it misses setup, hold and skew.
FLAT_BAD_CASE = PLATFORM_DIR=$(PLATFORM_DIR) MODE=func CORNER=slow SLICES='$(FLAT_SLICES)' \
  TOP_NETLIST=tests/cases/flat_bad_top.v SLICE_NETLIST=tests/cases/flat_bad_slice.v \
  TOP_SPEF=tests/cases/flat_bad_top.spef SLICE_SPEF=tests/cases/flat_bad_slice.spef \
  SDC=tests/cases/flat_bad.sdc MACRO_LIBS='$(SRAM_LIBS)' REPORT_DIR=$(CHECK_DIR)/flat_bad

# The flat timing's bad case counts data_in from the register that sign-off
# chose and data_out from a slice register named by hand. The same session
# with sign-off's register renamed stands in for a register that the netlist
# lacks, and with a slice register for one that the session chose itself. A
# report of a run on another top DEF stands in for a record of another
# layout.
FLAT_BAD_REFERENCES = $(FLAT_BAD_CASE) SDC=tests/cases/flat_references_bad.sdc QUIET_MODES=func QUIET_PINS=data_out

# $(call flat_rejects,NAME,REFERENCES,PATTERN,WHAT)
define flat_rejects
	if $(call time_flat,scripts/flat_timing.tcl,$(FLAT_BAD_REFERENCES) REFERENCES=$2,$(CHECK_DIR)/flat_bad/flat_timing_$1.log); then \
	  echo "FAIL flat-timing-selftest: $4 passed"; exit 1; fi; \
	grep -q '$3' $(CHECK_DIR)/flat_bad/flat_timing_$1.log || \
	  { echo "FAIL flat-timing-selftest: $4 failed for another reason, see $(CHECK_DIR)/flat_bad/flat_timing_$1.log"; exit 1; }
endef

flat-timing-selftest:
	@mkdir -p $(CHECK_DIR)/flat_bad/other_layout
	@$(call require,flat-timing-selftest,tests/cases/flat_references_bad.tsv tests/cases/rev_b_other_layout.json \
	  tests/cases/top_floorplan_bad.def)
	@$(call flat_rejects,budgets,tests/cases/flat_references_bad.tsv,^FAIL flat_timing func slow: setup -,a path that misses a 150 ps clock)
	@grep -q '^FAIL flat_timing func slow: [0-9]* paths through the slice pins data_out reach a top endpoint other than a scan input' \
	  $(CHECK_DIR)/flat_bad/flat_timing_budgets.log && \
	grep -q '^FAIL flat_timing func slow: clk from first/CLK, u_slice_0/capture/CLK at [0-9.]* ps here, sign-off first/CLK at' \
	  $(CHECK_DIR)/flat_bad/flat_timing_budgets.log || \
	  { echo "FAIL flat-timing-selftest: the bad case failed for another reason, see $(CHECK_DIR)/flat_bad/flat_timing_budgets.log"; exit 1; }
	@sed 's|first/CLK|missing/CLK|' tests/cases/flat_references_bad.tsv > $(CHECK_DIR)/flat_bad/missing.tsv
	@$(call flat_rejects,missing,$(CHECK_DIR)/flat_bad/missing.tsv,^FAIL flat_timing func slow: sign-off.s reference pin missing/CLK of clk is not in the flat netlist,a register that the netlist lacks)
	@sed 's|first/CLK|u_slice_0/capture/CLK|' tests/cases/flat_references_bad.tsv > $(CHECK_DIR)/flat_bad/slice.tsv
	@$(call flat_rejects,slice,$(CHECK_DIR)/flat_bad/slice.tsv,^FAIL flat_timing func slow: .* inside u_slice_0$(comma) which sign-off reads as a macro,a slice register as the reference)
	@cp tests/cases/rev_b_other_layout.json $(CHECK_DIR)/flat_bad/other_layout/report.json
	@if python3 scripts/signoff_references.py --run $(CHECK_DIR)/flat_bad/other_layout --def tests/cases/top_floorplan_bad.def \
	  --modes func --corners slow:SS --out $(CHECK_DIR)/flat_bad/other_layout > $(CHECK_DIR)/flat_bad/other_layout.log; then \
	  echo "FAIL flat-timing-selftest: a sign-off record of another layout passed"; exit 1; fi; \
	grep -q '^FAIL flat_timing: the sign-off run in .* read another tests/cases/top_floorplan_bad.def' $(CHECK_DIR)/flat_bad/other_layout.log || \
	  { echo "FAIL flat-timing-selftest: the record of another layout failed for another reason, see $(CHECK_DIR)/flat_bad/other_layout.log"; exit 1; }
	@echo "PASS flat-timing-selftest: $$(sed -n 's/^FAIL [^:]*: //p' $(CHECK_DIR)/flat_bad/flat_timing_budgets.log | paste -sd ';') rejected, and a register that the netlist lacks, a slice register and a record of another layout"

skew-selftest:
	@mkdir -p $(CHECK_DIR)/flat_bad
	@if $(call time_flat,scripts/clock_skew.tcl,$(FLAT_BAD_CASE),$(CHECK_DIR)/flat_bad/clock_skew.log); then \
	  echo "FAIL skew-selftest: a slice register 267 ps late passed"; exit 1; fi; \
	grep -q '^FAIL clock_skew func slow: skew' $(CHECK_DIR)/flat_bad/clock_skew.log || \
	  { echo "FAIL skew-selftest: the bad case failed for another reason, see $(CHECK_DIR)/flat_bad/clock_skew.log"; exit 1; }; \
	echo "PASS skew-selftest: $$(sed -n 's/^FAIL [^:]*: \(skew [0-9.]* ps\).*/\1/p' $(CHECK_DIR)/flat_bad/clock_skew.log) rejected"

# CLOCK SLEW
# Every pin that carries a clock, in both levels, against the clock-path
# limit of the mode's constraints.
clock-slew:
	$(call flat_runs,scripts/clock_slew.tcl,clock_slew)

# The bad slice has 100 um of wire inside its clock chain.
CLOCK_SLEW_BAD_CASE = $(FLAT_BAD_CASE) SDC=tests/cases/clock_slew_bad.sdc \
  SLICE_SPEF=tests/cases/clock_slew_bad_slice.spef REPORT_DIR=$(CHECK_DIR)/clock_slew_bad

clock-slew-selftest:
	@mkdir -p $(CHECK_DIR)/clock_slew_bad
	@if $(call time_flat,scripts/clock_slew.tcl,$(CLOCK_SLEW_BAD_CASE),$(CHECK_DIR)/clock_slew_bad/clock_slew.log); then \
	  echo "FAIL clock-slew-selftest: a clock wire of 100 um behind a small buffer passed"; exit 1; fi; \
	grep -q '^FAIL clock_slew func slow: [0-9]* of [0-9]* clock pins over 80 ps, worst [0-9.]* ps at u_slice_[0-3]/clock_delay_6/A' \
	  $(CHECK_DIR)/clock_slew_bad/clock_slew.log || \
	  { echo "FAIL clock-slew-selftest: the bad case failed for another reason, see $(CHECK_DIR)/clock_slew_bad/clock_slew.log"; exit 1; }; \
	echo "PASS clock-slew-selftest: $$(sed -n 's/^FAIL clock_slew func slow: \([^;]*\);.*/\1/p' $(CHECK_DIR)/clock_slew_bad/clock_slew.log) rejected"

# STATIC IR DROP IN THE TEST MODES
# Each level has a power run in BIST and one in scan shift beside its whole
# run's workload. The check takes 1.25 times the highest drop of the three on
# each rail, and adds the slice's to the top's. The power runs go one at a
# time, each top run after the slice's in its mode, whose power it counts for
# every slice. The slice's runs take LVS as well, because a top counts a
# slice's power only from a run that has read the slice's GDS.
SIGNOFF_POWER_DIR ?= build/signoff_power
POWER_MODES := bist scan_shift
POWER_RUNS := $(foreach mode,$(POWER_MODES),kve_slice_$(mode) boreray_kve_$(mode))

# A run that stops at its configuration leaves its folder as it was, so the
# previous runs are removed first.
signoff-power:
	@rm -rf $(addprefix $(SIGNOFF_POWER_DIR)/,$(POWER_RUNS))
	@mkdir -p $(SIGNOFF_POWER_DIR)
	@status=0; \
	for mode in $(POWER_MODES); do \
	  slice=$(SIGNOFF_POWER_DIR)/kve_slice_$$mode; top=$(SIGNOFF_POWER_DIR)/boreray_kve_$$mode; \
	  echo "== signoff-power kve_slice $$mode"; \
	  $(call signoff_run,signoff/kve_slice.$${mode}_power.toml,--only power$(comma)ir$(comma)lvs --out $$slice,$$slice.log); \
	  echo "== signoff-power boreray_kve $$mode"; \
	  $(call signoff_run,signoff/boreray_kve.$${mode}_power.toml,--only power$(comma)ir --out $$top -D slice_run=$$slice,$$top.log); \
	done; \
	for run in $(POWER_RUNS); do \
	  test -s $(SIGNOFF_POWER_DIR)/$$run/report.json \
	    || { echo "FAIL signoff-power: $$run left no report, see $(SIGNOFF_POWER_DIR)/$$run.log"; status=1; }; \
	done; \
	exit $$status

# $(call ir_runs,LEVEL,OPTION)
ir_runs = --$2 workload=$(SIGNOFF_DIR)/$1/report.json \
  $(foreach mode,$(POWER_MODES),--$2 $(mode)=$(SIGNOFF_POWER_DIR)/$1_$(mode)/report.json)

ir-scaled: signoff-power
	@python3 scripts/ir_scaled.py $(call ir_runs,kve_slice,slice) $(call ir_runs,boreray_kve,top)

# The bad case's slice drops 0.45% on VSS in scan shift, over its share once
# scaled. Other top runs stand in for an unreadable drop, a failed power check
# and slices that still count at workload power, and the slice's BIST report
# is left out (ir_bad_slice_missing.json does not exist). A slice BIST run on
# another DEF, one that names no layout file and a top BIST run taken in the
# func mode stand in for a run on another layout, a run that cannot be
# compared and a run in the wrong mode.
IR_BAD_CASE := $(foreach level,slice top,$(foreach mode,workload bist scan_shift,--$(level) $(mode)=tests/cases/ir_bad_$(level)_$(mode).json))

# $(call ir_rejects,NAME,OPTIONS,PATTERN,WHAT)
define ir_rejects
	if python3 scripts/ir_scaled.py $2 > $(CHECK_DIR)/ir-scaled-$1.log; then \
	  echo "FAIL ir-scaled-selftest: $4 passed"; exit 1; fi; \
	grep -q '$3' $(CHECK_DIR)/ir-scaled-$1.log || \
	  { echo "FAIL ir-scaled-selftest: $4 failed for another reason, see $(CHECK_DIR)/ir-scaled-$1.log"; exit 1; }
endef

ir-scaled-selftest:
	@mkdir -p $(CHECK_DIR)
	@$(call ir_rejects,share,$(IR_BAD_CASE),^FAIL ir_scaled slice VSS:.*scan_shift drop,a slice over its share in scan shift)
	@$(call ir_rejects,unread,$(subst ir_bad_top_bist,ir_bad_top_unread_drop,$(IR_BAD_CASE)),^FAIL ir_scaled: cannot read the drop of VDD,an unreadable drop)
	@$(call ir_rejects,slice_power,$(subst ir_bad_top_scan_shift,ir_bad_top_slice_power,$(IR_BAD_CASE)),^FAIL ir_scaled: the top.s scan_shift run counts each slice at 31.31 mW,slices at workload power in a scan-shift run)
	@$(call ir_rejects,no_power,$(subst ir_bad_top_bist,ir_bad_top_no_power,$(IR_BAD_CASE)),^FAIL ir_scaled: .* has no power_mw,a top run without power figures)
	@$(call ir_rejects,other_layout,$(subst ir_bad_slice_bist,ir_bad_slice_other_layout,$(IR_BAD_CASE)),^FAIL ir_scaled: the slice.s bist run read another build/kve_slice/final.def than its workload run,a run on another layout)
	@$(call ir_rejects,wrong_mode,$(subst ir_bad_top_bist,ir_bad_top_wrong_mode,$(IR_BAD_CASE)),^FAIL ir_scaled: .*ir_bad_top_wrong_mode.json took its power in the mode func$(comma) and the bist run is signed off in mbist,a BIST run in the func mode)
	@$(call ir_rejects,no_layout,$(subst ir_bad_slice_bist,ir_bad_slice_no_layout,$(IR_BAD_CASE)),^FAIL ir_scaled: the slice.s bist run names no layout of its workload run,a run that names no layout)
	@$(call ir_rejects,missing,$(subst ir_bad_slice_bist,ir_bad_slice_missing,$(IR_BAD_CASE)),^FAIL ir_scaled: missing input,a missing report)
	@echo "PASS ir-scaled-selftest: $$(sed -n 's/^FAIL ir_scaled slice VSS: //p' $(CHECK_DIR)/ir-scaled-share.log) rejected, and an unreadable drop, a run without power, slices at workload power, a run on another layout, a run that names no layout, a run in the wrong mode and a missing report"

# SLVT SHARE AND HOLD BUFFERS
vt-hold:
	@status=0; \
	python3 scripts/vt_hold.py $(SLICE_DEF) $(addprefix --lef ,$(CELL_LEFS) $(SLICE_LEFS)) || status=1; \
	python3 scripts/vt_hold.py $(TOP_DEF) $(addprefix --lef ,$(CELL_LEFS) $(TOP_LEFS)) || status=1; \
	exit $$status

vt-hold-selftest:
	@if python3 scripts/vt_hold.py tests/cases/vt_hold_bad.def $(addprefix --lef ,$(CELL_LEFS)) > /dev/null; then \
	  echo "FAIL vt-hold-selftest: a layout with 33% SLVT and 24% hold buffers passed"; exit 1; fi; \
	echo "PASS vt-hold-selftest: a layout with 33% SLVT and 24% hold buffers rejected"

# REVISION B
# Revision B changes metal and vias alone, so its own checks take B's
# database beside the released slice, into a folder of their own. xcheck
# reads B's patched RTL copy and a netlist of B's DEF, and the flat checks
# read the netlist and parasitics of B's own sign-off run, as A's read those
# of A's run. ir-scaled and vt-hold stay on A, because B has the same cells at
# the same places. The ECO trial stands in for B with
# REV_B_DIR=build/boreray_kve_eco REV_B_STAGE=metal_eco. A build of B in
# another folder names its sign-off run and design description with
# REV_B_SIGNOFF and REV_B_DESCRIPTION.
REV_B_DIR ?= build/boreray_kve_rev_b
REV_B_STAGE ?= rev_b
REV_B_NAME := $(notdir $(REV_B_DIR))
REV_B_LAYOUT := $(REV_B_DIR)/$(REV_B_STAGE)
REV_B_SIGNOFF ?= $(SIGNOFF_DIR)/$(REV_B_NAME)
REV_B_DESCRIPTION ?= $(REV_B_DIR)/$(REV_B_NAME).json
REV_B_CHECK_DIR ?= build/own_checks_rev_b
REV_B_CHECKS := scan-sim xcheck flat-timing skew clock-slew
REV_B_CHECK_RTL = $(if $(wildcard $(REV_B_DESCRIPTION)),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV_B_DESCRIPTION)))
REV_B_CHECK_SETTINGS = CHECK_DIR=$(REV_B_CHECK_DIR) TOP_LAYOUT=$(REV_B_STAGE) TOP_DEF=$(REV_B_LAYOUT).def \
  XCHECK_RTL='$(REV_B_CHECK_RTL)' FLAT_TOP_SIGNOFF=$(REV_B_SIGNOFF) FLAT_TOP_NETLIST=$(REV_B_SIGNOFF)/layout/final.v \
  FLAT_TOP_PARASITICS=$(REV_B_SIGNOFF)/parasitics

.PHONY: own-checks-rev-b own-checks-rev-b-selftest

# $(call layout_signed_off,REPORT,FILE) fails unless the run of REPORT read
# FILE as it is now.
layout_signed_off = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
  $1 $2 $$(sha256sum $2 | cut -d' ' -f1)

# A sign-off run made before B's DEF last changed would time another layout.
own-checks-rev-b:
	@$(call require,own-checks-rev-b,$(REV_B_LAYOUT).def $(REV_B_DESCRIPTION) $(REV_B_SIGNOFF)/report.json)
	@$(call layout_signed_off,$(REV_B_SIGNOFF)/report.json,$(REV_B_LAYOUT).def) || \
	  { echo "FAIL own-checks-rev-b: the sign-off run in $(REV_B_SIGNOFF) read another $(REV_B_LAYOUT).def"; exit 1; }
	@failed=""; \
	for check in $(REV_B_CHECKS); do \
	  echo "== $$check"; \
	  $(SELF) $$check $(REV_B_CHECK_SETTINGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks-rev-b:$$failed"; exit 1; fi; \
	echo "PASS own-checks-rev-b: $(REV_B_CHECKS) on $(REV_B_LAYOUT)"

# The bad case is a report of a run that read another top DEF.
own-checks-rev-b-selftest:
	@$(call require,own-checks-rev-b-selftest,tests/cases/rev_b_other_layout.json tests/cases/top_floorplan_bad.def)
	@if $(call layout_signed_off,tests/cases/rev_b_other_layout.json,tests/cases/top_floorplan_bad.def); then \
	  echo "FAIL own-checks-rev-b-selftest: a sign-off run on another layout passed"; exit 1; fi; \
	echo "PASS own-checks-rev-b-selftest: a sign-off run on another layout rejected"

# WHOLE SIGN-OFF
# Every level is rebuilt to GDS first, and revision B of the top after it.
# The slice runs ahead of the top, whose levels check reads the slice's whole
# run, and revision B comes last. Every step runs even when one before it fails,
# and the target fails at the end unless every run says SIGNOFF PASS and the
# own checks pass.
SIGNOFF_LEVELS := kve_slice boreray_kve boreray_kve_rev_b

# Revision B's own checks on its layout, its masks against A's and its
# changed paths follow the three runs, since they read B's run.
REV_B_RECORD_CHECKS := own-checks-rev-b mask-compare changed-paths

.PHONY: signoff signoff-record

# $(call signoff_run,CONFIG,OPTIONS,LOG)
signoff_run = signoff run $1 $2 2>&1 | tee $3

# $(call signoff_all,OPTIONS)
define signoff_all
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for name in $(SIGNOFF_LEVELS); do \
	  echo "== signoff $$name"; \
	  $(call signoff_run,signoff/$$name.toml,$1,$(SIGNOFF_DIR)/$$name.log); \
	  grep -q '^SIGNOFF PASS ' $(SIGNOFF_DIR)/$$name.log || status=1; \
	done; \
	echo "== own-checks"; \
	$(SELF) own-checks 2>&1 | tee $(SIGNOFF_DIR)/own_checks.log; \
	grep -q '^PASS own-checks' $(SIGNOFF_DIR)/own_checks.log || status=1; \
	for check in $(REV_B_RECORD_CHECKS); do \
	  echo "== $$check"; \
	  { $(SELF) $$check 2>&1 || echo "FAIL $$check: the target failed"; } | tee $(SIGNOFF_DIR)/$$check.log; \
	  if grep -q '^FAIL' $(SIGNOFF_DIR)/$$check.log || ! grep -q '^PASS' $(SIGNOFF_DIR)/$$check.log; then status=1; fi; \
	done; \
	echo "== verdicts"; \
	for name in $(SIGNOFF_LEVELS); do \
	  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)[ :]' $(SIGNOFF_DIR)/$$name.log | tail -n 1 | grep . \
	    || echo "SIGNOFF ERROR $$name: no verdict, see $(SIGNOFF_DIR)/$$name.log"; \
	done; \
	grep -E '^(PASS|FAIL) own-checks' $(SIGNOFF_DIR)/own_checks.log \
	  || echo "FAIL own-checks: no result, see $(SIGNOFF_DIR)/own_checks.log"; \
	for check in $(REV_B_RECORD_CHECKS); do \
	  grep -E '^(PASS|FAIL) ' $(SIGNOFF_DIR)/$$check.log | tail -n 1 | grep . \
	    || echo "FAIL $$check: no result, see $(SIGNOFF_DIR)/$$check.log"; \
	done; \
	exit $$status
endef

signoff: all rev-b
	$(call signoff_all,)

# CI can't record, so the figures in runs/signoff.csv are renewed from here.
signoff-record: all rev-b
	$(call signoff_all,--record)
