`timescale 1ns/1ps

module rccb_smooth_loop_tb;
  import rccb_pkg::*;

  localparam int F = WEIGHT_F;
  localparam int FULL = 1 << F;
  localparam int X_MAX = (1 << (DIFF_W - 1)) - 1;
  localparam int X_MIN = -(1 << (DIFF_W - 1));
  localparam int MIN_SAMPLES = 200000;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           in_valid = 1'b0;
  logic                           in_first = 1'b0;
  logic signed [DIFF_W-1:0]       in_x = '0;
  logic        [F:0]              in_w = '0;
  logic signed [DIFF_W+F:0]       in_wx;
  logic        [F:0]              in_wc;
  logic signed [DIFF_W-1:0]       y_dut;
  logic signed [DIFF_W-1:0]       y_ref;

  int unsigned samples = 0;
  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned half_cases = 0;
  int unsigned extreme_cases = 0;

  always #5 clk = ~clk;

  // pre-loop operands as the smoother forms them
  assign in_wx = (DIFF_W + F + 1)'($signed({1'b0, in_w}) * in_x);
  assign in_wc = (F + 1)'(FULL - int'(in_w));

  rccb_smooth_loop dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_wx    (in_wx),
    .in_wc    (in_wc),
    .y        (y_dut)
  );

  rccb_smooth_loop_ref reference (
    .clk      (clk),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_x     (in_x),
    .in_w     (in_w),
    .y        (y_ref)
  );

  function automatic void fail(string what);
    failed++;
    if (failed <= 10) begin
      $display("FAIL sample %0d: %s", samples, what);
    end
  endfunction

  // one cycle; a valid sample is checked after the clock edge
  task automatic drive(input bit valid, input bit first, input int x, input int w);
    int previous;
    int low;
    int high;
    longint unsaturated;
    previous = int'(y_ref);
    in_valid = valid;
    in_first = first;
    in_x = DIFF_W'(x);
    in_w = (F + 1)'(w);
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    if (!valid) begin
      if (y_dut !== y_ref || int'(y_ref) != previous) begin
        fail($sformatf("hold: dut %0d ref %0d before %0d", y_dut, y_ref, previous));
      end else begin
        passed++;
      end
      return;
    end
    samples++;
    if (y_dut !== y_ref) begin
      fail($sformatf("x %0d w %0d y[k-1] %0d first %0d: dut %0d ref %0d", x, w, previous, first, y_dut, y_ref));
      return;
    end
    if (first || w == FULL) begin
      if (int'(y_dut) != x) begin
        fail($sformatf("weight 2^F: x %0d y %0d", x, y_dut));
        return;
      end
    end else begin
      low = (previous < x) ? previous : x;
      high = (previous < x) ? x : previous;
      unsaturated = longint'(previous) + ((longint'(w) * (longint'(x) - longint'(previous)) + (64'sd1 <<< (F - 1))) >>> F);
      if (unsaturated != longint'(y_dut) || int'(y_dut) < low || int'(y_dut) > high) begin
        fail($sformatf("out of [%0d, %0d]: x %0d w %0d y %0d", low, high, x, w, y_dut));
        return;
      end
    end
    passed++;
  endtask

  function automatic int random_x(int mode, int level);
    case (mode)
      0: return $urandom_range(X_MAX - X_MIN) + X_MIN;
      1: return level + int'($urandom_range(64)) - 32;
      2: return ($urandom_range(1) != 0) ? X_MAX : X_MIN;
      default: return int'($urandom_range(2048)) - 1024;
    endcase
  endfunction

  function automatic int random_w();
    case ($urandom_range(9))
      0: return 0;
      1: return FULL;
      2: return FULL - 1;
      3: return 1;
      4: return 1 << $urandom_range(F - 1);
      default: return $urandom_range(FULL);
    endcase
  endfunction

  function automatic int clip_x(int x);
    return (x > X_MAX) ? X_MAX : ((x < X_MIN) ? X_MIN : x);
  endfunction

  // a sample whose step w (x - y) is an odd multiple of 2^(F-1), below y when negative
  task automatic exact_half(input bit negative);
    int previous;
    int shift;
    int odd_weight;
    int odd_step;
    int w;
    int distance;
    previous = int'(y_ref);
    shift = $urandom_range(F - 1);
    odd_weight = 2 * int'($urandom_range((FULL >> (F - 1 - shift)) / 2 - 1)) + 1;
    w = odd_weight << (F - 1 - shift);
    odd_step = 2 * int'($urandom_range(200)) + 1;
    distance = odd_step << shift;
    if (negative && previous - distance >= X_MIN) begin
      drive(1'b1, 1'b0, previous - distance, w);
      half_cases++;
    end else if (!negative && previous + distance <= X_MAX) begin
      drive(1'b1, 1'b0, previous + distance, w);
      half_cases++;
    end else begin
      drive(1'b1, 1'b0, random_x(3, 0), random_w());
    end
  endtask

  initial begin
    int level;
    int mode;
    int length;

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // the worked case: y = 5, x = 4, w = 2^(F-1) stays at 5
    drive(1'b1, 1'b1, 5, FULL);
    drive(1'b1, 1'b0, 4, FULL / 2);
    if (y_ref != 5 || y_dut != 5) begin
      fail($sformatf("negative half: dut %0d ref %0d", y_dut, y_ref));
    end

    // rows of random samples, with gaps in the valid stream
    for (int row = 0; row < 500; row++) begin
      mode = $urandom_range(3);
      level = random_x(0, 0);
      length = $urandom_range(600, 1);
      drive(1'b1, 1'b1, clip_x(random_x(mode, level)), FULL);
      for (int k = 1; k < length; k++) begin
        if ($urandom_range(31) == 0) begin
          drive(1'b0, 1'b0, random_x(0, 0), random_w());
        end
        drive(1'b1, 1'b0, clip_x(random_x(mode, level)), random_w());
      end
    end

    // exact halves, both signs, from random starting points
    for (int row = 0; row < 400; row++) begin
      drive(1'b1, 1'b1, random_x(row % 4, 0), FULL);
      for (int k = 0; k < 100; k++) begin
        exact_half(k % 4 != 3);
      end
    end

    // weights at the ends of their range
    for (int row = 0; row < 100; row++) begin
      drive(1'b1, 1'b1, random_x(0, 0), FULL);
      for (int k = 0; k < 100; k++) begin
        drive(1'b1, 1'b0, random_x(row % 4, 0), (row % 2 == 0) ? 0 : FULL);
      end
    end

    // full-scale steps in both directions
    for (int row = 0; row < 200; row++) begin
      drive(1'b1, 1'b1, (row % 2 == 0) ? X_MAX : X_MIN, FULL);
      for (int k = 0; k < 150; k++) begin
        drive(1'b1, 1'b0, random_x(2, 0), random_w());
        extreme_cases++;
      end
    end

    $display("loop samples %0d, exact halves %0d, full-scale steps %0d", samples, half_cases, extreme_cases);
    if (samples < MIN_SAMPLES) begin
      fail($sformatf("only %0d samples", samples));
    end
    if (half_cases < 20000) begin
      fail($sformatf("only %0d exact halves", half_cases));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "loop bench failed");
    end
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
