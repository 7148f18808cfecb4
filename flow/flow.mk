# Layout flow of ucm_bank and tevel_ucm, from floorplan to GDS.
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
# Each stage has a stamp with the sha256 of its inputs, its command and the
# stamp of the stage before it, and runs again only when that changes. The
# tile's stages run on 4 threads, whatever the caller gives, so that its runs
# repeat exactly.
BANK_THREADS   := 4
BANK_STAGE_RUN = threads $(BANK_THREADS) $(shell $(PNR) -version 2>&1 | head -1)
BANK_SDC_FILES := $(LAYOUT_BANK_SDC) constraints/ucm_bank_common.sdc /opt/signoff/sdc.tcl
BANK_FLOORPLAN := $(BANK_BUILD)/floorplan/ucm_bank.odb
BANK_PLACE     := $(BANK_BUILD)/place/ucm_bank.odb
BANK_CTS       := $(BANK_BUILD)/cts/ucm_bank.odb
BANK_GROUTE    := $(BANK_BUILD)/groute/ucm_bank.odb
BANK_DROUTE    := $(BANK_BUILD)/droute/ucm_bank.odb
BANK_FINAL     := $(BANK_BUILD)/final/ucm_bank.odb
BANK_FINAL_GDS := $(BANK_BUILD)/final/ucm_bank.gds
BANK_GDS       := $(BANK_BUILD)/views/ucm_bank.gds
BANK_LEF       := $(BANK_BUILD)/views/ucm_bank.lef
BANK_LIBS      := $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/views/ucm_bank_$(corner).lib)
BANK_PICTURE   := $(BANK_BUILD)/ucm_bank_routed.png

$(BANK_FLOORPLAN) $(BANK_PLACE) $(BANK_CTS) $(BANK_GROUTE) $(BANK_DROUTE) $(BANK_FINAL) $(BANK_LIBS): \
	override FLOW_THREADS = $(BANK_THREADS)

$(BANK_BUILD)/floorplan/inputs.sha256: $(LAYOUT_BANK_NETLIST) FORCE
	$(call stamp,$(LAYOUT_BANK_NETLIST) $(BANK_SDC_FILES) flow/common.tcl flow/bank/floorplan.tcl scripts/scan_swap.tcl,floorplan $(BANK_STAGE_RUN))

$(BANK_FLOORPLAN): $(BANK_BUILD)/floorplan/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/bank/floorplan.tcl,$(BANK_BUILD)/floorplan/floorplan.log)

# One stage after the floorplan: $(call bank_stage,NAME,PREVIOUS,INPUTS)
define bank_stage
$(BANK_BUILD)/$(1)/inputs.sha256: $(BANK_BUILD)/$(2)/ucm_bank.odb FORCE
	$$(call stamp,$(BANK_BUILD)/$(2)/inputs.sha256 $(BANK_SDC_FILES) flow/common.tcl flow/bank/$(1).tcl $(3),$(1) $$(BANK_STAGE_RUN))

$(BANK_BUILD)/$(1)/ucm_bank.odb: $(BANK_BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	$$(call run_stage,flow/bank/$(1).tcl,$(BANK_BUILD)/$(1)/$(1).log)
endef

$(eval $(call bank_stage,place,floorplan,scripts/scan_stitch.tcl))
$(eval $(call bank_stage,cts,place))
$(eval $(call bank_stage,groute,cts))
$(eval $(call bank_stage,droute,groute))
$(eval $(call bank_stage,final,droute))

# GDS: the routed tile with the kit's cells. The SRAM has no layout in the
# kit and stays an empty cell, which sign-off takes as a black box.
BANK_GDS_INPUTS = $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_BUILD)/final/gds_inputs.sha256: $(BANK_FINAL) FORCE
	$(call stamp,$(BANK_BUILD)/final/inputs.sha256 flow/bank/gds.py $(BANK_GDS_INPUTS),gds $(PYTHON_EXE))

$(BANK_FINAL_GDS): $(BANK_BUILD)/final/gds_inputs.sha256
	@rm -f $@
	$(PYTHON_EXE) flow/bank/gds.py --def $(BANK_BUILD)/final/ucm_bank.def --top ucm_bank \
	  --technology $(filter %.lyt,$(BANK_GDS_INPUTS)) --lef $(filter %.lef,$(BANK_GDS_INPUTS)) \
	  --gds $(filter %.gds,$(BANK_GDS_INPUTS)) --allow-empty 'fakeram_*' --out $@ \
	  > $(BANK_BUILD)/final/gds.log 2>&1 || { tail -n 20 $(BANK_BUILD)/final/gds.log; exit 1; }
	@tail -n 1 $(BANK_BUILD)/final/gds.log

