module rccb_guide_stats
  import rccb_pkg::*;
(
  input  logic                      clk,
  input  logic                      row_first,
  input  logic                      row_last,
  input  logic                      mirror_right,
  input  logic [GUIDE_W-1:0]        guide_prev,
  input  logic [GUIDE_W-1:0]        guide,
  input  logic [GUIDE_W-1:0]        guide_next,
  output logic [GUIDE_W-1:0]        row_left,
  output logic [GUIDE_W-1:0]        row_center,
  output logic [ACT_W-1:0]          activity
);

  localparam int UP = 0;
  localparam int MID = 1;
  localparam int DOWN = 2;

  logic [2:0][GUIDE_W-1:0] column_new;
  logic [2:0][GUIDE_W-1:0] center_q;
  logic [2:0][GUIDE_W-1:0] left_q;
  logic [2:0][GUIDE_W-1:0] right;
  logic [7:0][GUIDE_W-1:0] neighbour;
  logic [7:0][GUIDE_W-1:0] magnitude_q;
  logic [7:0]              negative_q;
  logic [ACT_W-1:0]        activity_sum;

  // low-resolution row edges
  assign column_new[UP] = row_first ? guide_next : guide_prev;
  assign column_new[MID] = guide;
  assign column_new[DOWN] = row_last ? guide_prev : guide_next;

  // 3x3 window, newest column on the right
  always_ff @(posedge clk) begin
    center_q <= column_new;
    left_q <= center_q;
  end

  // column W/2 mirrors to W/2-2; column 0 always takes weight 2^F, so its
  // activity is never used and column -1 needs no mirror
  for (genvar row = 0; row < 3; row++) begin : g_mirror
    assign right[row] = mirror_right ? left_q[row] : column_new[row];
  end

  assign neighbour[0] = left_q[UP];
  assign neighbour[1] = center_q[UP];
  assign neighbour[2] = right[UP];
  assign neighbour[3] = left_q[MID];
  assign neighbour[4] = right[MID];
  assign neighbour[5] = left_q[DOWN];
  assign neighbour[6] = center_q[DOWN];
  assign neighbour[7] = right[DOWN];

  // |d| is stored as d xor sign, and the signs are added back in the sum
  for (genvar index = 0; index < 8; index++) begin : g_difference
    logic [GUIDE_W:0] difference;
    assign difference = {1'b0, neighbour[index]} - {1'b0, center_q[MID]};
    always_ff @(posedge clk) begin
      magnitude_q[index] <= difference[GUIDE_W-1:0] ^ {GUIDE_W{difference[GUIDE_W]}};
      negative_q[index] <= difference[GUIDE_W];
    end
  end

  always_comb begin
    activity_sum = '0;
    for (int index = 0; index < 8; index++) begin
      activity_sum = activity_sum + ACT_W'(magnitude_q[index]) + ACT_W'(negative_q[index]);
    end
  end

  always_ff @(posedge clk) begin
    activity <= activity_sum;
  end

  assign row_left = left_q[MID];
  assign row_center = center_q[MID];

endmodule
