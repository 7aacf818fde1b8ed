package rccb_pkg;

  // pixel and weight formats
  localparam int PIX_W = 14;
  localparam int OUT_W = 12;
  localparam int FULL_SCALE = 16383;
  localparam int WEIGHT_F = 10;

  // line geometry
  localparam int MAX_WIDTH = 1920;
  localparam int MIN_WIDTH = 64;
  localparam int MIN_HBLANK = 32;
  localparam int LINE_W = 11;
  localparam int ROW_W = 12;
  localparam int PERIOD_W = 16;

  // sram words
  localparam int SRAM_AW = 9;
  localparam int SRAM_DW = 64;

  // low-resolution formats
  localparam int DIFF_W = 16;
  localparam int GUIDE_W = 15;
  localparam int ACT_W = 18;
  localparam int DELTA_W = 15;
  localparam int COEF_W = 12;

  // line schedule: cycle within a line at which pair k (or low-resolution
  // column k) is held in the named register, counted from the cycle in which
  // the input register holds pair 0
  localparam int T_IN = 0;
  localparam int T_COL = 4;
  localparam int T_WIN = 6;
  localparam int T_CLEAR = 22;
  localparam int T_LOWRES = 5;
  localparam int T_SMOOTH = 22;
  localparam int T_SMOOTH_WRITE = 24;
  localparam int T_CLEAR_DELAYED = 17;
  localparam int T_DELTA = 17;
  localparam int T_OUT = 23;

  // a request made in cycle m is accessed in m+1 and its read data is held from m+3
  localparam int SRAM_READ_LATENCY = 3;

  // output latency beyond five line periods, port to port
  localparam int LATENCY_C = T_OUT + 1;

  // flush lines after the last input line
  localparam int FLUSH_LINES = 5;

  // settings window after start of frame, in pixel cycles
  localparam int ACK_WINDOW = 24;

endpackage
