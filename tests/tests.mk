# Project checks: four-state reset run and isolation structure (make -f tests/tests.mk TARGET)

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_RTL   := $(sort $(wildcard $(CHECKS_ROOT)/rtl/tcf_*.sv))

KIT_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHECK_SRAM_LIB = $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CHECK_TECH_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_MODELS   = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

XPROP_BENCH  := $(CHECKS_ROOT)/tests/xprop/tcf_xprop_tb.sv
XPROP_ORDERS := core_first cfg_first together
XPROP_BUILD  := $(CHECKS_BUILD)/xprop
ISO_BUILD    := $(CHECKS_BUILD)/iso
ISO_SCRIPT   := $(CHECKS_ROOT)/scripts/check_isolation.py

.PHONY: xprop xprop-planted iso-check iso-check-planted

# Four-state reset runs: $(1) RTL files, $(2) log folder
define xprop_orders
	@mkdir -p $(2)
	@failed=0; \
	for order in $(XPROP_ORDERS); do \
	  log=$(2)/$$order.log; \
	  $(call xprop_sim,$(CHECK_MODELS) $(1) $(XPROP_BENCH),tcf_xprop_tb,+order=$$order,$$log); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -c "^XPROP PASS order $$order$$" $$log)" = 1 ]; then \
	    echo "PASS xprop order $$order"; \
	  else \
	    grep -E "^(ERROR|XPROP)" $$log | head -20; \
	    echo "FAIL xprop order $$order (exit $$status, log $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

xprop:
	@rm -rf $(XPROP_BUILD)/logs
	$(call xprop_orders,$(CHECKS_RTL),$(XPROP_BUILD)/logs)
	@echo "PASS xprop"

# The merge's evt_valid register loses its reset: every order must fail on it
xprop-planted:
	@rm -rf $(XPROP_BUILD)/planted && mkdir -p $(XPROP_BUILD)/planted/rtl
	@cp $(CHECKS_RTL) $(XPROP_BUILD)/planted/rtl/
	@perl -0pi -e "s/      evt_valid <= 1'b0;\n//" $(XPROP_BUILD)/planted/rtl/tcf_merge.sv
	@! cmp -s $(CHECKS_ROOT)/rtl/tcf_merge.sv $(XPROP_BUILD)/planted/rtl/tcf_merge.sv \
	  || { echo "FAIL xprop-planted: the fault was not planted"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-run-planted \
	  > $(XPROP_BUILD)/planted/run.log 2>&1; then \
	  echo "FAIL xprop-planted: the bench passed a reset-less evt_valid"; exit 1; fi
	@for order in $(XPROP_ORDERS); do \
	  grep -m1 "evt_valid is .* (order $$order)" $(XPROP_BUILD)/planted/log/$$order.log \
	    || { echo "FAIL xprop-planted: order $$order did not report evt_valid"; exit 1; }; \
	done
	@echo "PASS xprop-planted: every order failed on the unknown evt_valid"

.PHONY: xprop-run-planted
xprop-run-planted:
	$(call xprop_orders,$(sort $(wildcard $(XPROP_BUILD)/planted/rtl/*.sv)),$(XPROP_BUILD)/planted/log)

# Isolation structure: $(1) folder with rtl/, $(2) work folder
define iso_run
	@rm -rf $(2) && mkdir -p $(2)
	@$(call check_synth,tcf_part,$(sort $(wildcard $(1)/tcf_*.sv)),$(CHECK_CELL_LIB) $(CHECK_SRAM_LIB),$(CHECK_TECH_LEF),,,$(2)/tcf_part.v,$(2)/tcf_part.log) \
	  || { tail -20 $(2)/tcf_part.log; echo "FAIL iso-check: synthesis of tcf_part"; exit 1; }
	@$(call check_synth,tcf_top,$(sort $(wildcard $(1)/tcf_*.sv)),$(CHECK_CELL_LIB),$(CHECK_TECH_LEF),,tcf_part,$(2)/tcf_top.v,$(2)/tcf_top.log) \
	  || { tail -20 $(2)/tcf_top.log; echo "FAIL iso-check: synthesis of tcf_top"; exit 1; }
	@timeout 120 python3 $(ISO_SCRIPT) --top $(2)/tcf_top.v --part $(2)/tcf_part.v \
	  --liberty $(CHECK_CELL_LIB) --liberty $(CHECK_SRAM_LIB) > $(2)/check.log 2>&1; \
	  status=$$?; cat $(2)/check.log; exit $$status
endef

iso-check:
	$(call iso_run,$(CHECKS_ROOT)/rtl,$(ISO_BUILD)/rtl)

# Three netlists that must fail: the clamp of u_part2.hd_valid removed in the RTL,
# the clamp of u_part3.smp_data[77] enabled by the bank reset register, and the
# partition's hd_valid register read from its inverted output (reset value 1)
ISO_PLANTED := $(ISO_BUILD)/planted

iso-check-planted: iso-check
	@rm -rf $(ISO_PLANTED) && mkdir -p $(ISO_PLANTED)/removed/rtl
	@cp $(CHECKS_RTL) $(ISO_PLANTED)/removed/rtl/
	@perl -0pi -e 's/  tcf_iso_low u_hd_valid \(\n    \.data\(bank_hd_valid\),\n    \.iso_n\(iso_north_n\),\n    \.out\(hd_valid\)\n  \);/  assign hd_valid = bank_hd_valid;/' \
	  $(ISO_PLANTED)/removed/rtl/tcf_iso_bank.sv
	@! cmp -s $(CHECKS_ROOT)/rtl/tcf_iso_bank.sv $(ISO_PLANTED)/removed/rtl/tcf_iso_bank.sv \
	  || { echo "FAIL iso-check-planted: clamp not removed"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) iso-run-removed \
	  > $(ISO_PLANTED)/removed/run.log 2>&1; then \
	  echo "FAIL iso-check-planted: a removed clamp passed"; exit 1; fi
	@grep "^FAIL u_part2.hd_valid: reaches" $(ISO_PLANTED)/removed/work/check.log \
	  || { echo "FAIL iso-check-planted: the removed clamp was not named"; exit 1; }
	@echo "PASS iso-check-planted: removed clamp of u_part2.hd_valid found"
	@mkdir -p $(ISO_PLANTED)/enable
	@perl -0pe 's/(\\g_upper\[3\]\.u_iso\.g_bank_smp_data\[77\]\.u_gate\.u_cell  \(\n(?:    \.[AX]\(\S+\),?\n)*    \.B\()\S+?(\)\n)/$${1}\\u_power.on $$2/' \
	  $(ISO_BUILD)/rtl/tcf_top.v > $(ISO_PLANTED)/enable/tcf_top.v
	@! cmp -s $(ISO_BUILD)/rtl/tcf_top.v $(ISO_PLANTED)/enable/tcf_top.v \
	  || { echo "FAIL iso-check-planted: enable not changed "; exit 1; }
	@if timeout 120 python3 $(ISO_SCRIPT) --top $(ISO_PLANTED)/enable/tcf_top.v --part $(ISO_BUILD)/rtl/tcf_part.v \
	  --liberty $(CHECK_CELL_LIB) --liberty $(CHECK_SRAM_LIB) > $(ISO_PLANTED)/enable/check.log 2>&1; then \
	  echo "FAIL iso-check-planted: a wrong enable passed"; exit 1; fi
	@grep "^FAIL u_part3.smp_data\[77\]: enable of .*u_power\.on" $(ISO_PLANTED)/enable/check.log \
	  || { cat $(ISO_PLANTED)/enable/check.log; echo "FAIL iso-check-planted: the wrong enable was not named"; exit 1; }
	@echo "PASS iso-check-planted: wrong enable of u_part3.smp_data[77] found"
	@mkdir -p $(ISO_PLANTED)/reset
	@perl -0pe 's/sg13g2_dfrbpq_1( \\u_head\.hd_valid\S*  \(\n    )\.Q\(hd_valid\)/sg13g2_dfrbp_1$$1.Q_N(hd_valid)/' \
	  $(ISO_BUILD)/rtl/tcf_part.v > $(ISO_PLANTED)/reset/tcf_part.v
	@! cmp -s $(ISO_BUILD)/rtl/tcf_part.v $(ISO_PLANTED)/reset/tcf_part.v \
	  || { echo "FAIL iso-check-planted: register not changed "; exit 1; }
	@if timeout 120 python3 $(ISO_SCRIPT) --top $(ISO_BUILD)/rtl/tcf_top.v --part $(ISO_PLANTED)/reset/tcf_part.v \
	  --liberty $(CHECK_CELL_LIB) --liberty $(CHECK_SRAM_LIB) > $(ISO_PLANTED)/reset/check.log 2>&1; then \
	  echo "FAIL iso-check-planted: a clamp unlike its reset value passed"; exit 1; fi
	@grep "^FAIL u_part2.hd_valid: clamp value 0 differs from reset value 1" $(ISO_PLANTED)/reset/check.log \
	  || { cat $(ISO_PLANTED)/reset/check.log; echo "FAIL iso-check-planted: the reset value was not named"; exit 1; }
	@echo "PASS iso-check-planted: reset value 1 behind u_part2.hd_valid found"

.PHONY: iso-run-removed
iso-run-removed:
	$(call iso_run,$(ISO_PLANTED)/removed/rtl,$(ISO_PLANTED)/removed/work)
