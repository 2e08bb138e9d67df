# Project checks: four-state reset run, isolation structure, scan flush and the
# four-state netlist run of the upper bank (make -f tests/tests.mk TARGET)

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

# Isolation structure of the final netlists, as routed and repaired
ISO_FINAL       := $(ISO_BUILD)/final
ISO_FINAL_PLANT := $(CHECKS_ROOT)/tests/cases/iso_final/plant.py
ISO_LIBERTY      = --liberty $(CHECK_CELL_LIB) --liberty $(CHECK_SRAM_LIB)

.PHONY: iso-final iso-final-planted

iso-final:
	@rm -rf $(ISO_FINAL) && mkdir -p $(ISO_FINAL)
	@for netlist in $(TOP_FINAL) $(PART_FINAL); do \
	  test -s $$netlist || { echo "FAIL iso-final: no netlist $$netlist"; exit 1; }; done
	@timeout 120 python3 $(ISO_SCRIPT) --top $(TOP_FINAL) --part $(PART_FINAL) $(ISO_LIBERTY) \
	  > $(ISO_FINAL)/check.log 2>&1; \
	  status=$$?; cat $(ISO_FINAL)/check.log; exit $$status

# One fault planted in a copy of the top's final netlist: $(1) case, $(2) clamp,
# $(3) fault, $(4) register or empty, $(5) report line that must name the pin
define iso_final_fault
	@mkdir -p $(ISO_FINAL)/planted/$(1)
	@python3 $(ISO_FINAL_PLANT) $(TOP_FINAL) '$(2)' $(3) $(ISO_FINAL)/planted/$(1)/tcf_top.v $(if $(4),'$(4)') \
	  || { echo "FAIL iso-final-planted: $(1) not planted"; exit 1; }
	@! cmp -s $(TOP_FINAL) $(ISO_FINAL)/planted/$(1)/tcf_top.v \
	  || { echo "FAIL iso-final-planted: $(1) left the netlist as it was"; exit 1; }
	@if timeout 120 python3 $(ISO_SCRIPT) --top $(ISO_FINAL)/planted/$(1)/tcf_top.v --part $(PART_FINAL) \
	  $(ISO_LIBERTY) > $(ISO_FINAL)/planted/$(1)/check.log 2>&1; then \
	  echo "FAIL iso-final-planted: $(1) passed"; exit 1; fi
	@grep "$(5)" $(ISO_FINAL)/planted/$(1)/check.log \
	  || { cat $(ISO_FINAL)/planted/$(1)/check.log; echo "FAIL iso-final-planted: $(1) not named"; exit 1; }
	@echo "PASS iso-final-planted: $(1) found"
endef

# Five copies of the top's final netlist that must fail: an output and an input clamp
# bypassed, a sample clamp enabled by the north copy of the isolation register instead
# of the south one, an inverter ahead of the clamp of hd_valid (clamp value 1, reset
# value 0), and a buffer between a bank output and its clamp.
iso-final-planted: iso-final
	$(call iso_final_fault,bypass_output,g_upper[3].u_iso.g_hd_wm[0].u_gate.u_cell,bypass,,^FAIL u_part3.hd_wm\[0\]: reaches .* with no clamp)
	$(call iso_final_fault,bypass_input,g_upper[2].u_iso.g_bank_smp_data[91].u_gate.u_cell,bypass,,^FAIL u_part2.smp_data\[91\]: driven by .* not a clamp)
	$(call iso_final_fault,enable,g_upper[3].u_iso.g_bank_smp_data[77].u_gate.u_cell,enable,u_power.live_copy[2],^FAIL u_part3.smp_data\[77\]: enable of .* comes from .*u_power\.live_copy\[2\].* not u_power\.live_copy\[3\])
	$(call iso_final_fault,inverted,g_upper[2].u_iso.u_hd_valid.u_cell,invert,,^FAIL u_part2.hd_valid: clamp value 1 differs from reset value 0)
	$(call iso_final_fault,buffered,g_upper[2].u_iso.g_hd_wm[19].u_gate.u_cell,buffer,,^FAIL u_part2.hd_wm\[19\]: planted_clamp_buffer (sg13g2_buf_1) between the pin and its clamp)

