GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SLVT_PRICE ?= 0.04

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version)

$(shell mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports $(SLICE_DIR)/stamps \
  $(TOP_DIR)/logs $(TOP_DIR)/reports $(TOP_DIR)/stamps)

comma := ,
empty :=
space := $(empty) $(empty)

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# A stage runs again only when the content of its inputs changes: its stamp
# holds their sums and settings, and is written over only when these differ.
define stamp
$(file >$@.new,$(TOOL_VERSIONS) $2)
@sha256sum $1 >> $@.new
@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

# $(call place_and_route,SETTINGS,INPUT,SCRIPT,LOG)
place_and_route = env $1 INPUT=$2 $(LAYPNR) -threads $(THREADS) -exit $3 > $4 2>&1

SLICE_SYNTH := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=kve_slice OUT_DIR=$(SLICE_DIR) \
  SDC=$(SLICE_SDC) RTL_FILES='$(SLICE_RTL)' BLACKBOXES= THREADS=$(THREADS) SLVT_PRICE=$(SLVT_PRICE) \
  CLOCK_GATE_EXCEPT='$(SLICE_UNGATED)' \
  MACRO_LIBS='$(SLICE_MACRO_LIBS)' MACRO_LEFS='$(SLICE_MACRO_LEFS)'
TOP_SYNTH := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=boreray_kve OUT_DIR=$(TOP_DIR) \
  SDC=$(TOP_SDC) RTL_FILES='$(TOP_RTL)' BLACKBOXES=kve_slice THREADS=$(THREADS) SLVT_PRICE=$(SLVT_PRICE) \
  CLOCK_GATE_EXCEPT='$(TOP_UNGATED)' \
  MACRO_LIBS='$(TOP_MACRO_LIBS) $(SLICE_DIR)/kve_slice_slow.lib' MACRO_LEFS='$(TOP_MACRO_LEFS)'

# SLICE
$(SLICE_DIR)/stamps/synth.sum: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_SDC_PARTS) tools/synth.tcl,$(SLICE_SYNTH))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/stamps/synth.sum
	rm -rf $(SLICE_DIR)/stages $(SLICE_DIR)/hints
	env $(SLICE_SYNTH) $(GATESYN) tools/synth.tcl > $(SLICE_DIR)/logs/synth.log 2>&1

$(SLICE_DIR)/stamps/floorplan.sum: $(SLICE_DIR)/synth.v FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_SDC_PARTS) $(SLICE_FLOW_SDC) $(FLOW_SCRIPTS) flow/slice/floorplan.tcl flow/slice/pdn.tcl,$(SLICE_FLOW))

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/stamps/floorplan.sum
	$(call place_and_route,$(SLICE_FLOW),$(SLICE_DIR)/synth.v,flow/slice/floorplan.tcl,$(SLICE_DIR)/logs/floorplan.log)

$(SLICE_DIR)/stamps/gpl.sum: $(SLICE_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_SDC_PARTS) $(SLICE_FLOW_SDC) $(FLOW_SCRIPTS) flow/global_place.tcl,$(SLICE_FLOW))

$(SLICE_DIR)/gpl.odb: $(SLICE_DIR)/stamps/gpl.sum
	$(call place_and_route,$(SLICE_FLOW),$(SLICE_DIR)/floorplan.odb,flow/global_place.tcl,$(SLICE_DIR)/logs/gpl.log)

$(SLICE_DIR)/gpl.v: $(SLICE_DIR)/gpl.odb ;

$(SLICE_DIR)/stamps/place.sum: $(SLICE_DIR)/gpl.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_SDC_PARTS) $(SLICE_FLOW_SDC) $(FLOW_SCRIPTS) flow/place.tcl,$(SLICE_FLOW))

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/stamps/place.sum
	$(call place_and_route,$(SLICE_FLOW),$(SLICE_DIR)/gpl.odb,flow/place.tcl,$(SLICE_DIR)/logs/place.log)

$(SLICE_DIR)/place.def: $(SLICE_DIR)/place.odb ;

# Each stage after placement starts from the database of the one before.
$(SLICE_DIR)/stamps/cts.sum: $(SLICE_DIR)/place.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_SDC_PARTS) $(SLICE_FLOW_SDC) $(STAGE_SCRIPTS) flow/cts.tcl,$(SLICE_FLOW))

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/stamps/cts.sum
	$(call place_and_route,$(SLICE_FLOW),$(SLICE_DIR)/place.odb,flow/cts.tcl,$(SLICE_DIR)/logs/cts.log)

$(SLICE_DIR)/stamps/groute.sum: $(SLICE_DIR)/cts.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_SDC_PARTS) $(SLICE_FLOW_SDC) $(STAGE_SCRIPTS) flow/groute.tcl,$(SLICE_FLOW))

$(SLICE_DIR)/groute.odb: $(SLICE_DIR)/stamps/groute.sum
	$(call place_and_route,$(SLICE_FLOW),$(SLICE_DIR)/cts.odb,flow/groute.tcl,$(SLICE_DIR)/logs/groute.log)

