PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
PYTHON_EXE ?= python3

SLICE_DIR := build/kve_slice
TOP_DIR := build/boreray_kve

# SOURCES
# Each level's sources are the file list of its design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$1.json)
SLICE_RTL ?= $(call design_files,kve_slice)
TOP_RTL ?= $(call design_files,boreray_kve)
SLICE_SDC ?= constraints/kve_slice.func.sdc
SLICE_VIEWS_SDC ?= constraints/views/kve_slice.sdc
SLICE_DERATES ?= constraints/kve_slice.derates.sdc
SLICE_FLOW_SDC ?= flow/slice/scan_ports.tcl
TOP_SDC ?= constraints/boreray_kve.func.sdc
TOP_FLOW_SDC ?= flow/top/scan_ports.tcl

# A mode's constraints source the level's shared files, so every stage that
# reads them is stamped with all of them.
SLICE_SDC_PARTS := $(filter-out $(SLICE_SDC),$(sort $(wildcard constraints/kve_slice.*.sdc)))
TOP_SDC_PARTS := $(filter-out $(TOP_SDC),$(sort $(wildcard constraints/boreray_kve.*.sdc)))

# MACROS
RAM_KEY := fakeram_256x128
RAM_STAGING := fakeram7_64x256
RAM_LIST := fakeram7_128x64
SLICE_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/$(RAM_KEY).lib
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/$(RAM_KEY).lef
TOP_MACRO_LIBS := $(foreach ram,$(RAM_STAGING) $(RAM_LIST),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
TOP_MACRO_LEFS := $(foreach ram,$(RAM_STAGING) $(RAM_LIST),$(PLATFORM_DIR)/lef/$(ram).lef) \
  $(SLICE_DIR)/kve_slice.lef
VIEW_CORNERS := slow typical fast
SLICE_VIEWS := $(SLICE_DIR)/kve_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),$(SLICE_DIR)/kve_slice_$(corner).lib)

# $(call view_merge,VIEW,MODEL,SOURCE,HOLD_MARGIN) joins a session's plain
# and derated models into the view.
view_merge = python3 scripts/view_merge.py --plain $2.plain.lib --derated $2.derated.lib --source '$3' \
  --hold-margin $(or $4,0) --out $1

# The slice's own views, which the top is laid out and signed off against,
# come before sign-off and are timed on the router's extraction. That puts
# more capacitance on the slice's wires than sign-off's, so the views read
# hold out of the slice 3.1 ps kinder than flat timing as a class and up to
# 7.1 ps at single pins (SS), which this margin covers.
VIEW_HOLD_MARGIN := 5

# The bad case is a derated model of another pin list, which must not be
# joined to the plain one.
view-merge-selftest:
	@if python3 scripts/view_merge.py --plain tests/cases/view_merge_plain.lib \
	  --derated tests/cases/view_merge_bad_derated.lib --source selftest --out /dev/null; then \
	  echo "FAIL view-merge-selftest: models of two pin lists were joined"; exit 1; \
	else echo "PASS view-merge-selftest: models of two pin lists are refused"; fi

# UNIT TESTBENCHES
# The TAP's and the ring's own testbenches, at three seeds each. The bad case
# is the ring node and register block without the repairs of a frame cut by
# ring_rst_n and of the mirror word under rst_n, which both tests must fail.
UNIT_DIR := build/unit
UNIT_BAD := build/unit_bad

.PHONY: unit unit-selftest

unit:
	@OUT=$(UNIT_DIR) sh tests/unit/run.sh

unit-selftest:
	@rm -rf $(UNIT_BAD) && mkdir -p $(UNIT_BAD) && cp -r rtl $(UNIT_BAD)/
	@patch -p1 -s -d $(UNIT_BAD) -i $(CURDIR)/tests/cases/ring_faults.patch
	@if RTL=$(CURDIR)/$(UNIT_BAD)/rtl OUT=$(CURDIR)/$(UNIT_BAD)/out sh tests/unit/run.sh > $(UNIT_BAD)/run.log 2>&1; then \
	  echo "FAIL unit-selftest: the ring's testbench passed without the repairs"; exit 1; fi
	@grep -q '^PASS kve_tap seed 1' $(UNIT_BAD)/run.log && \
	  grep -q '^FAIL cut frame leaves the registers' $(UNIT_BAD)/out/kve_ring.seed1.log && \
	  grep -q '^FAIL mirror word held through its handshake' $(UNIT_BAD)/out/kve_ring.seed1.log || \
	  { echo "FAIL unit-selftest: the unrepaired ring failed for another reason, see $(UNIT_BAD)"; exit 1; }
	@echo "PASS unit-selftest: the ring's testbench fails on a cut frame and on the mirror word without the repairs"