# Scan flush of a level's final netlist (LEVEL=tcf_part or tcf_top). The chains are
# traced from the netlist, and the top's pass through the partition's netlist.
LEVEL        ?= tcf_part
PART_FINAL   := $(CHECKS_ROOT)/build/tcf_part/final/tcf_part.v
SCAN_BENCH   := $(CHECKS_ROOT)/tests/scan/tcf_scan_tb.sv
SCAN_TRACE   := $(CHECKS_ROOT)/scripts/trace_scan.py
SCAN_BUILD   := $(CHECKS_BUILD)/scan
SCAN_PLANTED := $(SCAN_BUILD)/planted
CELL_MODELS   = $(filter %/sg13g2_stdcell.v,$(CHECK_MODELS)) $(filter %/RM_IHPSG13_2P_512x32_c2_bm_bist.v,$(CHECK_MODELS))

scan_level_tcf_part = --top tcf_part
scan_level_tcf_top  = --top tcf_top --part $(PART_FINAL)
scan_sources_tcf_part = $(CHECK_MODELS) $(1)
scan_sources_tcf_top  = $(CHECK_MODELS) $(PART_FINAL) $(1)
scan_define_tcf_top   = SCAN_TOP

# $(1) level, $(2) netlist, $(3) work folder
define scan_flush
	@rm -rf $(3) && mkdir -p $(3)
	@test -n "$(scan_level_$(1))" || { echo "FAIL scan-flush: no level $(1)"; exit 1; }
	@for netlist in $(2) $(if $(filter tcf_top,$(1)),$(PART_FINAL)); do \
	  test -s $$netlist || { echo "FAIL scan-flush $(1): no netlist $$netlist"; exit 1; }; done
	@timeout 120 python3 $(SCAN_TRACE) --netlist $(2) $(scan_level_$(1)) --models $(CELL_MODELS) \
	  --plusargs $(3)/chains.f > $(3)/trace.log 2>&1; \
	  status=$$?; cat $(3)/trace.log; \
	  [ $$status -eq 0 ] || { echo "FAIL scan-flush $(1): chain trace (exit $$status)"; exit 1; }
	@start=$$(date +%s); \
	  $(call netlist_sim,$(call scan_sources_$(1),$(2)) $(SCAN_BENCH),tcf_scan_tb,$(scan_define_$(1)),$(3)/chains.f,$(3)/sim.log,600); \
	  status=$$?; \
	  grep -E "^(chain|ERROR)" $(3)/sim.log | head -30; \
	  if [ $$status -eq 0 ] && [ "$$(grep -c "^SCAN PASS" $(3)/sim.log)" = 1 ]; then \
	    echo "PASS scan-flush $(1): $$(grep "^SCAN PASS" $(3)/sim.log | cut -d' ' -f3-) ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep "^SCAN FAIL" $(3)/sim.log; \
	    echo "FAIL scan-flush $(1): shift simulation (exit $$status, log $(3)/sim.log)"; exit 1; \
	  fi
endef

.PHONY: scan-flush scan-flush-planted scan-run-planted
SCAN_NETLIST ?= $(CHECKS_ROOT)/build/$(LEVEL)/final/$(LEVEL).v

scan-flush:
	$(call scan_flush,$(LEVEL),$(SCAN_NETLIST),$(SCAN_BUILD)/$(LEVEL))

# Three partition netlists that must fail: one flop's scan input tied low (chain cut),
# its scan and data inputs swapped, and its scan enable held low
SCAN_VICTIM := g_bank[0].u_bank.access_channel[1]

