# Release 2.0's top: a new layout of release 1.1's function, in release
# 1.2's outline and pins, with release 1.2's tile. Included by the Makefile
# after flow/xtalk.mk.

# Release 2.0's tile: an ECO on release 1.2's routed tile for the margin that
# the flat analysis sizes for the top's wires over the tile
T2_TILE_NETS        := eco/crosstalk/ucm_bank_2.nets
T2_TILE_HOLD_MARGIN := 20.2
T2_TILE_ECO         := build/ucm_bank_2
T2_TILE_FINAL       := $(T2_TILE_ECO)/final/ucm_bank.odb

$(T2_TILE_ECO)/inputs.sha256: $(XE_TILE_FINAL) FORCE
	$(call stamp,$(XE_TILE_BUILD)/inputs.sha256 $(XE_TILE_FINAL) $(T2_TILE_NETS) $(XE_SCRIPTS) constraints/ucm_bank_func.sdc \
	  constraints/ucm_bank_common.sdc /opt/signoff/sdc.tcl,xtalk eco tile 2.0 $(BANK_STAGE_RUN) $(XE_CLEARANCE) hold $(T2_TILE_HOLD_MARGIN))

$(T2_TILE_FINAL): $(T2_TILE_ECO)/inputs.sha256
	@rm -f $@
	$(call xtalk_eco,tile,$(T2_TILE_ECO),ucm_bank,$(XE_TILE_FINAL),constraints/ucm_bank_func.sdc,$(T2_TILE_NETS),$(BANK_THREADS),hold,XE_HOLD_MARGIN=$(T2_TILE_HOLD_MARGIN))

$(T2_TILE_ECO)/final/ucm_bank.gds: $(T2_TILE_FINAL) flow/bank/gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/bank/gds.py --def $(T2_TILE_ECO)/final/ucm_bank.def --top ucm_bank \
	  --technology $(filter %.lyt,$(BANK_GDS_INPUTS)) --lef $(filter %.lef,$(BANK_GDS_INPUTS)) \
	  --gds $(filter %.gds,$(BANK_GDS_INPUTS)) --allow-empty 'fakeram_*' --out $@ \
	  > $(T2_TILE_ECO)/final/gds.log 2>&1 || { tail -n 20 $(T2_TILE_ECO)/final/gds.log; exit 1; }

T2_TILE_LIBS := $(foreach corner,$(BANK_CORNERS),$(T2_TILE_ECO)/views/ucm_bank_$(corner).lib)

$(T2_TILE_ECO)/views/ucm_bank_%.lib: $(T2_TILE_FINAL) flow/bank/views.tcl $(LAYOUT_BANK_VIEW_SDC)
	@rm -f $@
	$(call run_stage,flow/bank/views.tcl,$(T2_TILE_ECO)/views/views_$*.log,BANK_BUILD=$(T2_TILE_ECO) VIEW_CORNER=$*)

$(T2_TILE_ECO)/views/ucm_bank.lef: $(T2_TILE_ECO)/views/ucm_bank_SS.lib

$(T2_TILE_ECO)/views/ucm_bank.gds: $(T2_TILE_ECO)/final/ucm_bank.gds
	cp $< $@

.PHONY: tile2 equiv-tile2
tile2: $(T2_TILE_FINAL) $(T2_TILE_ECO)/final/ucm_bank.gds $(T2_TILE_LIBS) $(T2_TILE_ECO)/views/ucm_bank.gds
equiv-tile2:
	$(MAKE) equiv-bank BANK_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v EQ_BANK=build/equiv/tile2

# Top
T2_BUILD        := build/tevel_ucm_2
T2_NETLIST      := $(ECO_SYNTH)/tevel_ucm.v
T2_TILE_BUILD   := $(T2_TILE_ECO)
T2_VIEWS        := $(T2_TILE_ECO)/views/ucm_bank.lef $(T2_TILE_LIBS)
T2_OPTIONS      := tools/layout_top2.tcl
REPEATER_PITCH  ?= 130
SETUP_MARGIN    ?= 50
COUPLING_MARGIN ?= 5
HOLD_MARGIN     ?= 10
CROSSBAR_PLACE  ?= none
T2_COMMON       := flow/common.tcl $(T2_OPTIONS) tools/layout_top.tcl
T2_ENV          = TOP_BUILD=$(T2_BUILD) BANK_BUILD=$(T2_TILE_BUILD) TOP_NETLIST=$(T2_NETLIST) \
	LAYOUT_OPTIONS=$(T2_OPTIONS) REPEATER_PITCH=$(REPEATER_PITCH) SETUP_MARGIN=$(SETUP_MARGIN) COUPLING_MARGIN=$(COUPLING_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) CROSSBAR_PLACE=$(CROSSBAR_PLACE) FINAL_FROM=coupling_again
