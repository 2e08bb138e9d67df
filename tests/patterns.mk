# Scan patterns and fault classes of the test generator, simulated on the final netlists
# (make -f tests/patterns.mk TARGET LEVEL=tcf_part|tcf_top)

PATTERNS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PATTERNS_ROOT)/tools/checks.mk

LEVEL        ?= tcf_part
PATTERNS     ?= $(PATTERNS_ROOT)/build/atpg/$(LEVEL)/$(LEVEL).patterns
FAULTS       ?= $(PATTERNS_ROOT)/build/atpg/$(LEVEL)/$(LEVEL).faults
PART_NETLIST ?= $(PATTERNS_ROOT)/build/tcf_part/final/tcf_part.v
TOP_NETLIST  ?= $(PATTERNS_ROOT)/build/tcf_top/final/tcf_top.v
SAMPLE_SEED  ?= 1
SAMPLE_SIZE  ?= 1000
RUN_LIMIT    ?= 3600

# three runs side by side, one thread each
PATTERN_RUNS := 3

KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PATTERN_MODELS = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PATTERN_CELLS  = $(filter %/sg13g2_stdcell.v,$(PATTERN_MODELS))
PATTERN_LIB    = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PATTERN_TOOLS := $(PATTERNS_ROOT)/tests/patterns
PATTERN_BENCH := $(PATTERN_TOOLS)/tcf_pattern_tb.sv
PATTERN_WORK  := $(PATTERNS_ROOT)/build/checks/patterns/$(LEVEL)

level_netlists_tcf_part = --part $(PART_NETLIST)
level_netlists_tcf_top  = --part $(PART_NETLIST) --top $(TOP_NETLIST)
level_files_tcf_part    = $(PART_NETLIST)
level_files_tcf_top     = $(PART_NETLIST) $(TOP_NETLIST)

.PHONY: pattern-sim pattern-sim-planted fault-sample fault-sample-planted
.DELETE_ON_ERROR:

# Bench of a pattern file in a fresh folder: $(1) pattern file, $(2) folder, $(3) more options
define pattern_bench
	@test -n "$(level_netlists_$(LEVEL))" || { echo "FAIL: no level $(LEVEL)"; exit 1; }
	@for file in $(1) $(level_files_$(LEVEL)); do \
	  test -s $$file || { echo "FAIL: no file $$file"; exit 1; }; done
	@rm -rf $(2) && mkdir -p $(2)
	@timeout 1200 python3 $(PATTERN_TOOLS)/make_bench.py --level $(LEVEL) --patterns $(1) \
	  $(level_netlists_$(LEVEL)) --models $(PATTERN_CELLS) --out $(2)/bench $(3) > $(2)/bench.log 2>&1; \
	  status=$$?; cat $(2)/bench.log; [ $$status -eq 0 ] || { echo "FAIL: no bench for $(1)"; exit 1; }
endef

# Simulations side by side: $(1) file of runs (name, then plusargs), $(2) folder of the bench.
# A run that ends early leaves no summary in its log, and its verdict fails.
define pattern_runs
	@while read -r name plusargs; do \
	  echo '$(call pattern_sim,$(PATTERN_MODELS) $(PATTERN_BENCH),$(2)/bench/run.f,'"$$plusargs"',$(2)/'"$$name"'.log,$(RUN_LIMIT))'; \
	done < $(1) > $(1).sh
	@xargs -P $(PATTERN_RUNS) -d '\n' -I{} sh -c '{}' < $(1).sh || true
endef

pattern_count = $$(grep -m1 '^patterns ' $(1) | cut -d' ' -f2)

# Serial runs of the first and last 32 patterns and direct runs of all, three shards each
SIM_WORK := $(PATTERN_WORK)/sim

