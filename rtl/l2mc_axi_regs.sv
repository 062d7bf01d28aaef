// ---------------------------------------------------------------------------
// l2mc_axi_regs.sv : AXI4-Lite register port and command registers
// ---------------------------------------------------------------------------

module l2mc_axi_regs
  import l2mc_pkg::*;
#(
  parameter int COUNTERS = 5
) (
  input  logic                                     axi_clk,
  input  logic                                     axi_reset_n,
  input  logic                                     scan_en,
  input  logic                                     core_ready,

  // write channels
  input  logic                                     s_axi_awvalid,
  output logic                                     s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                              s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                     s_axi_wvalid,
  output logic                                     s_axi_wready,
  input  logic [31:0]                              s_axi_wdata,
  input  logic [3:0]                               s_axi_wstrb,
  output logic                                     s_axi_bvalid,
  input  logic                                     s_axi_bready,
  output logic [1:0]                               s_axi_bresp,

  // read channels
  input  logic                                     s_axi_arvalid,
  output logic                                     s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                              s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                     s_axi_rvalid,
  input  logic                                     s_axi_rready,
  output logic [31:0]                              s_axi_rdata,
  output logic [1:0]                               s_axi_rresp,

  // command to the core side
  output logic                                     command_request,
  output logic [3:0]                               command_op,
  output logic                                     command_way,
  output logic                                     command_mac_update,
  output logic [MASK_INDEX_W-1:0]                  command_index,
  output logic [63:0]                              command_data,
  output logic [15:0]                              command_inject,
  input  logic                                     command_active,
  input  logic                                     command_acknowledge,
  input  logic [3:0]                               command_result,

  // lookup counters
  input  logic [NUM_LANES-1:0][COUNTERS-1:0][31:0] counts
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [31:0] ID_VALUE       = 32'h4C32_4D43;
  localparam logic [11:0] COUNTER_BASE   = 12'h100;

  localparam logic [2:0]  REG_ID         = 3'd0;
  localparam logic [2:0]  REG_STATUS     = 3'd1;
  localparam logic [2:0]  REG_CONFIG     = 3'd2;
  localparam logic [2:0]  REG_ECC_INJECT = 3'd3;
  localparam logic [2:0]  REG_CMD_DATA0  = 3'd4;
  localparam logic [2:0]  REG_CMD_DATA1  = 3'd5;
  localparam logic [2:0]  REG_CMD        = 3'd6;

  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  // ===========================================================================
  // Write channels
  // ===========================================================================

  // AWREADY and WREADY are one register, raised only after both valids are
  // seen, so that neither channel is ever taken alone.
  logic        write_ready;
  logic        write_pending;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_error;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      write_ready   <= 1'b0;
      write_pending <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
    end else begin
      write_ready   <= core_ready & s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_pending & ~s_axi_bvalid;
      write_pending <= write_ready & s_axi_awvalid & s_axi_wvalid;

      if (write_pending) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_ready) begin
      write_word <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  // ===========================================================================
  // Write decode
  // ===========================================================================

  logic write_registers;
  logic write_counters;
  logic busy;
  logic command_write;
  logic refused;
  logic register_write;
  logic issue;

  // registers at 0x000 to 0x01C, counters at 0x100 + 0x20 * lane + 4 * counter
  assign write_registers = write_word[9:3] == 7'd0;
  assign write_counters  = write_word[9:5] == COUNTER_BASE[11:7] && write_word[2:0] < 3'(COUNTERS);

  assign busy           = command_request | command_active;
  assign command_write  = write_registers && write_word[2:0] == REG_CMD;
  assign refused        = command_write & busy;
  assign write_error    = ~(write_registers | write_counters) | refused;
  assign register_write = write_pending & write_registers & ~refused;
  assign issue          = register_write & command_write & write_strb[0];

  // ===========================================================================
  // Writable registers
  // ===========================================================================

  logic [6:0]              inject_first;
  logic [6:0]              inject_second;
  logic [5:0]              cmd_control;
  logic [MASK_INDEX_W-1:0] cmd_index;
  logic [31:0]             cmd_data0;
  logic [31:0]             cmd_data1;

  // ECC_INJECT and CMD
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      inject_first  <= '0;
      inject_second <= '0;
      cmd_control   <= '0;
      cmd_index     <= '0;
    end else if (register_write) begin
      if (write_word[2:0] == REG_ECC_INJECT && write_strb[0]) begin
        inject_first <= write_data[6:0];
      end
      if (write_word[2:0] == REG_ECC_INJECT && write_strb[1]) begin
        inject_second <= write_data[14:8];
      end
      if (write_word[2:0] == REG_CMD && write_strb[0]) begin
        cmd_control <= write_data[5:0];
      end
      if (write_word[2:0] == REG_CMD && write_strb[2]) begin
        cmd_index[7:0] <= write_data[23:16];
      end
      if (write_word[2:0] == REG_CMD && write_strb[3]) begin
        cmd_index[9:8] <= write_data[25:24];
      end
    end
  end

  // CMD_DATA0 and CMD_DATA1
  logic cmd_data0_clk;
  logic cmd_data1_clk;

  l2mc_clock_gate u_data0_gate (
    .clk     (axi_clk),
    .enable  (~axi_reset_n | (register_write && write_word[2:0] == REG_CMD_DATA0)),
    .scan_en (scan_en),
    .gclk    (cmd_data0_clk)
  );

  l2mc_clock_gate u_data1_gate (
    .clk     (axi_clk),
    .enable  (~axi_reset_n | (register_write && write_word[2:0] == REG_CMD_DATA1)),
    .scan_en (scan_en),
    .gclk    (cmd_data1_clk)
  );

  always_ff @(posedge cmd_data0_clk) begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (!axi_reset_n) begin
        cmd_data0[8*byte_index +: 8] <= '0;
      end else if (write_strb[byte_index]) begin
        cmd_data0[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
      end
    end
  end

  always_ff @(posedge cmd_data1_clk) begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (!axi_reset_n) begin
        cmd_data1[8*byte_index +: 8] <= '0;
      end else if (write_strb[byte_index]) begin
        cmd_data1[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
      end
    end
  end

  // ===========================================================================
  // Command issue
  // ===========================================================================

  // The issued command is copied, so that register writes while it runs, or
  // a register port reset, leave the fields offered to the core unchanged.
  logic       hold_clk;
  logic [6:0] hold_first;
  logic [6:0] hold_second;

  l2mc_clock_gate u_hold_gate (
    .clk     (axi_clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    command_op         <= write_data[3:0];
    command_way        <= write_data[4];
    command_mac_update <= write_data[5];
    command_index[7:0] <= write_strb[2] ? write_data[23:16] : cmd_index[7:0];
    command_index[9:8] <= write_strb[3] ? write_data[25:24] : cmd_index[9:8];
    command_data       <= {cmd_data1, cmd_data0};
    hold_first         <= inject_first;
    hold_second        <= inject_second;
  end

  assign command_inject = {1'b0, hold_second, 1'b0, hold_first};

  // ===========================================================================
  // Command request and status
  // ===========================================================================

  // A core reset while the request is up ends the command as aborted. The
  // core side is reset with it and never answers.
  logic [3:0] status_result;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      command_request <= 1'b0;
      status_result   <= RESULT_NONE;
    end else if (issue) begin
      command_request <= 1'b1;
    end else if (command_request && !core_ready) begin
      command_request <= 1'b0;
      status_result   <= RESULT_ABORTED;
    end else if (command_request && command_acknowledge) begin
      command_request <= 1'b0;
      status_result   <= command_result;
    end
  end

  // ===========================================================================
  // Read channels
  // ===========================================================================

  logic        read_ready;
  logic        read_pending;
  logic [9:0]  read_word;
  logic        read_registers;
  logic        read_counters;
  logic [31:0] register_value;
  logic [31:0] counter_value;
  logic [31:0] read_value;
  logic        read_error;

  assign s_axi_arready = read_ready;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      read_ready   <= 1'b0;
      read_pending <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
    end else begin
      read_ready   <= core_ready & s_axi_arvalid & ~read_ready & ~read_pending & ~s_axi_rvalid;
      read_pending <= read_ready & s_axi_arvalid;

      if (read_pending) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Read data is taken one edge after the address, so a read accepted with a
  // write returns the value from before that write.
  always_ff @(posedge axi_clk) begin
    if (read_ready) begin
      read_word <= s_axi_araddr[11:2];
    end
    if (read_pending) begin
      s_axi_rdata <= read_value;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  // The status registers pass two multiplexer levels to the read data
  // register, which leaves slack for a status bit added by a metal change.
  always_comb begin
    case (read_word[2:0])
      REG_ID:         register_value = ID_VALUE;
      REG_STATUS:     register_value = {30'd0, busy, core_ready};
      REG_CONFIG:     register_value = 32'(PROFILES);
      REG_ECC_INJECT: register_value = {17'd0, inject_second, 1'b0, inject_first};
      REG_CMD_DATA0:  register_value = cmd_data0;
      REG_CMD_DATA1:  register_value = cmd_data1;
      REG_CMD:        register_value = {6'd0, cmd_index, 10'd0, cmd_control};
      default:        register_value = {24'd0, status_result, 3'd0, busy};
    endcase
  end

  // counters
  always_comb begin
    counter_value = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (read_word[4:3] == 2'(lane) && read_word[2:0] == 3'(counter)) begin
          counter_value = counts[lane][counter];
        end
      end
    end
  end

  assign read_registers = read_word[9:3] == 7'd0;
  assign read_counters  = read_word[9:5] == COUNTER_BASE[11:7] && read_word[2:0] < 3'(COUNTERS);

  assign read_error = ~(read_registers | read_counters);
  assign read_value = read_registers ? register_value
                    : read_counters  ? counter_value
                    : 32'd0;

endmodule
