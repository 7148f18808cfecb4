# Crosstalk ECO of release 1.2, on the routed databases of release 1.1:
# first the tile, whose new views then feed the top's. Included by the
# Makefile after flow/eco.mk.
#
# Each level's ECO reads the committed list of treated nets in
# eco/crosstalk/ (written by scripts/xtalk_nets.py from an analysis run, or
# by hand with a reason for each net) and runs flow/xtalk_eco.tcl in three
# phases: repair with new cells and every other net held, a route of the
# changed nets with every other net held as special wiring, and the finish
# from the spliced DEF. build/ucm_bank_xtalk and build/tevel_ucm_xtalk then
# hold what build/ucm_bank and build/eco_$(ECO) hold.

XE_OPTIONS      := tools/xtalk.tcl
XE_CLEARANCE    ?= 0.2
XE_TILE_BUILD   := build/ucm_bank_xtalk
XE_TOP_BUILD    := build/tevel_ucm_xtalk
XE_TILE_NETS    := eco/crosstalk/ucm_bank.nets
XE_TOP_NETS     := eco/crosstalk/tevel_ucm.nets
XE_SCRIPTS      := flow/xtalk_eco.tcl flow/common.tcl $(XE_OPTIONS) scripts/splice_nets.py

# $(call xtalk_eco,LEVEL,BUILD,DESIGN,START,SDC,NETS,THREADS,REPAIR,EXTRA_ENV)
# The three phases of one level's ECO, each logged in BUILD. REPAIR names
# the sides that repair mends on the treated nets: the tile's setup and
# hold, the top's hold (its setup misses stay open, signoff/pending).
define xtalk_eco
	rm -rf $(2)/repair $(2)/route $(2)/final $(2)/spliced.def
	$(FLOW_ENV) XE_PHASE=repair XE_LEVEL=$(1) XE_OUT=$(2)/repair XE_OPTIONS=$(XE_OPTIONS) XE_START=$(4) \
	  XE_SDC=$(5) XE_NETS=$(6) XE_REPAIR="$(8)" $(9) $(PNR) -no_init -exit -threads $(7) flow/xtalk_eco.tcl > $(2)/repair.log 2>&1 \
	  || { tail -n 20 $(2)/repair.log; exit 1; }
	$(FLOW_ENV) XE_PHASE=route XE_LEVEL=$(1) XE_OUT=$(2)/route XE_OPTIONS=$(XE_OPTIONS) XE_DEF=$(2)/repair/$(3).def \
	  XE_CHANGED=$(2)/repair/changed_nets.txt XE_ADDED=$(2)/repair/added_cells.txt XE_CLEARANCE=$(XE_CLEARANCE) \
	  XE_NETS=$(6) XE_REPAIR="$(8)" $(9) $(PNR) -no_init -exit -threads $(7) flow/xtalk_eco.tcl > $(2)/route.log 2>&1 \
	  || { tail -n 20 $(2)/route.log; exit 1; }
	python3 scripts/splice_nets.py --into $(2)/repair/$(3).def --from $(2)/route/$(3).def \
	  --nets $(2)/route/routed_nets.txt --out $(2)/spliced.def
	$(FLOW_ENV) XE_PHASE=finish XE_LEVEL=$(1) XE_OUT=$(2)/final XE_OPTIONS=$(XE_OPTIONS) XE_DEF=$(2)/spliced.def \
	  XE_SDC=$(5) XE_REPAIR="$(8)" $(9) $(PNR) -no_init -exit -threads $(7) flow/xtalk_eco.tcl > $(2)/finish.log 2>&1 \
	  || { tail -n 20 $(2)/finish.log; exit 1; }
	@grep -h '^eco:' $(2)/repair.log $(2)/route.log
	@grep -h "^timing:" $(2)/finish.log
endef

# Tile
XE_TILE_FINAL := $(XE_TILE_BUILD)/final/ucm_bank.odb

$(XE_TILE_BUILD)/inputs.sha256: $(BANK_FINAL) FORCE
	$(call stamp,$(BANK_BUILD)/final/inputs.sha256 $(XE_TILE_NETS) $(XE_SCRIPTS) constraints/ucm_bank_func.sdc \
	  constraints/ucm_bank_common.sdc /opt/signoff/sdc.tcl,xtalk eco tile $(BANK_STAGE_RUN) $(XE_CLEARANCE) setup hold)

