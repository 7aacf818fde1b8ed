module rccb_recombine
  import rccb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] cfg_knee,
  input  logic        cfg_load,
  // edge columns are found from delta_valid, and the output is gated by
  // out_enable, so the line timing and the clear valid are not needed here
  // verilator lint_off UNUSEDSIGNAL
  input  logic        tm_line_start,
  input  logic [10:0] tm_cyc,
  input  logic [9:0]  tm_pairs,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 delta_valid,
  input  logic signed [14:0]   delta_r,
  input  logic signed [14:0]   delta_g,
  input  logic signed [14:0]   delta_b,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        dclear_valid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [13:0] dclear0,
  input  logic [13:0] dclear1,
  input  logic        out_enable,
  output logic [11:0] out_r0, out_g0, out_b0,
  output logic [11:0] out_r1, out_g1, out_b1
);

  // register stages counted from the delta and clear inputs
  localparam int CENTER_TAP = T_OUT - 2 - T_DELTA;
  localparam int COLUMN_DELAY = CENTER_TAP + 1;
  localparam int CLEAR_DELAY = T_OUT - 1 - T_CLEAR_DELAYED;
  localparam int KNEE_TAP = CLEAR_DELAY - 1;
  localparam int SCALE_W = 9;
  localparam int SLOPE_PRODUCT_W = 20;
  localparam int SUM_W = PIX_W + 11;

  // knee slope, recomputed after each load
  logic [20:0] slope;

  rccb_knee_slope u_slope (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_knee (cfg_knee),
    .cfg_load (cfg_load),
    .slope    (slope)
  );

  // column delay line
  logic [COLUMN_DELAY:1][2:0][DELTA_W-1:0] column_q;
  logic [COLUMN_DELAY:1]                   column_valid_q;

  always_ff @(posedge clk) begin
    column_q[1] <= {delta_b, delta_g, delta_r};
    for (int i = 2; i <= COLUMN_DELAY; i++)
      column_q[i] <= column_q[i-1];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      column_valid_q <= '0;
    else
      column_valid_q <= {column_valid_q[COLUMN_DELAY-1:1], delta_valid};

  // horizontal blend, edge columns repeat
  logic [2:0][DELTA_W-1:0]       previous_column;
  logic [2:0][DELTA_W-1:0]       next_column;
  logic [1:0][2:0][DELTA_W-1:0]  blend_q;

  assign previous_column = column_valid_q[CENTER_TAP+1] ? column_q[CENTER_TAP+1] : column_q[CENTER_TAP];
  assign next_column = column_valid_q[CENTER_TAP-1] ? column_q[CENTER_TAP-1] : column_q[CENTER_TAP];

  function automatic logic [DELTA_W-1:0] blend(input logic signed [DELTA_W-1:0] center, input logic signed [DELTA_W-1:0] side);
    logic signed [DELTA_W+1:0] center_wide;
    logic signed [DELTA_W+1:0] side_wide;
    logic signed [DELTA_W+1:0] sum;
    center_wide = (DELTA_W+2)'(center);
    side_wide = (DELTA_W+2)'(side);
    sum = (center_wide <<< 1) + center_wide + side_wide + (DELTA_W+2)'(2);
    return DELTA_W'(sum >>> 2);
  endfunction

  always_ff @(posedge clk)
    for (int c = 0; c < 3; c++) begin
      blend_q[0][c] <= blend(column_q[CENTER_TAP][c], previous_column[c]);
      blend_q[1][c] <= blend(column_q[CENTER_TAP][c], next_column[c]);
    end

  // clear delay line
  logic [CLEAR_DELAY:1][1:0][PIX_W-1:0] clear_q;

  always_ff @(posedge clk) begin
    clear_q[1] <= {dclear1, dclear0};
    for (int i = 2; i <= CLEAR_DELAY; i++)
      clear_q[i] <= clear_q[i-1];
  end

  // knee scale s(C); above the knee (16383 - C) * S stays below 2^20, so the
  // product is built to 20 bits only and s never exceeds 256
  logic [1:0][PIX_W-1:0]           headroom;
  logic [1:0][SLOPE_PRODUCT_W-1:0] slope_product;
  logic [1:0][SCALE_W-1:0]         scale_q;

  always_comb
    for (int p = 0; p < 2; p++) begin
      headroom[p] = PIX_W'(FULL_SCALE) - clear_q[KNEE_TAP][p];
      slope_product[p] = SLOPE_PRODUCT_W'(headroom[p] * slope);
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (clear_q[KNEE_TAP][p] > cfg_knee)
        scale_q[p] <= SCALE_W'(({1'b0, slope_product[p]} + 21'd2048) >> 12);
      else
        scale_q[p] <= SCALE_W'(256);

  // C + ((E s + 128) >>> 8), then (val + 2) >>> 2, is taken in one sum as
  // (256 C + E s + 640) >>> 10
  logic [1:0][2:0][OUT_W-1:0] pixel;

  always_comb
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++) begin
        logic signed [SUM_W-1:0] sum;
        logic signed [SUM_W-11:0] value;
        sum = $signed(SUM_W'({clear_q[CLEAR_DELAY][p], 8'd0})) + $signed(blend_q[p][c]) * $signed({1'b0, scale_q[p]})
            + SUM_W'(640);
        value = (SUM_W-10)'(sum >>> 10);
        if (value < 0)
          pixel[p][c] = '0;
        else if (value > (SUM_W-10)'((1 << OUT_W) - 1))
          pixel[p][c] = '1;
        else
          pixel[p][c] = OUT_W'(value);
      end

  // output register, zero while the output is not valid; the reset keeps the
  // port at zero while out_valid is held low
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {out_b0, out_g0, out_r0} <= '0;
      {out_b1, out_g1, out_r1} <= '0;
    end else if (out_enable) begin
      {out_b0, out_g0, out_r0} <= pixel[0];
      {out_b1, out_g1, out_r1} <= pixel[1];
    end else begin
      {out_b0, out_g0, out_r0} <= '0;
      {out_b1, out_g1, out_r1} <= '0;
    end

endmodule
