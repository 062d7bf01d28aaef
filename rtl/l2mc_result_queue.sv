// ---------------------------------------------------------------------------
// l2mc_result_queue.sv : in-order result queue with send credits
// ---------------------------------------------------------------------------

module l2mc_result_queue (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [l2mc_pkg::RES_W-1:0] word,
  input  logic                       credit_returned,
  output logic                       res_valid,
  output logic [l2mc_pkg::RES_W-1:0] res_data
);

  localparam int DEPTH   = 16;
  localparam int CREDITS = 4;

  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] count;
  logic [2:0] credits;
  logic       empty;
  logic       credit_ready;
  logic       send;
  logic       store;
  logic       take;

  // ===========================================================================
  // Control
  // ===========================================================================

  // A credit that arrives in this cycle is spent at once, which keeps one
  // result per cycle flowing on four credits.
  assign empty        = (count == 5'd0);
  assign credit_ready = (credits != 3'd0) || credit_returned;
  assign send         = credit_ready && (push || !empty);
  assign store        = push && !(empty && send);
  assign take         = send && !empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      head      <= 4'd0;
      tail      <= 4'd0;
      count     <= 5'd0;
      credits   <= 3'(CREDITS);
      res_valid <= 1'b0;
    end else begin
      head      <= head + 4'(take);
      tail      <= tail + 4'(store);
      count     <= count + 5'(store) - 5'(take);
      credits   <= credits + 3'(credit_returned) - 3'(send);
      res_valid <= send;
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic [DEPTH-1:0][l2mc_pkg::RES_W-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                       entry_clock;
    logic [l2mc_pkg::RES_W-1:0] stored;

    l2mc_clock_gate u_gate (
      .clk     (clk),
      .enable  (store && (tail == 4'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= word;
    end

    assign entry[index] = stored;
  end

  // ===========================================================================
  // Result register
  // ===========================================================================

  logic output_clock;

  l2mc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  // With the queue empty the merged word goes straight out.
  always_ff @(posedge output_clock) begin
    res_data <= empty ? word : entry[head];
  end

endmodule
