// Reset synchronizers and the engine reset sequencer
//
// rst_n and presetn are synchronized into every domain that they reset, with
// asynchronous assertion and release at the second edge. The divider leaves
// reset with the engine synchronizer, and the engine's functional reset is held
// for 8 more clk cycles, two clk_div4 periods with the gates open. The ends of
// the pclk handshakes are reset by either reset, and the pclk end learns of the
// engine reset through a synchronizer.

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
  logic engine_seen;

  cdr_reset_sync u_engine_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (engine_sync_n)
  );

  cdr_reset_sync u_apb_clk_sync (
    .clk        (clk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_sync_clk_n)
  );

  cdr_reset_sync u_apb_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_sync_n)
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
  assign link_rst = engine_rst || !apb_sync_clk_n;

  // APB side
  cdr_sync u_engine_seen_sync (
    .clk (pclk),
    .d   (engine_hold),
    .q   (engine_seen)
  );

  assign apb_rst = !apb_sync_n;
  assign link_rst_pclk = apb_rst || (engine_seen && !scan_mode);

endmodule
