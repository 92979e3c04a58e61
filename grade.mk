# THE 1 GHZ GRADE
# A second grade of the same block at 1 GHz, in the 900 MHz grade's outline
# and pins. The grade takes revision B's function: a copy of A's RTL and bench
# with B's patches and identification, and any patch of the grade's own after
# them. Its top is laid out again in a folder of its own, from the 900 MHz
# top's stages and settings with the grade's constraints; the 900 MHz grade's
# files and stamps are not touched. The slice is the released one unless the
# grade's sign-off of it fails (GRADE_SLICE_DIR).
GRADE_DIR ?= build/boreray_kve_1ghz
GRADE_SLICE_DIR ?= $(SLICE_DIR)
GRADE_SDC := constraints/boreray_kve_1ghz.func.sdc
GRADE_SDC_PARTS := $(TOP_SDC_PARTS) $(filter-out $(GRADE_SDC),$(sort $(wildcard constraints/boreray_kve_1ghz.*.sdc)))

# IDENTIFICATION
# B's, unless a chip that must tell the grades apart sets its own version at
# the grade's build.
GRADE_MANUFACTURER ?= 0x000
GRADE_VERSION ?= 0x2
GRADE_IDENTITY := GRADE_MANUFACTURER=$(GRADE_MANUFACTURER) GRADE_VERSION=$(GRADE_VERSION)

