# Own checks beyond sign-off: scan shift on the laid-out netlists, unknown
# outputs after reset on the RTL, flat timing of both levels. Included by the
# Makefile.

CHECKS_BUILD ?= build/checks
CHECK_SIMULATE := tools/simulate.sh
CHECK_MODELS := --model tests/scan/ICGx1_ASAP7_75t_L.v --model tb/fakeram_256x128.sv

# Scan shift
# The latest netlist of each level; the stitch reports come from the stages
# that stitch. Later stages add buffers on the chains, and the top's clock
# tree stage reorders each chain by clock leaf, keeping what it holds.
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/final/tevel_ucm.v) $(TOP_BUILD)/gplace/tevel_ucm.v)
SCAN_BANK_NETLIST ?= $(firstword $(wildcard $(BANK_BUILD)/final/ucm_bank.v) $(BANK_BUILD)/views/ucm_bank.v)
SCAN_TOP_STITCH ?= $(TOP_BUILD)/gplace/gplace.log
SCAN_BANK_STITCH := $(BANK_BUILD)/place/place.log

# $(call scan_shift,TOP_NETLIST,BUILD)
scan_shift = python3 scripts/check_scan_shift.py --top-netlist $(1) --bank-netlist $(SCAN_BANK_NETLIST) \
	--stitch-log $(SCAN_TOP_STITCH) --bank-stitch-log $(SCAN_BANK_STITCH) \
	--kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(CHECK_MODELS) \
	--bench tests/scan/scan_shift_tb.sv --simulate $(CHECK_SIMULATE) --build $(2)

# Reset
# $(call reset_x,RTL,BUILD)
reset_x = python3 scripts/check_reset_x.py --rtl $(1) $(CHECK_MODELS) \
	--bench tests/scan/reset_x_tb.sv --simulate $(CHECK_SIMULATE) --build $(2)

# Flat timing
# Both levels' routed netlists and parasitics in one session a mode and
# corner, two sessions at a time on two threads each
FLAT_BUILD ?= build/flat
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final/tevel_ucm.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final/tevel_ucm.spef
FLAT_TILE_NETLIST ?= $(BANK_BUILD)/final/ucm_bank.v
FLAT_TILE_SPEF ?= $(BANK_BUILD)/final/ucm_bank.spef

# $(call flat_timing,SDC_DIR,BUILD[,OPTIONS])
flat_timing = python3 scripts/flat_timing.py --pnr '$(PNR)' --sdc-dir $(1) --out $(2) --jobs 2 --threads 2 \
	--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	--tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) $(3)

.PHONY: check-scan check-scan-bad check-reset check-reset-bad flat-timing flat-timing-bad checks
check-scan:
	$(call scan_shift,$(SCAN_TOP_NETLIST),$(CHECKS_BUILD)/scan)

# Each bad case passes only when its check fails
check-scan-bad:
	@mkdir -p $(CHECKS_BUILD)/bad_scan
	python3 tests/cases/bad_scan/make_bad_netlist.py $(SCAN_TOP_NETLIST) $(CHECKS_BUILD)/bad_scan/tevel_ucm.v
	@if $(call scan_shift,$(CHECKS_BUILD)/bad_scan/tevel_ucm.v,$(CHECKS_BUILD)/bad_scan); then \
	  echo "check-scan-bad: the check passed a broken chain"; exit 1; \
	else echo "check-scan-bad: the broken chain was caught"; fi

RESET_RTL_DIR ?= rtl
RESET_RTL ?= $(TOP_RTL)

check-reset:
	$(call reset_x,$(RESET_RTL),$(CHECKS_BUILD)/reset)

check-reset-bad:
	python3 tests/cases/bad_reset/make_bad_rtl.py $(RESET_RTL_DIR) $(CHECKS_BUILD)/bad_reset/rtl
	@if $(call reset_x,$(patsubst $(RESET_RTL_DIR)/%,$(CHECKS_BUILD)/bad_reset/rtl/%,$(RESET_RTL)),$(CHECKS_BUILD)/bad_reset); then \
	  echo "check-reset-bad: the check passed an unreset flop"; exit 1; \
	else echo "check-reset-bad: the unreset flop was caught"; fi

FLAT_OPTIONS ?=
FLAT_SDC_DIR ?= constraints
flat-timing:
	$(call flat_timing,$(FLAT_SDC_DIR),$(FLAT_BUILD),$(FLAT_OPTIONS))

# Both clocks 10% faster, a tile SPEF cut after its first 100 nets, and a missing one
flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)/bad/constraints
	sed -e 's/-period 1000 /-period 900 /' -e 's/-period 2000 /-period 1800 /' constraints/tevel_ucm_func.sdc \
	  > $(FLAT_BUILD)/bad/constraints/tevel_ucm_func.sdc
	awk '{ print } /^\*END/ && ++nets == 100 { exit }' $(FLAT_TILE_SPEF) > $(FLAT_BUILD)/bad/part.spef
	cp constraints/tevel_ucm_common.sdc $(FLAT_BUILD)/bad/constraints/
	@if $(call flat_timing,$(FLAT_BUILD)/bad/constraints,$(FLAT_BUILD)/bad/clock,--modes func --corners SS); then \
	  echo "flat-timing-bad: the check passed a tighter clock"; exit 1; \
	else echo "flat-timing-bad: the tighter clock was caught"; fi
	@if $(call flat_timing,constraints,$(FLAT_BUILD)/bad/part,--modes func --corners SS --tile-spef $(FLAT_BUILD)/bad/part.spef); then \
	  echo "flat-timing-bad: the check passed a tile SPEF that lacks nets"; exit 1; \
	else echo "flat-timing-bad: the tile SPEF that lacks nets was caught"; fi
	@if $(call flat_timing,constraints,$(FLAT_BUILD)/bad/spef,--modes func --corners SS --tile-spef $(FLAT_BUILD)/bad/none.spef); then \
	  echo "flat-timing-bad: the check passed without the tile's parasitics"; exit 1; \
	else echo "flat-timing-bad: the missing parasitics were caught"; fi

