# METAL REVISION B OF THE TOP
# Revision B changes metal and vias alone on the top of release 1.8
# (revision A, with each far input buffered at its pin). The stage starts from A's
# final database and leaves it as it is. Its change list names the pins that
# leave and join nets, and its patches change a copy of the RTL and bench
# under its own folder, which is synthesized as the reference for sign-off.
REV_B_DIR ?= build/boreray_kve_rev_b
REV_B_STAGE := rev_b

# IDENTIFICATION
# A chip that sets its manufacturer code takes it into B's masks here. The
# version is the IDCODE's alone, since BLOCK_ID's revision comes from the
# function's change list.
REV_B_MANUFACTURER ?= 0x000
REV_B_VERSION ?= 0x2
REV_B_IDENTITY := REV_B_MANUFACTURER=$(REV_B_MANUFACTURER) REV_B_VERSION=$(REV_B_VERSION)

# BASE
# B must fit the base layers of A, so the stage stops before any edit unless
# A's and the slice's final DEF and GDS, as rebuilt here, carry the sums of
# release 1.8. Release 1.3's list and sums, made against the A of release
# 1.2, stay in eco/rev_b/release_1_3, and release 1.7's sums, of the A
# before its inputs were buffered at their pins, in eco/rev_b/release_1_7
# (its list is the present one), as records outside the build.
REV_B_BASE_SUMS := eco/rev_b/base.sha256
REV_B_BASE_ROOT ?= build