# Views for the top, from the routed tile. Each corner's timing view is
# written in a session of its own; the SS session also writes the abstract
# and the netlist. The top's copy of the GDS is the one that sign-off judged.
$(BANK_BUILD)/views/inputs.sha256: $(BANK_FINAL) FORCE
	$(call stamp,$(BANK_BUILD)/final/inputs.sha256 $(LAYOUT_BANK_VIEW_SDC) constraints/ucm_bank_common.sdc /opt/signoff/sdc.tcl flow/common.tcl flow/bank/views.tcl,views $(BANK_STAGE_RUN))

$(BANK_BUILD)/views/ucm_bank_%.lib: $(BANK_BUILD)/views/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/bank/views.tcl,$(BANK_BUILD)/views/views_$*.log,VIEW_CORNER=$*)

$(BANK_LEF): $(BANK_BUILD)/views/ucm_bank_SS.lib

$(BANK_GDS): $(BANK_FINAL_GDS)
	mkdir -p $(dir $@)
	cp $< $@

$(BANK_PICTURE): $(BANK_FINAL_GDS) flow/bank/picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/bank/picture.py --gds $< --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --width 300 --out $@ > $(BANK_BUILD)/picture.log 2>&1 || { tail -n 20 $(BANK_BUILD)/picture.log; exit 1; }

.PHONY: groute-bank droute-bank final-bank gds-bank picture-bank layout-bank
groute-bank: $(BANK_GROUTE)
droute-bank: $(BANK_DROUTE)
final-bank: $(BANK_FINAL)
gds-bank: $(BANK_FINAL_GDS)
picture-bank: $(BANK_PICTURE)
layout-bank: $(BANK_FINAL_GDS) $(BANK_LEF) $(BANK_LIBS) $(BANK_GDS) $(BANK_PICTURE)
views-bank: $(BANK_GDS)

# Top
# Each stage has a stamp with the sha256 of its inputs and its command, and
# runs again only when that changes. The tile's views are inputs of the
# floorplan and of every stage that times the top.
TOP_STAGE_ENV = $(FLOW_ENV) LAYOUT_OPTIONS=tools/layout_top.tcl $(shell $(PNR) -version 2>&1 | head -1)
TOP_COMMON    := flow/common.tcl tools/layout_top.tcl
TOP_VIEWS     = $(BANK_LEF) $(BANK_LIBS)
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/tevel_ucm.odb
TOP_GPLACE    := $(TOP_BUILD)/gplace/tevel_ucm.odb
TOP_PLACE     := $(TOP_BUILD)/place/tevel_ucm.odb
TOP_CTS       := $(TOP_BUILD)/cts/tevel_ucm.odb
TOP_GROUTE    := $(TOP_BUILD)/groute/tevel_ucm.odb
TOP_ROUTE     := $(TOP_BUILD)/route/tevel_ucm.odb
TOP_FINAL     := $(TOP_BUILD)/final/tevel_ucm.odb
TOP_GDS       := $(TOP_BUILD)/final/tevel_ucm.gds

# The top's stages run on 8 threads, whatever the caller gives, so that its
# runs repeat exactly and a stage's stamp does not change with the caller.
TOP_THREADS   := 8
TOP_STAGES    := floorplan gplace place cts groute route final
$(foreach stage,$(TOP_STAGES),$(TOP_BUILD)/$(stage)/inputs.sha256 $(TOP_BUILD)/$(stage)/tevel_ucm.odb) \
$(TOP_BUILD)/views/inputs.sha256: override FLOW_THREADS = $(TOP_THREADS)

# One stage of the top: $(call top_stage,NAME,INPUTS)
define top_stage
$(TOP_BUILD)/$(1)/inputs.sha256: $(2) flow/top/$(1).tcl $(TOP_COMMON) FORCE
	$$(call stamp,$(2) flow/top/$(1).tcl $(TOP_COMMON),$(1) $$(TOP_STAGE_ENV))

