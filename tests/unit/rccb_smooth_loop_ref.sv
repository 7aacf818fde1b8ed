module rccb_smooth_loop_ref
  import rccb_pkg::*;
(
  input  logic                        clk,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic signed [DIFF_W-1:0]    in_x,
  input  logic        [WEIGHT_F:0]    in_w,
  output logic signed [DIFF_W-1:0]    y
);

  localparam longint Y_MAX = (64'sd1 <<< (DIFF_W - 1)) - 1;
  localparam longint Y_MIN = -(64'sd1 <<< (DIFF_W - 1));

  // original form: subtract, weight, round, add, saturate
  function automatic logic signed [DIFF_W-1:0] step(longint previous, longint x, longint w);
    longint change;
    longint next;
    change = (w * (x - previous) + (64'sd1 <<< (WEIGHT_F - 1))) >>> WEIGHT_F;
    next = previous + change;
    if (next > Y_MAX) begin
      next = Y_MAX;
    end
    if (next < Y_MIN) begin
      next = Y_MIN;
    end
    return DIFF_W'(next);
  endfunction

  always_ff @(posedge clk) begin
    if (in_valid) begin
      y <= in_first ? in_x : step(longint'(y), longint'(in_x), longint'(in_w));
    end
  end

endmodule
