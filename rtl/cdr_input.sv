// Input buffer of eight sample words
//
// The entries are the port registers: a word taken on the sample stream is
// written straight into the entry at the write index, and the core reads the
// entry at the read index. smp_ready is registered, so it is set only when the
// buffer will have room in the next cycle whatever the core does.

module cdr_input (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         accept_next,
  input  logic         take,
  output logic         push,
  output logic         word_available,
  output logic [127:0] word_data
);

  localparam int DEPTH = 8;

  logic [127:0] entry [DEPTH];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [3:0]   count;
  logic [3:0]   count_next;

  assign push = smp_valid && smp_ready;
  assign count_next = count + 4'(push) - 4'(take);

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= smp_data;
    end
  end

  assign word_data = entry[read_index];

  // Indices and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
      word_available <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (take) begin
        read_index <= read_index + 3'd1;
      end
      count <= count_next;
      word_available <= count_next != 4'd0;
      smp_ready <= accept_next && count_next < 4'(DEPTH);
    end
  end

endmodule
