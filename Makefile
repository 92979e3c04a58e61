PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

SLICE_DIR := build/kve_slice
TOP_DIR := build/boreray_kve

# SOURCES
# Each level's sources are the file list of its design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$1.json)
SLICE_RTL ?= $(call design_files,kve_slice)
TOP_RTL ?= $(call design_files,boreray_kve)
SLICE_SDC ?= constraints/kve_slice.func.sdc
SLICE_VIEWS_SDC ?= constraints/kve_slice.views.sdc
TOP_SDC ?= constraints/boreray_kve.func.sdc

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

# FLOW SETTINGS
FLOW_SCRIPTS := flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
SLICE_FLOW := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=kve_slice SDC=$(SLICE_SDC) \
  CORNERS='slow fast' MACRO_LIBS='$(SLICE_MACRO_LIBS)' MACRO_LEFS='$(SLICE_MACRO_LEFS)' \
  BLOCKS= BLOCK_VIEWS= TOP_LAYER=M6 PLACE_DENSITY=0.62 \
  RESULTS=$(SLICE_DIR) REPORTS=$(SLICE_DIR)/reports
TOP_FLOW := PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=boreray_kve SDC=$(TOP_SDC) \
  CORNERS='slow fast' MACRO_LIBS='$(TOP_MACRO_LIBS)' MACRO_LEFS='$(TOP_MACRO_LEFS)' \
  BLOCKS=kve_slice BLOCK_VIEWS=$(SLICE_DIR) TOP_LAYER=M7 PLACE_DENSITY=0.60 \
  RESULTS=$(TOP_DIR) REPORTS=$(TOP_DIR)/reports

.PHONY: all model clean \
  synth-slice floorplan-slice gpl-slice place-slice eqcheck-slice views-slice \
  synth-top floorplan-top place-top groute-top

all: place-slice eqcheck-slice views-slice place-top groute-top

model:
	$(MAKE) -C model

synth-slice: $(SLICE_DIR)/synth.v
floorplan-slice: $(SLICE_DIR)/floorplan.odb
gpl-slice: $(SLICE_DIR)/gpl.odb
place-slice: $(SLICE_DIR)/place.odb $(SLICE_DIR)/reports/place.png
eqcheck-slice: $(SLICE_DIR)/eqcheck/passed
views-slice: $(SLICE_VIEWS)

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/reports/place.png
groute-top: $(TOP_DIR)/groute.odb $(TOP_DIR)/reports/congestion.png

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)

include tools/tools.mk

# PICTURES
# Drawn from the DEF, because the viewer cannot read the router's database.
$(SLICE_DIR)/reports/place.png: $(SLICE_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.1 HEATMAP= \
	  MACRO_LEFS='$(SLICE_MACRO_LEFS)' \
	  openroad -exit -no_splash -gui flow/picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1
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
