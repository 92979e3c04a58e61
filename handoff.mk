# HAND-OFF VIEWS
# Each level gets its layout, abstract, netlist, a timing view and the
# sign-off parasitics for every corner, and the constraints of every mode
# with the files that they source. A run is named on the command line, such
# as make handoff HANDOFF_RUN='run 21', and MANIFEST lists every file with its
# sum, the checkout's commit and that run.
HANDOFF_DIR := build/handoff
SLICE_HANDOFF := $(HANDOFF_DIR)/kve_slice
TOP_HANDOFF := $(HANDOFF_DIR)/boreray_kve
TOP_VIEWS_SDC := constraints/boreray_kve.views.sdc
HANDOFF_RUN ?=

.PHONY: handoff handoff-read handoff-read-selftest

mode_constraints = $(notdir $(filter-out %.views.sdc,$(wildcard constraints/$1.*.sdc)))
SLICE_HANDOFF_SDC := $(addprefix $(SLICE_HANDOFF)/,$(call mode_constraints,kve_slice))
TOP_HANDOFF_SDC := $(addprefix $(TOP_HANDOFF)/,$(call mode_constraints,boreray_kve))
SLICE_HANDOFF_COPIES := $(addprefix $(SLICE_HANDOFF)/,final.gds $(notdir $(SLICE_VIEWS)))
TOP_HANDOFF_COPIES := $(TOP_HANDOFF)/final.gds
TOP_HANDOFF_VIEWS := $(TOP_HANDOFF)/boreray_kve.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/boreray_kve_$(corner).lib)
HANDOFF_SIGNOFF_FILES := $(foreach level,$(SLICE_HANDOFF) $(TOP_HANDOFF),$(level)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(level)/final_$(corner).spef))
HANDOFF_FILES := $(SLICE_HANDOFF_COPIES) $(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_COPIES) $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF_SDC) \
  $(HANDOFF_SIGNOFF_FILES)

