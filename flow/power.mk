# Where release 2.0's power goes (run power-1): release 2.0's tile measured
# again on release 1.1's patched bench, the same bench as release 2.0's top
# and release 2.1's tile, then both levels by class and unit, and each tile
# copy's SRAM accesses. Included by the Makefile after flow/rel21.mk.

POWER_BUILD    := build/power-1
POWER_TILE_RUN := $(POWER_BUILD)/tile
POWER_TOP_RUN  := build/signoff/tevel_ucm_2
POWER_COPY     := $(patsubst dut.%,%,$(R21_POWER_COPY))

# Tile before the SRAM clock gate
POWER_TILE_COMMAND = signoff run signoff/ucm_bank_21.toml --only power -j 4 -D tile=$(T2_TILE_ECO) \
	-D design=$(R21_BEFORE)/ucm_bank.json -D synth=$(BANK_BUILD)/synth/ucm_bank.v --out $(POWER_TILE_RUN)

$(POWER_TILE_RUN)/report.json: $(R21_BEFORE)/ucm_bank.json $(T2_TILE_FINAL)
	@mkdir -p $(POWER_BUILD)
	$(POWER_TILE_COMMAND) || { rm -f $@; exit 1; }

.PHONY: power-1
power-1: $(R21_BEFORE)/ucm_bank.json $(T2_TILE_FINAL)
	@mkdir -p $(POWER_BUILD)
	$(POWER_TILE_COMMAND) || { rm -f $(POWER_TILE_RUN)/report.json; exit 1; }

# Classes and accesses
POWER_KIT_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
POWER_SRAM     = --liberty $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib --limits signoff/ucm_bank.limits.toml

$(POWER_TOP_RUN)/report.json:
	@echo "$@ is missing: it comes from make signoff (release 2.0's top)"; exit 1

.PHONY: power-classes power-classes-bad
power-classes: $(POWER_TILE_RUN)/report.json $(POWER_TOP_RUN)/report.json scripts/power_classes.py
	python3 scripts/power_classes.py --run $(POWER_TOP_RUN) --netlist $(T2_BUILD)/final/tevel_ucm.v \
	  --tile-run $(POWER_TILE_RUN) --tile-netlist $(T2_TILE_ECO)/final/ucm_bank.v --tile-copy $(POWER_COPY) \
	  --lef $(POWER_KIT_LEFS) $(T2_TILE_ECO)/views/ucm_bank.lef $(POWER_SRAM) --registers 20 \
	  --out $(POWER_BUILD)/classes.txt

# The small run must pass, and each copy with one fault must fail
POWER_SMALL := tests/cases/bad_power
POWER_BAD   := $(POWER_BUILD)/bad
POWER_SMALL_RUN = python3 scripts/power_classes.py --netlist $(POWER_SMALL)/netlist.v --lef $(POWER_KIT_LEFS) \
	$(POWER_SRAM) --run

power-classes-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BUILD)
	$(POWER_SMALL_RUN) $(POWER_SMALL)/run > /dev/null
	python3 $(POWER_SMALL)/make_bad.py $(POWER_BAD) > $(POWER_BAD).list
	@test -s $(POWER_BAD).list
	@for case in $$(cat $(POWER_BAD).list); do \
	  if $(POWER_SMALL_RUN) $(POWER_BAD)/$$case > $(POWER_BAD)/$$case.log 2>&1; then \
	    echo "power-classes-bad: $$case passed"; exit 1; \
	  else echo "power-classes-bad: $$case caught: $$(tail -n 1 $(POWER_BAD)/$$case.log)"; fi; \
	done

# Release 2.1's power by class, from its own sign-off runs (make signoff)
.PHONY: power-classes-21
power-classes-21: scripts/power_classes.py
	python3 scripts/power_classes.py --run build/signoff/tevel_ucm_21 --netlist $(T21_BUILD)/final/tevel_ucm.v \
	  --tile-run build/signoff/ucm_bank_21 --tile-netlist $(R21_BUILD)/final/ucm_bank.v --tile-copy $(POWER_COPY) \
	  --lef $(POWER_KIT_LEFS) $(R21_BUILD)/views/ucm_bank.lef $(POWER_SRAM) --registers 20 \
	  --out build/signoff/power_classes_21.txt
