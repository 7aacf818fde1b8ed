// The gated recombination with release 1.4's ports. Its out_valid input is
// made here as the line timer makes it, out_enable a cycle later and
// cleared by the same reset, and test_mode is held low.
module rccb_recombine_delayed_valid (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [13:0]        cfg_knee,
  input  logic               cfg_load,
  input  logic               tm_line_start,
  input  logic [10:0]        tm_cyc,
  input  logic [10:0]        tm_pairs,
  input  logic               delta_valid,
  input  logic signed [14:0] delta_r,
  input  logic signed [14:0] delta_g,
  input  logic signed [14:0] delta_b,
  input  logic               dclear_valid,
  input  logic [13:0]        dclear0,
  input  logic [13:0]        dclear1,
  input  logic               out_enable,
  output logic [11:0]        out_r0, out_g0, out_b0,
  output logic [11:0]        out_r1, out_g1, out_b1
);

  logic out_valid_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= out_enable;

  rccb_recombine u_recombine (
    .test_mode (1'b0),
    .out_valid (out_valid_q),
    .*
  );

endmodule
