// Simulation model of the fakeregfile_128x64 register file

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_data;
  logic        read_taken;
  logic [6:0]  read_word;
  realtime     read_time;
  logic        write_taken;
  logic [6:0]  write_word;
  realtime     write_time;

  initial begin
    read_taken = 1'b0;
    write_taken = 1'b0;
    read_time = -1.0;
    write_time = -2.0;
  end

  // Read port
  // The output is unknown after an edge without a read, so a design that
  // relies on held read data fails in simulation.
  always @(posedge rclk) begin
    read_time <= $realtime;
    read_word <= raddr_in;
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      read_data <= memory[raddr_in];
      read_taken <= 1'b1;
    end else begin
      read_data <= 'x;
      read_taken <= (ren_in !== 1'b0);
    end
  end

  // Write port with bit mask
  // An unknown enable or address may have written any word, so the whole
  // array becomes unknown.
  always @(posedge wclk) begin
    write_time <= $realtime;
    write_word <= waddr_in;
    write_taken <= (wen_in !== 1'b0);
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // Read and write of one word at one edge
  // The macro gives no defined result, so the model returns unknown data.
  always_comb begin
    if (read_taken && write_taken && read_time == write_time && (read_word == write_word || ^read_word === 1'bx || ^write_word === 1'bx)) begin
      rdata_out = 'x;
    end else begin
      rdata_out = read_data;
    end
  end

endmodule
