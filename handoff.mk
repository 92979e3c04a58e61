# HAND-OFF VIEWS
# Each level gets its layout, abstract, netlist, a timing view and the
# sign-off parasitics for every corner, and the constraints of every mode at
# every corner as files that stand alone. A run is named on the command line,
# such as make handoff HANDOFF_RUN='run 21', and MANIFEST lists every file
# with its sum, the checkout's commit and that run.
HANDOFF_DIR := build/handoff
SLICE_HANDOFF := $(HANDOFF_DIR)/kve_slice
TOP_HANDOFF := $(HANDOFF_DIR)/boreray_kve
TOP_DERATES := constraints/boreray_kve.derates.sdc
TOP_VIEW_MODES := func mbist scan_shift scan_capture
TOP_VIEWS_SDC := $(foreach mode,$(TOP_VIEW_MODES),constraints/views/boreray_kve.$(mode).sdc)
HANDOFF_RUN ?=

.PHONY: handoff handoff-sdc-selftest handoff-read handoff-read-selftest handoff-modes handoff-modes-selftest

HANDOFF_MODES := func scan_shift scan_capture mbist
handoff_constraints = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$1/$(notdir $1).$(mode).$(corner).sdc))
SLICE_HANDOFF_SDC := $(call handoff_constraints,$(SLICE_HANDOFF))
TOP_HANDOFF_SDC := $(call handoff_constraints,$(TOP_HANDOFF))
SLICE_HANDOFF_COPIES := $(addprefix $(SLICE_HANDOFF)/,final.gds kve_slice.lef)
SLICE_HANDOFF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(SLICE_HANDOFF)/kve_slice_$(corner).lib)
TOP_HANDOFF_COPIES := $(TOP_HANDOFF)/final.gds
TOP_MODE_VIEWS := $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/boreray_kve_$(mode)_$(corner).lib))
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/boreray_kve.lef $(TOP_MODE_VIEWS)
HANDOFF_SIGNOFF_FILES := $(foreach level,$(SLICE_HANDOFF) $(TOP_HANDOFF),$(level)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(level)/final_$(corner).spef))
HANDOFF_FILES := $(SLICE_HANDOFF_COPIES) $(SLICE_HANDOFF_VIEWS) $(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_COPIES) $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF_SDC) \
  $(HANDOFF_SIGNOFF_FILES)

handoff: $(HANDOFF_DIR)/MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) files under $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST"

$(SLICE_HANDOFF_COPIES): $(SLICE_HANDOFF)/%: $(SLICE_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_COPIES): $(TOP_HANDOFF)/%: $(TOP_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS
# Every file is flat: the files that the mode sources are inlined, and each
# port budget names the register that sign-off's reading of the mode picked
# at that corner, from its timing table. Sign-off reads one corner a session
# and picks another register at each, so each corner gets its own file. Read
# alone by the plain timer, a file must hold exactly what sign-off's reading
# of the mode held at that corner. The two are compared line by line in any
# order, because the timer writes the SRAMs' derates in no fixed order.
HANDOFF_SDC_WORK := $(HANDOFF_DIR)/logs/sdc
SLICE_SDC_LEFS := $(SLICE_MACRO_LEFS)
TOP_SDC_LEFS := $(filter-out %/kve_slice.lef,$(TOP_MACRO_LEFS)) $(SLICE_HANDOFF)/kve_slice.lef
sdc_corner = $(subst .,,$(suffix $1))
sdc_tool = openroad -no_splash -no_init -threads 1 -exit scripts/handoff_sdc.tcl

# LEVEL is the design, FOLDER the hand-off folder of its netlist and
# parasitics and RUN the name of its sign-off run.
# $(call sdc_session,LEVEL,MODE.CORNER,MACRO_LEFS,MACRO_LIBS,FOLDER)
sdc_session = env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$1 MODE=$(basename $2) CORNER=$(call sdc_corner,$2) \
  NETLIST=$5/final.v SPEF=$5/final_$(call sdc_corner,$2).spef \
  MACRO_LEFS='$3' MACRO_LIBS='$4'

# $(call sdc_read_back,LEVEL,MODE.CORNER,MACRO_LEFS,MACRO_LIBS,SDC,WORK,FOLDER,RUN)
sdc_read_back = label="handoff_sdc $8 $(basename $2) $(call sdc_corner,$2)"; \
  signoff=$(SIGNOFF_DIR)/$8/timing/$(basename $2)/$(SIGNOFF_CORNER_$(call sdc_corner,$2))/effective.sdc; \
  test -f $$signoff || { echo "FAIL $$label: sign-off left no constraints of its reading in $$signoff"; exit 1; }; \
  $(call sdc_session,$1,$2,$3,$4,$7) SDC=$5 READ_BACK=$6.read.sdc $(sdc_tool) > $6.read.log 2>&1 \
    || { grep '^FAIL' $6.read.log || echo "FAIL $$label: the timer stopped, see $6.read.log"; exit 1; }; \
  sort -o $6.read.sorted $6.read.sdc && sort -o $6.signoff.sorted $$signoff && cmp -s $6.read.sorted $6.signoff.sorted \
    || { echo "FAIL $$label: $5 read alone differs from sign-off's reading in \
$$(diff $6.read.sorted $6.signoff.sorted | grep -c '^[<>]') lines, see diff $6.read.sorted $6.signoff.sorted"; exit 1; }; \
  echo "PASS $$label: $5 read alone holds what sign-off's reading held"

# $(call handoff_sdc,LEVEL,MODE.CORNER,MACRO_LEFS,MACRO_LIBS,FOLDER,RUN,WORK)
define handoff_sdc
	@mkdir -p $(@D) $7
	@$(call sdc_session,$1,$2,$3,$4,$5) SDC=constraints/$1.$(basename $2).sdc OUTPUT=$@ EFFECTIVE=$7/$1.$2.held.sdc \
	  SIGNOFF_TABLE=$(SIGNOFF_DIR)/$6/timing/$(basename $2)/$(SIGNOFF_CORNER_$(call sdc_corner,$2))/sta.tsv \
	  $(sdc_tool) > $7/$1.$2.log 2>&1 \
	  || { grep '^FAIL' $7/$1.$2.log \
	  || echo "FAIL handoff_sdc $6 $(basename $2) $(call sdc_corner,$2): the timer stopped, see $7/$1.$2.log"; exit 1; }
	@grep '^PASS' $7/$1.$2.log
	@$(call sdc_read_back,$1,$2,$3,$4,$@,$7/$1.$2,$5,$6)
endef

$(SLICE_HANDOFF_SDC): $(SLICE_HANDOFF)/kve_slice.%.sdc: $(SLICE_HANDOFF)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(SLICE_HANDOFF)/final_$(corner).spef) $(wildcard constraints/kve_slice.*.sdc) scripts/handoff_sdc.tcl
	$(call handoff_sdc,kve_slice,$*,$(SLICE_SDC_LEFS),$(SRAM_LIBS),$(SLICE_HANDOFF),kve_slice,$(HANDOFF_SDC_WORK))

