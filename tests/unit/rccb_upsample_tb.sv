`timescale 1ns / 1ps

module rccb_upsample_tb;
  import rccb_pkg::*;

  localparam int MAX_PAIRS = MAX_WIDTH / 2;
  localparam int MAX_ROWS = 16;
  localparam int WATCHDOG_CYCLES = 200_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // upsampler under test
  logic        tm_line_start = 1'b0;
  logic [10:0] tm_cyc = '1;
  logic [11:0] tm_line = '0;
  logic        tm_active = 1'b0;
  logic        tm_flush = 1'b0;
  logic [11:0] tm_height = '0;
  logic [9:0]  tm_pairs = '0;
  logic [11:0] cfg_m_r0 = '0, cfg_m_r1 = '0, cfg_m_g0 = '0, cfg_m_g1 = '0, cfg_m_b0 = '0, cfg_m_b1 = '0;
  logic        sm_wr_en = 1'b0;
  logic        sm_wr_sel = 1'b0;
  logic [8:0]  sm_wr_addr = '0;
  logic [63:0] sm_wr_data = '0;
  logic [1:0]       cr_req_en;
  logic [1:0]       cr_req_we;
  logic [1:0][8:0]  cr_req_addr;
  logic [1:0][63:0] cr_req_wdata;
  logic [1:0][63:0] cr_rdata;
  logic               delta_valid;
  logic signed [14:0] delta_r;
  logic signed [14:0] delta_g;
  logic signed [14:0] delta_b;

  rccb_upsample dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tm_line_start (tm_line_start),
    .tm_cyc        (tm_cyc),
    .tm_line       (tm_line),
    .tm_active     (tm_active),
    .tm_flush      (tm_flush),
    .tm_height     (tm_height),
    .tm_pairs      (tm_pairs),
    .cfg_m_r0      (cfg_m_r0),
    .cfg_m_r1      (cfg_m_r1),
    .cfg_m_g0      (cfg_m_g0),
    .cfg_m_g1      (cfg_m_g1),
    .cfg_m_b0      (cfg_m_b0),
    .cfg_m_b1      (cfg_m_b1),
    .sm_wr_en      (sm_wr_en),
    .sm_wr_sel     (sm_wr_sel),
    .sm_wr_addr    (sm_wr_addr),
    .sm_wr_data    (sm_wr_data),
    .cr_req_en     (cr_req_en),
    .cr_req_we     (cr_req_we),
    .cr_req_addr   (cr_req_addr),
    .cr_req_wdata  (cr_req_wdata),
    .cr_rdata      (cr_rdata),
    .delta_valid   (delta_valid),
    .delta_r       (delta_r),
    .delta_g       (delta_g),
    .delta_b       (delta_b)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int line_serial = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // CR0 and CR1: a request in m is accessed in m+1 and its read data is held
  // from m+3 until the next read's data arrives
  logic [63:0]      memory [2][512];
  int               read_line [2][512];
  logic [1:0]       request_en_q = '0;
  logic [1:0]       request_we_q = '0;
  logic [1:0][8:0]  request_addr_q;
  logic [1:0][63:0] request_wdata_q;
  logic [1:0]       read_done_q = '0;
  logic [1:0][63:0] memory_out_q;

  initial
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 512; a++) begin
        memory[b][a] = {$urandom, $urandom};
        read_line[b][a] = -1;
      end

  always @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      if (read_done_q[b])
        cr_rdata[b] <= memory_out_q[b];
      read_done_q[b] <= request_en_q[b] && !request_we_q[b];
      if (request_en_q[b] && request_we_q[b]) begin
        check(read_line[b][request_addr_q[b]] == line_serial,
              $sformatf("CR%0d word %0d written before its read in this line", b, request_addr_q[b]));
        memory[b][request_addr_q[b]] <= request_wdata_q[b];
      end
      if (request_en_q[b] && !request_we_q[b]) begin
        memory_out_q[b] <= memory[b][request_addr_q[b]];
        read_line[b][request_addr_q[b]] = line_serial;
      end
      request_en_q[b] <= cr_req_en[b];
      request_we_q[b] <= cr_req_we[b];
      request_addr_q[b] <= cr_req_addr[b];
      request_wdata_q[b] <= cr_req_wdata[b];
    end

  // frame contents
  int pairs;
  int height;
  int smooth_r [MAX_ROWS][MAX_PAIRS];
  int smooth_b [MAX_ROWS][MAX_PAIRS];
  int coefficient [3][2];

  function automatic int random_smooth();
    case ($urandom_range(7))
      0: return -32768;
      1: return 32767;
      2: return int'($urandom_range(15)) - 8;
      default: return int'($urandom_range(65535)) - 32768;
    endcase
  endfunction

  function automatic int random_coefficient();
    case ($urandom_range(6))
      0: return -2048;
      1: return 2047;
      2: return 1024;
      3: return -256;
      4: return 0;
      default: return int'($urandom_range(4095)) - 2048;
    endcase
  endfunction

  // reference formulas
  function automatic int blend(input int near, input int far);
    return (3 * near + far + 2) >>> 2;
  endfunction

  function automatic int delta_of(input int y, input int k, input int c);
    int j;
    int far;
    int blend_r;
    int blend_b;
    longint sum;
    j = y / 2;
    if (y % 2 == 0)
      far = j == 0 ? 0 : j - 1;
    else
      far = j == height / 2 - 1 ? j : j + 1;
    blend_r = blend(smooth_r[j][k], smooth_r[far][k]);
    blend_b = blend(smooth_b[j][k], smooth_b[far][k]);
    sum = (longint'(coefficient[c][0]) * longint'(blend_r) + longint'(coefficient[c][1]) * longint'(blend_b) + 1024) >>> 11;
    if (sum > 16383)
      return 16383;
    if (sum < -16384)
      return -16384;
    return int'(sum);
  endfunction

  function automatic logic [31:0] column_bits(input int j, input int k);
    return {16'(smooth_b[j][k]), 16'(smooth_r[j][k])};
  endfunction

  // the smoother's write of word a on line 2j+3, requested at 2a + T_SMOOTH_WRITE
  task automatic drive_smoother(input int t, input int m);
    int j;
    int a;
    j = (t - 3) / 2;
    a = (m - T_SMOOTH_WRITE) / 2;
    if (t % 2 == 1 && t >= 3 && j < height / 2 && m % 2 == 0 && m >= T_SMOOTH_WRITE && a < pairs / 2) begin
      sm_wr_en = 1'b1;
      sm_wr_sel = 1'(j % 2);
      sm_wr_addr = 9'(a);
      sm_wr_data = {column_bits(j, 2 * a + 1), column_bits(j, 2 * a)};
    end else begin
      sm_wr_en = 1'b0;
      sm_wr_sel = 1'($urandom);
      sm_wr_addr = 9'($urandom);
      sm_wr_data = {$urandom, $urandom};
    end
  endtask

  // request ports: writes pass in the same cycle, reads only in odd cycles
  task automatic check_requests(input int m);
    for (int b = 0; b < 2; b++) begin
      if (sm_wr_en && sm_wr_sel == 1'(b))
        check(cr_req_en[b] && cr_req_we[b] && cr_req_addr[b] == sm_wr_addr && cr_req_wdata[b] == sm_wr_data,
              $sformatf("write to CR%0d not passed on", b));
      else if (m % 2 == 0)
        check(!cr_req_en[b], $sformatf("CR%0d request in an even cycle", b));
      else
        check(!cr_req_we[b], $sformatf("CR%0d write in an odd cycle", b));
    end
  endtask

  // outputs of this cycle: column k of output row t-5 at k + T_DELTA
  task automatic check_outputs(input int t, input int m, input bit active);
    int k;
    bit want_valid;
    k = m - T_DELTA;
    want_valid = active && t >= 5 && k >= 0 && k < pairs;
    check(delta_valid == want_valid, $sformatf("line %0d cycle %0d: delta_valid %0d", t, m, delta_valid));
    if (want_valid && delta_valid) begin
      int want_r;
      int want_g;
      int want_b;
      want_r = delta_of(t - 5, k, 0);
      want_g = delta_of(t - 5, k, 1);
      want_b = delta_of(t - 5, k, 2);
      check(int'(delta_r) == want_r && int'(delta_g) == want_g && int'(delta_b) == want_b,
            $sformatf("row %0d column %0d: delta %0d %0d %0d, expected %0d %0d %0d",
                      t - 5, k, delta_r, delta_g, delta_b, want_r, want_g, want_b));
    end
  endtask

  task automatic run_frame(input int frame_pairs, input int frame_height);
    pairs = frame_pairs;
    height = frame_height;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 2; i++)
        coefficient[c][i] = random_coefficient();
    for (int j = 0; j < MAX_ROWS; j++)
      for (int k = 0; k < MAX_PAIRS; k++) begin
        smooth_r[j][k] = random_smooth();
        smooth_b[j][k] = random_smooth();
      end

    // coefficients change between frames only
    @(negedge clk);
    cycle++;
    {cfg_m_r1, cfg_m_r0} = {12'(coefficient[0][1]), 12'(coefficient[0][0])};
    {cfg_m_g1, cfg_m_g0} = {12'(coefficient[1][1]), 12'(coefficient[1][0])};
    {cfg_m_b1, cfg_m_b0} = {12'(coefficient[2][1]), 12'(coefficient[2][0])};

    for (int t = 0; t < height + FLUSH_LINES; t++) begin
      int period;
      period = pairs + MIN_HBLANK + int'($urandom_range(6));
      for (int m = 0; m < period; m++) begin
        @(negedge clk);
        cycle++;
        check_outputs(t, m, 1'b1);
        if (m == 0)
          line_serial++;
        tm_line_start = m == 0;
        tm_cyc = 11'(m);
        tm_line = 12'(t);
        tm_active = 1'b1;
        tm_flush = t >= height;
        tm_height = t >= height ? 12'(height) : 12'($urandom);
        tm_pairs = 10'(pairs);
        drive_smoother(t, m);
        #1;
        check_requests(m);
      end

      // both memories are read at every word on every output line
      if (t >= 5)
        for (int b = 0; b < 2; b++)
          for (int a = 0; a < pairs / 2; a++)
            check(read_line[b][a] == line_serial, $sformatf("line %0d: CR%0d word %0d not read", t, b, a));
    end

    // idle until the next frame: no requests and no output
    tm_active = 1'b0;
    repeat (int'($urandom_range(40)) + 40) begin
      @(negedge clk);
      cycle++;
      check_outputs(0, 0, 1'b0);
      tm_line_start = 1'b0;
      tm_cyc = tm_cyc == 11'd2047 ? tm_cyc : tm_cyc + 11'd1;
      drive_smoother(0, 0);
      #1;
      check(cr_req_en == '0, "memory request between frames");
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_frame(32, 8);
    run_frame(34, 10);
    run_frame(50, 12);
    run_frame(32, 16);
    run_frame(MAX_PAIRS, 8);
    run_frame(40, 14);

    $display("rccb_upsample_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rccb_upsample_tb failed");
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "rccb_upsample_tb: watchdog expired");
  end

endmodule