scan-flush-planted:
	@rm -rf $(SCAN_PLANTED) && mkdir -p $(SCAN_PLANTED)
	@test -s $(PART_FINAL) || { echo "FAIL scan-flush-planted: no netlist $(PART_FINAL)"; exit 1; }
	@for fault in cut swap enable; do \
	  python3 $(CHECKS_ROOT)/tests/scan/plant_scan_fault.py $(PART_FINAL) '$(SCAN_VICTIM)' $$fault \
	    $(SCAN_PLANTED)/$$fault.v || { echo "FAIL scan-flush-planted: fault $$fault not planted"; exit 1; }; \
	  ! cmp -s $(PART_FINAL) $(SCAN_PLANTED)/$$fault.v \
	    || { echo "FAIL scan-flush-planted: fault $$fault not planted"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-run-planted FAULT=$$fault \
	    > $(SCAN_PLANTED)/$$fault.log 2>&1; then \
	    cat $(SCAN_PLANTED)/$$fault.log; echo "FAIL scan-flush-planted: fault $$fault passed"; exit 1; fi; \
	  grep -E "^FAIL|^SCAN FAIL" $(SCAN_PLANTED)/$$fault.log; \
	  echo "PASS scan-flush-planted: the flush failed on fault $$fault"; \
	done

scan-run-planted:
	$(call scan_flush,tcf_part,$(SCAN_PLANTED)/$(FAULT).v,$(SCAN_PLANTED)/$(FAULT))

# Four-state run of the upper bank's power-down: the partition's final netlist in all four
# instances under the top's RTL or final netlist, the lower bank's stream checked against
# the reference model while the upper two are forced unknown, then both powered up again
ISONET_BUILD := $(CHECKS_BUILD)/isonet
ISONET_BENCH := $(CHECKS_ROOT)/tests/isonet/tcf_isonet_tb.sv
ISONET_FORCE := $(CHECKS_ROOT)/tests/isonet/bank_force.py
ISONET_MODEL := $(CHECKS_ROOT)/tb/tcf_model.sv
ISONET_RTL    = $(filter-out %/tcf_part.sv,$(CHECKS_RTL))

# $(1) the top's RTL files or netlist, $(2) work folder, $(3) the top's netlist, or empty for its RTL
define isonet_run
	@rm -rf $(2) && mkdir -p $(2)
	@test -s $(PART_FINAL) || { echo "FAIL iso-netlist: no netlist $(PART_FINAL)"; exit 1; }
	@python3 $(ISONET_FORCE) --netlist $(PART_FINAL) --scope tcf_isonet_tb.dut.u_part2 \
	  --scope tcf_isonet_tb.dut.u_part3 --top tcf_isonet_tb.dut $(if $(3),--top-netlist $(3)) \
	  --output $(2)/tcf_bank_force.sv \
	  || { echo "FAIL iso-netlist: force list"; exit 1; }
	@start=$$(date +%s); \
	  $(call netlist_sim,$(CHECK_MODELS) $(1) $(PART_FINAL) $(ISONET_MODEL) $(2)/tcf_bank_force.sv $(ISONET_BENCH),tcf_isonet_tb,,,$(2)/sim.log,600); \
	  status=$$?; \
	  grep -E "^(channels|off by|channel [0-9]+: backlog|upper bank|evt_ready|ERROR)" $(2)/sim.log | head -40; \
	  if [ $$status -eq 0 ] && [ "$$(grep -c "^ISONET PASS" $(2)/sim.log)" = 1 ]; then \
	    echo "PASS iso-netlist ($(notdir $(2))): $$(grep "^ISONET PASS" $(2)/sim.log | cut -d' ' -f3-) ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep "^ISONET FAIL" $(2)/sim.log; \
	    echo "FAIL iso-netlist ($(notdir $(2))) (exit $$status, log $(2)/sim.log)"; exit 1; \
	  fi
endef

.PHONY: iso-netlist iso-netlist-top iso-netlist-planted iso-netlist-run-planted
iso-netlist:
	$(call isonet_run,$(ISONET_RTL),$(ISONET_BUILD)/rtl)

# The same run on the top's final netlist
TOP_FINAL ?= $(CHECKS_ROOT)/build/tcf_top/final/tcf_top.v

iso-netlist-top:
	@test -s $(TOP_FINAL) || { echo "FAIL iso-netlist-top: no netlist $(TOP_FINAL)"; exit 1; }
	$(call isonet_run,$(TOP_FINAL),$(ISONET_BUILD)/top,$(TOP_FINAL))

# One output clamp's enable tied high in a copy of the top's final netlist: $(1) case,
# $(2) clamp, $(3) report line that must name it
ISONET_PLANTED := $(ISONET_BUILD)/planted

define isonet_fault
	@mkdir -p $(ISONET_PLANTED)/$(1)
	@python3 $(ISO_FINAL_PLANT) $(TOP_FINAL) '$(2)' tie $(ISONET_PLANTED)/$(1)/tcf_top.v \
	  || { echo "FAIL iso-netlist-planted: $(1) not planted"; exit 1; }
	@! cmp -s $(TOP_FINAL) $(ISONET_PLANTED)/$(1)/tcf_top.v \
	  || { echo "FAIL iso-netlist-planted: $(1) left the netlist as it was"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) iso-netlist-run-planted CASE=$(1) \
	  > $(ISONET_PLANTED)/$(1)/run.log 2>&1; then \
	  cat $(ISONET_PLANTED)/$(1)/run.log; echo "FAIL iso-netlist-planted: $(1) passed"; exit 1; fi
	@grep -q "^ISONET FAIL" $(ISONET_PLANTED)/$(1)/work/sim.log \
	  || { tail -20 $(ISONET_PLANTED)/$(1)/run.log; echo "FAIL iso-netlist-planted: $(1) ended without its verdict"; exit 1; }
	@grep -E "^ERROR" $(ISONET_PLANTED)/$(1)/work/sim.log | head -4
	@grep -q "$(3)" $(ISONET_PLANTED)/$(1)/work/sim.log \
	  || { echo "FAIL iso-netlist-planted: $(1) not named"; exit 1; }
	@echo "PASS iso-netlist-planted: $(1) found"
endef

# Two enables tied high: hd_active of u_part3, whose unknown reaches the merge, and hd_wm[23]
# of u_part2, which only the clamp checks see
iso-netlist-planted:
	@test -s $(TOP_FINAL) || { echo "FAIL iso-netlist-planted: no netlist $(TOP_FINAL)"; exit 1; }
	@rm -rf $(ISONET_PLANTED) && mkdir -p $(ISONET_PLANTED)
	$(call isonet_fault,active,g_upper[3].u_iso.u_hd_active.u_cell,output clamp g_upper\[3\]\.u_iso\.u_hd_active\.u_cell: output x with input x)
	$(call isonet_fault,watermark,g_upper[2].u_iso.g_hd_wm[23].u_gate.u_cell,output clamp g_upper\[2\]\.u_iso\.g_hd_wm\[23\]\.u_gate\.u_cell: output x with input x)

iso-netlist-run-planted:
	$(call isonet_run,$(ISONET_PLANTED)/$(CASE)/tcf_top.v,$(ISONET_PLANTED)/$(CASE)/work,$(ISONET_PLANTED)/$(CASE)/tcf_top.v)

# The top-level bench's evt_ready stall longer than 2^20 cycles, too long for the
# sign-off's runs: about 1.05 million cycles
LONG_BUILD := $(CHECKS_BUILD)/long
LONG_LIMIT := 1500

.PHONY: long-stall
long-stall:
	@rm -rf $(LONG_BUILD)/long_stall && mkdir -p $(LONG_BUILD)/long_stall
	@start=$$(date +%s); \
	  ( $(call bench_sim,$(CHECKS_ROOT),tb/tcf_tb.f,+test=long_stall,$(LONG_BUILD)/long_stall/sim.log,$(LONG_LIMIT)) ); \
	  status=$$?; \
	  grep -E "^(long stall|summary|ERROR)" $(LONG_BUILD)/long_stall/sim.log | head -20; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(LONG_BUILD)/long_stall/sim.log)" = "BENCH PASS" ]; then \
	    echo "PASS long-stall ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep "^BENCH FAIL" $(LONG_BUILD)/long_stall/sim.log; \
	    echo "FAIL long-stall (exit $$status, log $(LONG_BUILD)/long_stall/sim.log)"; exit 1; \
	  fi

