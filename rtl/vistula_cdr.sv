// Vistula-CDR: PAM4 clock-recovery engine

module vistula_cdr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  output logic         smp_ready,
  output logic [63:0]  edg_data,
  output logic         edg_valid,
  input  logic         edg_ready,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  localparam int BANKS = 12;

  // The chains are stitched in after synthesis.
  assign scan_out = '0;

  // Clocks and resets
  logic clk_root;
  logic pclk_root;
  logic gclk;
  logic clk_div2;
  logic clk_div4;
  logic adv;
  logic divider_rst_n;
  logic engine_rst;
  logic link_rst;
  logic apb_rst;
  logic link_rst_pclk;

  cdr_clocks u_clocks (
    .clk           (clk),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .core_enable   (adv),
    .divider_rst_n (divider_rst_n),
    .clk_root      (clk_root),
    .pclk_root     (pclk_root),
    .gclk          (gclk),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4)
  );

  cdr_resets u_resets (
    .clk           (clk_root),
    .pclk          (pclk_root),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_mode     (scan_mode),
    .divider_rst_n (divider_rst_n),
    .engine_rst    (engine_rst),
    .link_rst      (link_rst),
    .apb_rst       (apb_rst),
    .link_rst_pclk (link_rst_pclk)
  );

  // APB and configuration
  logic         cmd_req;
  logic [1:0]   cmd_code;
  logic [19:0]  snap_period;
  logic [4:0]   snap_kp;
  logic [4:0]   snap_ki;
  logic         snap_loop_en;
  logic [23:0]  snap_thresh;
  logic         snap_adapt_en;
  logic [3:0]   snap_ka;
  logic [31:0]  snap_levels;
  logic [23:0]  snap_xtable;
  logic [15:0]  snap_win_lo;
  logic [15:0]  snap_win_hi;
  logic [2:0]   snap_bin_shift;
  logic [31:0]  snap_record_len;
  logic         cmd_ack_pclk;
  logic         read_req;
  logic         read_bank;
  logic [3:0]   read_index;
  logic [8:0]   read_item;
  logic         read_ack_pclk;
  logic [31:0]  read_data;
  logic         read_error;
  logic         ready_pclk;
  logic         idle_pclk;
  logic         running_pclk;
  logic         clear_busy_pclk;

  logic         cmd_start;
  logic         cmd_drain;
  logic         cmd_clear;
  logic         cmd_commit;
  logic [19:0]  cfg_period;
  logic [4:0]   cfg_kp;
  logic [4:0]   cfg_ki;
  logic         cfg_loop_en;
  logic [23:0]  cfg_thresh;
  logic         cfg_adapt_en;
  logic [3:0]   cfg_ka;
  logic [31:0]  cfg_levels;
  logic [23:0]  cfg_xtable;
  logic [15:0]  cfg_win_lo;
  logic [15:0]  cfg_win_hi;
  logic [2:0]   cfg_bin_shift;
  logic [31:0]  cfg_record_len;

  cdr_apb u_apb (
    .pclk            (pclk_root),
    .apb_rst         (apb_rst),
    .link_rst        (link_rst_pclk),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .engine_ready    (ready_pclk),
    .engine_idle     (idle_pclk),
    .engine_running  (running_pclk),
    .clear_busy      (clear_busy_pclk),
    .cmd_req         (cmd_req),
    .cmd_code        (cmd_code),
    .snap_period     (snap_period),
    .snap_kp         (snap_kp),
    .snap_ki         (snap_ki),
    .snap_loop_en    (snap_loop_en),
    .snap_thresh     (snap_thresh),
    .snap_adapt_en   (snap_adapt_en),
    .snap_ka         (snap_ka),
    .snap_levels     (snap_levels),
    .snap_xtable     (snap_xtable),
    .snap_win_lo     (snap_win_lo),
    .snap_win_hi     (snap_win_hi),
    .snap_bin_shift  (snap_bin_shift),
    .snap_record_len (snap_record_len),
    .cmd_ack         (cmd_ack_pclk),
    .read_req        (read_req),
    .read_bank       (read_bank),
    .read_index      (read_index),
    .read_item       (read_item),
    .read_ack        (read_ack_pclk),
    .read_data       (read_data),
    .read_error      (read_error)
  );

  // Engine status, counters and bank readout
  logic         engine_ready;
  logic         status_idle;
  logic         status_running;
  logic         status_clear_busy;
  logic [31:0]  words;
  logic [31:0]  hits;
  logic [31:0]  slips;
  logic [31:0]  nocross;
  logic [31:0]  qstall;
  logic [19:0]  cur_period;
  logic [23:0]  cur_thresh;
  logic [11:0]  bank_rd_req;
  logic [8:0]   bank_rd_sel;
  logic [11:0]  bank_rd_done;
  logic [383:0] bank_rd_data;

  cdr_config_sync u_config_sync (
    .pclk              (pclk_root),
    .cmd_req           (cmd_req),
    .cmd_code          (cmd_code),
    .snap_period       (snap_period),
    .snap_kp           (snap_kp),
    .snap_ki           (snap_ki),
    .snap_loop_en      (snap_loop_en),
    .snap_thresh       (snap_thresh),
    .snap_adapt_en     (snap_adapt_en),
    .snap_ka           (snap_ka),
    .snap_levels       (snap_levels),
    .snap_xtable       (snap_xtable),
    .snap_win_lo       (snap_win_lo),
    .snap_win_hi       (snap_win_hi),
    .snap_bin_shift    (snap_bin_shift),
    .snap_record_len   (snap_record_len),
    .cmd_ack_pclk      (cmd_ack_pclk),
    .read_req          (read_req),
    .read_bank         (read_bank),
    .read_index        (read_index),
    .read_item         (read_item),
    .read_ack_pclk     (read_ack_pclk),
    .read_data         (read_data),
    .read_error        (read_error),
    .ready_pclk        (ready_pclk),
    .idle_pclk         (idle_pclk),
    .running_pclk      (running_pclk),
    .clear_busy_pclk   (clear_busy_pclk),
    .clk               (clk_root),
    .link_rst          (link_rst),
    .engine_rst        (engine_rst),
    .cmd_start         (cmd_start),
    .cmd_drain         (cmd_drain),
    .cmd_clear         (cmd_clear),
    .cmd_commit        (cmd_commit),
    .cfg_period        (cfg_period),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_loop_en       (cfg_loop_en),
    .cfg_thresh        (cfg_thresh),
    .cfg_adapt_en      (cfg_adapt_en),
    .cfg_ka            (cfg_ka),
    .cfg_levels        (cfg_levels),
    .cfg_xtable        (cfg_xtable),
    .cfg_win_lo        (cfg_win_lo),
    .cfg_win_hi        (cfg_win_hi),
    .cfg_bin_shift     (cfg_bin_shift),
    .cfg_record_len    (cfg_record_len),
    .engine_ready      (engine_ready),
    .status_idle       (status_idle),
    .status_running    (status_running),
    .status_clear_busy (status_clear_busy),
    .words             (words),
    .hits              (hits),
    .slips             (slips),
    .nocross           (nocross),
    .qstall            (qstall),
    .cur_period        (cur_period),
    .cur_thresh        (cur_thresh),
    .bank_rd_req       (bank_rd_req),
    .bank_rd_sel       (bank_rd_sel),
    .bank_rd_done      (bank_rd_done),
    .bank_rd_data      (bank_rd_data)
  );

  // Input buffer and advance control
  logic         accept_next;
  logic         take;
  logic         push;
  logic         word_available;
  logic [127:0] word_data;
  logic         adv_q;
  logic         core_rst;
  logic         word_valid;
  logic         cfg_take;
  logic         cfg_load;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic [3:0]   hit_valid;
  logic [15:0]  hit_bank;
  logic [51:0]  hit_tie;
  logic [3:0]   hit_nocross;
  logic         slip;
  logic [23:0]  bank_valid;
  logic [47:0]  bank_kind;
  logic [191:0] bank_bin;
  logic [2:0]   hit_count;
  logic [11:0]  queue_high;
  logic [11:0]  bank_busy;
  logic [11:0]  bank_clearing;
  logic         clear_req;
  logic [4:0]   edge_count;

  cdr_input u_input (
    .clk            (clk_root),
    .rst            (engine_rst),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .accept_next    (accept_next),
    .take           (take),
    .push           (push),
    .word_available (word_available),
    .word_data      (word_data)
  );

  cdr_advance u_advance (
    .clk               (clk_root),
    .rst               (engine_rst),
    .cmd_start         (cmd_start),
    .cmd_drain         (cmd_drain),
    .cmd_clear         (cmd_clear),
    .cmd_commit        (cmd_commit),
    .cfg_record_len    (cfg_record_len),
    .push              (push),
    .word_available    (word_available),
    .accept_next       (accept_next),
    .take              (take),
    .adv               (adv),
    .adv_q             (adv_q),
    .core_rst          (core_rst),
    .word_valid        (word_valid),
    .cfg_take          (cfg_take),
    .cfg_load          (cfg_load),
    .hit_valid         (hit_valid),
    .hit_nocross       (hit_nocross),
    .slip              (slip),
    .bank_valid        (bank_valid),
    .hit_count         (hit_count),
    .queue_high        (queue_high),
    .bank_busy         (bank_busy),
    .bank_clearing     (bank_clearing),
    .clear_req         (clear_req),
    .edge_count        (edge_count),
    .engine_ready      (engine_ready),
    .status_idle       (status_idle),
    .status_running    (status_running),
    .status_clear_busy (status_clear_busy),
    .words             (words),
    .hits              (hits),
    .slips             (slips),
    .nocross           (nocross),
    .qstall            (qstall)
  );

  // Core
  cdr_core u_core (
    .gclk         (gclk),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .core_rst     (core_rst),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .cfg_take     (cfg_take),
    .cfg_period   (cfg_period),
    .cfg_kp       (cfg_kp),
    .cfg_ki       (cfg_ki),
    .cfg_loop_en  (cfg_loop_en),
    .cfg_thresh   (cfg_thresh),
    .cfg_adapt_en (cfg_adapt_en),
    .cfg_ka       (cfg_ka),
    .cfg_levels   (cfg_levels),
    .cfg_xtable   (cfg_xtable),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .hit_valid    (hit_valid),
    .hit_bank     (hit_bank),
    .hit_tie      (hit_tie),
    .hit_nocross  (hit_nocross),
    .slip         (slip),
    .cur_period   (cur_period),
    .cur_thresh   (cur_thresh)
  );

  // Binning and banks
  cdr_bin u_bin (
    .clk           (clk_root),
    .rst           (engine_rst),
    .adv_q         (adv_q),
    .hit_valid     (hit_valid),
    .hit_bank      (hit_bank),
    .hit_tie       (hit_tie),
    .cfg_load      (cfg_load),
    .cfg_win_lo    (cfg_win_lo),
    .cfg_win_hi    (cfg_win_hi),
    .cfg_bin_shift (cfg_bin_shift),
    .bank_valid    (bank_valid),
    .bank_kind     (bank_kind),
    .bank_bin      (bank_bin),
    .hit_count     (hit_count)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cdr_hist_bank u_bank (
      .clk        (clk_root),
      .rst        (engine_rst),
      .scan_en    (scan_en),
      .in_valid   (bank_valid[2*b +: 2]),
      .in_kind    (bank_kind[4*b +: 4]),
      .in_bin     (bank_bin[16*b +: 16]),
      .queue_high (queue_high[b]),
      .busy       (bank_busy[b]),
      .clear_req  (clear_req),
      .clearing   (bank_clearing[b]),
      .rd_req     (bank_rd_req[b]),
      .rd_sel     (bank_rd_sel),
      .rd_done    (bank_rd_done[b]),
      .rd_data    (bank_rd_data[32*b +: 32])
    );
  end

  // Edge output
  cdr_edge_out u_edge_out (
    .clk        (clk_root),
    .rst        (engine_rst),
    .adv_q      (adv_q),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .count      (edge_count),
    .edg_valid  (edg_valid),
    .edg_data   (edg_data),
    .edg_ready  (edg_ready)
  );

endmodule
