`timescale 1ns/1ps

module rccb_smoother_tb;
  import rccb_pkg::*;

  localparam int F = WEIGHT_F;
  localparam int MAX_W = MAX_WIDTH;
  localparam int MAX_H = 12;
  localparam int Y_MAX = (1 << (DIFF_W - 1)) - 1;
  localparam int Y_MIN = -(1 << (DIFF_W - 1));

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [15:0]           cfg_ns = 16'd256;
  logic                  tm_line_start = 1'b0;
  logic [10:0]           tm_cyc = '0;
  logic [11:0]           tm_line = '0;
  logic                  tm_active = 1'b0;
  logic                  tm_flush = 1'b0;
  logic [11:0]           tm_height = '0;
  logic [9:0]            tm_pairs = '0;
  logic                  col_valid = 1'b0;
  logic [3:0][13:0]      col_pix0 = '0;
  logic [3:0][13:0]      col_pix1 = '0;
  logic                  cr2_req_en;
  logic                  cr2_req_we;
  logic [8:0]            cr2_req_addr;
  logic [63:0]           cr2_req_wdata;
  logic [63:0]           cr2_rdata;
  logic                  sm_wr_en;
  logic                  sm_wr_sel;
  logic [8:0]            sm_wr_addr;
  logic [63:0]           sm_wr_data;

  always #5 clk = ~clk;

  rccb_smoother dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .cfg_ns        (cfg_ns),
    .tm_line_start (tm_line_start),
    .tm_cyc        (tm_cyc),
    .tm_line       (tm_line),
    .tm_active     (tm_active),
    .tm_flush      (tm_flush),
    .tm_height     (tm_height),
    .tm_pairs      (tm_pairs),
    .col_valid     (col_valid),
    .col_pix0      (col_pix0),
    .col_pix1      (col_pix1),
    .cr2_req_en    (cr2_req_en),
    .cr2_req_we    (cr2_req_we),
    .cr2_req_addr  (cr2_req_addr),
    .cr2_req_wdata (cr2_req_wdata),
    .cr2_rdata     (cr2_rdata),
    .sm_wr_en      (sm_wr_en),
    .sm_wr_sel     (sm_wr_sel),
    .sm_wr_addr    (sm_wr_addr),
    .sm_wr_data    (sm_wr_data)
  );

  // frame under test and its expected rows
  int     width;
  int     height;
  int     noise;
  int     image [MAX_H][MAX_W];
  int     x_red [MAX_H/2][MAX_W/2];
  int     x_blue [MAX_H/2][MAX_W/2];
  int     guide [MAX_H/2][MAX_W/2];
  logic [63:0] expected_word [MAX_H/2][MAX_W/4];
  logic [63:0] expected_guide [MAX_H/2][MAX_W/4];

  // bench state, changed just after each clock edge
  int     line = -1;
  int     line_cycle = 0;
  bit     in_frame = 1'b0;
  bit     check_data = 1'b1;

  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned row_words = 0;
  int unsigned guide_reads = 0;
  int unsigned guide_writes = 0;
  int unsigned gated_edges = 0;
  int unsigned frames = 0;
  int unsigned rows_checked = 0;
  bit     word_written [MAX_W/4];
  bit     guide_read [MAX_W/4];
  bit     guide_written [MAX_W/4];

  function automatic void fail(string what);
    failed++;
    if (failed <= 12) begin
      $display("FAIL frame %0d line %0d cycle %0d: %s", frames, line, line_cycle, what);
    end
  endfunction

  function automatic void pass();
    passed++;
  endfunction

  function automatic bit smoothing_line(int t);
    return in_frame && (t % 2 == 1) && t >= 3 && t <= height + 1;
  endfunction

  // ---------------------------------------------------------------- model
  function automatic int guide_edge(int row, int column);
    int r;
    int c;
    r = (row < 0) ? 1 : ((row >= height / 2) ? height / 2 - 2 : row);
    c = (column < 0) ? 1 : ((column >= width / 2) ? width / 2 - 2 : column);
    return guide[r][c];
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  task automatic build_expected();
    longint activity;
    longint weight;
    longint y_red;
    longint y_blue;
    longint y_red_prev;
    longint y_blue_prev;
    int     red;
    int     clear1;
    int     clear2;
    int     blue;
    for (int j = 0; j < height / 2; j++) begin
      for (int k = 0; k < width / 2; k++) begin
        red = image[2*j][2*k];
        clear1 = image[2*j][2*k+1];
        clear2 = image[2*j+1][2*k];
        blue = image[2*j+1][2*k+1];
        x_red[j][k] = 2 * red - (clear1 + clear2);
        x_blue[j][k] = 2 * blue - (clear1 + clear2);
        guide[j][k] = clear1 + clear2;
      end
    end
    for (int j = 0; j < height / 2; j++) begin
      y_red_prev = 0;
      y_blue_prev = 0;
      for (int k = 0; k < width / 2; k++) begin
        activity = 0;
        for (int dr = -1; dr <= 1; dr++) begin
          for (int dc = -1; dc <= 1; dc++) begin
            if (dr != 0 || dc != 0) begin
              activity += absolute(guide_edge(j + dr, k + dc) - guide[j][k]);
            end
          end
        end
        if (activity + noise == 0) begin
          weight = 1 << F;
        end else begin
          weight = (activity << F) / (activity + noise);
        end
        if (k == 0) begin
          y_red = x_red[j][k];
          y_blue = x_blue[j][k];
        end else begin
          y_red = y_red_prev + ((weight * (x_red[j][k] - y_red_prev) + (1 << (F - 1))) >>> F);
          y_blue = y_blue_prev + ((weight * (x_blue[j][k] - y_blue_prev) + (1 << (F - 1))) >>> F);
          y_red = (y_red > Y_MAX) ? Y_MAX : ((y_red < Y_MIN) ? Y_MIN : y_red);
          y_blue = (y_blue > Y_MAX) ? Y_MAX : ((y_blue < Y_MIN) ? Y_MIN : y_blue);
        end
        expected_word[j][k/2][32*(k%2) +: 32] = {y_blue[15:0], y_red[15:0]};
        expected_guide[j][k/2][32*(k%2) +: 32] = 32'(guide[j][k]);
        y_red_prev = y_red;
        y_blue_prev = y_blue;
      end
    end
  endtask

  function automatic int pixel(int pattern, int row, int column);
    case (pattern)
      0: return $urandom_range(16383);
      1: return 6000 + $urandom_range(15);
      2: return (((row / 3) + (column / 5)) % 2 == 0) ? 1000 + $urandom_range(40) : 12000 + $urandom_range(40);
      3: return ($urandom_range(1) != 0) ? 16383 : 0;
      4: return (row % 2 == 0 && column % 2 == 0) ? 16383 : ((row % 2 == 1 && column % 2 == 1) ? 16383 : 0);
      5: return (row % 2 == 0 && column % 2 == 0) ? 0 : ((row % 2 == 1 && column % 2 == 1) ? 0 : 16383);
      default: return (column * 97 + row * 31) % 16384;
    endcase
  endfunction

  // ---------------------------------------------------------------- timer and window
  task automatic drive_column(int t, int k);
    for (int r = 0; r < 4; r++) begin
      int row;
      row = t - 3 + r;
      if (row >= 0 && row < height) begin
        col_pix0[r] = 14'(image[row][2*k]);
        col_pix1[r] = 14'(image[row][2*k+1]);
      end else begin
        col_pix0[r] = 14'($urandom);
        col_pix1[r] = 14'($urandom);
      end
    end
  endtask

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #1;
      line_cycle++;
      tm_line_start = 1'b0;
      tm_active = 1'b0;
      tm_flush = 1'b0;
      tm_cyc = 11'($urandom);
      tm_line = 12'($urandom);
      tm_height = 12'($urandom);
      col_valid = 1'b0;
      col_pix0 = {4{14'($urandom)}};
      col_pix1 = {4{14'($urandom)}};
    end
  endtask

  // the previous line wrote, read and clocked exactly what it should have
  task automatic close_line(int period);
    if (line == -1) begin
      return;
    end
    if (smoothing_line(line) && check_data) begin
      if (row_words != width / 4 || guide_reads != width / 4 || guide_writes != width / 4) begin
        fail($sformatf("line totals: %0d row words, %0d guide reads, %0d guide writes of %0d",
                       row_words, guide_reads, guide_writes, width / 4));
      end else begin
        pass();
        rows_checked++;
      end
    end
    if (smoothing_line(line) && gated_edges != period) begin
      fail($sformatf("%0d clock edges in a smoothing line of %0d cycles", gated_edges, period));
    end else if (!smoothing_line(line) && gated_edges != 0) begin
      fail($sformatf("%0d clock edges in a line that smooths nothing", gated_edges));
    end else begin
      pass();
    end
  endtask

  task automatic start_line(int t, int period);
    close_line(period);
    line = t;
    line_cycle = 0;
    row_words = 0;
    guide_reads = 0;
    guide_writes = 0;
    gated_edges = 0;
    word_written = '{default: 1'b0};
    guide_read = '{default: 1'b0};
    guide_written = '{default: 1'b0};
  endtask

  // one frame; stop_line >= 0 drops the timer in the middle of that line,
  // with a pixel reset if reset_at_stop is set
  task automatic run_frame(int frame_width, int frame_height, int frame_noise, int pattern,
                           int stop_line, bit reset_at_stop);
    int period;
    width = frame_width;
    height = frame_height;
    noise = frame_noise;
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        image[row][column] = pixel(pattern, row, column);
      end
    end
    build_expected();
    period = width / 2 + MIN_HBLANK + $urandom_range(24);
    cfg_ns = 16'(noise);
    in_frame = 1'b1;
    check_data = 1'b1;

    for (int t = 0; t <= height + FLUSH_LINES - 1; t++) begin
      for (int m = 0; m < period; m++) begin
        @(posedge clk);
        #1;
        if (m == 0) begin
          start_line(t, period);
        end else begin
          line_cycle++;
        end
        if (t == stop_line && m == width / 4) begin
          check_data = 1'b0;
          in_frame = 1'b0;
          gated_edges = 0;
          if (reset_at_stop) begin
            rst_n = 1'b0;
            tm_active = 1'b0;
            col_valid = 1'b0;
            #1;
            if (cr2_req_en || sm_wr_en) begin
              fail("requests still made in reset");
            end else begin
              pass();
            end
            idle(3);
            rst_n = 1'b1;
          end
          idle(40);
          if (gated_edges > 30 || (reset_at_stop && gated_edges != 0)) begin
            fail($sformatf("clock still running after an abandoned line: %0d edges", gated_edges));
          end
          gated_edges = 0;
          idle(2 * period);
          if (gated_edges != 0) begin
            fail("clock running after the pipeline drained");
          end else begin
            pass();
          end
          line = -1;
          return;
        end
        tm_line_start = (m == 0);
        tm_cyc = 11'(m);
        tm_line = 12'(t);
        tm_active = 1'b1;
        tm_flush = (t >= height);
        tm_height = tm_flush ? 12'(height) : 12'($urandom);
        tm_pairs = 10'(width / 2);
        col_valid = (m >= T_COL && m < T_COL + width / 2);
        if (col_valid) begin
          drive_column(t, m - T_COL);
        end else begin
          col_pix0 = {4{14'($urandom)}};
          col_pix1 = {4{14'($urandom)}};
        end
      end
    end
    @(posedge clk);
    #1;
    start_line(-2, period);
    in_frame = 1'b0;
    idle(period * 2);
    close_line(period);
    line = -1;
    frames++;
  endtask

  // ---------------------------------------------------------------- CR2 model at the wrapper's timing
  logic [63:0] cr2_memory [512];
  logic        memory_en_q = 1'b0;
  logic        memory_we_q = 1'b0;
  logic [8:0]  memory_addr_q = '0;
  logic [63:0] memory_wdata_q = '0;
  logic [63:0] memory_out = '0;
  logic [63:0] capture_q = '0;

  always @(posedge clk) begin
    if (memory_en_q) begin
      if (memory_we_q) begin
        cr2_memory[memory_addr_q] <= memory_wdata_q;
      end else begin
        memory_out <= cr2_memory[memory_addr_q];
      end
    end
    capture_q <= memory_out;
    memory_en_q <= cr2_req_en;
    memory_we_q <= cr2_req_we;
    memory_addr_q <= cr2_req_addr;
    memory_wdata_q <= cr2_req_wdata;
  end

  assign cr2_rdata = capture_q;

  always @(posedge dut.gclk) begin
    gated_edges++;
  end

  // ---------------------------------------------------------------- request checks, in the cycle the request is made
  always @(posedge clk) begin
    int a;
    int j;
    if (rst_n && cr2_req_en) begin
      a = int'(cr2_req_addr);
      j = (line - 3) / 2;
      if (!smoothing_line(line) && check_data) begin
        fail("CR2 access on a line that smooths nothing");
      end else if (!cr2_req_we) begin
        if (line_cycle % 2 != 1) begin
          fail("CR2 read in an even cycle");
        end else if (check_data && (a >= width / 4 || guide_read[a] || line_cycle != 2 * a + 1)) begin
          fail($sformatf("CR2 read of word %0d", a));
        end else begin
          pass();
          guide_read[a] = 1'b1;
          guide_reads++;
        end
      end else begin
        if (line_cycle % 2 != 0) begin
          fail("CR2 write in an odd cycle");
        end else if (check_data && (a >= width / 4 || !guide_read[a] || guide_written[a])) begin
          fail($sformatf("CR2 write of word %0d without a read before it", a));
        end else if (check_data && cr2_req_wdata !== expected_guide[j][a]) begin
          fail($sformatf("CR2 word %0d of guide row %0d: %h, expected %h", a, j, cr2_req_wdata, expected_guide[j][a]));
        end else begin
          pass();
          guide_written[a] = 1'b1;
          guide_writes++;
        end
      end
    end

    if (rst_n && sm_wr_en) begin
      a = int'(sm_wr_addr);
      j = (line - 3) / 2;
      if (!smoothing_line(line) && check_data) begin
        fail("smoothed row written on a line that smooths nothing");
      end else if (line_cycle % 2 != 0) begin
        fail("smoothed row written in an odd cycle");
      end else if (!check_data) begin
        pass();
      end else if (a >= width / 4 || word_written[a] || line_cycle != 2 * a + T_SMOOTH_WRITE) begin
        fail($sformatf("smoothed word %0d in cycle %0d", a, line_cycle));
      end else if (sm_wr_sel !== 1'(j % 2)) begin
        fail($sformatf("row %0d written to CR%0d", j, sm_wr_sel));
      end else if (sm_wr_data !== expected_word[j][a]) begin
        fail($sformatf("row %0d word %0d: %h, expected %h", j, a, sm_wr_data, expected_word[j][a]));
      end else begin
        pass();
        word_written[a] = 1'b1;
        row_words++;
      end
    end
  end

  // ---------------------------------------------------------------- frames
  localparam int SIZES [6][2] = '{'{64, 8}, '{96, 10}, '{68, 8}, '{128, 12}, '{64, 10}, '{92, 8}};
  localparam int NOISES [6] = '{256, 0, 1, 65535, 40, 3000};

  initial begin
    for (int a = 0; a < 512; a++) begin
      cr2_memory[a] = {$urandom, $urandom};
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(20);

    for (int frame = 0; frame < 36; frame++) begin
      run_frame(SIZES[frame % 6][0], SIZES[frame % 6][1], NOISES[(frame / 6) % 6], frame % 7, -1, 1'b0);
      if (frame == 10) begin
        run_frame(64, 8, 256, 0, 5, 1'b0);
      end
      if (frame == 20) begin
        run_frame(72, 10, 100, 2, 3, 1'b0);
      end
      if (frame == 25) begin
        run_frame(80, 8, 256, 1, 7, 1'b1);
      end
    end
    run_frame(MAX_WIDTH, 8, 256, 0, -1, 1'b0);
    run_frame(MAX_WIDTH, 10, 17, 2, -1, 1'b0);

    $display("%0d frames, %0d smoothed rows checked", frames, rows_checked);
    if (rows_checked < 100) begin
      fail("too few rows checked");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "smoother bench failed");
    end
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule

// clock gate cell of the kit: enable latched while the clock is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