$(TOP_HANDOFF_SDC): $(TOP_HANDOFF)/boreray_kve.%.sdc: $(TOP_HANDOFF)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/final_$(corner).spef $(SLICE_HANDOFF)/kve_slice_$(corner).lib) \
  $(SLICE_HANDOFF)/kve_slice.lef $(wildcard constraints/boreray_kve.*.sdc) scripts/handoff_sdc.tcl
	$(call handoff_sdc,boreray_kve,$*,$(TOP_SDC_LEFS),$(SRAM_LIBS) $(SLICE_HANDOFF)/kve_slice_$(call sdc_corner,$*).lib,$(TOP_HANDOFF),boreray_kve,$(HANDOFF_SDC_WORK))

# The bad case is the slice's func constraints with every budget counted
# from the clock's edge, as a file written without sign-off's
# at_mean_arrival would count them.
handoff-sdc-selftest:
	@mkdir -p $(HANDOFF_SDC_WORK)/selftest
	@if ( $(call sdc_read_back,kve_slice,func.slow,$(SLICE_SDC_LEFS),$(SRAM_LIBS),tests/cases/handoff_edge_budgets.sdc,$(HANDOFF_SDC_WORK)/selftest/func_slow,$(SLICE_HANDOFF),kve_slice) ) \
	  > $(HANDOFF_SDC_WORK)/selftest/func_slow.txt; then \
	  echo "FAIL handoff-sdc-selftest: budgets counted from the clock's edge passed"; exit 1; fi; \
	grep -q '^FAIL handoff_sdc kve_slice func slow: tests/cases/handoff_edge_budgets.sdc read alone differs from sign-off.s reading in [1-9]' \
	  $(HANDOFF_SDC_WORK)/selftest/func_slow.txt || \
	  { echo "FAIL handoff-sdc-selftest: the bad case failed for another reason, see $(HANDOFF_SDC_WORK)/selftest/func_slow.txt"; exit 1; }; \
	echo "PASS handoff-sdc-selftest: $$(sed -n 's/^FAIL [^:]*: \(.* lines\),.*/\1/p' $(HANDOFF_SDC_WORK)/selftest/func_slow.txt), rejected"

# SLICE VIEWS
# Every hand-off view is timed on the sign-off parasitics of its corner,
# which flat timing and the chip read too, and takes no margin. The router's
# own extraction puts more capacitance on the same wires (7.07 fF against
# 5.68 fF on a leaf net of the slice's tree), and views timed on it read hold
# up to 5.8 ps kinder than flat timing as a class and 15 ps at single ports.
$(HANDOFF_DIR)/stamps $(HANDOFF_DIR)/logs:
	mkdir -p $@

$(HANDOFF_DIR)/stamps/slice_views.sum: $(SLICE_DIR)/final.odb FORCE | $(HANDOFF_DIR)/stamps
	$(call stamp,$< $(SLICE_VIEWS_SDC) $(SLICE_DERATES) flow/common.tcl flow/timing_model.tcl scripts/view_merge.py,$(SLICE_FLOW))

$(SLICE_HANDOFF_VIEWS): $(SLICE_HANDOFF)/kve_slice_%.lib: $(HANDOFF_DIR)/stamps/slice_views.sum $(SLICE_HANDOFF)/final_%.spef | $(HANDOFF_DIR)/logs
	$(call place_and_route,$(SLICE_FLOW) SDC=$(SLICE_VIEWS_SDC) FLOW_SDC= DERATES=$(SLICE_DERATES) CORNERS=$* SPEF=$(SLICE_HANDOFF)/final_$*.spef \
	  MODEL=$(HANDOFF_DIR)/models/kve_slice_$*,$(SLICE_DIR)/final.odb,flow/timing_model.tcl,$(HANDOFF_DIR)/logs/kve_slice_$*.log)
	$(call view_merge,$@,$(HANDOFF_DIR)/models/kve_slice_$*,the routed kve_slice at $* on its sign-off parasitics with $(SLICE_VIEWS_SDC) and $(SLICE_DERATES))

# TOP VIEWS
# As for the slice, each corner's view is written in a session of its own,
# from constraints without the input driver, on the sign-off parasitics and
# the slice's hand-off views. The top's views are also written for each mode,
# with its clocks and case analysis, so that the system modes' views carry no
# scan arc and the scan modes' are timed at 100 MHz.
TOP_VIEW_FLOW = $(TOP_FLOW) FLOW_SDC= DERATES=$(TOP_DERATES) BLOCK_VIEWS=$(SLICE_HANDOFF)
TOP_VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/final_$(corner).spef)
view_corner = $(lastword $(subst _, ,$1))
view_mode = $(patsubst %_$(call view_corner,$1),%,$1)

