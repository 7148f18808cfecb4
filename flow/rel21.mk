# Release 2.1: the tile's SRAM clocked through a gate (the patch in
# eco/sram_clock_gate/, applied to a copy after release 1.1's patch), a new
# layout of the tile in release 2.0's tile outline and pins, and release
# 2.0's top with the new tile's views. Included by the Makefile after
# flow/top2.mk. flow/bank/ and flow/common.tcl are release 1.0's and stay
# as they are; the stages that differ are in flow/bank21/.

# Patched copy
# Release 1.1's copy (flow/eco.mk) with the tile's patch on top. Its
# design.json is the top's; ucm_bank.json is the tile's, whose bench is the
# copy's top bench with power from R21_POWER_COPY, the busiest tile copy on
# the workload (run power-1).
R21_PATCH      := eco/sram_clock_gate/sram_clock_gate.patch
R21_SRC        := build/eco_sram_clock_gate/src
R21_POWER_COPY ?= dut.u_bank_d0
R21_TILE_FILES := ucm_clock_gate.sv ucm_sram.sv ucm_bank.sv
R21_TILE_RTL   := $(addprefix $(R21_SRC)/rtl/,$(R21_TILE_FILES))
R21_TOP_RTL     = $(addprefix $(R21_SRC)/,$(call bench_list,design.json,["files"]))

$(R21_SRC)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_SRC)/inputs.sha256 $(R21_PATCH) scripts/eco_design.py scripts/tile_design.py designs/ucm_bank.json,r21 source $(R21_POWER_COPY))

