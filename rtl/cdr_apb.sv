// APB3 slave with the configuration registers
//
// A transfer is decoded when psel is seen without a transfer in hand, which is
// the setup phase, and prdata, pready and pslverr are registered for the access
// phase. A CTRL write starts the command handshake with a snapshot of every
// configuration register. A read of an engine-side register starts the read
// handshake and keeps pready low until its answer is back.

module cdr_apb
  import cdr_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        link_rst,

  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        engine_ready,
  input  logic        engine_idle,
  input  logic        engine_running,
  input  logic        clear_busy,

  output logic        cmd_req,
  output logic [1:0]  cmd_code,
  output logic [19:0] snap_period,
  output logic [4:0]  snap_kp,
  output logic [4:0]  snap_ki,
  output logic        snap_loop_en,
  output logic [23:0] snap_thresh,
  output logic        snap_adapt_en,
  output logic [3:0]  snap_ka,
  output logic [31:0] snap_levels,
  output logic [23:0] snap_xtable,
  output logic [15:0] snap_win_lo,
  output logic [15:0] snap_win_hi,
  output logic [2:0]  snap_bin_shift,
  output logic [31:0] snap_record_len,
  input  logic        cmd_ack,

  output logic        read_req,
  output logic        read_bank,
  output logic [3:0]  read_index,
  output logic [8:0]  read_item,
  input  logic        read_ack,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam int BANKS = 12;

  // Configuration registers
  logic [19:0] period;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic        loop_en;
  logic [23:0] thresh;
  logic        adapt_en;
  logic [3:0]  ka;
  logic [31:0] levels;
  logic [23:0] xtable;
  logic [15:0] win_lo;
  logic [15:0] win_hi;
  logic [2:0]  bin_shift;
  logic [31:0] record_len;

  // Address decode
  logic       aligned;
  logic       is_id;
  logic       is_ctrl;
  logic       is_status;
  logic [3:0] config_index;
  logic       is_config;
  logic       is_counter;
  logic       is_bank_counter;
  logic       is_bin;
  logic       is_engine;

  assign aligned = paddr[1:0] == 2'b00;
  assign is_id = aligned && paddr[15:2] == 14'h0000;
  assign is_ctrl = aligned && paddr[15:2] == 14'h0001;
  assign is_status = aligned && paddr[15:2] == 14'h0002;
  assign config_index = paddr[5:2] - 4'd4;
  assign is_config = aligned && paddr[15:6] == '0 && paddr[5:2] >= 4'd4 && paddr[5:2] <= 4'd13;
  assign is_counter = aligned && paddr[15:5] == 11'd2 && paddr[4:2] <= 3'd6;
  assign is_bank_counter = aligned && paddr[15:8] == 8'h01 && paddr[7:3] < 5'(BANKS);
  assign is_bin = aligned && paddr[15:14] == 2'b01 && paddr[13:10] < 4'(BANKS);
  assign is_engine = is_counter || is_bank_counter || is_bin;

  // Register read value
  logic        cmd_busy;
  logic        ready_view;
  logic [31:0] status;
  logic [31:0] config_value;

  assign cmd_busy = cmd_req || cmd_ack;
  assign ready_view = engine_ready && !link_rst;
  assign status = {27'd0, engine_running, clear_busy, cmd_busy, engine_idle && !link_rst, ready_view};

  always_comb begin
    case (config_index)
      4'd0: config_value = {12'd0, period};
      4'd1: config_value = {15'd0, loop_en, 3'd0, ki, 3'd0, kp};
      4'd2: config_value = {8'd0, thresh};
      4'd3: config_value = {20'd0, ka, 7'd0, adapt_en};
      4'd4: config_value = levels;
      4'd5: config_value = {8'd0, xtable};
      4'd6: config_value = {16'd0, win_lo};
      4'd7: config_value = {16'd0, win_hi};
      4'd8: config_value = {29'd0, bin_shift};
      4'd9: config_value = record_len;
      default: config_value = '0;
    endcase
  end

  // Transfer decision
  // A transfer whose setup phase fell in the APB reset is decoded in its access
  // phase, once the reset has ended.
  logic       active;
  logic       engine_wait;
  logic       start;
  logic [3:0] command;
  logic       one_command;
  logic       ctrl_ok;
  logic       ctrl_write;
  logic       cmd_issue;
  logic       engine_read;
  logic       local_ok;
  logic       read_answer;
  logic       read_abort;

  assign start = psel && !active;
  assign command = pwdata[3:0];
  assign one_command = command != 4'd0 && (command & (command - 4'd1)) == 4'd0;
  assign ctrl_ok = one_command && !cmd_busy && ready_view && (!command[0] || engine_idle);
  assign ctrl_write = start && pwrite && is_ctrl;
  assign cmd_issue = ctrl_write && ctrl_ok;
  assign engine_read = start && !pwrite && is_engine && ready_view;
  assign local_ok = pwrite ? (is_config || (is_ctrl && (command == 4'd0 || ctrl_ok))) : (is_id || is_status || is_config);
  assign read_answer = engine_wait && read_req && read_ack;
  assign read_abort = engine_wait && link_rst;

  // Response
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      active <= 1'b0;
      engine_wait <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      engine_wait <= engine_read;
      pready <= !engine_read;
      pslverr <= !engine_read && !local_ok;
    end else if (pready && psel && penable) begin
      active <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (read_abort || read_answer) begin
      engine_wait <= 1'b0;
      pready <= 1'b1;
      pslverr <= read_abort || read_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (start && !engine_read) begin
      if (!pwrite && local_ok) begin
        prdata <= is_id ? ID_VALUE : (is_status ? status : config_value);
      end else begin
        prdata <= '0;
      end
    end else if (read_abort || read_answer) begin
      prdata <= (read_abort || read_error) ? '0 : read_data;
    end
  end

  // Configuration writes
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      period <= PERIOD_RESET;
      kp <= KP_RESET;
      ki <= KI_RESET;
      loop_en <= LOOP_EN_RESET;
      thresh <= THRESH_RESET;
      adapt_en <= 1'b0;
      ka <= KA_RESET;
      levels <= LEVELS_RESET;
      xtable <= XTABLE_RESET;
      win_lo <= WIN_LO_RESET;
      win_hi <= WIN_HI_RESET;
      bin_shift <= BIN_SHIFT_RESET;
      record_len <= '0;
    end else if (start && pwrite && is_config) begin
      case (config_index)
        4'd0: period <= pwdata[19:0];
        4'd1: begin
          kp <= pwdata[4:0];
          ki <= pwdata[12:8];
          loop_en <= pwdata[16];
        end
        4'd2: thresh <= pwdata[23:0];
        4'd3: begin
          adapt_en <= pwdata[0];
          ka <= pwdata[11:8];
        end
        4'd4: levels <= pwdata;
        4'd5: xtable <= pwdata[23:0];
        4'd6: win_lo <= pwdata[15:0];
        4'd7: win_hi <= pwdata[15:0];
        4'd8: bin_shift <= pwdata[2:0];
        default: record_len <= pwdata;
      endcase
    end
  end

  // Command handshake, pclk end
  always_ff @(posedge pclk) begin
    if (link_rst) begin
      cmd_req <= 1'b0;
    end else if (cmd_issue) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack) begin
      cmd_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (cmd_issue) begin
      cmd_code <= command[3] ? 2'd3 : (command[2] ? 2'd2 : (command[1] ? 2'd1 : 2'd0));
      snap_period <= period;
      snap_kp <= kp;
      snap_ki <= ki;
      snap_loop_en <= loop_en;
      snap_thresh <= thresh;
      snap_adapt_en <= adapt_en;
      snap_ka <= ka;
      snap_levels <= levels;
      snap_xtable <= xtable;
      snap_win_lo <= win_lo;
      snap_win_hi <= win_hi;
      snap_bin_shift <= bin_shift;
      snap_record_len <= record_len;
    end
  end

  // Read handshake, pclk end
  // A new request waits until the acknowledge of the last one has fallen.
  always_ff @(posedge pclk) begin
    if (link_rst) begin
      read_req <= 1'b0;
    end else if (read_req && read_ack) begin
      read_req <= 1'b0;
    end else if ((engine_read || (engine_wait && !read_req)) && !read_ack) begin
      read_req <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (engine_read) begin
      read_bank <= !is_counter;
      read_index <= is_counter ? {1'b0, paddr[4:2]} : (is_bin ? paddr[13:10] : paddr[6:3]);
      read_item <= is_bin ? {1'b0, paddr[9:2]} : {8'h80, paddr[2]};
    end
  end

endmodule