$(HANDOFF_DIR)/stamps/top_views.sum: $(TOP_DIR)/final.odb $(SLICE_HANDOFF_VIEWS) $(TOP_VIEW_SPEF) FORCE | $(HANDOFF_DIR)/stamps
	$(call stamp,$< $(SLICE_HANDOFF_VIEWS) $(TOP_VIEW_SPEF) $(TOP_VIEWS_SDC) $(TOP_DERATES) flow/common.tcl flow/timing_model.tcl flow/abstract.tcl scripts/view_merge.py,$(TOP_VIEW_FLOW))

# $(call top_mode_view,FOLDER,DATABASE,MODELS,LOGS,SOURCE) for the mode and
# corner in the stem
define top_mode_view
	@mkdir -p $(@D)
	$(call place_and_route,$(TOP_VIEW_FLOW) SDC=constraints/views/boreray_kve.$(call view_mode,$*).sdc CORNERS=$(call view_corner,$*) \
	  SPEF=$1/final_$(call view_corner,$*).spef MODEL=$3/boreray_kve_$*,$2,flow/timing_model.tcl,$4/boreray_kve_$*.log)
	$(call view_merge,$@,$3/boreray_kve_$*,$5 at $(call view_corner,$*) on its sign-off parasitics with constraints/views/boreray_kve.$(call view_mode,$*).sdc and $(TOP_DERATES))
endef

# $(call top_abstract,DATABASE,LOG)
define top_abstract
	@mkdir -p $(@D)
	$(call place_and_route,$(TOP_VIEW_FLOW) SDC=constraints/views/boreray_kve.func.sdc CORNERS=slow VIEW=$@,$1,flow/abstract.tcl,$2)
endef

$(TOP_MODE_VIEWS): $(TOP_HANDOFF)/boreray_kve_%.lib: $(HANDOFF_DIR)/stamps/top_views.sum | $(HANDOFF_DIR)/logs
	$(call top_mode_view,$(TOP_HANDOFF),$(TOP_DIR)/final.odb,$(HANDOFF_DIR)/models,$(HANDOFF_DIR)/logs,the routed boreray_kve)

# The system modes' views must carry no scan arc, and no view a minimum
# period above its clock's. The slice's views serve every mode of the top.
SYSTEM_MODES := func mbist
SCAN_PINS := 'scan_*' test_mode

# $(call view_modes,TOP_VIEWS)
define view_modes
	@status=0; \
	for view in $1; do \
	  name=$$(basename $$view .lib); corner=$${name##*_}; mode=$${name#boreray_kve_}; mode=$${mode%_$$corner}; \
	  case " $(SYSTEM_MODES) " in *" $$mode "*) held="--no-arcs $(SCAN_PINS)";; *) held="";; esac; \
	  python3 scripts/view_modes.py --view $$view --sdc constraints/views/boreray_kve.$$mode.sdc $$held || status=1; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/view_modes.py --view $(SLICE_HANDOFF)/kve_slice_$$corner.lib --sdc $(SLICE_VIEWS_SDC) || status=1; \
	done; \
	exit $$status
endef

handoff-modes: $(TOP_MODE_VIEWS) $(SLICE_HANDOFF_VIEWS)
	$(call view_modes,$(TOP_MODE_VIEWS))

# The bad case is a system-mode view with a scan shift path's minimum period
# and a scan input's checks.
handoff-modes-selftest:
	@if python3 scripts/view_modes.py --view tests/cases/view_modes_bad.lib --sdc constraints/views/boreray_kve.func.sdc \
	  --no-arcs $(SCAN_PINS); then echo "FAIL handoff-modes-selftest: the bad view passed"; exit 1; \
	else echo "PASS handoff-modes-selftest: the bad view is rejected"; fi

$(TOP_HANDOFF)/boreray_kve.lef: $(HANDOFF_DIR)/stamps/top_views.sum | $(HANDOFF_DIR)/logs
	$(call top_abstract,$(TOP_DIR)/final.odb,$(HANDOFF_DIR)/logs/boreray_kve_lef.log)

# NETLISTS AND PARASITICS
# The sign-off command writes each level's netlist from the routed DEF,
# without fill and taps, and extracts each corner from the same layout, so
# the names of both agree. Its copies are taken only when its report names
# the DEF that the level has now.
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast := FF

$(SIGNOFF_DIR)/%/report.json:
	@echo "FAIL handoff: $* has no whole sign-off run under $(SIGNOFF_DIR), run make signoff"; exit 1

# $(call signoff_copy,LEVEL,DEF,FILE)
define signoff_copy
	@mkdir -p $(@D)
	@$(call layout_signed_off,$(SIGNOFF_DIR)/$1/report.json,$2) \
	  || { echo "FAIL handoff: the sign-off run of $1 was made on another $2, run make signoff"; exit 1; }
	cp $(SIGNOFF_DIR)/$1/$3 $@
endef

$(SLICE_HANDOFF)/final.v: $(SLICE_DIR)/final.def $(SIGNOFF_DIR)/kve_slice/report.json
	$(call signoff_copy,kve_slice,$(SLICE_DIR)/final.def,layout/final.v)

$(TOP_HANDOFF)/final.v: $(TOP_DIR)/final.def $(SIGNOFF_DIR)/boreray_kve/report.json
	$(call signoff_copy,boreray_kve,$(TOP_DIR)/final.def,layout/final.v)

$(SLICE_HANDOFF)/final_%.spef: $(SLICE_DIR)/final.def $(SIGNOFF_DIR)/kve_slice/report.json
	$(call signoff_copy,kve_slice,$(SLICE_DIR)/final.def,parasitics/$(SIGNOFF_CORNER_$*).spef)

