// Timing capture front-end top: four partitions, merge, register file, clocks and power
//
// The lower partitions run on the core clock and reset. The upper bank (u_part2 and
// u_part3) gets the sequencer's gated clock and bank reset, and every one of its pins
// passes an isolation gate. The register slices, the time base and the window drive
// the partitions straight from registers, since the partitions register their inputs.
module tcf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [127:0] smp0_data,
  input  logic         smp0_valid,
  input  logic [127:0] smp1_data,
  input  logic         smp1_valid,
  input  logic [127:0] smp2_data,
  input  logic         smp2_valid,
  input  logic [127:0] smp3_data,
  input  logic         smp3_valid,
  output logic         evt_valid,
  output logic [39:0]  evt_data,
  input  logic         evt_ready,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         cfg_phase,
  input  logic         rail_good,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic              cfg_clk;
  logic              phase;
  logic              core_stop_n;
  logic              core_rst_n;
  logic              cfg_domain_rst_n;
  logic [20:0]       cap_time;
  logic [9:0]        bus_address;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  logic              write_pulse;
  logic              read_pulse;
  logic [4:0][31:0]  read_chain;
  logic              bank_en;
  logic [7:0]        cfg_window;
  logic              rail_good_sync;
  logic [1:0]        bank_state;
  logic [3:0]        iso_n;
  logic              bank_clk;
  logic              bank_rst_n;
  logic [3:0][127:0] smp_data;
  logic [3:0]        smp_valid;
  logic [3:0][127:0] cfg_skew;
  logic [3:0][15:0]  cfg_enable;
  logic [3:0]        hd_valid;
  logic [3:0][37:0]  hd_data;
  logic [3:0][23:0]  hd_wm;
  logic [3:0]        hd_old;
  logic [3:0]        hd_active;
  logic [3:0]        hd_pop;
  logic [3:0][15:0]  ovf_pulse;
  logic [3:0]        part_clk;
  logic [3:0]        part_rst_n;
  logic [3:0]        part_scan_en;
  logic [3:0][3:0]   part_scan_in;
  logic [3:0][127:0] part_smp_data;
  logic [3:0]        part_smp_valid;
  logic [3:0][127:0] part_cfg_skew;
  logic [3:0][15:0]  part_cfg_enable;
  logic [3:0][7:0]   part_cfg_window;
  logic [3:0][20:0]  part_cap_time;
  logic [3:0]        part_hd_pop;
  logic [3:0]        part_hd_valid;
  logic [3:0][37:0]  part_hd_data;
  logic [3:0][23:0]  part_hd_wm;
  logic [3:0]        part_hd_old;
  logic [3:0]        part_hd_active;
  logic [3:0][15:0]  part_ovf_pulse;
  logic [3:0][3:0]   part_scan_out;

  // clocks and resets
  tcf_clocks u_clocks (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_phase(cfg_phase),
    .phase(phase),
    .core_stop_n(core_stop_n),
    .core_rst_n(core_rst_n),
    .cfg_domain_rst_n(cfg_domain_rst_n)
  );

  // capture time
  tcf_timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n),
    .cap_time(cap_time)
  );

  // configuration port
  tcf_axi_lite u_axi (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .core_stop_n(core_stop_n),
    .cfg_rst_n(cfg_domain_rst_n),
    .phase(phase),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .bus_address(bus_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_pulse(write_pulse),
    .read_pulse(read_pulse),
    .read_chain(read_chain[0]),
    .bank_state(bank_state),
    .rail_good_sync(rail_good_sync),
    .cap_time(cap_time),
    .bank_en(bank_en),
    .cfg_window(cfg_window)
  );

  // register slices, read chain running west
  assign read_chain[4] = '0;

  tcf_regslice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice(2'd0),
    .bus_address(bus_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_pulse(write_pulse),
    .read_pulse(read_pulse),
    .read_chain_in(read_chain[1]),
    .read_chain_out(read_chain[0]),
    .ovf_pulse(ovf_pulse[0]),
    .cfg_skew(cfg_skew[0]),
    .cfg_enable(cfg_enable[0])
  );

  tcf_regslice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice(2'd1),
    .bus_address(bus_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_pulse(write_pulse),
    .read_pulse(read_pulse),
    .read_chain_in(read_chain[2]),
    .read_chain_out(read_chain[1]),
    .ovf_pulse(ovf_pulse[1]),
    .cfg_skew(cfg_skew[1]),
    .cfg_enable(cfg_enable[1])
  );

  tcf_regslice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice(2'd2),
    .bus_address(bus_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_pulse(write_pulse),
    .read_pulse(read_pulse),
    .read_chain_in(read_chain[3]),
    .read_chain_out(read_chain[2]),
    .ovf_pulse(ovf_pulse[2]),
    .cfg_skew(cfg_skew[2]),
    .cfg_enable(cfg_enable[2])
  );

  tcf_regslice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice(2'd3),
    .bus_address(bus_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_pulse(write_pulse),
    .read_pulse(read_pulse),
    .read_chain_in(read_chain[4]),
    .read_chain_out(read_chain[3]),
    .ovf_pulse(ovf_pulse[3]),
    .cfg_skew(cfg_skew[3]),
    .cfg_enable(cfg_enable[3])
  );

  // upper bank power
  tcf_power u_power (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bank_en(bank_en),
    .rail_good(rail_good),
    .rail_good_sync(rail_good_sync),
    .bank_state(bank_state),
    .iso_n(iso_n),
    .bank_clk(bank_clk),
    .bank_rst_n(bank_rst_n)
  );

  // sample ports

  assign smp_data[0] = smp0_data;
  assign smp_data[1] = smp1_data;
  assign smp_data[2] = smp2_data;
  assign smp_data[3] = smp3_data;
  assign smp_valid[0] = smp0_valid;
  assign smp_valid[1] = smp1_valid;
  assign smp_valid[2] = smp2_valid;
  assign smp_valid[3] = smp3_valid;

  // lower bank pins
  for (genvar p = 0; p < 2; p++) begin : g_lower
    assign part_clk[p] = clk;
    assign part_rst_n[p] = core_rst_n;
    assign part_scan_en[p] = scan_en;
    assign part_scan_in[p] = scan_in[4*p +: 4];
    assign part_smp_data[p] = smp_data[p];
    assign part_smp_valid[p] = smp_valid[p];
    assign part_cfg_skew[p] = cfg_skew[p];
    assign part_cfg_enable[p] = cfg_enable[p];
    assign part_cfg_window[p] = cfg_window;
    assign part_cap_time[p] = cap_time;
    assign part_hd_pop[p] = hd_pop[p];
    assign hd_valid[p] = part_hd_valid[p];
    assign hd_data[p] = part_hd_data[p];
    assign hd_wm[p] = part_hd_wm[p];
    assign hd_old[p] = part_hd_old[p];
    assign hd_active[p] = part_hd_active[p];
    assign ovf_pulse[p] = part_ovf_pulse[p];
    assign scan_out[4*p +: 4] = part_scan_out[p];
  end

  // upper bank pins, the clock through the sequencer's gate
  for (genvar p = 2; p < 4; p++) begin : g_upper
    assign part_clk[p] = bank_clk;

    tcf_iso_bank u_iso (
      .iso_north_n(iso_n[2*(p-2)]),
      .iso_south_n(iso_n[2*(p-2)+1]),
      .rst_n(bank_rst_n),
      .scan_en(scan_en),
      .scan_in(scan_in[4*p +: 4]),
      .smp_data(smp_data[p]),
      .smp_valid(smp_valid[p]),
      .cfg_skew(cfg_skew[p]),
      .cfg_enable(cfg_enable[p]),
      .cfg_window(cfg_window),
      .cap_time(cap_time),
      .hd_pop(hd_pop[p]),
      .bank_rst_n(part_rst_n[p]),
      .bank_scan_en(part_scan_en[p]),
      .bank_scan_in(part_scan_in[p]),
      .bank_smp_data(part_smp_data[p]),
      .bank_smp_valid(part_smp_valid[p]),
      .bank_cfg_skew(part_cfg_skew[p]),
      .bank_cfg_enable(part_cfg_enable[p]),
      .bank_cfg_window(part_cfg_window[p]),
      .bank_cap_time(part_cap_time[p]),
      .bank_hd_pop(part_hd_pop[p]),
      .bank_hd_valid(part_hd_valid[p]),
      .bank_hd_data(part_hd_data[p]),
      .bank_hd_wm(part_hd_wm[p]),
      .bank_hd_old(part_hd_old[p]),
      .bank_hd_active(part_hd_active[p]),
      .bank_ovf_pulse(part_ovf_pulse[p]),
      .bank_scan_out(part_scan_out[p]),
      .hd_valid(hd_valid[p]),
      .hd_data(hd_data[p]),
      .hd_wm(hd_wm[p]),
      .hd_old(hd_old[p]),
      .hd_active(hd_active[p]),
      .ovf_pulse(ovf_pulse[p]),
      .scan_out(scan_out[4*p +: 4])
    );
  end

  // top's own chains, stitched in layout
  assign scan_out[19:16] = '0;

  // partitions

  tcf_part u_part0 (
    .clk(part_clk[0]),
    .rst_n(part_rst_n[0]),
    .scan_en(part_scan_en[0]),
    .scan_in(part_scan_in[0]),
    .scan_out(part_scan_out[0]),
    .smp_data(part_smp_data[0]),
    .smp_valid(part_smp_valid[0]),
    .hd_valid(part_hd_valid[0]),
    .hd_data(part_hd_data[0]),
    .hd_wm(part_hd_wm[0]),
    .hd_old(part_hd_old[0]),
    .hd_active(part_hd_active[0]),
    .hd_pop(part_hd_pop[0]),
    .cfg_skew(part_cfg_skew[0]),
    .cfg_enable(part_cfg_enable[0]),
    .cfg_window(part_cfg_window[0]),
    .cap_time(part_cap_time[0]),
    .ovf_pulse(part_ovf_pulse[0])
  );

  tcf_part u_part1 (
    .clk(part_clk[1]),
    .rst_n(part_rst_n[1]),
    .scan_en(part_scan_en[1]),
    .scan_in(part_scan_in[1]),
    .scan_out(part_scan_out[1]),
    .smp_data(part_smp_data[1]),
    .smp_valid(part_smp_valid[1]),
    .hd_valid(part_hd_valid[1]),
    .hd_data(part_hd_data[1]),
    .hd_wm(part_hd_wm[1]),
    .hd_old(part_hd_old[1]),
    .hd_active(part_hd_active[1]),
    .hd_pop(part_hd_pop[1]),
    .cfg_skew(part_cfg_skew[1]),
    .cfg_enable(part_cfg_enable[1]),
    .cfg_window(part_cfg_window[1]),
    .cap_time(part_cap_time[1]),
    .ovf_pulse(part_ovf_pulse[1])
  );

  tcf_part u_part2 (
    .clk(part_clk[2]),
    .rst_n(part_rst_n[2]),
    .scan_en(part_scan_en[2]),
    .scan_in(part_scan_in[2]),
    .scan_out(part_scan_out[2]),
    .smp_data(part_smp_data[2]),
    .smp_valid(part_smp_valid[2]),
    .hd_valid(part_hd_valid[2]),
    .hd_data(part_hd_data[2]),
    .hd_wm(part_hd_wm[2]),
    .hd_old(part_hd_old[2]),
    .hd_active(part_hd_active[2]),
    .hd_pop(part_hd_pop[2]),
    .cfg_skew(part_cfg_skew[2]),
    .cfg_enable(part_cfg_enable[2]),
    .cfg_window(part_cfg_window[2]),
    .cap_time(part_cap_time[2]),
    .ovf_pulse(part_ovf_pulse[2])
  );

  tcf_part u_part3 (
    .clk(part_clk[3]),
    .rst_n(part_rst_n[3]),
    .scan_en(part_scan_en[3]),
    .scan_in(part_scan_in[3]),
    .scan_out(part_scan_out[3]),
    .smp_data(part_smp_data[3]),
    .smp_valid(part_smp_valid[3]),
    .hd_valid(part_hd_valid[3]),
    .hd_data(part_hd_data[3]),
    .hd_wm(part_hd_wm[3]),
    .hd_old(part_hd_old[3]),
    .hd_active(part_hd_active[3]),
    .hd_pop(part_hd_pop[3]),
    .cfg_skew(part_cfg_skew[3]),
    .cfg_enable(part_cfg_enable[3]),
    .cfg_window(part_cfg_window[3]),
    .cap_time(part_cap_time[3]),
    .ovf_pulse(part_ovf_pulse[3])
  );

  // event merge
  tcf_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .cap_time(cap_time),
    .hd_valid(hd_valid),
    .hd_data(hd_data),
    .hd_wm(hd_wm),
    .hd_old(hd_old),
    .hd_active(hd_active),
    .hd_pop(hd_pop),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready)
  );

endmodule
