module rccb_smooth_loop
  import rccb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              in_valid,
  input  logic                              in_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [DIFF_W+WEIGHT_F:0]   in_wx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        [WEIGHT_F:0]          in_wc,
  output logic signed [DIFF_W-1:0]          y
);

  // The sum is formed modulo 2^SUM_W. Its bits [SUM_W-1:F] always hold the
  // true result because the new sample lies between the old one and x, so the
  // top bit of in_wx and all sign extension above SUM_W can be dropped.
  localparam int SUM_W = DIFF_W + WEIGHT_F;
  localparam int ROWS = WEIGHT_F + 2;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (rows_after(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth();

  logic signed [DIFF_W-1:0] y_q;
  logic        [SUM_W-1:0]  y_wide;
  // the fraction bits of the sum only pass their carry on
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [SUM_W-1:0]  sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign y_wide = SUM_W'(y_q);

  // partial products of (2^F - w) * y, w * x and the rounding constant
  for (genvar level = 0; level <= DEPTH; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [SUM_W-1:0] row [COUNT];

    if (level == 0) begin : g_leaves
      for (genvar bit_index = 0; bit_index < WEIGHT_F; bit_index++) begin : g_product
        assign row[bit_index] = {SUM_W{in_wc[bit_index]}} & (y_wide << bit_index);
      end
      // (2^F - w) = 2^F has no other bit set, and its row is empty below
      // bit F, where the rounding constant goes
      assign row[WEIGHT_F] = ({SUM_W{in_wc[WEIGHT_F]}} & (y_wide << WEIGHT_F))
                           | SUM_W'(1 << (WEIGHT_F - 1));
      assign row[WEIGHT_F+1] = in_wx[SUM_W-1:0];
    end else begin : g_compress
      localparam int BELOW = rows_after(level - 1);
      localparam int GROUPS = BELOW / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [SUM_W-1:0] a;
        logic [SUM_W-1:0] b;
        logic [SUM_W-1:0] c;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < BELOW % 3; rest++) begin : g_pass
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // one carry-propagate adder closes the loop
  assign sum = g_level[DEPTH].row[0] + g_level[DEPTH].row[1];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      y_q <= sum[SUM_W-1:WEIGHT_F];
    end
  end

  assign y = y_q;

  // a row starts with weight 2^F, which clears every product of the old y
  assert property (@(posedge clk) disable iff (!rst_n) (in_valid && in_first) |-> (in_wc == '0));

endmodule
