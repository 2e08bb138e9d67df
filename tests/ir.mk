# Supply drop along the partitions' TopMetal1 pins between the top's TopMetal2
# straps (make -f tests/ir.mk partition-ir | partition-ir-planted)

IR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(IR_ROOT)/tools/ir.mk

IR_BUILD    := $(IR_ROOT)/build/ir
IR_SCRIPT   := $(IR_ROOT)/scripts/partition_ir.py
IR_PLANT    := $(IR_ROOT)/tests/cases/partition_ir/plant.py
IR_TIMEOUT  := 300
IR_PART_DEF ?= $(IR_ROOT)/build/tcf_part/final/tcf_part.def
IR_TOP_DB   ?= $(IR_ROOT)/build/tcf_top/orfs/results/ihp-sg13g2/tcf_top/base/2_floorplan.odb
IR_TOP_DEF  := $(IR_BUILD)/tcf_top_floorplan.def

# The partition's sign-off run of the same DEF gives its power, its own drop and
# the power of each instance. The check refuses a report made from another DEF.
IR_SIGNOFF  ?= $(IR_ROOT)/build/signoff/tcf_part
IR_REPORT   := $(IR_SIGNOFF)/report.json
IR_INSTANCE_POWER := $(IR_SIGNOFF)/power/instances.tsv
IR_KIT      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
IR_CELL_LEFS = $(IR_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(IR_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: partition-ir partition-ir-planted

# One run of the check: $(1) options, $(2) log; prints the log, keeps the exit status
define ir_check
	timeout $(IR_TIMEOUT) python3 $(IR_SCRIPT) --part-def $(IR_PART_DEF) $(1) > $(2) 2>&1; \
	  status=$$?; cat $(2); exit $$status
endef

# The top's floorplan is copied first, since its own run may rewrite it
$(IR_TOP_DEF): $(IR_TOP_DB) $(IR_ROOT)/scripts/write_def.tcl
	@mkdir -p $(IR_BUILD)
	@cp $(IR_TOP_DB) $(IR_BUILD)/tcf_top_floorplan.odb
	@$(call ir_def_write,$(IR_ROOT)/scripts/write_def.tcl,$(IR_BUILD)/tcf_top_floorplan.odb,$@.tmp,$(IR_BUILD)/write_def.log)
	@mv $@.tmp $@

partition-ir: $(IR_TOP_DEF)
	@$(call ir_check,--top-def $(IR_TOP_DEF) --report $(IR_REPORT),$(IR_BUILD)/uniform.log)
	@$(call ir_check,--top-def $(IR_TOP_DEF) --report $(IR_REPORT) --instance-power $(IR_INSTANCE_POWER) \
	  $(addprefix --lef ,$(IR_CELL_LEFS)),$(IR_BUILD)/instances.log)
	@echo "PASS partition-ir"

# Three planted inputs, each of which must fail for its own reason:
#   novias     no TopMetal1-TopMetal2 via over any partition, so every stripe is open
#   northmost  one strap per net over the partitions. Alone it stays under the share
#              (about 0.24 %), so the own drop is raised to 0.5 % for both runs here.
#              The real grid must then pass and the planted one must fail the limit.
#   nostripes  the partition without its TopMetal1 stripes, which the check cannot run on
partition-ir-planted: $(IR_TOP_DEF)
	@rm -rf $(IR_BUILD)/planted && mkdir -p $(IR_BUILD)/planted
	@python3 $(IR_PLANT) novias $(IR_TOP_DEF) $(IR_BUILD)/planted/novias.def
	@python3 $(IR_PLANT) northmost $(IR_TOP_DEF) $(IR_PART_DEF) $(IR_BUILD)/planted/northmost.def
	@python3 $(IR_PLANT) nostripes $(IR_PART_DEF) $(IR_BUILD)/planted/nostripes.def
	@timeout $(IR_TIMEOUT) python3 $(IR_SCRIPT) --part-def $(IR_PART_DEF) --top-def $(IR_BUILD)/planted/novias.def \
	  --report $(IR_REPORT) > $(IR_BUILD)/planted/novias.log 2>&1; status=$$?; \
	  tail -3 $(IR_BUILD)/planted/novias.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL partition-ir: [0-9]* stripes have no TopVia2 feed" $(IR_BUILD)/planted/novias.log; \
	  then echo "PASS planted novias: the open stripes failed the check"; \
	  else echo "FAIL partition-ir-planted: novias ended with exit $$status"; exit 1; fi
	@timeout $(IR_TIMEOUT) python3 $(IR_SCRIPT) --part-def $(IR_PART_DEF) --top-def $(IR_TOP_DEF) \
	  --report $(IR_REPORT) --own-drop VDD=0.5 --own-drop VSS=0.5 > $(IR_BUILD)/planted/northmost_real.log 2>&1 \
	  || { tail -5 $(IR_BUILD)/planted/northmost_real.log; \
	       echo "FAIL partition-ir-planted: the real grid failed with an own drop of 0.5 %"; exit 1; }
	@timeout $(IR_TIMEOUT) python3 $(IR_SCRIPT) --part-def $(IR_PART_DEF) --top-def $(IR_BUILD)/planted/northmost.def \
	  --report $(IR_REPORT) --own-drop VDD=0.5 --own-drop VSS=0.5 > $(IR_BUILD)/planted/northmost.log 2>&1; status=$$?; \
	  tail -3 $(IR_BUILD)/planted/northmost.log; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL partition-ir: [0-9]* drops over the limit" $(IR_BUILD)/planted/northmost.log; \
	  then echo "PASS planted northmost: the single strap failed the limit"; \
	  else echo "FAIL partition-ir-planted: northmost ended with exit $$status"; exit 1; fi
	@timeout $(IR_TIMEOUT) python3 $(IR_SCRIPT) --part-def $(IR_BUILD)/planted/nostripes.def --top-def $(IR_TOP_DEF) \
	  --power-mw 35.7 --own-drop VDD=0.03 --own-drop VSS=0.016 > $(IR_BUILD)/planted/nostripes.log 2>&1; status=$$?; \
	  tail -1 $(IR_BUILD)/planted/nostripes.log; \
	  if [ $$status -eq 2 ] && grep -q "cannot run: .*no TopMetal1 stripes on" $(IR_BUILD)/planted/nostripes.log; \
	  then echo "PASS planted nostripes: the check refused to run"; \
	  else echo "FAIL partition-ir-planted: nostripes ended with exit $$status"; exit 1; fi
	@echo "PASS partition-ir-planted"

# Maps of the top's static drop on VDD and VSS from its sign-off run (runs/)
DROP_MAP_SIGNOFF ?= $(IR_ROOT)/build/signoff/tcf_top
DROP_MAP_DEF     ?= $(IR_ROOT)/build/tcf_top/final/tcf_top.def
.PHONY: drop-map
drop-map:
	@python3 $(IR_ROOT)/scripts/drop_map.py --voltages $(DROP_MAP_SIGNOFF)/ir/VDD.voltage.csv --rail 1.2 \
	  --def $(DROP_MAP_DEF) --pixel 6 --output $(IR_ROOT)/runs/tcf_top_drop_VDD.png
	@python3 $(IR_ROOT)/scripts/drop_map.py --voltages $(DROP_MAP_SIGNOFF)/ir/VSS.voltage.csv --rail 0 \
	  --def $(DROP_MAP_DEF) --pixel 6 --output $(IR_ROOT)/runs/tcf_top_drop_VSS.png
