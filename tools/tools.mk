# Tools of the flow and the words the Makefile calls them with

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
LINT := verilator
OPENROAD := openroad

THREADS ?= 4

# Versions, part of every stage's input hash
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(EQUIV) --version; $(LINT) --version)

ASAP7 := $(FLOW_HOME)/platforms/asap7
SRAM_VIEWS := $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lef/fakeram_256x128.lef

# Synthesis of one level: $(call synthesize,TOP,SDC,OUT,OPTIONS,RTL)
# OPTIONS: -blackbox MODULE, -macro LIB LEF
synthesize = $(SYNTH) tools/synth.tcl -top $(1) -sdc $(2) -out $(3) -threads $(THREADS) $(4) -- $(5) \
	> $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
bank_synth_options = -macro $(SRAM_VIEWS)
top_synth_options = -blackbox ucm_bank $(if $(SYNTH_BANK_LIB),-macro $(SYNTH_BANK_LIB) $(SYNTH_BANK_LEF))

# Folders that a synthesis run leaves for the equivalence checker, cleared
# before the next: $(call synth_scratch,OUT)
synth_scratch = $(1)/stages $(1)/hints

# The log line with the cell count and the estimated slack: $(call synth_headline,LOG)
synth_headline = grep -h 'Note: \[FLOW-040\]' $(1)

# Equivalence of a netlist with the RTL: $(call prove,LEVEL,NETLIST,SYNTH_DIR,WORK_DIR,RTL)
prove = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) tools/eqcheck/prove.sh $(1) $(2) $(3) $(4) $(5)

# Files of the equivalence jobs, part of their stamps
EQUIV_FILES := tools/eqcheck/prove.sh tools/eqcheck/scan_off.py
EQUIV_JOB_ucm_bank := tools/eqcheck/ucm_bank.yaml
EQUIV_JOB_tevel_ucm := tools/eqcheck/tevel_ucm.yaml

# Run table from the synthesis summaries: $(call synth_table,RUN,LANES,SUMMARY_DIRS)
synth_table = python3 tools/synth_table.py --run $(1) --lanes $(2) --table runs/synth.csv $(3)

# Lint of the RTL: $(call lint,TOP,FILES)
# The kit's clock gate is a port stub, since its own model is a timing model with primitives.
lint_stubs = build/lint/ICGx1_ASAP7_75t_L.sv
define lint_stub_text
// Port stub of the kit clock gate for lint
/* verilator lint_off UNUSEDSIGNAL */
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK;
endmodule
endef
export lint_stub_text
lint = $(LINT) --lint-only -Wall --top-module $(1) $(lint_stubs) tb/fakeram_256x128.sv $(2)

# Every tool of the flow is on PATH
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(LINT) $(OPENROAD); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is not installed on this machine"; exit 1; }; \
	done

# Testbenches in the simulator
# Every run of the top's testbench as design.json lists them and of the tile
# testbench as signoff/ucm_bank.toml lists them, each with the first clock's
# period as sign-off adds it. A run passes only when it exits 0 with BENCH PASS
# as its last line, so make stops at the first run that fails. BENCH_CASES
# points the top's testbench at another folder of cases.
BENCH_BUILD := build/bench
BENCH_CASES ?= tests/cases
BENCH_MODELS := tests/scan/ICGx1_ASAP7_75t_L.v tb/fakeram_256x128.sv
bench_list = $(shell python3 -c 'import json; print(*json.load(open("$(1)"))$(2))')
BENCH_PERIOD := $(shell python3 -c 'import json; print("%g" % json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_TOP_RUNS := $(patsubst +test=%,%,$(call bench_list,design.json,["bench"]["plusargs"]))
BENCH_TILE_RUNS := $(patsubst +seed=%,%,$(shell python3 -c 'import tomllib; \
	print(*tomllib.load(open("signoff/ucm_bank.toml", "rb"))["extra_bench"][0]["plusargs"])'))

# One run: $(call bench_run,FILE_LIST,TOP,PLUSARGS,LOG)
# The testbench has a watchdog of its own, and a run that hangs all the same
# is stopped after ten minutes and fails.
bench_run = { mkdir -p $(dir $(4)); \
	timeout 600 $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(3) +period_ns=$(BENCH_PERIOD) > $(4) 2>&1; \
	status=$$?; verdict=$$(tail -n 1 $(4)); echo "$(4): exit $$status, $$verdict"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; }

.PHONY: bench bench-top bench-tile bench-bad
bench: bench-top bench-tile
bench-top: $(addprefix bench-top-,$(BENCH_TOP_RUNS))
	@test -n "$(BENCH_TOP_RUNS)" || { echo "bench: no runs of the top's testbench in design.json"; exit 1; }

bench-tile: $(addprefix bench-tile-,$(BENCH_TILE_RUNS))
	@test -n "$(BENCH_TILE_RUNS)" || { echo "bench: no runs of the tile testbench in signoff/ucm_bank.toml"; exit 1; }

$(BENCH_BUILD)/top.f: design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_MODELS) $(call bench_list,design.json,["files"]) \
	  $(call bench_list,design.json,["bench"]["files"]) > $@

$(BENCH_BUILD)/tile.f: designs/ucm_bank.json signoff/ucm_bank.toml
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_MODELS) $(call bench_list,designs/ucm_bank.json,["files"]) tb/ucm_bank_tb.sv > $@

bench-top-%: $(BENCH_BUILD)/top.f
	@$(call bench_run,$<,tevel_ucm_tb,+test=$* +cases=$(BENCH_CASES),$(BENCH_BUILD)/top/$*.log)

bench-tile-%: $(BENCH_BUILD)/tile.f
	@$(call bench_run,$<,ucm_bank_tb,+seed=$*,$(BENCH_BUILD)/tile/seed_$*.log)

# The bad case: the banks run with one expected category changed, which must
# end with a non-zero exit and BENCH FAIL (1 errors) as its last line
bench-bad: $(BENCH_BUILD)/top.f
	python3 tests/cases/bad_bench/make_bad_case.py tests/cases banks $(BENCH_BUILD)/bad
	@if $(call bench_run,$<,tevel_ucm_tb,+test=banks +cases=$(BENCH_BUILD)/bad,$(BENCH_BUILD)/bad/banks.log); then \
	  echo "bench-bad: the testbench passed a wrong expected result"; exit 1; \
	fi
	@if [ "$$(tail -n 1 $(BENCH_BUILD)/bad/banks.log)" != "BENCH FAIL (1 errors)" ]; then \
	  echo "bench-bad: the run did not end on the planted error alone"; exit 1; \
	fi
	@echo "bench-bad: the wrong expected result was caught"