# The port budgets come from a helper that the constraints source from the
# sign-off installation. It is not copied, and MANIFEST gives its sum.
HANDOFF_EXTERNAL := $(sort $(shell sed -n 's/^source \(\/[^ ]*\).*/\1/p' constraints/*.sdc))

handoff: $(HANDOFF_DIR)/MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) files under $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST"

$(SLICE_HANDOFF_COPIES): $(SLICE_HANDOFF)/%: $(SLICE_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_COPIES): $(TOP_HANDOFF)/%: $(TOP_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_HANDOFF_SDC): $(SLICE_HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_SDC): $(TOP_HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# As for the slice, each corner's view is written in a session of its own,
# from constraints without the input driver.
TOP_VIEW_FLOW = $(TOP_FLOW) SDC=$(TOP_VIEWS_SDC) FLOW_SDC=

$(HANDOFF_DIR)/stamps $(HANDOFF_DIR)/logs:
	mkdir -p $@

$(HANDOFF_DIR)/stamps/top_views.sum: $(TOP_DIR)/final.odb $(SLICE_VIEWS) FORCE | $(HANDOFF_DIR)/stamps
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_VIEWS_SDC) flow/common.tcl flow/timing_model.tcl flow/abstract.tcl,$(TOP_VIEW_FLOW))

$(TOP_HANDOFF)/boreray_kve_%.lib: $(HANDOFF_DIR)/stamps/top_views.sum | $(HANDOFF_DIR)/logs
	@mkdir -p $(@D)
	$(call place_and_route,$(TOP_VIEW_FLOW) CORNERS=$* VIEW=$@,$(TOP_DIR)/final.odb,flow/timing_model.tcl,$(HANDOFF_DIR)/logs/boreray_kve_$*.log)

$(TOP_HANDOFF)/boreray_kve.lef: $(HANDOFF_DIR)/stamps/top_views.sum | $(HANDOFF_DIR)/logs
	@mkdir -p $(@D)
	$(call place_and_route,$(TOP_VIEW_FLOW) CORNERS=slow VIEW=$@,$(TOP_DIR)/final.odb,flow/abstract.tcl,$(HANDOFF_DIR)/logs/boreray_kve_lef.log)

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
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	  $(SIGNOFF_DIR)/$1/report.json $2 $$(sha256sum $2 | cut -d' ' -f1) \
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
# output, a constraint file, a view session's log or the sign-off run's copy.
HANDOFF_ORIGINS := $(foreach file,$(SLICE_HANDOFF_COPIES),$(file)=$(SLICE_DIR)/$(notdir $(file))) \
  $(foreach file,$(TOP_HANDOFF_COPIES),$(file)=$(TOP_DIR)/$(notdir $(file))) \
  $(foreach file,$(SLICE_HANDOFF_SDC) $(TOP_HANDOFF_SDC),$(file)=constraints/$(notdir $(file))) \
  $(TOP_HANDOFF)/boreray_kve.lef=$(HANDOFF_DIR)/logs/boreray_kve_lef.log \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/boreray_kve_$(corner).lib=$(HANDOFF_DIR)/logs/boreray_kve_$(corner).log) \
  $(foreach level,kve_slice boreray_kve,$(HANDOFF_DIR)/$(level)/final.v=$(SIGNOFF_DIR)/$(level)/layout/final.v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(level)/final_$(corner).spef=$(SIGNOFF_DIR)/$(level)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef))

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --tools '$(TOOL_VERSIONS)' \
	  $(addprefix --signoff ,$(foreach level,kve_slice boreray_kve,$(SIGNOFF_DIR)/$(level))) \
	  $(addprefix --external ,$(HANDOFF_EXTERNAL)) $(HANDOFF_ORIGINS)

# READING THE VIEWS
# The top is read as chip integration reads it: its hand-off netlist and
# parasitics, the slice's Liberty in place of its netlist, the SRAMs' Liberty
# and the hand-off constraints, one session for each mode and corner.
HANDOFF_READ_DIR := build/handoff_read
HANDOFF_MODES := func scan_shift scan_capture mbist
HANDOFF_READ_CORNERS := slow fast
HANDOFF_READ_INPUTS = $(TOP_HANDOFF)/final.v $(TOP_MACRO_LIBS) \
  $(foreach corner,$(HANDOFF_READ_CORNERS),$(SLICE_HANDOFF)/kve_slice_$(corner).lib $(TOP_HANDOFF)/final_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/boreray_kve.$(mode).sdc)

# $(call handoff_reading,MODE,CORNER,SLICE_LIB,REPORT)
handoff_reading = PLATFORM_DIR=$(PLATFORM_DIR) MODE=$1 CORNER=$2 NETLIST=$(TOP_HANDOFF)/final.v SLICE_LIB=$3 \
  SPEF=$(TOP_HANDOFF)/final_$2.spef SDC=$(TOP_HANDOFF)/boreray_kve.$1.sdc MACRO_LIBS='$(TOP_MACRO_LIBS)' REPORT=$4

handoff-read:
	@mkdir -p $(HANDOFF_READ_DIR)
	@$(call require,handoff_read,$(HANDOFF_READ_INPUTS))
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_READ_CORNERS); do \
	    name=$(HANDOFF_READ_DIR)/$${mode}_$$corner; \
	    $(call time_flat,scripts/handoff_read.tcl,$(call handoff_reading,$$mode,$$corner,$(SLICE_HANDOFF)/kve_slice_$$corner.lib,$$name.txt),$$name.log) \
	      || status=1; \
	    grep -E '^(PASS|FAIL) ' $$name.log || { echo "FAIL handoff_read $$mode $$corner: the timer stopped, see $$name.log"; status=1; }; \
	    grep -q '^FAIL ' $$name.log && status=1; \
	  done; \
	done; \
	python3 scripts/handoff_compare.py --reading $(HANDOFF_READ_DIR) --signoff $(SIGNOFF_DIR)/boreray_kve/report.json \
	  --flat $(FLAT_DIR) $(addprefix --mode ,$(HANDOFF_MODES)) | tee $(HANDOFF_READ_DIR)/comparison.txt; \
	exit $$status

# The bad case is a slice view cut off inside its clock pin, as a copy broken
# on its way to integration would be.
handoff-read-selftest:
	@mkdir -p $(HANDOFF_READ_DIR)/selftest
	@if $(call time_flat,scripts/handoff_read.tcl,$(call handoff_reading,func,slow,tests/cases/handoff_truncated_slice.lib,$(HANDOFF_READ_DIR)/selftest/func_slow.txt),$(HANDOFF_READ_DIR)/selftest/func_slow.log); then \
	  echo "FAIL handoff-read-selftest: a truncated slice view passed"; exit 1; fi; \
	grep -q '^FAIL handoff_read func slow: cannot read tests/cases/handoff_truncated_slice.lib' $(HANDOFF_READ_DIR)/selftest/func_slow.log || \
	  { echo "FAIL handoff-read-selftest: the bad case failed for another reason, see $(HANDOFF_READ_DIR)/selftest/func_slow.log"; exit 1; }; \
	echo "PASS handoff-read-selftest: $$(sed -n 's/^FAIL [^:]*: //p' $(HANDOFF_READ_DIR)/selftest/func_slow.log | head -n 1) rejected"
