# HAND-OFF OF THE 1 GHZ GRADE
# The grade's hand-off stands beside A's and B's, in a folder of its own. It
# holds the grade's top as B's does (netlist, DEF, GDS, abstract, the sign-off
# parasitics of every corner, the views of every mode and corner and the
# stand-alone constraints) and the released slice, whose files are A's
# hand-off copied byte for byte once they are seen to match the grade's slice
# and its sign-off run. As for B, the grade's layout and runs are known here
# only through stamps of their sums, so that no rule of this file can start a
# layout stage. A stand-in is named on the command line, such as
# GRADE_DIR=build/boreray_kve GRADE_SIGNOFF=build/signoff/boreray_kve
# GRADE_SLICE_SIGNOFF=build/signoff/kve_slice. With A's folder as GRADE_DIR,
# make warns that the grade's stage rules override A's, which is harmless only
# because no target here depends on a file of that folder.
GRADE_DIR ?= build/boreray_kve_1ghz
GRADE_SLICE_DIR ?= build/kve_slice
GRADE_SIGNOFF ?= $(SIGNOFF_DIR)/boreray_kve_1ghz
GRADE_SLICE_SIGNOFF ?= $(SIGNOFF_DIR)/kve_slice_1ghz
GRADE_HANDOFF_DIR ?= build/handoff_1ghz

GRADE_HANDOFF_NAME := boreray_kve_1ghz
GRADE_HANDOFF := $(GRADE_HANDOFF_DIR)/$(GRADE_HANDOFF_NAME)
GRADE_HANDOFF_SLICE := $(GRADE_HANDOFF_DIR)/kve_slice
GRADE_HANDOFF_LOGS := $(GRADE_HANDOFF_DIR)/logs
GRADE_HANDOFF_MODELS := $(GRADE_HANDOFF_DIR)/models
GRADE_HANDOFF_STAMPS := $(GRADE_HANDOFF_DIR)/stamps

ifeq ($(abspath $(GRADE_HANDOFF_DIR)),$(abspath $(HANDOFF_DIR)))
$(error GRADE_HANDOFF_DIR must not be the 900 MHz grade's $(HANDOFF_DIR))
endif

# CONSTRAINTS OF EACH MODE
# As the grade's sign-off configurations read them: the system modes have the
# grade's own files, and the scan modes keep the 900 MHz grade's.
GRADE_HANDOFF_TOP_SDC := func=constraints/boreray_kve_1ghz.func.sdc mbist=constraints/boreray_kve_1ghz.mbist.sdc \
  scan_shift=constraints/boreray_kve.scan_shift.sdc scan_capture=constraints/boreray_kve.scan_capture.sdc
GRADE_HANDOFF_SLICE_SDC := func=constraints/kve_slice_1ghz.func.sdc mbist=constraints/kve_slice_1ghz.mbist.sdc \
  scan_shift=constraints/kve_slice.scan_shift.sdc scan_capture=constraints/kve_slice.scan_capture.sdc
GRADE_HANDOFF_VIEW_SDC := func=constraints/views/boreray_kve_1ghz.func.sdc mbist=constraints/views/boreray_kve_1ghz.mbist.sdc \
  scan_shift=constraints/views/boreray_kve.scan_shift.sdc scan_capture=constraints/views/boreray_kve.scan_capture.sdc

# $(call grade_mode_file,MODE,LIST)
grade_mode_file = $(patsubst $1=%,%,$(filter $1=%,$2))

# FILES
GRADE_HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(GRADE_HANDOFF)/final_$(corner).spef)
GRADE_HANDOFF_COPIES := $(GRADE_HANDOFF)/final.def $(GRADE_HANDOFF)/final.gds
GRADE_HANDOFF_VIEWS := $(patsubst $(TOP_HANDOFF)/%,$(GRADE_HANDOFF)/%,$(TOP_MODE_VIEWS))
GRADE_HANDOFF_CONSTRAINTS := $(patsubst $(TOP_HANDOFF)/%,$(GRADE_HANDOFF)/%,$(TOP_HANDOFF_SDC))
GRADE_HANDOFF_SLICE_FILES := $(patsubst $(SLICE_HANDOFF)/%,$(GRADE_HANDOFF_SLICE)/%,$(SLICE_HANDOFF_COPIES) $(SLICE_HANDOFF_VIEWS) \
  $(SLICE_HANDOFF)/final.v $(foreach corner,$(VIEW_CORNERS),$(SLICE_HANDOFF)/final_$(corner).spef))
