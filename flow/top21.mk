# Release 2.1's top: release 2.0's routed top, frozen, with release 2.1's
# tile views (flow/rel21.mk). Included by the Makefile after flow/rel21.mk.

T21_BUILD  := build/tevel_ucm_21
T21_START  := $(T2_BUILD)/coupling_again/tevel_ucm.odb
T21_VIEWS  := $(R21_BUILD)/views/ucm_bank.lef $(R21_BUILD)/views/ucm_bank_SS.lib $(R21_BUILD)/views/ucm_bank_FF.lib
T21_SDC    := $(LAYOUT_TOP_SDC) constraints/tevel_ucm_common.sdc /opt/signoff/sdc.tcl
T21_ENV     = TOP_BUILD=$(T21_BUILD) BANK_BUILD=$(R21_BUILD) TOP_NETLIST=$(T2_NETLIST) LAYOUT_OPTIONS=$(T2_OPTIONS) \
	ECO_START=$(T21_START) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) FINAL_FROM=eco
T21_STAGE_RUN = threads $(TOP_THREADS) $(T21_ENV) $(shell $(PNR) -version 2>&1 | head -1)

# ECO
# Ends that the new views take below release 2.0's repair margins get new
# cells; with none, the start database passes on as it was read.
$(T21_BUILD)/eco/inputs.sha256: $(T21_START) $(T21_VIEWS) FORCE
	$(call stamp,$(T21_START) $(T21_VIEWS) $(T21_SDC) flow/top21/eco.tcl $(T2_COMMON),eco $(T21_STAGE_RUN))

$(T21_BUILD)/eco/tevel_ucm.odb: override FLOW_THREADS = $(TOP_THREADS)
$(T21_BUILD)/eco/tevel_ucm.odb: $(T21_BUILD)/eco/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top21/eco.tcl,$(T21_BUILD)/eco/time.log,$(T21_ENV) ECO_PHASE=time)
	@cat $(T21_BUILD)/eco/summary.txt
	$(call run_stage,flow/top21/eco.tcl,$(T21_BUILD)/eco/eco.log,$(T21_ENV) ECO_PHASE=repair)
	@grep -h '^eco:' $(T21_BUILD)/eco/eco.log

# Finish, as release 2.0's
$(T21_BUILD)/final/inputs.sha256: $(T21_BUILD)/eco/tevel_ucm.odb $(T21_VIEWS) FORCE
	$(call stamp,$(T21_BUILD)/eco/tevel_ucm.odb $(T21_VIEWS) $(T21_SDC) flow/top/final.tcl $(T2_COMMON),final $(T21_STAGE_RUN))

$(T21_BUILD)/final/tevel_ucm.odb: override FLOW_THREADS = $(TOP_THREADS)
$(T21_BUILD)/final/tevel_ucm.odb: $(T21_BUILD)/final/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/final.tcl,$(T21_BUILD)/final/final.log,$(T21_ENV))
	@grep -h '^timing:' $(T21_BUILD)/final/final.log

T21_FINAL := $(T21_BUILD)/final/tevel_ucm.odb

.PHONY: eco-top21 layout-top21
eco-top21: $(T21_BUILD)/eco/tevel_ucm.odb
layout-top21: $(T21_FINAL)

# GDS with the new tile's GDS
T21_GDS := $(T21_BUILD)/final/tevel_ucm.gds
T21_TILE_CELL := $(R21_BUILD)/views/ucm_bank.lef $(R21_BUILD)/views/ucm_bank.gds

$(T21_BUILD)/final/gds_inputs.sha256: $(T21_FINAL) $(T21_TILE_CELL) FORCE
	$(call stamp,$(T21_BUILD)/final/inputs.sha256 $(T21_TILE_CELL) flow/top/merge_gds.py,gds $(PYTHON_EXE) $(PLATFORM_DIR))

$(T21_GDS): $(T21_BUILD)/final/gds_inputs.sha256
	@rm -f $@
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(T21_BUILD)/final/tevel_ucm.def --platform $(PLATFORM_DIR) \
	  --lef $(R21_BUILD)/views/ucm_bank.lef --gds $(R21_BUILD)/views/ucm_bank.gds --out $@ \
	  > $(T21_BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(T21_BUILD)/final/merge_gds.log; exit 1; }

