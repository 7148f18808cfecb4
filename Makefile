# tevel-ucm build: synthesis, equivalence and lint; the layout stages come from flow/flow.mk

include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/xtalk.mk
-include flow/top2.mk
-include flow/budget.mk
-include flow/xtalk_flat.mk
-include flow/rel21.mk
-include flow/top21.mk
-include flow/top22.mk
-include flow/power.mk
-include checks.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# Sources
PACKAGE := $(wildcard rtl/ucm_pkg.sv)
BANK_RTL := rtl/ucm_clock_gate.sv rtl/ucm_sram.sv rtl/ucm_bank.sv
TOP_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
LANES ?= $(or $(shell sed -n 's/.*parameter[^=]*\<LANES\> *= *\([0-9]*\).*/\1/p' $(PACKAGE) /dev/null | head -1),unknown)

# The netlist that CI proves equal to the RTL; the layout replaces it with its own
CI_NETLIST ?= build/tevel_ucm/synth/tevel_ucm.v
BANK_NETLIST ?= build/ucm_bank/synth/ucm_bank.v

# A stage's stamp holds the sha256 of its inputs and its command, and is
# rewritten only when they change, so dates alone never redo a stage.
# $(call stamp,FILES,COMMAND)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)' '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis of the bank tile
BANK_SYNTH := build/ucm_bank/synth
BANK_SDC := constraints/ucm_bank_func.sdc constraints/ucm_bank_common.sdc
BANK_SYNTH_COMMAND = $(call synthesize,ucm_bank,$(firstword $(BANK_SDC)),$(BANK_SYNTH),$(bank_synth_options),$(BANK_RTL))

$(BANK_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(BANK_RTL) $(BANK_SDC) /opt/signoff/sdc.tcl tools/synth.tcl,$(BANK_SYNTH_COMMAND))

$(BANK_SYNTH)/ucm_bank.v: $(BANK_SYNTH)/inputs.sha256
	rm -rf $(call synth_scratch,$(BANK_SYNTH))
	$(BANK_SYNTH_COMMAND)
	cp $(BANK_SDC) $(BANK_SYNTH)/
	@$(call synth_headline,$(BANK_SYNTH)/synth.log)

# Synthesis of the top, each tile a black box
TOP_SYNTH := build/tevel_ucm/synth
TOP_SDC := constraints/tevel_ucm_func.sdc constraints/tevel_ucm_common.sdc
TOP_SYNTH_COMMAND = $(call synthesize,tevel_ucm,$(firstword $(TOP_SDC)),$(TOP_SYNTH),$(top_synth_options),$(TOP_RTL))

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_BANK_LIB) $(SYNTH_BANK_LEF) /opt/signoff/sdc.tcl tools/synth.tcl,$(TOP_SYNTH_COMMAND))

$(TOP_SYNTH)/tevel_ucm.v: $(TOP_SYNTH)/inputs.sha256
	rm -rf $(call synth_scratch,$(TOP_SYNTH))
	$(TOP_SYNTH_COMMAND)
	cp $(TOP_SDC) $(TOP_SYNTH)/
	@$(call synth_headline,$(TOP_SYNTH)/synth.log)

.PHONY: synth synth-bank synth-top synth-record
synth-bank: $(BANK_SYNTH)/ucm_bank.v
synth-top: $(TOP_SYNTH)/tevel_ucm.v
synth: synth-bank synth-top

# Adds this synthesis to runs/synth.csv under RUN
RUN ?= synth-1
synth-record: synth
	$(call synth_table,$(RUN),$(LANES),$(TOP_SYNTH) $(BANK_SYNTH))

# Equivalence of the last netlists with the RTL
EQ_BANK := build/equiv/ucm_bank
EQ_TOP := build/equiv/tevel_ucm

$(EQ_BANK)/inputs.sha256: $(BANK_NETLIST) $(BANK_SYNTH)/ucm_bank.v FORCE
	$(call stamp,$(BANK_NETLIST) $(BANK_RTL) $(EQUIV_FILES) $(EQUIV_JOB_ucm_bank),bank)

