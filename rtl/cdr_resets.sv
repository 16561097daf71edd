// Reset synchronizers and the engine reset sequencer
//
// rst_n and presetn are synchronized into every domain that they reset. The
// engine synchronizer asserts at once, through an asynchronous clear, and
// releases at the second clk edge. The divider leaves reset with it, and the
// engine's functional reset is held for 8 more clk cycles, two clk_div4
// periods with the gates open. The ends of the pclk handshakes are reset by
// either reset, and the pclk end learns of the engine reset through a
// synchronizer.
//
// Every copy of presetn, and the engine reset at the clk end of the
// handshakes, is taken on clock edges, because these resets also cut the
// loads of registers that they do not reset (the configuration, the snapshot,
// the held answer and bank_reading): an assertion between edges could load
// some bits of such a register and not others. presetn passes a two-flop
// synchronizer without an asynchronous clear on pclk. The clk end takes the
// APB reset one pclk edge after the APB side, through apb_late_n and a clk
// synchronizer, so that a command that the APB side answered before its reset
// has reached the clk end first and is carried out whole. The engine reset
// reaches the clk end through engine_hold, one or two edges after rst_n falls.

module cdr_resets (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_mode,
  output logic divider_rst_n,
  output logic engine_rst,
  output logic link_rst,
  output logic apb_rst,
  output logic link_rst_pclk
);

  // Synchronizers
  logic engine_sync_n;
  logic apb_sync_clk_n;
  logic apb_sync_n;
  logic apb_late_n;
  logic engine_seen;

  cdr_reset_sync u_engine_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (engine_sync_n)
  );

  cdr_reset_sync #(
    .ASYNC (1'b0)
  ) u_apb_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_sync_n)
  );

  // APB reset one pclk edge later, for the clk end. scan_mode presets the
  // flop, which holds it in shift and keeps it out of the scan chains.
  always_ff @(posedge pclk or posedge scan_mode) begin
    if (scan_mode) begin
      apb_late_n <= 1'b1;
    end else begin
      apb_late_n <= apb_sync_n;
    end
  end

  cdr_reset_sync #(
    .ASYNC (1'b0)
  ) u_apb_clk_sync (
    .clk        (clk),
    .rst_n      (apb_late_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_sync_clk_n)
  );

  // Sequencer
  logic [2:0] hold_count;
  logic       engine_hold;

  always_ff @(posedge clk) begin
    if (!engine_sync_n) begin
      hold_count <= 3'd0;
      engine_hold <= 1'b1;
    end else if (engine_hold) begin
      hold_count <= hold_count + 3'd1;
      if (hold_count == 3'd7) begin
        engine_hold <= 1'b0;
      end
    end
  end

  assign divider_rst_n = engine_sync_n;
  assign engine_rst = (!engine_sync_n || engine_hold) && !scan_mode;

  // clk end of the handshakes: engine_hold is engine_rst taken on clk edges,
  // from the first edge after rst_n falls until engine_rst releases.
  assign link_rst = (engine_hold && !scan_mode) || !apb_sync_clk_n;

  // APB side
  cdr_sync u_engine_seen_sync (
    .clk (pclk),
    .d   (engine_hold),
    .q   (engine_seen)
  );

  assign apb_rst = !apb_sync_n;
  assign link_rst_pclk = apb_rst || (engine_seen && !scan_mode);

endmodule
