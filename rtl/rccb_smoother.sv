module rccb_smoother
  import rccb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [15:0]           cfg_ns,
  input  logic                  tm_line_start,
  input  logic [10:0]           tm_cyc,
  input  logic [11:0]           tm_line,
  input  logic                  tm_active,
  input  logic                  tm_flush,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           tm_height,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]            tm_pairs,
  input  logic                  col_valid,
  input  logic [3:0][13:0]      col_pix0,
  input  logic [3:0][13:0]      col_pix1,
  output logic                  cr2_req_en,
  output logic                  cr2_req_we,
  output logic [8:0]            cr2_req_addr,
  output logic [63:0]           cr2_req_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           cr2_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  sm_wr_en,
  output logic                  sm_wr_sel,
  output logic [8:0]            sm_wr_addr,
  output logic [63:0]           sm_wr_data
);

  // pipeline stages, by the cycle in which column k is held: k + stage
  localparam int STAGE_LOWRES = T_LOWRES;
  localparam int STAGE_WINDOW = STAGE_LOWRES + 1;
  localparam int STAGE_ACTIVITY = STAGE_LOWRES + 3;
  localparam int STAGE_DIVIDED = STAGE_ACTIVITY + WEIGHT_F + 1;
  localparam int STAGE_LOOP = T_SMOOTH;
  localparam int STAGE_OPERANDS = STAGE_LOOP - 1;
  localparam int STAGE_WEIGHT = STAGE_LOOP - 2;
  localparam int WEIGHT_PAD = STAGE_WEIGHT - STAGE_DIVIDED;
  localparam int X_DELAY = STAGE_WEIGHT - STAGE_LOWRES;
  localparam int COLUMN_W = LINE_W - 1;
  localparam int FULL_WEIGHT = 1 << WEIGHT_F;

  logic gclk;
  logic line_run;
  logic busy;

  // smoothing runs on lines 3, 5 .. H+1. Of the odd flush lines H+1 and H+3,
  // only H+1 has the same bit 1 as H.
  assign line_run = tm_active
                  & tm_line[0]
                  & (tm_line != 12'd1)
                  & (~tm_flush | (tm_line[1] == tm_height[1]));

  // clocks stop on every other line, after the pipeline has drained
  rccb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (line_run | busy),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // row edges and target memory, taken at line start
  logic row_first_q;
  logic row_last_q;
  logic row_odd_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_first_q <= 1'b0;
      row_last_q <= 1'b0;
      row_odd_q <= 1'b0;
    end else if (tm_line_start) begin
      row_first_q <= (tm_line == 12'd3);
      row_last_q <= tm_flush;
      row_odd_q <= ~tm_line[1];
    end
  end

  // column valids and counters
  logic [STAGE_LOOP:STAGE_LOWRES] valid_q;
  logic [COLUMN_W-1:0]            window_column_q;
  logic [COLUMN_W-1:0]            loop_column_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      window_column_q <= '0;
      loop_column_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGE_LOOP-1:STAGE_LOWRES], col_valid & line_run};
      window_column_q <= valid_q[STAGE_WINDOW] ? window_column_q + 1'b1 : '0;
      loop_column_q <= valid_q[STAGE_LOOP] ? loop_column_q + 1'b1 : '0;
    end
  end

  // low-resolution differences and guides
  logic signed [DIFF_W-1:0]  x_red;
  logic signed [DIFF_W-1:0]  x_blue;
  logic        [GUIDE_W-1:0] guide;
  logic        [GUIDE_W-1:0] guide_next;

  rccb_lowres u_lowres (
    .clk        (gclk),
    .col_pix0   (col_pix0),
    .col_pix1   (col_pix1),
    .x_red      (x_red),
    .x_blue     (x_blue),
    .guide      (guide),
    .guide_next (guide_next)
  );

  // guide row j-1 from CR2, one column per cycle in step with the differences
  logic [GUIDE_W-1:0] guide_prev_q;

  always_ff @(posedge gclk) begin
    guide_prev_q <= tm_cyc[0] ? cr2_rdata[32+GUIDE_W-1:32] : cr2_rdata[GUIDE_W-1:0];
  end

  // guide activity
  logic [GUIDE_W-1:0] row_left;
  logic [GUIDE_W-1:0] row_center;
  logic [ACT_W-1:0]   activity;

  rccb_guide_stats u_guide_stats (
    .clk          (gclk),
    .row_first    (row_first_q),
    .row_last     (row_last_q),
    .mirror_right (~valid_q[STAGE_WINDOW-1]),
    .guide_prev   (guide_prev_q),
    .guide        (guide),
    .guide_next   (guide_next),
    .row_left     (row_left),
    .row_center   (row_center),
    .activity     (activity)
  );

  // CR2 port: reads in odd cycles, then guide row j written back in even ones
  logic cr2_read;
  logic cr2_write;
  logic cr2_req_en_q;
  logic cr2_req_we_q;
  logic [SRAM_AW-1:0] cr2_req_addr_q;
  logic [2*GUIDE_W-1:0] cr2_req_guide_q;

  assign cr2_read = line_run & ~tm_cyc[0] & (tm_cyc < {1'b0, tm_pairs});
  assign cr2_write = valid_q[STAGE_WINDOW] & window_column_q[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cr2_req_en_q <= 1'b0;
      cr2_req_we_q <= 1'b0;
    end else begin
      cr2_req_en_q <= cr2_read | cr2_write;
      cr2_req_we_q <= cr2_write;
    end
  end

  always_ff @(posedge gclk) begin
    cr2_req_addr_q <= cr2_write ? window_column_q[COLUMN_W-1:1] : tm_cyc[SRAM_AW:1];
    cr2_req_guide_q <= {row_center, row_left};
  end

  assign cr2_req_en = cr2_req_en_q;
  assign cr2_req_we = cr2_req_we_q;
  assign cr2_req_addr = cr2_req_addr_q;
  assign cr2_req_wdata = {{(32 - GUIDE_W){1'b0}}, cr2_req_guide_q[2*GUIDE_W-1:GUIDE_W],
                          {(32 - GUIDE_W){1'b0}}, cr2_req_guide_q[GUIDE_W-1:0]};

  // weight
  logic [WEIGHT_F:0] weight_divided;

  rccb_weight_div u_weight_div (
    .clk      (gclk),
    .noise    (cfg_ns),
    .activity (activity),
    .weight   (weight_divided)
  );

  // weight delay, with 2^F forced at column 0
  logic [WEIGHT_PAD-1:0][WEIGHT_F:0] weight_q;
  logic                              row_start;

  assign row_start = valid_q[STAGE_WEIGHT-1] & ~valid_q[STAGE_WEIGHT];

  for (genvar index = 0; index < WEIGHT_PAD - 1; index++) begin : g_weight_pad
    if (index == 0) begin : g_from_divider
      always_ff @(posedge gclk) begin
        weight_q[index] <= weight_divided;
      end
    end else begin : g_from_pad
      always_ff @(posedge gclk) begin
        weight_q[index] <= weight_q[index-1];
      end
    end
  end

  if (WEIGHT_PAD == 1) begin : g_weight_from_divider
    always_ff @(posedge gclk) begin
      weight_q[0] <= row_start ? (WEIGHT_F + 1)'(FULL_WEIGHT) : weight_divided;
    end
  end else begin : g_weight_from_pad
    always_ff @(posedge gclk) begin
      weight_q[WEIGHT_PAD-1] <= row_start ? (WEIGHT_F + 1)'(FULL_WEIGHT) : weight_q[WEIGHT_PAD-2];
    end
  end

  // differences wait for the weight
  logic [X_DELAY-1:0][2*DIFF_W-1:0] x_delay_q;

  always_ff @(posedge gclk) begin
    x_delay_q <= {x_delay_q[X_DELAY-2:0], x_blue, x_red};
  end

  // pre-loop products
  logic signed [DIFF_W-1:0]          x_red_late;
  logic signed [DIFF_W-1:0]          x_blue_late;
  logic signed [WEIGHT_F+1:0]        weight_signed;
  logic signed [DIFF_W+WEIGHT_F:0]   weighted_red_q;
  logic signed [DIFF_W+WEIGHT_F:0]   weighted_blue_q;
  logic        [WEIGHT_F:0]          weight_complement_q;

  assign x_red_late = x_delay_q[X_DELAY-1][DIFF_W-1:0];
  assign x_blue_late = x_delay_q[X_DELAY-1][2*DIFF_W-1:DIFF_W];
  assign weight_signed = {1'b0, weight_q[WEIGHT_PAD-1]};

  always_ff @(posedge gclk) begin
    weighted_red_q <= weight_signed * x_red_late;
    weighted_blue_q <= weight_signed * x_blue_late;
    weight_complement_q <= (WEIGHT_F + 1)'(FULL_WEIGHT) - weight_q[WEIGHT_PAD-1];
  end

  // recursions
  logic signed [DIFF_W-1:0] y_red;
  logic signed [DIFF_W-1:0] y_blue;
  logic                     loop_first;

  assign loop_first = valid_q[STAGE_OPERANDS] & ~valid_q[STAGE_LOOP];

  rccb_smooth_loop u_loop_r (
    .clk      (gclk),
    .rst_n    (rst_n),
    .in_valid (valid_q[STAGE_OPERANDS]),
    .in_first (loop_first),
    .in_wx    (weighted_red_q),
    .in_wc    (weight_complement_q),
    .y        (y_red)
  );

  rccb_smooth_loop u_loop_b (
    .clk      (gclk),
    .rst_n    (rst_n),
    .in_valid (valid_q[STAGE_OPERANDS]),
    .in_first (loop_first),
    .in_wx    (weighted_blue_q),
    .in_wc    (weight_complement_q),
    .y        (y_blue)
  );

  // smoothed row j to CR[j mod 2], two columns a word
  logic                 sm_wr_en_q;
  logic [SRAM_AW-1:0]   sm_wr_addr_q;
  logic [SRAM_DW-1:0]   sm_wr_data_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sm_wr_en_q <= 1'b0;
    end else begin
      sm_wr_en_q <= valid_q[STAGE_LOOP] & loop_column_q[0];
    end
  end

  always_ff @(posedge gclk) begin
    sm_wr_addr_q <= loop_column_q[COLUMN_W-1:1];
    sm_wr_data_q <= {y_blue, y_red, sm_wr_data_q[SRAM_DW-1:SRAM_DW/2]};
  end

  assign sm_wr_en = sm_wr_en_q;
  assign sm_wr_sel = row_odd_q;
  assign sm_wr_addr = sm_wr_addr_q;
  assign sm_wr_data = sm_wr_data_q;

  assign busy = (|valid_q) | cr2_req_en_q | sm_wr_en_q;

  // interface timing, checked out of reset
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge gclk) disable iff (!rst_n) !(cr2_read && cr2_write));
  assert property (@(posedge gclk) disable iff (!rst_n)
                   (col_valid && line_run && !valid_q[STAGE_LOWRES]) |-> (tm_cyc == 11'(T_COL)));
  /* verilator lint_on SYNCASYNCNET */

endmodule