$(EQ_BANK)/passed: $(EQ_BANK)/inputs.sha256
	rm -f $@
	$(call prove,ucm_bank,$(BANK_NETLIST),$(BANK_SYNTH),$(EQ_BANK),$(BANK_RTL))
	cp $< $@

$(EQ_TOP)/inputs.sha256: $(CI_NETLIST) $(TOP_SYNTH)/tevel_ucm.v FORCE
	$(call stamp,$(CI_NETLIST) $(TOP_RTL) $(EQUIV_FILES) $(EQUIV_JOB_tevel_ucm),top)

$(EQ_TOP)/passed: $(EQ_TOP)/inputs.sha256
	rm -f $@
	$(call prove,tevel_ucm,$(CI_NETLIST),$(TOP_SYNTH),$(EQ_TOP),$(TOP_RTL))
	cp $< $@

.PHONY: equiv equiv-bank
equiv: $(EQ_TOP)/passed
equiv-bank: $(EQ_BANK)/passed

# Lint
.PHONY: lint
$(lint_stubs): tools/tools.mk
	@mkdir -p $(@D)
	printf '%s\n' "$$lint_stub_text" > $@

lint: $(lint_stubs)
	$(call lint,ucm_bank,$(BANK_RTL))
	$(call lint,tevel_ucm,$(TOP_RTL))

# Early sign-off of the constraints on a synthesized netlist
.PHONY: early-bank early-top
early-bank: $(BANK_SYNTH)/ucm_bank.v
	signoff run signoff/ucm_bank.toml --early $< --out build/signoff_early_bank

early-top: $(TOP_SYNTH)/tevel_ucm.v
	signoff run signoff/tevel_ucm.toml --early $< --out build/signoff_early_top

.PHONY: clean
clean::
	rm -rf $(BANK_SYNTH) $(TOP_SYNTH) build/equiv build/lint build/signoff_early_bank build/signoff_early_top

# The landing check that CI runs (see README)
.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# Hand-off views of both levels: GDS, netlists, parasitics, LEF, Liberty, SDC
.PHONY: handoff handoff-1.0 handoff-1.1 handoff-1.2 handoff-2.0 handoff-2.1 signoff signoff-1.0 signoff-1.1 signoff-1.2 \
	signoff-2.0 signoff-2.1 eco-checks xtalk-checks
handoff-1.0: layout-bank gds-top views-top
	python3 scripts/handoff.py

# Release 2.1: release 2.0's top with the tile whose SRAM is clocked
# through a gate (flow/rel21.mk, flow/top21.mk)
handoff-2.1: handoff-2.0 tile21 layout-top21 gds-top21 views-top21
	python3 scripts/handoff.py --top-build $(T21_BUILD) --tile-build $(R21_BUILD) \
	  --scan-netlist $(T21_BUILD)/final/tevel_ucm.v --out build/handoff-2.1

# Release 2.2: release 2.0's top after the ECO of flow/top22.mk, with
# release 2.0's tile
handoff: handoff-2.0 layout-top22 gds-top22 views-top22
	python3 scripts/handoff.py --top-build $(T22_BUILD) --tile-build $(T2_TILE_ECO) \
	  --scan-netlist $(T22_BUILD)/final/tevel_ucm.v --sdc-dir $(R22_SDC_DIR)

# Release 2.0: the top laid out again (flow/top2.mk) in release 1.2's
# outline and pins, with release 1.2's tile after its own ECO
handoff-2.0: layout-bank eco-layout xtalk-eco tile2 layout-top2 gds-top2 views-top2
	python3 scripts/handoff.py --top-build $(T2_BUILD) --tile-build $(T2_TILE_ECO) \
	  --scan-netlist $(T2_BUILD)/final/tevel_ucm.v --out build/handoff-2.0