# The same bench run with a stall of 1,600,000 cycles, after which the queued
# timestamps read 1 to 2^22 - 1 samples ahead of the watermark (modulo 2^24)
BAND_LIMIT := 2300

.PHONY: band-stall
band-stall:
	@rm -rf $(LONG_BUILD)/band_stall && mkdir -p $(LONG_BUILD)/band_stall
	@start=$$(date +%s); \
	  ( $(call bench_sim,$(CHECKS_ROOT),tb/tcf_tb.f,+test=band_stall,$(LONG_BUILD)/band_stall/sim.log,$(BAND_LIMIT)) ); \
	  status=$$?; \
	  grep -E "^(long stall|summary|ERROR)" $(LONG_BUILD)/band_stall/sim.log | head -20; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(LONG_BUILD)/band_stall/sim.log)" = "BENCH PASS" ]; then \
	    echo "PASS band-stall ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep "^BENCH FAIL" $(LONG_BUILD)/band_stall/sim.log; \
	    echo "FAIL band-stall (exit $$status, log $(LONG_BUILD)/band_stall/sim.log)"; exit 1; \
	  fi

# The same run with a stall of 2,700,000 cycles, two marks of the partitions, and a
# lone word of edges every 400,000 cycles of it, so that events join the queues
# between the marks
MARKS_LIMIT := 3900

