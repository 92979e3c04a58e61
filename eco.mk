# METAL-ONLY ECO OF THE TOP
# The ECO starts from the released top's final database and leaves it as it
# is. Its change list names the pins that leave and join nets, and its
# patches change a copy of the RTL and bench under its own folder, which is
# synthesized as the reference for sign-off.
ECO_DIR := build/boreray_kve_eco
ECO_STAGE := metal_eco

# The change list holds one edit a line, applied in order, and # starts a
# comment. A pin is an instance pin (u_tap.u_idcode.u_bit_3.u_high/H).
#   net NET          makes a new net
#   leave PIN NET    takes PIN off NET, which it must be on
#   join PIN NET     puts PIN, which must be on no net by then, on NET
#   reroute NET      routes NET again with the same pins
# Every net that it touches must end with one driver, and one left with no pin
# is removed.
ECO_CHANGES ?= eco/boreray_kve.changes
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN := $(ECO_DIR)/boreray_kve_eco.json
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

$(shell mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/stamps)

.PHONY: metal-eco metal-eco-route metal-eco-selftest

metal-eco: $(ECO_DIR)/$(ECO_STAGE).gds $(ECO_DIR)/synth.v $(ECO_DESIGN)
metal-eco-route: $(ECO_DIR)/$(ECO_STAGE).odb

# PATCHED COPY
# The whole of rtl/ and tb/ is copied, and a patch that does not apply stops
# the rule.
$(ECO_DIR)/stamps/source.sum: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/*)) designs/boreray_kve.json $(ECO_PATCHES) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_DIR)/stamps/source.sum
	rm -rf $@ $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -N -s --no-backup-if-mismatch -d $(ECO_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 scripts/eco_design.py designs/boreray_kve.json $(ECO_SOURCE) > $@

include tools/eco.mk

# STAGE
# The stage times the touched ends at both corners of the final stage, in the
# functional mode, before and after the edits.
ECO_FLOW = $(filter-out RESULTS=% REPORTS=%,$(TOP_STAGES)) CORNERS='slow fast' STAGE=$(ECO_STAGE) \
  CHANGES=$(ECO_CHANGES) RESULTS=$(ECO_DIR) REPORTS=$(ECO_DIR)/reports

$(ECO_DIR)/stamps/$(ECO_STAGE).sum: $(TOP_DIR)/final.odb FORCE
	$(call stamp,$< $(ECO_CHANGES) $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(STAGE_SCRIPTS) flow/metal_eco.tcl,$(ECO_FLOW))

$(ECO_DIR)/$(ECO_STAGE).odb: $(ECO_DIR)/stamps/$(ECO_STAGE).sum
	$(call place_and_route,$(ECO_FLOW),$(TOP_DIR)/final.odb,flow/metal_eco.tcl,$(ECO_DIR)/logs/$(ECO_STAGE).log)

$(ECO_DIR)/$(ECO_STAGE).def $(ECO_DIR)/$(ECO_STAGE).v $(ECO_DIR)/$(ECO_STAGE).spef: $(ECO_DIR)/$(ECO_STAGE).odb ;

$(ECO_DIR)/$(ECO_STAGE).gds: $(ECO_DIR)/$(ECO_STAGE).def $(SLICE_DIR)/final.gds flow/top/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(TOP_MACRO_LEFS)' CELL_GDS='$(CELL_GDS)' \
	  BLOCK_GDS=$(SLICE_DIR)/final.gds $(PYTHON_EXE) flow/top/gds.py $< $@ > $(ECO_DIR)/logs/gds.log 2>&1

# The bad list names a pin and a net that are not there, a pin on another net
# than the one stated and a pin joined while still on a net, and moves a tie
# onto a net that has one, which leaves two drivers on that net and none on
# its own. The stage must find all six and stop before any edit.
ECO_BAD_DIR := build/metal_eco_bad

metal-eco-selftest:
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)/reports
	@if $(call place_and_route,$(ECO_FLOW) CHANGES=tests/cases/metal_eco_bad.changes RESULTS=$(ECO_BAD_DIR) \
	  REPORTS=$(ECO_BAD_DIR)/reports,$(TOP_DIR)/final.odb,flow/metal_eco.tcl,$(ECO_BAD_DIR)/metal_eco.log); then \
	  echo "FAIL metal-eco-selftest: the bad change list was applied"; exit 1; fi
	@test ! -e $(ECO_BAD_DIR)/$(ECO_STAGE).odb || { echo "FAIL metal-eco-selftest: a database was written"; exit 1; }
	@grep -q '6 faults in the change list' $(ECO_BAD_DIR)/metal_eco.log || \
	  { echo "FAIL metal-eco-selftest: the bad list failed for another reason, see $(ECO_BAD_DIR)/metal_eco.log"; exit 1; }
	@echo "PASS metal-eco-selftest: $$(grep -c '^fault:' $(ECO_BAD_DIR)/reports/$(ECO_STAGE)_changes.txt) faults of the bad list rejected"