# Release 1.2: both levels after the crosstalk ECO (flow/xtalk.mk), on
# release 1.1's top and tile
handoff-1.2: layout-bank eco-layout xtalk-eco xtalk-views
	python3 scripts/handoff.py --top-build $(XE_TOP_BUILD) --tile-build $(XE_TILE_BUILD) \
	  --scan-netlist $(XE_TOP_BUILD)/final/tevel_ucm.v --out build/handoff-1.2

# Release 1.1: the top after the ECO in eco/$(ECO)
handoff-1.1: layout-bank eco-layout eco-views
	python3 scripts/handoff.py --top-build $(ECO_BUILD) --scan-netlist $(ECO_BUILD)/final/tevel_ucm.v --out build/handoff-1.1

# The own checks on the ECO's layout and the patched RTL
eco-checks: eco-source eco-layout
	$(MAKE) checks SCAN_TOP_NETLIST=$(ECO_BUILD)/final/tevel_ucm.v SCAN_TOP_STITCH=$(ECO_BUILD)/final/eco.log \
	  FLAT_TOP_NETLIST=$(ECO_BUILD)/final/tevel_ucm.v FLAT_TOP_SPEF=$(ECO_BUILD)/final/tevel_ucm.spef \
	  RESET_RTL_DIR=$(ECO_SRC)/rtl RESET_RTL="$(ECO_TOP_RTL)" CHECKS_BUILD=build/checks_eco FLAT_BUILD=build/flat_eco

# The own checks on release 1.2's layouts; the chains keep release 1.1's
# order, which its ECO stage reports
xtalk-checks: eco-source xtalk-eco
	$(MAKE) checks SCAN_TOP_NETLIST=$(XE_TOP_BUILD)/final/tevel_ucm.v SCAN_TOP_STITCH=$(ECO_BUILD)/final/eco.log \
	  SCAN_BANK_NETLIST=$(XE_TILE_BUILD)/final/ucm_bank.v \
	  FLAT_TOP_NETLIST=$(XE_TOP_BUILD)/final/tevel_ucm.v FLAT_TOP_SPEF=$(XE_TOP_BUILD)/final/tevel_ucm.spef \
	  FLAT_TILE_NETLIST=$(XE_TILE_BUILD)/final/ucm_bank.v FLAT_TILE_SPEF=$(XE_TILE_BUILD)/final/ucm_bank.spef \
	  RESET_RTL_DIR=$(ECO_SRC)/rtl RESET_RTL="$(ECO_TOP_RTL)" CHECKS_BUILD=build/checks_xtalk FLAT_BUILD=build/flat_xtalk

# Release 1.2 from the RTL to GDS: the ECO of release 1.1 on the top, the
# crosstalk ECO on the tile and the top, then sign-off of both levels' last
# configurations, the own checks and the crosstalk analysis of both final
# layouts under those configurations' names
signoff-1.2: handoff-1.2 xtalk-equiv xtalk-equiv-tile xtalk-checks
	signoff run signoff/ucm_bank_eco2.toml -j 4 --record --out build/signoff/ucm_bank_eco2
	signoff run signoff/tevel_ucm_eco2.toml -j 8 --record --out build/signoff/tevel_ucm_eco2
	python3 scripts/check_floorplan.py tile --def $(XE_TILE_BUILD)/final/ucm_bank.def
	python3 scripts/check_floorplan.py top --def $(XE_TOP_BUILD)/final/tevel_ucm.def
	python3 scripts/check_outline.py
	python3 scripts/check_vt_mix.py --top $(ECO_SYNTH)/tevel_ucm.v
	python3 scripts/check_vt_mix.py --top $(XE_TOP_BUILD)/final/tevel_ucm.v --tile $(XE_TILE_BUILD)/final/ucm_bank.v
	python3 scripts/check_ir_share.py --tile build/signoff/ucm_bank_eco2/report.json --top build/signoff/tevel_ucm_eco2/report.json
	python3 scripts/def_net_diff.py $(BANK_BUILD)/final/ucm_bank.def $(XE_TILE_BUILD)/final/ucm_bank.def --clocks-held \
	  --list $(XE_TILE_BUILD)/changed_nets.txt
	python3 scripts/def_net_diff.py $(ECO_BUILD)/final/tevel_ucm.def $(XE_TOP_BUILD)/final/tevel_ucm.def --clocks-held \
	  --module u_probe_xbar --list $(XE_TOP_BUILD)/changed_nets.txt
	$(MAKE) xtalk XTALK_TILE_NAME=ucm_bank_eco2 XTALK_TILE_DB=$(XE_TILE_FINAL) \
	  XTALK_TILE_DEF=$(XE_TILE_BUILD)/final/ucm_bank.def XTALK_TILE_SIGNOFF=build/signoff/ucm_bank_eco2 \
	  XTALK_TOP_NAME=tevel_ucm_eco2 XTALK_TOP_DB=$(XE_TOP_FINAL) XTALK_TOP_DEF=$(XE_TOP_BUILD)/final/tevel_ucm.def \
	  XTALK_TOP_SIGNOFF=build/signoff/tevel_ucm_eco2 XTALK_TOP_VIEWS=$(XE_TILE_BUILD)/views

