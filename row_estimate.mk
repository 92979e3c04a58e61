# THE ROW DERIVATIVE'S TIMING ESTIMATES
# A's routed top and its sign-off run give the delay of repeated wire and the
# slack of every path class, and the row's plan gives each class its new
# length. The row's first placement is sorted into the same classes. Nothing
# here rebuilds a layout: every input is required as it stands.
ESTIMATE_DIR ?= build/row_estimate
ESTIMATE_SIGNOFF ?= $(SIGNOFF_DIR)/boreray_kve
ROW_PROBE ?= build/row_probe
ROW_ESTIMATE_DEF ?= $(ROW_PROBE)/place.def
ROW_ESTIMATE_ORDER ?= plan
ROW_CLASSES_RUN ?= $(SIGNOFF_DIR)/boreray_kve_row
ROW_CLASSES_DEF ?= $(ROW_DIR)/final.def
ROW_CLASSES_OUT ?= $(ESTIMATE_DIR)/signoff_classes.txt

.PHONY: wire-delay row-estimate row-estimate-staging row-probe-classes row-classes row-estimate-selftest

$(shell mkdir -p $(ESTIMATE_DIR)/logs)

# WIRE DELAY
# Repeated paths over 100 um, timed with sign-off's slow parasitics, and the
# slope of their delay against distance.
WIRE_DELAY_SETTINGS = $(TOP_FLOW) CORNERS=slow FLOW_SDC= INPUT=$(TOP_DIR)/final.odb \
  RESULTS=$(ESTIMATE_DIR) REPORTS=$(ESTIMATE_DIR) SPEF=$(ESTIMATE_SIGNOFF)/parasitics/SS.spef \
  WIRE_MIN_DISTANCE=100 WIRE_MAX_FANOUT=8 \
  WIRE_DELAY=$(ESTIMATE_DIR)/wire_delay.txt WIRE_PATHS=$(ESTIMATE_DIR)/wire_paths.tsv

wire-delay:
	@$(call require,wire-delay,$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(ESTIMATE_SIGNOFF)/report.json \
	  $(ESTIMATE_SIGNOFF)/parasitics/SS.spef)
	@$(call layout_signed_off,$(ESTIMATE_SIGNOFF)/report.json,$(TOP_DIR)/final.def) || \
	  { echo "FAIL wire-delay: the sign-off run in $(ESTIMATE_SIGNOFF) read another $(TOP_DIR)/final.def"; exit 1; }
	@rm -f $(ESTIMATE_DIR)/wire_delay.txt
	@$(call time_flat,scripts/wire_delay.tcl,$(WIRE_DELAY_SETTINGS),$(ESTIMATE_DIR)/logs/wire_delay.log) || \
	  { grep '^FAIL' $(ESTIMATE_DIR)/logs/wire_delay.log || \
	    echo "FAIL wire-delay: the router stopped, see $(ESTIMATE_DIR)/logs/wire_delay.log"; exit 1; }
	@test -s $(ESTIMATE_DIR)/wire_delay.txt || \
	  { echo "FAIL wire-delay: no $(ESTIMATE_DIR)/wire_delay.txt, see $(ESTIMATE_DIR)/logs/wire_delay.log"; exit 1; }
	@grep '^wire_delay:' $(ESTIMATE_DIR)/logs/wire_delay.log

# PROBE CLASSES
# The row's first placement is timed as the placement stage times it, with
# A's functional constraints alone and ideal clocks, into tables of sign-off's
# layout, which the same classes then sort.
PROBE_SLACK_SETTINGS = $(TOP_FLOW) CORNERS='slow fast' FLOW_SDC= INPUT=$(ROW_PROBE)/place.odb \
  RESULTS=$(ESTIMATE_DIR) REPORTS=$(ESTIMATE_DIR) SLACK_MODE=func SLACK_RUN=$(ESTIMATE_DIR)/probe