GRADE_HANDOFF_SLICE_VIEWS := $(patsubst $(SLICE_HANDOFF)/%,$(GRADE_HANDOFF_SLICE)/%,$(SLICE_HANDOFF_VIEWS))
GRADE_HANDOFF_SLICE_CONSTRAINTS := $(patsubst $(SLICE_HANDOFF)/%,$(GRADE_HANDOFF_SLICE)/%,$(SLICE_HANDOFF_SDC))
GRADE_HANDOFF_FILES := $(GRADE_HANDOFF_SLICE_FILES) $(GRADE_HANDOFF_SLICE_CONSTRAINTS) $(GRADE_HANDOFF_COPIES) \
  $(GRADE_HANDOFF)/final.v $(GRADE_HANDOFF_SPEF) $(GRADE_HANDOFF)/boreray_kve.lef $(GRADE_HANDOFF_VIEWS) $(GRADE_HANDOFF_CONSTRAINTS)

.PHONY: handoff-1ghz handoff-read-1ghz handoff-modes-1ghz views-compare-1ghz handoff-1ghz-selftest

handoff-1ghz: $(GRADE_HANDOFF_DIR)/MANIFEST
	@echo "handoff-1ghz: $(words $(GRADE_HANDOFF_FILES)) files under $(GRADE_HANDOFF_DIR), listed in $<"

$(GRADE_HANDOFF_STAMPS) $(GRADE_HANDOFF_LOGS):
	mkdir -p $@

# LAYOUT OF THE GRADE
$(GRADE_HANDOFF_STAMPS)/layout.sum: FORCE | $(GRADE_HANDOFF_STAMPS)
	@$(call require,handoff-1ghz,$(addprefix $(GRADE_DIR)/final.,odb def gds) $(GRADE_SIGNOFF)/report.json)
	$(call stamp,$(addprefix $(GRADE_DIR)/final.,odb def gds) $(GRADE_SIGNOFF)/report.json,)

# The DEF and GDS are taken only as the grade's sign-off run read them, and
# the netlist and parasitics only from a run on the DEF that the grade has now.
$(GRADE_HANDOFF_COPIES): $(GRADE_HANDOFF)/final.%: $(GRADE_HANDOFF_STAMPS)/layout.sum
	@mkdir -p $(@D)
	@$(call layout_signed_off,$(GRADE_SIGNOFF)/report.json,$(GRADE_DIR)/final.$*) \
	  || { echo "FAIL handoff-1ghz: the sign-off run in $(GRADE_SIGNOFF) read another $(GRADE_DIR)/final.$*"; exit 1; }
	cp $(GRADE_DIR)/final.$* $@

# $(call grade_signoff_copy,FILE)
define grade_signoff_copy
	@mkdir -p $(@D)
	@$(call layout_signed_off,$(GRADE_SIGNOFF)/report.json,$(GRADE_DIR)/final.def) \
	  || { echo "FAIL handoff-1ghz: the sign-off run in $(GRADE_SIGNOFF) read another $(GRADE_DIR)/final.def"; exit 1; }
	cp $(GRADE_SIGNOFF)/$1 $@
endef

$(GRADE_HANDOFF)/final.v: $(GRADE_HANDOFF_STAMPS)/layout.sum
	$(call grade_signoff_copy,layout/final.v)

$(GRADE_HANDOFF)/final_%.spef: $(GRADE_HANDOFF_STAMPS)/layout.sum
	$(call grade_signoff_copy,parasitics/$(SIGNOFF_CORNER_$*).spef)