$(TOP_BUILD)/$(1)/tevel_ucm.odb: $(TOP_BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	$$(call run_stage,flow/top/$(1).tcl,$(TOP_BUILD)/$(1)/$(1).log,LAYOUT_OPTIONS=tools/layout_top.tcl)
endef

$(eval $(call top_stage,floorplan,$(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_SDC) constraints/tevel_ucm_common.sdc $(TOP_VIEWS) flow/top/outline.tcl flow/top/die.tcl flow/top/grid.tcl scripts/scan_swap.tcl))
$(eval $(call top_stage,gplace,$(TOP_FLOORPLAN) $(TOP_VIEWS) scripts/scan_stitch.tcl))
$(eval $(call top_stage,place,$(TOP_GPLACE) $(TOP_VIEWS)))
$(eval $(call top_stage,cts,$(TOP_PLACE) $(TOP_VIEWS) scripts/scan_reorder.tcl))
$(eval $(call top_stage,groute,$(TOP_CTS) $(TOP_VIEWS)))
$(eval $(call top_stage,route,$(TOP_GROUTE) $(TOP_VIEWS)))
$(eval $(call top_stage,final,$(TOP_ROUTE) $(TOP_VIEWS)))

# GDS of the top with the kit's cells and the tile's own GDS
$(TOP_GDS): $(TOP_FINAL) $(BANK_GDS) flow/top/merge_gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(TOP_BUILD)/final/tevel_ucm.def --platform $(PLATFORM_DIR) \
	  --lef $(BANK_LEF) --gds $(BANK_GDS) --out $@ > $(TOP_BUILD)/final/merge_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/final/merge_gds.log; exit 1; }

# Views of the whole block for the chip, from the final top: a timing view
# of each corner and the abstract, and the constraints of each mode with the
# port budgets resolved. Each corner and mode is a session of its own.
TOP_VIEWS_DIR   := $(TOP_BUILD)/views
LAYOUT_TOP_VIEW_SDC ?= constraints/tevel_ucm_views.sdc
TOP_BLOCK_LIBS  := $(foreach corner,SS TT FF,$(TOP_VIEWS_DIR)/tevel_ucm_$(corner).lib)
TOP_BLOCK_LEF   := $(TOP_VIEWS_DIR)/tevel_ucm.lef
TOP_BLOCK_SDC   := $(foreach mode,func shift,$(TOP_VIEWS_DIR)/tevel_ucm_$(mode).sdc)

$(TOP_VIEWS_DIR)/inputs.sha256: $(TOP_FINAL) FORCE
	$(call stamp,$(TOP_BUILD)/final/inputs.sha256 $(LAYOUT_TOP_VIEW_SDC) constraints/tevel_ucm_func.sdc \
	  constraints/tevel_ucm_shift.sdc constraints/tevel_ucm_common.sdc /opt/signoff/sdc.tcl \
	  flow/top/views.tcl flow/top/handoff_sdc.tcl $(TOP_COMMON) $(TOP_VIEWS),views $(TOP_STAGE_ENV))

$(TOP_VIEWS_DIR)/tevel_ucm_%.lib $(TOP_VIEWS_DIR)/tevel_ucm_%.sdc: override FLOW_THREADS = $(TOP_THREADS)

$(TOP_VIEWS_DIR)/tevel_ucm_%.lib: $(TOP_VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/views.tcl,$(TOP_VIEWS_DIR)/views_$*.log,VIEW_CORNER=$* TOP_VIEW_SDC=$(LAYOUT_TOP_VIEW_SDC))

$(TOP_BLOCK_LEF): $(TOP_VIEWS_DIR)/tevel_ucm_SS.lib

$(TOP_VIEWS_DIR)/tevel_ucm_%.sdc: $(TOP_VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/handoff_sdc.tcl,$(TOP_VIEWS_DIR)/sdc_$*.log,HANDOFF_MODE=$*)

.PHONY: views-top
views-top: $(TOP_BLOCK_LIBS) $(TOP_BLOCK_LEF) $(TOP_BLOCK_SDC)

# Clock insertion and skew over both levels, after the tree and after routing
# $(call TOP_CLOCK_REPORT,DATABASE,CORNER,REPORT[,SPEF])
TOP_CLOCK_REPORT = $(FLOW_ENV) REPORT_DB=$(1) REPORT_CORNER=$(2) REPORT_FILE=$(3) $(if $(4),REPORT_SPEF=$(4)) \
	$(PNR) -no_init -exit -threads $(FLOW_THREADS) flow/top/clock_report.tcl > $(3:.rpt=.log) 2>&1 \
	|| { tail -n 20 $(3:.rpt=.log); exit 1; }

$(TOP_BUILD)/cts/clock_%.rpt: $(TOP_CTS) flow/top/clock_report.tcl
	$(call TOP_CLOCK_REPORT,$(TOP_CTS),$*,$@)

$(TOP_BUILD)/final/clock_%.rpt: $(TOP_FINAL) flow/top/clock_report.tcl
	$(call TOP_CLOCK_REPORT,$(TOP_FINAL),$*,$@,$(TOP_BUILD)/final/tevel_ucm.spef)

# Pictures
IMAGE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR)

$(BANK_BUILD)/ucm_bank_placed.png: $(BANK_PLACE) flow/image.tcl
	$(IMAGE_ENV) IMAGE_LEFS= IMAGE_DEF=$(BANK_BUILD)/place/ucm_bank.def IMAGE_PNG=$@ IMAGE_WIDTH=300 \
	  $(OPENROAD) -no_init -exit -threads 4 flow/image.tcl > $(BANK_BUILD)/image.log 2>&1

