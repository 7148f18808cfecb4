# Functional ECOs on the routed top of a frozen release. Included by the
# Makefile after flow/flow.mk.
#
# The patch in eco/NAME is applied to a copy of the RTL, testbench, model,
# cases and design.json in build/eco_NAME/src. That copy is synthesized as
# the release was, scripts/eco_cones.py finds the changed registers and the
# gates of their cones, and flow/top/eco.tcl edits the release's final
# database. build/eco_NAME/final then holds what build/tevel_ucm/final holds.

ECO           ?= default_category
ECO_DIR       := eco/$(ECO)
ECO_BUILD     := build/eco_$(ECO)
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCH     := $(ECO_DIR)/$(ECO).patch
include $(ECO_DIR)/settings.mk

ECO_COPIED    := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex) design.json)
ECO_TOP_RTL    = $(addprefix $(ECO_SRC)/,$(call bench_list,design.json,["files"]))

# Patched copy
# The patch holds the RTL, testbench and model. The copy's cases are made
# anew by its own generator, and its design.json names its files from the
# project's root and points every bench run at those cases.
$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCH) scripts/eco_design.py,eco source)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/base.json
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp design.json $(ECO_SRC)/base.json
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 model/gen_cases.py > cases.log
	python3 scripts/eco_design.py --design $(ECO_SRC)/base.json --root $(ECO_SRC) --out $@

# Synthesis of the patched RTL, as the release's
ECO_SYNTH     := $(ECO_BUILD)/synth
ECO_SYNTH_COMMAND = $(call synthesize,tevel_ucm,$(firstword $(TOP_SDC)),$(ECO_SYNTH),$(top_synth_options),$(ECO_TOP_RTL))

$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl,$(ECO_SYNTH_COMMAND))

$(ECO_SYNTH)/tevel_ucm.v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(call synth_scratch,$(ECO_SYNTH))
	$(ECO_SYNTH_COMMAND)
	cp $(TOP_SDC) $(ECO_SYNTH)/
	@$(call synth_headline,$(ECO_SYNTH)/synth.log)

# Changed registers and the gates of their cones
ECO_CONES     := $(ECO_BUILD)/cones
ECO_CELL_LEFS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BANK_LEF)
ECO_CELL_LIBS  = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)))

$(ECO_CONES)/edits.tsv: $(TOP_BUILD)/synth/tevel_ucm.v $(ECO_SYNTH)/tevel_ucm.v $(TOP_FINAL) scripts/eco_cones.py $(ECO_DIR)/settings.mk
	@mkdir -p $(@D)
	@command -v z3 >/dev/null 2>&1 || { echo "eco: the SMT solver z3 is not installed; scripts/eco_cones.py needs it to prove the copied cones (README, tools needed)"; exit 1; }
	python3 scripts/eco_cones.py --old $(TOP_BUILD)/synth/tevel_ucm.v --new $(ECO_SYNTH)/tevel_ucm.v \
	  --routed $(TOP_BUILD)/final/tevel_ucm.v --lef $(ECO_CELL_LEFS) --liberty $(ECO_CELL_LIBS) \
	  --scope $(ECO_SCOPE) --prefix $(ECO_PREFIX) --work $(ECO_CONES) --edits $@.new --report $(ECO_CONES)/report.txt \
	  > $(ECO_CONES)/cones.log 2>&1 || { tail -n 20 $(ECO_CONES)/cones.log; exit 1; }
	mv $@.new $@

# The ECO on the release's final database, on the top's thread count
ECO_FINAL     := $(ECO_BUILD)/final/tevel_ucm.odb
ECO_STAGE_VARS = ECO_OPTIONS=tools/layout_eco.tcl ECO_BUILD=$(ECO_BUILD)/final ECO_PREFIX=$(ECO_PREFIX) \
	ECO_START=$(TOP_FINAL) ECO_EDITS=$(ECO_CONES)/edits.tsv ECO_STITCH_LOG=$(TOP_BUILD)/gplace/gplace.log

$(ECO_BUILD)/final/inputs.sha256 $(ECO_FINAL): override FLOW_THREADS = $(TOP_THREADS)

$(ECO_BUILD)/final/inputs.sha256: $(ECO_CONES)/edits.tsv $(TOP_FINAL) FORCE
	$(call stamp,$(ECO_CONES)/edits.tsv $(TOP_BUILD)/final/inputs.sha256 $(TOP_VIEWS) $(LAYOUT_TOP_SDC) \
	  constraints/tevel_ucm_common.sdc flow/top/eco.tcl tools/layout_eco.tcl $(TOP_COMMON),eco $(TOP_STAGE_ENV) $(ECO_STAGE_VARS))

