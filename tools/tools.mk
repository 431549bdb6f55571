# Commands of the tools behind each step, included by the top-level Makefile

# Synthesis
SYN_VERSION := $(shell gatesyn --version 2>/dev/null)
SYN_EFFORT ?= high
SYN_RUN = gatesyn --run-record $(SYN_DIR)/synth.run.json tools/synth.tcl
# Revision 2.0 has a script of its own, with clock gating
R20_SYN_SCRIPT := tools/synth_2_0.tcl
R20_SYN_RUN = gatesyn --run-record $(R20_SYN_DIR)/synth.run.json $(R20_SYN_SCRIPT)
# Revision 2.1: the same, with the layout's losses in the estimate
R21_SYN_SCRIPT := tools/synth_2_1.tcl
R21_SYN_RUN = gatesyn --run-record $(R21_SYN_DIR)/synth.run.json $(R21_SYN_SCRIPT)
# Revision 3.0: the script of revision 2.1 on its own sources
R30_SYN_RUN = gatesyn --run-record $(R30_SYN_DIR)/synth.run.json $(R21_SYN_SCRIPT)

# Place and route: $(call LAYOUT_RUN,SCRIPT,LOG,RECORD)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
# Each stage's hook names the end checks that its run record judges.
LAYOUT_RUN = LAYOUT_HOOKS=tools/hooks laypnr -exit -no_init -no_splash -threads $(THREADS) --run-record $(3) -log $(2) $(1)

# The layout tool alone, for the own checks that time the saved database
LAYOUT_TOOL := laypnr

# A session that writes views: $(call LAYOUT_VIEWS_RUN,SCRIPT,LOG)
LAYOUT_VIEWS_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Gate netlist of a saved layout: $(call NETLIST_RUN,DATABASE,VERILOG,LOG)
NETLIST_RUN = DATABASE=$(1) VERILOG=$(2) laypnr -exit -no_init -no_splash -log $(3) tools/write_netlist.tcl

# Equivalence to the RTL: $(call EQUIV_RUN,WORK,NETLIST)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_RUN = tools/equivalence.sh $(1) $(2) $(SYN_DIR)/stages $(RTL)
R20_EQUIV_RUN = tools/equivalence.sh $(1) $(2) $(R20_SYN_DIR)/stages $(R20_RTL)
R21_EQUIV_RUN = tools/equivalence.sh $(1) $(2) $(R21_SYN_DIR)/stages $(R21_RTL)
R30_EQUIV_RUN = tools/equivalence.sh $(1) $(2) $(R30_SYN_DIR)/stages $(R30_RTL)

# Simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Every tool of the flow must be installed
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy signoff; do command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; done