# Release 2.1 from the RTL to GDS, not yet signed off. Releases 1.0 to 2.0 are rebuilt on the
# way and checked against their recorded final DEFs, since release 2.0's
# final top is release 2.1's frozen start and its final tile the start of
# the new tile's pins. Then sign-off of the new tile and of the top with its
# views, the own checks, the crosstalk analysis of each level and of the
# flat layout, and the power tables, under the configurations' names.
signoff-2.1: handoff-2.1 check-top2-pins check-tile21-pins equiv-top21 equiv-tile21 top21-checks
	echo "$(RELEASE_1_2_TILE_DEF)  $(XE_TILE_BUILD)/final/ucm_bank.def" | sha256sum -c
	echo "$(RELEASE_1_2_TOP_DEF)  $(XE_TOP_BUILD)/final/tevel_ucm.def" | sha256sum -c
	echo "$(RELEASE_2_0_TILE_DEF)  $(T2_TILE_ECO)/final/ucm_bank.def" | sha256sum -c
	echo "$(RELEASE_2_0_TOP_DEF)  $(T2_BUILD)/final/tevel_ucm.def" | sha256sum -c
	python3 scripts/check_floorplan.py tile --def $(R21_BUILD)/final/ucm_bank.def
	python3 scripts/check_floorplan.py top --def $(T2_BUILD)/place/tevel_ucm.def --lef $(R21_BUILD)/views/ucm_bank.lef \
	  --tile-def $(R21_BUILD)/final/ucm_bank.def
	python3 scripts/check_outline.py
	python3 scripts/check_vt_mix.py --top $(ECO_SYNTH)/tevel_ucm.v
	python3 scripts/check_vt_mix.py --top $(T21_BUILD)/final/tevel_ucm.v --tile $(R21_BUILD)/final/ucm_bank.v
	signoff run signoff/ucm_bank_21.toml -j 4 --record --out build/signoff/ucm_bank_21
	signoff run signoff/tevel_ucm_21.toml -j 8 --record --out build/signoff/tevel_ucm_21
	python3 scripts/check_ir_share.py --tile build/signoff/ucm_bank_21/report.json --top build/signoff/tevel_ucm_21/report.json
	$(MAKE) xtalk-tile XTALK_BUILD=$(R21_XTALK) XTALK_SDC_DIR=constraints/rel21 XTALK_TILE_NAME=ucm_bank_21 \
	  XTALK_TILE_DB=$(R21_FINAL) XTALK_TILE_DEF=$(R21_BUILD)/final/ucm_bank.def XTALK_TILE_SIGNOFF=build/signoff/ucm_bank_21
	$(MAKE) xtalk-top XTALK_BUILD=$(R21_XTALK) XTALK_TOP_NAME=tevel_ucm_21 XTALK_TOP_DB=$(T21_FINAL) \
	  XTALK_TOP_DEF=$(T21_BUILD)/final/tevel_ucm.def XTALK_TOP_SIGNOFF=build/signoff/tevel_ucm_21 XTALK_TOP_VIEWS=$(R21_BUILD)/views
	$(MAKE) xtalk-flat XF_RUN=release21 XF_CONFIG=tevel_ucm_21 XF_SDC_DIR=constraints/rel21 \
	  XF_TOP_DEF=$(T21_BUILD)/final/tevel_ucm.def XF_TILE_DEF=$(R21_BUILD)/final/ucm_bank.def \
	  XF_TOP_NETLIST=$(T21_BUILD)/final/tevel_ucm.v XF_TILE_NETLIST=$(R21_BUILD)/final/ucm_bank.v \
	  XF_TOP_LEVEL=$(R21_XTALK)/top XF_TILE_LEVEL=$(R21_XTALK)/tile \
	  XF_TOP_SIGNOFF=build/signoff/tevel_ucm_21 XF_TILE_SIGNOFF=build/signoff/ucm_bank_21
	$(MAKE) power-classes-21