$(XE_TILE_FINAL): $(XE_TILE_BUILD)/inputs.sha256
	@rm -f $@
	$(call xtalk_eco,tile,$(XE_TILE_BUILD),ucm_bank,$(BANK_FINAL),constraints/ucm_bank_func.sdc,$(XE_TILE_NETS),$(BANK_THREADS),setup hold)

$(XE_TILE_BUILD)/final/ucm_bank.gds: $(XE_TILE_FINAL) flow/bank/gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/bank/gds.py --def $(XE_TILE_BUILD)/final/ucm_bank.def --top ucm_bank \
	  --technology $(filter %.lyt,$(BANK_GDS_INPUTS)) --lef $(filter %.lef,$(BANK_GDS_INPUTS)) \
	  --gds $(filter %.gds,$(BANK_GDS_INPUTS)) --allow-empty 'fakeram_*' --out $@ \
	  > $(XE_TILE_BUILD)/final/gds.log 2>&1 || { tail -n 20 $(XE_TILE_BUILD)/final/gds.log; exit 1; }

# The tile's views for the top, as the release's
XE_TILE_LIBS := $(foreach corner,$(BANK_CORNERS),$(XE_TILE_BUILD)/views/ucm_bank_$(corner).lib)

$(XE_TILE_BUILD)/views/ucm_bank_%.lib: $(XE_TILE_FINAL) flow/bank/views.tcl $(LAYOUT_BANK_VIEW_SDC)
	@rm -f $@
	$(call run_stage,flow/bank/views.tcl,$(XE_TILE_BUILD)/views/views_$*.log,BANK_BUILD=$(XE_TILE_BUILD) VIEW_CORNER=$*)

$(XE_TILE_BUILD)/views/ucm_bank.lef: $(XE_TILE_BUILD)/views/ucm_bank_SS.lib

$(XE_TILE_BUILD)/views/ucm_bank.gds: $(XE_TILE_BUILD)/final/ucm_bank.gds
	cp $< $@

# Top, with the tile's new views
XE_TOP_FINAL := $(XE_TOP_BUILD)/final/tevel_ucm.odb
XE_TOP_VIEWS_IN := $(XE_TILE_BUILD)/views/ucm_bank.lef $(XE_TILE_LIBS)

$(XE_TOP_BUILD)/inputs.sha256: $(ECO_FINAL) $(XE_TOP_VIEWS_IN) FORCE
	$(call stamp,$(ECO_BUILD)/final/inputs.sha256 $(XE_TOP_VIEWS_IN) $(XE_TOP_NETS) $(XE_SCRIPTS) \
	  constraints/tevel_ucm_func.sdc constraints/tevel_ucm_common.sdc /opt/signoff/sdc.tcl,xtalk eco top $(TOP_STAGE_ENV) $(XE_CLEARANCE) hold)

$(XE_TOP_FINAL): $(XE_TOP_BUILD)/inputs.sha256
	@rm -f $@
	$(call xtalk_eco,top,$(XE_TOP_BUILD),tevel_ucm,$(ECO_FINAL),constraints/tevel_ucm_func.sdc,$(XE_TOP_NETS),$(TOP_THREADS),hold,XE_TILE_VIEWS=$(XE_TILE_BUILD)/views)

$(XE_TOP_BUILD)/final/tevel_ucm.gds: $(XE_TOP_FINAL) $(XE_TILE_BUILD)/views/ucm_bank.gds flow/top/merge_gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(XE_TOP_BUILD)/final/tevel_ucm.def --platform $(PLATFORM_DIR) \
	  --lef $(XE_TILE_BUILD)/views/ucm_bank.lef --gds $(XE_TILE_BUILD)/views/ucm_bank.gds --out $@ \
	  > $(XE_TOP_BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(XE_TOP_BUILD)/final/merge_gds.log; exit 1; }

