// ---------------------------------------------------------------------------
// l2mc_command.sv : core side of the command handshake
// ---------------------------------------------------------------------------

module l2mc_command (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       core_ready,

  // register port, levels in the register clock domain
  input  logic       request,
  output logic       active,
  output logic       acknowledge,
  output logic [3:0] result,

  // update partition
  output logic       cmd_valid,
  input  logic       cmd_ready,
  input  logic       sts_done,
  input  logic [3:0] sts_result
);

  logic waiting;

  // ===========================================================================
  // Offer, wait for the result, acknowledge
  // ===========================================================================

  // A command that was taken is always carried to its end, even where the
  // register port was reset and dropped its request meanwhile. The result is
  // then acknowledged to nobody and discarded.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active      <= 1'b0;
      cmd_valid   <= 1'b0;
      waiting     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!active && request && core_ready) begin
        active    <= 1'b1;
        cmd_valid <= 1'b1;
      end

      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
        waiting   <= 1'b1;
      end

      if (waiting && sts_done) begin
        waiting     <= 1'b0;
        acknowledge <= 1'b1;
      end

      if (acknowledge && !request) begin
        acknowledge <= 1'b0;
        active      <= 1'b0;
      end
    end
  end

  // result held for the register port
  always_ff @(posedge clk) begin
    if (waiting && sts_done) begin
      result <= sts_result;
    end
  end

endmodule