$(ECO_FINAL): $(ECO_BUILD)/final/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/eco.tcl,$(ECO_BUILD)/final/eco.log,LAYOUT_OPTIONS=tools/layout_top.tcl $(ECO_STAGE_VARS))

$(ECO_BUILD)/final/tevel_ucm.gds: $(ECO_FINAL) $(BANK_GDS) flow/top/merge_gds.py
	@rm -f $@
	$(PYTHON_EXE) flow/top/merge_gds.py --def $(ECO_BUILD)/final/tevel_ucm.def --platform $(PLATFORM_DIR) \
	  --lef $(BANK_LEF) --gds $(BANK_GDS) --out $@ > $(ECO_BUILD)/final/merge_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/final/merge_gds.log; exit 1; }

# Views of the block after the ECO, as for the release
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_BLOCK_LIBS := $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/tevel_ucm_$(corner).lib)
ECO_BLOCK_SDC := $(foreach mode,func shift,$(ECO_VIEWS_DIR)/tevel_ucm_$(mode).sdc)

$(ECO_VIEWS_DIR)/inputs.sha256: $(ECO_FINAL) FORCE
	$(call stamp,$(ECO_BUILD)/final/inputs.sha256 $(LAYOUT_TOP_VIEW_SDC) constraints/tevel_ucm_func.sdc \
	  constraints/tevel_ucm_shift.sdc constraints/tevel_ucm_common.sdc /opt/signoff/sdc.tcl \
	  flow/top/views.tcl flow/top/handoff_sdc.tcl $(TOP_COMMON) $(TOP_VIEWS),views $(TOP_STAGE_ENV))

$(ECO_VIEWS_DIR)/tevel_ucm_%.lib $(ECO_VIEWS_DIR)/tevel_ucm_%.sdc: override FLOW_THREADS = $(TOP_THREADS)

$(ECO_VIEWS_DIR)/tevel_ucm_%.lib: $(ECO_VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/views.tcl,$(ECO_VIEWS_DIR)/views_$*.log,TOP_BUILD=$(ECO_BUILD) VIEW_CORNER=$* \
	  TOP_VIEW_SDC=$(LAYOUT_TOP_VIEW_SDC))

$(ECO_VIEWS_DIR)/tevel_ucm.lef: $(ECO_VIEWS_DIR)/tevel_ucm_SS.lib

$(ECO_VIEWS_DIR)/tevel_ucm_%.sdc: $(ECO_VIEWS_DIR)/inputs.sha256
	@rm -f $@
	$(call run_stage,flow/top/handoff_sdc.tcl,$(ECO_VIEWS_DIR)/sdc_$*.log,TOP_BUILD=$(ECO_BUILD) HANDOFF_MODE=$*)

# Equivalence of the ECO's netlist with the patched RTL
ECO_EQUIV     := build/equiv/eco_$(ECO)

$(ECO_EQUIV)/inputs.sha256: $(ECO_FINAL) $(ECO_SYNTH)/tevel_ucm.v FORCE
	$(call stamp,$(ECO_BUILD)/final/tevel_ucm.v $(ECO_TOP_RTL) $(EQUIV_FILES) $(EQUIV_JOB_tevel_ucm),eco)

$(ECO_EQUIV)/passed: $(ECO_EQUIV)/inputs.sha256
	rm -f $@
	$(call prove,tevel_ucm,$(ECO_BUILD)/final/tevel_ucm.v,$(ECO_SYNTH),$(ECO_EQUIV),$(ECO_TOP_RTL))
	cp $< $@

# Picture of the cells that the ECO added, for its run record
.PHONY: eco-picture
eco-picture: $(ECO_FINAL) flow/top/pictures.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/top/pictures.py --def $(ECO_BUILD)/final/tevel_ucm.def --eco-start $(TOP_BUILD)/final/tevel_ucm.def \
	  --tile-lef $(BANK_LEF) --platform $(PLATFORM_DIR) --out doc/images --width 800 > $(ECO_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/picture.log; exit 1; }
	@cat $(ECO_BUILD)/picture.log

.PHONY: eco-source eco-synth eco-cones eco-layout eco-views eco-equiv eco
eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)/tevel_ucm.v
eco-cones: $(ECO_CONES)/edits.tsv
eco-layout: $(ECO_FINAL) $(ECO_BUILD)/final/tevel_ucm.gds
eco-views: $(ECO_BLOCK_LIBS) $(ECO_VIEWS_DIR)/tevel_ucm.lef $(ECO_BLOCK_SDC)
eco-equiv: $(ECO_EQUIV)/passed
eco: eco-layout eco-views eco-equiv
