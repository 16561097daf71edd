// Reset synchronizer
//
// With ASYNC at 1 the reset asserts at once, through the stages' asynchronous
// clear, and releases at the second clock edge. With ASYNC at 0 the stages
// have no clear from the reset, which then asserts and releases at the second
// clock edge, so nothing behind it changes between edges. scan_mode presets
// them instead: that holds them inactive in shift and gives them an
// asynchronous pin, so the layout leaves them out of the scan chains with the
// other synchronizers.

module cdr_reset_sync #(
  parameter bit ASYNC = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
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
  end else begin : g_clocked
    always_ff @(posedge clk or posedge scan_mode) begin
      if (scan_mode) begin
        stage <= 2'b11;
      end else begin
        stage <= {stage[0], rst_n};
      end
    end
  end

  assign rst_sync_n = stage[1] | scan_mode;

endmodule
