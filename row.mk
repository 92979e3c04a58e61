# THE ROW DERIVATIVE
# The 900 MHz top for a wide, low slot: the four slices in one row along the
# north edge and the top logic in a strip along the south. Function and
# identification are revision B's, as in the 1 GHz grade, and the constraints
# are the 900 MHz grade's. The slice is the released one. The derivative has
# its own floorplan, pin and tree scripts; A's files and stamps are not
# touched.
ROW_DIR ?= build/boreray_kve_row
ROW_MANUFACTURER ?= 0x000
ROW_VERSION ?= 0x2
ROW_IDENTITY := ROW_MANUFACTURER=$(ROW_MANUFACTURER) ROW_VERSION=$(ROW_VERSION)

# PATCHED COPY
ROW_PATCHES := $(REV_B_PATCHES) $(sort $(wildcard eco/row/*.patch))
ROW_SOURCE := $(ROW_DIR)/source
ROW_DESIGN := $(ROW_DIR)/boreray_kve_row.json
ROW_RTL := $(addprefix $(ROW_SOURCE)/,$(TOP_RTL))

$(shell mkdir -p $(ROW_DIR)/logs $(ROW_DIR)/reports $(ROW_DIR)/stamps)

.PHONY: row row-copy synth-row floorplan-row place-row cts-row groute-row route-row eco-row eco-ports-row eco-gates-row eco-inputs-row final-row gds-row \
  picture-row

row: $(ROW_DIR)/final.gds $(ROW_DESIGN) doc/images/boreray_kve_row.png
row-copy: $(ROW_DESIGN)
synth-row: $(ROW_DIR)/synth.v
floorplan-row: $(ROW_DIR)/floorplan.odb
place-row: $(ROW_DIR)/place.odb $(ROW_DIR)/reports/place.png $(ROW_DIR)/reports/congestion.png
cts-row: $(ROW_DIR)/cts.odb
groute-row: $(ROW_DIR)/groute.odb
route-row: $(ROW_DIR)/route.odb
eco-row: $(ROW_DIR)/eco.odb
eco-ports-row: $(ROW_DIR)/eco_ports.odb
eco-gates-row: $(ROW_DIR)/eco_gates.odb
eco-inputs-row: $(ROW_DIR)/eco_inputs.odb
final-row: $(ROW_DIR)/final.odb $(ROW_DIR)/reports/final.png
gds-row: $(ROW_DIR)/final.gds
picture-row: doc/images/boreray_kve_row.png

$(ROW_DIR)/stamps/source.sum: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/*)) designs/boreray_kve.json $(ROW_PATCHES) scripts/eco_design.py \
	  scripts/rev_b_identity.py,$(ROW_IDENTITY))

$(ROW_DESIGN): $(ROW_DIR)/stamps/source.sum
	rm -rf $@ $(ROW_SOURCE) && mkdir -p $(ROW_SOURCE)
	cp -r rtl tb $(ROW_SOURCE)/
	for patch in $(ROW_PATCHES); do \
	  patch -p1 -N -s --no-backup-if-mismatch -d $(ROW_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	done
	python3 scripts/rev_b_identity.py source --copy $(ROW_SOURCE) \
	  --manufacturer $(ROW_MANUFACTURER) --version $(ROW_VERSION)
	python3 scripts/eco_design.py designs/boreray_kve.json $(ROW_SOURCE) > $@

$(ROW_RTL): $(ROW_DESIGN) ;

# SETTINGS
# A's stages with the derivative's folder, and its own settings after them.
# The strip's height is set here alone: the floorplan, the configuration
# generator and the outline check read it.
ROW_STRIP_HEIGHT ?= 60.0
# The placer packs the strip's logic between the inner slices' pins to its
# target density and leaves both ends nearly empty, so the derivative's
# target is lower than A's.
ROW_PLACE_DENSITY ?= 0.45
ROW_SETTINGS ?= SPARE_GROUPS=60 STRIP_HEIGHT=$(ROW_STRIP_HEIGHT) STAGING_OFFSET=103.2 ROW_FENCES= \
  PLACE_DENSITY=$(ROW_PLACE_DENSITY)
row_settings = $(subst RESULTS=$(TOP_DIR) ,RESULTS=$(ROW_DIR) ,$(subst REPORTS=$(TOP_DIR)/reports,REPORTS=$(ROW_DIR)/reports,$1))
ROW_FLOW = $(call row_settings,$(TOP_FLOW)) $(ROW_SETTINGS)
# The slice branches take M6 and M7 through the strip (tools/row.mk). With
# release 1.6's pins kept on the repaired netlist, two M6 edges at x 254 um
# (y 44 and 53 um), east of the centre, stayed a track over their adjusted
# capacity at global route, with free tracks, at 0.10 and at 0.05 (run 36),
# so the derivative's route keeps all of M6's tracks.
ROW_ROUTE_SETTINGS ?= LAYER_ADJUSTMENTS='M2 0.00 M4 0.00 M6 0.00'
ROW_STAGES = $(call row_settings,$(TOP_STAGES)) $(ROW_SETTINGS) $(ROW_ROUTE_SETTINGS)
ROW_TREE_STAGE = $(ROW_STAGES) CORNERS='$(VIEW_CORNERS)'
# The slice branches: a repeater every 30 um at most, and the balance's
# offsets per corner, sign-off's gap beyond the tree stage's estimate on the
# routed layout of this tree (slices minus top: -8.7 ps at SS and -0.2 ps at
# FF in sign-off's parasitics, +6.1 and +4.5 ps in the stage's estimate).
ROW_BRANCH_STEP ?= 30
ROW_TREE_GAP_OFFSETS ?= slow -14.8 fast -4.7
ROW_TREE = $(ROW_TREE_STAGE) BRANCH_STEP=$(ROW_BRANCH_STEP) TREE_GAP_OFFSETS='$(ROW_TREE_GAP_OFFSETS)' \
  BRANCH_ROUTING=$(ROW_BRANCH_ROUTING)
ROW_ECO = $(call row_settings,$(TOP_ECO)) $(ROW_SETTINGS) $(ROW_ROUTE_SETTINGS) CORNERS=fast SDC=constraints/boreray_kve.scan_shift.sdc FLOW_SDC=

ifeq ($(and $(findstring RESULTS=$(ROW_DIR) ,$(ROW_FLOW)),$(findstring REPORTS=$(ROW_DIR)/reports,$(ROW_FLOW))),)
$(error the derivative's layout settings do not name its own folder)
endif

include tools/row.mk

# PINS
# flow/row/boreray_kve_row.pins.def holds the pins of release 1.6's placed
# derivative, which every later layout keeps. It is made from that layout's
# place.def, built at a commit of that netlist:
#   make row-pins-def ROW_PIN_SOURCE=PATH/boreray_kve_row/place.def
ROW_PIN_DEF := flow/row/boreray_kve_row.pins.def
ROW_PIN_FILES := flow/top/pin_places.tcl $(ROW_PIN_DEF)

.PHONY: row-pins-def

row-pins-def:
	@test -f "$(ROW_PIN_SOURCE)" || { echo "FAIL row-pins-def: name release 1.6's placed DEF with ROW_PIN_SOURCE"; exit 1; }
	python3 scripts/def_pins.py $(ROW_PIN_SOURCE) \
	  --source "release 1.6's placed derivative (make place-row at commit 0bb1dbc)" > $(ROW_PIN_DEF)

# STAGES
ROW_INPUTS = $(SLICE_VIEWS) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOP_FLOW_SDC)

$(ROW_DIR)/stamps/floorplan.sum: $(ROW_DIR)/synth.v $(SLICE_VIEWS) FORCE
	$(call stamp,$< $(ROW_INPUTS) $(FLOW_SCRIPTS) flow/row/floorplan.tcl flow/row/pins.tcl flow/top/pdn.tcl $(ROW_PIN_FILES),$(ROW_FLOW))

$(ROW_DIR)/floorplan.odb: $(ROW_DIR)/stamps/floorplan.sum
	$(call place_and_route,$(ROW_FLOW),$(ROW_DIR)/synth.v,flow/row/floorplan.tcl,$(ROW_DIR)/logs/floorplan.log)

$(ROW_DIR)/stamps/gpl.sum: $(ROW_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(FLOW_SCRIPTS) flow/global_place.tcl,$(ROW_FLOW))

$(ROW_DIR)/gpl.odb: $(ROW_DIR)/stamps/gpl.sum
	$(call place_and_route,$(ROW_FLOW),$(ROW_DIR)/floorplan.odb,flow/global_place.tcl,$(ROW_DIR)/logs/gpl.log)

$(ROW_DIR)/stamps/place.sum: $(ROW_DIR)/gpl.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(FLOW_SCRIPTS) flow/place.tcl,$(ROW_FLOW))

$(ROW_DIR)/place.odb: $(ROW_DIR)/stamps/place.sum
	$(call place_and_route,$(ROW_FLOW),$(ROW_DIR)/gpl.odb,flow/place.tcl,$(ROW_DIR)/logs/place.log)

$(ROW_DIR)/place.def: $(ROW_DIR)/place.odb ;

$(ROW_DIR)/stamps/cts.sum: $(ROW_DIR)/place.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(SLICE_FIGURES) $(STAGE_SCRIPTS) flow/row/cts.tcl flow/top/sync_chains.tcl $(ROW_TOOL_SETTINGS) \
	  $(ROW_BRANCH_ROUTING),$(ROW_TREE))

$(ROW_DIR)/cts.odb: $(ROW_DIR)/stamps/cts.sum
	$(call place_and_route,$(ROW_TREE),$(ROW_DIR)/place.odb,flow/row/cts.tcl,$(ROW_DIR)/logs/cts.log)

$(ROW_DIR)/stamps/groute.sum: $(ROW_DIR)/cts.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(STAGE_SCRIPTS) flow/top/groute.tcl $(ROW_TOOL_SETTINGS),$(ROW_STAGES))

$(ROW_DIR)/groute.odb: $(ROW_DIR)/stamps/groute.sum
	$(call place_and_route,$(ROW_STAGES),$(ROW_DIR)/cts.odb,flow/top/groute.tcl,$(ROW_DIR)/logs/groute.log)

$(ROW_DIR)/stamps/route.sum: $(ROW_DIR)/groute.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(STAGE_SCRIPTS) flow/route.tcl,$(ROW_STAGES))

$(ROW_DIR)/route.odb: $(ROW_DIR)/stamps/route.sum
	$(call place_and_route,$(ROW_STAGES),$(ROW_DIR)/groute.odb,flow/route.tcl,$(ROW_DIR)/logs/route.log)

$(ROW_DIR)/stamps/eco.sum: $(ROW_DIR)/route.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(STAGE_SCRIPTS) flow/top/eco.tcl,$(ROW_ECO))

$(ROW_DIR)/eco.odb: $(ROW_DIR)/stamps/eco.sum
	$(call place_and_route,$(ROW_ECO),$(ROW_DIR)/route.odb,flow/top/eco.tcl,$(ROW_DIR)/logs/eco.log)

# The second ECO pads the functional input ports' ends under a target of
# hold slack at the fast corner (flow/row/eco_ports.tcl), sized in
# row_eco.mk from sign-off's reading.
ROW_ECO_PORTS = $(ROW_ECO) SDC=$(TOP_SDC) $(ROW_ECO_PORT_SETTINGS)

$(ROW_DIR)/stamps/eco_ports.sum: $(ROW_DIR)/eco.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(STAGE_SCRIPTS) flow/row/eco_ports.tcl,$(ROW_ECO_PORTS))

$(ROW_DIR)/eco_ports.odb: $(ROW_DIR)/stamps/eco_ports.sum
	$(call place_and_route,$(ROW_ECO_PORTS),$(ROW_DIR)/eco.odb,flow/row/eco_ports.tcl,$(ROW_DIR)/logs/eco_ports.log)

# The third resizes the register clock gates whose output slew reads over
# 76 ps at the slow corner (flow/row/eco_gates.tcl), 4 ps under the clock
# slew limit. The router read the worst gate's net at 80.9 ps where flat
# timing on sign-off's parasitics read 80.4 ps (row run 10).
ROW_ECO_GATES = $(ROW_ECO) CORNERS=slow SDC=$(TOP_SDC) ECO_GATE_SLEW=76 \
  ECO_GATE_SIZES='ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R'

$(ROW_DIR)/stamps/eco_gates.sum: $(ROW_DIR)/eco_ports.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(STAGE_SCRIPTS) flow/row/eco_gates.tcl,$(ROW_ECO_GATES))

$(ROW_DIR)/eco_gates.odb: $(ROW_DIR)/stamps/eco_gates.sum
	$(call place_and_route,$(ROW_ECO_GATES),$(ROW_DIR)/eco_ports.odb,flow/row/eco_gates.tcl,$(ROW_DIR)/logs/eco_gates.log)

# The last buffers each input that reaches a load far from its pin, as A's
# (INPUT_REACH in the Makefile).
ROW_ECO_INPUTS = $(ROW_STAGES) SDC=$(TOP_SDC) $(ECO_INPUT_SETTINGS)

$(ROW_DIR)/stamps/eco_inputs.sum: $(ROW_DIR)/eco_gates.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(STAGE_SCRIPTS) flow/eco_inputs.tcl,$(ROW_ECO_INPUTS))

$(ROW_DIR)/eco_inputs.odb: $(ROW_DIR)/stamps/eco_inputs.sum
	$(call place_and_route,$(ROW_ECO_INPUTS),$(ROW_DIR)/eco_gates.odb,flow/eco_inputs.tcl,$(ROW_DIR)/logs/eco_inputs.log)

$(ROW_DIR)/stamps/final.sum: $(ROW_DIR)/eco_inputs.odb FORCE
	$(call stamp,$< $(ROW_INPUTS) $(STAGE_SCRIPTS) flow/final.tcl,$(ROW_TREE_STAGE))

$(ROW_DIR)/final.odb: $(ROW_DIR)/stamps/final.sum
	$(call place_and_route,$(ROW_TREE_STAGE),$(ROW_DIR)/eco_inputs.odb,flow/final.tcl,$(ROW_DIR)/logs/final.log)

$(ROW_DIR)/final.def $(ROW_DIR)/final.v: $(ROW_DIR)/final.odb ;

$(ROW_DIR)/final.gds: $(ROW_DIR)/final.def $(SLICE_DIR)/final.gds flow/top/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(TOP_MACRO_LEFS)' CELL_GDS='$(CELL_GDS)' \
	  BLOCK_GDS=$(SLICE_DIR)/final.gds $(PYTHON_EXE) flow/top/gds.py $< $@ > $(ROW_DIR)/logs/gds.log 2>&1

# PICTURES
# $(call row_picture,DEF,IMAGE,RESOLUTION,HEATMAP,LOG)
row_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$1 IMAGE=$2 RESOLUTION=$3 HEATMAP=$4 \
  MACRO_LEFS='$(TOP_MACRO_LEFS)' openroad -exit -no_splash -gui flow/picture.tcl > $5 2>&1 && test -s $2

$(ROW_DIR)/reports/place.png: $(ROW_DIR)/place.def flow/picture.tcl
	$(call row_picture,$<,$@,0.25,,$(ROW_DIR)/logs/picture.log)

$(ROW_DIR)/reports/congestion.png: $(ROW_DIR)/place.def flow/picture.tcl
	$(call row_picture,$<,$@,0.25,'Estimated Congestion (RUDY)',$(ROW_DIR)/logs/congestion_picture.log)

$(ROW_DIR)/reports/final.png: $(ROW_DIR)/final.def flow/picture.tcl
	$(call row_picture,$<,$@,0.25,,$(ROW_DIR)/logs/final_picture.log)

doc/images/boreray_kve_row.png: $(ROW_DIR)/final.def flow/picture.tcl
	mkdir -p doc/images
	$(call row_picture,$<,$@,0.5,,$(ROW_DIR)/logs/doc_picture.log)

# CONGESTION AT GLOBAL ROUTE
# Drawn by the GUI after a global route of its own on the placed DEF, with the
# flow's layers and adjustments.
$(ROW_DIR)/reports/groute_congestion.png: $(ROW_DIR)/place.def flow/row/congestion.tcl
	env $(ROW_STAGES) QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.25 \
	  openroad -exit -no_splash -gui flow/row/congestion.tcl > $(ROW_DIR)/logs/groute_congestion.log 2>&1 && test -s $@

# The committed picture is drawn coarser, to keep it small.
doc/images/boreray_kve_row_congestion.png: $(ROW_DIR)/place.def flow/row/congestion.tcl
	env $(ROW_STAGES) QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.5 \
	  openroad -exit -no_splash -gui flow/row/congestion.tcl > $(ROW_DIR)/logs/doc_congestion.log 2>&1 && test -s $@

# The strip alone, for the run records.
$(ROW_DIR)/reports/strip_congestion.png: $(ROW_DIR)/place.def flow/row/congestion.tcl
	env $(ROW_STAGES) QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.4 HEIGHT=80 \
	  openroad -exit -no_splash -gui flow/row/congestion.tcl > $(ROW_DIR)/logs/strip_congestion.log 2>&1 && test -s $@

# BUSIEST CUT
# The placed strip is routed globally and the nets that cross each east-west
# cut are counted, which sets the strip's height.
.PHONY: cut-row
cut-row: $(ROW_DIR)/reports/cut.txt $(ROW_DIR)/reports/groute_congestion.png

$(ROW_DIR)/reports/cut.txt: $(ROW_DIR)/place.odb flow/row/cut.tcl
	$(call place_and_route,$(ROW_STAGES),$(ROW_DIR)/place.odb,flow/row/cut.tcl,$(ROW_DIR)/logs/cut.log)

# The same measure on A's placed top, for comparison.
.PHONY: cut-top
cut-top: build/row_cut_top/cut.txt

build/row_cut_top/cut.txt: $(TOP_DIR)/place.odb flow/row/cut.tcl
	mkdir -p build/row_cut_top
	$(call place_and_route,$(TOP_STAGES) REPORTS=build/row_cut_top,$(TOP_DIR)/place.odb,flow/row/cut.tcl,build/row_cut_top/cut.log)

# TRIAL STRIPS OF RELEASE 1.6
# Row runs 6 to 8 placed the strip at 54.81 um with A's density and with
# 0.45, and at 59.94 um with 0.45. Each is placed again in a folder of its
# own, its cut measured and its strip's congestion drawn into doc/images, in
# 64 colours to keep the file small.
ROW_TRIALS := 6:54.81:0.60 7:54.81:0.45 8:59.94:0.45

.PHONY: trial-pictures-row
trial-pictures-row:
	@for trial in $(ROW_TRIALS); do \
	  run=$${trial%%:*}; rest=$${trial#*:}; height=$${rest%%:*}; density=$${rest#*:}; \
	  folder=build/row_trial_$$run; \
	  $(MAKE) ROW_DIR=$$folder ROW_STRIP_HEIGHT=$$height ROW_PLACE_DENSITY=$$density \
	    $$folder/reports/strip_congestion.png $$folder/reports/cut.txt > $$folder.log 2>&1 || \
	    { echo "FAIL trial-pictures-row: row run $$run stopped, see $$folder.log"; exit 1; }; \
	  convert $$folder/reports/strip_congestion.png -colors 64 doc/images/r35_row_run$${run}_strip.png || exit 1; \
	  echo "row run $$run, strip $$height um, density $$density: $$(grep '^busiest cut by share' $$folder/logs/cut.log)"; \
	done