T2_STAGE_RUN    = threads $(TOP_THREADS) $(T2_ENV) $(shell $(PNR) -version 2>&1 | head -1)

# Pins of release 1.2's final top, which the chip's integration holds
T2_PINS         := flow/top2/pins.tcl

.PHONY: top2-pins check-top2-pins
top2-pins: $(XE_TOP_FINAL)
	python3 scripts/pin_places.py --def $(XE_TOP_BUILD)/final/tevel_ucm.def --out $(T2_PINS)

check-top2-pins: $(XE_TOP_FINAL)
	@mkdir -p $(T2_BUILD)
	python3 scripts/pin_places.py --def $(XE_TOP_BUILD)/final/tevel_ucm.def --out $(T2_BUILD)/pins.tcl
	@tail -n +2 $(T2_BUILD)/pins.tcl > $(T2_BUILD)/pins.body
	@tail -n +2 $(T2_PINS) | cmp -s - $(T2_BUILD)/pins.body \
	  || { echo "$(T2_PINS) differs from release 1.2's final pins"; exit 1; }
	@echo "pins: $(T2_PINS) equals release 1.2's final pins"

# One stage: $(call top2_stage,NAME,SCRIPT,INPUTS)
define top2_stage
$(T2_BUILD)/$(1)/inputs.sha256: $(3) $(2) $(T2_COMMON) FORCE
	$$(call stamp,$(3) $(2) $(T2_COMMON),$(1) $$(T2_STAGE_RUN))