# CLOCK GATING
# Synthesis gates every register set that shares an enable, except these. The
# BIST controllers' words load in every cycle of a run and idle at the
# workload, the TAP is clocked by tck with its own asynchronous reset and
# stays out of scan, and the ring node is clocked by ring_clk on a tree built
# by hand.
SLICE_UNGATED := u_mbist.*
TOP_UNGATED := u_mbist.* u_tap.* u_ring.u_node.*

# PINS OF THE TOP
# flow/top/boreray_kve.pins.def holds the pins of release 1.2's placed top,
# which every later layout of A, and through A the 1 GHz grade, keeps. It is
# made from that layout's place.def, built at a commit of that netlist:
#   make top-pins-def TOP_PIN_SOURCE=PATH/boreray_kve/place.def
TOP_PIN_DEF := flow/top/boreray_kve.pins.def
TOP_PIN_FILES := flow/top/pin_places.tcl $(TOP_PIN_DEF)

.PHONY: top-pins-def

top-pins-def:
	@test -f "$(TOP_PIN_SOURCE)" || { echo "FAIL top-pins-def: name release 1.2's placed DEF with TOP_PIN_SOURCE"; exit 1; }
	python3 scripts/def_pins.py $(TOP_PIN_SOURCE) \
	  --source "release 1.2's placed top (make place-top at commit 0bb1dbc)" > $(TOP_PIN_DEF)

# FLOW SETTINGS
FLOW_SCRIPTS := flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spare_create.tcl flow/spare_place.tcl
STAGE_SCRIPTS := flow/common.tcl flow/figures.tcl

# Clock tree, repair margins and fill. The hold margin covers the 4 to 6 ps
# by which flat timing reads hold inside a block worse than the block alone.
TREE_SETTINGS := CTS_BUFFERS=BUFx12f_ASAP7_75t_R CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_R CTS_SRAM_GATE=ICGx8DC_ASAP7_75t_R \
  CTS_MAX_SKEW=20 CTS_MAX_SLEW=50 CTS_MACRO_TAP_LEVELS=2 SETUP_MARGIN=20 HOLD_MARGIN=10
# Fill comes in every threshold voltage, since each gap takes the implant of
# its neighbours.
FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
ROUTE_SETTINGS := ROUTING_ADJUSTMENT=0.25 FILL_CELLS='$(FILL_CELLS)'

# The drop estimate's input activity, for as long as sign-off's workload
# cannot run.
IR_SETTINGS := IR_ACTIVITY=0.1

# Spare cells for metal-only fixes, in groups of two scan flops and twelve
# gates with their own tie cells. The kit has tie cells in LVT and SLVT only.
# Each level's group count gives at least 1.5% of its cell area after the
# final repair, which adds about 7% to the slice's placed cells and 10% to the
# top's. The top stays near that floor, since its rows are fuller.
SPARE_MIX := SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 \
  OR2x2_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 \
  BUFx2_ASAP7_75t_R 1
SPARE_SETTINGS := SPARE_MIX='$(SPARE_MIX)' SPARE_TIES='TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L'

SLICE_FLOW := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=kve_slice SDC=$(SLICE_SDC) FLOW_SDC=$(SLICE_FLOW_SDC) \
  CORNERS='slow fast' MACRO_LIBS='$(SLICE_MACRO_LIBS)' MACRO_LEFS='$(SLICE_MACRO_LEFS)' \
  BLOCKS= BLOCK_VIEWS= TOP_LAYER=M6 PLACE_DENSITY=0.62 $(TREE_SETTINGS) $(ROUTE_SETTINGS) \
  $(SPARE_SETTINGS) SPARE_GROUPS=30 RESULTS=$(SLICE_DIR) REPORTS=$(SLICE_DIR)/reports
