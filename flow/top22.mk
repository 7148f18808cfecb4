# Release 2.2: release 2.0's routed top with two mends in one ECO. The
# patch in eco/write_handshake/, applied to a copy after release 1.1's
# patch, takes a write only at its handshake and a command only outside
# axil_rst_n. The constraints in constraints/rel22/ time the paths between
# clk and axil_clk with the offset allowed between their pins. The tile is
# release 2.0's. Included by the Makefile after flow/top2.mk.

# Patched copy
R22_PATCH   := eco/write_handshake/write_handshake.patch
R22_ROOT    := build/eco_write_handshake
R22_SRC     := $(R22_ROOT)/src
R22_TOP_RTL  = $(addprefix $(R22_SRC)/,$(call bench_list,design.json,["files"]))
R22_SDC_DIR := constraints/rel22

$(R22_SRC)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_SRC)/inputs.sha256 $(R22_PATCH) scripts/eco_design.py,r22 source)

$(R22_SRC)/design.json: $(R22_SRC)/inputs.sha256
	rm -rf $(R22_SRC)/rtl $(R22_SRC)/tb $(R22_SRC)/model $(R22_SRC)/tests $(R22_SRC)/base.json
	mkdir -p $(R22_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/base.json $(R22_SRC)/
	patch -d $(R22_SRC) -p1 --no-backup-if-mismatch --quiet < $(R22_PATCH)
	python3 scripts/eco_design.py --design $(R22_SRC)/base.json --root $(R22_SRC) --out $@

.PHONY: r22-source
r22-source: $(R22_SRC)/design.json

# The patch's reset case against the register file without the mend: the
# patched testbench on release 1.1's ucm_axil_regs.sv must fail, and on the
# cut-off command alone
R22_UNMENDED := $(R22_ROOT)/unmended
R22_CUT_OFF  := after a register reset cut off a COMMAND write|after a cut-off insert

.PHONY: bench-22-unmended
bench-22-unmended: $(R22_SRC)/design.json
	rm -rf $(R22_UNMENDED)
	mkdir -p $(R22_UNMENDED)
	cp -r $(R22_SRC)/rtl $(R22_SRC)/tb $(R22_UNMENDED)/
	cp $(ECO_SRC)/rtl/ucm_axil_regs.sv $(R22_UNMENDED)/rtl/
	printf '%s\n' $(BENCH_MODELS) $(patsubst $(R22_SRC)/%,$(R22_UNMENDED)/%,$(R22_TOP_RTL)) \
	  $(R22_UNMENDED)/tb/tevel_ucm_tb.sv > $(R22_UNMENDED)/top.f
	@if $(call bench_run,$(R22_UNMENDED)/top.f,tevel_ucm_tb,+test=reset +cases=$(R22_SRC)/tests/cases,$(R22_UNMENDED)/reset.log); then \
	  echo "bench-22-unmended: the reset test passed without the mend"; exit 1; \
	fi
	@grep '^ERROR' $(R22_UNMENDED)/reset.log
	@if grep '^ERROR' $(R22_UNMENDED)/reset.log | grep -v -E '$(R22_CUT_OFF)|^ERROR.*read of 020 gave 00000001'; then \
	  echo "bench-22-unmended: errors other than the cut-off command's"; exit 1; \
	fi
	@grep -q -E '$(R22_CUT_OFF)' $(R22_UNMENDED)/reset.log \
	  || { echo "bench-22-unmended: the run failed, but not on the cut-off command"; exit 1; }
	@echo "bench-22-unmended: the cut-off command was caught without the mend"

# Synthesis of the patched RTL
# Synthesis keeps release 1.1's constraints, so that only the patch moves
# the netlist. The cones that it changes lie within axil_clk.
R22_SYNTH := $(R22_ROOT)/synth
R22_SYNTH_COMMAND = $(call synthesize,tevel_ucm,$(firstword $(TOP_SDC)),$(R22_SYNTH),$(top_synth_options),$(R22_TOP_RTL))

$(R22_SYNTH)/inputs.sha256: $(R22_SRC)/design.json FORCE
	$(call stamp,$(R22_TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl,$(R22_SYNTH_COMMAND))

$(R22_SYNTH)/tevel_ucm.v: $(R22_SYNTH)/inputs.sha256
	rm -rf $(call synth_scratch,$(R22_SYNTH))
	$(R22_SYNTH_COMMAND)
	@$(call synth_headline,$(R22_SYNTH)/synth.log)

# Top
# Two stages on release 2.0's repaired database, ahead of its fill: the
# paths between the clocks are timed with the pins' offset and their ends
# below the margins get buffers, then the register file's changed cones are
# copied in and the ECO fills and writes the final views.
T22_BUILD  := build/tevel_ucm_22
T22_START  := $(T2_BUILD)/coupling_again/tevel_ucm.odb
T22_SDC    := $(R22_SDC_DIR)/tevel_ucm_flow.sdc
T22_SDC_ALL := $(T22_SDC) $(R22_SDC_DIR)/tevel_ucm_offset.sdc constraints/tevel_ucm_flow.sdc \
	constraints/tevel_ucm_common.sdc /opt/signoff/sdc.tcl
# Release 2.0's repair margins. Its hold repair left many ends just above
# 10 ps, so a wider hold margin here would buffer far more than the paths
# that the offset moves.
T22_SETUP_MARGIN := 50
T22_HOLD_MARGIN  := 10

# Setup kept with coupling after routing, for the difference between the
# router's timing and sign-off's (4.5 ps on release 2.0's final top)
T22_COUPLING_MARGIN := 10
T22_ENV     = TOP_BUILD=$(T22_BUILD) BANK_BUILD=$(T2_TILE_ECO) TOP_NETLIST=$(T2_NETLIST) LAYOUT_OPTIONS=$(T2_OPTIONS) \
	TOP_SDC=$(T22_SDC) ECO_START=$(T22_START) SETUP_MARGIN=$(T22_SETUP_MARGIN) HOLD_MARGIN=$(T22_HOLD_MARGIN)
T22_STAGE_RUN = threads $(TOP_THREADS) $(T22_ENV) $(shell $(PNR) -version 2>&1 | head -1)

# Ends between the clocks
$(T22_BUILD)/eco/inputs.sha256: $(T22_START) $(T2_VIEWS) FORCE
	$(call stamp,$(T2_BUILD)/coupling_again/inputs.sha256 $(T2_VIEWS) $(T22_SDC_ALL) flow/top21/eco.tcl $(T2_COMMON),eco $(T22_STAGE_RUN))

$(T22_BUILD)/eco/tevel_ucm.odb: override FLOW_THREADS = $(TOP_THREADS)
$(T22_BUILD)/eco/tevel_ucm.odb: $(T22_BUILD)/eco/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top21/eco.tcl,$(T22_BUILD)/eco/time.log,$(T22_ENV) ECO_PHASE=time)
	@cat $(T22_BUILD)/eco/summary.txt
	$(call run_stage,flow/top21/eco.tcl,$(T22_BUILD)/eco/eco.log,$(T22_ENV) ECO_PHASE=repair)
	@grep -h '^eco:' $(T22_BUILD)/eco/eco.log

# Changed registers and the gates of their cones. Release 2.0's final
# netlist names the start's nets, since the stage above only adds buffers
# behind their drivers.
R22_CONES := $(R22_ROOT)/cones
R22_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(T2_TILE_ECO)/views/ucm_bank.lef
R22_SCOPE  := u_control.u_regs.
R22_PREFIX := eco3_

$(R22_CONES)/edits.tsv: $(ECO_SYNTH)/tevel_ucm.v $(R22_SYNTH)/tevel_ucm.v $(T2_FINAL) scripts/eco_cones.py flow/top22.mk
	@mkdir -p $(@D)
	@command -v z3 >/dev/null 2>&1 || { echo "eco: the SMT solver z3 is not installed; scripts/eco_cones.py needs it to prove the copied cones (README, tools needed)"; exit 1; }
	python3 scripts/eco_cones.py --old $(ECO_SYNTH)/tevel_ucm.v --new $(R22_SYNTH)/tevel_ucm.v \
	  --routed $(T2_BUILD)/final/tevel_ucm.v --lef $(R22_CELL_LEFS) --liberty $(ECO_CELL_LIBS) \
	  --scope $(R22_SCOPE) --prefix $(R22_PREFIX) --work $(R22_CONES) --edits $@.new --report $(R22_CONES)/report.txt \
	  > $(R22_CONES)/cones.log 2>&1 || { tail -n 20 $(R22_CONES)/cones.log; exit 1; }
	mv $@.new $@

# The edits, repair of their nets, fill and the final views
T22_FINAL := $(T22_BUILD)/final/tevel_ucm.odb
T22_EDIT_VARS = ECO_OPTIONS=tools/layout_eco22.tcl REPEATER_PITCH=$(REPEATER_PITCH) COUPLING_MARGIN=$(T22_COUPLING_MARGIN) ECO_BUILD=$(T22_BUILD)/final ECO_PREFIX=$(R22_PREFIX) \
	ECO_START=$(T22_BUILD)/eco/tevel_ucm.odb ECO_EDITS=$(R22_CONES)/edits.tsv ECO_STITCH_LOG=$(T2_BUILD)/gplace/gplace.log

$(T22_BUILD)/final/inputs.sha256: $(T22_BUILD)/eco/tevel_ucm.odb $(R22_CONES)/edits.tsv FORCE
	$(call stamp,$(T22_BUILD)/eco/inputs.sha256 $(R22_CONES)/edits.tsv $(T2_VIEWS) $(T22_SDC_ALL) \
	  flow/top/eco.tcl tools/layout_eco22.tcl $(T2_COMMON),final $(T22_STAGE_RUN) $(T22_EDIT_VARS))

$(T22_FINAL): override FLOW_THREADS = $(TOP_THREADS)
$(T22_FINAL): $(T22_BUILD)/final/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/eco.tcl,$(T22_BUILD)/final/eco.log,$(T22_ENV) $(T22_EDIT_VARS))
	@grep -h '^eco:\|^timing:' $(T22_BUILD)/final/eco.log

