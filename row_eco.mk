# THE DERIVATIVE'S INPUT-PORT HOLD ECO
# The stage (flow/row/eco_ports.tcl) pads every functional input port's end
# under the target at FF in the router's reading, routes the touched nets
# again and fails if any end is still short. Sign-off reads these ends with
# its own extraction, so the target is the largest gap between the router's
# reading and sign-off's over the strip's input port ends (make row-port-gap
# on a routed layout and its sign-off run), plus the top's hold margin
# (HOLD_MARGIN in TOP_STAGES), which every end then keeps at sign-off. Over
# the 484 ends the largest gap was +3.6 ps on release 1.5's layout and +7.7
# ps on the first 1.6 layout, routed without padding (map_rsp_data[0] into
# u_map_if.result_tag[0]). The gap's standard deviation was 2.0 and 2.1 ps,
# so the margin is also about 2.5 deviations.
ROW_ECO_PORT_GAP ?= 7.7
ROW_ECO_PORT_MARGIN ?= 5
ROW_ECO_PORT_TARGET = $(shell awk 'BEGIN { print $(ROW_ECO_PORT_GAP) + $(ROW_ECO_PORT_MARGIN) }')
# At 35 ps on release 1.5's layout the second round left no end short.
ROW_ECO_PORT_ROUNDS ?= 3
ROW_ECO_PORT_SETTINGS = ECO_PORT_TARGET=$(ROW_ECO_PORT_TARGET) ECO_PORT_ROUNDS=$(ROW_ECO_PORT_ROUNDS)

.PHONY: row-port-readings row-port-gap row-port-gap-selftest

# READINGS OF A ROUTED LAYOUT
# The stage's own reading of every input port end, with nothing padded, on
# the layout that sign-off read.
PORT_READINGS_DIR ?= build/row_port_readings
PORT_READINGS_INPUT ?= $(ROW_DIR)/final.odb
PORT_READINGS_SETTINGS = $(ROW_ECO) SDC=$(TOP_SDC) $(ROW_ECO_PORT_SETTINGS) ECO_PORT_READ_ONLY=1 \
  RESULTS=$(PORT_READINGS_DIR) REPORTS=$(PORT_READINGS_DIR) INPUT=$(PORT_READINGS_INPUT)

row-port-readings:
	@$(call require,row-port-readings,$(PORT_READINGS_INPUT) $(TOP_SDC))
	@mkdir -p $(PORT_READINGS_DIR) && rm -f $(PORT_READINGS_DIR)/eco_ports_before.tsv
	@$(call time_flat,flow/row/eco_ports.tcl,$(PORT_READINGS_SETTINGS),$(PORT_READINGS_DIR)/readings.log) || \
	  { echo "FAIL row-port-readings: the router stopped, see $(PORT_READINGS_DIR)/readings.log"; exit 1; }
	@test -s $(PORT_READINGS_DIR)/eco_ports_before.tsv || \
	  { echo "FAIL row-port-readings: no table, see $(PORT_READINGS_DIR)/readings.log"; exit 1; }
	@grep 'input port ends read' $(PORT_READINGS_DIR)/readings.log

# GAP TO SIGN-OFF
# The sign-off run must have read the DEF of the layout that the router read.
# The flat check's table of every end, in sign-off's layout or as end and
# slack, can be set beside them, for example
# make row-port-gap PORT_GAP_FLAT=build/own_checks_row/flat/func_fast_ends.tsv
PORT_GAP_TABLE ?= $(PORT_READINGS_DIR)/eco_ports_before.tsv
PORT_GAP_RUN ?= $(SIGNOFF_DIR)/boreray_kve_row
PORT_GAP_DEF ?= $(ROW_DIR)/final.def
PORT_GAP_FLAT ?=

row-port-gap:
	@$(call require,row-port-gap,$(PORT_GAP_TABLE) $(PORT_GAP_RUN)/report.json $(PORT_GAP_DEF) $(PORT_GAP_FLAT))
	@python3 scripts/port_gap.py $(PORT_GAP_TABLE) $(PORT_GAP_RUN) --def $(PORT_GAP_DEF) \
	  $(if $(PORT_GAP_FLAT),--flat $(PORT_GAP_FLAT)) --out $(dir $(PORT_GAP_TABLE))port_gap.tsv

