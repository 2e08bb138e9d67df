# Stuck-at test generation of the scan design (make -f atpg/atpg.mk TARGET)

ATPG_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ATPG_SRC   := $(ATPG_ROOT)/atpg
ATPG_BUILD := $(ATPG_ROOT)/build/atpg
ATPG_VENV  := $(ATPG_BUILD)/venv
ATPG_PY    := $(ATPG_VENV)/bin/python
ATPG_SIM   := $(ATPG_BUILD)/bin/faultsim

PYTHON3    ?= python3
CXX        ?= g++
PYSAT_PIN  := python-sat==1.9.dev24

KIT_DIR    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
ATPG_LIBS  := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

PART_NETLIST ?= $(ATPG_ROOT)/build/tcf_part/final/tcf_part.v
TOP_NETLIST  ?= $(ATPG_ROOT)/build/tcf_top/final/tcf_top.v
PART_DEF     ?= $(ATPG_ROOT)/build/tcf_part/final/tcf_part.def
TOP_DEF      ?= $(ATPG_ROOT)/build/tcf_top/final/tcf_top.def
ATPG_THREADS ?= 8
ATPG_SEED    ?= 1
ATPG_TIMEOUT ?= 3600
ATPG_REPLAY  ?= 50

LEVEL ?= tcf_part
ATPG_NETLISTS_tcf_part := $(PART_NETLIST)
ATPG_NETLISTS_tcf_top  := $(TOP_NETLIST) $(PART_NETLIST)
ATPG_DEFS_tcf_part     := $(PART_DEF)
ATPG_DEFS_tcf_top      := $(TOP_DEF) $(PART_DEF)

ATPG_OUT := $(ATPG_BUILD)/$(LEVEL)

.PHONY: atpg-tools atpg atpg-tests atpg-replay
.DELETE_ON_ERROR:

# Tools
atpg-tools: $(ATPG_SIM) $(ATPG_VENV)/.installed

$(ATPG_SIM): $(ATPG_SRC)/faultsim.cpp
	@mkdir -p $(@D)
	$(CXX) -O2 -std=c++17 -pthread -Wall -o $@ $<

$(ATPG_VENV)/.installed:
	@rm -rf $(ATPG_VENV)
	$(PYTHON3) -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install --no-cache-dir --quiet $(PYSAT_PIN)
	@touch $@

# One level
atpg: atpg-tools
	@test -f $(ATPG_SRC)/$(LEVEL).toml || { echo "FAIL atpg: no test setup for $(LEVEL)"; exit 1; }
	@for f in $(ATPG_NETLISTS_$(LEVEL)) $(ATPG_DEFS_$(LEVEL)); do \
	  test -f $$f || { echo "FAIL atpg: missing $$f"; exit 1; }; done
	@mkdir -p $(ATPG_OUT)
	@rm -f $(ATPG_OUT)/inputs.sha
	timeout $(ATPG_TIMEOUT) $(ATPG_PY) $(ATPG_SRC)/tcf_atpg.py --level $(LEVEL) \
	  --setup $(ATPG_SRC)/$(LEVEL).toml \
	  $(addprefix --netlist ,$(ATPG_NETLISTS_$(LEVEL))) $(addprefix --def ,$(ATPG_DEFS_$(LEVEL))) \
	  $(addprefix --liberty ,$(ATPG_LIBS)) --out $(ATPG_OUT) --simulator $(ATPG_SIM) \
	  --threads $(ATPG_THREADS) --seed $(ATPG_SEED)

# The same run only when the content of its inputs has changed since the last
# one, for the hand-off, which follows make signoff's run
ATPG_INPUTS = $(ATPG_SRC)/$(LEVEL).toml $(if $(filter tcf_top,$(LEVEL)),$(ATPG_SRC)/tcf_part.toml) \
	$(ATPG_NETLISTS_$(LEVEL)) $(ATPG_DEFS_$(LEVEL)) $(ATPG_LIBS) $(sort $(wildcard $(ATPG_SRC)/*.py $(ATPG_SRC)/*.cpp))

.PHONY: atpg-current
atpg-current: atpg-tools
	@mkdir -p $(ATPG_OUT)
	@{ echo "$(LEVEL) threads $(ATPG_THREADS) seed $(ATPG_SEED)"; sha256sum $(ATPG_INPUTS) | cut -d' ' -f1; } > $(ATPG_OUT)/inputs.sha.new
	@if cmp -s $(ATPG_OUT)/inputs.sha.new $(ATPG_OUT)/inputs.sha && test -s $(ATPG_OUT)/$(LEVEL).patterns \
	  && test -s $(ATPG_OUT)/$(LEVEL).faults && test -s $(ATPG_OUT)/$(LEVEL).log; then \
	  echo "atpg: $(LEVEL)'s patterns are those of its inputs"; rm -f $(ATPG_OUT)/inputs.sha.new; \
	else \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) atpg LEVEL=$(LEVEL) && mv -f $(ATPG_OUT)/inputs.sha.new $(ATPG_OUT)/inputs.sha; \
	fi

# The first patterns of each kind replayed on the netlist from the cells' functions alone
atpg-replay: atpg-tools
	@test -f $(ATPG_OUT)/$(LEVEL).patterns || { echo "FAIL atpg-replay: no patterns of $(LEVEL)"; exit 1; }
	timeout $(ATPG_TIMEOUT) $(ATPG_PY) $(ATPG_SRC)/replay.py --setup $(ATPG_SRC)/$(LEVEL).toml \
	  $(addprefix --netlist ,$(ATPG_NETLISTS_$(LEVEL))) $(addprefix --liberty ,$(ATPG_LIBS)) \
	  --patterns $(ATPG_OUT)/$(LEVEL).patterns --count $(ATPG_REPLAY)

# The program's own cases
atpg-tests: atpg-tools
	timeout 120 $(ATPG_PY) $(ATPG_SRC)/tests/run_tests.py --simulator $(ATPG_SIM) \
	  $(addprefix --liberty ,$(ATPG_LIBS)) --out $(ATPG_BUILD)/tests
