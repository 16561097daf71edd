// Reset synchronizer: asserts at once, releases at the second clock edge

module cdr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic       clear_n;
  logic [1:0] stage;

  // Held inactive in shift
  assign clear_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_sync_n = stage[1] | scan_mode;

endmodule
