module rccb_lowres
  import rccb_pkg::*;
(
  input  logic                          clk,
  // quad j+1 gives only its guide, so its red and blue pixels stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][PIX_W-1:0]         col_pix0,
  input  logic [3:0][PIX_W-1:0]         col_pix1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [DIFF_W-1:0]      x_red,
  output logic signed [DIFF_W-1:0]      x_blue,
  output logic        [GUIDE_W-1:0]     guide,
  output logic        [GUIDE_W-1:0]     guide_next
);

  // quad j from rows t-3 and t-2, quad j+1 from rows t-1 and t
  logic [DIFF_W-1:0] red;
  logic [DIFF_W-1:0] clear1;
  logic [DIFF_W-1:0] clear2;
  logic [DIFF_W-1:0] blue;

  assign red = DIFF_W'(col_pix0[0]);
  assign clear1 = DIFF_W'(col_pix1[0]);
  assign clear2 = DIFF_W'(col_pix0[1]);
  assign blue = DIFF_W'(col_pix1[1]);

  always_ff @(posedge clk) begin
    x_red <= (red << 1) - clear1 - clear2;
    x_blue <= (blue << 1) - clear1 - clear2;
    guide <= GUIDE_W'(clear1 + clear2);
    guide_next <= GUIDE_W'(col_pix1[2]) + GUIDE_W'(col_pix0[3]);
  end

endmodule
