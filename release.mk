# EVERY LEVEL IN ONE BUILD
# Every top holds the ring node and the register block, so a change there
# lays out and signs off A, B, the 1 GHz grade and the row derivative again.
# The slices come first, since each top takes its slices' verdict and power
# from their runs. The own checks of each top follow its runs. Every step runs
# even when one before it fails, and the target fails at the end unless every
# run says SIGNOFF PASS and every check passes.
RELEASE_LEVELS := kve_slice boreray_kve boreray_kve_rev_b kve_slice_1ghz boreray_kve_1ghz boreray_kve_row
RELEASE_CHECKS := own-checks own-checks-rev-b mask-compare changed-paths own-checks-1ghz outline-def-compare \
  gate-runs-1ghz map-latency own-checks-row row-floorplan-check gate-runs-row pins-kept input-reach layout-sums

# The sums of every level's final DEF and GDS, which a later release that
# keeps a layout checks against (runs/r37_layouts.sha256 is this file of run 37).
LAYOUT_SUMS := $(SIGNOFF_DIR)/layouts.sha256
LAYOUT_FILES := kve_slice/final.def kve_slice/final.gds boreray_kve/final.def boreray_kve/final.gds \
  boreray_kve_rev_b/rev_b.def boreray_kve_rev_b/rev_b.gds boreray_kve_1ghz/final.def boreray_kve_1ghz/final.gds \
  boreray_kve_row/final.def boreray_kve_row/final.gds

.PHONY: signoff-release signoff-release-record signoff-release-bars layout-sums pins-kept pins-kept-selftest input-reach input-reach-selftest

# PINS KEPT
# A, B and the 1 GHz grade keep release 1.2's pins and the derivative release
# 1.6's, as the committed pin files hold them. The bad case is A's pin file
# with cmd_data[0] moved 42 nm along its edge.
PINS_KEPT := $(TOP_DIR)/final.def:$(TOP_PIN_DEF) $(REV_B_DIR)/$(REV_B_STAGE).def:$(TOP_PIN_DEF) \
  $(GRADE_DIR)/final.def:$(TOP_PIN_DEF) $(ROW_DIR)/final.def:$(ROW_PIN_DEF)
PINS_BAD := build/pins_kept_bad