$(T2_BUILD)/$(1)/tevel_ucm.odb: override FLOW_THREADS = $(TOP_THREADS)
$(T2_BUILD)/$(1)/tevel_ucm.odb: $(T2_BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	$$(call run_stage,$(2),$(T2_BUILD)/$(1)/$(1).log,$(T2_ENV) $$(T2_PASS))
endef

$(eval $(call top2_stage,floorplan,flow/top2/floorplan.tcl,$(T2_NETLIST) $(LAYOUT_TOP_SDC) constraints/tevel_ucm_common.sdc \
  $(T2_VIEWS) flow/top/outline.tcl flow/top/die.tcl flow/top/grid.tcl scripts/scan_swap.tcl $(T2_PINS) flow/top2/regions.tcl))
$(eval $(call top2_stage,gplace,flow/top/gplace.tcl,$(T2_BUILD)/floorplan/tevel_ucm.odb $(T2_VIEWS) scripts/scan_stitch.tcl))
$(eval $(call top2_stage,place,flow/top2/place.tcl,$(T2_BUILD)/gplace/tevel_ucm.odb $(T2_VIEWS)))
$(eval $(call top2_stage,cts,flow/top/cts.tcl,$(T2_BUILD)/place/tevel_ucm.odb $(T2_VIEWS) scripts/scan_reorder.tcl))
$(eval $(call top2_stage,groute,flow/top2/groute.tcl,$(T2_BUILD)/cts/tevel_ucm.odb $(T2_VIEWS)))
$(eval $(call top2_stage,route,flow/top/route.tcl,$(T2_BUILD)/groute/tevel_ucm.odb $(T2_VIEWS)))
$(eval $(call top2_stage,coupling,flow/top2/repair.tcl,$(T2_BUILD)/route/tevel_ucm.odb $(T2_VIEWS)))
$(eval $(call top2_stage,plain,flow/top2/repair.tcl,$(T2_BUILD)/coupling/tevel_ucm.odb $(T2_VIEWS)))
$(eval $(call top2_stage,coupling_again,flow/top2/repair.tcl,$(T2_BUILD)/plain/tevel_ucm.odb $(T2_VIEWS)))
$(eval $(call top2_stage,final,flow/top/final.tcl,$(T2_BUILD)/coupling_again/tevel_ucm.odb $(T2_VIEWS)))

# The repair passes after routing, each reading the one before
$(T2_BUILD)/coupling/tevel_ucm.odb: T2_PASS = REPAIR_PASS=coupling REPAIR_FROM=route
$(T2_BUILD)/plain/tevel_ucm.odb: T2_PASS = REPAIR_PASS=plain REPAIR_FROM=coupling
$(T2_BUILD)/coupling_again/tevel_ucm.odb: T2_PASS = REPAIR_PASS=coupling_again REPAIR_FROM=plain

T2_FINAL := $(T2_BUILD)/final/tevel_ucm.odb

.PHONY: floorplan-top2 gplace-top2 place-top2 cts-top2 groute-top2 route-top2 repair-top2 layout-top2
floorplan-top2: $(T2_BUILD)/floorplan/tevel_ucm.odb
gplace-top2: $(T2_BUILD)/gplace/tevel_ucm.odb
place-top2: $(T2_BUILD)/place/tevel_ucm.odb
cts-top2: $(T2_BUILD)/cts/tevel_ucm.odb
groute-top2: $(T2_BUILD)/groute/tevel_ucm.odb
route-top2: $(T2_BUILD)/route/tevel_ucm.odb
repair-top2: $(T2_BUILD)/coupling_again/tevel_ucm.odb
layout-top2: $(T2_FINAL)

# Quick look with and without coupling at a stage: make estimate-top2 EST_STAGE=groute EST_CORNER=SS
EST_STAGE  ?= groute
EST_CORNER ?= SS
.PHONY: estimate-top2
estimate-top2:
	@mkdir -p $(T2_BUILD)/estimate
	$(FLOW_ENV) $(T2_ENV) XT_OPTIONS=tools/xtalk.tcl EST_STAGE=$(EST_STAGE) EST_CORNER=$(EST_CORNER) \
	  EST_DB=$(T2_BUILD)/$(EST_STAGE)/tevel_ucm.odb EST_SDC=constraints/tevel_ucm_func.sdc \
	  EST_OUT=$(T2_BUILD)/estimate/$(EST_STAGE)_$(EST_CORNER) \
	  $(PNR) -no_init -exit -threads 4 flow/top2/estimate.tcl > $(T2_BUILD)/estimate/$(EST_STAGE)_$(EST_CORNER).log 2>&1 \
	  || { tail -n 20 $(T2_BUILD)/estimate/$(EST_STAGE)_$(EST_CORNER).log; exit 1; }
	@grep '^estimate:' $(T2_BUILD)/estimate/$(EST_STAGE)_$(EST_CORNER).log

# GDS with the tile's own GDS
T2_GDS := $(T2_BUILD)/final/tevel_ucm.gds

$(T2_GDS): $(T2_FINAL) $(T2_TILE_ECO)/views/ucm_bank.gds flow/top/merge_gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(T2_BUILD)/final/tevel_ucm.def --platform $(PLATFORM_DIR) \
	  --lef $(T2_TILE_ECO)/views/ucm_bank.lef --gds $(T2_TILE_ECO)/views/ucm_bank.gds --out $@ \
	  > $(T2_BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(T2_BUILD)/final/merge_gds.log; exit 1; }

# Views of the block for the chip, each corner and mode a session of its own
T2_VIEWS_DIR  := $(T2_BUILD)/views
T2_BLOCK_LIBS := $(foreach corner,SS TT FF,$(T2_VIEWS_DIR)/tevel_ucm_$(corner).lib)
T2_BLOCK_SDC  := $(foreach mode,func shift,$(T2_VIEWS_DIR)/tevel_ucm_$(mode).sdc)

$(T2_VIEWS_DIR)/tevel_ucm_%.lib: $(T2_FINAL) flow/top/views.tcl $(LAYOUT_TOP_VIEW_SDC)
	@rm -f $@
	$(call run_stage,flow/top/views.tcl,$(T2_VIEWS_DIR)/views_$*.log,TOP_BUILD=$(T2_BUILD) BANK_BUILD=$(T2_TILE_BUILD) \
	  VIEW_CORNER=$* TOP_VIEW_SDC=$(LAYOUT_TOP_VIEW_SDC))

$(T2_VIEWS_DIR)/tevel_ucm.lef: $(T2_VIEWS_DIR)/tevel_ucm_SS.lib

$(T2_VIEWS_DIR)/tevel_ucm_%.sdc: $(T2_FINAL) flow/top/handoff_sdc.tcl
	@rm -f $@
	$(call run_stage,flow/top/handoff_sdc.tcl,$(T2_VIEWS_DIR)/sdc_$*.log,TOP_BUILD=$(T2_BUILD) BANK_BUILD=$(T2_TILE_BUILD) HANDOFF_MODE=$*)

# Equivalence with release 1.1's patched RTL: the final netlist, and in CI
# the placed one
# $(call top2_equiv,NAME,NETLIST)
define top2_equiv
build/equiv/$(1)/inputs.sha256: $(2) $(ECO_SYNTH)/tevel_ucm.v FORCE
	$$(call stamp,$(2) $$(ECO_TOP_RTL) $$(EQUIV_FILES) $$(EQUIV_JOB_tevel_ucm),$(1))

build/equiv/$(1)/passed: build/equiv/$(1)/inputs.sha256
	rm -f $$@
	$$(call prove,tevel_ucm,$(2),$$(ECO_SYNTH),build/equiv/$(1),$$(ECO_TOP_RTL))
	cp $$< $$@
endef

$(eval $(call top2_equiv,top2,$(T2_BUILD)/final/tevel_ucm.v))
$(eval $(call top2_equiv,top2_placed,$(T2_BUILD)/gplace/tevel_ucm.v))

.PHONY: gds-top2 views-top2 equiv-top2 equiv-top2-placed top2-checks
gds-top2: $(T2_GDS)
views-top2: $(T2_BLOCK_LIBS) $(T2_VIEWS_DIR)/tevel_ucm.lef $(T2_BLOCK_SDC)
equiv-top2: eco-source build/equiv/top2/passed
equiv-top2-placed: eco-source build/equiv/top2_placed/passed

# The own checks on release 2.0's layouts and the patched RTL
top2-checks: eco-source layout-top2
	$(MAKE) checks SCAN_TOP_NETLIST=$(T2_BUILD)/final/tevel_ucm.v SCAN_TOP_STITCH=$(T2_BUILD)/gplace/gplace.log \
	  SCAN_BANK_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v \
	  FLAT_TOP_NETLIST=$(T2_BUILD)/final/tevel_ucm.v FLAT_TOP_SPEF=$(T2_BUILD)/final/tevel_ucm.spef \
	  FLAT_TILE_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v FLAT_TILE_SPEF=$(T2_TILE_ECO)/final/ucm_bank.spef \
	  RESET_RTL_DIR=$(ECO_SRC)/rtl RESET_RTL="$(ECO_TOP_RTL)" CHECKS_BUILD=build/checks_top2 FLAT_BUILD=build/flat_top2 \
	  FLAT_OPTIONS="$(T2_FLAT_MARGINS)"
	@if $(MAKE) flat-timing FLAT_TOP_NETLIST=$(T2_BUILD)/final/tevel_ucm.v FLAT_TOP_SPEF=$(T2_BUILD)/final/tevel_ucm.spef \
	  FLAT_TILE_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v FLAT_TILE_SPEF=$(T2_TILE_ECO)/final/ucm_bank.spef \
	  FLAT_BUILD=build/flat_top2/bad/margin FLAT_OPTIONS="--modes func --corners FF --min-hold 100"; then \
	  echo "flat-timing-bad: a hold margin of 100 ps passed"; exit 1; \
	else echo "flat-timing-bad: a hold margin of 100 ps was caught"; fi

# Flat timing keeps release 1.1's margins (run eco1-3)
T2_FLAT_MARGINS := --min-setup 40.8 --min-hold 8.68

# Pictures of release 2.0's top for the floorplan note, drawn from its final
# DEF: the crossbar's routes, and the registers of the crossbar and of the
# placement regions' units
.PHONY: top2-pictures
top2-pictures: $(T2_FINAL) flow/top/pictures.py
	@mkdir -p $(T2_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/top/pictures.py --def $(T2_BUILD)/final/tevel_ucm.def \
	  --tile-lef $(T2_TILE_ECO)/views/ucm_bank.lef --platform $(PLATFORM_DIR) --out $(T2_BUILD)/pictures \
	  --units-name tevel_ucm_units.png > $(T2_BUILD)/pictures/pictures.log 2>&1 \
	  || { tail -n 20 $(T2_BUILD)/pictures/pictures.log; exit 1; }
	cp $(T2_BUILD)/pictures/tevel_ucm_crossbar.png doc/images/tevel_ucm_2_crossbar.png
	cp $(T2_BUILD)/pictures/tevel_ucm_units.png doc/images/tevel_ucm_2_units.png
	@grep -E '^(farthest|nearest|request registers|response registers|D[0-9])' $(T2_BUILD)/pictures/pictures.log