.PHONY: marks-stall
marks-stall:
	@rm -rf $(LONG_BUILD)/marks_stall && mkdir -p $(LONG_BUILD)/marks_stall
	@start=$$(date +%s); \
	  ( $(call bench_sim,$(CHECKS_ROOT),tb/tcf_tb.f,+test=marks_stall,$(LONG_BUILD)/marks_stall/sim.log,$(MARKS_LIMIT)) ); \
	  status=$$?; \
	  grep -E "^(long stall|summary|ERROR)" $(LONG_BUILD)/marks_stall/sim.log | head -20; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(LONG_BUILD)/marks_stall/sim.log)" = "BENCH PASS" ]; then \
	    echo "PASS marks-stall ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep "^BENCH FAIL" $(LONG_BUILD)/marks_stall/sim.log; \
	    echo "FAIL marks-stall (exit $$status, log $(LONG_BUILD)/marks_stall/sim.log)"; exit 1; \
	  fi

# Fresh events after a stall of 1,251,581 cycles, long enough for a mark, join a
# channel that still holds the stall's events and is never empty again: they must
# wait for the watermark, and the stream must be in time order once the stall's
# events are out
FRESH_LIMIT := 2000

.PHONY: fresh-stall
fresh-stall:
	@rm -rf $(LONG_BUILD)/fresh_stall && mkdir -p $(LONG_BUILD)/fresh_stall
	@start=$$(date +%s); \
	  ( $(call bench_sim,$(CHECKS_ROOT),tb/tcf_tb.f,+test=fresh_stall,$(LONG_BUILD)/fresh_stall/sim.log,$(FRESH_LIMIT)) ); \
	  status=$$?; \
	  grep -E "^(fresh stall|summary|early release|ERROR)" $(LONG_BUILD)/fresh_stall/sim.log | head -20; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(LONG_BUILD)/fresh_stall/sim.log)" = "BENCH PASS" ]; then \
	    echo "PASS fresh-stall ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep "^BENCH FAIL" $(LONG_BUILD)/fresh_stall/sim.log; \
	    echo "FAIL fresh-stall (exit $$status, log $(LONG_BUILD)/fresh_stall/sim.log)"; exit 1; \
	  fi

# evt_ready high one cycle in 850 for 2,200,000 cycles with the queues of
# partition 0 full, so that events wait about 1.8 million cycles without a gap of
# 2^20 cycles between pops; every cycle with evt_ready high must take an event,
# and the queued events must leave at one per cycle once evt_ready stays high
RARE_LIMIT := 3600

