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
