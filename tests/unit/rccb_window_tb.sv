`timescale 1ns / 1ps

module rccb_window_tb;
  import rccb_pkg::*;

  localparam int FRAMES = 24;
  localparam int MAX_W = 80;
  localparam int MAX_H = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        px_valid = 1'b0;
  logic [13:0] px0 = '0;
  logic [13:0] px1 = '0;
  logic        tm_line_start = 1'b0;
  logic [10:0] tm_cyc = '1;
  logic [11:0] tm_line = '0;
  logic        tm_active = 1'b0;
  logic        tm_flush = 1'b0;
  logic [11:0] tm_height = '0;
  logic [9:0]  tm_pairs = '0;
  logic [3:0]        lb_req_en;
  logic [3:0]        lb_req_we;
  logic [3:0][8:0]   lb_req_addr;
  logic [3:0][63:0]  lb_req_wdata;
  logic [3:0][63:0]  lb_rdata = '0;
  logic              col_valid;
  logic [3:0][13:0]  col_pix0;
  logic [3:0][13:0]  col_pix1;
  logic              win_valid;
  logic [4:0][5:0][13:0] win;
  logic              win_odd_row;

  rccb_window dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .px_valid      (px_valid),
    .px0           (px0),
    .px1           (px1),
    .tm_line_start (tm_line_start),
    .tm_cyc        (tm_cyc),
    .tm_line       (tm_line),
    .tm_active     (tm_active),
    .tm_flush      (tm_flush),
    .tm_height     (tm_height),
    .tm_pairs      (tm_pairs),
    .lb_req_en     (lb_req_en),
    .lb_req_we     (lb_req_we),
    .lb_req_addr   (lb_req_addr),
    .lb_req_wdata  (lb_req_wdata),
    .lb_rdata      (lb_rdata),
    .col_valid     (col_valid),
    .col_pix0      (col_pix0),
    .col_pix1      (col_pix1),
    .win_valid     (win_valid),
    .win           (win),
    .win_odd_row   (win_odd_row)
  );

  always #4.3475 clk = !clk;

  // frame under test
  int img [MAX_H][MAX_W];
  int width;
  int height;
  int cur_t;
  int cur_m;
  bit checking;
  int line_id;
  int cyc;

  int passed;
  int failed;

  function automatic int mirror(input int i, input int n);
    if (i < 0) return -i;
    if (i >= n) return 2 * (n - 1) - i;
    return i;
  endfunction

  task automatic fail(input string what);
    failed++;
    if (failed <= 20) $display("frame line %0d cycle %0d: %s", cur_t, cur_m, what);
  endtask

  // line buffer model: request in m, access in m+1, data held from m+3
  logic [63:0] mem [4][512];
  int          read_line [4][512];
  bit          acc_en [4];
  bit          acc_we [4];
  int          acc_addr [4];
  logic [63:0] acc_wdata [4];
  bit          data_due [4][4];
  logic [63:0] data_word [4][4];
  int          reads;
  int          writes;

  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (acc_en[i]) begin
        if (acc_we[i]) begin
          mem[i][acc_addr[i]] = acc_wdata[i];
        end else begin
          data_due[i][(cyc + 2) % 4] = 1'b1;
          data_word[i][(cyc + 2) % 4] = mem[i][acc_addr[i]];
        end
      end
      acc_en[i] = lb_req_en[i];
      acc_we[i] = lb_req_we[i];
      acc_addr[i] = int'(lb_req_addr[i]);
      acc_wdata[i] = lb_req_wdata[i];
      if (lb_req_en[i] && !lb_req_we[i]) begin
        reads++;
        read_line[i][lb_req_addr[i]] = line_id;
        if (tm_active && cur_m % 2 == 0) fail($sformatf("LB%0d read request in an even cycle", i));
      end
      if (lb_req_en[i] && lb_req_we[i]) begin
        writes++;
        if (cur_m % 2 != 0) fail($sformatf("LB%0d write request in an odd cycle", i));
        if (tm_flush) fail($sformatf("LB%0d written on a flush line", i));
        if (read_line[i][lb_req_addr[i]] != line_id) fail($sformatf("LB%0d word %0d written before its read", i, lb_req_addr[i]));
        if (i != cur_t % 4) fail($sformatf("LB%0d written on line %0d", i, cur_t));
      end
      if (!lb_req_en[i] && lb_req_we[i]) fail("write enable without request");
    end
  end

  // inputs change 1 ns after the edge
  task automatic tick();
    @(posedge clk);
    #1;
    cyc++;
    for (int i = 0; i < 4; i++) begin
      if (data_due[i][cyc % 4]) begin
        lb_rdata[i] = data_word[i][cyc % 4];
        data_due[i][cyc % 4] = 1'b0;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      tick();
      checking = 1'b1;
      cur_t = -1;
      cur_m = -1;
      tm_line_start = 1'b0;
      tm_active = 1'b0;
      tm_flush = 1'b0;
      if (tm_cyc != '1) tm_cyc = tm_cyc + 1'b1;
      px_valid = 1'b0;
      px0 = 14'($urandom);
      px1 = 14'($urandom);
    end
  endtask

  // one frame as the line timer presents it; abort_line >= 0 ends it early
  task automatic run_frame(input int w, input int h, input int period, input int kind, input int abort_line);
    for (int t = 0; t < h + FLUSH_LINES; t++) begin
      for (int m = 0; m < period; m++) begin
        tick();
        if (m == 0) line_id++;
        // the new frame becomes visible with its first cycle
        if (t == 0 && m == 0) begin
          width = w;
          height = h;
          foreach (img[y, x]) begin
            case (kind)
              0: img[y][x] = $urandom_range(16383);
              1: img[y][x] = (y * 1000 + x) % 16384;
              default: img[y][x] = ($urandom_range(1) != 0) ? 16383 : 0;
            endcase
          end
        end
        if (t == abort_line && m == period / 3) begin
          // the timer abandons the frame mid-line, and the outputs may take a few cycles to stop
          checking = 1'b0;
          tm_line_start = 1'b0;
          tm_active = 1'b0;
          px_valid = 1'b0;
          repeat (8) begin
            cur_m++;
            tm_cyc = tm_cyc + 1'b1;
            tick();
          end
          return;
        end
        cur_t = t;
        cur_m = m;
        tm_line_start = m == 0;
        tm_cyc = (m > 2047) ? 11'd2047 : 11'(m);
        tm_line = 12'(t);
        tm_active = 1'b1;
        tm_flush = t >= h;
        tm_height = (t >= h) ? 12'(h) : 12'($urandom);
        tm_pairs = 10'(w / 2);
        px_valid = (t < h) && (m < w / 2);
        if (px_valid) begin
          px0 = 14'(img[t][2 * m]);
          px1 = 14'(img[t][2 * m + 1]);
        end else begin
          px0 = 14'($urandom);
          px1 = 14'($urandom);
        end
      end
    end
  endtask

  // outputs against the frame
  int k;
  int row;
  bit col_due;
  bit win_due;
  int col_checks;
  int win_checks;
  int edge_checks;

  always @(negedge clk) begin
    if (rst_n && checking) begin
      k = cur_m - T_COL;
      col_due = cur_t >= 0 && k >= 0 && k < width / 2;
      if (col_valid !== col_due) begin
        fail($sformatf("col_valid %b, expected %b", col_valid, col_due));
      end else if (col_due) begin
        for (int i = 0; i < 4; i++) begin
          row = cur_t - 3 + i;
          if (row >= 0 && row < height) begin
            col_checks++;
            if (col_pix0[i] !== 14'(img[row][2 * k]) || col_pix1[i] !== 14'(img[row][2 * k + 1])) begin
              fail($sformatf("pair %0d row %0d: column %0d %0d, expected %0d %0d", k, row,
                             col_pix0[i], col_pix1[i], img[row][2 * k], img[row][2 * k + 1]));
            end else begin
              passed++;
            end
          end
        end
      end

      k = cur_m - T_WIN;
      win_due = cur_t >= 2 && cur_t <= height + 1 && k >= 0 && k < width / 2;
      if (win_valid !== win_due) begin
        fail($sformatf("win_valid %b, expected %b", win_valid, win_due));
      end else if (win_due) begin
        win_checks++;
        if (win_odd_row !== 1'(cur_t - 2)) fail("win_odd_row");
        for (int r = 0; r < 5; r++) begin
          for (int c = 0; c < 6; c++) begin
            if (win[r][c] !== 14'(img[mirror(cur_t - 4 + r, height)][mirror(2 * k - 2 + c, width)])) begin
              fail($sformatf("pair %0d window [%0d][%0d] %0d, expected %0d", k, r, c, win[r][c],
                             img[mirror(cur_t - 4 + r, height)][mirror(2 * k - 2 + c, width)]));
            end else begin
              passed++;
            end
          end
        end
        if (k < 2 || k >= width / 2 - 2 || cur_t < 4 || cur_t >= height) edge_checks++;
      end
    end
  end

  int w;
  int h;

  initial begin
    checking = 1'b0;
    cur_t = -1;
    cur_m = -1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(5);
    for (int f = 0; f < FRAMES; f++) begin
      w = 64 + 4 * $urandom_range(4);
      h = 8 + 2 * $urandom_range(1);
      if (f == 0) begin
        w = 64;
        h = 8;
      end
      run_frame(w, h, w / 2 + MIN_HBLANK + ((f % 3 == 0) ? 0 : $urandom_range(40)), f % 3, (f == 7) ? 6 : -1);
      idle((f % 4 == 0) ? 0 : $urandom_range(1, 30));
    end
    idle(10);
    if (col_checks == 0 || win_checks == 0 || edge_checks == 0 || writes == 0) begin
      $display("nothing checked");
      failed++;
    end
    $display("window pairs %0d (%0d at an edge), column rows %0d, LB reads %0d, LB writes %0d",
             win_checks, edge_checks, col_checks, reads, writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(FRAMES * 16 * 200 * 8.695 + 10000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
