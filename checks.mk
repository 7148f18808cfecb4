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

flat-timing:
	$(call flat_timing,constraints,$(FLAT_BUILD))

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
