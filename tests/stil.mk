# STIL program, its read-back and the test report of a level (make -f tests/stil.mk TARGET LEVEL=...)

STIL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(STIL_ROOT)/tools/checks.mk
CHECK_THREADS := 2

LEVEL    ?= tcf_part
PATTERNS ?= $(STIL_ROOT)/build/atpg/$(LEVEL)/$(LEVEL).patterns
FAULTS   ?= $(STIL_ROOT)/build/atpg/$(LEVEL)/$(LEVEL).faults
ATPG_LOG ?= $(STIL_ROOT)/build/atpg/$(LEVEL)/$(LEVEL).log

STIL_BUILD  ?= $(STIL_ROOT)/build/stil/$(LEVEL)
STIL_FILE   := $(STIL_BUILD)/$(LEVEL).stil
STIL_REPORT := $(STIL_BUILD)/$(LEVEL)_test_report.rst
STIL_TIMEOUT ?= 1800

WRITE_STIL  := $(STIL_ROOT)/scripts/write_stil.py
READ_STIL   := $(STIL_ROOT)/scripts/read_stil.py
TEST_REPORT := $(STIL_ROOT)/scripts/test_report.py
PLANT       := $(STIL_ROOT)/tests/stil/plant.py
SELFTEST    := $(STIL_ROOT)/tests/stil
SELF_BUILD  := $(STIL_ROOT)/build/stil/selftest

.PHONY: stil stil-check stil-check-planted test-report stil-selftest stil-scale stil-sim stil-sim-planted stil-sim-chains stil-sim-whole \
        stil-crosscheck stil-crosscheck-planted

# STIL program
stil:
	@mkdir -p $(STIL_BUILD)
	@rm -f $(STIL_FILE)
	@start=$$(date +%s.%N); \
	if timeout $(STIL_TIMEOUT) python3 $(WRITE_STIL) $(PATTERNS) --out $(STIL_FILE) > $(STIL_BUILD)/write.log 2>&1; then \
	  echo "PASS stil $(LEVEL): $$(tail -1 $(STIL_BUILD)/write.log | sed 's/^write_stil: //') in $$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f') s"; \
	else \
	  cat $(STIL_BUILD)/write.log; echo "FAIL stil $(LEVEL): no STIL program written from $(PATTERNS)"; exit 1; \
	fi

# Read-back of every pattern and chain against the pattern file
stil-check: stil
	@start=$$(date +%s.%N); \
	timeout $(STIL_TIMEOUT) python3 $(READ_STIL) $(STIL_FILE) $(PATTERNS) > $(STIL_BUILD)/check.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	if [ $$status -eq 0 ] && grep -q "^PASS stil-check" $(STIL_BUILD)/check.log; then \
	  echo "$$(grep "^PASS stil-check" $(STIL_BUILD)/check.log) in $$seconds s"; \
	else \
	  head -25 $(STIL_BUILD)/check.log; echo "FAIL stil-check $(LEVEL) (exit $$status, log $(STIL_BUILD)/check.log)"; exit 1; \
	fi

# Copies with one unload bit flipped and one scan cell moved: the read-back must
# fail on each, for the planted reason
stil-check-planted: stil
	@failed=0; \
	for plant in unload-bit:"unload differs in 1 bits" move-cell:"cell order or inversion differs"; do \
	  mode=$${plant%%:*}; reason=$${plant#*:}; copy=$(STIL_BUILD)/planted_$$mode.stil; \
	  python3 $(PLANT) $$mode $(STIL_FILE) $$copy > $(STIL_BUILD)/planted_$$mode.log 2>&1 || { \
	    cat $(STIL_BUILD)/planted_$$mode.log; echo "FAIL stil-check-planted: $$mode not planted"; exit 1; }; \
	  ! cmp -s $(STIL_FILE) $$copy || { echo "FAIL stil-check-planted: $$mode copy equals the original"; exit 1; }; \
	  if timeout $(STIL_TIMEOUT) python3 $(READ_STIL) $$copy $(PATTERNS) >> $(STIL_BUILD)/planted_$$mode.log 2>&1; then \
	    echo "  $$mode: the read-back passed"; failed=1; \
	  elif ! grep -q "$$reason" $(STIL_BUILD)/planted_$$mode.log; then \
	    echo "  $$mode: the read-back failed, but not on '$$reason'"; failed=1; \
	  else \
	    echo "  $$mode: failed as planted ($$(grep -m1 "$$reason" $(STIL_BUILD)/planted_$$mode.log | sed 's/^ *//'))"; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS stil-check-planted $(LEVEL)"; else echo "FAIL stil-check-planted $(LEVEL)"; exit 1; fi

# Test report
test-report: stil
	@rm -f $(STIL_REPORT)
	@timeout $(STIL_TIMEOUT) python3 $(TEST_REPORT) --faults $(FAULTS) --patterns $(PATTERNS) --stil $(STIL_FILE) \
	  $(if $(ATPG_LOG),--log $(ATPG_LOG)) --out $(STIL_REPORT) > $(STIL_BUILD)/report.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ -s $(STIL_REPORT) ]; then tail -1 $(STIL_BUILD)/report.log; \
	else cat $(STIL_BUILD)/report.log; echo "FAIL test-report $(LEVEL) (exit $$status)"; exit 1; fi

