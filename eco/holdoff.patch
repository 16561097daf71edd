diff -ruN orig/rtl/cdr_advance.sv new/rtl/cdr_advance.sv
--- orig/rtl/cdr_advance.sv
+++ new/rtl/cdr_advance.sv
@@ -19,6 +19,7 @@
   input  logic        cmd_clear,
   input  logic        cmd_commit,
   input  logic [31:0] cfg_record_len,
+  input  logic [31:0] cfg_holdoff,
 
   input  logic        push,
   input  logic        word_available,
@@ -29,6 +30,7 @@
   output logic        adv_q,
   output logic        core_rst,
   output logic        word_valid,
+  output logic        word_held,
   output logic        cfg_take,
   output logic        cfg_load,
   input  logic [3:0]  hit_valid,
@@ -206,6 +208,24 @@
     end
   end
 
+  // Hold-off
+  // The count is loaded at START and falls with every record word that steps
+  // into the core, and a word is held off while it has not reached 0. The mark
+  // then travels down the core beside the word, so stalls cannot move it.
+  logic [31:0] holdoff_left;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      holdoff_left <= '0;
+    end else if (start_ok) begin
+      holdoff_left <= cfg_holdoff;
+    end else if (take && holdoff_left != '0) begin
+      holdoff_left <= holdoff_left - 32'd1;
+    end
+  end
+
+  assign word_held = holdoff_left != '0;
+
   // Words in flight
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN orig/rtl/cdr_apb.sv new/rtl/cdr_apb.sv
--- orig/rtl/cdr_apb.sv
+++ new/rtl/cdr_apb.sv
@@ -42,6 +42,7 @@
   output logic [15:0] snap_win_hi,
   output logic [2:0]  snap_bin_shift,
   output logic [31:0] snap_record_len,
+  output logic [31:0] snap_holdoff,
   input  logic        cmd_ack,
 
   output logic        read_req,
@@ -69,6 +70,7 @@
   logic [15:0] win_hi;
   logic [2:0]  bin_shift;
   logic [31:0] record_len;
+  logic [31:0] holdoff;
 
   // Address decode
   logic       aligned;
@@ -77,6 +79,7 @@
   logic       is_status;
   logic [3:0] config_index;
   logic       is_config;
+  logic       is_holdoff;
   logic       is_counter;
   logic       is_bank_counter;
   logic       is_bin;
@@ -88,6 +91,7 @@
   assign is_status = aligned && paddr[15:2] == 14'h0002;
   assign config_index = paddr[5:2] - 4'd4;
   assign is_config = aligned && paddr[15:6] == '0 && paddr[5:2] >= 4'd4 && paddr[5:2] <= 4'd13;
+  assign is_holdoff = aligned && paddr[15:2] == 14'h000F;
   assign is_counter = aligned && paddr[15:5] == 11'd2 && paddr[4:2] <= 3'd6;
   assign is_bank_counter = aligned && paddr[15:8] == 8'h01 && paddr[7:3] < 5'(BANKS);
   assign is_bin = aligned && paddr[15:14] == 2'b01 && paddr[13:10] < 4'(BANKS);
@@ -142,7 +146,8 @@
   assign ctrl_write = start && pwrite && is_ctrl;
   assign cmd_issue = ctrl_write && ctrl_ok;
   assign engine_read = start && !pwrite && is_engine && ready_view;
-  assign local_ok = pwrite ? (is_config || (is_ctrl && (command == 4'd0 || ctrl_ok))) : (is_id || is_status || is_config);
+  assign local_ok = pwrite ? (is_config || is_holdoff || (is_ctrl && (command == 4'd0 || ctrl_ok)))
+                           : (is_id || is_status || is_config || is_holdoff);
   assign read_answer = engine_wait && read_req && read_ack;
   assign read_abort = engine_wait && link_rst;
 
@@ -172,7 +177,7 @@
   always_ff @(posedge pclk) begin
     if (start && !engine_read) begin
       if (!pwrite && local_ok) begin
-        prdata <= is_id ? ID_VALUE : (is_status ? status : config_value);
+        prdata <= is_id ? ID_VALUE : (is_status ? status : (is_holdoff ? holdoff : config_value));
       end else begin
         prdata <= '0;
       end
@@ -220,6 +225,14 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (apb_rst) begin
+      holdoff <= '0;
+    end else if (start && pwrite && is_holdoff) begin
+      holdoff <= pwdata;
+    end
+  end
+
   // Command handshake, pclk end
   always_ff @(posedge pclk) begin
     if (link_rst) begin
@@ -247,6 +260,7 @@
       snap_win_hi <= win_hi;
       snap_bin_shift <= bin_shift;
       snap_record_len <= record_len;
+      snap_holdoff <= holdoff;
     end
   end
 
diff -ruN orig/rtl/cdr_bin.sv new/rtl/cdr_bin.sv
--- orig/rtl/cdr_bin.sv
+++ new/rtl/cdr_bin.sv
@@ -11,6 +11,7 @@
   input  logic         rst,
   input  logic         adv_q,
   input  logic [3:0]   hit_valid,
+  input  logic         hit_held,
   input  logic [15:0]  hit_bank,
   input  logic [51:0]  hit_tie,
   input  logic         cfg_load,
@@ -79,7 +80,7 @@
     if (rst) begin
       slot_valid <= '0;
     end else begin
-      slot_valid <= adv_q ? hit_valid : '0;
+      slot_valid <= (adv_q && !hit_held) ? hit_valid : '0;
     end
   end
 
diff -ruN orig/rtl/cdr_config_sync.sv new/rtl/cdr_config_sync.sv
--- orig/rtl/cdr_config_sync.sv
+++ new/rtl/cdr_config_sync.sv
@@ -26,6 +26,7 @@
   input  logic [15:0]  snap_win_hi,
   input  logic [2:0]   snap_bin_shift,
   input  logic [31:0]  snap_record_len,
+  input  logic [31:0]  snap_holdoff,
   output logic         cmd_ack_pclk,
   input  logic         read_req,
   input  logic         read_bank,
@@ -59,6 +60,7 @@
   output logic [15:0]  cfg_win_hi,
   output logic [2:0]   cfg_bin_shift,
   output logic [31:0]  cfg_record_len,
+  output logic [31:0]  cfg_holdoff,
   input  logic         engine_ready,
   input  logic         status_idle,
   input  logic         status_running,
@@ -134,6 +136,7 @@
       cfg_win_hi <= WIN_HI_RESET;
       cfg_bin_shift <= BIN_SHIFT_RESET;
       cfg_record_len <= '0;
+      cfg_holdoff <= '0;
     end else if (cmd_accept && cmd_configures) begin
       cfg_period <= (snap_period < PERIOD_FLOOR) ? PERIOD_FLOOR : snap_period;
       cfg_kp <= snap_kp;
@@ -148,6 +151,7 @@
       cfg_win_hi <= snap_win_hi;
       cfg_bin_shift <= snap_bin_shift;
       cfg_record_len <= snap_record_len;
+      cfg_holdoff <= snap_holdoff;
     end
   end
 
diff -ruN orig/rtl/cdr_core.sv new/rtl/cdr_core.sv
--- orig/rtl/cdr_core.sv
+++ new/rtl/cdr_core.sv
@@ -14,6 +14,7 @@
   input  logic         core_rst,
   input  logic         word_valid,
   input  logic [127:0] word_data,
+  input  logic         word_held,
   input  logic         cfg_take,
   input  logic [19:0]  cfg_period,
   input  logic [4:0]   cfg_kp,
@@ -30,6 +31,7 @@
   output logic [15:0]  hit_bank,
   output logic [51:0]  hit_tie,
   output logic [3:0]   hit_nocross,
+  output logic         hit_held,
   output logic         slip,
   output logic [19:0]  cur_period,
   output logic [23:0]  cur_thresh
@@ -48,6 +50,7 @@
 
   // pipeline
   logic [8:0]             word_valid_stage;
+  logic [8:0]             held_stage;
   logic [15:0][7:0]       current;
   logic [4:0][7:0]        earlier;
   logic [20:0][7:0]       window;
@@ -126,6 +129,17 @@
       word_valid_stage <= {word_valid_stage[7:0], word_valid};
   end
 
+  // hold-off mark, beside the word
+  always_ff @(posedge gclk) begin
+    if (core_rst) begin
+      held_stage <= '0;
+      hit_held <= 1'b0;
+    end else begin
+      held_stage <= {held_stage[7:0], word_valid && word_held};
+      hit_held <= held_stage[8];
+    end
+  end
+
   always_ff @(posedge gclk) begin
     thresholds_3 <= thresholds_2;
   end
diff -ruN orig/rtl/vistula_cdr.sv new/rtl/vistula_cdr.sv
--- orig/rtl/vistula_cdr.sv
+++ new/rtl/vistula_cdr.sv
@@ -88,6 +88,7 @@
   logic [15:0]  snap_win_hi;
   logic [2:0]   snap_bin_shift;
   logic [31:0]  snap_record_len;
+  logic [31:0]  snap_holdoff;
   logic         cmd_ack_pclk;
   logic         read_req;
   logic         read_bank;
@@ -118,6 +119,7 @@
   logic [15:0]  cfg_win_hi;
   logic [2:0]   cfg_bin_shift;
   logic [31:0]  cfg_record_len;
+  logic [31:0]  cfg_holdoff;
 
   cdr_apb u_apb (
     .pclk            (pclk_root),
@@ -150,6 +152,7 @@
     .snap_win_hi     (snap_win_hi),
     .snap_bin_shift  (snap_bin_shift),
     .snap_record_len (snap_record_len),
+    .snap_holdoff    (snap_holdoff),
     .cmd_ack         (cmd_ack_pclk),
     .read_req        (read_req),
     .read_bank       (read_bank),
@@ -194,6 +197,7 @@
     .snap_win_hi       (snap_win_hi),
     .snap_bin_shift    (snap_bin_shift),
     .snap_record_len   (snap_record_len),
+    .snap_holdoff      (snap_holdoff),
     .cmd_ack_pclk      (cmd_ack_pclk),
     .read_req          (read_req),
     .read_bank         (read_bank),
@@ -226,6 +230,7 @@
     .cfg_win_hi        (cfg_win_hi),
     .cfg_bin_shift     (cfg_bin_shift),
     .cfg_record_len    (cfg_record_len),
+    .cfg_holdoff       (cfg_holdoff),
     .engine_ready      (engine_ready),
     .status_idle       (status_idle),
     .status_running    (status_running),
@@ -252,6 +257,7 @@
   logic         adv_q;
   logic         core_rst;
   logic         word_valid;
+  logic         word_held;
   logic         cfg_take;
   logic         cfg_load;
   logic         beat_valid;
@@ -260,6 +266,7 @@
   logic [15:0]  hit_bank;
   logic [51:0]  hit_tie;
   logic [3:0]   hit_nocross;
+  logic         hit_held;
   logic         slip;
   logic [23:0]  bank_valid;
   logic [47:0]  bank_kind;
@@ -292,6 +299,7 @@
     .cmd_clear         (cmd_clear),
     .cmd_commit        (cmd_commit),
     .cfg_record_len    (cfg_record_len),
+    .cfg_holdoff       (cfg_holdoff),
     .push              (push),
     .word_available    (word_available),
     .accept_next       (accept_next),
@@ -300,6 +308,7 @@
     .adv_q             (adv_q),
     .core_rst          (core_rst),
     .word_valid        (word_valid),
+    .word_held         (word_held),
     .cfg_take          (cfg_take),
     .cfg_load          (cfg_load),
     .hit_valid         (hit_valid),
@@ -331,6 +340,7 @@
     .core_rst     (core_rst),
     .word_valid   (word_valid),
     .word_data    (word_data),
+    .word_held    (word_held),
     .cfg_take     (cfg_take),
     .cfg_period   (cfg_period),
     .cfg_kp       (cfg_kp),
@@ -347,6 +357,7 @@
     .hit_bank     (hit_bank),
     .hit_tie      (hit_tie),
     .hit_nocross  (hit_nocross),
+    .hit_held     (hit_held),
     .slip         (slip),
     .cur_period   (cur_period),
     .cur_thresh   (cur_thresh)
@@ -358,6 +369,7 @@
     .rst           (engine_rst),
     .adv_q         (adv_q),
     .hit_valid     (hit_valid),
+    .hit_held      (hit_held),
     .hit_bank      (hit_bank),
     .hit_tie       (hit_tie),
     .cfg_load      (cfg_load),
diff -ruN orig/tb/vistula_cdr_tb.sv new/tb/vistula_cdr_tb.sv
--- orig/tb/vistula_cdr_tb.sv
+++ new/tb/vistula_cdr_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [15:0] A_WIN_HI = 16'h002C;
   localparam logic [15:0] A_BIN_SHIFT = 16'h0030;
   localparam logic [15:0] A_RECORD_LEN = 16'h0034;
+  localparam logic [15:0] A_HOLDOFF = 16'h003C;
   localparam logic [15:0] A_WORDS = 16'h0040;
   localparam logic [15:0] A_HITS = 16'h0044;
   localparam logic [15:0] A_SLIPS = 16'h0048;
@@ -48,7 +49,11 @@
   localparam int BANKS = 12;
   localparam int BINS = 256;
   localparam int ALL_BINS = BANKS * BINS;
-  localparam int CONFIG_REGS = 10;
+  localparam int CONFIG_REGS = 11;
+
+  // Only the hold-off run takes HOLDOFF into the register table, so that the
+  // other runs access exactly the registers that they did before it existed.
+  localparam int BASE_CONFIG_REGS = 10;
 
   // Words that may still be binned with the old window after a COMMIT in a
   // record: the input buffer, the core and the rest of a group
@@ -66,6 +71,11 @@
   localparam int LIGHT = 2;
   localparam int NEVER = 3;
 
+  // Stalls of the loop latency measurement: a word is offered in half of the
+  // free cycles, or a beat is taken in a quarter of the cycles
+  localparam int HALF = 4;
+  localparam int QUARTER = 5;
+
   // Ports
   logic         clk;
   logic         rst_n;
@@ -273,6 +283,9 @@
     cfg_addr[9] = A_RECORD_LEN;
     cfg_reset[9] = 32'h0000_0000;
     cfg_bits[9] = 32'hFFFF_FFFF;
+    cfg_addr[10] = A_HOLDOFF;
+    cfg_reset[10] = 32'h0000_0000;
+    cfg_bits[10] = 32'hFFFF_FFFF;
   endfunction
 
   // Stream state, shared between the test sequence and the stream process
@@ -318,6 +331,10 @@
     if (mode == NEVER) begin
       return 1'b0;
     end
+    if (mode == HALF || mode == QUARTER) begin
+      r = next_random(state);
+      return mode == HALF ? r[0] == 1'b0 : r[1:0] == 2'b00;
+    end
     if (burst <= 0) begin
       r = next_random(state);
       kind = int'(r[2:0]);
@@ -738,6 +755,26 @@
     do_check_hist(what);
   endtask
 
+  // Readout after a record that started on cleared histograms: the bins and
+  // counters must add up to the HITS register as well as match the model.
+  task automatic do_balance(input string what);
+    logic [31:0] hits;
+    longint      total;
+    do_read(A_HITS, hits);
+    do_read_hist();
+    total = 0;
+    for (int k = 0; k < bin_count; k++) begin
+      total = total + longint'(got_bin[k]);
+    end
+    for (int k = 0; k < counter_count; k++) begin
+      total = total + longint'(got_count[k]);
+    end
+    if (total != longint'(hits)) begin
+      fail($sformatf("%s: bins, BELOW and ABOVE add up to %0d, the HITS register reads %0d", what, total, hits));
+    end
+    do_check_hist(what);
+  endtask
+
   // Records
   task automatic arm_streams(input int smp_mode_in, input int edg_mode_in);
     smp_run = 1'b0;
@@ -908,6 +945,7 @@
   localparam int OP_CHECK_HIST = 14;
   localparam int OP_READOUT = 15;
   localparam int OP_AFTER_RESET = 16;
+  localparam int OP_BALANCE = 17;
 
   int          op_code;
   logic [15:0] op_addr;
@@ -946,6 +984,7 @@
         OP_CHECK_HIST: do_check_hist(op_text);
         OP_READOUT: do_readout(op_text);
         OP_AFTER_RESET: do_after_reset(op_a, op_text);
+        OP_BALANCE: do_balance(op_text);
         default: abort("unknown operation");
       endcase
       op_done = 1'b1;
@@ -1039,6 +1078,10 @@
     operation(OP_AFTER_RESET, 16'h0, 32'h0, 32'h0, hot, 0, 0, what);
   endtask
 
+  task automatic balance(input string what);
+    operation(OP_BALANCE, 16'h0, 32'h0, 32'h0, 0, 0, 0, what);
+  endtask
+
   // Resets
   task automatic engine_reset(input int edges);
     @(negedge clk);
@@ -1860,6 +1903,186 @@
     readout("t16, xtable, no_trans, split_window and late_cross");
   endtask
 
+  // Hold-off. Each record with hits starts on cleared histograms, so that its
+  // readout must add up to the HITS register as well as match the model. The
+  // three records that bin nothing share one readout, which is as strict
+  // because no count can go below 0.
+  localparam int HOLDOFF_REG = 10;
+  localparam logic [31:0] HOLDOFF_FAR = 32'h8000_0001;
+
+  bit holdoff_on;
+
+  function automatic logic [31:0] case_holdoff();
+    for (int i = 0; i < int'(meta[2]); i++) begin
+      if (cfg_mem[2 * i][15:0] == A_HOLDOFF) begin
+        return cfg_mem[2 * i + 1];
+      end
+    end
+    abort({"case ", case_name, " writes no HOLDOFF"});
+    return 32'h0;
+  endfunction
+
+  function automatic longint case_binned();
+    longint total;
+    total = 0;
+    for (int k = 0; k < bin_count; k++) begin
+      total = total + longint'(bin_mem[k]);
+    end
+    for (int k = 0; k < counter_count; k++) begin
+      total = total + longint'(count_mem[k]);
+    end
+    return total;
+  endfunction
+
+  function automatic void show_pace(input string what);
+    $display("holdoff: %s takes %0d words in %0d cycles", what, smp_total,
+             word_cycle[smp_total - 1] - word_cycle[0] + 1);
+  endfunction
+
+  task automatic clear_histograms();
+    command(CMD_CLEAR);
+    wait_engine_ready();
+    clear_expected();
+  endtask
+
+  // The stall seeds start the stream generators as the latency measurement
+  // starts its own.
+  task automatic holdoff_record(input string name, input int smp_mode_in, input int edg_mode_in, input int stall_seed,
+                                input bit use_drain, input string what);
+    load_case(name);
+    program_case(use_drain);
+    smp_random = 32'h9E37_79B9 * 32'(stall_seed);
+    edg_random = 32'h9E37_79B9 * 32'(stall_seed);
+    arm_streams(smp_mode_in, edg_mode_in);
+    start_record();
+    end_record(what);
+    show_pace(what);
+  endtask
+
+  task automatic holdoff_play(input string name, input int smp_mode_in, input int edg_mode_in, input int stall_seed,
+                              input bit use_drain, input string what);
+    clear_histograms();
+    holdoff_record(name, smp_mode_in, edg_mode_in, stall_seed, use_drain, what);
+    balance(what);
+  endtask
+
+  // The model's case must bin nothing, as the specification has it
+  function automatic void expect_empty_case();
+    logic [31:0] holdoff;
+    longint      binned;
+    holdoff = case_holdoff();
+    binned = case_binned();
+    if (holdoff < meta[0] || meta[3] != 0 || binned != 0) begin
+      fail($sformatf("case %s: HOLDOFF %0d for %0d words gives %0d hits and %0d binned, not empty histograms",
+                     case_name, holdoff, meta[0], meta[3], binned));
+    end
+  endfunction
+
+  task automatic test_holdoff();
+    logic [31:0] status;
+    int          held_word;
+    bit          overlapped;
+
+    // HOLDOFF register and the unmapped 0x0038
+    config_count = CONFIG_REGS;
+    cfg_shadow[HOLDOFF_REG] = cfg_reset[HOLDOFF_REG];
+    check_registers("HOLDOFF after power-on");
+    apb_write(A_HOLDOFF, 32'hFFFF_FFFF);
+    expect_read(A_HOLDOFF, 32'hFFFF_FFFF, "all-ones write");
+    apb_write(A_HOLDOFF, 32'h0);
+    expect_read(A_HOLDOFF, 32'h0, "zero write");
+    apb_write(A_HOLDOFF, 32'hA5C3_1E69);
+    expect_read(A_HOLDOFF, 32'hA5C3_1E69, "HOLDOFF write");
+    expect_error(1'b0, 16'h0038, "read of an unmapped address");
+    expect_error(1'b1, 16'h0038, "write to an unmapped address");
+    check_registers("registers after accesses to 0x0038");
+    apb_write(A_HOLDOFF, 32'h1234_5678);
+    engine_reset(64);
+    after_engine_reset(0, "rst_n with HOLDOFF set");
+    check_registers("registers after rst_n");
+    apb_reset(4);
+    shadow_reset_values();
+    check_registers("registers after presetn");
+    wait_status(ST_READY, ST_READY, "ENGINE_READY after presetn");
+
+    // random record at full rate and under the latency stalls
+    holdoff_play("holdoff_random", FULL, FULL, 1, 1'b0, "holdoff_random at full rate");
+    $display("holdoff: HOLDOFF %0d in a record of %0d words, %0d hits binned", case_holdoff(), meta[0], meta[3]);
+    if (case_holdoff() == 0 || case_holdoff() >= meta[0]) begin
+      fail($sformatf("case holdoff_random holds off %0d of its %0d words, not a part of the record",
+                     case_holdoff(), meta[0]));
+    end
+    holdoff_play("holdoff_random", HALF, FULL, 1, 1'b1, "holdoff_random, input stalls");
+    holdoff_play("holdoff_random", FULL, QUARTER, 1, 1'b0, "holdoff_random, output stalls");
+
+    // START as soon as CLEAR is taken, with the last record's hits still in the banks
+    load_case("holdoff_random");
+    program_case(1'b0);
+    arm_streams(FULL, FULL);
+    clear_expected();
+    apb_write(A_CTRL, CMD_CLEAR);
+    status = ST_CMD_BUSY;
+    for (int n = 0; n < STATUS_POLLS && (status & ST_CMD_BUSY) != 0; n++) begin
+      read_status(status);
+    end
+    overlapped = (status & ST_CLEAR_BUSY) != 0;
+    start_record();
+    if (!overlapped) begin
+      fail("START right after CLEAR: the clear had ended before START was written");
+    end
+    end_record("holdoff_random started right after CLEAR");
+    show_pace("holdoff_random started right after CLEAR");
+    balance("holdoff_random started right after CLEAR");
+
+    // transition carried into the first binned word
+    holdoff_play("holdoff_carry", FULL, FULL, 1, 1'b0, "holdoff_carry");
+    $display("holdoff: HOLDOFF %0d in a record of %0d words, %0d hits binned", case_holdoff(), meta[0], meta[3]);
+
+    // presetn and a new HOLDOFF with COMMIT while the record's own hold-off
+    // runs. The other fields are written again as they were at START, so the
+    // COMMIT changes nothing in the record.
+    clear_histograms();
+    load_case("holdoff_random");
+    program_case(1'b0);
+    held_word = int'(case_holdoff() / 2);
+    arm_streams(FULL, FULL);
+    smp_limit = held_word;
+    start_record();
+    wait_words(held_word);
+    apb_reset(4);
+    shadow_reset_values();
+    check_registers("registers after presetn in a record");
+    wait_status(ST_READY, ST_READY, "ENGINE_READY after presetn");
+    program_case(1'b0);
+    apb_write(A_HOLDOFF, HOLDOFF_FAR);
+    command(CMD_COMMIT);
+    smp_limit = MAX_WORDS;
+    end_record($sformatf("holdoff_random with presetn and HOLDOFF written at word %0d", held_word));
+    balance($sformatf("holdoff_random with presetn and HOLDOFF written at word %0d", held_word));
+
+    // The next START takes the written value, so the same words bin nothing.
+    // The beats, NOCROSS and the loop stay those of the model.
+    clear_histograms();
+    for (int k = 0; k < bin_count; k++) begin
+      bin_mem[k] = 32'h0;
+    end
+    for (int k = 0; k < counter_count; k++) begin
+      count_mem[k] = 32'h0;
+    end
+    meta[3] = 32'h0;
+    expect_read(A_HOLDOFF, HOLDOFF_FAR, "HOLDOFF before the next START");
+    arm_streams(FULL, FULL);
+    start_record();
+    end_record($sformatf("holdoff_random again with HOLDOFF %h", HOLDOFF_FAR));
+
+    // HOLDOFF at the record length and beyond it
+    holdoff_record("holdoff_beyond", FULL, FULL, 1, 1'b0, "holdoff_beyond");
+    expect_empty_case();
+    holdoff_record("holdoff_beyond_max", FULL, FULL, 1, 1'b0, "holdoff_beyond_max");
+    expect_empty_case();
+    balance($sformatf("holdoff_random with HOLDOFF %h, holdoff_beyond and holdoff_beyond_max", HOLDOFF_FAR));
+  endtask
+
   // Check after a COMMIT that moved the window below every TIE. No bin or
   // BELOW counter holds more than the model's count for the old window, every
   // hit missing there is counted ABOVE, and the moved hits cover those counted
@@ -2036,7 +2259,7 @@
   initial begin
     int limit_us;
     if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
-      limit_us = 1000;
+      limit_us = $test$plusargs("holdoff") ? 3000 : 1000;
     end
     #(longint'(limit_us) * 1000);
     abort("watchdog: the run did not finish");
@@ -2091,7 +2314,7 @@
     pwrite = 1'b0;
     paddr = 16'h0;
     pwdata = 32'h0;
-    config_count = CONFIG_REGS;
+    config_count = BASE_CONFIG_REGS;
     counter_count = 2 * BANKS;
     bank_count = BANKS;
     bin_count = ALL_BINS;
@@ -2105,6 +2328,10 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    holdoff_on = $test$plusargs("holdoff");
+    if (holdoff_on && test != "misc") begin
+      abort({"+holdoff runs with the misc test only, not with ", test});
+    end
     smp_random = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0003);
     edg_random = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0100_0001);
     main_random = 32'h2545_F491 ^ (32'(seed) * 32'h0010_0101);
@@ -2125,7 +2352,12 @@
         play_case("t4_cross", FULL, FULL, 1'b0);
         readout("t4_cross");
       end
-      "misc": test_misc();
+      "misc": begin
+        test_misc();
+        if (holdoff_on && errors == 0) begin
+          test_holdoff();
+        end
+      end
       "commit": test_commit();
       default: abort({"unknown test ", test});
     endcase