.PHONY: r22-synth r22-cones eco-top22 layout-top22
r22-synth: $(R22_SYNTH)/tevel_ucm.v
r22-cones: $(R22_CONES)/edits.tsv
eco-top22: $(T22_BUILD)/eco/tevel_ucm.odb
layout-top22: $(T22_FINAL)

# GDS with release 2.0's tile
T22_GDS := $(T22_BUILD)/final/tevel_ucm.gds

$(T22_GDS): $(T22_FINAL) $(T2_TILE_ECO)/views/ucm_bank.gds flow/top/merge_gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(T22_BUILD)/final/tevel_ucm.def --platform $(PLATFORM_DIR) \
	  --lef $(T2_TILE_ECO)/views/ucm_bank.lef --gds $(T2_TILE_ECO)/views/ucm_bank.gds --out $@ \
	  > $(T22_BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(T22_BUILD)/final/merge_gds.log; exit 1; }

# Views of the block for the chip, each corner and mode a session of its own
T22_VIEWS_DIR  := $(T22_BUILD)/views
T22_BLOCK_LIBS := $(foreach corner,SS TT FF,$(T22_VIEWS_DIR)/tevel_ucm_$(corner).lib)
T22_BLOCK_SDC  := $(foreach mode,func shift,$(T22_VIEWS_DIR)/tevel_ucm_$(mode).sdc)

