// Configuration clock divider and gate, reset synchronizers
//
// The divider and cfg_phase run on the core clock and are cleared only while both
// resets are low, so that neither reset alone stops or shifts cfg_clk. Each reset on
// its own is asserted and released synchronously, the configuration reset two cfg_clk
// edges after cfg_rst_n changes. The core reset drops core_stop_n two core edges
// after rst_n falls, which keeps the AXI slave from raising ready, and clears the core
// domain after the next cfg_clk edge, so that a handshake already offered falls before
// the clear. Both are released two core edges after rst_n rises.
module tcf_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic phase,
  output logic core_stop_n,
  output logic core_rst_n,
  output logic cfg_domain_rst_n
);

  logic joint_clear_n;
  logic joint_sync_n;
  logic joint_rst_n;
  logic core_sync_n;
  logic domain_fall;
  logic domain_rst_n;
  logic cfg_sync_n;
  logic divider;
  logic gate_test;

  // joint clear of both resets
  assign joint_clear_n = rst_n | cfg_rst_n;

  tcf_sync u_joint_sync (
    .clk(clk),
    .clear_n(joint_clear_n),
    .d(1'b1),
    .q(joint_sync_n)
  );

  // The test-mode selects are kit cells, so that synthesis cannot merge the raw reset into the logic of a
  // synchronized one, where it would reach the registers in functional mode too.
  tcf_test_select u_joint_select (
    .normal(joint_sync_n),
    .test(joint_clear_n),
    .test_mode(test_mode),
    .out(joint_rst_n)
  );

  // divider and phase
  always_ff @(posedge clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      divider <= 1'b0;
      cfg_phase <= 1'b0;
    end else begin
      divider <= ~divider;
      cfg_phase <= ~divider;
    end
  end

  assign phase = divider;

  // configuration clock gate
  assign gate_test = test_mode & scan_en;

  tcf_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(divider),
    .test_enable(gate_test),
    .gated_clk(cfg_clk)
  );

  // core reset, AXI stop
  tcf_sync u_core_sync (
    .clk(clk),
    .clear_n(joint_clear_n),
    .d(rst_n),
    .q(core_sync_n)
  );

  tcf_test_select u_stop_select (
    .normal(core_sync_n),
    .test(rst_n),
    .test_mode(test_mode),
    .out(core_stop_n)
  );

  // core reset, core domain
  // The domain's reset falls only at a cfg_clk edge (divider high before it) at which
  // core_sync_n is already low, and is released two core edges after rst_n rises.
  assign domain_fall = divider & ~core_sync_n;

  tcf_reset_sync u_domain_sync (
    .clk(clk),
    .clear_n(joint_clear_n),
    .d(rst_n),
    .fall(domain_fall),
    .q(domain_rst_n)
  );

  tcf_test_select u_core_select (
    .normal(domain_rst_n),
    .test(rst_n),
    .test_mode(test_mode),
    .out(core_rst_n)
  );

  // configuration reset
  tcf_sync u_cfg_sync (
    .clk(cfg_clk),
    .clear_n(joint_clear_n),
    .d(cfg_rst_n),
    .q(cfg_sync_n)
  );

  tcf_test_select u_cfg_select (
    .normal(cfg_sync_n),
    .test(cfg_rst_n),
    .test_mode(test_mode),
    .out(cfg_domain_rst_n)
  );

endmodule
