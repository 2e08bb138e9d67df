# Simulator and synthesis commands of the project's own checks (tests/tests.mk)

POPPY   ?= /usr/local/bin/poppy
GATESYN ?= /usr/local/bin/gatesyn

CHECK_THREADS := 3
CHECK_TIMEOUT := 120

# Four-state run from an unknown start, without the kit's timing blocks:
# $(1) sources, $(2) top, $(3) plusargs, $(4) log
xprop_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --threads 1 --build-threads $(CHECK_THREADS) --seed 1 \
	$(1) --top $(2) $(3) > $(4) 2>&1

# Synthesis for the structure checks, registers kept by name as in the flow:
# $(1) top, $(2) sources, $(3) Liberty files, $(4) technology LEF, $(5) SDC or empty,
# $(6) black box module or empty, $(7) netlist, $(8) log
check_synth = timeout $(CHECK_TIMEOUT) $(GATESYN) -e \
	"set_thread_count $(CHECK_THREADS)" \
	"read_liberty $(3)" \
	"read_lef -tech $(4)" \
	"set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}" \
	"read_rtl -top $(1) $(if $(6),-blackbox $(6)) $(2)" \
	"set_register_policy keep" \
	"set_keep_registers" \
	"set_design_rules -same_polarity" \
	"set_clock_gating -off" \
	$(if $(5),"read_sdc -read_dir /opt/signoff $(5)") \
	"set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]" \
	"synthesize" \
	"write_netlist -flat $(7)" > $(8) 2>&1

# Gate-level run of a final netlist with the kit's cell models, from an unknown start:
# $(1) sources, $(2) top, $(3) defines, $(4) file of plusargs or empty, $(5) log, $(6) time limit in seconds
netlist_sim = timeout $(6) $(POPPY) sim -nospecify --threads 1 --build-threads $(CHECK_THREADS) --seed 1 \
	$(addprefix -D ,$(3)) $(1) --top $(2) $(if $(4),-f $(4)) > $(5) 2>&1

# The top-level bench from its file list, in the folder that the list counts from:
# $(1) folder, $(2) file list, $(3) plusargs, $(4) log, $(5) time limit in seconds
bench_sim = cd $(1) && timeout $(5) $(POPPY) sim --threads 1 --build-threads 1 --seed 1 -f $(2) --top tcf_tb $(3) > $(4) 2>&1

# Scan pattern bench of a final netlist, one of up to three runs side by side:
# $(1) sources, $(2) file of further arguments, $(3) plusargs, $(4) log, $(5) time limit in seconds
pattern_sim = timeout $(5) $(POPPY) sim -nospecify --threads 1 --build-threads 1 --seed 1 \
	$(1) --top tcf_pattern_tb -f $(2) $(3) > $(4) 2>&1