row-probe-classes:
	@$(call require,row-probe-classes,$(ROW_PROBE)/place.odb $(TOP_SDC))
	@rm -rf $(ESTIMATE_DIR)/probe $(ESTIMATE_DIR)/probe_classes.txt
	@$(call time_flat,scripts/placed_slacks.tcl,$(PROBE_SLACK_SETTINGS),$(ESTIMATE_DIR)/logs/placed_slacks.log) || \
	  { grep '^FAIL' $(ESTIMATE_DIR)/logs/placed_slacks.log || \
	    echo "FAIL row-probe-classes: the router stopped, see $(ESTIMATE_DIR)/logs/placed_slacks.log"; exit 1; }
	@python3 scripts/row_classes.py $(ESTIMATE_DIR)/probe --out $(ESTIMATE_DIR)/probe_classes.txt \
	  --ends $(ESTIMATE_DIR)/probe_ends.tsv \
	  > $(ESTIMATE_DIR)/logs/probe_classes.log || { cat $(ESTIMATE_DIR)/logs/probe_classes.log; exit 1; }
	@tail -n 1 $(ESTIMATE_DIR)/logs/probe_classes.log

# A sign-off run of the row by default. Any top's run can be sorted, for
# example A's with ROW_CLASSES_RUN=build/signoff/boreray_kve
# ROW_CLASSES_DEF=build/boreray_kve/final.def, and the run must have read
# that DEF as it stands.
row-classes:
	@$(call require,row-classes,$(ROW_CLASSES_RUN)/report.json $(ROW_CLASSES_DEF))
	@$(call layout_signed_off,$(ROW_CLASSES_RUN)/report.json,$(ROW_CLASSES_DEF)) || \
	  { echo "FAIL row-classes: the sign-off run in $(ROW_CLASSES_RUN) read another $(ROW_CLASSES_DEF)"; exit 1; }
	@python3 scripts/row_classes.py $(ROW_CLASSES_RUN) --out $(ROW_CLASSES_OUT) \
	  > $(ESTIMATE_DIR)/logs/row_classes.log || { cat $(ESTIMATE_DIR)/logs/row_classes.log; exit 1; }
	@tail -n 1 $(ESTIMATE_DIR)/logs/row_classes.log

# ESTIMATE TABLE
# A's sign-off tables must be of A's DEF as it stands. ROW_ESTIMATE_ORDER=placement
# measures every end where the row's DEF puts it, for a layout whose placer
# did not take the plan's order.
ROW_ESTIMATE_LEFS = $(CELL_LEFS) $(TOP_MACRO_LEFS)
ROW_ESTIMATE = python3 -B scripts/row_estimate.py --signoff $(ESTIMATE_SIGNOFF) --a-def $(TOP_DIR)/final.def \
  --row-def $(ROW_ESTIMATE_DEF) --lef $(ROW_ESTIMATE_LEFS) --wire-delay $(ESTIMATE_DIR)/wire_delay.txt \
  --order $(ROW_ESTIMATE_ORDER)
ROW_ESTIMATE_INPUTS = $(TOP_DIR)/final.def $(ROW_ESTIMATE_DEF) $(ESTIMATE_SIGNOFF)/report.json \
  $(ESTIMATE_SIGNOFF)/timing/func/SS/sta.tsv $(ROW_ESTIMATE_LEFS)

row-estimate: wire-delay
	@$(call require,row-estimate,$(ROW_ESTIMATE_INPUTS))
	@$(call layout_signed_off,$(ESTIMATE_SIGNOFF)/report.json,$(TOP_DIR)/final.def) || \
	  { echo "FAIL row-estimate: the sign-off run in $(ESTIMATE_SIGNOFF) read another $(TOP_DIR)/final.def"; exit 1; }
	@rm -f $(ESTIMATE_DIR)/estimate.txt
	@$(ROW_ESTIMATE) --out $(ESTIMATE_DIR)/estimate.txt --paths $(ESTIMATE_DIR)/estimate_paths.tsv \
	  > $(ESTIMATE_DIR)/logs/row_estimate.log || { cat $(ESTIMATE_DIR)/logs/row_estimate.log; exit 1; }
	@tail -n 1 $(ESTIMATE_DIR)/logs/row_estimate.log

# STAGING SRAM MOVES
# The row's DEF with the staging SRAM and its own cells moved east, its lower
# left corner at each x of ROW_STAGING_XS, beside the DEF as it stands. Each
# move's lines give the class's worst estimate against A and how much longer
# its paths grow than in the DEF as it stands, since a path shorter than A's
# earns nothing against A and hides the first part of a move.
ROW_STAGING_XS ?= 360 390 420