# Views of the block after the ECO, as for the release
XE_VIEWS_DIR := $(XE_TOP_BUILD)/views
XE_BLOCK_LIBS := $(foreach corner,SS TT FF,$(XE_VIEWS_DIR)/tevel_ucm_$(corner).lib)
XE_BLOCK_SDC := $(foreach mode,func shift,$(XE_VIEWS_DIR)/tevel_ucm_$(mode).sdc)

$(XE_VIEWS_DIR)/tevel_ucm_%.lib: $(XE_TOP_FINAL) flow/top/views.tcl $(LAYOUT_TOP_VIEW_SDC)
	@rm -f $@
	$(call run_stage,flow/top/views.tcl,$(XE_VIEWS_DIR)/views_$*.log,TOP_BUILD=$(XE_TOP_BUILD) BANK_BUILD=$(XE_TILE_BUILD) \
	  VIEW_CORNER=$* TOP_VIEW_SDC=$(LAYOUT_TOP_VIEW_SDC))

$(XE_VIEWS_DIR)/tevel_ucm.lef: $(XE_VIEWS_DIR)/tevel_ucm_SS.lib

$(XE_VIEWS_DIR)/tevel_ucm_%.sdc: $(XE_TOP_FINAL) flow/top/handoff_sdc.tcl
	@rm -f $@
	$(call run_stage,flow/top/handoff_sdc.tcl,$(XE_VIEWS_DIR)/sdc_$*.log,TOP_BUILD=$(XE_TOP_BUILD) BANK_BUILD=$(XE_TILE_BUILD) HANDOFF_MODE=$*)

# Equivalence of the top's netlist with release 1.1's patched RTL, and of
# the tile's with its RTL
XE_EQUIV := build/equiv/xtalk_top

$(XE_EQUIV)/inputs.sha256: $(XE_TOP_FINAL) $(ECO_SYNTH)/tevel_ucm.v FORCE
	$(call stamp,$(XE_TOP_BUILD)/final/tevel_ucm.v $(ECO_TOP_RTL) $(EQUIV_FILES) $(EQUIV_JOB_tevel_ucm),xtalk)

$(XE_EQUIV)/passed: $(XE_EQUIV)/inputs.sha256
	rm -f $@
	$(call prove,tevel_ucm,$(XE_TOP_BUILD)/final/tevel_ucm.v,$(ECO_SYNTH),$(XE_EQUIV),$(ECO_TOP_RTL))
	cp $< $@

.PHONY: xtalk-eco-tile xtalk-eco-top xtalk-eco xtalk-views xtalk-equiv xtalk-equiv-tile
xtalk-eco-tile: $(XE_TILE_FINAL) $(XE_TILE_BUILD)/final/ucm_bank.gds $(XE_TILE_LIBS) $(XE_TILE_BUILD)/views/ucm_bank.gds
xtalk-eco-top: $(XE_TOP_FINAL) $(XE_TOP_BUILD)/final/tevel_ucm.gds
xtalk-eco: xtalk-eco-tile xtalk-eco-top
xtalk-views: $(XE_BLOCK_LIBS) $(XE_VIEWS_DIR)/tevel_ucm.lef $(XE_BLOCK_SDC)
xtalk-equiv: $(XE_EQUIV)/passed
xtalk-equiv-tile:
	$(MAKE) equiv-bank BANK_NETLIST=$(XE_TILE_BUILD)/final/ucm_bank.v EQ_BANK=build/equiv/xtalk_tile

# Pictures of the cells that each level's ECO added, for its run records
.PHONY: xtalk-pictures
xtalk-pictures: $(XE_TILE_FINAL) $(XE_TOP_FINAL) flow/bank/eco_picture.py flow/top/pictures.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/bank/eco_picture.py --def $(XE_TILE_BUILD)/final/ucm_bank.def \
	  --eco-start $(BANK_BUILD)/final/ucm_bank.def --platform $(PLATFORM_DIR) --out doc/images/ucm_bank_xtalk.png
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/top/pictures.py --def $(XE_TOP_BUILD)/final/tevel_ucm.def \
	  --eco-start $(ECO_BUILD)/final/tevel_ucm.def --eco-name tevel_ucm_xtalk.png --tile-lef $(XE_TILE_BUILD)/views/ucm_bank.lef \
	  --platform $(PLATFORM_DIR) --out doc/images --width 800