# RELEASED SLICE
# A's hand-off of the slice serves the grade only if the grade's slice is
# the one it was made from: the same GDS and abstract, the same netlist and
# parasitics from the grade's slice run (the extraction's date line aside)
# on the DEF that the slice has now, and views written from its database.
GRADE_HANDOFF_SLICE_ORIGINS := final.gds=$(GRADE_SLICE_DIR)/final.gds kve_slice.lef=$(GRADE_SLICE_DIR)/kve_slice.lef \
  final.v=$(GRADE_SLICE_SIGNOFF)/layout/final.v \
  $(foreach corner,$(VIEW_CORNERS),final_$(corner).spef=$(GRADE_SLICE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
grade_pair_file = $(firstword $(subst =, ,$1))
grade_pair_origin = $(lastword $(subst =, ,$1))

# $(call grade_slice_same,HANDOFF_FILE,ORIGIN) in the shell
grade_slice_same = diff -q -I '^\*DATE ' $1 $2 > /dev/null \
  || { echo "FAIL handoff-1ghz: $1 differs from $2, so the released slice's hand-off does not serve the grade"; exit 1; }

$(GRADE_HANDOFF_STAMPS)/slice.sum: FORCE | $(GRADE_HANDOFF_STAMPS)
	@$(call require,handoff-1ghz,$(patsubst $(GRADE_HANDOFF_SLICE)/%,$(SLICE_HANDOFF)/%,$(GRADE_HANDOFF_SLICE_FILES)) \
	  $(HANDOFF_DIR)/stamps/slice_views.sum $(GRADE_SLICE_DIR)/final.odb $(GRADE_SLICE_DIR)/final.def $(GRADE_SLICE_SIGNOFF)/report.json \
	  $(foreach pair,$(GRADE_HANDOFF_SLICE_ORIGINS),$(call grade_pair_origin,$(pair))))
	@$(call layout_signed_off,$(GRADE_SLICE_SIGNOFF)/report.json,$(GRADE_SLICE_DIR)/final.def) \
	  || { echo "FAIL handoff-1ghz: the sign-off run in $(GRADE_SLICE_SIGNOFF) read another $(GRADE_SLICE_DIR)/final.def"; exit 1; }
	@$(foreach pair,$(GRADE_HANDOFF_SLICE_ORIGINS),$(call grade_slice_same,$(SLICE_HANDOFF)/$(call grade_pair_file,$(pair)),$(call grade_pair_origin,$(pair)));)
	@grep -qxF "$$(sha256sum $(GRADE_SLICE_DIR)/final.odb)" $(HANDOFF_DIR)/stamps/slice_views.sum \
	  || { echo "FAIL handoff-1ghz: the slice's views in $(SLICE_HANDOFF) were written from another $(GRADE_SLICE_DIR)/final.odb"; exit 1; }
	$(call stamp,$(patsubst $(GRADE_HANDOFF_SLICE)/%,$(SLICE_HANDOFF)/%,$(GRADE_HANDOFF_SLICE_FILES)) $(GRADE_SLICE_DIR)/final.odb \
	  $(GRADE_SLICE_SIGNOFF)/report.json,)

$(GRADE_HANDOFF_SLICE_FILES): $(GRADE_HANDOFF_SLICE)/%: $(GRADE_HANDOFF_STAMPS)/slice.sum
	@mkdir -p $(@D)
	cp $(SLICE_HANDOFF)/$* $@

# VIEWS OF THE GRADE
# Each corner's view is written in a session of its own, since a session that
# loads several corners gives the fast view slow delays. The sessions keep to
# the checks' thread count, beside the grade's layout runs.
GRADE_HANDOFF_VIEW_FLOW = $(TOP_FLOW) FLOW_SDC= DERATES=$(TOP_DERATES) BLOCK_VIEWS=$(GRADE_HANDOFF_SLICE) INPUT=$(GRADE_DIR)/final.odb
GRADE_HANDOFF_VIEW_INPUTS := $(foreach pair,$(GRADE_HANDOFF_VIEW_SDC),$(call grade_pair_origin,$(pair))) $(TOP_DERATES) \
  flow/common.tcl flow/timing_model.tcl flow/abstract.tcl scripts/view_merge.py

$(GRADE_HANDOFF_STAMPS)/views.sum: $(GRADE_HANDOFF_STAMPS)/layout.sum $(GRADE_HANDOFF_STAMPS)/slice.sum $(GRADE_HANDOFF_SPEF) \
  $(GRADE_HANDOFF_SLICE_VIEWS) FORCE | $(GRADE_HANDOFF_STAMPS)
	$(call stamp,$(GRADE_HANDOFF_STAMPS)/layout.sum $(GRADE_HANDOFF_STAMPS)/slice.sum $(GRADE_HANDOFF_SPEF) $(GRADE_HANDOFF_VIEW_INPUTS),$(GRADE_HANDOFF_VIEW_FLOW))

$(GRADE_HANDOFF_VIEWS): $(GRADE_HANDOFF)/boreray_kve_%.lib: $(GRADE_HANDOFF_STAMPS)/views.sum | $(GRADE_HANDOFF_LOGS)
	@mkdir -p $(@D)
	$(call time_flat,flow/timing_model.tcl,$(GRADE_HANDOFF_VIEW_FLOW) SDC=$(call grade_mode_file,$(call view_mode,$*),$(GRADE_HANDOFF_VIEW_SDC)) \
	  CORNERS=$(call view_corner,$*) SPEF=$(GRADE_HANDOFF)/final_$(call view_corner,$*).spef MODEL=$(GRADE_HANDOFF_MODELS)/boreray_kve_$*,$(GRADE_HANDOFF_LOGS)/boreray_kve_$*.log)
	$(call view_merge,$@,$(GRADE_HANDOFF_MODELS)/boreray_kve_$*,the routed $(notdir $(GRADE_DIR)) at $(call view_corner,$*) on its sign-off parasitics \
	  with $(call grade_mode_file,$(call view_mode,$*),$(GRADE_HANDOFF_VIEW_SDC)) and $(TOP_DERATES))

$(GRADE_HANDOFF)/boreray_kve.lef: $(GRADE_HANDOFF_STAMPS)/views.sum | $(GRADE_HANDOFF_LOGS)
	@mkdir -p $(@D)
	$(call time_flat,flow/abstract.tcl,$(GRADE_HANDOFF_VIEW_FLOW) SDC=$(call grade_mode_file,func,$(GRADE_HANDOFF_VIEW_SDC)) CORNERS=slow VIEW=$@,$(GRADE_HANDOFF_LOGS)/boreray_kve_lef.log)

# STAND-ALONE CONSTRAINTS
# Written as A's are, each port budget naming the register that the grade's
# own sign-off run picked at that corner. The files are read back against
# that run's reading by handoff-read-1ghz.
GRADE_HANDOFF_SDC_LEFS := $(filter-out %/kve_slice.lef,$(TOP_MACRO_LEFS)) $(GRADE_HANDOFF_SLICE)/kve_slice.lef

# $(call grade_sdc,LEVEL,SOURCE,MACRO_LEFS,MACRO_LIBS,FOLDER,RUN) for the mode
# and corner in the stem
define grade_sdc
	@mkdir -p $(@D) $(GRADE_HANDOFF_LOGS)/sdc
	@$(call sdc_session,$1,$*,$3,$4,$5) SDC=$2 OUTPUT=$@ EFFECTIVE=$(GRADE_HANDOFF_LOGS)/sdc/$1.$*.held.sdc \
	  SIGNOFF_TABLE=$6/timing/$(basename $*)/$(SIGNOFF_CORNER_$(call sdc_corner,$*))/sta.tsv \
	  $(sdc_tool) > $(GRADE_HANDOFF_LOGS)/sdc/$1.$*.log 2>&1 \
	  || { grep '^FAIL' $(GRADE_HANDOFF_LOGS)/sdc/$1.$*.log \
	  || echo "FAIL handoff_sdc $1 $(basename $*) $(call sdc_corner,$*): the timer stopped, see $(GRADE_HANDOFF_LOGS)/sdc/$1.$*.log"; exit 1; }
	@grep '^PASS' $(GRADE_HANDOFF_LOGS)/sdc/$1.$*.log
endef

$(GRADE_HANDOFF_CONSTRAINTS): $(GRADE_HANDOFF)/boreray_kve.%.sdc: $(GRADE_HANDOFF)/final.v $(GRADE_HANDOFF_SPEF) \
  $(GRADE_HANDOFF_SLICE_VIEWS) $(GRADE_HANDOFF_SLICE)/kve_slice.lef $(wildcard constraints/boreray_kve.*.sdc constraints/boreray_kve_1ghz.*.sdc) \
  scripts/handoff_sdc.tcl
	$(call grade_sdc,boreray_kve,$(call grade_mode_file,$(basename $*),$(GRADE_HANDOFF_TOP_SDC)),$(GRADE_HANDOFF_SDC_LEFS),$(SRAM_LIBS) \
	  $(GRADE_HANDOFF_SLICE)/kve_slice_$(call sdc_corner,$*).lib,$(GRADE_HANDOFF),$(GRADE_SIGNOFF))

$(GRADE_HANDOFF_SLICE_CONSTRAINTS): $(GRADE_HANDOFF_SLICE)/kve_slice.%.sdc: $(GRADE_HANDOFF_SLICE)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(GRADE_HANDOFF_SLICE)/final_$(corner).spef) \
  $(wildcard constraints/kve_slice.*.sdc constraints/kve_slice_1ghz.*.sdc) scripts/handoff_sdc.tcl
	$(call grade_sdc,kve_slice,$(call grade_mode_file,$(basename $*),$(GRADE_HANDOFF_SLICE_SDC)),$(SLICE_SDC_LEFS),$(SRAM_LIBS),$(GRADE_HANDOFF_SLICE),$(GRADE_SLICE_SIGNOFF))

# MANIFEST
GRADE_HANDOFF_ORIGINS = $(foreach file,$(GRADE_HANDOFF_SLICE_FILES),$(file)=$(SLICE_HANDOFF)/$(notdir $(file))) \
  $(foreach file,$(GRADE_HANDOFF_SLICE_CONSTRAINTS),$(file)=$(call grade_mode_file,$(subst .,,$(suffix $(basename $(basename $(file))))),$(GRADE_HANDOFF_SLICE_SDC))) \
  $(foreach file,$(GRADE_HANDOFF_COPIES),$(file)=$(GRADE_DIR)/$(notdir $(file))) \
  $(GRADE_HANDOFF)/final.v=$(GRADE_SIGNOFF)/layout/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(GRADE_HANDOFF)/final_$(corner).spef=$(GRADE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
  $(GRADE_HANDOFF)/boreray_kve.lef=$(GRADE_HANDOFF_LOGS)/boreray_kve_lef.log \
  $(foreach view,$(GRADE_HANDOFF_VIEWS),$(view)=$(GRADE_HANDOFF_LOGS)/$(basename $(notdir $(view))).log) \
  $(foreach file,$(GRADE_HANDOFF_CONSTRAINTS),$(file)=$(call grade_mode_file,$(subst .,,$(suffix $(basename $(basename $(file))))),$(GRADE_HANDOFF_TOP_SDC)))
GRADE_HANDOFF_DESCRIPTION = $(GRADE_HANDOFF_NAME), the 1 GHz grade of boreray_kve with the function of revision B \
  ($(strip $(or $(GRADE_PATCHES),$(REV_B_PATCHES)))), laid out in $(GRADE_DIR), with the released kve_slice of $(GRADE_SLICE_DIR)

$(GRADE_HANDOFF_DIR)/MANIFEST: $(GRADE_HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --root $(GRADE_HANDOFF_DIR) --grade '$(strip $(GRADE_HANDOFF_DESCRIPTION))' \
	  --run '$(HANDOFF_RUN)' --tools '$(TOOL_VERSIONS)' $(addprefix --signoff ,$(GRADE_SLICE_SIGNOFF) $(GRADE_SIGNOFF)) \
	  $(GRADE_HANDOFF_ORIGINS)

# CHECKS OF THE GRADE
# A's checks with A's bars at the grade's period. All 24 constraint files are
# read back first, the top's against the grade's run and the slice's against
# the grade's slice run, and then the views are read as integration reads
# them and compared with flat timing.
GRADE_READ_DIR ?= build/handoff_read_1ghz
GRADE_VIEWS_COMPARE_DIR ?= build/views_compare_1ghz
GRADE_CHECK_DIR ?= build/own_checks_1ghz
GRADE_VIEWS_COMPARE = VIEWS_COMPARE_DIR=$(GRADE_VIEWS_COMPARE_DIR) VIEWS_COMPARE_TOP=$(GRADE_HANDOFF) \
  VIEWS_COMPARE_SLICE=$(GRADE_HANDOFF_SLICE)
GRADE_READ_BACK := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode).$(corner)))