# The change list holds one edit a line, applied in order, and # starts a
# comment. A pin is an instance pin (u_tap.u_idcode.u_bit_3.u_high/H).
#   net NET          makes a new net
#   leave PIN NET    takes PIN off NET, which it must be on
#   join PIN NET     puts PIN, which must be on no net by then, on NET
#   reroute NET      routes NET again with the same pins
# Every net that it touches must end with one driver, and one left with no pin
# is removed. B's list is the function's edits followed by the identification
# bits, which are generated from A's final netlist.
REV_B_FUNCTION := eco/rev_b/function.changes
REV_B_CHANGES ?= $(REV_B_DIR)/$(REV_B_STAGE).changes
REV_B_PATCHES := $(sort $(wildcard eco/rev_b/*.patch))
REV_B_SOURCE := $(REV_B_DIR)/source
REV_B_DESIGN := $(REV_B_DIR)/boreray_kve_rev_b.json
REV_B_RTL := $(addprefix $(REV_B_SOURCE)/,$(TOP_RTL))

$(shell mkdir -p $(REV_B_DIR)/logs $(REV_B_DIR)/reports $(REV_B_DIR)/stamps)

.PHONY: rev-b rev-b-route rev-b-copy rev-b-changes rev-b-base metal-eco-selftest rev-b-base-selftest

rev-b: $(REV_B_DIR)/$(REV_B_STAGE).gds $(REV_B_DIR)/synth.v $(REV_B_DESIGN) doc/images/boreray_kve_rev_b.png
rev-b-route: $(REV_B_DIR)/$(REV_B_STAGE).odb
rev-b-copy: $(REV_B_DESIGN)
rev-b-changes: $(REV_B_CHANGES)

# PATCHED COPY
# The whole of rtl/ and tb/ is copied, and a patch that does not apply stops
# the rule.
$(REV_B_DIR)/stamps/source.sum: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/*)) designs/boreray_kve.json $(REV_B_PATCHES) scripts/eco_design.py \
	  scripts/rev_b_identity.py,$(REV_B_IDENTITY))

$(REV_B_DESIGN): $(REV_B_DIR)/stamps/source.sum
	rm -rf $@ $(REV_B_SOURCE) && mkdir -p $(REV_B_SOURCE)
	cp -r rtl tb $(REV_B_SOURCE)/
	for patch in $(REV_B_PATCHES); do \
	  patch -p1 -N -s --no-backup-if-mismatch -d $(REV_B_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 scripts/rev_b_identity.py source --copy $(REV_B_SOURCE) \
	  --manufacturer $(REV_B_MANUFACTURER) --version $(REV_B_VERSION)
	python3 scripts/eco_design.py designs/boreray_kve.json $(REV_B_SOURCE) > $@

# CHANGE LIST
$(REV_B_DIR)/stamps/changes.sum: $(TOP_DIR)/final.v FORCE
	$(call stamp,$< $(REV_B_FUNCTION) scripts/rev_b_identity.py,$(REV_B_IDENTITY))

$(REV_B_DIR)/$(REV_B_STAGE).changes: $(REV_B_DIR)/stamps/changes.sum
	python3 scripts/rev_b_identity.py changes --netlist $(TOP_DIR)/final.v \
	  --manufacturer $(REV_B_MANUFACTURER) --version $(REV_B_VERSION) --out $@.identity
	cat $(REV_B_FUNCTION) $@.identity > $@
	rm -f $@.identity

include tools/eco.mk

# STAGE
# The stage times the touched ends at both corners of the final stage, in the
# functional mode, before and after the edits.
REV_B_FLOW = $(filter-out RESULTS=% REPORTS=%,$(TOP_STAGES)) CORNERS='slow fast' STAGE=$(REV_B_STAGE) \
  CHANGES=$(REV_B_CHANGES) RESULTS=$(REV_B_DIR) REPORTS=$(REV_B_DIR)/reports

# $(call rev_b_base,LOG)
rev_b_base = (cd $(REV_B_BASE_ROOT) && sha256sum --strict -c $(CURDIR)/$(REV_B_BASE_SUMS)) > $1 2>&1 \
  || { cat $1; echo "FAIL rev_b_base: the base under $(REV_B_BASE_ROOT) is not release 1.8's, see $1"; exit 1; }; \
  cat $1; echo "PASS rev_b_base: $$(grep -c ': OK$$' $1) files of $(REV_B_BASE_ROOT) carry the sums of release 1.8"

rev-b-base:
	@$(call rev_b_base,$(REV_B_DIR)/logs/base.log)

$(REV_B_DIR)/stamps/$(REV_B_STAGE).sum: $(TOP_DIR)/final.odb $(REV_B_CHANGES) FORCE
	$(call stamp,$< $(REV_B_CHANGES) $(REV_B_BASE_SUMS) $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) \
	  $(STAGE_SCRIPTS) flow/metal_eco.tcl,$(REV_B_FLOW))

$(REV_B_DIR)/$(REV_B_STAGE).odb: $(REV_B_DIR)/stamps/$(REV_B_STAGE).sum
	@$(call rev_b_base,$(REV_B_DIR)/logs/base.log)
	$(call place_and_route,$(REV_B_FLOW),$(TOP_DIR)/final.odb,flow/metal_eco.tcl,$(REV_B_DIR)/logs/$(REV_B_STAGE).log)

$(REV_B_DIR)/$(REV_B_STAGE).def $(REV_B_DIR)/$(REV_B_STAGE).v $(REV_B_DIR)/$(REV_B_STAGE).spef: $(REV_B_DIR)/$(REV_B_STAGE).odb ;

$(REV_B_DIR)/$(REV_B_STAGE).gds: $(REV_B_DIR)/$(REV_B_STAGE).def $(SLICE_DIR)/final.gds flow/top/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(TOP_MACRO_LEFS)' CELL_GDS='$(CELL_GDS)' \
	  BLOCK_GDS=$(SLICE_DIR)/final.gds $(PYTHON_EXE) flow/top/gds.py $< $@ > $(REV_B_DIR)/logs/gds.log 2>&1

# The picture is drawn as A's, so that the two can be set side by side.
doc/images/boreray_kve_rev_b.png: $(REV_B_DIR)/$(REV_B_STAGE).def flow/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.5 HEATMAP= \
	  MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(REV_B_DIR)/logs/doc_picture.log 2>&1
	test -s $@

# SELFTESTS
# The bad list names a pin and a net that are not there, a pin on another net
# than the one stated and a pin joined while still on a net, and moves a tie
# onto a net that has one, which leaves two drivers on that net and none on
# its own. The stage must find all six and stop before any edit.
REV_B_BAD_DIR := build/metal_eco_bad

metal-eco-selftest:
	@rm -rf $(REV_B_BAD_DIR) && mkdir -p $(REV_B_BAD_DIR)/reports
	@if $(call place_and_route,$(REV_B_FLOW) CHANGES=tests/cases/metal_eco_bad.changes RESULTS=$(REV_B_BAD_DIR) \
	  REPORTS=$(REV_B_BAD_DIR)/reports,$(TOP_DIR)/final.odb,flow/metal_eco.tcl,$(REV_B_BAD_DIR)/metal_eco.log); then \
	  echo "FAIL metal-eco-selftest: the bad change list was applied"; exit 1; fi
	@test ! -e $(REV_B_BAD_DIR)/$(REV_B_STAGE).odb || { echo "FAIL metal-eco-selftest: a database was written"; exit 1; }
	@grep -q '6 faults in the change list' $(REV_B_BAD_DIR)/metal_eco.log || \
	  { echo "FAIL metal-eco-selftest: the bad list failed for another reason, see $(REV_B_BAD_DIR)/metal_eco.log"; exit 1; }
	@echo "PASS metal-eco-selftest: $$(grep -c '^fault:' $(REV_B_BAD_DIR)/reports/$(REV_B_STAGE)_changes.txt) faults of the bad list rejected"

# The bad base is release 1.8's with a single via moved in a copy of the
# top's DEF. The stage, given that base, must stop before the router starts.
REV_B_BAD_BASE := build/rev_b_base_bad

rev-b-base-selftest: $(REV_B_CHANGES)
	@rm -rf $(REV_B_BAD_BASE) && mkdir -p $(REV_B_BAD_BASE)/base/boreray_kve $(REV_B_BAD_BASE)/base/kve_slice \
	  $(REV_B_BAD_BASE)/out/stamps $(REV_B_BAD_BASE)/out/logs
	@ln -s $(CURDIR)/$(TOP_DIR)/final.gds $(REV_B_BAD_BASE)/base/boreray_kve/final.gds
	@ln -s $(CURDIR)/$(SLICE_DIR)/final.def $(REV_B_BAD_BASE)/base/kve_slice/final.def
	@ln -s $(CURDIR)/$(SLICE_DIR)/final.gds $(REV_B_BAD_BASE)/base/kve_slice/final.gds
	@python3 scripts/def_shift_via.py $(TOP_DIR)/final.def $(REV_B_BAD_BASE)/base/boreray_kve/final.def
	@cp $(REV_B_CHANGES) $(REV_B_BAD_BASE)/out/$(REV_B_STAGE).changes
	@if $(MAKE) --no-print-directory $(REV_B_BAD_BASE)/out/$(REV_B_STAGE).odb REV_B_DIR=$(REV_B_BAD_BASE)/out \
	  REV_B_BASE_ROOT=$(REV_B_BAD_BASE)/base > $(REV_B_BAD_BASE)/make.log 2>&1; then \
	  echo "FAIL rev-b-base-selftest: the stage ran on a base that is not release 1.8's"; exit 1; fi
	@test ! -e $(REV_B_BAD_BASE)/out/$(REV_B_STAGE).odb -a ! -e $(REV_B_BAD_BASE)/out/logs/$(REV_B_STAGE).log || \
	  { echo "FAIL rev-b-base-selftest: the stage started, see $(REV_B_BAD_BASE)/out/logs"; exit 1; }
	@grep -q '^boreray_kve/final.def: FAILED' $(REV_B_BAD_BASE)/make.log && \
	  grep -q '^FAIL rev_b_base' $(REV_B_BAD_BASE)/make.log || \
	  { echo "FAIL rev-b-base-selftest: the stage stopped for another reason, see $(REV_B_BAD_BASE)/make.log"; exit 1; }
	@echo "PASS rev-b-base-selftest: a top DEF with one via moved was refused before any edit"

# CHANGED PATHS
# Every end behind a net that the list touched, timed by sign-off's runs of A
# and B in every mode, setup at SS and hold at FF.
REV_B_SIGNOFF ?= $(SIGNOFF_DIR)/boreray_kve_rev_b
REV_B_FOCUS := error_flags\[1\]|read_word\[[01]\]|data_shift\[(28|29)\]

.PHONY: changed-paths changed-paths-selftest

changed-paths:
	@python3 scripts/changed_paths.py --stage-timing $(REV_B_DIR)/reports/$(REV_B_STAGE)_timing.txt \
	  --before $(SIGNOFF_DIR)/boreray_kve --after $(REV_B_SIGNOFF) --focus '$(REV_B_FOCUS)' \
	  --out $(REV_B_DIR)/reports/changed_paths.tsv | grep -E '^(PASS|FAIL)'

# The bad case is B's own tables with the hold slack of one changed end made
# negative at FF in the scan-shift mode, and a run folder with no tables.
CHANGED_PATHS_BAD := build/changed_paths_bad

changed-paths-selftest:
	@rm -rf $(CHANGED_PATHS_BAD) && mkdir -p $(CHANGED_PATHS_BAD)/empty
	@for mode in func scan_shift scan_capture mbist; do for corner in SS FF; do \
	  mkdir -p $(CHANGED_PATHS_BAD)/bad/timing/$$mode/$$corner; \
	  cp $(REV_B_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $(CHANGED_PATHS_BAD)/bad/timing/$$mode/$$corner/; \
	done; done
	@sed -i 's/^\(slack\tmin\thold\t[^\t]*\t\)[0-9.]*\(\tu_ring.u_regs.error_flags\[1\]\$$_DFF_P_\/D\t\)/\1-0.004\2/' \
	  $(CHANGED_PATHS_BAD)/bad/timing/scan_shift/FF/sta.tsv
	@if python3 scripts/changed_paths.py --stage-timing $(REV_B_DIR)/reports/$(REV_B_STAGE)_timing.txt \
	  --before $(SIGNOFF_DIR)/boreray_kve --after $(CHANGED_PATHS_BAD)/bad > $(CHANGED_PATHS_BAD)/bad.log; then \
	  echo "FAIL changed-paths-selftest: a changed end with negative hold passed"; exit 1; fi
	@grep -q '^FAIL changed_paths: scan_shift hold -4.0 ps at u_ring.u_regs.error_flags' $(CHANGED_PATHS_BAD)/bad.log || \
	  { echo "FAIL changed-paths-selftest: the bad tables failed for another reason, see $(CHANGED_PATHS_BAD)/bad.log"; exit 1; }
	@if python3 scripts/changed_paths.py --stage-timing $(REV_B_DIR)/reports/$(REV_B_STAGE)_timing.txt \
	  --before $(SIGNOFF_DIR)/boreray_kve --after $(CHANGED_PATHS_BAD)/empty > $(CHANGED_PATHS_BAD)/empty.log; then \
	  echo "FAIL changed-paths-selftest: a run without tables passed"; exit 1; fi
	@grep -q '^FAIL changed_paths: cannot read' $(CHANGED_PATHS_BAD)/empty.log || \
	  { echo "FAIL changed-paths-selftest: the empty run failed for another reason, see $(CHANGED_PATHS_BAD)/empty.log"; exit 1; }
	@echo "PASS changed-paths-selftest: a changed end at -4.0 ps hold and a run without tables rejected"

# B's bench must tell A from B: on A's RTL its errors, ring and tap runs fail
# on the flag, BLOCK_ID and IDCODE.
REV_B_ON_A := build/rev_b_bench_on_a
REV_B_BENCH_FILES = $(addprefix $(REV_B_SOURCE)/tb/,kve_ref.sv kve_mapper.sv kve_host.sv kve_scoreboard.sv kve_ring.sv \
  kve_tap.sv kve_env.sv kve_tb.sv)

.PHONY: rev-b-bench-selftest

rev-b-bench-selftest: $(REV_B_DESIGN)
	@rm -rf $(REV_B_ON_A) && mkdir -p $(REV_B_ON_A)
	@$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(REV_B_ON_A) RTL_DIR=rtl \
	  BENCH_FILES='$(REV_B_BENCH_FILES)' > $(REV_B_ON_A)/make.log 2>&1 || \
	  { echo "FAIL rev-b-bench-selftest: B's bench did not build on A's RTL, see $(REV_B_ON_A)/make.log"; exit 1; }
	@status=0; \
	for check in "errors:register 02 reads 00000002, expected 00000000" "ring:register 00 reads 4b560001, expected 4b560002" \
	  "tap:Capture-DR loads 14b56001, expected 24b56001"; do \
	  test=$${check%%:*}; line=$${check#*:}; \
	  $(REV_B_ON_A)/obj/Vkve_tb +verilator+seed+1 +test=$$test +period_ns=1.111 > $(REV_B_ON_A)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(REV_B_ON_A)/$$test.log || ! grep -q "$$line" $(REV_B_ON_A)/$$test.log; then \
	    echo "FAIL rev-b-bench-selftest: B's $$test run on A's RTL did not fail on '$$line', see $(REV_B_ON_A)/$$test.log"; status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "PASS rev-b-bench-selftest: B's errors, ring and tap runs fail on A's RTL"
