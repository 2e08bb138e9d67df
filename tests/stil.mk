# STIL program, its read-back and the test report of a level (make -f tests/stil.mk TARGET LEVEL=...)

STIL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

LEVEL    ?= tcf_part
PATTERNS ?= $(STIL_ROOT)/build/atpg/$(LEVEL)/$(LEVEL).patterns
FAULTS   ?= $(STIL_ROOT)/build/atpg/$(LEVEL)/$(LEVEL).faults
ATPG_LOG ?= $(STIL_ROOT)/build/atpg/$(LEVEL)/$(LEVEL).log

STIL_BUILD  ?= $(STIL_ROOT)/build/stil/$(LEVEL)
STIL_FILE   := $(STIL_BUILD)/$(LEVEL).stil
STIL_REPORT := $(STIL_BUILD)/$(LEVEL)_test_report.rst
STIL_TIMEOUT ?= 600

WRITE_STIL  := $(STIL_ROOT)/scripts/write_stil.py
READ_STIL   := $(STIL_ROOT)/scripts/read_stil.py
TEST_REPORT := $(STIL_ROOT)/scripts/test_report.py
PLANT       := $(STIL_ROOT)/tests/stil/plant.py
SELFTEST    := $(STIL_ROOT)/tests/stil
SELF_BUILD  := $(STIL_ROOT)/build/stil/selftest

.PHONY: stil stil-check stil-check-planted test-report stil-selftest stil-scale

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
	@$(SELF_MAKE) stil-check stil-check-planted test-report
	@sed 's/ RE - / XX - /' $(SELFTEST)/mini.faults > $(SELF_BUILD)/unknown_class.faults
	@sed 's/^faults 10$$/faults 11/' $(SELFTEST)/mini.faults > $(SELF_BUILD)/count.faults
	@sed 's/^load 1011001$$/load 101100/' $(SELFTEST)/mini.patterns > $(SELF_BUILD)/short_load.patterns
	@sed 's/^pi 01101110110$$/pi 01111110110/' $(SELFTEST)/mini.patterns > $(SELF_BUILD)/scan_en_high.patterns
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
