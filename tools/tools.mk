# Tools of the flow: paths, threads and the commands that run them

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= /usr/local/bin/gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= /usr/local/bin/eqcheck
POPPY   ?= /usr/local/bin/poppy
OPENROAD_VIEWER ?= openroad

# Threads are pinned so that runs repeat exactly
export NUM_CORES := 4
SYNTH_THREADS := 4
EQUIV_THREADS := 4

# Stock flow scripts, run on the router
FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE := $(LAYPNR)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# Versions, part of every stage's input hash
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) -version 2>/dev/null; $(EQCHECK) --version 2>/dev/null)

# Synthesis: $(1) output folder; the script reads the level's variables from the environment
synth_run = mkdir -p $(1) && \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(1) \
	$(GATESYN) --run-record $(1)/synth.run.json $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -40 $(1)/synth.log; exit 1; }

# A layout script in a session of its own: $(1) script, $(2) log file
layout_run = $(LAYPNR) -no_init -no_splash -threads $(NUM_CORES) -exit -log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -40 $(2); exit 1; }

# A picture from a DEF: $(1) script
picture_run = QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEWER) -no_init -no_splash -exit $(1)

# A picture with highlights, which only the viewer's graphical mode draws: $(1) script
picture_gui_run = QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_VIEWER) -gui -threads 1 -no_init -no_splash -exit $(1)

# Equivalence of a netlist with the RTL: $(1) work folder, $(2) netlist, $(3) synthesis stages
equiv_run = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQUIV_THREADS=$(EQUIV_THREADS) \
	$(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3)

# The tools are there and answer with their versions
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(GATESYN) --version && $(LAYPNR) -version && $(EQCHECK) --version && $(POPPY) --version
