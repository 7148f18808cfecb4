# Track budget, repeater pitch and the causes of the top's crosstalk misses,
# on release 1.2's final layouts (make xtalk-eco). These read the layouts
# and never rebuild them.

BUDGET_BUILD ?= build/budget
BUDGET_DEF   ?= $(XE_TOP_BUILD)/final/tevel_ucm.def
BUDGET_DB    ?= $(XE_TOP_BUILD)/final/tevel_ucm.odb
BUDGET_VIEWS ?= $(XE_TILE_BUILD)/views
BUDGET_XTALK ?= build/xtalk/top

.PHONY: track-budget repeater-pitch xtalk-causes
track-budget:
	python3 scripts/track_budget.py --def $(BUDGET_DEF) --tile-lef $(BUDGET_VIEWS)/ucm_bank.lef --out $(BUDGET_BUILD)

repeater-pitch:
	python3 scripts/repeater_pitch.py --out $(BUDGET_BUILD)

# One timing session at SS with two threads, then the summary by class
xtalk-causes:
	python3 scripts/xtalk_causes.py --pnr '$(PNR)' --db $(BUDGET_DB) --def $(BUDGET_DEF) \
	  --tile-views $(BUDGET_VIEWS) --analysis $(BUDGET_XTALK) --out $(BUDGET_BUILD)/causes