row-estimate-staging: wire-delay
	@$(call require,row-estimate-staging,$(ROW_ESTIMATE_INPUTS))
	@$(call layout_signed_off,$(ESTIMATE_SIGNOFF)/report.json,$(TOP_DIR)/final.def) || \
	  { echo "FAIL row-estimate-staging: the sign-off run in $(ESTIMATE_SIGNOFF) read another $(TOP_DIR)/final.def"; exit 1; }
	@rm -f $(ESTIMATE_DIR)/staging_*
	@for x in as_placed $(ROW_STAGING_XS); do \
	  move=$$(test $$x = as_placed || echo "--staging-x $$x"); \
	  $(ROW_ESTIMATE) $$move --out $(ESTIMATE_DIR)/staging_$$x.txt --paths $(ESTIMATE_DIR)/staging_$$x.tsv \
	    > $(ESTIMATE_DIR)/logs/staging_$$x.log || { cat $(ESTIMATE_DIR)/logs/staging_$$x.log; exit 1; }; \
	done
	@for x in as_placed $(ROW_STAGING_XS); do \
	  awk -F'\t' -v x=$$x 'FNR == 1 { file++ } \
	    file == 1 && $$1 == "fit_ps_per_100um" { slope = $$2 } \
	    file == 2 && $$1 == "tracker_to_staging" { placed[$$9 " " $$10] = $$4 } \
	    file == 3 && $$1 == "tracker_to_staging" { paths++; \
	      if ($$6 == "-" || placed[$$9 " " $$10] == "" || placed[$$9 " " $$10] == "-") unplaced = $$9 " -> " $$10; \
	      added = $$4 - placed[$$9 " " $$10]; \
	      if (paths == 1 || added > longest) longest = added; \
	      if (paths == 1 || $$6 < worst) worst = $$6 } \
	    END { if (unplaced != "") { print "FAIL row-estimate-staging: " unplaced " has no row distance"; exit 1 } \
	      if (!paths || slope == "") { print "FAIL row-estimate-staging: no tracker_to_staging path in " FILENAME; exit 1 } \
	      printf "row-estimate-staging: SRAM %s: %d paths, worst %.1f ps against A, up to %.1f um longer than as placed (%.1f ps)\n", \
	        (x == "as_placed" ? "as placed" : "at x " x " um"), paths, worst, longest, longest * slope / 100 }' \
	    $(ESTIMATE_DIR)/wire_delay.txt $(ESTIMATE_DIR)/staging_as_placed.tsv $(ESTIMATE_DIR)/staging_$$x.tsv || exit 1; \
	done

# SELFTEST
# The good case holds one end of every class at each check, taken from A's
# sign-off tables, with a failing end at each check and a near one at setup,
# so that two setup ends and six hold ends count as near. The bad cases are that
# case with a slack that does not parse, without its end row and with a worst
# row that no end reads, a folder without tables, a wire delay summary with a
# broken line, a summary of single stages without a fit over long paths and a
# missing parasitics file.
ESTIMATE_SELFTEST := $(ESTIMATE_DIR)/selftest
ROW_CLASSES_CASE := tests/cases/row_classes

# $(call estimate_refused,NAME,COMMAND,MESSAGE) passes when COMMAND fails with MESSAGE.
estimate_refused = if $2 > $(ESTIMATE_SELFTEST)/$1.log 2>&1; then \
	  echo "FAIL row-estimate-selftest: the $1 case passed"; exit 1; fi; \
	grep -q '$(strip $3)' $(ESTIMATE_SELFTEST)/$1.log || \
	  { echo "FAIL row-estimate-selftest: the $1 case failed for another reason, see $(ESTIMATE_SELFTEST)/$1.log"; exit 1; }

