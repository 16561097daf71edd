package cdr_pkg;

  // UI slots per word
  localparam int UI_SLOTS = 4;

  // Core pipeline: gclk edges from a word entering the first stage to its beat and hits in the output registers
  localparam int CORE_DEPTH = 9;

  // Binning: clk edges from adv_q to the registered bank hits
  localparam int BIN_DEPTH = 2;

  // Histogram queue
  // Above the start threshold the queue must still take two entries for every
  // word between the core's input and the queue, for the word that crosses the
  // threshold and for the word in the bank's input register.
  localparam int QUEUE_START = 4;
  localparam int QUEUE_DEPTH = QUEUE_START + 2 * (CORE_DEPTH + BIN_DEPTH + 2);

  // Edge output buffer
  localparam int EDGE_DEPTH = 16;

  // Loop latency in words and adaptation delay in words
  localparam int LOOP_WORDS = 9;
  localparam int ADAPT_WORDS = 12;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h5643_4452;
  localparam logic [19:0] PERIOD_RESET = 20'h4_0000;
  localparam logic [4:0] KP_RESET = 5'd0;
  localparam logic [4:0] KI_RESET = 5'd6;
  localparam logic LOOP_EN_RESET = 1'b1;
  localparam logic [23:0] THRESH_RESET = {8'd192, 8'd128, 8'd64};
  localparam logic [3:0] KA_RESET = 4'd4;
  localparam logic [31:0] LEVELS_RESET = {8'd224, 8'd160, 8'd96, 8'd32};
  // bank order 0>1 0>2 0>3 1>0 1>2 1>3 2>0 2>1 2>3 3>0 3>1 3>2
  localparam logic [23:0] XTABLE_RESET = 24'hA6_4910;
  localparam logic [15:0] WIN_LO_RESET = 16'hFE00;
  localparam logic [15:0] WIN_HI_RESET = 16'h0200;
  localparam logic [2:0] BIN_SHIFT_RESET = 3'd2;

endpackage