# Second reading by the Semi-ATE STIL parser (pinned in tests/stil/requirements.txt,
# installed in its own environment), compared vector by vector with the read-back's
STIL_VENV  := $(STIL_ROOT)/build/stil/venv
CROSSCHECK := $(STIL_ROOT)/tests/stil/stil_crosscheck.py
XC_BUILD    = $(STIL_BUILD)/crosscheck

$(STIL_VENV)/installed: $(STIL_ROOT)/tests/stil/requirements.txt
	@rm -rf $(STIL_VENV)
	@python3 -m venv $(STIL_VENV) && $(STIL_VENV)/bin/pip install -q --no-deps -r $< > $(STIL_VENV).log 2>&1 \
	  || { cat $(STIL_VENV).log; echo "FAIL stil-crosscheck: the Semi-ATE STIL parser did not install"; exit 1; }
	@touch $@

# $(1) cycles file, $(2) log
define crosscheck_run
	timeout $(STIL_TIMEOUT) $(STIL_VENV)/bin/python $(CROSSCHECK) $(STIL_FILE) $(1) --work $(XC_BUILD)/dump > $(2) 2>&1
endef

stil-crosscheck: stil $(STIL_VENV)/installed
	@rm -rf $(XC_BUILD) && mkdir -p $(XC_BUILD)
	@timeout $(STIL_TIMEOUT) python3 $(READ_STIL) $(STIL_FILE) $(PATTERNS) --cycles $(XC_BUILD)/cycles.txt > $(XC_BUILD)/check.log 2>&1 \
	  || { cat $(XC_BUILD)/check.log; echo "FAIL stil-crosscheck $(LEVEL): the program does not read back"; exit 1; }
	@start=$$(date +%s); $(call crosscheck_run,$(XC_BUILD)/cycles.txt,$(XC_BUILD)/crosscheck.log); status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^PASS stil-crosscheck" $(XC_BUILD)/crosscheck.log; then \
	  echo "$$(grep "^PASS stil-crosscheck" $(XC_BUILD)/crosscheck.log) ($$(( $$(date +%s) - start )) s)"; \
	else grep -v "in progress" $(XC_BUILD)/crosscheck.log | tail -25; echo "FAIL stil-crosscheck $(LEVEL) (exit $$status)"; exit 1; fi

# One scan-in code of the read-back's cycles flipped: the comparison must fail on it
stil-crosscheck-planted: stil-crosscheck
	@awk 'BEGIN { done = 0 } /^S / && !done { n++ } /^S / && !done && n == 2 { \
	  c = substr($$2, 1, 1); $$2 = (c == "0" ? "1" : "0") substr($$2, 2); done = 1 } { print }' \
	  $(XC_BUILD)/cycles.txt > $(XC_BUILD)/planted.txt
	@! cmp -s $(XC_BUILD)/cycles.txt $(XC_BUILD)/planted.txt || { echo "FAIL stil-crosscheck-planted: nothing planted"; exit 1; }
	@if $(call crosscheck_run,$(XC_BUILD)/planted.txt,$(XC_BUILD)/planted.log); then \
	  echo "FAIL stil-crosscheck-planted $(LEVEL): a flipped scan-in code passed"; exit 1; fi
	@grep -q "shift 0: the data of .* differ" $(XC_BUILD)/planted.log \
	  || { tail -5 $(XC_BUILD)/planted.log; echo "FAIL stil-crosscheck-planted $(LEVEL): failed, but not on the flipped code"; exit 1; }
	@echo "PASS stil-crosscheck-planted $(LEVEL): $$(grep -m1 "the data of" $(XC_BUILD)/planted.log | sed 's/^ *//')"

