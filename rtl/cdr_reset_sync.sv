// Reset synchronizer
//
// With ASYNC at 1 the reset asserts at once, through the stages' asynchronous
// clear, and releases at the second clock edge. rst_next_n is the first stage:
// it asserts with rst_sync_n and releases one edge before it, so a flop that
// takes it asserts on a clock edge and releases together with rst_sync_n.
//
// With ASYNC at 0 the stages have no clear from the reset, which asserts and
// releases at the second clock edge, so nothing behind it changes between
// edges. scan_mode presets them instead: that holds them inactive in shift
// and gives them an asynchronous pin, so the layout leaves them out of the
// scan chains with the other synchronizers. rst_next_n is then rst_sync_n,
// since the first stage may be metastable.

module cdr_reset_sync #(
  parameter bit ASYNC = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_next_n
);

  logic [1:0] stage;

  if (ASYNC) begin : g_async
    logic clear_n;

    // Held inactive in shift
    assign clear_n = rst_n | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end

    assign rst_next_n = stage[0] | scan_mode;
  end else begin : g_clocked
    always_ff @(posedge clk or posedge scan_mode) begin
      if (scan_mode) begin
        stage <= 2'b11;
      end else begin
        stage <= {stage[0], rst_n};
      end
    end

    assign rst_next_n = rst_sync_n;
  end

  assign rst_sync_n = stage[1] | scan_mode;

endmodule
