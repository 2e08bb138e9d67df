# Fill and density scripts on small generated inputs (make -f tests/fill.mk fill-selftest)

FILL_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
FILL_ROOT     := $(abspath $(dir $(FILL_MAKEFILE))/..)
FILL_PYTHON   := $(or $(PYTHON_EXE),python3)
FILL_INPUTS   := $(FILL_ROOT)/tests/fill
FILL_SELF     := $(FILL_ROOT)/build/checks/fill_selftest
FILL_TIMEOUT  := 60
FILL_THREADS  := 2
comma         := ,

FILL_CASES := keepout keepout-unreadable keepout-unknown-via keepout-final compare compare-planted \
              density density-planted timing timing-over timing-missing activ activ-planted activ-no-room

.PHONY: fill-selftest $(addprefix fill-selftest-,$(FILL_CASES))

# Every case runs, even after one fails; each must print its PASS line
fill-selftest:
	@rm -rf $(FILL_SELF) && mkdir -p $(FILL_SELF)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j1 -f $(FILL_MAKEFILE) $(addprefix fill-selftest-,$(FILL_CASES)) 2>&1 \
	  | tee $(FILL_SELF)/selftest.log; \
	passed=$$(grep -c "^PASS fill-selftest " $(FILL_SELF)/selftest.log); \
	failed=$$(grep -c "^FAIL " $(FILL_SELF)/selftest.log); \
	if [ $$failed -eq 0 ] && [ $$passed -eq $(words $(FILL_CASES)) ]; then \
	  echo "PASS fill-selftest: $$passed cases in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "FAIL fill-selftest: $$passed of $(words $(FILL_CASES)) cases passed (log $(FILL_SELF)/selftest.log)"; exit 1; \
	fi

# A run that must fail with exit 1 on its message:
# $(1) case, $(2) folder, $(3) command, $(4) message, $(5) file it must not write or empty
define refused
status=0; timeout $(FILL_TIMEOUT) $(3) > $(2)/refused.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL fill-selftest $(1): accepted"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	  tail -3 $(2)/refused.log; echo "FAIL fill-selftest $(1): exit $$status, not 1"; exit 1; \
	elif ! grep -q "$(4)" $(2)/refused.log; then \
	  tail -3 $(2)/refused.log; echo "FAIL fill-selftest $(1): refused, but not on '$(4)'"; exit 1; \
	elif [ -n "$(5)" ] && [ -e "$(5)" ]; then \
	  echo "FAIL fill-selftest $(1): refused, but $(5) was written"; exit 1; \
	else \
	  echo "PASS fill-selftest $(1): refused ($$(grep -m1 "$(4)" $(2)/refused.log | cut -c1-160))"; \
	fi
endef

# Inputs of a case: $(1) case, $(2) folder, $(3) generator command
define inputs
rm -rf $(2) && mkdir -p $(2) && $(3) > $(2)/inputs.log 2>&1 \
	  || { tail -3 $(2)/inputs.log; echo "FAIL fill-selftest $(1): no test inputs"; exit 1; }
endef

# A planted change that must have taken: $(1) case, $(2) file, $(3) line it must now hold
planted = grep -q -- "$(3)" $(2) || { echo "FAIL fill-selftest $(1): nothing was planted in $(2)"; exit 1; }

# Keep-outs
KEEPOUT_SCRIPT := $(FILL_ROOT)/scripts/fill_keepout.py
KEEPOUT_DIR    := $(FILL_SELF)/keepout
keepout_inputs  = $(call inputs,$(1),$(2),python3 $(FILL_INPUTS)/keepout_def.py --out $(2))
# $(1) folder
FLOW_HOME ?= /opt/orfs/flow
KEEPOUT_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
keepout_run = $(FILL_PYTHON) $(KEEPOUT_SCRIPT) --def $(1)/routed.def --final $(1)/final.def --tech-lef $(KEEPOUT_TECH_LEF) \
	--out $(1)/kept.def --report $(1)/keepout.rpt --band 2 --clock-space 2 --clock-cover 1 --long-net 40 --long-space 1.5 \
	--drop-layers TopMetal2 --block keepout_block:$(1)/keepout_block.lef