# $(call grade_read_back,LEVEL,MODE.CORNER,MACRO_LEFS,MACRO_LIBS,FOLDER,RUN) in the shell
grade_read_back = label="handoff_sdc $(notdir $5) $(basename $2) $(call sdc_corner,$2)"; \
  file=$5/$1.$2.sdc; work=$(GRADE_READ_DIR)/sdc/$(notdir $5).$2; \
  signoff=$6/timing/$(basename $2)/$(SIGNOFF_CORNER_$(call sdc_corner,$2))/effective.sdc; \
  test -f $$signoff || { echo "FAIL $$label: sign-off left no constraints of its reading in $$signoff"; exit 1; }; \
  $(call sdc_session,$1,$2,$3,$4,$5) SDC=$$file READ_BACK=$$work.read.sdc $(sdc_tool) > $$work.read.log 2>&1 \
    || { grep '^FAIL' $$work.read.log || echo "FAIL $$label: the timer stopped, see $$work.read.log"; exit 1; }; \
  sort -o $$work.read.sorted $$work.read.sdc && sort -o $$work.signoff.sorted $$signoff && cmp -s $$work.read.sorted $$work.signoff.sorted \
    || { echo "FAIL $$label: $$file read alone differs from sign-off's reading in \
$$(diff $$work.read.sorted $$work.signoff.sorted | grep -c '^[<>]') lines, see diff $$work.read.sorted $$work.signoff.sorted"; exit 1; }; \
  echo "PASS $$label: $$file read alone holds what sign-off's reading held"

