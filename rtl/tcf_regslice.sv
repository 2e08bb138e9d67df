// Register slice of one partition: skews, enables and overflow flags
//
// The slice decodes the register bus locally, so only the bus runs along the north
// strip and the skew and enable registers drive the partition's pins directly. Each
// read loads the addressed word into a register that is ORed into the read chain,
// and a slice that is not addressed loads zero.
module tcf_regslice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice,
  input  logic [9:0]   bus_address,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  input  logic         write_pulse,
  input  logic         read_pulse,
  input  logic [31:0]  read_chain_in,
  output logic [31:0]  read_chain_out,
  input  logic [15:0]  ovf_pulse,
  output logic [127:0] cfg_skew,
  output logic [15:0]  cfg_enable
);

  logic        enable_hit;
  logic        ovf_hit;
  logic        skew_hit;
  logic [1:0]  skew_word;
  logic [15:0] half_data;
  logic [1:0]  half_strobe;
  logic [15:0] ovf_flags;
  logic [15:0] ovf_clear;
  logic [31:0] read_value;
  logic [31:0] read_word;

  // address decode
  assign enable_hit = bus_address == {9'd2, slice[1]};
  assign ovf_hit = bus_address == {9'd4, slice[1]};
  assign skew_hit = (bus_address[9:4] == 6'd4) && (bus_address[3:2] == slice);
  assign skew_word = bus_address[1:0];

  // slices 1 and 3 own the upper half of the ENABLE and OVF words
  assign half_data = slice[0] ? write_data[31:16] : write_data[15:0];
  assign half_strobe = slice[0] ? write_strobe[3:2] : write_strobe[1:0];

  // channel enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_pulse && enable_hit && half_strobe[b]) begin
          cfg_enable[8*b +: 8] <= half_data[8*b +: 8];
        end
      end
    end
  end

  // skews, one byte per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_skew <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        for (int b = 0; b < 4; b++) begin
          if (write_pulse && skew_hit && skew_word == j[1:0] && write_strobe[b]) begin
            cfg_skew[32*j + 8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  // sticky overflow flags, a set wins over a clear
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      ovf_clear[c] = write_pulse & ovf_hit & half_strobe[c/8] & half_data[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_flags <= '0;
    end else begin
      ovf_flags <= ovf_pulse | (ovf_flags & ~ovf_clear);
    end
  end

  // read
  always_comb begin
    read_value = '0;
    if (enable_hit) begin
      read_value = slice[0] ? {cfg_enable, 16'd0} : {16'd0, cfg_enable};
    end
    if (ovf_hit) begin
      read_value = slice[0] ? {ovf_flags, 16'd0} : {16'd0, ovf_flags};
    end
    if (skew_hit) begin
      read_value = cfg_skew[32*skew_word +: 32];
    end
  end

  // The read word has no reset, so that a core reset right after the read pulse
  // cannot clear the word before the AXI slave takes it.
  always_ff @(posedge clk) begin
    if (read_pulse) begin
      read_word <= read_value;
    end
  end

  assign read_chain_out = read_chain_in | read_word;

endmodule
