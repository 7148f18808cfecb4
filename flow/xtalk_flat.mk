# Crosstalk across the two levels, on one flat layout of the block: the
# top's final DEF with each tile instance replaced by the tile's final DEF,
# timed with the router's coupling model and judged from the per-level
# analysis (checks.mk, make xtalk), which runs first. Four sessions at a
# time on two threads each.

XF_BUILD        ?= build/xtalk_flat
XF_RUN          ?= rel12
XF_CONFIG       ?= tevel_ucm_eco2
XF_TOP_DEF      ?= $(XE_TOP_BUILD)/final/tevel_ucm.def
XF_TILE_DEF     ?= $(XE_TILE_BUILD)/final/ucm_bank.def
XF_TOP_NETLIST  ?= $(XE_TOP_BUILD)/final/tevel_ucm.v
XF_TILE_NETLIST ?= $(XE_TILE_BUILD)/final/ucm_bank.v
XF_LEVELS       ?= build/xtalk12
XF_TOP_LEVEL    ?= $(XF_LEVELS)/top
XF_TILE_LEVEL   ?= $(XF_LEVELS)/tile
XF_TOP_SIGNOFF  ?= $(XF_LEVELS)/signoff_top
XF_TILE_SIGNOFF ?= $(XF_LEVELS)/signoff_tile
XF_OUT          := $(XF_BUILD)/$(XF_RUN)
XF_SDC_DIR      ?= constraints
XF_FLAT         := $(XF_OUT)/tevel_ucm_flat.def

# $(call xf_merge,TOP_DEF,TILE_DEF,OUT)
xf_merge = python3 scripts/merge_def.py --top $(1) --tile $(2) --top-netlist $(XF_TOP_NETLIST) \
	--tile-netlist $(XF_TILE_NETLIST) --out $(3)

# $(call xf_analysis,FLAT_DEF,OUT[,OPTIONS])
xf_analysis = python3 scripts/xtalk_flat.py --pnr '$(PNR)' --options tools/xtalk.tcl --jobs 4 --threads 2 \
	--config $(XF_CONFIG) --def $(1) --joins $(basename $(1)).joins.tsv \
	--top-level $(XF_TOP_LEVEL) --tile-level $(XF_TILE_LEVEL) \
	--top-signoff $(XF_TOP_SIGNOFF) --tile-signoff $(XF_TILE_SIGNOFF) --sdc-dir $(XF_SDC_DIR) --out $(2) $(3)

.PHONY: xtalk-flat xtalk-flat-merge xtalk-flat-bad
xtalk-flat-merge:
	$(call xf_merge,$(XF_TOP_DEF),$(XF_TILE_DEF),$(XF_FLAT))

xtalk-flat: xtalk-flat-merge
	$(call xf_analysis,$(XF_FLAT),$(XF_OUT),--judge)

# Each bad case passes only when its check fails: the hand-made tile that
# lacks a net, the real tile DEF without one of its nets, the flat DEF
# without one tile's wiring, and the top's clocks 10% faster
XF_BAD := $(XF_BUILD)/bad
XF_SMALL := tests/cases/bad_merge_def

xtalk-flat-bad: xtalk-flat-merge
	@mkdir -p $(XF_BAD)/constraints
	python3 scripts/merge_def.py --top $(XF_SMALL)/top.def --tile $(XF_SMALL)/tile.def \
	  --top-netlist $(XF_SMALL)/top.v --tile-netlist $(XF_SMALL)/tile.v --out $(XF_BAD)/small/good.def
	@if python3 scripts/merge_def.py --top $(XF_SMALL)/top.def --tile $(XF_SMALL)/tile_bad.def \
	  --top-netlist $(XF_SMALL)/top.v --tile-netlist $(XF_SMALL)/tile.v --out $(XF_BAD)/small/bad.def; then \
	  echo "xtalk-flat-bad: the merge passed a small tile that lacks a net"; exit 1; \
	else echo "xtalk-flat-bad: the small tile that lacks a net was caught"; fi
	python3 tests/cases/bad_merge_def/drop_net.py $(XF_TILE_DEF) $(XF_BAD)/tile_less_one.def
	@if $(call xf_merge,$(XF_TOP_DEF),$(XF_BAD)/tile_less_one.def,$(XF_BAD)/merge/tevel_ucm_flat.def); then \
	  echo "xtalk-flat-bad: the merge passed a tile DEF that lacks a net"; exit 1; \
	else echo "xtalk-flat-bad: the tile DEF that lacks a net was caught"; fi
	python3 tests/cases/bad_merge_def/strip_tile.py $(XF_FLAT) u_bank_d3 $(XF_BAD)/stripped/tevel_ucm_flat.def
	@if $(call xf_analysis,$(XF_BAD)/stripped/tevel_ucm_flat.def,$(XF_BAD)/stripped,--modes func --sides max); then \
	  echo "xtalk-flat-bad: the analysis passed a flat DEF without one tile's wiring"; exit 1; \
	else echo "xtalk-flat-bad: the flat DEF without one tile's wiring was caught"; fi
	cp constraints/tevel_ucm_*.sdc $(XF_BAD)/constraints/
	sed -i -e 's/-period 1000 /-period 900 /' -e 's/-period 2000 /-period 1800 /' $(XF_BAD)/constraints/tevel_ucm_func.sdc
	@if $(call xf_analysis,$(XF_FLAT),$(XF_BAD)/clock,--modes func --sides max --sdc-dir $(XF_BAD)/constraints); then \
	  echo "xtalk-flat-bad: the analysis passed a tighter clock"; exit 1; \
	else echo "xtalk-flat-bad: the tighter clock was caught"; fi
