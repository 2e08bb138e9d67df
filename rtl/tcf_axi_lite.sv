// AXI4-Lite slave on the configuration clock and the register bus
//
// An accepted write becomes a one core-cycle write pulse in the second core cycle after
// the cfg_clk edge that accepted it, and an accepted read a read pulse one core cycle
// later, so a write and a read accepted together see the write first. The response
// carries SLVERR when the core domain was in reset during the pulse. CTRL, WINDOW and
// the rail_lost flag of STATUS live here, and the register slices decode the rest from
// the register bus.
module tcf_axi_lite (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        core_stop_n,
  input  logic        cfg_rst_n,
  input  logic        phase,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [9:0]  bus_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic        write_pulse,
  output logic        read_pulse,
  input  logic [31:0] read_chain,

  input  logic [1:0]  bank_state,
  input  logic        rail_good_sync,
  input  logic [20:0] cap_time,
  output logic        bank_en,
  output logic [7:0]  cfg_window
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] WINDOW = 10'h002;
  localparam logic [9:0] TIME = 10'h003;

  logic       core_open;
  logic       accept_write;
  logic       accept_read;
  logic       write_first;
  logic [9:0] write_address;
  logic       read_first;
  logic       read_second;
  logic [9:0] read_address;
  logic       write_start;
  logic       read_start;
  logic       read_error;
  logic [20:0] local_value;
  logic [20:0] local_word;
  logic       rail_lost;
  logic       rail_lost_set;
  logic       rail_lost_clear;

  // Ready rises only while core_stop_n and the core reset are both high. The core
  // domain is cleared only after the first cfg_clk edge that sees core_stop_n low, so
  // the handshake of a ready raised before that still falls outside the reset.
  assign core_open = core_rst_n & core_stop_n;

  // write channel
  assign accept_write = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      write_first <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~write_first & ~s_axi_bvalid & core_open;
      s_axi_wready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~write_first & ~s_axi_bvalid & core_open;
      write_first <= accept_write;
      if (accept_write) begin
        write_address <= s_axi_awaddr[11:2];
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      if (write_first) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= core_rst_n ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // read channel
  assign accept_read = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axi_arready <= 1'b0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      read_address <= '0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      s_axi_arready <= s_axi_arvalid & ~s_axi_arready & ~read_first & ~read_second & ~s_axi_rvalid & core_open;
      read_first <= accept_read;
      read_second <= read_first;
      if (accept_read) begin
        read_address <= s_axi_araddr[11:2];
      end
      if (read_second) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_error ? 32'd0 : ({11'd0, local_word} | read_chain);
        s_axi_rresp <= read_error ? SLVERR : OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Register bus on the core clock. phase is low in the first core cycle after a
  // cfg_clk edge and high in the second, so the write pulse falls in the second core
  // cycle of the accepting cfg cycle and the read pulse in the one after.
  assign write_start = write_first & ~phase;
  assign read_start = read_first & phase;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_pulse <= 1'b0;
      read_pulse <= 1'b0;
      bus_address <= '0;
    end else begin
      write_pulse <= write_start;
      read_pulse <= read_start;
      if (write_start) begin
        bus_address <= write_address;
      end else if (read_start) begin
        bus_address <= read_address;
      end
    end
  end

  // CTRL and WINDOW
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_en <= 1'b0;
      cfg_window <= '0;
    end else begin
      if (write_pulse && bus_address == CTRL && write_strobe[0]) begin
        bank_en <= write_data[0];
      end
      if (write_pulse && bus_address == WINDOW && write_strobe[0]) begin
        cfg_window <= write_data[7:0];
      end
    end
  end

  // STATUS rail_lost flag
  // The sequencer leaves WAKE or ON (bank_state not OFF) for OFF in the next cycle
  // whenever bank_en and rail_good_sync are not both high, so a low rail with the
  // enable still set is a drop by the rail. A set wins over a clear in the same cycle.
  assign rail_lost_set = (bank_state != 2'd0) & bank_en & ~rail_good_sync;
  assign rail_lost_clear = write_pulse & (bus_address == STATUS) & write_strobe[0] & write_data[3];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rail_lost <= 1'b0;
    end else begin
      rail_lost <= rail_lost_set | (rail_lost & ~rail_lost_clear);
    end
  end

  // local read word and access status
  always_comb begin
    case (bus_address)
      CTRL: local_value = {20'd0, bank_en};
      STATUS: local_value = {17'd0, rail_lost, rail_good_sync, bank_state};
      WINDOW: local_value = {13'd0, cfg_window};
      TIME: local_value = cap_time;
      default: local_value = '0;
    endcase
  end

  // Neither register is on a reset, for the same reason as the slices' read words:
  // the status of the pulse cycle must reach the response unchanged.
  always_ff @(posedge clk) begin
    if (read_pulse) begin
      local_word <= local_value;
      read_error <= ~core_rst_n;
    end
  end

  // checks
  pulses_apart: assert property (@(posedge clk) disable iff (!cfg_rst_n) !(write_pulse && read_pulse));

endmodule
