// Capture time in core cycles, shared by every partition
module tcf_timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [20:0] cap_time
);

  // The count leaves reset one edge before the partitions' first sample edge, so the
  // first word that a partition captures is stamped 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_time <= '0;
    end else begin
      cap_time <= cap_time + 21'd1;
    end
  end

endmodule