# $(call grade_read_backs,MODE.CORNER) in the shell
grade_read_backs = ( $(call grade_read_back,boreray_kve,$1,$(GRADE_HANDOFF_SDC_LEFS),$(SRAM_LIBS) \
  $(GRADE_HANDOFF_SLICE)/kve_slice_$(call sdc_corner,$1).lib,$(GRADE_HANDOFF),$(GRADE_SIGNOFF)) ); \
  ( $(call grade_read_back,kve_slice,$1,$(SLICE_SDC_LEFS),$(SRAM_LIBS),$(GRADE_HANDOFF_SLICE),$(GRADE_SLICE_SIGNOFF)) );

handoff-read-1ghz:
	@mkdir -p $(GRADE_READ_DIR)/sdc
	@$(call require,handoff_read,$(GRADE_HANDOFF_CONSTRAINTS) $(GRADE_HANDOFF_SLICE_CONSTRAINTS) $(GRADE_HANDOFF_SLICE_FILES))
	@( $(foreach file,$(GRADE_READ_BACK),$(call grade_read_backs,$(file))) ) | tee $(GRADE_READ_DIR)/sdc/read_back.log
	@status=0; \
	held=$$(grep -c '^PASS handoff_sdc' $(GRADE_READ_DIR)/sdc/read_back.log); \
	total=$(words $(GRADE_HANDOFF_CONSTRAINTS) $(GRADE_HANDOFF_SLICE_CONSTRAINTS)); \
	if [ "$$held" -eq "$$total" ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	echo "$$verdict handoff_sdc $(GRADE_HANDOFF_NAME): $$held of $$total constraint files read alone hold what sign-off's reading held"; \
	$(SELF) handoff-read HANDOFF_READ_TOP=$(GRADE_HANDOFF) SLICE_HANDOFF=$(GRADE_HANDOFF_SLICE) HANDOFF_READ_DIR=$(GRADE_READ_DIR) \
	  FLAT_DIR=$(GRADE_CHECK_DIR)/flat HANDOFF_READ_SIGNOFF=$(GRADE_SIGNOFF)/report.json $(GRADE_VIEWS_COMPARE) || status=1; \
	exit $$status

# No view of a system mode may have a minimum period above the grade's clock
# or an arc on a scan pin. The slice's views serve every mode of the grade, so
# their minimum period is held to the grade's clock as well.
handoff-modes-1ghz: $(GRADE_HANDOFF_VIEWS) $(GRADE_HANDOFF_SLICE_VIEWS)
	@status=0; \
	$(foreach view,$(GRADE_HANDOFF_VIEWS),python3 scripts/view_modes.py --view $(view) \
	  --sdc $(call grade_mode_file,$(call view_mode,$(patsubst boreray_kve_%.lib,%,$(notdir $(view)))),$(GRADE_HANDOFF_VIEW_SDC)) \
	  $(if $(filter $(SYSTEM_MODES),$(call view_mode,$(patsubst boreray_kve_%.lib,%,$(notdir $(view))))),--no-arcs $(SCAN_PINS)) || status=1;) \
	$(foreach view,$(GRADE_HANDOFF_SLICE_VIEWS),python3 scripts/view_modes.py --view $(view) \
	  --sdc $(call grade_mode_file,func,$(GRADE_HANDOFF_VIEW_SDC)) || status=1;) \
	exit $$status

views-compare-1ghz:
	@$(SELF) views-compare $(GRADE_VIEWS_COMPARE)

# The bad cases are a system-mode view whose minimum period on clk is
# 1050 ps, which the 900 MHz grade's period allows, and a slice netlist other
# than the one that A's hand-off holds.
GRADE_HANDOFF_SELFTEST_DIR = $(GRADE_READ_DIR)/selftest
GRADE_HANDOFF_BAD_VIEW := tests/cases/grade_view_period.lib

handoff-1ghz-selftest:
	@rm -rf $(GRADE_HANDOFF_SELFTEST_DIR) && mkdir -p $(GRADE_HANDOFF_SELFTEST_DIR)
	@python3 scripts/view_modes.py --view $(GRADE_HANDOFF_BAD_VIEW) --sdc constraints/views/boreray_kve.func.sdc --no-arcs $(SCAN_PINS) \
	  > $(GRADE_HANDOFF_SELFTEST_DIR)/period_900mhz.log || \
	  { echo "FAIL handoff-1ghz-selftest: the bad view fails at 900 MHz too, see $(GRADE_HANDOFF_SELFTEST_DIR)/period_900mhz.log"; exit 1; }
	@if python3 scripts/view_modes.py --view $(GRADE_HANDOFF_BAD_VIEW) --sdc $(call grade_mode_file,func,$(GRADE_HANDOFF_VIEW_SDC)) --no-arcs $(SCAN_PINS) \
	  > $(GRADE_HANDOFF_SELFTEST_DIR)/period.log; then \
	  echo "FAIL handoff-1ghz-selftest: a view with a minimum period of 1050 ps passed at 1 GHz"; exit 1; fi; \
	grep -q '^FAIL view_modes $(GRADE_HANDOFF_BAD_VIEW): minimum_period 1050.0 ps on clk is above its period of 1000.0 ps$$' \
	  $(GRADE_HANDOFF_SELFTEST_DIR)/period.log || \
	  { echo "FAIL handoff-1ghz-selftest: the bad view failed for another reason, see $(GRADE_HANDOFF_SELFTEST_DIR)/period.log"; exit 1; }
	@if ( $(call grade_slice_same,tests/cases/flat_bad_slice.v,tests/cases/scan_bad_slice.v) ) > $(GRADE_HANDOFF_SELFTEST_DIR)/slice.log; then \
	  echo "FAIL handoff-1ghz-selftest: another slice netlist passed as A's"; exit 1; fi; \
	grep -q '^FAIL handoff-1ghz: tests/cases/flat_bad_slice.v differs from tests/cases/scan_bad_slice.v' $(GRADE_HANDOFF_SELFTEST_DIR)/slice.log || \
	  { echo "FAIL handoff-1ghz-selftest: the other slice failed for another reason, see $(GRADE_HANDOFF_SELFTEST_DIR)/slice.log"; exit 1; }
	@echo "PASS handoff-1ghz-selftest: $$(sed -n 's/^FAIL view_modes [^:]*: //p' $(GRADE_HANDOFF_SELFTEST_DIR)/period.log) rejected \
	(passed at 900 MHz), and a slice netlist other than A's hand-off rejected"