$(TOP_HANDOFF)/final_%.spef: $(TOP_DIR)/final.def $(SIGNOFF_DIR)/boreray_kve/report.json
	$(call signoff_copy,boreray_kve,$(TOP_DIR)/final.def,parasitics/$(SIGNOFF_CORNER_$*).spef)

# MANIFEST
# Each hand-off file is listed with the file it was made from: a build
# output, the mode's constraint file, a view session's log or the sign-off
# run's copy.
HANDOFF_ORIGINS := $(foreach file,$(SLICE_HANDOFF_COPIES),$(file)=$(SLICE_DIR)/$(notdir $(file))) \
  $(foreach file,$(TOP_HANDOFF_COPIES),$(file)=$(TOP_DIR)/$(notdir $(file))) \
  $(foreach file,$(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC),$(file)=constraints/$(basename $(basename $(notdir $(file)))).sdc) \
  $(TOP_HANDOFF)/boreray_kve.lef=$(HANDOFF_DIR)/logs/boreray_kve_lef.log \
  $(foreach view,$(SLICE_HANDOFF_VIEWS) $(TOP_MODE_VIEWS),$(view)=$(HANDOFF_DIR)/logs/$(basename $(notdir $(view))).log) \
  $(foreach level,kve_slice boreray_kve,$(HANDOFF_DIR)/$(level)/final.v=$(SIGNOFF_DIR)/$(level)/layout/final.v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(level)/final_$(corner).spef=$(SIGNOFF_DIR)/$(level)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))

# Constraint files that the hand-off no longer holds, such as the copies that
# sourced the sign-off installation's sdc.tcl, are removed from an older
# hand-off.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	rm -f $(filter-out $(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC),$(wildcard $(SLICE_HANDOFF)/*.sdc $(TOP_HANDOFF)/*.sdc))
	python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --tools '$(TOOL_VERSIONS)' \
	  $(addprefix --signoff ,$(foreach level,kve_slice boreray_kve,$(SIGNOFF_DIR)/$(level))) $(HANDOFF_ORIGINS)

# READING THE VIEWS
# The top is read as chip integration reads it: its hand-off netlist and
# parasitics, the slice's Liberty in place of its netlist, the SRAMs' Liberty
# and the hand-off constraints of the mode and corner, one session for each.
# No hand-off file may name a file outside the hand-off.
HANDOFF_READ_DIR := build/handoff_read
HANDOFF_READ_CORNERS := slow fast
HANDOFF_READ_TOP ?= $(TOP_HANDOFF)
HANDOFF_READ_SIGNOFF ?= $(SIGNOFF_DIR)/boreray_kve/report.json
HANDOFF_READ_INPUTS = $(HANDOFF_READ_TOP)/final.v $(TOP_MACRO_LIBS) \
  $(foreach corner,$(HANDOFF_READ_CORNERS),$(SLICE_HANDOFF)/kve_slice_$(corner).lib $(HANDOFF_READ_TOP)/final_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_READ_TOP)/boreray_kve.$(mode).$(corner).sdc))

# $(call handoff_reading,MODE,CORNER,SLICE_LIB,REPORT)
handoff_reading = PLATFORM_DIR=$(PLATFORM_DIR) MODE=$1 CORNER=$2 NETLIST=$(HANDOFF_READ_TOP)/final.v SLICE_LIB=$3 \
  SPEF=$(HANDOFF_READ_TOP)/final_$2.spef SDC=$(HANDOFF_READ_TOP)/boreray_kve.$1.$2.sdc MACRO_LIBS='$(TOP_MACRO_LIBS)' REPORT=$4

handoff-read:
	@mkdir -p $(HANDOFF_READ_DIR)
	@$(call require,handoff_read,$(HANDOFF_READ_INPUTS))
	@status=0; \
	python3 scripts/handoff_paths.py $(SLICE_HANDOFF) $(HANDOFF_READ_TOP) || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_READ_CORNERS); do \
	    name=$(HANDOFF_READ_DIR)/$${mode}_$$corner; \
	    $(call time_flat,scripts/handoff_read.tcl,$(call handoff_reading,$$mode,$$corner,$(SLICE_HANDOFF)/kve_slice_$$corner.lib,$$name.txt),$$name.log) \
	      || status=1; \
	    grep -E '^(PASS|FAIL) ' $$name.log || { echo "FAIL handoff_read $$mode $$corner: the timer stopped, see $$name.log"; status=1; }; \
	    grep -q '^FAIL ' $$name.log && status=1; \
	  done; \
	done; \
	python3 scripts/handoff_compare.py --reading $(HANDOFF_READ_DIR) --signoff $(HANDOFF_READ_SIGNOFF) \
	  --flat $(FLAT_DIR) $(addprefix --mode ,$(HANDOFF_MODES)) | tee $(HANDOFF_READ_DIR)/comparison.txt; \
	$(SELF) views-compare || status=1; \
	exit $$status

# The bad cases are a slice view cut off inside its clock pin, as a copy
# broken on its way to integration would be, and a mode's constraints that
# source sdc.tcl from the sign-off installation, as the copies of the sign-off
# constraints did.
HANDOFF_PATHS_CASE := $(HANDOFF_READ_DIR)/selftest/handoff/boreray_kve