# Hand-made set: every target, then inputs that each script must refuse
define must_fail
	@rm -f $(SELF_BUILD)/refused.out
	@if $(2) > $(SELF_BUILD)/refused.log 2>&1; then \
	  echo "  $(1): accepted"; echo "FAIL stil-selftest: $(1) was accepted"; exit 1; \
	elif [ -e $(SELF_BUILD)/refused.out ]; then \
	  echo "FAIL stil-selftest: $(1) was refused, but an output was written"; exit 1; \
	elif ! grep -q "$(3)" $(SELF_BUILD)/refused.log; then \
	  cat $(SELF_BUILD)/refused.log; echo "FAIL stil-selftest: $(1) was refused, but not on '$(3)'"; exit 1; \
	else \
	  echo "  $(1): refused ($$(grep -m1 "$(3)" $(SELF_BUILD)/refused.log | cut -c1-200))"; \
	fi
endef

SELF_MAKE = $(MAKE) --no-print-directory -f $(STIL_ROOT)/tests/stil.mk LEVEL=mini STIL_BUILD=$(SELF_BUILD) \
	PATTERNS=$(SELFTEST)/mini.patterns FAULTS=$(SELFTEST)/mini.faults ATPG_LOG=

stil-selftest:
	@rm -rf $(SELF_BUILD) && mkdir -p $(SELF_BUILD)
	@$(SELF_MAKE) stil-check stil-check-planted test-report stil-crosscheck-planted
	@sed 's/ RE - / XX - /' $(SELFTEST)/mini.faults > $(SELF_BUILD)/unknown_class.faults
	@sed 's/^faults 10$$/faults 11/' $(SELFTEST)/mini.faults > $(SELF_BUILD)/count.faults
	@sed 's/^load 1011001$$/load 101100/' $(SELFTEST)/mini.patterns > $(SELF_BUILD)/short_load.patterns
	@sed 's/^pi 01101110110$$/pi 01111110110/' $(SELFTEST)/mini.patterns > $(SELF_BUILD)/scan_en_high.patterns
	@sed 's/^po 1X01$$/po 1X00/' $(SELFTEST)/mini.patterns > $(SELF_BUILD)/other_po.patterns
	@head -n -4 $(SELF_BUILD)/mini.stil > $(SELF_BUILD)/truncated.stil
	@sed 's/"_rst"=01;/"_rst"=01 ;  "_po"=X;/' $(SELF_BUILD)/mini.stil > $(SELF_BUILD)/twice.stil
	$(call must_fail,test report of a fault list with an unknown class,python3 $(TEST_REPORT) \
	  --faults $(SELF_BUILD)/unknown_class.faults --patterns $(SELFTEST)/mini.patterns --stil $(SELF_BUILD)/mini.stil \
	  --out $(SELF_BUILD)/refused.out,unknown class XX)
	$(call must_fail,test report of a fault list whose count differs from its header,python3 $(TEST_REPORT) \
	  --faults $(SELF_BUILD)/count.faults --patterns $(SELFTEST)/mini.patterns --stil $(SELF_BUILD)/mini.stil \
	  --out $(SELF_BUILD)/refused.out,the header gives 11 faults)
	$(call must_fail,test report of a pattern with a short load,python3 $(TEST_REPORT) \
	  --faults $(SELFTEST)/mini.faults --patterns $(SELF_BUILD)/short_load.patterns --stil $(SELF_BUILD)/mini.stil \
	  --out $(SELF_BUILD)/refused.out,load has 6 bits)
	$(call must_fail,test report of a STIL program written from other patterns,python3 $(TEST_REPORT) \
	  --faults $(SELFTEST)/mini.faults --patterns $(SELF_BUILD)/other_po.patterns --stil $(SELF_BUILD)/mini.stil \
	  --out $(SELF_BUILD)/refused.out,was not written from)
	$(call must_fail,test report with a log that does not exist,python3 $(TEST_REPORT) \
	  --faults $(SELFTEST)/mini.faults --patterns $(SELFTEST)/mini.patterns --stil $(SELF_BUILD)/mini.stil \
	  --log $(SELF_BUILD)/absent.log --out $(SELF_BUILD)/refused.out,No such file)
	$(call must_fail,STIL program of a pattern with a short load,python3 $(WRITE_STIL) \
	  $(SELF_BUILD)/short_load.patterns --out $(SELF_BUILD)/refused.out,load has 6 bits)
	$(call must_fail,STIL program of a capture pattern with scan_en high,python3 $(WRITE_STIL) \
	  $(SELF_BUILD)/scan_en_high.patterns --out $(SELF_BUILD)/refused.out,scan_en is 1 in a capture pattern)
	$(call must_fail,read-back of a truncated STIL program,python3 $(READ_STIL) \
	  $(SELF_BUILD)/truncated.stil $(SELFTEST)/mini.patterns,file ends inside a block)
	$(call must_fail,read-back of a STIL program with a parameter given twice,python3 $(READ_STIL) \
	  $(SELF_BUILD)/twice.stil $(SELFTEST)/mini.patterns,parameter _po given twice)
	@echo "PASS stil-selftest"