TOP_FLOW := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=boreray_kve SDC=$(TOP_SDC) FLOW_SDC=$(TOP_FLOW_SDC) \
  CORNERS='slow fast' MACRO_LIBS='$(TOP_MACRO_LIBS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
  BLOCKS=kve_slice BLOCK_VIEWS=$(SLICE_DIR) TOP_LAYER=M7 PLACE_DENSITY=0.60 \
  $(SPARE_SETTINGS) SPARE_GROUPS=56 RESULTS=$(TOP_DIR) REPORTS=$(TOP_DIR)/reports

# The top's tree meets the slice's mean register latency at each corner, as
# the routed slice reports it. The strip's east-west layers keep more of their
# tracks at global route. In the strip of release 1.2, 3.5% shorter, single
# edges beside the crossbar and at the parser's fence stayed a track over with
# M4 at 0.05 or M2 at 0.05 (run 29), so both keep all their tracks. The top's
# hold margin is a few ps, since the flat timing loss inside a slice is
# covered by its own 10 ps.
SLICE_FIGURES := $(SLICE_DIR)/reports/final_figures.txt
SLICE_LATENCY = $(shell awk '/^clock_latency_ps_/ {sub("clock_latency_ps_", "", $$1); printf "%s %s ", $$1, $$2}' $(SLICE_FIGURES))
TOP_STAGES = $(TOP_FLOW) $(TREE_SETTINGS) HOLD_MARGIN=5 $(ROUTE_SETTINGS) \
  LAYER_ADJUSTMENTS='M2 0.00 M4 0.00 M6 0.10' SLICE_CLOCK_LATENCY='$(SLICE_LATENCY)'

# The ECO on the routed top times the ring inputs at the fast corner in the
# scan-shift mode, and pads each end under 40 ps of hold slack: sign-off
# reads the ring's clock about 20 ps later than the router there (run 13b).
# The ring node's other registers get 15 ps.
TOP_ECO = $(TOP_STAGES) CORNERS=fast SDC=constraints/boreray_kve.scan_shift.sdc FLOW_SDC= \
  ECO_HOLD_TARGET=40 ECO_RING_TARGET=15 ECO_BUFFER_DELAY=12 ECO_BUFFER=BUFx2_ASAP7_75t_R

# A's clock-net ECO mends each clock net whose buffer inputs read over 76 ps
# at SS (flow/top/eco_clock.tcl), 4 ps under the limit, since sign-off's
# parasitics read about 2 ps more there (run 36).
TOP_ECO_CLOCK = $(TOP_STAGES) CORNERS=slow SDC=$(TOP_SDC) ECO_CLOCK_SLEW=76 \
  ECO_CLOCK_GATE_SIZES='ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R' \
  ECO_CLOCK_LEAF_SWAPS='BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R'

# INPUT REACH
# Every top ends with a stage that buffers, at the pin, each input that
# reaches a load farther than INPUT_REACH um (flow/eco_inputs.tcl), since a
# hand-off view leaves out the wire between an input pin and its loads. On
# release 1.7's layouts the views read input hold at SS 1.1 to 2.7 ps kinder
# than flat timing at pins 44 to 47 um from their first cell, and 3.5 ps at
# 86 um (run 36), against a limit of 2 ps for any class; 20 um keeps that
# error near 1 ps. make input-reach checks every top's final layout.
INPUT_REACH := 20
ECO_INPUT_SETTINGS := ECO_INPUT_REACH=$(INPUT_REACH) ECO_INPUT_BUFFER=BUFx4_ASAP7_75t_SL
TOP_ECO_INPUTS = $(TOP_STAGES) SDC=$(TOP_SDC) $(ECO_INPUT_SETTINGS)

.PHONY: all clean view-merge-selftest \
  synth-slice floorplan-slice gpl-slice place-slice equiv-slice views-slice \
  cts-slice groute-slice route-slice final-slice gds-slice picture-slice ir-slice \
  synth-top floorplan-top place-top cts-top groute-top route-top eco-top final-top gds-top picture-top

