-nospecify
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/tcf_clock_gate.sv
rtl/tcf_sync.sv
rtl/tcf_reset_sync.sv
rtl/tcf_iso_low.sv
rtl/tcf_iso_bank.sv
rtl/tcf_sram.sv
rtl/tcf_channel.sv
rtl/tcf_head_buffer.sv
rtl/tcf_bank.sv
rtl/tcf_group.sv
rtl/tcf_head.sv
rtl/tcf_part.sv
rtl/tcf_timebase.sv
rtl/tcf_regslice.sv
rtl/tcf_axi_lite.sv
rtl/tcf_test_select.sv
rtl/tcf_clocks.sv
rtl/tcf_power.sv
rtl/tcf_merge.sv
rtl/tcf_top.sv
tb/tcf_model.sv
tb/tcf_tb.sv