$(T22_VIEWS_DIR)/tevel_ucm_%.lib: $(T22_FINAL) flow/top/views.tcl $(R22_SDC_DIR)/tevel_ucm_views.sdc
	@rm -f $@
	$(call run_stage,flow/top/views.tcl,$(T22_VIEWS_DIR)/views_$*.log,TOP_BUILD=$(T22_BUILD) BANK_BUILD=$(T2_TILE_ECO) \
	  VIEW_CORNER=$* TOP_VIEW_SDC=$(R22_SDC_DIR)/tevel_ucm_views.sdc)

$(T22_VIEWS_DIR)/tevel_ucm.lef: $(T22_VIEWS_DIR)/tevel_ucm_SS.lib

$(T22_VIEWS_DIR)/tevel_ucm_%.sdc: $(T22_FINAL) flow/top/handoff_sdc.tcl $(R22_SDC_DIR)/tevel_ucm_%.sdc
	@rm -f $@
	$(call run_stage,flow/top/handoff_sdc.tcl,$(T22_VIEWS_DIR)/sdc_$*.log,TOP_BUILD=$(T22_BUILD) BANK_BUILD=$(T2_TILE_ECO) \
	  HANDOFF_MODE=$* HANDOFF_SDC_DIR=$(R22_SDC_DIR))

# Equivalence of the final netlist with the patched RTL, scan held off
T22_EQUIV := build/equiv/top22

