// Isolation gates at the pins of one upper bank partition, every clamp 0
//
// The sample inputs take their enable from the south copy of the isolation register
// and every other pin from the north copy, so that neither enable crosses the partition.
module tcf_iso_bank (
  input  logic          iso_north_n,
  input  logic          iso_south_n,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  input  logic [127:0]  smp_data,
  input  logic          smp_valid,
  input  logic [127:0]  cfg_skew,
  input  logic [15:0]   cfg_enable,
  input  logic [7:0]    cfg_window,
  input  logic [20:0]   cap_time,
  input  logic          hd_pop,
  output logic          bank_rst_n,
  output logic          bank_scan_en,
  output logic [3:0]    bank_scan_in,
  output logic [127:0]  bank_smp_data,
  output logic          bank_smp_valid,
  output logic [127:0]  bank_cfg_skew,
  output logic [15:0]   bank_cfg_enable,
  output logic [7:0]    bank_cfg_window,
  output logic [20:0]   bank_cap_time,
  output logic          bank_hd_pop,
  input  logic          bank_hd_valid,
  input  logic [37:0]   bank_hd_data,
  input  logic [23:0]   bank_hd_wm,
  input  logic          bank_hd_old,
  input  logic          bank_hd_active,
  input  logic [15:0]   bank_ovf_pulse,
  input  logic [3:0]    bank_scan_out,
  output logic          hd_valid,
  output logic [37:0]   hd_data,
  output logic [23:0]   hd_wm,
  output logic          hd_old,
  output logic          hd_active,
  output logic [15:0]   ovf_pulse,
  output logic [3:0]    scan_out
);

  // reset
  tcf_iso_low u_bank_rst_n (
    .data(rst_n),
    .iso_n(iso_north_n),
    .out(bank_rst_n)
  );

  // scan enable
  tcf_iso_low u_bank_scan_en (
    .data(scan_en),
    .iso_n(iso_north_n),
    .out(bank_scan_en)
  );

  // scan inputs
  for (genvar i = 0; i < 4; i++) begin : g_bank_scan_in
    tcf_iso_low u_gate (
      .data(scan_in[i]),
      .iso_n(iso_north_n),
      .out(bank_scan_in[i])
    );
  end

  // sample word
  for (genvar i = 0; i < 128; i++) begin : g_bank_smp_data
    tcf_iso_low u_gate (
      .data(smp_data[i]),
      .iso_n(iso_south_n),
      .out(bank_smp_data[i])
    );
  end

  // sample valid
  tcf_iso_low u_bank_smp_valid (
    .data(smp_valid),
    .iso_n(iso_south_n),
    .out(bank_smp_valid)
  );

  // skews
  for (genvar i = 0; i < 128; i++) begin : g_bank_cfg_skew
    tcf_iso_low u_gate (
      .data(cfg_skew[i]),
      .iso_n(iso_north_n),
      .out(bank_cfg_skew[i])
    );
  end

  // channel enables
  for (genvar i = 0; i < 16; i++) begin : g_bank_cfg_enable
    tcf_iso_low u_gate (
      .data(cfg_enable[i]),
      .iso_n(iso_north_n),
      .out(bank_cfg_enable[i])
    );
  end

  // window
  for (genvar i = 0; i < 8; i++) begin : g_bank_cfg_window
    tcf_iso_low u_gate (
      .data(cfg_window[i]),
      .iso_n(iso_north_n),
      .out(bank_cfg_window[i])
    );
  end

  // capture time
  for (genvar i = 0; i < 21; i++) begin : g_bank_cap_time
    tcf_iso_low u_gate (
      .data(cap_time[i]),
      .iso_n(iso_north_n),
      .out(bank_cap_time[i])
    );
  end

  // head pop
  tcf_iso_low u_bank_hd_pop (
    .data(hd_pop),
    .iso_n(iso_north_n),
    .out(bank_hd_pop)
  );

  // head valid
  tcf_iso_low u_hd_valid (
    .data(bank_hd_valid),
    .iso_n(iso_north_n),
    .out(hd_valid)
  );

  // head event
  for (genvar i = 0; i < 38; i++) begin : g_hd_data
    tcf_iso_low u_gate (
      .data(bank_hd_data[i]),
      .iso_n(iso_north_n),
      .out(hd_data[i])
    );
  end

  // watermark
  for (genvar i = 0; i < 24; i++) begin : g_hd_wm
    tcf_iso_low u_gate (
      .data(bank_hd_wm[i]),
      .iso_n(iso_north_n),
      .out(hd_wm[i])
    );
  end

  // old head
  tcf_iso_low u_hd_old (
    .data(bank_hd_old),
    .iso_n(iso_north_n),
    .out(hd_old)
  );

  // active flag
  tcf_iso_low u_hd_active (
    .data(bank_hd_active),
    .iso_n(iso_north_n),
    .out(hd_active)
  );

  // overflow pulses
  for (genvar i = 0; i < 16; i++) begin : g_ovf_pulse
    tcf_iso_low u_gate (
      .data(bank_ovf_pulse[i]),
      .iso_n(iso_north_n),
      .out(ovf_pulse[i])
    );
  end

  // scan outputs
  for (genvar i = 0; i < 4; i++) begin : g_scan_out
    tcf_iso_low u_gate (
      .data(bank_scan_out[i]),
      .iso_n(iso_north_n),
      .out(scan_out[i])
    );
  end

endmodule