fill-selftest-keepout: DIR = $(KEEPOUT_DIR)/kept
fill-selftest-keepout:
	@$(call keepout_inputs,keepout,$(DIR))
	@status=0; timeout $(FILL_TIMEOUT) $(call keepout_run,$(DIR)) > $(DIR)/keepout.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -3 $(DIR)/keepout.log; echo "FAIL fill-selftest keepout: exit $$status"; exit 1; fi; \
	sed -n '/^FILLS [0-9]* ;$$/,/^END FILLS$$/p' $(DIR)/kept.def | grep -- "- LAYER" | sort > $(DIR)/kept_found.txt; \
	if ! diff $(DIR)/kept.txt $(DIR)/kept_found.txt > $(DIR)/kept.diff; then \
	  cat $(DIR)/kept.diff; \
	  echo "FAIL fill-selftest keepout: $$(grep -c '^<' $(DIR)/kept.diff) shapes lost, $$(grep -c '^>' $(DIR)/kept.diff) kept in a keep-out"; exit 1; \
	fi; \
	if [ "$$(sed -n 's/^FILLS \([0-9]*\) ;$$/\1/p' $(DIR)/kept.def)" != "$$(wc -l < $(DIR)/kept.txt)" ]; then \
	  echo "FAIL fill-selftest keepout: the FILLS count is not that of its shapes"; exit 1; \
	fi; \
	sed -n '/^layer\t/,$$p' $(DIR)/keepout.rpt > $(DIR)/report_found.txt; \
	if ! diff $(DIR)/report.txt $(DIR)/report_found.txt; then \
	  echo "FAIL fill-selftest keepout: the report's counts differ"; exit 1; \
	fi; \
	grep -q "clock nets (1):" $(DIR)/keepout.rpt || { echo "FAIL fill-selftest keepout: the report does not count one clock net"; exit 1; }; \
	grep -q "signal nets over 40 um (1):" $(DIR)/keepout.rpt || { echo "FAIL fill-selftest keepout: the report does not count one long net"; exit 1; }; \
	echo "PASS fill-selftest keepout: $$(wc -l < $(DIR)/kept.txt) of $$(awk 'NR > 1 { n += $$2 } END { print n }' $(DIR)/report.txt)" \
	  "fill shapes kept, each as expected; the report's counts match"

fill-selftest-keepout-unreadable: DIR = $(KEEPOUT_DIR)/unreadable
fill-selftest-keepout-unreadable:
	@$(call keepout_inputs,keepout-unreadable,$(DIR))
	@sed -i 's/^\(    - LAYER Metal2 RECT ( 20000 53000 ) ( 22000\) 55000 ) ;$$/\1 ;/' $(DIR)/routed.def
	@$(call planted,keepout-unreadable,$(DIR)/routed.def, 22000 ;$$)
	@$(call refused,keepout-unreadable,$(DIR),$(call keepout_run,$(DIR)),cannot read the FILLS entry - LAYER Metal2 RECT ( 20000 53000 ),$(DIR)/kept.def)

fill-selftest-keepout-unknown-via: DIR = $(KEEPOUT_DIR)/unknown_via
fill-selftest-keepout-unknown-via:
	@$(call keepout_inputs,keepout-unknown-via,$(DIR))
	@sed -i 's/^\(      NEW Metal2 ( 10000 50000 )\) Via2_YX ;$$/\1 Via9_YX ;/' $(DIR)/routed.def
	@$(call planted,keepout-unknown-via,$(DIR)/routed.def,Via9_YX ;$$)
	@$(call refused,keepout-unknown-via,$(DIR),$(call keepout_run,$(DIR)),clock net clk: unknown via Via9_YX,$(DIR)/kept.def)

