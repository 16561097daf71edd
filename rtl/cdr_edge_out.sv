// Edge-time output buffer, an output register with a store of EDGE_DEPTH - 1
// beats behind it, so edg_valid and edg_data come straight from flops. A beat
// enters when the core's output is new (adv_q) and valid. It goes straight to
// the output register when that is free and the store is empty, and queues in
// the store otherwise.

module cdr_edge_out
  import cdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        adv_q,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  output logic [4:0]  count,
  output logic        edg_valid,
  output logic [63:0] edg_data,
  input  logic        edg_ready
);

  localparam int STORE_DEPTH = EDGE_DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(STORE_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(STORE_DEPTH);

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  logic [63:0]           store [STORE_DEPTH];
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] free_index;
  logic [COUNT_BITS-1:0] store_count;
  logic                  take;
  logic                  sent;
  logic                  output_free;
  logic                  store_empty;
  logic                  load_output;
  logic                  pop;
  logic                  push;
  logic                  store_write;

  // Transfer decisions
  // A beat that finds every place taken is dropped. The advance control
  // keeps room for every beat in flight.
  assign take = adv_q && beat_valid;
  assign sent = edg_valid && edg_ready;
  assign output_free = !edg_valid || edg_ready;
  assign store_empty = store_count == '0;
  assign load_output = output_free && (take || !store_empty);
  assign pop = output_free && !store_empty;
  assign push = take && !(output_free && store_empty) && store_count != FULL_COUNT;
  assign store_write = take && store_count != FULL_COUNT;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      edg_valid <= 1'b0;
    end else if (output_free) begin
      edg_valid <= take || !store_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      edg_data <= store_empty ? beat_data : store[head_index];
    end
  end

  // Store
  // A new beat is written to the free entry whether or not it goes straight
  // to the output register, so edg_ready only reaches the pointers and the
  // output register.
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[free_index] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      free_index <= '0;
      store_count <= '0;
    end else begin
      if (pop) begin
        head_index <= next_index(head_index);
      end
      if (push) begin
        free_index <= next_index(free_index);
      end
      store_count <= store_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 5'(take && (push || (output_free && store_empty))) - 5'(sent);
    end
  end

endmodule