# Run time at the top's size: random data on the real ports and flops, 1,100 patterns
SCALE_BUILD := $(STIL_ROOT)/build/stil/scale
SCALE_NETLISTS ?= /var/cache/tcf/inputs14
stil-scale:
	@mkdir -p $(SCALE_BUILD)
	@test -f $(SCALE_BUILD)/tcf_top.patterns || python3 $(SELFTEST)/scale_patterns.py \
	  --partition $(SCALE_NETLISTS)/tcf_part.v --top $(SCALE_NETLISTS)/tcf_top_eco.v --out $(SCALE_BUILD)/tcf_top.patterns
	@$(MAKE) --no-print-directory -f $(STIL_ROOT)/tests/stil.mk LEVEL=tcf_top STIL_BUILD=$(SCALE_BUILD) \
	  PATTERNS=$(SCALE_BUILD)/tcf_top.patterns STIL_TIMEOUT=60 stil-check

# Netlist run of the STIL program: its cycles applied to the level's final netlist
# with the kit's models, every L and H strobe compared. STIL_SIM_PATTERNS ends the
# run with the unload of that many patterns.
KIT_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST      ?= $(STIL_ROOT)/build/$(LEVEL)/final/$(LEVEL).v
PART_NETLIST ?= $(STIL_ROOT)/build/tcf_part/final/tcf_part.v
STIL_MODELS   = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
STIL_SIM_PATTERNS ?=
STIL_SIM_TIMEOUT  ?= 3600
STIL_BENCH := $(STIL_ROOT)/tests/stil/stil_bench.py
SIM_BUILD   = $(STIL_BUILD)/sim
sim_netlists = $(if $(filter tcf_top,$(LEVEL)),$(PART_NETLIST)) $(NETLIST)

# $(1) cycles file, $(2) log
define stil_sim_run
	@echo "+cycles=$(1)" > $(SIM_BUILD)/plusargs.f
	@start=$$(date +%s); \
	$(call netlist_sim,$(STIL_MODELS) $(sim_netlists) $(SIM_BUILD)/tcf_stil_tb.sv,tcf_stil_tb,,$(SIM_BUILD)/plusargs.f,$(2),$(STIL_SIM_TIMEOUT)); \
	status=$$?; grep "^STIL SIM MISMATCH" $(2) | head -20; \
	if [ $$status -eq 0 ] && [ "$$(grep -c "^STIL SIM PASS" $(2))" = 1 ]; then \
	  echo "PASS stil-sim $(LEVEL): $$(grep "^STIL SIM PASS" $(2) | cut -d' ' -f4-) on $(notdir $(NETLIST)) ($$(( $$(date +%s) - start )) s)"; \
	else \
	  grep "^STIL SIM FAIL" $(2); echo "FAIL stil-sim $(LEVEL) (exit $$status, log $(2))"; exit 1; \
	fi
endef