pins-kept:
	@status=0; \
	for pair in $(PINS_KEPT); do \
	  python3 scripts/pins_compare.py $${pair%%:*} $${pair##*:} || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL pins-kept: a layout moved a pin of its release"; exit 1; fi; \
	echo "PASS pins-kept: A, B and the 1 GHz grade keep release 1.2's pins, the derivative release 1.6's"

pins-kept-selftest:
	@mkdir -p $(PINS_BAD)
	@awk '/^    - cmd_data\[0\] /{pin=1} pin && /PLACED|FIXED/ {sub(/\( [0-9-]+ /, "( 0 "); pin=0} {print}' $(TOP_PIN_DEF) > $(PINS_BAD)/moved.def
	@! cmp -s $(TOP_PIN_DEF) $(PINS_BAD)/moved.def || { echo "FAIL pins-kept-selftest: the bad case moved nothing"; exit 1; }
	@if python3 scripts/pins_compare.py $(PINS_BAD)/moved.def $(TOP_PIN_DEF) > $(PINS_BAD)/moved.log; then \
	  echo "FAIL pins-kept-selftest: a moved pin passed"; exit 1; fi
	@grep -q '^  moved: 1, such as cmd_data\[0\]$$' $(PINS_BAD)/moved.log || \
	  { echo "FAIL pins-kept-selftest: the moved pin failed for another reason, see $(PINS_BAD)/moved.log"; exit 1; }
	@echo "PASS pins-kept-selftest: A's pin file with cmd_data[0] moved was refused"

# INPUT REACH
# Every input of A, B, the 1 GHz grade and the derivative reaches each of its
# loads within INPUT_REACH um of its pin (the Makefile says why), as the last
# stage of each layout leaves it (flow/eco_inputs.tcl). The bad case has two
# inputs, one of which reaches its buffer 30 um away; the same case with that
# buffer moved beside its pin must pass, and one with a pin that has no place
# must fail.
INPUT_REACH_DEFS := $(TOP_DIR)/final.def $(REV_B_DIR)/$(REV_B_STAGE).def $(GRADE_DIR)/final.def $(ROW_DIR)/final.def
INPUT_REACH_BLOCKS := --block kve_slice --block 'fakeram.*'
INPUT_REACH_CASE := tests/cases/input_reach.def
INPUT_REACH_BAD := build/input_reach_selftest

input-reach:
	@$(call require,input-reach,$(INPUT_REACH_DEFS))
	@python3 scripts/input_reach.py --limit $(INPUT_REACH) $(INPUT_REACH_BLOCKS) $(INPUT_REACH_DEFS) || \
	  { echo "FAIL input-reach: an input of a top reaches a load farther than $(INPUT_REACH) um from its pin"; exit 1; }
	@echo "PASS input-reach: every input of A, B, the 1 GHz grade and the derivative reaches its loads within $(INPUT_REACH) um"

input-reach-selftest:
	@mkdir -p $(INPUT_REACH_BAD)
	@if python3 scripts/input_reach.py --limit 20 $(INPUT_REACH_CASE) > $(INPUT_REACH_BAD)/far.log; then \
	  echo "FAIL input-reach-selftest: an input 30 um from its buffer passed"; exit 1; fi
	@grep -q '^FAIL input_reach $(INPUT_REACH_CASE): 1 of 2 inputs reach a load farther than 20 um, farthest in_b at 30.0 um$$' \
	  $(INPUT_REACH_BAD)/far.log || \
	  { echo "FAIL input-reach-selftest: the far input failed for another reason, see $(INPUT_REACH_BAD)/far.log"; exit 1; }
	@sed 's/- far_buffer BUFx2_ASAP7_75t_R + PLACED ( 30000 /- far_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 /' \
	  $(INPUT_REACH_CASE) > $(INPUT_REACH_BAD)/near.def
	@python3 scripts/input_reach.py --limit 20 $(INPUT_REACH_BAD)/near.def > $(INPUT_REACH_BAD)/near.log || \
	  { echo "FAIL input-reach-selftest: the case with the buffer beside its pin failed, see $(INPUT_REACH_BAD)/near.log"; exit 1; }
	@awk '/- in_b /{pin=1} pin && /PLACED/ {print "        ;"; pin=0; next} {print}' $(INPUT_REACH_CASE) > $(INPUT_REACH_BAD)/unplaced.def
	@if python3 scripts/input_reach.py --limit 20 $(INPUT_REACH_BAD)/unplaced.def > $(INPUT_REACH_BAD)/unplaced.log; then \
	  echo "FAIL input-reach-selftest: an input without a place passed"; exit 1; fi
	@grep -q '^FAIL input_reach .*: line [0-9]*: input in_b has no placed shape$$' $(INPUT_REACH_BAD)/unplaced.log || \
	  { echo "FAIL input-reach-selftest: the unplaced input failed for another reason, see $(INPUT_REACH_BAD)/unplaced.log"; exit 1; }
	@echo "PASS input-reach-selftest: an input 30 um from its buffer and one without a place were refused, the mended case passed"

layout-sums:
	@$(call require,layout-sums,$(addprefix build/,$(LAYOUT_FILES)))
	@mkdir -p $(SIGNOFF_DIR)
	@(cd build && sha256sum $(LAYOUT_FILES)) > $(LAYOUT_SUMS)
	@cat $(LAYOUT_SUMS)
	@echo "PASS layout-sums: $$(grep -c . $(LAYOUT_SUMS)) files summed in $(LAYOUT_SUMS)"

# $(call signoff_release,OPTIONS)
define signoff_release
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for name in $(RELEASE_LEVELS); do \
	  echo "== signoff $$name"; \
	  $(call signoff_run,signoff/$$name.toml,$1,$(SIGNOFF_DIR)/$$name.log); \
	  grep -q '^SIGNOFF PASS ' $(SIGNOFF_DIR)/$$name.log || status=1; \
	done; \
	for check in $(RELEASE_CHECKS); do \
	  echo "== $$check"; \
	  { $(SELF) $$check 2>&1 || echo "FAIL $$check: the target failed"; } | tee $(SIGNOFF_DIR)/$$check.log; \
	  if grep -q '^FAIL' $(SIGNOFF_DIR)/$$check.log || ! grep -q '^PASS' $(SIGNOFF_DIR)/$$check.log; then status=1; fi; \
	done; \
	echo "== verdicts"; \
	for name in $(RELEASE_LEVELS); do \
	  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)[ :]' $(SIGNOFF_DIR)/$$name.log | tail -n 1 | grep . \
	    || echo "SIGNOFF ERROR $$name: no verdict, see $(SIGNOFF_DIR)/$$name.log"; \
	done; \
	for check in $(RELEASE_CHECKS); do \
	  grep -E '^(PASS|FAIL) ' $(SIGNOFF_DIR)/$$check.log | tail -n 1 | grep . \
	    || echo "FAIL $$check: no result, see $(SIGNOFF_DIR)/$$check.log"; \
	done; \
	exit $$status
endef

signoff-release: all rev-b grade row
	$(call signoff_release,)

signoff-release-record: all rev-b grade row
	$(call signoff_release,--record)

# At the release bars nothing may be open, and each level's main figures
# must lie within 2% of runs/signoff.csv (a slack within 2% of the period).
# Sign-off records no figures in such a run, so the record is renewed by a
# run of its own.
signoff-release-bars: all rev-b grade row
	$(call signoff_release,--release)