handoff-read-selftest:
	@mkdir -p $(HANDOFF_READ_DIR)/selftest
	@rm -rf $(HANDOFF_PATHS_CASE) && mkdir -p $(HANDOFF_PATHS_CASE)
	@cp tests/cases/handoff_sourced.sdc $(HANDOFF_PATHS_CASE)/boreray_kve.func.slow.sdc
	@if python3 scripts/handoff_paths.py $(HANDOFF_PATHS_CASE) > $(HANDOFF_READ_DIR)/selftest/paths.log; then \
	  echo "FAIL handoff-read-selftest: constraints that source a file outside the hand-off passed"; exit 1; fi; \
	grep -q '^FAIL handoff_paths boreray_kve/boreray_kve.func.slow.sdc:[0-9]*: source reads another file' $(HANDOFF_READ_DIR)/selftest/paths.log && \
	grep -q '^FAIL handoff_paths boreray_kve/boreray_kve.func.slow.sdc:[0-9]*: absolute path /' $(HANDOFF_READ_DIR)/selftest/paths.log || \
	  { echo "FAIL handoff-read-selftest: the sourcing constraints failed for another reason, see $(HANDOFF_READ_DIR)/selftest/paths.log"; exit 1; }; \
	echo "PASS handoff-read-selftest: $$(sed -n 's/^FAIL handoff_paths //p' $(HANDOFF_READ_DIR)/selftest/paths.log | paste -sd ';') rejected"
	@if $(call time_flat,scripts/handoff_read.tcl,$(call handoff_reading,func,slow,tests/cases/handoff_truncated_slice.lib,$(HANDOFF_READ_DIR)/selftest/func_slow.txt),$(HANDOFF_READ_DIR)/selftest/func_slow.log); then \
	  echo "FAIL handoff-read-selftest: a truncated slice view passed"; exit 1; fi; \
	grep -q '^FAIL handoff_read func slow: cannot read tests/cases/handoff_truncated_slice.lib' $(HANDOFF_READ_DIR)/selftest/func_slow.log || \
	  { echo "FAIL handoff-read-selftest: the bad case failed for another reason, see $(HANDOFF_READ_DIR)/selftest/func_slow.log"; exit 1; }; \
	echo "PASS handoff-read-selftest: $$(sed -n 's/^FAIL [^:]*: //p' $(HANDOFF_READ_DIR)/selftest/func_slow.log | head -n 1) rejected"

# VIEWS AGAINST FLAT TIMING
# Each mode and corner is timed through the views and flat, on the hand-off's
# netlists and parasitics, and the two are compared class by class and pin by
# pin: the slice pins with the top's netlist and the slice's views, and the
# top's ports with the top's view as one cell of a chip. No class may read
# more than 2 ps kinder from the views; the worst pin of each is shown. The
# names of the views and the constraints take the mode and corner in place of
# MODE and CORNER.
VIEWS_COMPARE_DIR ?= build/views_compare
VIEWS_COMPARE_HANDOFF ?= $(HANDOFF_DIR)
VIEWS_COMPARE_MODES ?= func mbist scan_shift scan_capture
VIEWS_COMPARE_CORNERS ?= slow fast
VIEWS_COMPARE_SLICE ?= $(VIEWS_COMPARE_HANDOFF)/kve_slice
VIEWS_COMPARE_TOP ?= $(VIEWS_COMPARE_HANDOFF)/boreray_kve
VIEWS_COMPARE_SLICE_LIB ?= $(VIEWS_COMPARE_SLICE)/kve_slice_CORNER.lib
VIEWS_COMPARE_TOP_LIB ?= $(VIEWS_COMPARE_TOP)/boreray_kve_MODE_CORNER.lib
VIEWS_COMPARE_SDC ?= $(VIEWS_COMPARE_TOP)/boreray_kve.MODE.CORNER.sdc
VIEWS_COMPARE_SESSIONS := slice_view slice_flat port_view port_flat
VIEWS_SELFTEST_DIR = $(VIEWS_COMPARE_DIR)/selftest

.PHONY: views-compare views-compare-selftest

# $(call view_name,PATTERN,MODE,CORNER) in the shell
view_name = $$(echo '$1' | sed "s/MODE/$2/g; s/CORNER/$3/g")

# $(call views_session,SESSION,MODE,CORNER,SLICE_LIB,TOP_LIB,SDC,FOLDER)
views_session = $(call time_flat,scripts/views_compare.tcl,PLATFORM_DIR=$(PLATFORM_DIR) SESSION=$1 MODE=$2 CORNER=$3 \
  SDC=$6 TOP_NETLIST=$(VIEWS_COMPARE_TOP)/final.v \
  TOP_SPEF=$(VIEWS_COMPARE_TOP)/final_$3.spef SLICE_NETLIST=$(VIEWS_COMPARE_SLICE)/final.v \
  SLICE_SPEF=$(VIEWS_COMPARE_SLICE)/final_$3.spef SLICE_LIB=$4 TOP_LIB=$5 SLICES='$(FLAT_SLICES)' \
  MACRO_LIBS='$(SRAM_LIBS)' REFERENCES=$7/$2_$3_references.txt WORK=$7/$2_$3_$1 OUT=$7/$2_$3_$1.tsv,$7/$2_$3_$1.log)