$(R21_SRC)/design.json: $(R21_SRC)/inputs.sha256
	rm -rf $(R21_SRC)/rtl $(R21_SRC)/tb $(R21_SRC)/model $(R21_SRC)/tests $(R21_SRC)/base.json $(R21_SRC)/ucm_bank.json
	mkdir -p $(R21_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/base.json $(R21_SRC)/
	patch -d $(R21_SRC) -p1 --no-backup-if-mismatch --quiet < $(R21_PATCH)
	python3 scripts/eco_design.py --design $(R21_SRC)/base.json --root $(R21_SRC) --out $@
	python3 scripts/tile_design.py --tile designs/ucm_bank.json --top $@ --root $(R21_SRC) \
	  --instance $(R21_POWER_COPY) --out $(R21_SRC)/ucm_bank.json

$(R21_SRC)/ucm_bank.json: $(R21_SRC)/design.json

# Release 2.0's tile on the same bench, for the power before the patch
# (run power-1): the tile's RTL of release 1.1's copy, which the patch of
# release 1.1 leaves as it is
R21_BEFORE := build/power_before
$(R21_BEFORE)/ucm_bank.json: $(ECO_SRC)/design.json scripts/tile_design.py designs/ucm_bank.json
	@mkdir -p $(@D)
	python3 scripts/tile_design.py --tile designs/ucm_bank.json --top $< --root $(ECO_SRC) \
	  --instance $(R21_POWER_COPY) --out $@

.PHONY: r21-source
r21-source: $(R21_SRC)/design.json $(R21_BEFORE)/ucm_bank.json

# Synthesis of the patched tile, as release 1.0's tile
R21_BUILD := build/ucm_bank_21
R21_SYNTH := $(R21_BUILD)/synth
R21_SYNTH_COMMAND = $(call synthesize,ucm_bank,$(firstword $(BANK_SDC)),$(R21_SYNTH),$(bank_synth_options),$(R21_TILE_RTL))

$(R21_SYNTH)/inputs.sha256: $(R21_SRC)/design.json FORCE
	$(call stamp,$(R21_TILE_RTL) $(BANK_SDC) /opt/signoff/sdc.tcl tools/synth.tcl,$(R21_SYNTH_COMMAND))

$(R21_SYNTH)/ucm_bank.v: $(R21_SYNTH)/inputs.sha256
	rm -rf $(call synth_scratch,$(R21_SYNTH))
	$(R21_SYNTH_COMMAND)
	cp $(BANK_SDC) $(R21_SYNTH)/
	@$(call synth_headline,$(R21_SYNTH)/synth.log)

.PHONY: synth-tile21
synth-tile21: $(R21_SYNTH)/ucm_bank.v

# Pins of release 2.0's final tile, which the top's wires reach
R21_PINS := flow/bank21/pins.tcl

.PHONY: tile21-pins check-tile21-pins
tile21-pins: $(T2_TILE_FINAL)
	python3 scripts/pin_places.py --def $(T2_TILE_ECO)/final/ucm_bank.def --target tile21-pins --out $(R21_PINS)

check-tile21-pins: $(T2_TILE_FINAL)
	@mkdir -p $(R21_BUILD)
	python3 scripts/pin_places.py --def $(T2_TILE_ECO)/final/ucm_bank.def --out $(R21_BUILD)/pins.tcl
	@tail -n +2 $(R21_BUILD)/pins.tcl > $(R21_BUILD)/pins.body
	@tail -n +2 $(R21_PINS) | cmp -s - $(R21_BUILD)/pins.body \
	  || { echo "$(R21_PINS) differs from release 2.0's final tile pins"; exit 1; }
	@echo "pins: $(R21_PINS) equals release 2.0's final tile pins"

# Layout stages of the tile
# Release 1.0's floorplan (outline, SRAM, rows, taps, grid, scan flops) runs
# in base/, and the pins stage puts every pin where release 2.0's tile has
# it. Placement, detailed routing and the views are release 1.0's scripts;
# the clock tree, global route, the repair passes after routing and the
# finish are release 2.1's.
R21_OPTIONS    := tools/layout_tile21.tcl
R21_SDC        := constraints/rel21/ucm_bank_flow.sdc
R21_COMMON     := flow/common.tcl flow/bank21/tile.tcl $(R21_OPTIONS) $(R21_SDC) $(BANK_SDC_FILES)
R21_ENV         = BANK_BUILD=$(R21_BUILD) BANK_NETLIST=$(R21_SYNTH)/ucm_bank.v BANK_SDC=$(R21_SDC) LAYOUT_OPTIONS=$(R21_OPTIONS) \
	T21_SETUP_MARGIN=$(T21_SETUP_MARGIN) T21_HOLD_MARGIN=$(T21_HOLD_MARGIN) T21_COUPLING_SETUP=$(T21_COUPLING_SETUP) \
	T21_COUPLING_HOLD=$(T21_COUPLING_HOLD) T21_COUPLING_FACTOR=$(T21_COUPLING_FACTOR)
R21_STAGE_RUN   = threads $(BANK_THREADS) $(R21_ENV) $(shell $(PNR) -version 2>&1 | head -1)

# Margins: plain repair keeps release 2.0's tile figures; the passes with
# coupling keep the margins that the flat analysis sizes for the top's
# wires over the tile (run xtalk-4): hold at every end, setup at the ports
T21_SETUP_MARGIN   ?= 20
T21_HOLD_MARGIN    ?= 10
T21_COUPLING_SETUP ?= 5
T21_COUPLING_HOLD  ?= 10.2
T21_COUPLING_FACTOR ?= 2.7

# $(call r21_stage,NAME,SCRIPT,INPUTS,OUTPUT_DIR)
define r21_stage
$(R21_BUILD)/$(4)/inputs.sha256: $(3) $(2) $(R21_COMMON) FORCE
	$$(call stamp,$(3) $(2) $(R21_COMMON),$(1) $$(R21_STAGE_RUN))

$(R21_BUILD)/$(4)/ucm_bank.odb: override FLOW_THREADS = $(BANK_THREADS)
$(R21_BUILD)/$(4)/ucm_bank.odb: $(R21_BUILD)/$(4)/inputs.sha256
	@rm -f $$@
	$$(call run_stage,$(2),$(R21_BUILD)/$(4)/$(1).log,$(R21_ENV) $$(R21_PASS))
endef

$(eval $(call r21_stage,floorplan,flow/bank/floorplan.tcl,$(R21_SYNTH)/ucm_bank.v scripts/scan_swap.tcl,base/floorplan))
$(eval $(call r21_stage,pins,flow/bank21/floorplan.tcl,$(R21_BUILD)/base/floorplan/ucm_bank.odb $(R21_PINS),floorplan))
$(eval $(call r21_stage,place,flow/bank/place.tcl,$(R21_BUILD)/floorplan/ucm_bank.odb scripts/scan_stitch.tcl,place))
$(eval $(call r21_stage,cts,flow/bank21/cts.tcl,$(R21_BUILD)/place/ucm_bank.odb,cts))
$(eval $(call r21_stage,groute,flow/bank21/groute.tcl,$(R21_BUILD)/cts/ucm_bank.odb,groute))
$(eval $(call r21_stage,droute,flow/bank/droute.tcl,$(R21_BUILD)/groute/ucm_bank.odb,droute))
$(eval $(call r21_stage,coupling,flow/bank21/repair.tcl,$(R21_BUILD)/droute/ucm_bank.odb,coupling))
$(eval $(call r21_stage,plain,flow/bank21/repair.tcl,$(R21_BUILD)/coupling/ucm_bank.odb,plain))
$(eval $(call r21_stage,coupling_again,flow/bank21/repair.tcl,$(R21_BUILD)/plain/ucm_bank.odb,coupling_again))
$(eval $(call r21_stage,final,flow/bank21/final.tcl,$(R21_BUILD)/coupling_again/ucm_bank.odb,final))

# The floorplan of release 1.0 runs with its build folder in base/
$(R21_BUILD)/base/floorplan/ucm_bank.odb: R21_PASS = BANK_BUILD=$(R21_BUILD)/base
$(R21_BUILD)/coupling/ucm_bank.odb: R21_PASS = REPAIR_PASS=coupling REPAIR_FROM=droute
$(R21_BUILD)/plain/ucm_bank.odb: R21_PASS = REPAIR_PASS=plain REPAIR_FROM=coupling
$(R21_BUILD)/coupling_again/ucm_bank.odb: R21_PASS = REPAIR_PASS=coupling_again REPAIR_FROM=plain

R21_FINAL := $(R21_BUILD)/final/ucm_bank.odb

$(R21_BUILD)/final/ucm_bank.gds: $(R21_FINAL) flow/bank/gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/bank/gds.py --def $(R21_BUILD)/final/ucm_bank.def --top ucm_bank \
	  --technology $(filter %.lyt,$(BANK_GDS_INPUTS)) --lef $(filter %.lef,$(BANK_GDS_INPUTS)) \
	  --gds $(filter %.gds,$(BANK_GDS_INPUTS)) --allow-empty 'fakeram_*' --out $@ \
	  > $(R21_BUILD)/final/gds.log 2>&1 || { tail -n 20 $(R21_BUILD)/final/gds.log; exit 1; }

R21_LIBS := $(foreach corner,$(BANK_CORNERS),$(R21_BUILD)/views/ucm_bank_$(corner).lib)

$(R21_BUILD)/views/ucm_bank_%.lib: $(R21_FINAL) flow/bank/views.tcl $(LAYOUT_BANK_VIEW_SDC)
	@rm -f $@
	$(call run_stage,flow/bank/views.tcl,$(R21_BUILD)/views/views_$*.log,BANK_BUILD=$(R21_BUILD) VIEW_CORNER=$*)

$(R21_BUILD)/views/ucm_bank.lef: $(R21_BUILD)/views/ucm_bank_SS.lib

$(R21_BUILD)/views/ucm_bank.gds: $(R21_BUILD)/final/ucm_bank.gds
	cp $< $@

.PHONY: floorplan-tile21 place-tile21 cts-tile21 groute-tile21 droute-tile21 layout-tile21 tile21 gplace-tile21
floorplan-tile21: $(R21_BUILD)/floorplan/ucm_bank.odb
place-tile21: $(R21_BUILD)/place/ucm_bank.odb
gplace-tile21: place-tile21
cts-tile21: $(R21_BUILD)/cts/ucm_bank.odb
groute-tile21: $(R21_BUILD)/groute/ucm_bank.odb
droute-tile21: $(R21_BUILD)/droute/ucm_bank.odb
layout-tile21: $(R21_FINAL)
tile21: $(R21_FINAL) $(R21_BUILD)/final/ucm_bank.gds $(R21_LIBS) $(R21_BUILD)/views/ucm_bank.gds

# Equivalence of the tile's netlists with the patched tile RTL, scan held
# off: the final one, and in CI the placed one
# $(call r21_equiv,NAME,NETLIST)
define r21_equiv
build/equiv/$(1)/inputs.sha256: $(2) $(R21_SYNTH)/ucm_bank.v FORCE
	$$(call stamp,$(2) $(R21_TILE_RTL) $(EQUIV_FILES) $(EQUIV_JOB_ucm_bank),$(1))

build/equiv/$(1)/passed: build/equiv/$(1)/inputs.sha256
	rm -f $$@
	$$(call prove,ucm_bank,$(2),$(R21_SYNTH),build/equiv/$(1),$(R21_TILE_RTL))
	cp $$< $$@
endef

$(eval $(call r21_equiv,tile21,$(R21_BUILD)/final/ucm_bank.v))
$(eval $(call r21_equiv,tile21_placed,$(R21_BUILD)/place/ucm_bank.v))

.PHONY: equiv-tile21 equiv-tile21-placed
equiv-tile21: build/equiv/tile21/passed
equiv-tile21-placed: build/equiv/tile21_placed/passed

# The SRAM's clock and the hold cells at its inputs in release 2.0's tile
# and in release 2.1's, from their final databases
.PHONY: tile21-clock-report
tile21-clock-report: $(R21_FINAL) $(T2_TILE_FINAL)
	$(call run_stage,flow/bank21/sram_clock.tcl,$(R21_BUILD)/clock/release_2.0.log,CLOCK_BUILD=$(T2_TILE_ECO) CLOCK_REPORT=$(R21_BUILD)/clock/release_2.0.rpt)
	$(call run_stage,flow/bank21/sram_clock.tcl,$(R21_BUILD)/clock/release_2.1.log,CLOCK_BUILD=$(R21_BUILD) CLOCK_REPORT=$(R21_BUILD)/clock/release_2.1.rpt)
	@cat $(R21_BUILD)/clock/release_2.0.rpt $(R21_BUILD)/clock/release_2.1.rpt
