// One transition's histogram, a hit queue in front of a read-modify-write
// loop on the bank's macro, with the below and above counters in flops. Each
// queue entry is one macro word with an increment of 0 to 3 for each half,
// read at one edge and written back at the next. A read that would meet the
// write of its own word takes the written value from a forwarding register
// instead. Readouts take the read port ahead of the queue, and a clear sweeps
// all 128 words while the queue waits.

module cdr_hist_bank
  import cdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  in_valid,
  input  logic [3:0]  in_kind,
  input  logic [15:0] in_bin,
  output logic        queue_high,
  output logic        busy,
  input  logic        clear_req,
  output logic        clearing,
  input  logic        rd_req,
  input  logic [8:0]  rd_sel,
  output logic        rd_done,
  output logic [31:0] rd_data
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(QUEUE_DEPTH - 1);
  localparam logic [1:0] KIND_BIN = 2'd0;
  localparam logic [1:0] KIND_BELOW = 2'd1;
  localparam logic [1:0] SOURCE_BIN = 2'd0;
  localparam logic [1:0] SOURCE_BELOW = 2'd1;
  localparam logic [1:0] SOURCE_ABOVE = 2'd2;
  localparam logic [1:0] SOURCE_NONE = 2'd3;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  function automatic logic [31:0] add_saturate(input logic [31:0] value, input logic [1:0] step);
    logic [32:0] total;
    total = {1'b0, value} + 33'(step);
    if (total[32]) begin
      return '1;
    end
    return total[31:0];
  endfunction

  // Bank clock gate
  logic gclk;
  logic work_pending;
  logic gate_enable;

  assign gate_enable = rst | clear_req | rd_req | (|in_valid) | work_pending;

  cdr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Hit decode at the port
  logic [1:0] in_is_bin;
  logic [1:0] in_is_below;
  logic [1:0] in_is_above;
  logic [6:0] in_word [2];
  logic [1:0] in_odd;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      in_is_bin[h] = in_valid[h] && in_kind[2*h +: 2] == KIND_BIN;
      in_is_below[h] = in_valid[h] && in_kind[2*h +: 2] == KIND_BELOW;
      in_is_above[h] = in_valid[h] && in_kind[2*h+1];
      in_word[h] = in_bin[8*h+1 +: 7];
      in_odd[h] = in_bin[8*h];
    end
  end

  // Queue candidates
  // Two hits to one word become one candidate, any other bin hit is one.
  logic in_same_word;
  logic in_join_second;

  assign in_same_word = in_is_bin[0] && in_is_bin[1] && in_word[0] == in_word[1];
  assign in_join_second = in_is_bin[1] && (in_same_word || !in_is_bin[0]);

  logic       first_valid;
  logic [6:0] first_word;
  logic [1:0] first_even;
  logic [1:0] first_odd;
  logic       second_valid;
  logic [6:0] second_word;
  logic [1:0] second_even;
  logic [1:0] second_odd;
  logic [1:0] below_step;
  logic [1:0] above_step;

  always_ff @(posedge gclk) begin
    if (rst || clear_req) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      below_step <= '0;
      above_step <= '0;
    end else begin
      first_valid <= in_is_bin[0] || in_is_bin[1];
      second_valid <= in_is_bin[0] && in_is_bin[1] && !in_same_word;
      below_step <= 2'(in_is_below[0]) + 2'(in_is_below[1]);
      above_step <= 2'(in_is_above[0]) + 2'(in_is_above[1]);
    end
  end

  always_ff @(posedge gclk) begin
    first_word <= in_is_bin[0] ? in_word[0] : in_word[1];
    first_even <= 2'(in_is_bin[0] && !in_odd[0]) + 2'(in_join_second && !in_odd[1]);
    first_odd <= 2'(in_is_bin[0] && in_odd[0]) + 2'(in_join_second && in_odd[1]);
    second_word <= in_word[1];
    second_even <= 2'(!in_odd[1]);
    second_odd <= 2'(in_odd[1]);
  end

  // Queue storage and pointers
  // The write side keeps a one-hot pointer, so a push selects its entry
  // without a compare. The fill level is a thermometer code (bit k set while
  // more than k entries are held), so every threshold is one flop.
  logic [6:0]             queue_word [QUEUE_DEPTH];
  logic [1:0]             queue_even [QUEUE_DEPTH];
  logic [1:0]             queue_odd [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] free_slot;
  logic [QUEUE_DEPTH-1:0] free_after;
  logic [QUEUE_DEPTH-1:0] free_later;
  logic [QUEUE_DEPTH-1:0] tail_slot;
  logic [INDEX_BITS-1:0]  head_index;
  logic [INDEX_BITS-1:0]  head_after;
  logic [QUEUE_DEPTH-1:0] queue_level;
  logic                   queue_empty;
  logic                   queue_single;
  logic                   queue_full;
  logic                   queue_nearly_full;
  logic [6:0]             tail_word;
  logic [1:0]             tail_even;
  logic [1:0]             tail_odd;
  logic [6:0]             head_word;
  logic [6:0]             head_push_word;
  logic [1:0]             head_even;
  logic [1:0]             head_odd;

  assign free_after = {free_slot[QUEUE_DEPTH-2:0], free_slot[QUEUE_DEPTH-1]};
  assign free_later = {free_slot[QUEUE_DEPTH-3:0], free_slot[QUEUE_DEPTH-1 -: 2]};
  assign tail_slot = {free_slot[0], free_slot[QUEUE_DEPTH-1:1]};
  assign queue_empty = !queue_level[0];
  assign queue_single = queue_level[0] && !queue_level[1];
  assign queue_full = queue_level[QUEUE_DEPTH-1];
  assign queue_nearly_full = queue_level[QUEUE_DEPTH-2] && !queue_level[QUEUE_DEPTH-1];
  assign head_even = queue_even[head_index];
  assign head_odd = queue_odd[head_index];

  // Issue to the read-modify-write loop
  logic issue;
  logic read_pending;

  assign issue = !queue_empty && !clearing && !read_pending;

  // Merge with the tail
  // The tail may take a candidate only while it stays queued past this edge
  // and neither half's increment passes 3.
  logic       tail_open;
  logic [2:0] first_even_total;
  logic [2:0] first_odd_total;
  logic [2:0] second_even_total;
  logic [2:0] second_odd_total;
  logic       first_merge;
  logic       second_merge;
  logic [1:0] merged_even;
  logic [1:0] merged_odd;

  assign tail_open = !queue_empty && !(queue_single && issue);
  assign first_even_total = 3'(tail_even) + 3'(first_even);
  assign first_odd_total = 3'(tail_odd) + 3'(first_odd);
  assign second_even_total = 3'(tail_even) + 3'(second_even);
  assign second_odd_total = 3'(tail_odd) + 3'(second_odd);
  assign first_merge = first_valid && tail_open && first_word == tail_word && !first_even_total[2] && !first_odd_total[2];
  assign second_merge = second_valid && tail_open && second_word == tail_word && !second_even_total[2] && !second_odd_total[2];
  assign merged_even = first_merge ? first_even_total[1:0] : second_even_total[1:0];
  assign merged_odd = first_merge ? first_odd_total[1:0] : second_odd_total[1:0];

  // Pushes
  // A push that finds the queue full is dropped, so the pointers stay
  // consistent. The start threshold keeps this from happening.
  logic                   first_room;
  logic                   second_room;
  logic                   first_push;
  logic                   second_push;
  logic [QUEUE_DEPTH-1:0] first_select;
  logic [QUEUE_DEPTH-1:0] second_select;
  logic [QUEUE_DEPTH-1:0] merge_select;
  logic [QUEUE_DEPTH-1:0] level_next;

  assign first_room = !queue_full || issue;
  assign second_room = !((queue_full && issue) || (queue_nearly_full && !issue));
  assign first_push = first_valid && !first_merge && first_room;
  assign second_push = second_valid && !second_merge && (first_push ? second_room : first_room);
  assign first_select = first_push ? free_slot : '0;
  assign second_select = second_push ? (first_push ? free_after : free_slot) : '0;
  assign merge_select = (first_merge || second_merge) ? tail_slot : '0;

  always_comb begin
    case ({issue, first_push, second_push})
      3'b100: level_next = {1'b0, queue_level[QUEUE_DEPTH-1:1]};
      3'b001, 3'b010: level_next = {queue_level[QUEUE_DEPTH-2:0], 1'b1};
      3'b011: level_next = {queue_level[QUEUE_DEPTH-3:0], 2'b11};
      3'b111: level_next = {queue_level[QUEUE_DEPTH-2:0], 1'b1};
      default: level_next = queue_level;
    endcase
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (first_select[i]) begin
        queue_word[i] <= first_word;
        queue_even[i] <= first_even;
        queue_odd[i] <= first_odd;
      end else if (second_select[i]) begin
        queue_word[i] <= second_word;
        queue_even[i] <= second_even;
        queue_odd[i] <= second_odd;
      end else if (merge_select[i]) begin
        queue_even[i] <= merged_even;
        queue_odd[i] <= merged_odd;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (second_push) begin
      tail_word <= second_word;
      tail_even <= second_even;
      tail_odd <= second_odd;
    end else if (first_push) begin
      tail_word <= first_word;
      tail_even <= first_even;
      tail_odd <= first_odd;
    end else if (first_merge || second_merge) begin
      tail_even <= merged_even;
      tail_odd <= merged_odd;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || clear_req) begin
      free_slot <= QUEUE_DEPTH'(1);
      head_index <= '0;
      head_after <= INDEX_BITS'(1);
      queue_level <= '0;
      queue_high <= 1'b0;
    end else begin
      if (first_push && second_push) begin
        free_slot <= free_later;
      end else if (first_push || second_push) begin
        free_slot <= free_after;
      end
      if (issue) begin
        head_index <= head_after;
        head_after <= next_index(head_after);
      end
      queue_level <= level_next;
      queue_high <= level_next[QUEUE_START];
    end
  end

  // Head word register
  // The head's word is kept in its own register, so the macro's read address
  // and enable come from flops. A push into an emptying queue becomes the head
  // directly.
  assign head_push_word = first_push ? first_word : second_word;

  always_ff @(posedge gclk) begin
    if (issue && !queue_single) begin
      head_word <= queue_word[head_after];
    end else if ((queue_empty || (issue && queue_single)) && (first_push || second_push)) begin
      head_word <= head_push_word;
    end
  end

  // Macro ports
  // The read port serves a readout ahead of the queue. A read of the word
  // written at the same edge is not sent to the macro, and the value is taken
  // from the forwarding register in the next cycle.
  logic [8:0]  read_sel;
  logic        read_is_bin;
  logic        port_wanted;
  logic [6:0]  port_word;
  logic        write_enable;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic        port_meets_write;
  logic        ram_ren;
  logic [63:0] ram_rdata;
  logic        rmw_valid;
  logic [6:0]  rmw_word;
  logic [6:0]  sweep_word;

  assign read_is_bin = !read_sel[8];
  assign port_wanted = read_pending ? (read_is_bin && !clearing) : issue;
  assign port_word = read_pending ? read_sel[7:1] : head_word;
  assign write_enable = rmw_valid || clearing;
  assign write_word = rmw_valid ? rmw_word : sweep_word;
  assign port_meets_write = write_enable && write_word == port_word;
  assign ram_ren = port_wanted && !port_meets_write;

  cdr_hist_ram u_ram (
    .clk   (gclk),
    .ren   (ram_ren),
    .raddr (port_word),
    .rdata (ram_rdata),
    .wen   (write_enable),
    .waddr (write_word),
    .wdata (write_data)
  );

  // Read-modify-write
  logic [1:0]  rmw_even;
  logic [1:0]  rmw_odd;
  logic        rmw_forward;
  logic [63:0] forward_data;
  logic [63:0] rmw_base;
  logic [31:0] even_sum;
  logic [31:0] odd_sum;

  always_ff @(posedge gclk) begin
    if (rst || clear_req) begin
      rmw_valid <= 1'b0;
    end else begin
      rmw_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      rmw_word <= head_word;
      rmw_even <= head_even;
      rmw_odd <= head_odd;
      rmw_forward <= port_meets_write;
    end
  end

  assign rmw_base = rmw_forward ? forward_data : ram_rdata;
  assign even_sum = add_saturate(rmw_base[31:0], rmw_even);
  assign odd_sum = add_saturate(rmw_base[63:32], rmw_odd);
  assign write_data = rmw_valid ? {odd_sum, even_sum} : '0;

  always_ff @(posedge gclk) begin
    if (write_enable) begin
      forward_data <= write_data;
    end
  end

  // Clear sweep
  // Reset leaves the sweep at word 0, so the self-clear runs as soon as rst
  // falls.
  always_ff @(posedge gclk) begin
    if (rst || clear_req) begin
      clearing <= 1'b1;
      sweep_word <= '0;
    end else if (clearing) begin
      sweep_word <= sweep_word + 1'b1;
      if (sweep_word == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // Below and above counters
  logic [31:0] below_count;
  logic [31:0] above_count;

  always_ff @(posedge gclk) begin
    if (rst || clear_req) begin
      below_count <= '0;
      above_count <= '0;
    end else begin
      if (below_step != '0) begin
        below_count <= add_saturate(below_count, below_step);
      end
      if (above_step != '0) begin
        above_count <= add_saturate(above_count, above_step);
      end
    end
  end

  // Readout
  // A read returns the value after the edge that takes it from read_pending.
  // A bin read during a clear, or at the clear's own edge, returns 0, since
  // every word is cleared before any later hit is written.
  logic        read_stage;
  logic        read_forward;
  logic        read_cleared;
  logic        read_odd;
  logic [1:0]  read_source;
  logic [63:0] read_word_data;
  logic [31:0] read_value;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_stage <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      read_pending <= rd_req;
      read_stage <= read_pending;
      rd_done <= read_stage;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_req) begin
      read_sel <= rd_sel;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_pending) begin
      read_forward <= port_meets_write;
      read_cleared <= clearing || clear_req;
      read_odd <= read_sel[0];
      if (read_is_bin) begin
        read_source <= SOURCE_BIN;
      end else if (read_sel[7:1] != '0) begin
        read_source <= SOURCE_NONE;
      end else if (read_sel[0]) begin
        read_source <= SOURCE_ABOVE;
      end else begin
        read_source <= SOURCE_BELOW;
      end
    end
  end

  assign read_word_data = read_forward ? forward_data : ram_rdata;

  always_comb begin
    case (read_source)
      SOURCE_BIN: begin
        if (read_cleared) begin
          read_value = '0;
        end else if (read_odd) begin
          read_value = read_word_data[63:32];
        end else begin
          read_value = read_word_data[31:0];
        end
      end
      SOURCE_BELOW: read_value = below_count;
      SOURCE_ABOVE: read_value = above_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (read_stage) begin
      rd_data <= read_value;
    end
  end

  // Status
  assign busy = first_valid || second_valid || below_step != '0 || above_step != '0 || !queue_empty || rmw_valid || clearing || read_pending || read_stage;
  assign work_pending = busy || rd_done;

endmodule