pattern-sim:
	$(call pattern_bench,$(PATTERNS),$(SIM_WORK))
	@date +%s > $(SIM_WORK)/start
	@python3 $(PATTERN_TOOLS)/pattern_runs.py plan --patterns $(PATTERNS) --shards $(PATTERN_RUNS) \
	  --out $(SIM_WORK)/plan.txt || { echo "FAIL pattern-sim $(LEVEL): no plan"; exit 1; }
	@awk '{ print $$1 $$2, "+mode=" $$1, "+ranges=" $$3 }' $(SIM_WORK)/plan.txt > $(SIM_WORK)/runs
	$(call pattern_runs,$(SIM_WORK)/runs,$(SIM_WORK))
	@python3 $(PATTERN_TOOLS)/pattern_runs.py verdict --level $(LEVEL) --patterns $(PATTERNS) \
	  --shards $(PATTERN_RUNS) --seconds $$(( $$(date +%s) - $$(cat $(SIM_WORK)/start) )) \
	  --report $(PATTERN_WORK)/pattern-sim.txt --protocol $(SIM_WORK)/bench/protocol.txt --logs $$(awk '{ print "$(SIM_WORK)/" $$1 ".log" }' $(SIM_WORK)/runs)

# Two copies that must fail, each simulated on the planted pattern alone: one unload bit
# flipped (serial and direct), and two flops of one chain exchanged in its c line (serial)
PLANT_WORK := $(PATTERN_WORK)/planted

pattern-sim-planted:
	@rm -rf $(PLANT_WORK) && mkdir -p $(PLANT_WORK)
	@test -s $(PATTERNS) || { echo "FAIL pattern-sim-planted: no file $(PATTERNS)"; exit 1; }
	@python3 $(PATTERN_TOOLS)/plant.py flip $(PATTERNS) $(PLANT_WORK)/flip.patterns > $(PLANT_WORK)/flip.txt \
	  || { echo "FAIL pattern-sim-planted: no bit flipped"; exit 1; }
	@python3 $(PATTERN_TOOLS)/plant.py swap $(PATTERNS) $(PLANT_WORK)/swap.patterns > $(PLANT_WORK)/swap.txt \
	  || { echo "FAIL pattern-sim-planted: no flops exchanged"; exit 1; }
	@cat $(PLANT_WORK)/flip.txt $(PLANT_WORK)/swap.txt
	$(call pattern_bench,$(PLANT_WORK)/flip.patterns,$(PLANT_WORK)/flip)
	$(call pattern_bench,$(PLANT_WORK)/swap.patterns,$(PLANT_WORK)/swap)
	@pattern=$$(cut -d' ' -f2 $(PLANT_WORK)/flip.txt); \
	  printf 'serial +mode=serial +ranges=%s-%s\ndirect +mode=direct +ranges=%s-%s\n' $$pattern $$pattern $$pattern $$pattern \
	  > $(PLANT_WORK)/flip/runs; \
	  pattern=$$(cut -d' ' -f2 $(PLANT_WORK)/swap.txt); \
	  printf 'serial +mode=serial +ranges=%s-%s\n' $$pattern $$pattern > $(PLANT_WORK)/swap/runs
	$(call pattern_runs,$(PLANT_WORK)/flip/runs,$(PLANT_WORK)/flip)
	$(call pattern_runs,$(PLANT_WORK)/swap/runs,$(PLANT_WORK)/swap)
	@pattern=$$(cut -d' ' -f2 $(PLANT_WORK)/flip.txt); flop=$$(cut -d' ' -f4 $(PLANT_WORK)/flip.txt); \
	  name=$$(grep -m1 "^f $$flop " $(PATTERNS) | cut -d' ' -f3); \
	  if python3 $(PATTERN_TOOLS)/pattern_runs.py verdict --level $(LEVEL) --patterns $(PLANT_WORK)/flip.patterns \
	    --shards 1 --seconds 0 --report $(PLANT_WORK)/flip.report \
	    --protocol $(PLANT_WORK)/flip/bench/protocol.txt --logs $(PLANT_WORK)/flip/serial.log \
	    $(PLANT_WORK)/flip/direct.log > $(PLANT_WORK)/flip.verdict; then \
	    echo "FAIL pattern-sim-planted: the flipped bit passed"; exit 1; fi; \
	  for mode in serial direct; do \
	    grep -F "MISMATCH $$mode pattern $$pattern " $(PLANT_WORK)/flip.verdict | grep -F "flop $$name " \
	      || { cat $(PLANT_WORK)/flip.verdict; echo "FAIL pattern-sim-planted: the $$mode run did not name the flipped bit"; exit 1; }; \
	  done
	@echo "PASS pattern-sim-planted: the serial and the direct run failed on the flipped bit"
	@pattern=$$(cut -d' ' -f2 $(PLANT_WORK)/swap.txt); \
	  if python3 $(PATTERN_TOOLS)/pattern_runs.py verdict --level $(LEVEL) --patterns $(PLANT_WORK)/swap.patterns \
	    --shards 1 --seconds 0 --report $(PLANT_WORK)/swap.report \
	    --protocol $(PLANT_WORK)/swap/bench/protocol.txt --logs $(PLANT_WORK)/swap/serial.log \
	    > $(PLANT_WORK)/swap.verdict; then \
	    echo "FAIL pattern-sim-planted: the exchanged flops passed"; exit 1; fi; \
	  grep -m3 -F "MISMATCH serial pattern $$pattern " $(PLANT_WORK)/swap.verdict \
	    || { cat $(PLANT_WORK)/swap.verdict; echo "FAIL pattern-sim-planted: no serial mismatch for the exchanged flops"; exit 1; }
	@echo "PASS pattern-sim-planted: the serial run failed on the exchanged flops"