$(SLICE_DIR)/stamps/route.sum: $(SLICE_DIR)/groute.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_SDC_PARTS) $(SLICE_FLOW_SDC) $(STAGE_SCRIPTS) flow/route.tcl,$(SLICE_FLOW))

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/stamps/route.sum
	$(call place_and_route,$(SLICE_FLOW),$(SLICE_DIR)/groute.odb,flow/route.tcl,$(SLICE_DIR)/logs/route.log)

# The final stage reports at all three corners, for the clock slew at typical.
$(SLICE_DIR)/stamps/final.sum: $(SLICE_DIR)/route.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_SDC_PARTS) $(SLICE_FLOW_SDC) $(STAGE_SCRIPTS) flow/final.tcl,$(SLICE_FLOW))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/stamps/final.sum
	$(call place_and_route,$(SLICE_FLOW) CORNERS='$(VIEW_CORNERS)',$(SLICE_DIR)/route.odb,flow/final.tcl,$(SLICE_DIR)/logs/final.log)

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb ;

$(SLICE_DIR)/reports/ir_power.txt: $(SLICE_DIR)/final.odb flow/ir.tcl
	$(call place_and_route,$(SLICE_FLOW) CORNERS=typical $(IR_SETTINGS),$(SLICE_DIR)/final.odb,flow/ir.tcl,$(SLICE_DIR)/logs/ir.log)

# Each corner's view is written in a session of its own, from constraints
# without the input driver, which would else be counted into every arc.
$(SLICE_DIR)/stamps/views.sum: $(SLICE_DIR)/final.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS_SDC) $(SLICE_DERATES) flow/common.tcl flow/timing_model.tcl flow/abstract.tcl scripts/view_merge.py,$(SLICE_FLOW) VIEW_HOLD_MARGIN=$(VIEW_HOLD_MARGIN))

$(SLICE_DIR)/kve_slice_%.lib: $(SLICE_DIR)/stamps/views.sum
	$(call place_and_route,$(SLICE_FLOW) SDC=$(SLICE_VIEWS_SDC) FLOW_SDC= DERATES=$(SLICE_DERATES) CORNERS=$* MODEL=$(SLICE_DIR)/models/kve_slice_$*,$(SLICE_DIR)/final.odb,flow/timing_model.tcl,$(SLICE_DIR)/logs/views_$*.log)
	$(call view_merge,$@,$(SLICE_DIR)/models/kve_slice_$*,the routed kve_slice at $* with $(SLICE_VIEWS_SDC) and $(SLICE_DERATES),$(VIEW_HOLD_MARGIN))

$(SLICE_DIR)/kve_slice.lef: $(SLICE_DIR)/stamps/views.sum
	$(call place_and_route,$(SLICE_FLOW) SDC=$(SLICE_VIEWS_SDC) FLOW_SDC= CORNERS=slow VIEW=$@,$(SLICE_DIR)/final.odb,flow/abstract.tcl,$(SLICE_DIR)/logs/views_lef.log)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder: it
# runs in the real folder, with its inputs one folder below. Scan is held off,
# and the scan outputs are taken off both sides.
EQ_DIR = $(realpath build)/kve_slice/eqcheck
SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

$(SLICE_DIR)/stamps/eqcheck.sum: $(SLICE_DIR)/gpl.v $(SLICE_DIR)/synth.v FORCE
	$(call stamp,$< $(SLICE_RTL),eqcheck)

equiv-slice: $(SLICE_DIR)/eqcheck/passed

$(SLICE_DIR)/eqcheck/passed: $(SLICE_DIR)/stamps/eqcheck.sum
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top kve_slice $(addprefix --lib ,$(SS_LIBS) $(SLICE_MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(SLICE_RTL) > $(SLICE_DIR)/logs/eqcheck_ref.log 2>&1
	perl -0pe 's/\n\s*scan_out,//; s/,\n\s*scan_out\);/);/; s/\boutput\s*\[3:0\]\s*scan_out;/wire [3:0] scan_out;/' \
	  $(SLICE_DIR)/gpl.v > $(EQ_DIR)/in/net.v
	cp -r $(SLICE_DIR)/hints $(EQ_DIR)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'kve_slice'" \
	  "verilog_design2_top: 'kve_slice'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(SLICE_MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > $(CURDIR)/$(SLICE_DIR)/logs/eqcheck.log 2>&1
	touch $@


# TOP
$(TOP_DIR)/stamps/synth.sum: $(SLICE_DIR)/kve_slice_slow.lib FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SDC_PARTS) $< tools/synth.tcl,$(TOP_SYNTH))

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth.sum
	rm -rf $(TOP_DIR)/stages $(TOP_DIR)/hints
	env $(TOP_SYNTH) $(GATESYN) tools/synth.tcl > $(TOP_DIR)/logs/synth.log 2>&1

$(TOP_DIR)/stamps/floorplan.sum: $(TOP_DIR)/synth.v $(SLICE_VIEWS) FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(FLOW_SCRIPTS) flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_PIN_FILES),$(TOP_FLOW))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan.sum
	$(call place_and_route,$(TOP_FLOW),$(TOP_DIR)/synth.v,flow/top/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log)