stil-sim: stil
	@rm -rf $(SIM_BUILD) && mkdir -p $(SIM_BUILD)
	@for netlist in $(sim_netlists); do test -s $$netlist || { echo "FAIL stil-sim $(LEVEL): no netlist $$netlist"; exit 1; }; done
	@timeout $(STIL_TIMEOUT) python3 $(READ_STIL) $(STIL_FILE) $(PATTERNS) --cycles $(SIM_BUILD)/cycles.txt \
	  $(if $(STIL_SIM_PATTERNS),--cycles-patterns $(STIL_SIM_PATTERNS)) > $(SIM_BUILD)/check.log 2>&1 \
	  || { cat $(SIM_BUILD)/check.log; echo "FAIL stil-sim $(LEVEL): the program does not read back"; exit 1; }
	@python3 $(STIL_BENCH) $(STIL_FILE) --top $(LEVEL) --out $(SIM_BUILD)/tcf_stil_tb.sv > $(SIM_BUILD)/bench.log 2>&1 \
	  || { cat $(SIM_BUILD)/bench.log; echo "FAIL stil-sim $(LEVEL): no bench"; exit 1; }
	$(call stil_sim_run,$(SIM_BUILD)/cycles.txt,$(SIM_BUILD)/sim.log)

# The top's whole program on its final netlist, every pattern cycle by cycle:
# about 90 minutes, so a target of its own
.PHONY: stil-sim-whole
stil-sim-whole:
	$(MAKE) --no-print-directory -f $(STIL_ROOT)/tests/stil.mk stil-sim LEVEL=tcf_top \
	  NETLIST=$(STIL_ROOT)/build/tcf_top/final/tcf_top.v STIL_SIM_PATTERNS= STIL_SIM_TIMEOUT=10800

# One expected scan-out bit of the cycles flipped: the netlist run must fail on it
stil-sim-planted: stil-sim
	@awk 'BEGIN { done = 0 } /^S / && !done && $$3 ~ /[LH]/ { n++ } /^S / && !done && n == 3 { \
	  match($$3, /[LH]/); c = substr($$3, RSTART, 1); $$3 = substr($$3, 1, RSTART - 1) (c == "L" ? "H" : "L") \
	  substr($$3, RSTART + 1); done = 1 } { print }' $(SIM_BUILD)/cycles.txt > $(SIM_BUILD)/planted.txt
	@! cmp -s $(SIM_BUILD)/cycles.txt $(SIM_BUILD)/planted.txt || { echo "FAIL stil-sim-planted: nothing planted"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(STIL_ROOT)/tests/stil.mk stil-sim-run-planted > $(SIM_BUILD)/planted.log 2>&1; then \
	  cat $(SIM_BUILD)/planted.log; echo "FAIL stil-sim-planted $(LEVEL): the run passed a flipped strobe"; exit 1; fi
	@grep -q "^STIL SIM FAIL 1 of" $(SIM_BUILD)/planted_sim.log \
	  || { cat $(SIM_BUILD)/planted.log; echo "FAIL stil-sim-planted $(LEVEL): the run failed, but not on the one flipped strobe"; exit 1; }
	@echo "PASS stil-sim-planted $(LEVEL): $$(grep "^STIL SIM MISMATCH" $(SIM_BUILD)/planted_sim.log | head -1 | cut -d' ' -f4-)"

.PHONY: stil-sim-run-planted
stil-sim-run-planted:
	$(call stil_sim_run,$(SIM_BUILD)/planted.txt,$(SIM_BUILD)/planted_sim.log)

# Chain test of the final netlist, written from its traced chains: shift patterns
# whose unload follows from the chains alone
CHAIN_BUILD = $(STIL_ROOT)/build/stil/chains_$(LEVEL)
stil-sim-chains:
	@mkdir -p $(CHAIN_BUILD)
	@for netlist in $(sim_netlists); do test -s $$netlist || { echo "FAIL stil-sim-chains $(LEVEL): no netlist $$netlist"; exit 1; }; done
	@timeout 300 python3 $(STIL_ROOT)/tests/stil/chain_patterns.py --netlist $(NETLIST) --top $(LEVEL) \
	  $(if $(filter tcf_top,$(LEVEL)),--part $(PART_NETLIST)) --models $(filter %stdcell.v %bist.v,$(STIL_MODELS)) \
	  --out $(CHAIN_BUILD)/$(LEVEL).patterns || { echo "FAIL stil-sim-chains $(LEVEL): no chain test"; exit 1; }
	@$(MAKE) --no-print-directory -f $(STIL_ROOT)/tests/stil.mk LEVEL=$(LEVEL) STIL_BUILD=$(CHAIN_BUILD) \
	  PATTERNS=$(CHAIN_BUILD)/$(LEVEL).patterns NETLIST=$(NETLIST) PART_NETLIST=$(PART_NETLIST) stil-sim-planted
