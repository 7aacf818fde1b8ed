`timescale 1ns / 1ps

module rccb_clear_delay_tb;
  import rccb_pkg::*;

  localparam int FRAMES = 20;
  localparam int MAX_W = 1920;
  localparam int MAX_H = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tm_line_start = 1'b0;
  logic [10:0] tm_cyc = '1;
  logic [11:0] tm_line = '0;
  logic        tm_active = 1'b0;
  logic        tm_flush = 1'b0;
  logic [11:0] tm_height = '0;
  logic [9:0]  tm_pairs = '0;
  logic        clear_valid = 1'b0;
  logic [13:0] clear0 = '0;
  logic [13:0] clear1 = '0;
  logic [2:0]        cd_req_en;
  logic [2:0]        cd_req_we;
  logic [2:0][8:0]   cd_req_addr;
  logic [2:0][63:0]  cd_req_wdata;
  logic [2:0][63:0]  cd_rdata = '0;
  logic        dclear_valid;
  logic [13:0] dclear0;
  logic [13:0] dclear1;

  rccb_clear_delay dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tm_line_start (tm_line_start),
    .tm_cyc        (tm_cyc),
    .tm_line       (tm_line),
    .tm_active     (tm_active),
    .tm_flush      (tm_flush),
    .tm_height     (tm_height),
    .tm_pairs      (tm_pairs),
    .clear_valid   (clear_valid),
    .clear0        (clear0),
    .clear1        (clear1),
    .cd_req_en     (cd_req_en),
    .cd_req_we     (cd_req_we),
    .cd_req_addr   (cd_req_addr),
    .cd_req_wdata  (cd_req_wdata),
    .cd_rdata      (cd_rdata),
    .dclear_valid  (dclear_valid),
    .dclear0       (dclear0),
    .dclear1       (dclear1)
  );

  always #4.3475 clk = !clk;

  // clear rows of the frame under test
  int clr [MAX_H][MAX_W];
  int width;
  int height;
  int cur_t;
  int cur_m;
  bit checking;
  int line_id;
  int cyc;

  int passed;
  int failed;

  task automatic fail(input string what);
    failed++;
    if (failed <= 20) $display("line %0d cycle %0d: %s", cur_t, cur_m, what);
  endtask

  // delay line model: request in m, access in m+1, data held from m+3
  logic [63:0] mem [3][512];
  int          read_line [3][512];
  bit          acc_en [3];
  bit          acc_we [3];
  int          acc_addr [3];
  logic [63:0] acc_wdata [3];
  bit          data_due [3][4];
  logic [63:0] data_word [3][4];
  int          reads;
  int          writes;
  int          busy;

  function automatic int modulo3(input int v);
    return ((v % 3) + 3) % 3;
  endfunction

  always @(negedge clk) begin
    busy = 0;
    for (int i = 0; i < 3; i++) begin
      if (acc_en[i]) begin
        if (acc_we[i]) begin
          mem[i][acc_addr[i]] = acc_wdata[i];
        end else begin
          data_due[i][(cyc + 2) % 4] = 1'b1;
          data_word[i][(cyc + 2) % 4] = mem[i][acc_addr[i]];
        end
      end
      acc_en[i] = cd_req_en[i];
      acc_we[i] = cd_req_we[i];
      acc_addr[i] = int'(cd_req_addr[i]);
      acc_wdata[i] = cd_req_wdata[i];
      if (cd_req_en[i]) busy++;
      if (cd_req_en[i] && !cd_req_we[i]) begin
        reads++;
        read_line[i][cd_req_addr[i]] = line_id;
        if (cur_m % 2 == 0) fail($sformatf("CD%0d read request in an even cycle", i));
        if (i != modulo3(cur_t - 5)) fail($sformatf("CD%0d read on line %0d", i, cur_t));
        if (cur_t < 2) fail($sformatf("CD%0d read on line %0d", i, cur_t));
      end
      if (cd_req_en[i] && cd_req_we[i]) begin
        writes++;
        if (cur_m % 2 != 0) fail($sformatf("CD%0d write request in an odd cycle", i));
        if (read_line[i][cd_req_addr[i]] != line_id) fail($sformatf("CD%0d word %0d written before its read", i, cd_req_addr[i]));
        if (i != modulo3(cur_t - 2)) fail($sformatf("CD%0d written on line %0d", i, cur_t));
      end
      if (!cd_req_en[i] && cd_req_we[i]) fail("write enable without request");
    end
    if (busy > 1) fail("two delay lines in one cycle");
  end

  // inputs change 1 ns after the edge
  task automatic tick();
    @(posedge clk);
    #1;
    cyc++;
    for (int i = 0; i < 3; i++) begin
      if (data_due[i][cyc % 4]) begin
        cd_rdata[i] = data_word[i][cyc % 4];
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
      clear_valid = 1'b0;
      clear0 = 14'($urandom);
      clear1 = 14'($urandom);
    end
  endtask

  // one frame as the line timer and the interpolator present it
  int k;

  task automatic run_frame(input int w, input int h, input int period, input int kind);
    for (int t = 0; t < h + FLUSH_LINES; t++) begin
      for (int m = 0; m < period; m++) begin
        tick();
        if (m == 0) line_id++;
        // the new frame becomes visible with its first cycle
        if (t == 0 && m == 0) begin
          width = w;
          height = h;
          foreach (clr[y, x]) begin
            case (kind)
              0: clr[y][x] = $urandom_range(16383);
              1: clr[y][x] = (y * 2000 + x) % 16384;
              default: clr[y][x] = ($urandom_range(1) != 0) ? 16383 : 0;
            endcase
          end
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
        k = m - T_CLEAR;
        clear_valid = t >= 2 && t <= h + 1 && k >= 0 && k < w / 2;
        if (clear_valid) begin
          clear0 = 14'(clr[t - 2][2 * k]);
          clear1 = 14'(clr[t - 2][2 * k + 1]);
        end else begin
          clear0 = 14'($urandom);
          clear1 = 14'($urandom);
        end
      end
    end
  endtask

  // delayed rows against the frame
  int row;
  bit due;
  int pairs_checked;

  always @(negedge clk) begin
    if (rst_n && checking) begin
      k = cur_m - T_CLEAR_DELAYED;
      row = cur_t - 5;
      due = row >= 0 && k >= 0 && k < width / 2;
      if (dclear_valid !== due) begin
        fail($sformatf("dclear_valid %b, expected %b", dclear_valid, due));
      end else if (due) begin
        pairs_checked++;
        if (dclear0 !== 14'(clr[row][2 * k]) || dclear1 !== 14'(clr[row][2 * k + 1])) begin
          fail($sformatf("row %0d pair %0d: %0d %0d, expected %0d %0d", row, k, dclear0, dclear1,
                         clr[row][2 * k], clr[row][2 * k + 1]));
        end else begin
          passed++;
        end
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
      h = 8 + 2 * $urandom_range(2);
      if (f == 1) w = MAX_W;
      run_frame(w, h, w / 2 + MIN_HBLANK + ((f % 2 == 0) ? 0 : $urandom_range(40)), f % 3);
      idle((f % 3 == 0) ? 0 : $urandom_range(1, 30));
    end
    idle(10);
    if (pairs_checked == 0 || writes == 0) begin
      $display("nothing checked");
      failed++;
    end
    $display("delayed pairs %0d, CD reads %0d, CD writes %0d", pairs_checked, reads, writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(FRAMES * 20.0 * 1000 * 8.695);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