row-estimate-selftest:
	@rm -rf $(ESTIMATE_SELFTEST) && mkdir -p $(ESTIMATE_SELFTEST)
	@python3 scripts/row_classes.py $(ROW_CLASSES_CASE) > $(ESTIMATE_SELFTEST)/good.log || \
	  { echo "FAIL row-estimate-selftest: the good case was refused, see $(ESTIMATE_SELFTEST)/good.log"; exit 1; }
	@awk -F'\t' '$$1 == "func" { rows++; \
	    if ($$3 != 1 || $$7 != 1) bad = bad " " $$2; \
	    failing += $$5 + $$9; setup_near += $$6; hold_near += $$10; \
	    if ($$2 == "responses_to_completion" && $$5 != 1) bad = bad " " $$2; \
	    if ($$2 == "cpl_ready_to_tracker" && ($$5 != 0 || $$6 != 1)) bad = bad " " $$2; \
	    if ($$2 == "port" && $$9 != 1) bad = bad " " $$2 } \
	  END { if (rows != 16 || bad != "" || failing != 2 || setup_near != 2 || hold_near != 6) { \
	    print "FAIL row-estimate-selftest: the good case is sorted wrongly:" bad; exit 1 } }' \
	  $(ESTIMATE_SELFTEST)/good.log
	@for name in unparsed truncated worst; do cp -r $(ROW_CLASSES_CASE) $(ESTIMATE_SELFTEST)/$$name; done
	@sed -i 's/^\(slack\tmax\tsetup\t0\t\)0\.311200/\1n\/a/' $(ESTIMATE_SELFTEST)/unparsed/timing/func/SS/sta.tsv
	@sed -i '/^end$$/d' $(ESTIMATE_SELFTEST)/truncated/timing/func/FF/sta.tsv
	@sed -i 's/^worst\tmax\t-0\.012000$$/worst\tmax\t-0.020000/' $(ESTIMATE_SELFTEST)/worst/timing/func/SS/sta.tsv
	@$(call estimate_refused,unparsed,python3 scripts/row_classes.py $(ESTIMATE_SELFTEST)/unparsed,\
	  ^FAIL row_classes: .*/SS/sta.tsv:[0-9]*: unparsed slack row)
	@$(call estimate_refused,truncated,python3 scripts/row_classes.py $(ESTIMATE_SELFTEST)/truncated,\
	  ^FAIL row_classes: .*/FF/sta.tsv stops before its end row)
	@$(call estimate_refused,worst,python3 scripts/row_classes.py $(ESTIMATE_SELFTEST)/worst,\
	  ^FAIL row_classes: .*: the worst max slack is -20.0 ps$(comma) but its lowest max row reads -12.0 ps)
	@$(call estimate_refused,missing,python3 scripts/row_classes.py $(ESTIMATE_SELFTEST)/missing,\
	  ^FAIL row_classes: cannot read .*/missing/timing/func/SS/sta.tsv)
	@$(call estimate_refused,wire_delay,python3 -B scripts/row_estimate.py --signoff $(ROW_CLASSES_CASE) --a-def missing.def \
	  --row-def missing.def --lef missing.lef --wire-delay tests/cases/row_estimate_bad_wire_delay.txt \
	  --out $(ESTIMATE_SELFTEST)/estimate.txt,^FAIL row_estimate: .*row_estimate_bad_wire_delay.txt:10: unparsed line)
	@$(call estimate_refused,stages,python3 -B scripts/row_estimate.py --signoff $(ROW_CLASSES_CASE) --a-def missing.def \
	  --row-def missing.def --lef missing.lef --wire-delay tests/cases/row_estimate_stage_wire_delay.txt \
	  --out $(ESTIMATE_SELFTEST)/estimate.txt,^FAIL row_estimate: .*row_estimate_stage_wire_delay.txt gives no paths)
	@$(call estimate_refused,spef,$(call time_flat,scripts/wire_delay.tcl,$(WIRE_DELAY_SETTINGS) \
	  SPEF=$(ESTIMATE_SELFTEST)/missing.spef WIRE_DELAY=$(ESTIMATE_SELFTEST)/wire_delay.txt,/dev/stdout),\
	  ^FAIL wire_delay: missing input .*/missing.spef)
	@echo "PASS row-estimate-selftest: the classes sort their good case, and a slack that does not parse," \
	  "a table without its end row, a worst row that no end reads, a missing table, a broken wire delay" \
	  "summary, a summary of single stages and missing parasitics are refused"