$(TOP_BUILD)/tevel_ucm_placed.png: $(TOP_PLACE) flow/image.tcl
	$(IMAGE_ENV) IMAGE_LEFS=$(BANK_LEF) IMAGE_DEF=$(TOP_BUILD)/place/tevel_ucm.def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
	  $(OPENROAD) -no_init -exit -threads 4 flow/image.tcl > $(TOP_BUILD)/image.log 2>&1

$(TOP_BUILD)/tevel_ucm_routed.png: $(TOP_FINAL) flow/image.tcl
	$(IMAGE_ENV) IMAGE_LEFS=$(BANK_LEF) IMAGE_DEF=$(TOP_BUILD)/final/tevel_ucm.def IMAGE_PNG=$@ IMAGE_WIDTH=600 \
	  $(OPENROAD) -no_init -exit -threads 4 flow/image.tcl > $(TOP_BUILD)/image.log 2>&1

.PHONY: floorplan-bank place-bank cts-bank views-bank floorplan-top gplace-top place-top cts-top groute-top route-top \
	final-top gds-top clock-report-top ci-flow layout-images

floorplan-bank: $(BANK_FLOORPLAN)
place-bank: $(BANK_PLACE)
cts-bank: $(BANK_CTS)
views-bank: $(BANK_LEF) $(BANK_LIBS)
floorplan-top: $(TOP_FLOORPLAN)
gplace-top: $(TOP_GPLACE)
place-top: $(TOP_PLACE)
cts-top: $(TOP_CTS)
groute-top: $(TOP_GROUTE)
route-top: $(TOP_ROUTE)
final-top: $(TOP_FINAL)
gds-top: $(TOP_GDS)
clock-report-top: $(foreach stage,cts final,$(foreach corner,SS TT FF,$(TOP_BUILD)/$(stage)/clock_$(corner).rpt))
layout-images: $(BANK_BUILD)/ucm_bank_placed.png $(TOP_BUILD)/tevel_ucm_placed.png

# CI: the tile's views, then the top through global placement
ci-flow: views-bank $(TOP_GPLACE)

# Outline of the top from the synthesized areas
.PHONY: layout-outline
layout-outline: $(BANK_BUILD)/synth/ucm_bank.v $(TOP_BUILD)/synth/tevel_ucm.v
	python3 flow/outline.py --top $(TOP_BUILD)/synth/summary.tsv --bank $(BANK_BUILD)/synth/summary.tsv --platform $(PLATFORM_DIR) \
	  --tcl flow/top/outline.tcl

# Pictures of the floorplan note, drawn from the final top's DEF. The DEF and
# the tile's abstract are read as they stand, so no layout stage runs here.
.PHONY: floorplan-pictures
floorplan-pictures: $(TOP_BUILD)/final/tevel_ucm.def flow/top/pictures.py
	$(PYTHON_EXE) flow/top/pictures.py --def $< --tile-lef $(BANK_LEF) --platform $(PLATFORM_DIR) \
	  --out doc/images > $(TOP_BUILD)/pictures.log 2>&1 || { tail -n 20 $(TOP_BUILD)/pictures.log; exit 1; }
	@cat $(TOP_BUILD)/pictures.log

# Cells of each level by class at every stage, and their buffers by origin,
# unit and net class (runs size-1 to size-4)
CELL_CLASS_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BANK_LEF)

.PHONY: cell-classes
cell-classes: $(TOP_FINAL) $(BANK_FINAL) scripts/cell_classes.py
	python3 scripts/cell_classes.py --level ucm_bank --build $(BANK_BUILD) --stages synth floorplan place cts groute final \
	  --lef $(CELL_CLASS_LEFS) --out $(BANK_BUILD)/cell_classes.txt
	python3 scripts/cell_classes.py --level tevel_ucm --build $(TOP_BUILD) --lef $(CELL_CLASS_LEFS) --out $(TOP_BUILD)/cell_classes.txt

# Crossbar slack at each domain tile, read from the final top
.PHONY: crossbar-timing
crossbar-timing: $(TOP_FINAL) flow/top/crossbar_timing.tcl
	$(FLOW_ENV) REPORT_FILE=$(TOP_BUILD)/final/crossbar.rpt $(PNR) -no_init -exit -threads $(FLOW_THREADS) \
	  flow/top/crossbar_timing.tcl > $(TOP_BUILD)/final/crossbar.log 2>&1 || { tail -n 20 $(TOP_BUILD)/final/crossbar.log; exit 1; }
	@cat $(TOP_BUILD)/final/crossbar.rpt
