// Handshakes between the APB side and the engine
//
// Commands and engine-side reads each cross as a four-phase handshake: the pclk
// end holds a request with its data, the clk end takes the data when the
// synchronized request rises and answers with an acknowledge that it holds
// until the request falls. The clk end keeps the configuration that START and
// COMMIT deliver and holds the answer of a read. Status flags cross to pclk
// through synchronizers.

module cdr_config_sync
  import cdr_pkg::*;
(
  input  logic         pclk,
  input  logic         cmd_req,
  input  logic [1:0]   cmd_code,
  input  logic [19:0]  snap_period,
  input  logic [4:0]   snap_kp,
  input  logic [4:0]   snap_ki,
  input  logic         snap_loop_en,
  input  logic [23:0]  snap_thresh,
  input  logic         snap_adapt_en,
  input  logic [3:0]   snap_ka,
  input  logic [31:0]  snap_levels,
  input  logic [23:0]  snap_xtable,
  input  logic [15:0]  snap_win_lo,
  input  logic [15:0]  snap_win_hi,
  input  logic [2:0]   snap_bin_shift,
  input  logic [31:0]  snap_record_len,
  output logic         cmd_ack_pclk,
  input  logic         read_req,
  input  logic         read_bank,
  input  logic [3:0]   read_index,
  input  logic [8:0]   read_item,
  output logic         read_ack_pclk,
  output logic [31:0]  read_data,
  output logic         read_error,
  output logic         ready_pclk,
  output logic         idle_pclk,
  output logic         running_pclk,
  output logic         clear_busy_pclk,

  input  logic         clk,
  input  logic         link_rst,
  input  logic         engine_rst,
  output logic         cmd_start,
  output logic         cmd_drain,
  output logic         cmd_clear,
  output logic         cmd_commit,
  output logic [19:0]  cfg_period,
  output logic [4:0]   cfg_kp,
  output logic [4:0]   cfg_ki,
  output logic         cfg_loop_en,
  output logic [23:0]  cfg_thresh,
  output logic         cfg_adapt_en,
  output logic [3:0]   cfg_ka,
  output logic [31:0]  cfg_levels,
  output logic [23:0]  cfg_xtable,
  output logic [15:0]  cfg_win_lo,
  output logic [15:0]  cfg_win_hi,
  output logic [2:0]   cfg_bin_shift,
  output logic [31:0]  cfg_record_len,
  input  logic         engine_ready,
  input  logic         status_idle,
  input  logic         status_running,
  input  logic         status_clear_busy,
  input  logic [31:0]  words,
  input  logic [31:0]  hits,
  input  logic [31:0]  slips,
  input  logic [31:0]  nocross,
  input  logic [31:0]  qstall,
  input  logic [19:0]  cur_period,
  input  logic [23:0]  cur_thresh,
  output logic [11:0]  bank_rd_req,
  output logic [8:0]   bank_rd_sel,
  input  logic [11:0]  bank_rd_done,
  input  logic [383:0] bank_rd_data
);

  localparam logic [1:0] CODE_START = 2'd0;
  localparam logic [1:0] CODE_DRAIN = 2'd1;
  localparam logic [1:0] CODE_CLEAR = 2'd2;
  localparam logic [1:0] CODE_COMMIT = 2'd3;
  localparam logic [19:0] PERIOD_FLOOR = 20'h4_0000;

  // Command, clk end
  logic cmd_req_clk;
  logic cmd_ack;
  logic cmd_accept;
  logic cmd_configures;

  cdr_sync u_cmd_req_sync (
    .clk (clk),
    .d   (cmd_req),
    .q   (cmd_req_clk)
  );

  assign cmd_accept = cmd_req_clk && !cmd_ack && !link_rst;
  assign cmd_configures = cmd_code == CODE_START || cmd_code == CODE_COMMIT;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      cmd_ack <= 1'b0;
      cmd_start <= 1'b0;
      cmd_drain <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_commit <= 1'b0;
    end else begin
      if (cmd_accept) begin
        cmd_ack <= 1'b1;
      end else if (!cmd_req_clk) begin
        cmd_ack <= 1'b0;
      end
      cmd_start <= cmd_accept && cmd_code == CODE_START;
      cmd_drain <= cmd_accept && cmd_code == CODE_DRAIN;
      cmd_clear <= cmd_accept && cmd_code == CODE_CLEAR;
      cmd_commit <= cmd_accept && cmd_code == CODE_COMMIT;
    end
  end

  // Engine configuration
  // PERIOD is floored to 4.0 here, so the core never sees a shorter UI.
  always_ff @(posedge clk) begin
    if (engine_rst) begin
      cfg_period <= PERIOD_RESET;
      cfg_kp <= KP_RESET;
      cfg_ki <= KI_RESET;
      cfg_loop_en <= LOOP_EN_RESET;
      cfg_thresh <= THRESH_RESET;
      cfg_adapt_en <= 1'b0;
      cfg_ka <= KA_RESET;
      cfg_levels <= LEVELS_RESET;
      cfg_xtable <= XTABLE_RESET;
      cfg_win_lo <= WIN_LO_RESET;
      cfg_win_hi <= WIN_HI_RESET;
      cfg_bin_shift <= BIN_SHIFT_RESET;
      cfg_record_len <= '0;
    end else if (cmd_accept && cmd_configures) begin
      cfg_period <= (snap_period < PERIOD_FLOOR) ? PERIOD_FLOOR : snap_period;
      cfg_kp <= snap_kp;
      cfg_ki <= snap_ki;
      cfg_loop_en <= snap_loop_en;
      cfg_thresh <= snap_thresh;
      cfg_adapt_en <= snap_adapt_en;
      cfg_ka <= snap_ka;
      cfg_levels <= snap_levels;
      cfg_xtable <= snap_xtable;
      cfg_win_lo <= snap_win_lo;
      cfg_win_hi <= snap_win_hi;
      cfg_bin_shift <= snap_bin_shift;
      cfg_record_len <= snap_record_len;
    end
  end

  // Read, clk end
  // A bank read that a reset of the handshake cut short still runs to its
  // rd_done, and the next read waits for it, so an old answer is never taken.
  logic        read_req_clk;
  logic        read_ack;
  logic        read_wait;
  logic        read_start;
  logic        bank_issue;
  logic        bank_reading;
  logic        bank_done;
  logic [3:0]  bank_index;
  logic [31:0] engine_value;

  cdr_sync u_read_req_sync (
    .clk (clk),
    .d   (read_req),
    .q   (read_req_clk)
  );

  assign read_start = read_req_clk && !read_ack && !read_wait && !bank_reading && !link_rst;
  assign bank_issue = read_start && read_bank && engine_ready;
  assign bank_done = bank_reading && (|bank_rd_done);

  always_comb begin
    case (read_index[2:0])
      3'd0: engine_value = words;
      3'd1: engine_value = hits;
      3'd2: engine_value = slips;
      3'd3: engine_value = nocross;
      3'd4: engine_value = qstall;
      3'd5: engine_value = {12'd0, cur_period};
      3'd6: engine_value = {8'd0, cur_thresh};
      default: engine_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      read_ack <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      if (read_start && !bank_issue) begin
        read_ack <= 1'b1;
      end else if (read_wait && bank_done) begin
        read_ack <= 1'b1;
      end else if (!read_req_clk) begin
        read_ack <= 1'b0;
      end
      if (bank_issue) begin
        read_wait <= 1'b1;
      end else if (bank_done) begin
        read_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      bank_rd_req <= '0;
      bank_reading <= 1'b0;
    end else begin
      bank_rd_req <= bank_issue ? 12'(1) << read_index : '0;
      if (bank_issue) begin
        bank_reading <= 1'b1;
      end else if (bank_done) begin
        bank_reading <= 1'b0;
      end
    end
  end

  // Held answer
  always_ff @(posedge clk) begin
    if (read_start) begin
      bank_index <= read_index;
      bank_rd_sel <= read_item;
      read_error <= !engine_ready;
      read_data <= (engine_ready && !read_bank) ? engine_value : '0;
    end else if (read_wait && bank_done) begin
      read_data <= bank_rd_data[32*bank_index +: 32];
    end
  end

  // Synchronizers to pclk
  cdr_sync u_cmd_ack_sync (
    .clk (pclk),
    .d   (cmd_ack),
    .q   (cmd_ack_pclk)
  );

  cdr_sync u_read_ack_sync (
    .clk (pclk),
    .d   (read_ack),
    .q   (read_ack_pclk)
  );

  cdr_sync u_ready_sync (
    .clk (pclk),
    .d   (engine_ready),
    .q   (ready_pclk)
  );

  cdr_sync u_idle_sync (
    .clk (pclk),
    .d   (status_idle),
    .q   (idle_pclk)
  );

  cdr_sync u_running_sync (
    .clk (pclk),
    .d   (status_running),
    .q   (running_pclk)
  );

  cdr_sync u_clear_busy_sync (
    .clk (pclk),
    .d   (status_clear_busy),
    .q   (clear_busy_pclk)
  );

endmodule