checks: check-scan check-scan-bad check-reset check-reset-bad flat-timing flat-timing-bad

# Crosstalk
# The router's coupling model on each level's final database, judged against
# sign-off's own timing of the same layout (the per-end slacks that its
# timing check writes), so sign-off of that layout runs first: make signoff
# runs it after sign-off, make xtalk-analysis runs sign-off's parasitics and
# slack checks alone beforehand. Four sessions at a time on two threads each.
#
# Items and their rows in signoff/pending are keyed by the layout's sign-off
# configuration, so the open rows of one release do not cover another's. The
# defaults are release 1.2's final layouts. Release 1.1's would be
# XTALK_TILE_NAME=ucm_bank and XTALK_TOP_NAME=tevel_ucm_eco1, with the
# databases in $(BANK_BUILD)/final and $(ECO_BUILD)/final.
XTALK_BUILD        ?= build/xtalk
XTALK_SDC_DIR      ?= constraints

XTALK_TILE_NAME    ?= ucm_bank_eco2
XTALK_TILE_CONFIG  ?= signoff/$(XTALK_TILE_NAME).toml
XTALK_TILE_DB      ?= $(XE_TILE_FINAL)
XTALK_TILE_DEF     ?= $(XE_TILE_BUILD)/final/ucm_bank.def
XTALK_TILE_SIGNOFF ?= build/signoff/$(XTALK_TILE_NAME)

XTALK_TOP_NAME     ?= tevel_ucm_eco2
XTALK_TOP_CONFIG   ?= signoff/$(XTALK_TOP_NAME).toml
XTALK_TOP_DB       ?= $(XE_TOP_FINAL)
XTALK_TOP_DEF      ?= $(XE_TOP_BUILD)/final/tevel_ucm.def
XTALK_TOP_SIGNOFF  ?= build/signoff/$(XTALK_TOP_NAME)
XTALK_TOP_VIEWS    ?= $(XE_TILE_BUILD)/views

# $(call xtalk,OPTIONS)
xtalk = python3 scripts/xtalk.py --pnr '$(PNR)' --options tools/xtalk.tcl --jobs 4 --threads 2 $(1)
xtalk_tile = $(call xtalk,--level tile --config $(XTALK_TILE_NAME) --db $(XTALK_TILE_DB) --def $(XTALK_TILE_DEF) \
	--signoff $(XTALK_TILE_SIGNOFF) --sdc-dir $(XTALK_SDC_DIR) $(1))
xtalk_top = $(call xtalk,--level top --config $(XTALK_TOP_NAME) --db $(XTALK_TOP_DB) --def $(XTALK_TOP_DEF) \
	--sdc-dir $(XTALK_SDC_DIR) \
	--signoff $(XTALK_TOP_SIGNOFF) --tile-lef $(XTALK_TOP_VIEWS)/ucm_bank.lef --tile-lib-dir $(XTALK_TOP_VIEWS) $(1))

.PHONY: xtalk xtalk-tile xtalk-top xtalk-bad xtalk-analysis
xtalk-tile:
	$(call xtalk_tile,--judge --out $(XTALK_BUILD)/tile)

xtalk-top:
	$(call xtalk_top,--judge --out $(XTALK_BUILD)/top)

xtalk: xtalk-tile xtalk-top

# Sign-off's parasitics and slack of the same layouts, then the analysis
xtalk-analysis:
	signoff run $(XTALK_TILE_CONFIG) --only parasitics,slack -j 4 --out $(XTALK_BUILD)/signoff_tile
	signoff run $(XTALK_TOP_CONFIG) --only parasitics,slack -j 8 --out $(XTALK_BUILD)/signoff_top
	$(MAKE) xtalk XTALK_TILE_SIGNOFF=$(XTALK_BUILD)/signoff_tile XTALK_TOP_SIGNOFF=$(XTALK_BUILD)/signoff_top

# Each bad case passes only when the analysis fails: the tile's clock 10%
# faster, and the tile timed from its extraction written and read back, so
# that its couplings are timed as ground
xtalk-bad:
	@mkdir -p $(XTALK_BUILD)/bad/constraints
	cp constraints/ucm_bank_*.sdc $(XTALK_BUILD)/bad/constraints/
	sed -i -e 's/-period 1000 /-period 900 /' $(XTALK_BUILD)/bad/constraints/ucm_bank_func.sdc
	@if $(call xtalk_tile,--judge --sdc-dir $(XTALK_BUILD)/bad/constraints --out $(XTALK_BUILD)/bad/clock); then \
	  echo "xtalk-bad: the analysis passed a tighter clock"; exit 1; \
	else echo "xtalk-bad: the tighter clock was caught"; fi
	@if $(call xtalk_tile,--judge --read-back --out $(XTALK_BUILD)/bad/read_back); then \
	  echo "xtalk-bad: the analysis passed couplings timed as ground"; exit 1; \
	else echo "xtalk-bad: the couplings timed as ground were caught"; fi