fill-selftest-keepout-final: DIR = $(KEEPOUT_DIR)/final
fill-selftest-keepout-final:
	@$(call keepout_inputs,keepout-final,$(DIR))
	@sed -i 's/^\(    - u_block keepout_block + FIXED ( 60000\) 20000 ) E ;$$/\1 20480 ) E ;/' $(DIR)/final.def
	@$(call planted,keepout-final,$(DIR)/final.def,FIXED ( 60000 20480 ) E ;$$)
	@$(call refused,keepout-final,$(DIR),$(call keepout_run,$(DIR)),differs from $(DIR)/final.def outside its FILLS section,$(DIR)/kept.def)

# Activ and GatPoly fill of two layouts
COMPARE_SCRIPT := $(FILL_ROOT)/scripts/fill_compare.py
COMPARE_DIR    := $(FILL_SELF)/compare
compare_inputs  = $(call inputs,$(1),$(COMPARE_DIR),$(FILL_PYTHON) $(FILL_INPUTS)/compare_gds.py \
	--first $(COMPARE_DIR)/first.gds --second $(COMPARE_DIR)/second.gds --top fill_top)
COMPARE_SAME   := 1/22,5/22

fill-selftest-compare:
	@$(call compare_inputs,compare)
	@status=0; timeout $(FILL_TIMEOUT) $(FILL_PYTHON) $(COMPARE_SCRIPT) $(COMPARE_DIR)/first.gds $(COMPARE_DIR)/second.gds \
	  --top fill_top --same $(COMPARE_SAME) --report 8/22 > $(COMPARE_DIR)/compare.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then cat $(COMPARE_DIR)/compare.log; echo "FAIL fill-selftest compare: exit $$status"; exit 1; fi; \
	for line in "PASS 1/22: 15 and 15 shapes, 0.000 um2 differ" "PASS 5/22: 8 and 8 shapes, 0.000 um2 differ" \
	            "INFO 8/22: 1 and 1 shapes, 8.000 um2 differ"; do \
	  grep -qx "$$line" $(COMPARE_DIR)/compare.log || { cat $(COMPARE_DIR)/compare.log; echo "FAIL fill-selftest compare: no line '$$line'"; exit 1; }; \
	done; \
	echo "PASS fill-selftest compare: 15 Activ and 8 GatPoly fill shapes equal, drawn in another order; the Metal1 fill only counted"

fill-selftest-compare-planted:
	@$(call compare_inputs,compare-planted)
	@timeout $(FILL_TIMEOUT) $(FILL_PYTHON) $(COMPARE_SCRIPT) $(COMPARE_DIR)/first.gds $(COMPARE_DIR)/second.gds \
	  --top fill_top --plant $(COMPARE_DIR)/planted.gds > $(COMPARE_DIR)/plant.log 2>&1 && test -s $(COMPARE_DIR)/planted.gds \
	  || { cat $(COMPARE_DIR)/plant.log; echo "FAIL fill-selftest compare-planted: no planted copy"; exit 1; }
	@$(call refused,compare-planted,$(COMPARE_DIR),$(FILL_PYTHON) $(COMPARE_SCRIPT) $(COMPARE_DIR)/first.gds \
	  $(COMPARE_DIR)/planted.gds --top fill_top --same $(COMPARE_SAME),^FAIL 1/22: 15 and 15 shapes$(comma) 6.800 um2 differ$$,)


# Activ fill added after the kit's, on a small base-layer layout
ACTIV_SCRIPT := $(FILL_ROOT)/scripts/fill_activ.py
ACTIV_DIR    := $(FILL_SELF)/activ
activ_inputs  = $(call inputs,$(1),$(ACTIV_DIR)/$(2),$(FILL_PYTHON) $(FILL_INPUTS)/activ_gds.py \
	--gds $(ACTIV_DIR)/$(2)/base.gds --top activ_top $(3))
activ_run     = $(FILL_PYTHON) $(ACTIV_SCRIPT) --gds $(ACTIV_DIR)/$(1)/base.gds --top activ_top --macro RM_SELFTEST \
	--out $(ACTIV_DIR)/$(1)/filled.gds