# Views of the block for the chip and the hand-off constraints, each corner
# and mode a session of its own
T21_VIEWS_DIR  := $(T21_BUILD)/views
T21_BLOCK_LIBS := $(foreach corner,SS TT FF,$(T21_VIEWS_DIR)/tevel_ucm_$(corner).lib)
T21_BLOCK_SDC  := $(foreach mode,func shift,$(T21_VIEWS_DIR)/tevel_ucm_$(mode).sdc)

$(T21_VIEWS_DIR)/inputs.sha256: $(T21_FINAL) $(R21_LIBS) FORCE
	$(call stamp,$(T21_BUILD)/final/inputs.sha256 $(R21_BUILD)/views/ucm_bank.lef $(R21_LIBS) $(LAYOUT_TOP_VIEW_SDC) \
	  constraints/tevel_ucm_func.sdc constraints/tevel_ucm_shift.sdc constraints/tevel_ucm_common.sdc /opt/signoff/sdc.tcl \
	  flow/top/views.tcl flow/top/handoff_sdc.tcl flow/common.tcl,views $(T21_STAGE_RUN))

$(T21_VIEWS_DIR)/tevel_ucm_%.lib $(T21_VIEWS_DIR)/tevel_ucm_%.sdc: override FLOW_THREADS = $(TOP_THREADS)

$(T21_VIEWS_DIR)/tevel_ucm_%.lib: $(T21_VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/views.tcl,$(T21_VIEWS_DIR)/views_$*.log,TOP_BUILD=$(T21_BUILD) BANK_BUILD=$(R21_BUILD) \
	  VIEW_CORNER=$* TOP_VIEW_SDC=$(LAYOUT_TOP_VIEW_SDC))

$(T21_VIEWS_DIR)/tevel_ucm.lef: $(T21_VIEWS_DIR)/tevel_ucm_SS.lib

$(T21_VIEWS_DIR)/tevel_ucm_%.sdc: $(T21_VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/handoff_sdc.tcl,$(T21_VIEWS_DIR)/sdc_$*.log,TOP_BUILD=$(T21_BUILD) BANK_BUILD=$(R21_BUILD) HANDOFF_MODE=$*)

# Equivalence of the final netlist with release 1.1's patched RTL, which
# the tile's patch leaves as it is at the top
$(eval $(call top2_equiv,top21,$(T21_BUILD)/final/tevel_ucm.v))

.PHONY: gds-top21 views-top21 equiv-top21 top21-checks
gds-top21: $(T21_GDS)
views-top21: $(T21_BLOCK_LIBS) $(T21_VIEWS_DIR)/tevel_ucm.lef $(T21_BLOCK_SDC)
equiv-top21: eco-source build/equiv/top21/passed

# The own checks on release 2.1's layouts and patched RTL. The tile was
# placed again, so its chain order comes from its own placement.
top21-checks: r21-source layout-top21 $(R21_FINAL)
	$(MAKE) checks SCAN_TOP_NETLIST=$(T21_BUILD)/final/tevel_ucm.v SCAN_TOP_STITCH=$(T2_BUILD)/gplace/gplace.log \
	  SCAN_BANK_NETLIST=$(R21_BUILD)/final/ucm_bank.v SCAN_BANK_STITCH=$(R21_BUILD)/place/place.log \
	  FLAT_TOP_NETLIST=$(T21_BUILD)/final/tevel_ucm.v FLAT_TOP_SPEF=$(T21_BUILD)/final/tevel_ucm.spef \
	  FLAT_TILE_NETLIST=$(R21_BUILD)/final/ucm_bank.v FLAT_TILE_SPEF=$(R21_BUILD)/final/ucm_bank.spef \
	  RESET_RTL_DIR=$(R21_SRC)/rtl RESET_RTL="$(R21_TOP_RTL)" CHECKS_BUILD=build/checks_top21 FLAT_BUILD=build/flat_top21 \
	  FLAT_OPTIONS="$(T2_FLAT_MARGINS)"
	@if $(MAKE) flat-timing FLAT_TOP_NETLIST=$(T21_BUILD)/final/tevel_ucm.v FLAT_TOP_SPEF=$(T21_BUILD)/final/tevel_ucm.spef \
	  FLAT_TILE_NETLIST=$(R21_BUILD)/final/ucm_bank.v FLAT_TILE_SPEF=$(R21_BUILD)/final/ucm_bank.spef \
	  FLAT_BUILD=build/flat_top21/bad/margin FLAT_OPTIONS="--modes func --corners FF --min-hold 100"; then \
	  echo "flat-timing-bad: a hold margin of 100 ps passed"; exit 1; \
	else echo "flat-timing-bad: a hold margin of 100 ps was caught"; fi