all: gds-slice equiv-slice views-slice gds-top picture-top

synth-slice: $(SLICE_DIR)/synth.v
floorplan-slice: $(SLICE_DIR)/floorplan.odb
gpl-slice: $(SLICE_DIR)/gpl.odb
place-slice: $(SLICE_DIR)/place.odb $(SLICE_DIR)/reports/place.png
cts-slice: $(SLICE_DIR)/cts.odb
groute-slice: $(SLICE_DIR)/groute.odb
route-slice: $(SLICE_DIR)/route.odb
final-slice: $(SLICE_DIR)/final.odb $(SLICE_DIR)/reports/final.png
gds-slice: $(SLICE_DIR)/final.gds
picture-slice: doc/images/kve_slice.png
ir-slice: $(SLICE_DIR)/reports/ir_power.txt
views-slice: $(SLICE_VIEWS)

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/reports/place.png
cts-top: $(TOP_DIR)/cts.odb
groute-top: $(TOP_DIR)/groute.odb $(TOP_DIR)/reports/congestion.png
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb $(TOP_DIR)/eco_clock.odb $(TOP_DIR)/eco_inputs.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/reports/final.png
gds-top: $(TOP_DIR)/final.gds
picture-top: doc/images/boreray_kve.png

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)

include tools/tools.mk
include ci.mk
include model/model.mk
include signoff.mk
include grade_checks.mk
include handoff.mk
include grade_handoff.mk
include eco.mk
include masks.mk
include grade.mk
include outline.mk
include grade_bench.mk
include row.mk
include row_eco.mk
include row_config.mk
include row_outline.mk
include row_checks.mk
include row_handoff.mk
include row_estimate.mk
include release.mk

# PICTURES
# Drawn from the DEF, because the viewer cannot read the router's database.
$(SLICE_DIR)/reports/place.png: $(SLICE_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.1 HEATMAP= \
	  MACRO_LEFS='$(SLICE_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1
	test -s $@

$(SLICE_DIR)/reports/final.png: $(SLICE_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.1 HEATMAP= \
	  MACRO_LEFS='$(SLICE_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(SLICE_DIR)/logs/final_picture.log 2>&1
	test -s $@

# The committed picture is drawn coarser, to keep it small.
doc/images/kve_slice.png: $(SLICE_DIR)/final.def flow/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.3 HEATMAP= \
	  MACRO_LEFS='$(SLICE_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(SLICE_DIR)/logs/doc_picture.log 2>&1
	test -s $@

$(TOP_DIR)/reports/place.png: $(TOP_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.25 HEATMAP= \
	  MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1
	test -s $@

$(TOP_DIR)/reports/congestion.png: $(TOP_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.25 \
	  HEATMAP='Estimated Congestion (RUDY)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(TOP_DIR)/logs/congestion_picture.log 2>&1
	test -s $@

$(TOP_DIR)/reports/final.png: $(TOP_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.25 HEATMAP= \
	  MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(TOP_DIR)/logs/final_picture.log 2>&1
	test -s $@

doc/images/boreray_kve.png: $(TOP_DIR)/final.def flow/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.5 HEATMAP= \
	  MACRO_LEFS='$(TOP_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(TOP_DIR)/logs/doc_picture.log 2>&1
	test -s $@

# GDS
# The routed DEF is streamed with the kit's layer map, and every cell keeps
# its place as an instance of the library's layout. The SRAMs have none.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(SLICE_MACRO_LEFS)' CELL_GDS='$(CELL_GDS)' \
	  $(PYTHON_EXE) flow/gds.py $< $@ > $(SLICE_DIR)/logs/gds.log 2>&1

# Each slice instance references one cell, the slice's own GDS.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/top/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS='$(TOP_MACRO_LEFS)' CELL_GDS='$(CELL_GDS)' \
	  BLOCK_GDS=$(SLICE_DIR)/final.gds $(PYTHON_EXE) flow/top/gds.py $< $@ > $(TOP_DIR)/logs/gds.log 2>&1