.PHONY: rare-ready
rare-ready:
	@rm -rf $(LONG_BUILD)/rare_ready && mkdir -p $(LONG_BUILD)/rare_ready
	@start=$$(date +%s); \
	  ( $(call bench_sim,$(CHECKS_ROOT),tb/tcf_tb.f,+test=rare_ready,$(LONG_BUILD)/rare_ready/sim.log,$(RARE_LIMIT)) ); \
	  status=$$?; \
	  grep -E "^(rare ready|summary|early release|ERROR)" $(LONG_BUILD)/rare_ready/sim.log | head -20; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(LONG_BUILD)/rare_ready/sim.log)" = "BENCH PASS" ]; then \
	    echo "PASS rare-ready ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep "^BENCH FAIL" $(LONG_BUILD)/rare_ready/sim.log; \
	    echo "FAIL rare-ready (exit $$status, log $(LONG_BUILD)/rare_ready/sim.log)"; exit 1; \
	  fi

# Supply drop along the partitions' TopMetal1 pins (partition-ir, partition-ir-planted)
include $(CHECKS_ROOT)/tests/ir.mk

# Hand-made mutants of the rail_lost logic, each run in the bench (bank_cycle,
# then resets) until a run fails; every mutant must be caught, and the sources
# must pass the same runs first
RAIL_SRC      := $(CHECKS_ROOT)
RAIL_MUTANTS   := $(CHECKS_BUILD)/rail_mutants
RAIL_MUT_RUNS  := +test=bank_cycle +test=resets
RAIL_MUT_JOBS  ?= 8

.PHONY: rail-mutants rail-mutant-one rail-mutants-planted
rail-mutants:
	@rm -rf $(RAIL_MUTANTS) && mkdir -p $(RAIL_MUTANTS)/clean
	@for run in $(RAIL_MUT_RUNS); do \
	  $(call bench_sim,$(RAIL_SRC),tb/tcf_tb.f,$$run,$(RAIL_MUTANTS)/clean/$${run#+test=}.log,300) \
	    || { echo "FAIL rail-mutants: the sources fail $$run"; exit 1; }; \
	done
	@python3 $(CHECKS_ROOT)/tests/rail_mutants/mutants.py --src $(RAIL_SRC) --out $(RAIL_MUTANTS)
	@cut -f1 $(RAIL_MUTANTS)/mutants.txt | xargs -P $(RAIL_MUT_JOBS) -I{} \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rail-mutant-one MUTANT={} > /dev/null 2>&1 || true
	@caught=0; missed=0; \
	while IFS="$$(printf '\t')" read -r folder name; do \
	  if [ -f $$folder/caught ]; then caught=$$((caught + 1)); echo "caught   $$name ($$(cat $$folder/caught))"; \
	  else missed=$$((missed + 1)); echo "SURVIVED $$name"; fi; \
	done < $(RAIL_MUTANTS)/mutants.txt; \
	if [ $$missed -eq 0 ] && [ $$caught -gt 0 ]; then echo "PASS rail-mutants: $$caught of $$caught caught"; \
	else echo "FAIL rail-mutants: $$missed of $$((caught + missed)) survived"; exit 1; fi

rail-mutant-one:
	@for run in $(RAIL_MUT_RUNS); do \
	  if ! ( $(call bench_sim,$(RAIL_SRC),$(MUTANT)/files.f,$$run,$(MUTANT)/$${run#+test=}.log,300) ); then \
	    grep -q "^BENCH FAIL\|^ERROR" $(MUTANT)/$${run#+test=}.log && echo "$$run" > $(MUTANT)/caught; exit 0; \
	  fi; \
	done

# The same mutants seen to survive a run that never drops the rail
rail-mutants-planted:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rail-mutants RAIL_MUT_RUNS=+test=skew \
	  RAIL_MUTANTS=$(RAIL_MUTANTS)_planted > $(CHECKS_BUILD)/rail_mutants_planted.log 2>&1; then \
	  echo "FAIL rail-mutants-planted: every mutant was caught by a run without a rail drop"; exit 1; fi
	@grep "^FAIL rail-mutants" $(CHECKS_BUILD)/rail_mutants_planted.log
	@echo "PASS rail-mutants-planted: mutants survived the run without a rail drop"
