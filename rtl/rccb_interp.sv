module rccb_interp
  import rccb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] cfg_ni,
  input  logic        win_valid,
  input  logic [4:0][5:0][13:0] win,
  input  logic        win_odd_row,
  output logic        clear_valid,
  output logic [13:0] clear0,
  output logic [13:0] clear1
);

  localparam int F = WEIGHT_F;
  localparam int P = PIX_W;
  localparam int D_W = P + 2;
  localparam int STAGES = 9;
  localparam int PAD = T_CLEAR - T_WIN - STAGES;

  // valid and row parity along the pipeline
  logic [T_CLEAR-T_WIN:1] valid_q;
  logic [STAGES-1:1]      odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[T_CLEAR-T_WIN-1:1], win_valid};
    end
  end

  always_ff @(posedge clk) begin
    odd_q <= {odd_q[STAGES-2:1], win_odd_row};
  end

  // stage 1: neighbours of the red or blue site, sums and differences
  logic [P-1:0] center;
  logic [P-1:0] left2;
  logic [P-1:0] left1;
  logic [P-1:0] right1;
  logic [P-1:0] right2;
  logic [P-1:0] up2;
  logic [P-1:0] up1;
  logic [P-1:0] down1;
  logic [P-1:0] down2;
  logic [P-1:0] passed;

  always_comb begin
    if (win_odd_row) begin
      center = win[2][3];
      left2  = win[2][1];
      left1  = win[2][2];
      right1 = win[2][4];
      right2 = win[2][5];
      up2    = win[0][3];
      up1    = win[1][3];
      down1  = win[3][3];
      down2  = win[4][3];
      passed = win[2][2];
    end else begin
      center = win[2][2];
      left2  = win[2][0];
      left1  = win[2][1];
      right1 = win[2][3];
      right2 = win[2][4];
      up2    = win[0][2];
      up1    = win[1][2];
      down1  = win[3][2];
      down2  = win[4][2];
      passed = win[2][3];
    end
  end

  logic        [P:0]   sum_h_q;
  logic        [P:0]   sum_v_q;
  logic signed [P:0]   step_h_q;
  logic signed [P:0]   step_v_q;
  logic signed [P+1:0] curve_h_q;
  logic signed [P+1:0] curve_v_q;
  logic        [P-1:0] pass_q [STAGES-1:1];

  always_ff @(posedge clk) begin
    sum_h_q   <= (P+1)'(left1) + (P+1)'(right1);
    sum_v_q   <= (P+1)'(up1) + (P+1)'(down1);
    step_h_q  <= $signed({1'b0, left1}) - $signed({1'b0, right1});
    step_v_q  <= $signed({1'b0, up1}) - $signed({1'b0, down1});
    curve_h_q <= $signed({1'b0, center, 1'b0}) - $signed({2'b0, left2}) - $signed({2'b0, right2});
    curve_v_q <= $signed({1'b0, center, 1'b0}) - $signed({2'b0, up2}) - $signed({2'b0, down2});
    pass_q[1] <= passed;
    for (int i = 2; i < STAGES; i++) begin
      pass_q[i] <= pass_q[i-1];
    end
  end

  // stage 2: magnitudes, estimate difference
  logic        [P-1:0] abs_step_h_q;
  logic        [P-1:0] abs_step_v_q;
  logic        [P-1:0] half_curve_h_q;
  logic        [P-1:0] half_curve_v_q;
  logic signed [P+1:0] estimate_diff_q [7:2];
  logic        [P:0]   sum_v_d_q [7:2];

  always_ff @(posedge clk) begin
    abs_step_h_q   <= P'(step_h_q[P] ? -step_h_q : step_h_q);
    abs_step_v_q   <= P'(step_v_q[P] ? -step_v_q : step_v_q);
    half_curve_h_q <= P'((curve_h_q[P+1] ? -curve_h_q : curve_h_q) >>> 1);
    half_curve_v_q <= P'((curve_v_q[P+1] ? -curve_v_q : curve_v_q) >>> 1);
    estimate_diff_q[2] <= $signed({1'b0, sum_h_q}) - $signed({1'b0, sum_v_q});
    sum_v_d_q[2]       <= sum_v_q;
    for (int i = 3; i <= 7; i++) begin
      estimate_diff_q[i] <= estimate_diff_q[i-1];
      sum_v_d_q[i]       <= sum_v_d_q[i-1];
    end
  end

  // stage 3: gradients above the noise floor
  logic signed [P+2:0] excess_h;
  logic signed [P+2:0] excess_v;
  logic        [P:0]   grad_h_q;
  logic        [P:0]   grad_v_q;

  assign excess_h = $signed({3'b0, abs_step_h_q}) + $signed({3'b0, half_curve_h_q}) - $signed({2'b0, cfg_ni});
  assign excess_v = $signed({3'b0, abs_step_v_q}) + $signed({3'b0, half_curve_v_q}) - $signed({2'b0, cfg_ni});

  always_ff @(posedge clk) begin
    grad_h_q <= excess_h[P+2] ? '0 : excess_h[P:0];
    grad_v_q <= excess_v[P+2] ? '0 : excess_v[P:0];
  end

  // stage 4: gradient sum
  logic [D_W-1:0] total_q;
  logic [P:0]     grad_v4_q;

  always_ff @(posedge clk) begin
    total_q   <= D_W'(grad_h_q) + D_W'(grad_v_q);
    grad_v4_q <= grad_v_q;
  end

  // stage 5: normalize the sum and the vertical gradient by the same shift
  logic [$clog2(D_W)-1:0] lead_zeros;
  logic [D_W-1:0]         total_norm;
  logic [D_W-1:0]         grad_v_norm;
  logic [F-1:0]           mant_q;
  logic [D_W-1:0]         grad_v5_q;
  logic                   flat_q [6:5];

  always_comb begin
    lead_zeros = '0;
    for (int i = 0; i < D_W; i++) begin
      if (total_q[i]) begin
        lead_zeros = $clog2(D_W)'(D_W - 1 - i);
      end
    end
  end

  assign total_norm  = total_q << lead_zeros;
  assign grad_v_norm = D_W'(grad_v4_q) << lead_zeros;

  // the leading one and the bits past F are not part of the mantissa
  /* verilator lint_off UNUSEDSIGNAL */
  logic [D_W-1:0] total_norm_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign total_norm_unused = total_norm;

  always_ff @(posedge clk) begin
    mant_q    <= total_norm[D_W-2 -: F];
    grad_v5_q <= grad_v_norm;
    flat_q[5] <= total_q == '0;
    flat_q[6] <= flat_q[5];
  end

  // stage 6: reciprocal of the leading F+1 bits
  logic [F+1:0]   recip;
  logic [D_W-1:0] grad_v6_q;

  rccb_recip #(
    .F (F)
  ) u_recip (
    .clk   (clk),
    .mant  (mant_q),
    .recip (recip)
  );

  always_ff @(posedge clk) begin
    grad_v6_q <= grad_v5_q;
  end

  // stage 7: horizontal weight
  // gV' <= d < (m+1) 2^(e-F) and r <= 2^(2F+1)/m keep (gV' r) >> (e+1) below 2^F + 1, so the limit
  // of wH to 2^F never acts and is left out (the assertion below holds it)
  logic [D_W+F+1:0] weight_product;
  logic [F:0]       weight_raw;
  logic [F:0]       weight_q;

  assign weight_product = D_W'(grad_v6_q) * (D_W+F+2)'(recip);
  assign weight_raw     = weight_product[D_W+F:D_W];

  // the product is below 2^(D_W+F+1), and its low bits are cut by the shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic [D_W+F+1:0] weight_product_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign weight_product_unused = weight_product;

  always_ff @(posedge clk) begin
    weight_q <= flat_q[6] ? (F+1)'(2 ** (F - 1)) : weight_raw;
  end

  // disable iff reads the asynchronous reset, which lint takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) valid_q[6] |-> weight_raw <= (F+1)'(2 ** F));
  /* verilator lint_on SYNCASYNCNET */

  // stage 8: blend, written as wH * (Ch - Cv) + 2^F * Cv
  logic signed [P+F+2:0] blend;
  logic        [P-1:0]   clear_q;

  assign blend = $signed({1'b0, weight_q}) * estimate_diff_q[7]
               + $signed((P+F+3)'({sum_v_d_q[7], {F{1'b0}}}))
               + $signed((P+F+3)'(2 ** F));

  // the blend lies in [0, 2^(P+F+1)), so the sign bit and the rounded-off bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [P+F+2:0] blend_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign blend_unused = blend;

  always_ff @(posedge clk) begin
    clear_q <= blend[P+F:F+1];
  end

  // stage 9: clear pair, then padding to the schedule
  logic [PAD:0][P-1:0] pad0_q;
  logic [PAD:0][P-1:0] pad1_q;

  always_ff @(posedge clk) begin
    pad0_q[0] <= odd_q[STAGES-1] ? pass_q[STAGES-1] : clear_q;
    pad1_q[0] <= odd_q[STAGES-1] ? clear_q : pass_q[STAGES-1];
    for (int i = 1; i <= PAD; i++) begin
      pad0_q[i] <= pad0_q[i-1];
      pad1_q[i] <= pad1_q[i-1];
    end
  end

  assign clear_valid = valid_q[T_CLEAR-T_WIN];
  assign clear0      = pad0_q[PAD];
  assign clear1      = pad1_q[PAD];

endmodule
