# OUTLINE AND PINS OF THE 1 GHZ GRADE
# A chip floorplan must take either grade, so the grade's top keeps A's die,
# pins and slice placements, and both of its abstracts equal A's. The DEF
# part can run as soon as the grade is placed (GRADE_TOP_DEF), and the
# abstracts once the grade's hand-off exists. Its top abstract stands in a
# folder named after the grade, as revision B's does.
OUTLINE_DIR := build/outline_compare
GRADE_DIR ?= build/boreray_kve_1ghz
GRADE_TOP_DEF ?= $(GRADE_DIR)/final.def
GRADE_SLICE_DIR ?= $(SLICE_DIR)
GRADE_HANDOFF_DIR ?= build/handoff_1ghz
GRADE_TOP_LEF ?= $(GRADE_HANDOFF_DIR)/boreray_kve_1ghz/boreray_kve.lef
OUTLINE_TOP_DEF ?= $(TOP_DIR)/final.def
OUTLINE_TOP_LEF ?= $(TOP_HANDOFF)/boreray_kve.lef

# The slice's own abstract gives the footprint of its instances in both DEFs.
OUTLINE_LEFS = $(CELL_LEFS) $(filter-out %/kve_slice.lef,$(TOP_MACRO_LEFS)) $(SLICE_DIR)/kve_slice.lef
OUTLINE_CASE_LEFS = $(CELL_LEFS) $(filter-out %/kve_slice.lef,$(TOP_MACRO_LEFS)) tests/cases/outline_slice.lef

.PHONY: outline-compare outline-def-compare abstract-compare outline-compare-selftest outline-cases

# $(call outline_run,LOG,ARGUMENTS) prints the check's lines and fails when
# the check fails or stops.
outline_run = ( mkdir -p $(dir $(OUTLINE_DIR)/$1) && python3 scripts/outline_compare.py $2 > $(OUTLINE_DIR)/$1.log 2>&1; \
  status=$$?; cat $(OUTLINE_DIR)/$1.log; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(OUTLINE_DIR)/$1.log; then \
    echo "FAIL outline_compare: the script stopped, see $(OUTLINE_DIR)/$1.log"; fi; \
  exit $$status )

outline-compare:
	@status=0; \
	$(call outline_run,def,def $(OUTLINE_TOP_DEF) $(GRADE_TOP_DEF) $(addprefix --lef ,$(OUTLINE_LEFS))) || status=1; \
	$(call outline_run,slice_lef,lef $(SLICE_DIR)/kve_slice.lef $(GRADE_SLICE_DIR)/kve_slice.lef) || status=1; \
	$(call outline_run,top_lef,lef $(OUTLINE_TOP_LEF) $(GRADE_TOP_LEF)) || status=1; \
	exit $$status

outline-def-compare:
	@$(call outline_run,def,def $(OUTLINE_TOP_DEF) $(GRADE_TOP_DEF) $(addprefix --lef ,$(OUTLINE_LEFS)))

abstract-compare:
	@status=0; \
	$(call outline_run,slice_lef,lef $(SLICE_DIR)/kve_slice.lef $(GRADE_SLICE_DIR)/kve_slice.lef) || status=1; \
	$(call outline_run,top_lef,lef $(OUTLINE_TOP_LEF) $(GRADE_TOP_LEF)) || status=1; \
	exit $$status

# SELFTEST
# Committed cases alone: the routed top cut down to a few pins and cells, and
# the slice's abstract cut down to a few pins. A case must pass, or fail with
# a line that matches the pattern.
# $(call outline_passes,NAME,ARGUMENTS,PATTERN,WHAT)
define outline_passes
python3 scripts/outline_compare.py $2 > $(OUTLINE_DIR)/selftest/$1.log 2>&1 \
  || { echo "FAIL outline-compare-selftest: $4 was rejected, see $(OUTLINE_DIR)/selftest/$1.log"; exit 1; }; \
grep -q '$3' $(OUTLINE_DIR)/selftest/$1.log \
  || { echo "FAIL outline-compare-selftest: $4 passed without '$3', see $(OUTLINE_DIR)/selftest/$1.log"; exit 1; }
endef

# $(call outline_rejects,NAME,ARGUMENTS,PATTERN,WHAT)
define outline_rejects
if python3 scripts/outline_compare.py $2 > $(OUTLINE_DIR)/selftest/$1.log 2>&1; then \
  echo "FAIL outline-compare-selftest: $4 passed"; exit 1; fi; \
grep -q '$3' $(OUTLINE_DIR)/selftest/$1.log \
  || { echo "FAIL outline-compare-selftest: $4 failed without '$3', see $(OUTLINE_DIR)/selftest/$1.log"; exit 1; }
endef

outline-compare-selftest:
	@mkdir -p $(OUTLINE_DIR)/selftest
	@$(call outline_passes,same,def tests/cases/outline_top_reference.def tests/cases/outline_top_other_cells.def \
	  $(addprefix --lef ,$(OUTLINE_CASE_LEFS)),^PASS outline_compare: die$(comma) 8 pins and 4 kve_slice,a top with other cells and SRAM places)
	@$(call outline_rejects,moved_pin,def tests/cases/outline_top_reference.def tests/cases/outline_top_moved_pin.def \
	  $(addprefix --lef ,$(OUTLINE_CASE_LEFS)),^  pin cmd_data\[0\]: location (0.042 207.372) -> (0.042 207.42),a top with cmd_data[0] one track off)
	@$(call outline_rejects,truncated,def tests/cases/outline_top_reference.def tests/cases/outline_top_truncated.def \
	  $(addprefix --lef ,$(OUTLINE_CASE_LEFS)),^FAIL outline_compare: cannot read .*cut short,a DEF cut short)
	@$(call outline_rejects,missing,def tests/cases/outline_top_reference.def $(OUTLINE_DIR)/selftest/absent.def \
	  $(addprefix --lef ,$(OUTLINE_CASE_LEFS)),^FAIL outline_compare: missing input,a missing DEF)
	@$(call outline_passes,lef_same,lef tests/cases/outline_slice.lef tests/cases/outline_slice.lef,^kve_slice abstracts are byte-identical,an abstract against itself)
	@$(call outline_rejects,lef_moved_pin,lef tests/cases/outline_slice.lef tests/cases/outline_slice_moved_pin.lef,^  pin req_key\[0\]: shape M5 RECT 29.376 0 29.4 0.084 -> M5 RECT 29.424,an abstract with req_key[0] one track off)
	@$(call outline_rejects,lef_open_obs,lef tests/cases/outline_slice.lef tests/cases/outline_slice_open_obs.lef,^FAIL abstract_compare kve_slice: OBS .* (M3),an abstract with M3 open)
	@$(call outline_passes,lef_routed_obs,lef tests/cases/outline_slice_routed_obs.lef tests/cases/outline_slice_routed_obs_other.lef,^NOTE abstract_compare kve_slice: OBS of the reference follows its layout,an OBS that follows the layout)
	@echo "PASS outline-compare-selftest: a pin one track off in the top's DEF (cmd_data[0]) and in the slice's abstract (req_key[0]), an abstract with an open OBS layer, a DEF cut short and a missing DEF are rejected; other cells and SRAM places pass, and an OBS that follows the layout is only noted"

# The committed cases come from A's layout and the released slice.
outline-cases:
	python3 scripts/outline_cases.py --final-def $(TOP_DIR)/final.def --place-def $(TOP_DIR)/place.def \
	  --slice-lef $(SLICE_DIR)/kve_slice.lef --out tests/cases
