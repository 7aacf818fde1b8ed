module rccb_matrix
  import rccb_pkg::*;
(
  input  logic                      clk,
  input  logic signed [DIFF_W-1:0]  blend_r,
  input  logic signed [DIFF_W-1:0]  blend_b,
  input  logic [COEF_W-1:0]         m_r0,
  input  logic [COEF_W-1:0]         m_r1,
  input  logic [COEF_W-1:0]         m_g0,
  input  logic [COEF_W-1:0]         m_g1,
  input  logic [COEF_W-1:0]         m_b0,
  input  logic [COEF_W-1:0]         m_b1,
  output logic signed [DELTA_W-1:0] delta_r,
  output logic signed [DELTA_W-1:0] delta_g,
  output logic signed [DELTA_W-1:0] delta_b
);

  localparam int SUM_W = COEF_W + DIFF_W + 1;
  localparam int SHIFT = 11;
  localparam int ROUNDED_W = SUM_W - SHIFT;
  localparam logic signed [DELTA_W-1:0] DELTA_MAX = DELTA_W'((1 << (DELTA_W - 1)) - 1);
  localparam logic signed [DELTA_W-1:0] DELTA_MIN = ~DELTA_MAX;

  logic [2:0][1:0][COEF_W-1:0]    coefficient;
  logic [2:0][ROUNDED_W-1:0]      rounded_q;
  logic [2:0][DELTA_W-1:0]        delta;

  assign coefficient[0] = {m_r1, m_r0};
  assign coefficient[1] = {m_g1, m_g0};
  assign coefficient[2] = {m_b1, m_b0};

  for (genvar row = 0; row < 3; row++) begin : g_row
    logic signed [SUM_W-1:0] sum;

    // round, and remove the factor 2 of the differences
    assign sum = $signed(coefficient[row][0]) * blend_r + $signed(coefficient[row][1]) * blend_b
               + SUM_W'(1 << (SHIFT - 1));

    always_ff @(posedge clk)
      rounded_q[row] <= ROUNDED_W'(sum >>> SHIFT);

    always_comb
      if ($signed(rounded_q[row]) > ROUNDED_W'(DELTA_MAX))
        delta[row] = DELTA_MAX;
      else if ($signed(rounded_q[row]) < ROUNDED_W'(DELTA_MIN))
        delta[row] = DELTA_MIN;
      else
        delta[row] = DELTA_W'(rounded_q[row]);
  end

  always_ff @(posedge clk) begin
    delta_r <= delta[0];
    delta_g <= delta[1];
    delta_b <= delta[2];
  end

endmodule