# Release 2.2 from the RTL to GDS. Releases 1.0 to 2.0 are rebuilt on the
# way and checked against their recorded final DEFs, since release 2.0's
# repaired top is the ECO's start and its tile is release 2.2's. The patched
# testbench's reset case must fail on the register file without the mend.
# Then sign-off of the tile and the top, the own checks, and the crosstalk
# analysis of each level and of the flat layout under the configurations'
# names, the top's with release 2.2's constraints.
signoff: handoff check-top2-pins equiv-tile2 equiv-top22 top22-checks bench-22-unmended
	echo "$(RELEASE_1_2_TILE_DEF)  $(XE_TILE_BUILD)/final/ucm_bank.def" | sha256sum -c
	echo "$(RELEASE_1_2_TOP_DEF)  $(XE_TOP_BUILD)/final/tevel_ucm.def" | sha256sum -c
	echo "$(RELEASE_2_0_TILE_DEF)  $(T2_TILE_ECO)/final/ucm_bank.def" | sha256sum -c
	echo "$(RELEASE_2_0_TOP_DEF)  $(T2_BUILD)/final/tevel_ucm.def" | sha256sum -c
	python3 scripts/check_floorplan.py tile --def $(T2_TILE_ECO)/final/ucm_bank.def
	python3 scripts/check_floorplan.py top --def $(T2_BUILD)/place/tevel_ucm.def --lef $(T2_TILE_ECO)/views/ucm_bank.lef \
	  --tile-def $(T2_TILE_ECO)/final/ucm_bank.def
	python3 scripts/check_outline.py
	python3 scripts/def_net_diff.py $(T2_BUILD)/final/tevel_ucm.def $(T22_BUILD)/final/tevel_ucm.def \
	  --list $(T22_BUILD)/changed_nets.txt
	python3 scripts/check_vt_mix.py --top $(R22_SYNTH)/tevel_ucm.v
	python3 scripts/check_vt_mix.py --top $(T22_BUILD)/final/tevel_ucm.v --tile $(T2_TILE_ECO)/final/ucm_bank.v
	signoff run signoff/ucm_bank_2.toml -j 4 --record --out build/signoff/ucm_bank_2
	signoff run signoff/tevel_ucm_22.toml -j 8 --record --out build/signoff/tevel_ucm_22
	python3 scripts/check_ir_share.py --tile build/signoff/ucm_bank_2/report.json --top build/signoff/tevel_ucm_22/report.json
	$(MAKE) xtalk-tile XTALK_BUILD=$(R22_XTALK) XTALK_TILE_NAME=ucm_bank_2 XTALK_TILE_DB=$(T2_TILE_FINAL) \
	  XTALK_TILE_DEF=$(T2_TILE_ECO)/final/ucm_bank.def XTALK_TILE_SIGNOFF=build/signoff/ucm_bank_2
	$(MAKE) xtalk-top XTALK_BUILD=$(R22_XTALK) XTALK_SDC_DIR=$(R22_SDC_DIR) XTALK_TOP_NAME=tevel_ucm_22 \
	  XTALK_TOP_DB=$(T22_FINAL) XTALK_TOP_DEF=$(T22_BUILD)/final/tevel_ucm.def \
	  XTALK_TOP_SIGNOFF=build/signoff/tevel_ucm_22 XTALK_TOP_VIEWS=$(T2_TILE_ECO)/views
	$(MAKE) xtalk-flat XF_RUN=release22 XF_CONFIG=tevel_ucm_22 XF_SDC_DIR=$(R22_SDC_DIR) \
	  XF_TOP_DEF=$(T22_BUILD)/final/tevel_ucm.def XF_TILE_DEF=$(T2_TILE_ECO)/final/ucm_bank.def \
	  XF_TOP_NETLIST=$(T22_BUILD)/final/tevel_ucm.v XF_TILE_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v \
	  XF_TOP_LEVEL=$(R22_XTALK)/top XF_TILE_LEVEL=$(R22_XTALK)/tile \
	  XF_TOP_SIGNOFF=build/signoff/tevel_ucm_22 XF_TILE_SIGNOFF=build/signoff/ucm_bank_2

