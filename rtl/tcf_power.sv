// Upper bank power sequencer
//
// The bank leaves OFF when its enable is set and the rail is good, runs its clock with
// the reset held for 16 cycles (WAKE), then releases the reset (ON). A cleared enable
// or a low rail returns it to OFF at once. Isolation, clock enable and reset each come
// from their own register so that none of them glitches on a state change. The
// isolation enable is kept as four equal registers, one for each group of clamps (north
// and south pins of each upper partition), to keep its fan-out local. Isolation releases
// one cycle after WAKE is entered: the bank's clock has then given its partitions one
// edge under the asserted reset, so their outputs hold their reset values before the
// clamps open, whatever state the registers powered up in.
module tcf_power (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       bank_en,
  input  logic       rail_good,
  output logic       rail_good_sync,
  output logic [1:0] bank_state,
  output logic [3:0] iso_n,
  output logic       bank_clk,
  output logic       bank_rst_n
);

  logic       stay_up;
  logic       live;
  logic [3:0] live_copy;
  logic       on;
  logic [3:0] wake_count;
  logic       wake_done;

  // rail_good synchronizer
  tcf_sync u_rail_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(rail_good),
    .q(rail_good_sync)
  );

  // sequencer
  assign stay_up = bank_en & rail_good_sync;
  assign wake_done = live & (wake_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      live_copy <= '0;
      on <= 1'b0;
      wake_count <= '0;
    end else begin
      live <= stay_up;
      live_copy <= {4{stay_up & live}};
      on <= stay_up & (on | wake_done);
      if (stay_up && live && !on) begin
        wake_count <= wake_count + 4'd1;
      end else begin
        wake_count <= '0;
      end
    end
  end

  assign bank_state = {on, live & ~on};

  // isolation, clock and reset of the bank
  assign iso_n = live_copy | {4{test_mode}};

  tcf_clock_gate u_bank_gate (
    .clk(clk),
    .enable(live),
    .test_enable(test_mode),
    .gated_clk(bank_clk)
  );

  assign bank_rst_n = test_mode ? rst_n : on;

  // checks
  reset_while_isolated: assert property (@(posedge clk) disable iff (!rst_n) !(iso_n != 4'hf && bank_rst_n));

endmodule
