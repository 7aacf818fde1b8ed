module rccb_knee_slope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] cfg_knee,
  input  logic        cfg_load,
  output logic [20:0] slope
);

  // restoring division of 2^20 by 16383 - K, one quotient bit per cycle
  localparam logic [4:0] STEPS = 5'd21;

  logic [4:0]  steps_left;
  logic [13:0] remainder;
  logic [13:0] divisor;
  logic        first_step;
  logic [14:0] trial;
  logic [14:0] difference;
  logic        quotient_bit;

  assign divisor = ~cfg_knee;
  assign first_step = steps_left == STEPS;

  // the dividend has a single one, at the first quotient bit
  assign trial = first_step ? 15'd1 : {remainder, 1'b0};
  assign difference = trial - {1'b0, divisor};
  assign quotient_bit = ~difference[14];

  // a reset restarts the division too, so the slope follows the shadow
  // without waiting for the next load
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      steps_left <= STEPS;
    else if (cfg_load)
      steps_left <= STEPS;
    else if (steps_left != 5'd0)
      steps_left <= steps_left - 5'd1;

  always_ff @(posedge clk)
    if (steps_left != 5'd0) begin
      remainder <= quotient_bit ? difference[13:0] : trial[13:0];
      slope <= {slope[19:0], quotient_bit};
    end

  // the remainder stays below the divisor
  assert property (@(posedge clk) disable iff (!rst_n)
    (steps_left != 5'd0 && !first_step && !cfg_load) |-> remainder < divisor);

endmodule