R22_XTALK := build/xtalk22

# Final DEFs of release 2.0 (run release-2.0)
RELEASE_2_0_TILE_DEF := bffe5ad4c5729509cf39b99415d510bc8218dc31ac9160c12e011ecb6ff37d04
RELEASE_2_0_TOP_DEF := 976363345fc54a65d70c80e0d170b563d6279612dd6f82678065aeb12cf4dd96
R21_XTALK := build/xtalk21

# Release 2.0 from the RTL to GDS. The new top's floorplan is checked on
# its placement, whose density the check compares with the placer's, as
# release 1.0's is. Release 1.2's layouts are rebuilt on
# the way, since its final top is the start of the new top's frozen pins
# and outline and its final tile the start of the tile's ECO, and they must
# equal runs eco2-3 and eco2-4; its clock-net check against release 1.1
# applies to them alone. Then sign-off of the tile and the new top, the own
# checks, and the crosstalk analysis of each level and of the flat layout
# under the configurations' names.
signoff-2.0: handoff-2.0 check-top2-pins equiv-top2 equiv-tile2 top2-checks
	echo "$(RELEASE_1_2_TILE_DEF)  $(XE_TILE_BUILD)/final/ucm_bank.def" | sha256sum -c
	echo "$(RELEASE_1_2_TOP_DEF)  $(XE_TOP_BUILD)/final/tevel_ucm.def" | sha256sum -c
	python3 scripts/def_net_diff.py $(BANK_BUILD)/final/ucm_bank.def $(XE_TILE_BUILD)/final/ucm_bank.def --clocks-held \
	  --list $(XE_TILE_BUILD)/changed_nets.txt
	python3 scripts/def_net_diff.py $(ECO_BUILD)/final/tevel_ucm.def $(XE_TOP_BUILD)/final/tevel_ucm.def --clocks-held \
	  --module u_probe_xbar --list $(XE_TOP_BUILD)/changed_nets.txt
	python3 scripts/def_net_diff.py $(XE_TILE_BUILD)/final/ucm_bank.def $(T2_TILE_ECO)/final/ucm_bank.def --clocks-held \
	  --list $(T2_TILE_ECO)/changed_nets.txt
	python3 scripts/check_floorplan.py tile --def $(T2_TILE_ECO)/final/ucm_bank.def
	python3 scripts/check_floorplan.py top --def $(T2_BUILD)/place/tevel_ucm.def --lef $(T2_TILE_ECO)/views/ucm_bank.lef \
	  --tile-def $(T2_TILE_ECO)/final/ucm_bank.def
	python3 scripts/check_outline.py
	python3 scripts/check_vt_mix.py --top $(ECO_SYNTH)/tevel_ucm.v
	python3 scripts/check_vt_mix.py --top $(T2_BUILD)/final/tevel_ucm.v --tile $(T2_TILE_ECO)/final/ucm_bank.v
	signoff run signoff/ucm_bank_2.toml -j 4 --record --out build/signoff/ucm_bank_2
	signoff run signoff/tevel_ucm_2.toml -j 8 --record --out build/signoff/tevel_ucm_2
	python3 scripts/check_ir_share.py --tile build/signoff/ucm_bank_2/report.json --top build/signoff/tevel_ucm_2/report.json
	$(MAKE) xtalk XTALK_TILE_NAME=ucm_bank_2 XTALK_TILE_DB=$(T2_TILE_FINAL) \
	  XTALK_TILE_DEF=$(T2_TILE_ECO)/final/ucm_bank.def XTALK_TILE_SIGNOFF=build/signoff/ucm_bank_2 \
	  XTALK_TOP_NAME=tevel_ucm_2 XTALK_TOP_DB=$(T2_FINAL) XTALK_TOP_DEF=$(T2_BUILD)/final/tevel_ucm.def \
	  XTALK_TOP_SIGNOFF=build/signoff/tevel_ucm_2 XTALK_TOP_VIEWS=$(T2_TILE_ECO)/views
	$(MAKE) xtalk-flat XF_RUN=release XF_CONFIG=tevel_ucm_2 XF_TOP_DEF=$(T2_BUILD)/final/tevel_ucm.def \
	  XF_TILE_DEF=$(T2_TILE_ECO)/final/ucm_bank.def XF_TOP_NETLIST=$(T2_BUILD)/final/tevel_ucm.v \
	  XF_TILE_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v XF_TOP_LEVEL=$(XTALK_BUILD)/top XF_TILE_LEVEL=$(XTALK_BUILD)/tile \
	  XF_TOP_SIGNOFF=build/signoff/tevel_ucm_2 XF_TILE_SIGNOFF=build/signoff/ucm_bank_2