views-compare:
	@mkdir -p $(VIEWS_COMPARE_DIR)/sessions
	@status=0; \
	for mode in $(VIEWS_COMPARE_MODES); do \
	  for corner in $(VIEWS_COMPARE_CORNERS); do \
	    slice_lib=$(call view_name,$(VIEWS_COMPARE_SLICE_LIB),$${mode},$${corner}); \
	    top_lib=$(call view_name,$(VIEWS_COMPARE_TOP_LIB),$${mode},$${corner}); \
	    sdc=$(call view_name,$(VIEWS_COMPARE_SDC),$${mode},$${corner}); \
	    table=$(VIEWS_COMPARE_DIR)/$${mode}_$$corner.txt; \
	    rm -rf $(VIEWS_COMPARE_DIR)/sessions/$${mode}_$${corner}_* $$table; \
	    for session in $(VIEWS_COMPARE_SESSIONS); do \
	      $(call views_session,$$session,$${mode},$${corner},$$slice_lib,$$top_lib,$$sdc,$(VIEWS_COMPARE_DIR)/sessions) || status=1; \
	    done; \
	    python3 scripts/views_compare.py --mode $$mode --corner $$corner --sessions $(VIEWS_COMPARE_DIR)/sessions \
	      --view $$slice_lib --view $$top_lib --view $$sdc > $$table || status=1; \
	    cat $$table; \
	    grep -q -E '^(PASS|FAIL) views_compare ' $$table || { echo "FAIL views_compare $$mode $$corner: no verdict in $$table"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The bad case is the slice's slow view with every setup table 10 ps lower,
# timed in func beside the view it was made from. It must fail on setup into
# the slice, and read exactly that much kinder than its original, so that the
# test holds whether or not the original passes.
views-compare-selftest:
	@rm -rf $(VIEWS_SELFTEST_DIR) && mkdir -p $(VIEWS_SELFTEST_DIR)/good $(VIEWS_SELFTEST_DIR)/bad
	@slice_lib=$(call view_name,$(VIEWS_COMPARE_SLICE_LIB),func,slow); \
	sdc=$(call view_name,$(VIEWS_COMPARE_SDC),func,slow); \
	bad_lib=$(VIEWS_SELFTEST_DIR)/kve_slice_slow.lib; \
	python3 tests/cases/views_kinder_setup.py $$slice_lib $$bad_lib 10 || exit 1; \
	$(call views_session,slice_view,func,slow,$$slice_lib,none,$$sdc,$(VIEWS_SELFTEST_DIR)/good); \
	$(call views_session,slice_flat,func,slow,$$slice_lib,none,$$sdc,$(VIEWS_SELFTEST_DIR)/good); \
	$(call views_session,slice_view,func,slow,$$bad_lib,none,$$sdc,$(VIEWS_SELFTEST_DIR)/bad); \
	cp $(VIEWS_SELFTEST_DIR)/good/func_slow_slice_flat.tsv $(VIEWS_SELFTEST_DIR)/good/func_slow_slice_flat.log $(VIEWS_SELFTEST_DIR)/bad; \
	cmp -s $(VIEWS_SELFTEST_DIR)/good/func_slow_references.txt $(VIEWS_SELFTEST_DIR)/bad/func_slow_references.txt || \
	  { echo "FAIL views-compare-selftest: the two readings chose other reference registers"; exit 1; }; \
	for case in good bad; do \
	  python3 scripts/views_compare.py --mode func --corner slow --part slice --sessions $(VIEWS_SELFTEST_DIR)/$$case \
	    --view $$slice_lib > $(VIEWS_SELFTEST_DIR)/$$case.txt; \
	done; \
	grep -q '^FAIL views_compare func slow: setup into the slice reads [0-9.]* ps kinder' $(VIEWS_SELFTEST_DIR)/bad.txt || \
	  { echo "FAIL views-compare-selftest: a slice view 10 ps kinder on setup passed, see $(VIEWS_SELFTEST_DIR)/bad.txt"; exit 1; }; \
	moved=$$(awk '/^setup into the slice / { value[FILENAME] = $$7 } END { printf "%.1f", value[ARGV[2]] - value[ARGV[1]] }' \
	  $(VIEWS_SELFTEST_DIR)/good.txt $(VIEWS_SELFTEST_DIR)/bad.txt); \
	awk -v moved=$$moved 'BEGIN { exit !(moved > 9.5 && moved < 10.5) }' || \
	  { echo "FAIL views-compare-selftest: the bad view reads $$moved ps kinder than its original, not 10 ps"; exit 1; }; \
	echo "PASS views-compare-selftest: rejected, $$(sed -n 's/^FAIL views_compare func slow: \(setup into the slice reads [0-9.]* ps kinder from the views\)$$/\1/p' $(VIEWS_SELFTEST_DIR)/bad.txt), $$moved ps more than from its original"

# REVISION B
# Revision B's hand-off stands beside A's and holds the top alone:
# its netlist, DEF, GDS and abstract, the sign-off parasitics of every corner,
# the views of every mode and corner and the stand-alone constraints. The
# slice is the released one, read from the hand-off above. B's layout, its
# sign-off run and the slice's hand-off are known to make here only through
# stamps of their sums, because a rule that rebuilt them would change what
# was signed off, A's released files among them. The trial's hand-off is
# written elsewhere with REV_B_HANDOFF_DIR.
REV_B_HANDOFF_DIR ?= $(HANDOFF_DIR)
REV_B_HANDOFF := $(REV_B_HANDOFF_DIR)/$(REV_B_NAME)
REV_B_LOGS := $(REV_B_HANDOFF_DIR)/logs/$(REV_B_NAME)
REV_B_MODELS := $(REV_B_HANDOFF_DIR)/models/$(REV_B_NAME)
REV_B_STAMPS := $(REV_B_HANDOFF_DIR)/stamps/$(REV_B_NAME)
REV_B_COPIES := $(REV_B_HANDOFF)/final.def $(REV_B_HANDOFF)/final.gds
REV_B_VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(REV_B_HANDOFF)/final_$(corner).spef)
REV_B_MODE_VIEWS := $(patsubst $(TOP_HANDOFF)/%,$(REV_B_HANDOFF)/%,$(TOP_MODE_VIEWS))
REV_B_SDC := $(patsubst $(TOP_HANDOFF)/%,$(REV_B_HANDOFF)/%,$(TOP_HANDOFF_SDC))
REV_B_FILES := $(REV_B_COPIES) $(REV_B_HANDOFF)/final.v $(REV_B_VIEW_SPEF) $(REV_B_HANDOFF)/boreray_kve.lef \
  $(REV_B_MODE_VIEWS) $(REV_B_SDC)
REV_B_SLICE_FILES := $(SLICE_HANDOFF_VIEWS) $(SLICE_HANDOFF)/kve_slice.lef

.PHONY: handoff-rev-b handoff-modes-rev-b handoff-read-rev-b views-compare-rev-b handoff-rev-b-selftest

handoff-rev-b: $(REV_B_HANDOFF_DIR)/MANIFEST.$(REV_B_STAGE)
	@echo "handoff-rev-b: $(words $(REV_B_FILES)) files under $(REV_B_HANDOFF), listed in $<"

