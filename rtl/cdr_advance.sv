// Record control and the core's advance
//
// In every cycle the state machine decides whether the core steps on a record
// word from the input buffer, on an empty word, or not at all, and a step opens
// the core's clock gate for one edge. START brings the divider phase to 0 with
// empty words and then holds core_rst for 8 steps. At the end of a record the
// core steps on empty words until the last record word has left it and its hits
// are in the banks. Record words are tracked through the core so that the edge
// buffer always has room for their beats.

module cdr_advance
  import cdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_start,
  input  logic        cmd_drain,
  input  logic        cmd_clear,
  input  logic        cmd_commit,
  input  logic [31:0] cfg_record_len,

  input  logic        push,
  input  logic        word_available,
  output logic        accept_next,
  output logic        take,

  output logic        adv,
  output logic        adv_q,
  output logic        core_rst,
  output logic        word_valid,
  output logic        cfg_take,
  output logic        cfg_load,
  input  logic [3:0]  hit_valid,
  input  logic [3:0]  hit_nocross,
  input  logic        slip,

  input  logic [23:0] bank_valid,
  input  logic [2:0]  hit_count,
  input  logic [11:0] queue_high,
  input  logic [11:0] bank_busy,
  input  logic [11:0] bank_clearing,
  output logic        clear_req,
  input  logic [4:0]  edge_count,

  output logic        engine_ready,
  output logic        status_idle,
  output logic        status_running,
  output logic        status_clear_busy,
  output logic [31:0] words,
  output logic [31:0] hits,
  output logic [31:0] slips,
  output logic [31:0] nocross,
  output logic [31:0] qstall
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ALIGN = 3'd1;
  localparam logic [2:0] INIT = 3'd2;
  localparam logic [2:0] RUN = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  localparam int FLIGHT_BITS = $clog2(CORE_DEPTH + 2);
  localparam int SETTLE = BIN_DEPTH + 2;
  localparam int SETTLE_BITS = $clog2(SETTLE + 1);

  function automatic logic [31:0] saturate_add(input logic [31:0] value, input logic [2:0] step);
    logic [32:0] total;
    total = {1'b0, value} + 33'(step);
    if (total[32]) begin
      return '1;
    end
    return total[31:0];
  endfunction

  logic [2:0]             state;
  logic [2:0]             state_next;
  logic [1:0]             phase;
  logic [1:0]             phase_next;
  logic [2:0]             init_count;
  logic                   initializing;
  logic                   commit_pending;
  logic                   record_end;
  logic                   record_end_next;
  logic                   bounded;
  logic [31:0]            remaining;
  logic                   last_word;
  logic [CORE_DEPTH:0]    flight;
  logic [FLIGHT_BITS-1:0] in_flight;
  logic [SETTLE_BITS-1:0] settle;

  // Step decision
  // Every record word in the core counts against the edge buffer, whether or
  // not it makes a beat. Empty words never make one.
  logic start_ok;
  logic queues_ok;
  logic room_ok;
  logic flow_ok;
  logic real_word;
  logic empty_word;
  logic length_done;
  logic deliver;
  logic drained;

  assign start_ok = cmd_start && state == IDLE && engine_ready;
  assign queues_ok = !(|queue_high);
  assign room_ok = 6'(edge_count) + 6'(in_flight) + 6'd1 <= 6'(EDGE_DEPTH);
  assign flow_ok = room_ok && queues_ok;
  assign real_word = word_available && (state == RUN || state == DRAIN);
  assign empty_word = state == ALIGN
                   || (state == DRAIN && !word_available && (|flight[CORE_DEPTH-1:0]))
                   || (state == IDLE && commit_pending);

  assign adv = rst || initializing || ((real_word || empty_word) && flow_ok);
  assign take = real_word && flow_ok && !rst;
  assign word_valid = real_word;
  assign core_rst = rst || initializing;
  assign cfg_take = commit_pending && phase == 2'd0;
  assign phase_next = phase + 2'(adv);

  assign length_done = state == RUN && push && bounded && last_word;
  assign record_end_next = !start_ok && (record_end || (cmd_drain && state != IDLE) || length_done);
  assign deliver = adv_q && flight[CORE_DEPTH];
  assign drained = !word_available && in_flight == '0 && settle == '0 && !(|bank_busy);

  // Record state machine
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_ok) begin
          state_next = (phase_next == 2'd0) ? INIT : ALIGN;
        end
      end
      ALIGN: begin
        if (phase_next == 2'd0) begin
          state_next = INIT;
        end
      end
      INIT: begin
        if (init_count == 3'd7) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (record_end_next) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Written out so that smp_valid passes few gates on its way to smp_ready.
  assign accept_next = !rst && !record_end && !cmd_drain
                    && ((state == RUN && !(push && bounded && last_word)) || (state == INIT && init_count == 3'd7));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      initializing <= 1'b0;
      init_count <= 3'd0;
      phase <= 2'd0;
      record_end <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      state <= state_next;
      initializing <= state_next == INIT;
      phase <= phase_next;
      record_end <= record_end_next;
      if (state == INIT) begin
        init_count <= init_count + 3'd1;
      end else begin
        init_count <= 3'd0;
      end
      if (start_ok) begin
        commit_pending <= 1'b0;
      end else if (cmd_commit && engine_ready) begin
        commit_pending <= 1'b1;
      end else if (adv && cfg_take) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // Record length
  always_ff @(posedge clk) begin
    if (rst) begin
      bounded <= 1'b0;
      remaining <= '0;
      last_word <= 1'b0;
    end else if (start_ok) begin
      bounded <= cfg_record_len != '0;
      remaining <= cfg_record_len;
      last_word <= cfg_record_len == 32'd1;
    end else if (push && bounded) begin
      remaining <= remaining - 32'd1;
      last_word <= remaining == 32'd2;
    end
  end

  // Words in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      adv_q <= 1'b0;
      flight <= '0;
      in_flight <= '0;
      settle <= '0;
    end else begin
      adv_q <= adv && !core_rst;
      if (adv) begin
        flight <= {flight[CORE_DEPTH-1:0], take};
      end
      in_flight <= in_flight + FLIGHT_BITS'(take) - FLIGHT_BITS'(deliver);
      if (deliver) begin
        settle <= SETTLE_BITS'(SETTLE);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  // Window load for the binning
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= start_ok || (adv && cfg_take);
    end
  end

  // Counters
  logic [2:0] nocross_count;
  logic       queue_stall;

  always_comb begin
    nocross_count = '0;
    for (int k = 0; k < 4; k++) begin
      nocross_count = nocross_count + 3'(hit_valid[k] && hit_nocross[k]);
    end
  end

  assign queue_stall = real_word && !queues_ok;

  always_ff @(posedge clk) begin
    if (rst || start_ok) begin
      words <= '0;
      hits <= '0;
      slips <= '0;
      nocross <= '0;
    end else begin
      if (push) begin
        words <= saturate_add(words, 3'd1);
      end
      if (|bank_valid) begin
        hits <= saturate_add(hits, hit_count);
      end
      if (adv_q && slip) begin
        slips <= saturate_add(slips, 3'd1);
      end
      if (adv_q && nocross_count != '0) begin
        nocross <= saturate_add(nocross, nocross_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qstall <= '0;
    end else if (queue_stall) begin
      qstall <= saturate_add(qstall, 3'd1);
    end
  end

  // Clear and status
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_req <= 1'b0;
      engine_ready <= 1'b0;
      status_idle <= 1'b0;
      status_running <= 1'b0;
      status_clear_busy <= 1'b0;
    end else begin
      clear_req <= cmd_clear && engine_ready;
      engine_ready <= engine_ready || !(|bank_clearing);
      status_idle <= engine_ready && state == IDLE;
      status_running <= state == RUN;
      status_clear_busy <= (cmd_clear && engine_ready) || clear_req || (|bank_clearing);
    end
  end

endmodule