activ_check   = $(FILL_PYTHON) $(FILL_INPUTS)/activ_check.py --before $(ACTIV_DIR)/$(1)/base.gds \
	--after $(ACTIV_DIR)/$(1)/filled.gds --top activ_top --macro RM_SELFTEST

fill-selftest-activ:
	@$(call activ_inputs,activ,drawn,)
	@timeout $(FILL_TIMEOUT) $(call activ_run,drawn) > $(ACTIV_DIR)/drawn/fill.log 2>&1 \
	  || { tail -3 $(ACTIV_DIR)/drawn/fill.log; echo "FAIL fill-selftest activ: the fill step failed"; exit 1; }
	@timeout $(FILL_TIMEOUT) $(call activ_check,drawn) > $(ACTIV_DIR)/drawn/check.log 2>&1 \
	  || { cat $(ACTIV_DIR)/drawn/check.log; echo "FAIL fill-selftest activ: a margin is broken"; exit 1; }
	@echo "PASS fill-selftest activ: $$(sed -n 's/^fill_activ: \(.*\)$$/\1/p' $(ACTIV_DIR)/drawn/fill.log | tail -1);" \
	  "$$(sed -n 's/^PASS activ_check: //p' $(ACTIV_DIR)/drawn/check.log)"

# The check of the margins seen to fail: one added shape moved next to the drawn Activ
fill-selftest-activ-planted:
	@test -s $(ACTIV_DIR)/drawn/filled.gds || { echo "FAIL fill-selftest activ-planted: no fill from the activ case"; exit 1; }
	@mkdir -p $(ACTIV_DIR)/planted
	@$(call refused,activ-planted,$(ACTIV_DIR)/planted,$(call activ_check,drawn) --plant yes,^FAIL activ_check: closer than 0.6 um to drawn Activ,)

fill-selftest-activ-no-room:
	@$(call activ_inputs,activ-no-room,no_room,--no-room)
	@$(call refused,activ-no-room,$(ACTIV_DIR)/no_room,$(call activ_run,no_room),no room for Activ fill,$(ACTIV_DIR)/no_room/filled.gds)

# Density table of a layout whose global densities are known
DENSITY_DIR  := $(FILL_SELF)/density
DENSITY_VARS := GDS=$(DENSITY_DIR)/density.gds TOPCELL=density_top OUT=$(DENSITY_DIR) LEVEL=fill_selftest \
	SOURCE="the fill self-test" DENSITY_TABLE=$(DENSITY_DIR)/density.rst DENSITY_THREADS=$(FILL_THREADS) \
	DENSITY_TIMEOUT=$(FILL_TIMEOUT)
density_make = $(MAKE) --no-print-directory -f $(FILL_ROOT)/tests/density.mk $(1) $(DENSITY_VARS)

fill-selftest-density:
	@$(call inputs,density,$(DENSITY_DIR),$(FILL_PYTHON) $(FILL_INPUTS)/density_layout.py \
	  --gds $(DENSITY_DIR)/density.gds --top density_top --expected $(DENSITY_DIR)/expected.csv)
	@$(call density_make,density-table) > $(DENSITY_DIR)/table.log 2>&1 \
	  || { tail -5 $(DENSITY_DIR)/table.log; echo "FAIL fill-selftest density: no density table"; exit 1; }
	@awk -F, 'FNR == NR { drawn[$$1] = $$2; next } $$4 == "global" { found[$$2] = $$7 } \
	  END { for (layer in drawn) { \
	    if (!(layer in found)) { print "no global density of " layer; bad = 1 } \
	    else if (found[layer] - drawn[layer] > 0.01 || drawn[layer] - found[layer] > 0.01) { \
	      print layer " global density " found[layer] "%, drawn " drawn[layer] "%"; bad = 1 } } \
	    exit bad }' $(DENSITY_DIR)/expected.csv $(DENSITY_DIR)/density.csv \
	  || { echo "FAIL fill-selftest density: the table's global densities are not those drawn"; exit 1; }
	@echo "PASS fill-selftest density: global density of $$(wc -l < $(DENSITY_DIR)/expected.csv) layers as drawn, within 0.01%;" \
	  "the deck took $$(sed -n 's/^density-run: deck ended with exit 0 after \([0-9]*\) s$$/\1/p' $(DENSITY_DIR)/table.log) s on $(FILL_THREADS) threads"

