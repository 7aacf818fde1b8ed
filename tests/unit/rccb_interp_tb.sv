`timescale 1ns / 1ps

module rccb_interp_tb;
  import rccb_pkg::*;

  localparam int F = WEIGHT_F;
  localparam int LATENCY = T_CLEAR - T_WIN;
  localparam int PIXELS = 200000;
  localparam int MAX_PIX = FULL_SCALE;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [14:0] cfg_ni = '0;
  logic        win_valid = 1'b0;
  logic [4:0][5:0][13:0] win = '0;
  logic        win_odd_row = 1'b0;
  logic        clear_valid;
  logic [13:0] clear0;
  logic [13:0] clear1;

  rccb_interp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_ni      (cfg_ni),
    .win_valid   (win_valid),
    .win         (win),
    .win_odd_row (win_odd_row),
    .clear_valid (clear_valid),
    .clear0      (clear0),
    .clear1      (clear1)
  );

  always #4.3475 clk = !clk;

  // reference model of the clear at a red or blue site
  int e_seen [-1:15];
  int full_seen;
  int zero_seen;

  function automatic int absolute(input int v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int clear_at_site(input int p [5][5], input int ni);
    int ch;
    int cv;
    int gh;
    int gv;
    int d;
    int e;
    int m;
    int r;
    int wh;
    ch = p[2][1] + p[2][3];
    cv = p[1][2] + p[3][2];
    gh = absolute(p[2][1] - p[2][3]) + (absolute(2 * p[2][2] - p[2][0] - p[2][4]) >>> 1);
    gv = absolute(p[1][2] - p[3][2]) + (absolute(2 * p[2][2] - p[0][2] - p[4][2]) >>> 1);
    gh = (gh - ni > 0) ? gh - ni : 0;
    gv = (gv - ni > 0) ? gv - ni : 0;
    d = gh + gv;
    if (d == 0) begin
      wh = 2 ** (F - 1);
      e_seen[-1]++;
    end else begin
      e = 0;
      while ((d >> (e + 1)) != 0) e++;
      e_seen[e]++;
      m = (e >= F) ? (d >> (e - F)) : (d << (F - e));
      r = (2 ** (2 * F + 1)) / m;
      wh = (gv * r) >>> (e + 1);
      if (wh > 2 ** F) begin
        wh = 2 ** F;
      end
      if (wh == 2 ** F) begin
        full_seen++;
      end
      if (wh == 0) begin
        zero_seen++;
      end
    end
    return (wh * ch + (2 ** F - wh) * cv + 2 ** F) >>> (F + 1);
  endfunction

  // stimulus
  int pix [5][6];
  int cyc = 0;
  bit exp_valid [0:63];
  int exp0 [0:63];
  int exp1 [0:63];
  int sent = 0;
  int passed = 0;
  int failed = 0;
  int mode;

  function automatic int clip_pix(input int v);
    return (v < 0) ? 0 : ((v > MAX_PIX) ? MAX_PIX : v);
  endfunction

  task automatic make_window(input int kind);
    int base;
    int amp;
    base = $urandom_range(MAX_PIX);
    case (kind)
      0: foreach (pix[r, c]) pix[r][c] = $urandom_range(MAX_PIX);
      1: foreach (pix[r, c]) pix[r][c] = base;
      2: foreach (pix[r, c]) pix[r][c] = MAX_PIX;
      3: begin
        foreach (pix[r, c]) pix[r][c] = base;
        pix[$urandom_range(4)][$urandom_range(5)] = ($urandom_range(1) != 0) ? MAX_PIX : 0;
      end
      4: begin
        amp = $urandom_range(1, 40);
        foreach (pix[r, c]) pix[r][c] = clip_pix(base + $urandom_range(2 * amp) - amp);
      end
      5: foreach (pix[r, c]) pix[r][c] = (r < 2) ? 0 : MAX_PIX;
      6: foreach (pix[r, c]) pix[r][c] = (c < 3) ? MAX_PIX : 0;
      7: begin
        foreach (pix[r, c]) pix[r][c] = 0;
        pix[$urandom_range(4)][$urandom_range(5)] = MAX_PIX;
      end
      8: begin
        amp = 1 << $urandom_range(13);
        foreach (pix[r, c]) pix[r][c] = clip_pix(base + $urandom_range(2 * amp) - amp);
      end
      default: foreach (pix[r, c]) pix[r][c] = ($urandom_range(1) != 0) ? MAX_PIX : $urandom_range(3);
    endcase
  endtask

  task automatic expect_window(input bit odd);
    int p [5][5];
    int off;
    int model;
    off = odd ? 1 : 0;
    foreach (p[r, c]) p[r][c] = pix[r][c + off];
    model = clear_at_site(p, int'(cfg_ni));
    exp0[cyc % 64] = odd ? pix[2][2] : model;
    exp1[cyc % 64] = odd ? model : pix[2][3];
  endtask

  // inputs change 1 ns after the edge, and the cycle count moves with them
  task automatic tick();
    @(posedge clk);
    #1;
    cyc++;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while (sent < PIXELS) begin
      // noise floor changes between blocks, after the pipeline has drained
      if (sent % 2000 == 0) begin
        repeat (LATENCY + 2) begin
          tick();
          win_valid = 1'b0;
          exp_valid[cyc % 64] = 1'b0;
        end
        case ($urandom_range(9))
          0: cfg_ni = '0;
          1: cfg_ni = 15'h7fff;
          2: cfg_ni = 15'($urandom_range(32767));
          3, 4: cfg_ni = 15'($urandom_range(8));
          5, 6: cfg_ni = 15'($urandom_range(255));
          default: cfg_ni = 15'($urandom_range(2047));
        endcase
        tick();
        exp_valid[cyc % 64] = 1'b0;
      end
      tick();
      if ($urandom_range(9) == 0) begin
        win_valid = 1'b0;
        exp_valid[cyc % 64] = 1'b0;
      end else begin
        mode = $urandom_range(11);
        make_window(mode > 9 ? 0 : mode);
        win_odd_row = 1'($urandom_range(1));
        foreach (pix[r, c]) win[r][c] = 14'(pix[r][c]);
        win_valid = 1'b1;
        exp_valid[cyc % 64] = 1'b1;
        sent++;
      end
    end
    repeat (LATENCY + 2) begin
      tick();
      win_valid = 1'b0;
      exp_valid[cyc % 64] = 1'b0;
    end
    for (int e = -1; e <= 15; e++) begin
      if (e_seen[e] == 0) begin
        $display("corner not reached: e = %0d", e);
        failed++;
      end
    end
    if (full_seen == 0 || zero_seen == 0) begin
      $display("corner not reached: weight 0 or 2^F");
      failed++;
    end
    $display("pixel pairs %0d, flat %0d, weights of 2^F %0d, weights of 0 %0d", sent, e_seen[-1], full_seen, zero_seen);
    for (int e = 0; e <= 15; e++) begin
      $display("e = %0d: %0d", e, e_seen[e]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  // the model runs when the inputs settle in the cycle they are driven
  always @(negedge clk) begin
    if (rst_n && win_valid && exp_valid[cyc % 64]) begin
      expect_window(win_odd_row);
    end
  end

  // compare at the output, LATENCY cycles after the window
  int back;
  always @(negedge clk) begin
    if (rst_n && cyc > LATENCY) begin
      back = (cyc - LATENCY) % 64;
      if (clear_valid !== exp_valid[back]) begin
        failed++;
        if (failed < 10) $display("cycle %0d: clear_valid %b, expected %b", cyc, clear_valid, exp_valid[back]);
      end else if (exp_valid[back]) begin
        if (clear0 === 14'(exp0[back]) && clear1 === 14'(exp1[back])) begin
          passed++;
        end else begin
          failed++;
          if (failed < 10) begin
            $display("cycle %0d: clear %0d %0d, expected %0d %0d", cyc, clear0, clear1, exp0[back], exp1[back]);
          end
        end
      end
    end
  end

  initial begin
    #(PIXELS * 30.0 * 8.695);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