# Final DEFs of release 1.2 (runs eco2-3 and eco2-4)
RELEASE_1_2_TILE_DEF := 1776e798de01119e20e361bafca132dae469233aef9de2bd5cceb9cb8292e221
RELEASE_1_2_TOP_DEF := 7c812f65ea6e7f40fd78c28a035599c237ea12daaaceda6d38ca37099af8c172

# Release 1.1, as it was signed off
signoff-1.1: handoff-1.1 eco-equiv eco-checks
	signoff run signoff/ucm_bank.toml -j 4 --record
	signoff run signoff/tevel_ucm_eco1.toml -j 8 --record --out build/signoff/tevel_ucm_eco1
	python3 scripts/check_floorplan.py tile
	python3 scripts/check_floorplan.py top --def $(ECO_BUILD)/final/tevel_ucm.def
	python3 scripts/check_outline.py
	python3 scripts/check_vt_mix.py --top $(ECO_SYNTH)/tevel_ucm.v
	python3 scripts/check_vt_mix.py --top $(ECO_BUILD)/final/tevel_ucm.v --tile $(BANK_BUILD)/final/ucm_bank.v
	python3 scripts/check_ir_share.py --top build/signoff/tevel_ucm_eco1/report.json

# Release 1.0's top, as it was signed off
signoff-1.0: handoff-1.0 checks
	signoff run signoff/ucm_bank.toml -j 4 --record
	signoff run signoff/tevel_ucm.toml -j 8 --record --out build/signoff/tevel_ucm
	python3 scripts/check_floorplan.py tile
	python3 scripts/check_floorplan.py top
	python3 scripts/check_outline.py
	python3 scripts/check_vt_mix.py
	python3 scripts/check_vt_mix.py --top $(TOP_BUILD)/final/tevel_ucm.v --tile $(BANK_BUILD)/final/ucm_bank.v
	python3 scripts/check_ir_share.py