# Seeded sample of the fault list: a good run marks the patterns in which each fault would
# change a value within two cells of its site, then each fault is simulated on those
# patterns, its listed pattern first, until detected
FAULT_WORK := $(PATTERN_WORK)/faults

fault-sample:
	@rm -rf $(FAULT_WORK) && mkdir -p $(FAULT_WORK)
	@date +%s > $(FAULT_WORK)/start
	@test -s $(FAULTS) || { echo "FAIL fault-sample: no file $(FAULTS)"; exit 1; }
	@python3 $(PATTERN_TOOLS)/fault_sample.py sample --faults $(FAULTS) --seed $(SAMPLE_SEED) --size $(SAMPLE_SIZE) \
	  --out $(FAULT_WORK)/sample.txt || exit 1
	$(call pattern_bench,$(PATTERNS),$(FAULT_WORK)/run,--sample $(FAULT_WORK)/sample.txt --liberty $(PATTERN_LIB))
	@python3 $(PATTERN_TOOLS)/pattern_runs.py plan --patterns $(PATTERNS) --shards $(PATTERN_RUNS) \
	  --out $(FAULT_WORK)/plan.txt || { echo "FAIL fault-sample $(LEVEL): no plan"; exit 1; }
	@awk '$$1 == "direct" { print "good" $$2, "+define+WATCH_SITES +mode=good", "+ranges=" $$3, "+activity=$(FAULT_WORK)/run/good" $$2 ".txt" }' \
	  $(FAULT_WORK)/plan.txt > $(FAULT_WORK)/run/good
	$(call pattern_runs,$(FAULT_WORK)/run/good,$(FAULT_WORK)/run)
	@python3 $(PATTERN_TOOLS)/fault_sample.py plan --sample $(FAULT_WORK)/sample.txt --reach $(FAULT_WORK)/run/bench/reach.txt \
	  --patterns $(call pattern_count,$(PATTERNS)) --shards $(PATTERN_RUNS) --out $(FAULT_WORK)/run/faults.dat \
	  --activity $$(awk '{ print "$(FAULT_WORK)/run/" $$1 ".txt" }' $(FAULT_WORK)/run/good) \
	  || { for log in $$(awk '{ print "$(FAULT_WORK)/run/" $$1 ".log" }' $(FAULT_WORK)/run/good); do \
	         grep -v warning $$log | tail -3; done; echo "FAIL fault-sample $(LEVEL): good run"; exit 1; }
	@for shard in $$(seq 0 $$(( $(PATTERN_RUNS) - 1 ))); do \
	  echo "faults$$shard +mode=faults +shard=$$shard +faults=$(FAULT_WORK)/run/faults.dat"; done > $(FAULT_WORK)/run/faults
	$(call pattern_runs,$(FAULT_WORK)/run/faults,$(FAULT_WORK)/run)
	@python3 $(PATTERN_TOOLS)/fault_sample.py verdict --level $(LEVEL) --sample $(FAULT_WORK)/sample.txt \
	  --reach $(FAULT_WORK)/run/bench/reach.txt --plan $(FAULT_WORK)/run/faults.dat --faults $(FAULTS) \
	  --patterns-file $(PATTERNS) --seed $(SAMPLE_SEED) --shards $(PATTERN_RUNS) \
	  --seconds $$(( $$(date +%s) - $$(cat $(FAULT_WORK)/start) )) --report $(PATTERN_WORK)/fault-sample.txt \
	  --logs $$(awk '{ print "$(FAULT_WORK)/run/" $$1 ".log" }' $(FAULT_WORK)/run/faults) \
	  --good $$(awk '{ print "$(FAULT_WORK)/run/" $$1 ".log" }' $(FAULT_WORK)/run/good)