# PATCHED COPY
GRADE_PATCHES := $(REV_B_PATCHES) $(sort $(wildcard eco/grade_1ghz/*.patch))
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_DESIGN := $(GRADE_DIR)/boreray_kve_1ghz.json
GRADE_RTL := $(addprefix $(GRADE_SOURCE)/,$(TOP_RTL))

$(shell mkdir -p $(GRADE_DIR)/logs $(GRADE_DIR)/reports $(GRADE_DIR)/stamps)

.PHONY: grade-config-selftest
.PHONY: grade grade-copy synth-grade floorplan-grade place-grade cts-grade groute-grade route-grade eco-grade \
  final-grade gds-grade picture-grade grade-config grade-config-check

grade: $(GRADE_DIR)/final.gds $(GRADE_DESIGN) doc/images/boreray_kve_1ghz.png
grade-copy: $(GRADE_DESIGN)
synth-grade: $(GRADE_DIR)/synth.v
floorplan-grade: $(GRADE_DIR)/floorplan.odb
place-grade: $(GRADE_DIR)/place.odb $(GRADE_DIR)/reports/place.png $(GRADE_DIR)/reports/congestion.png
cts-grade: $(GRADE_DIR)/cts.odb
groute-grade: $(GRADE_DIR)/groute.odb
route-grade: $(GRADE_DIR)/route.odb
eco-grade: $(GRADE_DIR)/eco.odb $(GRADE_DIR)/eco_inputs.odb
final-grade: $(GRADE_DIR)/final.odb $(GRADE_DIR)/reports/final.png
gds-grade: $(GRADE_DIR)/final.gds
picture-grade: doc/images/boreray_kve_1ghz.png

# The whole of rtl/ and tb/ is copied, and a patch that does not apply stops
# the rule. The design description is the grade's, with the copy's files.
$(GRADE_DIR)/stamps/source.sum: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/*)) designs/boreray_kve_1ghz.json $(GRADE_PATCHES) scripts/eco_design.py \
	  scripts/rev_b_identity.py,$(GRADE_IDENTITY))

$(GRADE_DESIGN): $(GRADE_DIR)/stamps/source.sum
	rm -rf $@ $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 -N -s --no-backup-if-mismatch -d $(GRADE_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 scripts/rev_b_identity.py source --copy $(GRADE_SOURCE) \
	  --manufacturer $(GRADE_MANUFACTURER) --version $(GRADE_VERSION)
	python3 scripts/eco_design.py designs/boreray_kve_1ghz.json $(GRADE_SOURCE) > $@

$(GRADE_RTL): $(GRADE_DESIGN) ;

# CONFIGURATION
# The grade's sign-off configuration is generated from the 900 MHz top's.
grade-config:
	python3 scripts/grade_config.py signoff/boreray_kve.toml --out signoff/boreray_kve_1ghz.toml

grade-config-check:
	@python3 scripts/grade_config.py signoff/boreray_kve.toml --check signoff/boreray_kve_1ghz.toml
	@signoff validate signoff/boreray_kve_1ghz.toml

# The bad cases are the committed file with the slice run set back to the
# 900 MHz slice's, which the check must find, and a top whose slice run the
# generator cannot find.
GRADE_CONFIG_BAD := build/grade_config_bad

grade-config-selftest:
	@rm -rf $(GRADE_CONFIG_BAD) && mkdir -p $(GRADE_CONFIG_BAD)
	@sed -f tests/cases/grade_config_edited.sed signoff/boreray_kve_1ghz.toml > $(GRADE_CONFIG_BAD)/edited.toml
	@! cmp -s signoff/boreray_kve_1ghz.toml $(GRADE_CONFIG_BAD)/edited.toml || \
	  { echo "FAIL grade-config-selftest: tests/cases/grade_config_edited.sed changed nothing"; exit 1; }
	@if python3 scripts/grade_config.py signoff/boreray_kve.toml --check $(GRADE_CONFIG_BAD)/edited.toml \
	  > $(GRADE_CONFIG_BAD)/edited.log; then echo "FAIL grade-config-selftest: an edited copy passed the check"; exit 1; fi
	@grep -q '^FAIL grade_config: .* differs from the output of' $(GRADE_CONFIG_BAD)/edited.log || \
	  { echo "FAIL grade-config-selftest: the edited copy failed for another reason, see $(GRADE_CONFIG_BAD)/edited.log"; exit 1; }
	@grep -v '^slice_run = ' signoff/boreray_kve.toml > $(GRADE_CONFIG_BAD)/no_slice_run.toml
	@if python3 scripts/grade_config.py $(GRADE_CONFIG_BAD)/no_slice_run.toml > $(GRADE_CONFIG_BAD)/no_slice_run.log; then \
	  echo "FAIL grade-config-selftest: a top without its slice run was rewritten"; exit 1; fi
	@grep -q "^FAIL grade_config: .* holds 0 copies of 'slice_run" $(GRADE_CONFIG_BAD)/no_slice_run.log || \
	  { echo "FAIL grade-config-selftest: the top without its slice run failed for another reason, see $(GRADE_CONFIG_BAD)/no_slice_run.log"; exit 1; }
	@echo "PASS grade-config-selftest: a copy that counts the 900 MHz slice and a top without its slice run rejected"

# SETTINGS
# The 900 MHz top's stages with the grade's constraints and folder, and the
# grade's own closure settings after them, which take precedence. Repair at
# 1 GHz adds about 1.3% to the top's cell area, which took the 56 spare groups
# from A's 1.52% of it to 1.50% (grade run 1), so the grade has one more.
GRADE_SETTINGS ?= SPARE_GROUPS=57
grade_settings = $(subst SDC=$(TOP_SDC) ,SDC=$(GRADE_SDC) ,$(subst RESULTS=$(TOP_DIR) ,RESULTS=$(GRADE_DIR) ,$(subst \
  REPORTS=$(TOP_DIR)/reports,REPORTS=$(GRADE_DIR)/reports,$(subst BLOCK_VIEWS=$(SLICE_DIR) ,BLOCK_VIEWS=$(GRADE_SLICE_DIR) ,$1))))
GRADE_FLOW = $(call grade_settings,$(TOP_FLOW)) $(GRADE_SETTINGS)
# With A's pins kept on the repaired netlist, three or four edges of M3 and
# M5 at the list-context SRAM's north-east corner, beside the parser and the
# command pins, stayed a track over their adjusted capacity at global route,
# each with free tracks, at 0.25 and at 0.20 (run 36). As with M2 and M4 in
# release 1.2 (run 29), the grade's route keeps all their tracks.
GRADE_ROUTE_SETTINGS ?= LAYER_ADJUSTMENTS='M2 0.00 M3 0.00 M4 0.00 M5 0.00 M6 0.10'
GRADE_STAGES = $(call grade_settings,$(TOP_STAGES)) $(GRADE_SETTINGS) $(GRADE_ROUTE_SETTINGS)
GRADE_TREE_STAGE = $(GRADE_STAGES) CORNERS='$(VIEW_CORNERS)'
GRADE_ECO = $(call grade_settings,$(TOP_ECO)) $(GRADE_SETTINGS) $(GRADE_ROUTE_SETTINGS) CORNERS=fast SDC=constraints/boreray_kve.scan_shift.sdc FLOW_SDC=
GRADE_SLICE_VIEWS := $(GRADE_SLICE_DIR)/kve_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),$(GRADE_SLICE_DIR)/kve_slice_$(corner).lib)
GRADE_MACRO_LEFS := $(subst $(SLICE_DIR)/kve_slice.lef,$(GRADE_SLICE_DIR)/kve_slice.lef,$(TOP_MACRO_LEFS))

ifeq ($(and $(findstring RESULTS=$(GRADE_DIR) ,$(GRADE_FLOW)),$(findstring SDC=$(GRADE_SDC) ,$(GRADE_FLOW)),$(findstring REPORTS=$(GRADE_DIR)/reports,$(GRADE_FLOW))),)
$(error the grade's layout settings do not name its own folder and constraints)
endif

include tools/grade.mk

# STAGES
GRADE_INPUTS = $(GRADE_SLICE_VIEWS) $(GRADE_SDC) $(GRADE_SDC_PARTS) $(TOP_FLOW_SDC)

$(GRADE_DIR)/stamps/floorplan.sum: $(GRADE_DIR)/synth.v $(GRADE_SLICE_VIEWS) FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(FLOW_SCRIPTS) flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_PIN_FILES),$(GRADE_FLOW))

$(GRADE_DIR)/floorplan.odb: $(GRADE_DIR)/stamps/floorplan.sum
	$(call place_and_route,$(GRADE_FLOW),$(GRADE_DIR)/synth.v,flow/top/floorplan.tcl,$(GRADE_DIR)/logs/floorplan.log)

# The pin placer follows the netlist, so the grade's pins are put where A's
# stand, from A's placed DEF, before the cells are placed.
GRADE_PIN_DEF := $(TOP_DIR)/place.def

$(GRADE_DIR)/stamps/pins.sum: $(GRADE_DIR)/floorplan.odb $(GRADE_PIN_DEF) FORCE
	$(call stamp,$< $(GRADE_PIN_DEF) flow/common.tcl flow/top/pins.tcl flow/top/pin_places.tcl,$(GRADE_FLOW))

$(GRADE_DIR)/pins.odb: $(GRADE_DIR)/stamps/pins.sum
	$(call place_and_route,$(GRADE_FLOW) PIN_DEF=$(GRADE_PIN_DEF),$(GRADE_DIR)/floorplan.odb,flow/top/pins.tcl,$(GRADE_DIR)/logs/pins.log)

$(GRADE_DIR)/stamps/gpl.sum: $(GRADE_DIR)/pins.odb FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(FLOW_SCRIPTS) flow/global_place.tcl,$(GRADE_FLOW))

$(GRADE_DIR)/gpl.odb: $(GRADE_DIR)/stamps/gpl.sum
	$(call place_and_route,$(GRADE_FLOW),$(GRADE_DIR)/pins.odb,flow/global_place.tcl,$(GRADE_DIR)/logs/gpl.log)

$(GRADE_DIR)/stamps/place.sum: $(GRADE_DIR)/gpl.odb FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(FLOW_SCRIPTS) flow/place.tcl,$(GRADE_FLOW))

$(GRADE_DIR)/place.odb: $(GRADE_DIR)/stamps/place.sum
	$(call place_and_route,$(GRADE_FLOW),$(GRADE_DIR)/gpl.odb,flow/place.tcl,$(GRADE_DIR)/logs/place.log)

$(GRADE_DIR)/place.def: $(GRADE_DIR)/place.odb ;

$(GRADE_DIR)/stamps/cts.sum: $(GRADE_DIR)/place.odb FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(SLICE_FIGURES) $(STAGE_SCRIPTS) flow/top/cts.tcl flow/top/sync_chains.tcl $(GRADE_TOOL_SETTINGS),$(GRADE_TREE_STAGE))

$(GRADE_DIR)/cts.odb: $(GRADE_DIR)/stamps/cts.sum
	$(call place_and_route,$(GRADE_TREE_STAGE),$(GRADE_DIR)/place.odb,flow/top/cts.tcl,$(GRADE_DIR)/logs/cts.log)

$(GRADE_DIR)/stamps/groute.sum: $(GRADE_DIR)/cts.odb FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(STAGE_SCRIPTS) flow/top/groute.tcl $(GRADE_TOOL_SETTINGS),$(GRADE_STAGES))

$(GRADE_DIR)/groute.odb: $(GRADE_DIR)/stamps/groute.sum
	$(call place_and_route,$(GRADE_STAGES),$(GRADE_DIR)/cts.odb,flow/top/groute.tcl,$(GRADE_DIR)/logs/groute.log)

$(GRADE_DIR)/stamps/route.sum: $(GRADE_DIR)/groute.odb FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(STAGE_SCRIPTS) flow/route.tcl,$(GRADE_STAGES))

$(GRADE_DIR)/route.odb: $(GRADE_DIR)/stamps/route.sum
	$(call place_and_route,$(GRADE_STAGES),$(GRADE_DIR)/groute.odb,flow/route.tcl,$(GRADE_DIR)/logs/route.log)

$(GRADE_DIR)/stamps/eco.sum: $(GRADE_DIR)/route.odb FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(STAGE_SCRIPTS) flow/top/eco.tcl,$(GRADE_ECO))

$(GRADE_DIR)/eco.odb: $(GRADE_DIR)/stamps/eco.sum
	$(call place_and_route,$(GRADE_ECO),$(GRADE_DIR)/route.odb,flow/top/eco.tcl,$(GRADE_DIR)/logs/eco.log)

# The input ECO, as A's (INPUT_REACH in the Makefile).
GRADE_ECO_INPUTS = $(GRADE_STAGES) SDC=$(GRADE_SDC) $(ECO_INPUT_SETTINGS)

$(GRADE_DIR)/stamps/eco_inputs.sum: $(GRADE_DIR)/eco.odb FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(STAGE_SCRIPTS) flow/eco_inputs.tcl,$(GRADE_ECO_INPUTS))

$(GRADE_DIR)/eco_inputs.odb: $(GRADE_DIR)/stamps/eco_inputs.sum
	$(call place_and_route,$(GRADE_ECO_INPUTS),$(GRADE_DIR)/eco.odb,flow/eco_inputs.tcl,$(GRADE_DIR)/logs/eco_inputs.log)

$(GRADE_DIR)/stamps/final.sum: $(GRADE_DIR)/eco_inputs.odb FORCE
	$(call stamp,$< $(GRADE_INPUTS) $(STAGE_SCRIPTS) flow/final.tcl,$(GRADE_TREE_STAGE))

$(GRADE_DIR)/final.odb: $(GRADE_DIR)/stamps/final.sum
	$(call place_and_route,$(GRADE_TREE_STAGE),$(GRADE_DIR)/eco_inputs.odb,flow/final.tcl,$(GRADE_DIR)/logs/final.log)

$(GRADE_DIR)/final.def $(GRADE_DIR)/final.v: $(GRADE_DIR)/final.odb ;

$(GRADE_DIR)/final.gds: $(GRADE_DIR)/final.def $(GRADE_SLICE_DIR)/final.gds flow/top/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(GRADE_MACRO_LEFS)' CELL_GDS='$(CELL_GDS)' \
	  BLOCK_GDS=$(GRADE_SLICE_DIR)/final.gds $(PYTHON_EXE) flow/top/gds.py $< $@ > $(GRADE_DIR)/logs/gds.log 2>&1

# PICTURES
# $(call grade_picture,DEF,IMAGE,RESOLUTION,HEATMAP,LOG)
grade_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$1 IMAGE=$2 RESOLUTION=$3 HEATMAP=$4 \
  MACRO_LEFS='$(GRADE_MACRO_LEFS)' openroad -exit -no_splash -gui flow/picture.tcl > $5 2>&1 && test -s $2

$(GRADE_DIR)/reports/place.png: $(GRADE_DIR)/place.def flow/picture.tcl
	$(call grade_picture,$<,$@,0.25,,$(GRADE_DIR)/logs/picture.log)

$(GRADE_DIR)/reports/congestion.png: $(GRADE_DIR)/place.def flow/picture.tcl
	$(call grade_picture,$<,$@,0.25,'Estimated Congestion (RUDY)',$(GRADE_DIR)/logs/congestion_picture.log)

$(GRADE_DIR)/reports/final.png: $(GRADE_DIR)/final.def flow/picture.tcl
	$(call grade_picture,$<,$@,0.25,,$(GRADE_DIR)/logs/final_picture.log)

# The committed picture is drawn as A's, so that the two can be set side by side.
doc/images/boreray_kve_1ghz.png: $(GRADE_DIR)/final.def flow/picture.tcl
	mkdir -p doc/images
	$(call grade_picture,$<,$@,0.5,,$(GRADE_DIR)/logs/doc_picture.log)

# RELEASED LAYOUTS KEPT
# Every level's final DEF and GDS, rebuilt beside the grade, must carry the
# sums of release 1.8 (run 37, written by make layout-sums). The bad case
# names a file whose content is not the one summed.
KEPT_SUMS ?= runs/r37_layouts.sha256
KEPT_ROOT ?= build

.PHONY: kept-layouts kept-layouts-selftest

kept-layouts:
	@mkdir -p build
	@(cd $(KEPT_ROOT) && sha256sum --strict -c $(CURDIR)/$(KEPT_SUMS)) > build/kept_layouts.log 2>&1 \
	  || { cat build/kept_layouts.log; echo "FAIL kept_layouts: files under $(KEPT_ROOT) differ from $(KEPT_SUMS)"; exit 1; }
	@cat build/kept_layouts.log
	@echo "PASS kept_layouts: $$(grep -c ': OK$$' build/kept_layouts.log) files under $(KEPT_ROOT) carry the sums of $(KEPT_SUMS)"

kept-layouts-selftest:
	@if $(MAKE) --no-print-directory kept-layouts KEPT_SUMS=tests/cases/kept_layouts_bad.sha256 \
	  KEPT_ROOT=tests/cases/kept_layouts > build/kept_layouts_selftest.log 2>&1; then \
	  echo "FAIL kept-layouts-selftest: a file with other content passed"; exit 1; fi
	@grep -q '^moved.def: FAILED' build/kept_layouts_selftest.log || \
	  { echo "FAIL kept-layouts-selftest: the bad case failed for another reason, see build/kept_layouts_selftest.log"; exit 1; }
	@echo "PASS kept-layouts-selftest: a file whose content is not the summed one was refused"

# SIGN-OFF OF THE GRADE
# Every level is built first, the 900 MHz grade's too, since the grade takes
# A's pins and the released slice. The slice's run comes before the top's,
# whose levels check reads it. The grade's own checks, its outline and pins,
# the gate-level runs of both levels, the mapping latency at 107 cycles and
# the 900 MHz grade's layouts follow. Every step runs even when one before
# it fails, and the target fails at the end unless both runs say SIGNOFF PASS
# and every check passes.
GRADE_LEVELS := kve_slice_1ghz boreray_kve_1ghz
GRADE_RECORD_CHECKS := own-checks-1ghz outline-def-compare gate-runs-1ghz map-latency kept-layouts

.PHONY: signoff-1ghz signoff-1ghz-record

# $(call signoff_grade,OPTIONS)
define signoff_grade
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for name in $(GRADE_LEVELS); do \
	  echo "== signoff $$name"; \
	  $(call signoff_run,signoff/$$name.toml,$1,$(SIGNOFF_DIR)/$$name.log); \
	  grep -q '^SIGNOFF PASS ' $(SIGNOFF_DIR)/$$name.log || status=1; \
	done; \
	for check in $(GRADE_RECORD_CHECKS); do \
	  echo "== $$check"; \
	  { $(SELF) $$check 2>&1 || echo "FAIL $$check: the target failed"; } | tee $(SIGNOFF_DIR)/$$check.log; \
	  if grep -q '^FAIL' $(SIGNOFF_DIR)/$$check.log || ! grep -q '^PASS' $(SIGNOFF_DIR)/$$check.log; then status=1; fi; \
	done; \
	echo "== verdicts"; \
	for name in $(GRADE_LEVELS); do \
	  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)[ :]' $(SIGNOFF_DIR)/$$name.log | tail -n 1 | grep . \
	    || echo "SIGNOFF ERROR $$name: no verdict, see $(SIGNOFF_DIR)/$$name.log"; \
	done; \
	for check in $(GRADE_RECORD_CHECKS); do \
	  grep -E '^(PASS|FAIL) ' $(SIGNOFF_DIR)/$$check.log | tail -n 1 | grep . \
	    || echo "FAIL $$check: no result, see $(SIGNOFF_DIR)/$$check.log"; \
	done; \
	exit $$status
endef

signoff-1ghz: all rev-b grade
	$(call signoff_grade,)

signoff-1ghz-record: all rev-b grade
	$(call signoff_grade,--record)