$(REV_B_STAMPS) $(REV_B_LOGS):
	mkdir -p $@

$(REV_B_STAMPS)/layout.sum: FORCE | $(REV_B_STAMPS)
	@$(call require,handoff-rev-b,$(addprefix $(REV_B_LAYOUT).,odb def gds) $(REV_B_SIGNOFF)/report.json)
	$(call stamp,$(addprefix $(REV_B_LAYOUT).,odb def gds) $(REV_B_SIGNOFF)/report.json,)

$(REV_B_STAMPS)/slice.sum: FORCE | $(REV_B_STAMPS)
	@$(call require,handoff-rev-b,$(REV_B_SLICE_FILES))
	$(call stamp,$(REV_B_SLICE_FILES),)

# The DEF and GDS are taken only as B's sign-off run read them.
$(REV_B_COPIES): $(REV_B_HANDOFF)/final.%: $(REV_B_STAMPS)/layout.sum
	@mkdir -p $(@D)
	@$(call layout_signed_off,$(REV_B_SIGNOFF)/report.json,$(REV_B_LAYOUT).$*) \
	  || { echo "FAIL handoff: the sign-off run of $(REV_B_NAME) read another $(REV_B_LAYOUT).$*"; exit 1; }
	cp $(REV_B_LAYOUT).$* $@

$(REV_B_HANDOFF)/final.v: $(REV_B_STAMPS)/layout.sum
	$(call signoff_copy,$(REV_B_NAME),$(REV_B_LAYOUT).def,layout/final.v)

$(REV_B_HANDOFF)/final_%.spef: $(REV_B_STAMPS)/layout.sum
	$(call signoff_copy,$(REV_B_NAME),$(REV_B_LAYOUT).def,parasitics/$(SIGNOFF_CORNER_$*).spef)

# VIEWS AND CONSTRAINTS OF B
$(REV_B_STAMPS)/views.sum: $(REV_B_STAMPS)/layout.sum $(REV_B_STAMPS)/slice.sum $(REV_B_VIEW_SPEF) FORCE | $(REV_B_STAMPS)
	$(call stamp,$(REV_B_STAMPS)/layout.sum $(REV_B_STAMPS)/slice.sum $(REV_B_VIEW_SPEF) $(TOP_VIEWS_SDC) $(TOP_DERATES) flow/common.tcl flow/timing_model.tcl flow/abstract.tcl scripts/view_merge.py,$(TOP_VIEW_FLOW))

$(REV_B_MODE_VIEWS): $(REV_B_HANDOFF)/boreray_kve_%.lib: $(REV_B_STAMPS)/views.sum | $(REV_B_LOGS)
	$(call top_mode_view,$(REV_B_HANDOFF),$(REV_B_LAYOUT).odb,$(REV_B_MODELS),$(REV_B_LOGS),the routed $(REV_B_NAME))

$(REV_B_HANDOFF)/boreray_kve.lef: $(REV_B_STAMPS)/views.sum | $(REV_B_LOGS)
	$(call top_abstract,$(REV_B_LAYOUT).odb,$(REV_B_LOGS)/boreray_kve_lef.log)

$(REV_B_SDC): $(REV_B_HANDOFF)/boreray_kve.%.sdc: $(REV_B_HANDOFF)/final.v $(REV_B_VIEW_SPEF) $(REV_B_STAMPS)/slice.sum \
  $(wildcard constraints/boreray_kve.*.sdc) scripts/handoff_sdc.tcl
	$(call handoff_sdc,boreray_kve,$*,$(TOP_SDC_LEFS),$(SRAM_LIBS) $(SLICE_HANDOFF)/kve_slice_$(call sdc_corner,$*).lib,$(REV_B_HANDOFF),$(REV_B_NAME),$(REV_B_LOGS)/sdc)

# MANIFEST OF B
# The base is the commit of release 1.8's A and the final DEF and GDS of A
# and the slice's GDS, with the sums that A's run and B's own run read.
REV_B_BASE_COMMIT := 2532220
REV_B_BASE_FILES := $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(SLICE_DIR)/final.gds
REV_B_ORIGINS = $(foreach file,$(REV_B_COPIES),$(file)=$(REV_B_LAYOUT)$(suffix $(file))) \
  $(REV_B_HANDOFF)/final.v=$(REV_B_SIGNOFF)/layout/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(REV_B_HANDOFF)/final_$(corner).spef=$(REV_B_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
  $(REV_B_HANDOFF)/boreray_kve.lef=$(REV_B_LOGS)/boreray_kve_lef.log \
  $(foreach view,$(REV_B_MODE_VIEWS),$(view)=$(REV_B_LOGS)/$(basename $(notdir $(view))).log) \
  $(foreach file,$(REV_B_SDC),$(file)=constraints/$(basename $(basename $(notdir $(file)))).sdc)

$(REV_B_HANDOFF_DIR)/MANIFEST.$(REV_B_STAGE): $(REV_B_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(REV_B_HANDOFF_DIR) --manifest $(notdir $@) --sums SHA256SUMS.$(REV_B_STAGE) \
	  --revision '$(REV_B_NAME), revision B of boreray_kve: metal and vias changed on release 1.8' \
	  --base-commit $(REV_B_BASE_COMMIT) $(addprefix --base ,$(REV_B_BASE_FILES)) \
	  $(addprefix --base-report ,$(SIGNOFF_DIR)/boreray_kve/report.json $(REV_B_SIGNOFF)/report.json) \
	  --run '$(HANDOFF_RUN)' --tools '$(TOOL_VERSIONS)' \
	  $(addprefix --signoff ,$(SIGNOFF_DIR)/kve_slice $(SIGNOFF_DIR)/boreray_kve $(REV_B_SIGNOFF)) $(REV_B_ORIGINS)

# CHECKS OF B
# A's checks run on B's views with A's bars. Integration takes B's top with
# the released slice, so all 24 constraint files are read back first, B's
# against B's run and the slice's against the slice's run, which B's sign-off
# reads as well.
REV_B_READ_DIR ?= build/handoff_read_rev_b
REV_B_VIEWS_COMPARE_DIR ?= build/views_compare_rev_b
REV_B_VIEWS_COMPARE = VIEWS_COMPARE_DIR=$(REV_B_VIEWS_COMPARE_DIR) VIEWS_COMPARE_TOP=$(REV_B_HANDOFF) \
  VIEWS_COMPARE_SLICE=$(SLICE_HANDOFF)
REV_B_READ_BACK := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode).$(corner)))