# SELFTEST
# The good case is made by hand: four input port ends, two of them padded,
# an end whose worst hold path starts at a register, and ends of other
# starts that the router's table leaves out. The bad cases are a router's end
# that sign-off lacks, a sign-off input port end that the router lacks, a
# slack that does not parse, a missing and a truncated sign-off table, a flat
# table without one of the ends, and a sign-off run of another DEF.
PORT_GAP_CASE := tests/cases/port_gap
PORT_GAP_SELFTEST := build/port_gap_selftest
port_gap_case = python3 scripts/port_gap.py $(or $1,$(PORT_GAP_CASE)/router.tsv) $(or $2,$(PORT_GAP_CASE)/signoff) \
  --flat $(or $3,$(PORT_GAP_CASE)/flat.tsv) --def $(or $4,$(PORT_GAP_CASE)/layout.def)

# $(call port_gap_refused,NAME,COMMAND,MESSAGE) passes when COMMAND fails with MESSAGE.
port_gap_refused = if $2 > $(PORT_GAP_SELFTEST)/$1.log 2>&1; then \
	  echo "FAIL row-port-gap-selftest: the $1 case passed"; exit 1; fi; \
	grep -q '$(strip $3)' $(PORT_GAP_SELFTEST)/$1.log || \
	  { echo "FAIL row-port-gap-selftest: the $1 case failed for another reason, see $(PORT_GAP_SELFTEST)/$1.log"; exit 1; }

row-port-gap-selftest:
	@rm -rf $(PORT_GAP_SELFTEST) && mkdir -p $(PORT_GAP_SELFTEST)
	@$(call port_gap_case) > $(PORT_GAP_SELFTEST)/good.log || \
	  { echo "FAIL row-port-gap-selftest: the good case was refused, see $(PORT_GAP_SELFTEST)/good.log"; exit 1; }
	@grep -q '^port_gap: 4 input port ends, largest gap +3.2 ps at u_map_if.result_location\[10\]' $(PORT_GAP_SELFTEST)/good.log && \
	  grep -q '^Padded ends (2 of 4, 3 buffers)' $(PORT_GAP_SELFTEST)/good.log || \
	  { echo "FAIL row-port-gap-selftest: the good case reads wrongly, see $(PORT_GAP_SELFTEST)/good.log"; exit 1; }
	@sed '/cpl_ready/d' $(PORT_GAP_CASE)/router.tsv > $(PORT_GAP_SELFTEST)/unread.tsv
	@sed 's/\t6\.00$$/\tn\/a/' $(PORT_GAP_CASE)/router.tsv > $(PORT_GAP_SELFTEST)/unparsed.tsv
	@sed '/result_location\[9\]/d' $(PORT_GAP_CASE)/flat.tsv > $(PORT_GAP_SELFTEST)/flat.tsv
	@mkdir -p $(PORT_GAP_SELFTEST)/truncated/timing/func/FF
	@sed '/^end$$/d' $(PORT_GAP_CASE)/signoff/timing/func/FF/sta.tsv > $(PORT_GAP_SELFTEST)/truncated/timing/func/FF/sta.tsv
	@$(call port_gap_refused,lacking,$(call port_gap_case,tests/cases/port_gap_bad_router.tsv),\
	  ^FAIL port_gap: sign-off has no hold row for 1 of the router.s ends$(comma) first u_map_if.result_location\[11\])
	@$(call port_gap_refused,unread,$(call port_gap_case,$(PORT_GAP_SELFTEST)/unread.tsv),\
	  ^FAIL port_gap: 1 of sign-off.s input port ends are not in .*$(comma) first u_hazard.completion\[33\])
	@$(call port_gap_refused,unparsed,$(call port_gap_case,$(PORT_GAP_SELFTEST)/unparsed.tsv),\
	  ^FAIL port_gap: .*/unparsed.tsv:[0-9]*: unparsed line)
	@$(call port_gap_refused,missing,$(call port_gap_case,,$(PORT_GAP_SELFTEST)/missing),\
	  ^FAIL port_gap: cannot read .*/missing/timing/func/FF/sta.tsv)
	@$(call port_gap_refused,truncated,$(call port_gap_case,,$(PORT_GAP_SELFTEST)/truncated),\
	  ^FAIL port_gap: .*/FF/sta.tsv stops before its end row)
	@$(call port_gap_refused,flat,$(call port_gap_case,,,$(PORT_GAP_SELFTEST)/flat.tsv),\
	  ^FAIL port_gap: the flat check has no reading of 1 of the router.s ends)
	@$(call port_gap_refused,layout,$(call port_gap_case,,,,tests/cases/top_floorplan_bad.def),\
	  ^FAIL port_gap: the sign-off run in .* read another tests/cases/top_floorplan_bad.def)
	@echo "PASS row-port-gap-selftest: the good case reads its largest gap, and an end that either side lacks," \
	  "a slack that does not parse, a missing or truncated sign-off table, a flat table without an end and a" \
	  "sign-off run of another layout are refused"