$(T22_EQUIV)/inputs.sha256: $(T22_FINAL) $(R22_SYNTH)/tevel_ucm.v FORCE
	$(call stamp,$(T22_BUILD)/final/tevel_ucm.v $(R22_TOP_RTL) $(EQUIV_FILES) $(EQUIV_JOB_tevel_ucm),top22)

$(T22_EQUIV)/passed: $(T22_EQUIV)/inputs.sha256
	rm -f $@
	$(call prove,tevel_ucm,$(T22_BUILD)/final/tevel_ucm.v,$(R22_SYNTH),$(T22_EQUIV),$(R22_TOP_RTL))
	cp $< $@

# and in CI, where the ECO is not laid out, of the patched synthesis
R22_SYNTH_EQUIV := build/equiv/r22_synth

$(R22_SYNTH_EQUIV)/inputs.sha256: $(R22_SYNTH)/tevel_ucm.v FORCE
	$(call stamp,$(R22_SYNTH)/tevel_ucm.v $(R22_TOP_RTL) $(EQUIV_FILES) $(EQUIV_JOB_tevel_ucm),r22 synth)

$(R22_SYNTH_EQUIV)/passed: $(R22_SYNTH_EQUIV)/inputs.sha256
	rm -f $@
	$(call prove,tevel_ucm,$(R22_SYNTH)/tevel_ucm.v,$(R22_SYNTH),$(R22_SYNTH_EQUIV),$(R22_TOP_RTL))
	cp $< $@

.PHONY: gds-top22 views-top22 equiv-top22 equiv-r22-synth top22-checks
gds-top22: $(T22_GDS)
views-top22: $(T22_BLOCK_LIBS) $(T22_VIEWS_DIR)/tevel_ucm.lef $(T22_BLOCK_SDC)
equiv-top22: r22-source $(T22_EQUIV)/passed
equiv-r22-synth: r22-source $(R22_SYNTH_EQUIV)/passed

# The own checks on release 2.2's top, release 2.0's tile and the patched
# RTL. The chains keep release 2.0's order, which its placement reports.
top22-checks: r22-source layout-top22
	$(MAKE) checks SCAN_TOP_NETLIST=$(T22_BUILD)/final/tevel_ucm.v SCAN_TOP_STITCH=$(T2_BUILD)/gplace/gplace.log \
	  SCAN_BANK_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v \
	  FLAT_TOP_NETLIST=$(T22_BUILD)/final/tevel_ucm.v FLAT_TOP_SPEF=$(T22_BUILD)/final/tevel_ucm.spef \
	  FLAT_TILE_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v FLAT_TILE_SPEF=$(T2_TILE_ECO)/final/ucm_bank.spef \
	  RESET_RTL_DIR=$(R22_SRC)/rtl RESET_RTL="$(R22_TOP_RTL)" CHECKS_BUILD=build/checks_top22 FLAT_BUILD=build/flat_top22 \
	  FLAT_SDC_DIR=$(R22_SDC_DIR) FLAT_OPTIONS="$(T2_FLAT_MARGINS)"
	@if $(MAKE) flat-timing FLAT_TOP_NETLIST=$(T22_BUILD)/final/tevel_ucm.v FLAT_TOP_SPEF=$(T22_BUILD)/final/tevel_ucm.spef \
	  FLAT_TILE_NETLIST=$(T2_TILE_ECO)/final/ucm_bank.v FLAT_TILE_SPEF=$(T2_TILE_ECO)/final/ucm_bank.spef \
	  FLAT_BUILD=build/flat_top22/bad/margin FLAT_SDC_DIR=$(R22_SDC_DIR) \
	  FLAT_OPTIONS="--modes func --corners FF --min-hold 100"; then \
	  echo "flat-timing-bad: a hold margin of 100 ps passed"; exit 1; \
	else echo "flat-timing-bad: a hold margin of 100 ps was caught"; fi

# Picture of the cells that the ECO added, for its run record
.PHONY: top22-picture
top22-picture: $(T22_FINAL) flow/top/pictures.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/top/pictures.py --def $(T22_BUILD)/final/tevel_ucm.def \
	  --eco-start $(T2_BUILD)/final/tevel_ucm.def --eco-name tevel_ucm_22_eco.png --tile-lef $(T2_TILE_ECO)/views/ucm_bank.lef \
	  --platform $(PLATFORM_DIR) --out doc/images --width 800 > $(T22_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(T22_BUILD)/picture.log; exit 1; }
	@cat $(T22_BUILD)/picture.log
