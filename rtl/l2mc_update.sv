// ---------------------------------------------------------------------------
// l2mc_update.sv : update partition with shadow table and alias counts
// ---------------------------------------------------------------------------

module l2mc_update
  import l2mc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [3:0]               cmd_op,
  input  logic                     cmd_way,
  input  logic                     cmd_mac_update,
  input  logic [MASK_INDEX_W-1:0]  cmd_index,
  input  logic [63:0]              cmd_data,
  // ECC_INJECT bits 7 and 15 are reserved.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]              cmd_inject,
  // verilator lint_on UNUSEDSIGNAL

  output logic                     sts_done,
  output logic [3:0]               sts_result,
  output logic                     sts_cleared,

  output logic                     upd_valid,
  output logic [3:0]               upd_target,
  output logic [ROW_W-1:0]         upd_row,
  output logic [127:0]             upd_data,

  input  logic                     scan_en,
  // The chains are stitched into the netlist after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [UPDATE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [UPDATE_CHAINS-1:0] scan_out
);

  // ===========================================================================
  // Reset and command inputs
  // ===========================================================================

  logic                    reset_n_q;
  logic                    reset;

  logic                    command_valid_q;
  logic [3:0]              command_op_q;
  logic                    command_way_q;
  logic                    command_mac_update_q;
  logic [MASK_INDEX_W-1:0] command_index_q;
  logic [63:0]             command_data_q;
  logic [13:0]             command_inject_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  always_ff @(posedge clk) begin
    command_valid_q      <= cmd_valid;
    command_op_q         <= cmd_op;
    command_way_q        <= cmd_way;
    command_mac_update_q <= cmd_mac_update;
    command_index_q      <= cmd_index;
    command_data_q       <= cmd_data;
    command_inject_q     <= {cmd_inject[14:8], cmd_inject[6:0]};
  end

  assign scan_out = '0;

  // ===========================================================================
  // Table clear
  // ===========================================================================

  logic             clear_busy;
  logic [ROW_W-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy  <= 1'b1;
      clear_row   <= '0;
      sts_cleared <= 1'b0;
    end else begin
      if (clear_busy) begin
        clear_row <= clear_row + 1'b1;
      end
      if (clear_busy && (&clear_row)) begin
        clear_busy <= 1'b0;
      end
      sts_cleared <= ~clear_busy;
    end
  end

  // ===========================================================================
  // Engine and write slot
  // ===========================================================================

  logic [3:0]              shadow_read;
  logic [3:0]              shadow_write;
  logic [3:0][ROW_W-1:0]   shadow_addr;
  logic [3:0][127:0]       shadow_rdata;
  logic [127:0]            shadow_wdata;

  logic                    alias_read;
  logic                    alias_write;
  logic [ROW_W-1:0]        alias_addr;
  logic [31:0]             alias_wdata;
  logic [31:0]             alias_rdata;

  logic                    slot_ready;
  logic                    slot_fire;
  logic [3:0]              slot_target;
  logic [ROW_W-1:0]        slot_row;
  logic                    slot_row_write;
  logic                    slot_half;
  logic [63:0]             slot_word;
  logic [63:0]             slot_flip;
  logic [127:0]            slot_base;

  l2mc_update_engine u_engine (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .cleared            (sts_cleared),
    .command_valid      (command_valid_q),
    .command_op         (command_op_q),
    .command_way        (command_way_q),
    .command_mac_update (command_mac_update_q),
    .command_index      (command_index_q),
    .command_data       (command_data_q),
    .command_inject     (command_inject_q),
    .cmd_ready          (cmd_ready),
    .sts_done           (sts_done),
    .sts_result         (sts_result),
    .shadow_read        (shadow_read),
    .shadow_write       (shadow_write),
    .shadow_addr        (shadow_addr),
    .shadow_rdata       (shadow_rdata),
    .alias_read         (alias_read),
    .alias_write        (alias_write),
    .alias_addr         (alias_addr),
    .alias_wdata        (alias_wdata),
    .alias_rdata        (alias_rdata),
    .slot_ready         (slot_ready),
    .slot_fire          (slot_fire),
    .slot_target        (slot_target),
    .slot_row           (slot_row),
    .slot_row_write     (slot_row_write),
    .slot_half          (slot_half),
    .slot_word          (slot_word),
    .slot_flip          (slot_flip),
    .slot_base          (slot_base)
  );

  l2mc_update_slot u_slot (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .fire         (slot_fire),
    .target       (slot_target),
    .row          (slot_row),
    .row_write    (slot_row_write),
    .half         (slot_half),
    .word         (slot_word),
    .flip         (slot_flip),
    .base         (slot_base),
    .ready        (slot_ready),
    .upd_valid    (upd_valid),
    .upd_target   (upd_target),
    .upd_row      (upd_row),
    .upd_data     (upd_data),
    .shadow_data  (shadow_wdata)
  );

  // ===========================================================================
  // Macro port registers
  // ===========================================================================

  logic [3:0]            shadow_ce_q;
  logic [3:0]            shadow_we_q;
  logic [3:0][ROW_W-1:0] shadow_addr_q;

  logic                  alias_ce_q;
  logic                  alias_we_q;
  logic [ROW_W-1:0]      alias_addr_q;
  logic [31:0]           alias_wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_ce_q <= '0;
      shadow_we_q <= '0;
      alias_ce_q  <= 1'b0;
      alias_we_q  <= 1'b0;
    end else if (clear_busy) begin
      shadow_ce_q <= '1;
      shadow_we_q <= '1;
      alias_ce_q  <= 1'b1;
      alias_we_q  <= 1'b1;
    end else begin
      shadow_ce_q <= shadow_read | shadow_write;
      shadow_we_q <= shadow_write;
      alias_ce_q  <= alias_read | alias_write;
      alias_we_q  <= alias_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      shadow_addr_q[way] <= clear_busy ? clear_row : shadow_addr[way];
    end
    alias_addr_q <= clear_busy ? clear_row : alias_addr;
  end

  // Both write-data registers reset to zero, which the clear then writes.
  always_ff @(posedge clk) begin
    if (reset) begin
      alias_wdata_q <= '0;
    end else if (alias_write) begin
      alias_wdata_q <= alias_wdata;
    end
  end

  // ===========================================================================
  // Shadow IP table and alias counts
  // ===========================================================================

  l2mc_sram #(.WIDTH(128)) u_shadow0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (shadow_ce_q[0]),
    .we      (shadow_we_q[0]),
    .addr    (shadow_addr_q[0]),
    .wdata   (shadow_wdata),
    .rdata   (shadow_rdata[0])
  );

  l2mc_sram #(.WIDTH(128)) u_shadow1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (shadow_ce_q[1]),
    .we      (shadow_we_q[1]),
    .addr    (shadow_addr_q[1]),
    .wdata   (shadow_wdata),
    .rdata   (shadow_rdata[1])
  );

  l2mc_sram #(.WIDTH(128)) u_shadow2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (shadow_ce_q[2]),
    .we      (shadow_we_q[2]),
    .addr    (shadow_addr_q[2]),
    .wdata   (shadow_wdata),
    .rdata   (shadow_rdata[2])
  );

  l2mc_sram #(.WIDTH(128)) u_shadow3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (shadow_ce_q[3]),
    .we      (shadow_we_q[3]),
    .addr    (shadow_addr_q[3]),
    .wdata   (shadow_wdata),
    .rdata   (shadow_rdata[3])
  );

  l2mc_sram #(.WIDTH(32)) u_alias (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (alias_ce_q),
    .we      (alias_we_q),
    .addr    (alias_addr_q),
    .wdata   (alias_wdata_q),
    .rdata   (alias_rdata)
  );

endmodule
