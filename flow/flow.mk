# Layout flow of ucm_bank and tevel_ucm, from floorplan to placement.
# Included by the Makefile; $(PNR) and $(OPENROAD) come from tools/tools.mk.

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS  ?= 8
OPENROAD      ?= openroad

BANK_BUILD    := build/ucm_bank
LAYOUT_BANK_NETLIST ?= $(BANK_BUILD)/synth/ucm_bank.v
LAYOUT_BANK_SDC     ?= constraints/ucm_bank_flow.sdc
LAYOUT_BANK_VIEW_SDC ?= constraints/ucm_bank_views.sdc
BANK_CORNERS  := SS TT FF

TOP_BUILD     := build/tevel_ucm
LAYOUT_TOP_NETLIST  ?= $(TOP_BUILD)/synth/tevel_ucm.v
LAYOUT_TOP_SDC      ?= constraints/tevel_ucm_flow.sdc

# Last netlist of the CI flow, for the equivalence check
CI_NETLIST    := $(TOP_BUILD)/gplace/tevel_ucm.v

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	BANK_BUILD=$(BANK_BUILD) BANK_NETLIST=$(LAYOUT_BANK_NETLIST) BANK_SDC=$(LAYOUT_BANK_SDC) \
	BANK_VIEW_SDC=$(LAYOUT_BANK_VIEW_SDC) TOP_BUILD=$(TOP_BUILD) \
	TOP_NETLIST=$(LAYOUT_TOP_NETLIST) TOP_SDC=$(LAYOUT_TOP_SDC)

# Runs one stage script: $(call run_stage,SCRIPT,LOG[,VARIABLES])
define run_stage
	@mkdir -p $(dir $(2))
	@echo "layout: $(1) (log $(2))"
	@start=$$(date +%s); \
	if $(FLOW_ENV) $(3) $(PNR) -no_init -exit -threads $(FLOW_THREADS) $(1) > $(2) 2>&1; then \
	  echo "layout: $(1) took $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(2); echo "layout: $(1) failed, see $(2)"; exit 1; \
	fi
endef

FLOW_COMMON := flow/common.tcl flow/flow.mk

# Bank tile
BANK_FLOORPLAN := $(BANK_BUILD)/floorplan/ucm_bank.odb
BANK_PLACE     := $(BANK_BUILD)/place/ucm_bank.odb
BANK_CTS       := $(BANK_BUILD)/cts/ucm_bank.odb
BANK_LEF       := $(BANK_BUILD)/views/ucm_bank.lef
BANK_LIBS      := $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/views/ucm_bank_$(corner).lib)

$(BANK_FLOORPLAN): $(LAYOUT_BANK_NETLIST) $(LAYOUT_BANK_SDC) constraints/ucm_bank_common.sdc flow/bank/floorplan.tcl scripts/scan_swap.tcl $(FLOW_COMMON)
	@rm -f $@
	$(call run_stage,flow/bank/floorplan.tcl,$(BANK_BUILD)/floorplan/floorplan.log)

$(BANK_PLACE): $(BANK_FLOORPLAN) flow/bank/place.tcl scripts/scan_stitch.tcl
	@rm -f $@
	$(call run_stage,flow/bank/place.tcl,$(BANK_BUILD)/place/place.log)

$(BANK_CTS): $(BANK_PLACE) flow/bank/cts.tcl
	@rm -f $@
	$(call run_stage,flow/bank/cts.tcl,$(BANK_BUILD)/cts/cts.log)

# Each corner's timing view is written in a session of its own
$(BANK_BUILD)/views/ucm_bank_%.lib: $(BANK_CTS) $(LAYOUT_BANK_VIEW_SDC) flow/bank/views.tcl
	@rm -f $@
	$(call run_stage,flow/bank/views.tcl,$(BANK_BUILD)/views/views_$*.log,VIEW_CORNER=$*)

$(BANK_LEF): $(BANK_BUILD)/views/ucm_bank_SS.lib

# Top
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/tevel_ucm.odb
TOP_GPLACE    := $(TOP_BUILD)/gplace/tevel_ucm.odb
TOP_PLACE     := $(TOP_BUILD)/place/tevel_ucm.odb

$(TOP_FLOORPLAN): $(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_SDC) constraints/tevel_ucm_common.sdc $(BANK_LEF) $(BANK_LIBS) flow/top/floorplan.tcl scripts/scan_swap.tcl $(FLOW_COMMON)
	@rm -f $@
	$(call run_stage,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log)

$(TOP_GPLACE): $(TOP_FLOORPLAN) flow/top/gplace.tcl scripts/scan_stitch.tcl
	@rm -f $@
	$(call run_stage,flow/top/gplace.tcl,$(TOP_BUILD)/gplace/gplace.log)

$(TOP_PLACE): $(TOP_GPLACE) flow/top/place.tcl
	@rm -f $@
	$(call run_stage,flow/top/place.tcl,$(TOP_BUILD)/place/place.log)

# Pictures
IMAGE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR)

$(BANK_BUILD)/ucm_bank_placed.png: $(BANK_PLACE) flow/image.tcl
	$(IMAGE_ENV) IMAGE_LEFS= IMAGE_DEF=$(BANK_BUILD)/place/ucm_bank.def IMAGE_PNG=$@ IMAGE_WIDTH=300 \
	  $(OPENROAD) -no_init -exit -threads 4 flow/image.tcl > $(BANK_BUILD)/image.log 2>&1

$(TOP_BUILD)/tevel_ucm_placed.png: $(TOP_PLACE) flow/image.tcl
	$(IMAGE_ENV) IMAGE_LEFS=$(BANK_LEF) IMAGE_DEF=$(TOP_BUILD)/place/tevel_ucm.def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
	  $(OPENROAD) -no_init -exit -threads 4 flow/image.tcl > $(TOP_BUILD)/image.log 2>&1

.PHONY: floorplan-bank place-bank cts-bank views-bank floorplan-top gplace-top place-top ci-flow layout-images

floorplan-bank: $(BANK_FLOORPLAN)
place-bank: $(BANK_PLACE)
cts-bank: $(BANK_CTS)
views-bank: $(BANK_LEF) $(BANK_LIBS)
floorplan-top: $(TOP_FLOORPLAN)
gplace-top: $(TOP_GPLACE)
place-top: $(TOP_PLACE)
layout-images: $(BANK_BUILD)/ucm_bank_placed.png $(TOP_BUILD)/tevel_ucm_placed.png

# CI: the tile's views, then the top through global placement
ci-flow: views-bank $(TOP_GPLACE)

# Outline of the top from the synthesized areas
.PHONY: layout-outline
layout-outline: $(BANK_BUILD)/synth/ucm_bank.v $(TOP_BUILD)/synth/tevel_ucm.v
	python3 flow/outline.py --top $(TOP_BUILD)/synth/summary.tsv --bank $(BANK_BUILD)/synth/summary.tsv --platform $(PLATFORM_DIR)