# The sampled DT fault with the earliest listed pattern made ND in a copy of the fault list;
# that fault alone is simulated on every pattern in order and must be reported
FAULT_PLANT := $(PATTERN_WORK)/faults_planted

fault-sample-planted:
	@rm -rf $(FAULT_PLANT) && mkdir -p $(FAULT_PLANT)
	@test -s $(FAULTS) || { echo "FAIL fault-sample-planted: no file $(FAULTS)"; exit 1; }
	@python3 $(PATTERN_TOOLS)/fault_sample.py sample --faults $(FAULTS) --seed $(SAMPLE_SEED) --size $(SAMPLE_SIZE) \
	  --out $(FAULT_PLANT)/sample_full.txt > /dev/null || exit 1
	@python3 $(PATTERN_TOOLS)/plant.py fault $(FAULTS) $(FAULT_PLANT)/sample_full.txt $(FAULT_PLANT)/planted.faults \
	  > $(FAULT_PLANT)/fault.txt || { echo "FAIL fault-sample-planted: no fault changed"; exit 1; }
	@echo "fault $$(cat $(FAULT_PLANT)/fault.txt) made ND"
	@python3 $(PATTERN_TOOLS)/fault_sample.py sample --faults $(FAULT_PLANT)/planted.faults --seed $(SAMPLE_SEED) \
	  --size 1 --only $$(cat $(FAULT_PLANT)/fault.txt) --out $(FAULT_PLANT)/sample.txt || exit 1
	$(call pattern_bench,$(PATTERNS),$(FAULT_PLANT)/run,--sample $(FAULT_PLANT)/sample.txt --liberty $(PATTERN_LIB))
	@python3 $(PATTERN_TOOLS)/fault_sample.py plan --sample $(FAULT_PLANT)/sample.txt --reach $(FAULT_PLANT)/run/bench/reach.txt \
	  --patterns $(call pattern_count,$(PATTERNS)) --shards 1 --out $(FAULT_PLANT)/run/faults.dat || exit 1
	@echo "faults0 +mode=faults +shard=0 +faults=$(FAULT_PLANT)/run/faults.dat" > $(FAULT_PLANT)/run/faults
	$(call pattern_runs,$(FAULT_PLANT)/run/faults,$(FAULT_PLANT)/run)
	@if python3 $(PATTERN_TOOLS)/fault_sample.py verdict --level $(LEVEL) --sample $(FAULT_PLANT)/sample.txt \
	  --reach $(FAULT_PLANT)/run/bench/reach.txt --plan $(FAULT_PLANT)/run/faults.dat --faults $(FAULT_PLANT)/planted.faults \
	  --patterns-file $(PATTERNS) --seed $(SAMPLE_SEED) --shards 1 --seconds 0 --report $(FAULT_PLANT)/report.txt \
	  --logs $(FAULT_PLANT)/run/faults0.log > $(FAULT_PLANT)/verdict.txt; then \
	  cat $(FAULT_PLANT)/verdict.txt; echo "FAIL fault-sample-planted: the changed class passed"; exit 1; fi
	@grep "^DISAGREE $$(cat $(FAULT_PLANT)/fault.txt) " $(FAULT_PLANT)/verdict.txt \
	  || { cat $(FAULT_PLANT)/verdict.txt; echo "FAIL fault-sample-planted: the changed fault was not named"; exit 1; }
	@echo "PASS fault-sample-planted: fault $$(cat $(FAULT_PLANT)/fault.txt), listed DT and made ND, was reported"
