// Two-flop reset synchronizer whose output falls only at an edge with fall high
module tcf_reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  input  logic fall,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= d;
      second <= second ? ~fall : first;
    end
  end

  assign q = second;

endmodule
