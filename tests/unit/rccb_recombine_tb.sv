`timescale 1ns / 1ps

module rccb_recombine_tb;
  import rccb_pkg::*;

  localparam int MAX_PAIRS = MAX_WIDTH / 2;
  localparam int WATCHDOG_CYCLES = 2_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // recombination under test
  logic [13:0]        cfg_knee = 14'd12288;
  logic               cfg_load = 1'b0;
  logic               tm_line_start = 1'b0;
  logic [10:0]        tm_cyc = '1;
  logic [9:0]         tm_pairs = '0;
  logic               delta_valid = 1'b0;
  logic signed [14:0] delta_r = '0;
  logic signed [14:0] delta_g = '0;
  logic signed [14:0] delta_b = '0;
  logic               dclear_valid = 1'b0;
  logic [13:0]        dclear0 = '0;
  logic [13:0]        dclear1 = '0;
  logic               out_enable = 1'b0;
  logic [11:0]        out_r0, out_g0, out_b0;
  logic [11:0]        out_r1, out_g1, out_b1;

  rccb_recombine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_knee      (cfg_knee),
    .cfg_load      (cfg_load),
    .tm_line_start (tm_line_start),
    .tm_cyc        (tm_cyc),
    .tm_pairs      (tm_pairs),
    .delta_valid   (delta_valid),
    .delta_r       (delta_r),
    .delta_g       (delta_g),
    .delta_b       (delta_b),
    .dclear_valid  (dclear_valid),
    .dclear0       (dclear0),
    .dclear1       (dclear1),
    .out_enable    (out_enable),
    .out_r0        (out_r0),
    .out_g0        (out_g0),
    .out_b0        (out_b0),
    .out_r1        (out_r1),
    .out_g1        (out_g1),
    .out_b1        (out_b1)
  );

  // a second slope divider, swept over every knee
  logic [13:0] sweep_knee = '0;
  logic        sweep_load = 1'b0;
  logic [20:0] sweep_slope;
  logic        sweep_rst_n = 1'b0;

  rccb_knee_slope u_sweep (
    .clk      (clk),
    .rst_n    (sweep_rst_n),
    .cfg_knee (sweep_knee),
    .cfg_load (sweep_load),
    .slope    (sweep_slope)
  );

  int white_knees [4] = '{0, 12288, 16381, 16382};
  bit sweep_done = 1'b0;
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // reference formulas
  function automatic longint slope_of(input int knee);
    return (longint'(1) << 20) / (longint'(FULL_SCALE) - longint'(knee));
  endfunction

  function automatic longint scale_of(input int clear, input int knee);
    longint scaled;
    if (clear <= knee)
      return 256;
    scaled = ((longint'(FULL_SCALE) - longint'(clear)) * slope_of(knee) + 2048) >>> 12;
    return scaled < 256 ? scaled : 256;
  endfunction

  function automatic int pixel_of(input int clear, input int chroma, input int knee);
    longint value;
    longint result;
    value = longint'(clear) + ((longint'(chroma) * scale_of(clear, knee) + 128) >>> 8);
    result = (value + 2) >>> 2;
    if (result < 0)
      return 0;
    if (result > 4095)
      return 4095;
    return int'(result);
  endfunction

  // one line of stimulus
  int                line_pairs;
  int                line_period;
  bit                line_output;
  int                line_stop;
  int                line_knee;
  int                line_style;
  int                delta [MAX_PAIRS][3];
  int                clear [MAX_PAIRS][2];
  int                expected [MAX_PAIRS][2][3];

  function automatic int random_delta();
    case ($urandom_range(7))
      0: return -16384;
      1: return 16383;
      2: return $urandom_range(1) != 0 ? -1 : 0;
      default: return int'($urandom_range(32767)) - 16384;
    endcase
  endfunction

  function automatic int random_clear(input int knee);
    int value;
    case ($urandom_range(9))
      0, 1: return FULL_SCALE;
      2: return 0;
      3, 4: value = knee + int'($urandom_range(6)) - 3;
      5: value = FULL_SCALE - int'($urandom_range(4));
      default: value = int'($urandom_range(FULL_SCALE));
    endcase
    if (value < 0)
      return 0;
    if (value > FULL_SCALE)
      return FULL_SCALE;
    return value;
  endfunction

  task automatic make_line(input int pairs, input bit output_line, input int knee, input int style);
    line_pairs = pairs;
    line_period = pairs + MIN_HBLANK + int'($urandom_range(8));
    line_output = output_line;
    line_knee = knee;
    line_style = style;
    line_stop = (output_line && $urandom_range(5) == 0) ? int'($urandom_range(pairs - 1)) : pairs;
    for (int k = 0; k < MAX_PAIRS; k++) begin
      for (int c = 0; c < 3; c++)
        delta[k][c] = random_delta();
      for (int p = 0; p < 2; p++)
        clear[k][p] = style == 1 ? FULL_SCALE : random_clear(knee);
    end
    for (int k = 0; k < pairs; k++)
      for (int c = 0; c < 3; c++) begin
        int left;
        int right;
        int even_chroma;
        int odd_chroma;
        left = delta[k > 0 ? k - 1 : k][c];
        right = delta[k < pairs - 1 ? k + 1 : k][c];
        even_chroma = (3 * delta[k][c] + left + 2) >>> 2;
        odd_chroma = (3 * delta[k][c] + right + 2) >>> 2;
        expected[k][0][c] = pixel_of(clear[k][0], even_chroma, knee);
        expected[k][1][c] = pixel_of(clear[k][1], odd_chroma, knee);
      end
  endtask

  // outputs seen in this cycle, against the enable and pair of the cycle before
  bit previous_enable = 1'b0;
  int previous_pair = 0;

  task automatic check_outputs();
    logic [5:0][11:0] seen;
    logic [5:0][11:0] want;
    seen = {out_b1, out_g1, out_r1, out_b0, out_g0, out_r0};
    want = '0;
    if (previous_enable)
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 3; c++)
          want[3 * p + c] = 12'(expected[previous_pair][p][c]);
    check(seen == want, $sformatf("pair %0d enable %0d: out %h, expected %h",
                                  previous_pair, previous_enable, seen, want));
    if (previous_enable && clear[previous_pair][0] == FULL_SCALE)
      check({out_r0, out_g0, out_b0} == '1, "full-scale clear of pixel 0 is not white");
    if (previous_enable && clear[previous_pair][1] == FULL_SCALE)
      check({out_r1, out_g1, out_b1} == '1, "full-scale clear of pixel 1 is not white");
  endtask

  task automatic run_line();
    for (int m = 0; m < line_period; m++) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      tm_line_start = m == 0;
      tm_cyc = m < 2047 ? 11'(m) : 11'd2047;
      tm_pairs = 10'(line_pairs);
      begin
        int k;
        k = m - T_DELTA;
        delta_valid = line_output && k >= 0 && k < line_pairs;
        dclear_valid = delta_valid;
        if (k >= 0 && k < MAX_PAIRS) begin
          delta_r = 15'(delta[k][0]);
          delta_g = 15'(delta[k][1]);
          delta_b = 15'(delta[k][2]);
          dclear0 = 14'(clear[k][0]);
          dclear1 = 14'(clear[k][1]);
        end else begin
          {delta_r, delta_g, delta_b} = 45'({$urandom, $urandom});
          {dclear0, dclear1} = 28'($urandom);
        end
        k = m - (T_OUT - 1);
        out_enable = line_output && k >= 0 && k < line_stop;
        previous_enable = out_enable;
        previous_pair = k;
      end
      cfg_load = 1'b0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      tm_line_start = 1'b0;
      delta_valid = 1'b0;
      dclear_valid = 1'b0;
      out_enable = 1'b0;
      previous_enable = 1'b0;
      cfg_load = 1'b0;
    end
  endtask

  // the first line starts so that the knee stage of pair 0 falls exactly on
  // the fortieth cycle after the load
  localparam int LOAD_TO_LINE = 40 - (T_OUT - 2);

  task automatic load_knee(input int knee);
    @(negedge clk);
    cycle++;
    check_outputs();
    cfg_knee = 14'(knee);
    cfg_load = 1'b1;
    previous_enable = 1'b0;
    out_enable = 1'b0;
    idle(LOAD_TO_LINE - 1);
  endtask

  task automatic run_knee(input int knee, input int lines);
    int widths [5] = '{32, 34, 40, 100, MAX_PAIRS};
    load_knee(knee);
    for (int i = 0; i < lines; i++) begin
      make_line(widths[$urandom_range(4)], $urandom_range(4) != 0, knee, $urandom_range(5) == 0 ? 1 : 0);
      run_line();
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // the slope is computed after reset without a load
    idle(LOAD_TO_LINE + 1);
    make_line(32, 1'b1, 12288, 0);
    run_line();

    run_knee(12288, 6);
    run_knee(0, 6);
    run_knee(1, 6);
    run_knee(16382, 6);
    run_knee(16381, 4);
    run_knee(8191, 4);
    repeat (3)
      run_knee(int'($urandom_range(16382)), 4);

    // full-scale clears with strong chroma at the extreme knees
    foreach (white_knees[i]) begin
      load_knee(white_knees[i]);
      make_line(32, 1'b1, white_knees[i], 1);
      run_line();
    end

    // a reset between lines clears the outputs and recomputes the slope
    cfg_knee = 14'd4000;
    @(negedge clk);
    rst_n = 1'b0;
    previous_enable = 1'b0;
    out_enable = 1'b0;
    cycle++;
    #1;
    check({out_r0, out_g0, out_b0, out_r1, out_g1, out_b1} == '0, "outputs not cleared by reset");
    @(negedge clk);
    rst_n = 1'b1;
    idle(LOAD_TO_LINE);
    make_line(40, 1'b1, 4000, 0);
    run_line();
    idle(8);

    wait (sweep_done);
    $display("rccb_recombine_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rccb_recombine_tb failed");
    $finish;
  end

  // every knee: the slope is exact 40 cycles after its load
  initial begin
    repeat (3) @(negedge clk);
    sweep_rst_n = 1'b1;
    for (int knee = 0; knee <= 16382; knee++) begin
      @(negedge clk);
      sweep_knee = 14'(knee);
      sweep_load = 1'b1;
      @(negedge clk);
      sweep_load = 1'b0;
      repeat (39) @(negedge clk);
      check(longint'(sweep_slope) == slope_of(knee),
            $sformatf("knee %0d: slope %0d, expected %0d", knee, sweep_slope, slope_of(knee)));
    end
    sweep_done = 1'b1;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "rccb_recombine_tb: watchdog expired");
  end

endmodule