# The planted copies of the density case's run
fill-selftest-density-planted:
	@$(call density_make,density-table-planted) > $(DENSITY_DIR)/planted.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^PASS density-table-planted' $(DENSITY_DIR)/planted.log)" != 3 ]; then \
	  cat $(DENSITY_DIR)/planted.log; echo "FAIL fill-selftest density-planted: exit $$status"; exit 1; \
	fi; \
	echo "PASS fill-selftest density-planted: the clean copy gives a table;" \
	  "$$(sed -n 's/^PASS density-table-planted: the \(.*\) copy fails (FAIL density-table: \(.*\))$$/\1 copy fails: \2/p' \
	  $(DENSITY_DIR)/planted.log | paste -sd ';' | sed 's/;/; /g')"

# Timing before and after fill
TIMING_SCRIPT := $(FILL_ROOT)/scripts/fill_timing.py
TIMING_DIR    := $(FILL_SELF)/timing
timing_inputs  = $(call inputs,$(1),$(2),python3 $(FILL_INPUTS)/timing_runs.py --out $(2))
# $(1) folder, $(2) run after fill
timing_run = python3 $(TIMING_SCRIPT) --level fill_level --modes "func scan_shift" --budget-setup 0.050 \
	--budget-hold 0.010 --before $(1)/before --after $(1)/$(2) --out $(1)/timing.txt

fill-selftest-timing: DIR = $(TIMING_DIR)/within
fill-selftest-timing:
	@$(call timing_inputs,timing,$(DIR))
	@status=0; timeout $(FILL_TIMEOUT) $(call timing_run,$(DIR),after) > $(DIR)/timing.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then cat $(DIR)/timing.log; echo "FAIL fill-selftest timing: exit $$status"; exit 1; fi; \
	for line in "PASS setup: worst slack after fill +0.126 ns; the fill took at most 0.030 ns" \
	            "PASS hold: worst slack after fill +0.037 ns; the fill took at most 0.004 ns" \
	            "Capacitance of all nets at the slow corner: 0.048 pF before, 0.050 pF after (+4.42%)"; do \
	  grep -qF "$$line" $(DIR)/timing.txt || { cat $(DIR)/timing.log; echo "FAIL fill-selftest timing: no line '$$line'"; exit 1; }; \
	done; \
	nets="$$(awk '/ -> / { print $$1 }' $(DIR)/timing.txt | paste -sd ' ')"; \
	[ "$$nets" = "u_core/data\[3\] _0042_ clknet_0_clk net12" ] \
	  || { echo "FAIL fill-selftest timing: nets listed as $$nets"; exit 1; }; \
	echo "PASS fill-selftest timing: within budget in all 6 modes and corners; the nets listed by their growth"

fill-selftest-timing-over: DIR = $(TIMING_DIR)/over
fill-selftest-timing-over:
	@$(call timing_inputs,timing-over,$(DIR))
	@$(call refused,timing-over,$(DIR),$(call timing_run,$(DIR),over),^FAIL hold: worst slack after fill +0.037 ns; the fill took at most 0.020 ns,)

fill-selftest-timing-missing: DIR = $(TIMING_DIR)/missing
fill-selftest-timing-missing:
	@$(call timing_inputs,timing-missing,$(DIR))
	@rm $(DIR)/after/reports_fill_level/fill_scan_shift_fast_summary.rpt
	@$(call refused,timing-missing,$(DIR),$(call timing_run,$(DIR),after),no summary .*/after/reports_fill_level/fill_scan_shift_fast_summary.rpt,$(DIR)/timing.txt)