# $(call rev_b_read_back,MODE.CORNER) in the shell
rev_b_read_back = ( $(call sdc_read_back,boreray_kve,$1,$(TOP_SDC_LEFS),$(SRAM_LIBS) $(SLICE_HANDOFF)/kve_slice_$(call sdc_corner,$1).lib,$(REV_B_HANDOFF)/boreray_kve.$1.sdc,$(REV_B_READ_DIR)/sdc/boreray_kve.$1,$(REV_B_HANDOFF),$(REV_B_NAME)) ); \
  ( $(call sdc_read_back,kve_slice,$1,$(SLICE_SDC_LEFS),$(SRAM_LIBS),$(SLICE_HANDOFF)/kve_slice.$1.sdc,$(REV_B_READ_DIR)/sdc/kve_slice.$1,$(SLICE_HANDOFF),kve_slice) );

handoff-read-rev-b:
	@mkdir -p $(REV_B_READ_DIR)/sdc
	@$(call require,handoff_read,$(REV_B_SDC) $(SLICE_HANDOFF_SDC) $(REV_B_SLICE_FILES) $(SLICE_HANDOFF)/final.v \
	  $(foreach corner,$(VIEW_CORNERS),$(SLICE_HANDOFF)/final_$(corner).spef))
	@( $(foreach file,$(REV_B_READ_BACK),$(call rev_b_read_back,$(file))) ) | tee $(REV_B_READ_DIR)/sdc/read_back.log
	@status=0; \
	held=$$(grep -c '^PASS handoff_sdc' $(REV_B_READ_DIR)/sdc/read_back.log); total=$(words $(REV_B_SDC) $(SLICE_HANDOFF_SDC)); \
	if [ "$$held" -eq "$$total" ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	echo "$$verdict handoff_sdc $(REV_B_NAME): $$held of $$total constraint files read alone hold what sign-off's reading held"; \
	$(SELF) handoff-read HANDOFF_READ_TOP=$(REV_B_HANDOFF) HANDOFF_READ_DIR=$(REV_B_READ_DIR) FLAT_DIR=$(REV_B_CHECK_DIR)/flat \
	  HANDOFF_READ_SIGNOFF=$(REV_B_SIGNOFF)/report.json $(REV_B_VIEWS_COMPARE) || status=1; \
	exit $$status

handoff-modes-rev-b: $(REV_B_MODE_VIEWS) $(REV_B_STAMPS)/slice.sum
	$(call view_modes,$(REV_B_MODE_VIEWS))

views-compare-rev-b:
	@$(SELF) views-compare $(REV_B_VIEWS_COMPARE)

# The bad cases are a DEF that names a file outside the hand-off, and a base
# whose sum differs from the one that a run read.
REV_B_SELFTEST_DIR = $(REV_B_READ_DIR)/selftest

handoff-rev-b-selftest:
	@rm -rf $(REV_B_SELFTEST_DIR) && mkdir -p $(REV_B_SELFTEST_DIR)/boreray_kve_rev_b
	@cp tests/cases/handoff_absolute.def $(REV_B_SELFTEST_DIR)/boreray_kve_rev_b/final.def
	@if python3 scripts/handoff_paths.py $(REV_B_SELFTEST_DIR)/boreray_kve_rev_b > $(REV_B_SELFTEST_DIR)/paths.log; then \
	  echo "FAIL handoff-rev-b-selftest: a DEF that names a file outside the hand-off passed"; exit 1; fi; \
	grep -q '^FAIL handoff_paths boreray_kve_rev_b/final.def:[0-9]*: absolute path /' $(REV_B_SELFTEST_DIR)/paths.log || \
	  { echo "FAIL handoff-rev-b-selftest: the bad DEF failed for another reason, see $(REV_B_SELFTEST_DIR)/paths.log"; exit 1; }
	@if python3 scripts/handoff_manifest.py --root $(REV_B_SELFTEST_DIR) --revision selftest --base-commit HEAD \
	  --base tests/cases/top_floorplan_bad.def --base-report tests/cases/rev_b_other_layout.json \
	  $(REV_B_SELFTEST_DIR)/boreray_kve_rev_b/final.def=tests/cases/handoff_absolute.def > $(REV_B_SELFTEST_DIR)/manifest.log 2>&1; then \
	  echo "FAIL handoff-rev-b-selftest: a base that a run read with another sum passed"; exit 1; fi; \
	grep -q '^FAIL handoff manifest: base tests/cases/top_floorplan_bad.def is [0-9a-f]*, but tests/cases/rev_b_other_layout.json read 444f440042bf' \
	  $(REV_B_SELFTEST_DIR)/manifest.log && test ! -e $(REV_B_SELFTEST_DIR)/MANIFEST || \
	  { echo "FAIL handoff-rev-b-selftest: the bad base failed for another reason, see $(REV_B_SELFTEST_DIR)/manifest.log"; exit 1; }
	@echo "PASS handoff-rev-b-selftest: $$(sed -n 's/^FAIL handoff_paths [^:]*:[0-9]*: //p' $(REV_B_SELFTEST_DIR)/paths.log | head -n 1) in a DEF, and a base that a run read with another sum, rejected"