$(TOP_DIR)/stamps/gpl.sum: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(FLOW_SCRIPTS) flow/global_place.tcl,$(TOP_FLOW))

$(TOP_DIR)/gpl.odb: $(TOP_DIR)/stamps/gpl.sum
	$(call place_and_route,$(TOP_FLOW),$(TOP_DIR)/floorplan.odb,flow/global_place.tcl,$(TOP_DIR)/logs/gpl.log)

$(TOP_DIR)/stamps/place.sum: $(TOP_DIR)/gpl.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(FLOW_SCRIPTS) flow/place.tcl,$(TOP_FLOW))

$(TOP_DIR)/place.odb: $(TOP_DIR)/stamps/place.sum
	$(call place_and_route,$(TOP_FLOW),$(TOP_DIR)/gpl.odb,flow/place.tcl,$(TOP_DIR)/logs/place.log)

$(TOP_DIR)/place.def: $(TOP_DIR)/place.odb ;

# The top's stages take the router's own settings from a hook. The tree is
# balanced at the typical corner and checked at all three.
TOP_STAGES += TOOL_SETTINGS=tools/laypnr_settings.tcl
TOP_TREE_STAGE = $(TOP_STAGES) CORNERS='$(VIEW_CORNERS)'

$(TOP_DIR)/stamps/cts.sum: $(TOP_DIR)/place.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(SLICE_FIGURES) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(STAGE_SCRIPTS) flow/top/cts.tcl flow/top/sync_chains.tcl tools/laypnr_settings.tcl,$(TOP_TREE_STAGE))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/stamps/cts.sum
	$(call place_and_route,$(TOP_TREE_STAGE),$(TOP_DIR)/place.odb,flow/top/cts.tcl,$(TOP_DIR)/logs/cts.log)

$(TOP_DIR)/stamps/groute.sum: $(TOP_DIR)/cts.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(STAGE_SCRIPTS) flow/top/groute.tcl tools/laypnr_settings.tcl,$(TOP_STAGES))

$(TOP_DIR)/groute.odb: $(TOP_DIR)/stamps/groute.sum
	$(call place_and_route,$(TOP_STAGES),$(TOP_DIR)/cts.odb,flow/top/groute.tcl,$(TOP_DIR)/logs/groute.log)

$(TOP_DIR)/stamps/route.sum: $(TOP_DIR)/groute.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(STAGE_SCRIPTS) flow/route.tcl,$(TOP_STAGES))

$(TOP_DIR)/route.odb: $(TOP_DIR)/stamps/route.sum
	$(call place_and_route,$(TOP_STAGES),$(TOP_DIR)/groute.odb,flow/route.tcl,$(TOP_DIR)/logs/route.log)

# The ECO on the routed top reads its own corner and mode (TOP_ECO).
$(TOP_DIR)/stamps/eco.sum: $(TOP_DIR)/route.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC_PARTS) $(STAGE_SCRIPTS) flow/top/eco.tcl,$(TOP_ECO))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/stamps/eco.sum
	$(call place_and_route,$(TOP_ECO),$(TOP_DIR)/route.odb,flow/top/eco.tcl,$(TOP_DIR)/logs/eco.log)

# The clock-net ECO after it reads the slow corner in the functional mode
# (TOP_ECO_CLOCK).
$(TOP_DIR)/stamps/eco_clock.sum: $(TOP_DIR)/eco.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(STAGE_SCRIPTS) flow/top/eco_clock.tcl,$(TOP_ECO_CLOCK))

$(TOP_DIR)/eco_clock.odb: $(TOP_DIR)/stamps/eco_clock.sum
	$(call place_and_route,$(TOP_ECO_CLOCK),$(TOP_DIR)/eco.odb,flow/top/eco_clock.tcl,$(TOP_DIR)/logs/eco_clock.log)

# The input ECO after it reads both corners in the functional mode
# (TOP_ECO_INPUTS).
$(TOP_DIR)/stamps/eco_inputs.sum: $(TOP_DIR)/eco_clock.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(STAGE_SCRIPTS) flow/eco_inputs.tcl,$(TOP_ECO_INPUTS))

$(TOP_DIR)/eco_inputs.odb: $(TOP_DIR)/stamps/eco_inputs.sum
	$(call place_and_route,$(TOP_ECO_INPUTS),$(TOP_DIR)/eco_clock.odb,flow/eco_inputs.tcl,$(TOP_DIR)/logs/eco_inputs.log)

$(TOP_DIR)/stamps/final.sum: $(TOP_DIR)/eco_inputs.odb FORCE
	$(call stamp,$< $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC) $(STAGE_SCRIPTS) flow/final.tcl,$(TOP_TREE_STAGE))

$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/final.sum
	$(call place_and_route,$(TOP_TREE_STAGE),$(TOP_DIR)/eco_inputs.odb,flow/final.tcl,$(TOP_DIR)/logs/final.log)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;
