module rccb_timer_tb;

  localparam int CYCLES = 900000;
  localparam int C_OUT = 23;
  localparam int FLUSH = 5;

  // error kinds
  localparam int NONE = 0;
  localparam int SHORT_LINE = 1;
  localparam int MID_SOL = 2;
  localparam int MID_SOF = 3;
  localparam int EARLY_EOL = 4;
  localparam int NO_EOL = 5;
  localparam int STRAY_VALID = 6;
  localparam int EARLY_SOL = 7;
  localparam int SOF_AT_SLOT = 8;
  localparam int SHORT_PERIOD = 9;
  localparam int NO_SECOND_LINE = 10;
  localparam int LATE_SOL = 11;
  localparam int SOF_IN_FLUSH = 12;
  localparam int PIXEL_RESET = 13;
  localparam int EOL_ON_SOL = 14;
  localparam int KINDS = 15;

  logic clk = 1'b0;

  // port stream, one entry per cycle
  bit        p_valid [CYCLES];
  bit        p_sof [CYCLES];
  bit        p_sol [CYCLES];
  bit        p_eol [CYCLES];
  bit [13:0] p_pix0 [CYCLES];
  bit [13:0] p_pix1 [CYCLES];
  bit        p_rst [CYCLES];
  bit [10:0] p_width [CYCLES];

  // expected outputs, one entry per cycle
  bit        e_line_start [CYCLES];
  bit        e_active [CYCLES];
  bit        e_flush [CYCLES];
  int        e_line [CYCLES];
  int        e_cyc [CYCLES];
  int        e_height [CYCLES];
  bit        e_px_valid [CYCLES];
  bit        e_px_free [CYCLES];
  bit [13:0] e_px0 [CYCLES];
  bit [13:0] e_px1 [CYCLES];
  bit        e_sof_accept [CYCLES];
  bit        e_out_enable [CYCLES];
  bit        e_out_valid [CYCLES];
  bit        e_out_sof [CYCLES];
  bit        e_out_sol [CYCLES];
  bit        e_out_eol [CYCLES];
  bit        e_marker_error [CYCLES];
  bit        e_sof_in_flush [CYCLES];
  bit        e_frame_done [CYCLES];

  logic        rst_n;
  logic        in_valid;
  logic        in_sof;
  logic        in_sol;
  logic        in_eol;
  logic [13:0] in_pix0;
  logic [13:0] in_pix1;
  logic [10:0] cfg_line_width;
  logic        px_valid;
  logic [13:0] px0;
  logic [13:0] px1;
  logic        tm_line_start;
  logic [10:0] tm_cyc;
  logic [11:0] tm_line;
  logic        tm_active;
  logic        tm_flush;
  logic [11:0] tm_height;
  logic [9:0]  tm_pairs;
  logic        sof_accept;
  logic        out_enable;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic        out_eol;
  logic        ev_marker_error;
  logic        ev_sof_in_flush;
  logic        ev_frame_done;

  rccb_line_timer dut (.*);

  always #5 clk = ~clk;

  // scenario planning
  int last_cycle = 0;
  int frames = 0;
  int errors_planned = 0;
  int kind_count [KINDS];

  int width_from [$];
  int width_value [$];

  function automatic void set_width(int from, int width);
    width_from.push_back(from);
    width_value.push_back(width);
  endfunction

  function automatic void put_pair(int c, bit sof, bit sol, bit eol);
    p_valid[c] = 1'b1;
    p_sof[c] = sof;
    p_sol[c] = sol;
    p_eol[c] = eol;
    p_pix0[c] = 14'($urandom);
    p_pix1[c] = 14'($urandom);
    if (c > last_cycle) begin
      last_cycle = c;
    end
  endfunction

  function automatic void put_line(int start, int pairs, bit sof);
    for (int k = 0; k < pairs; k++) begin
      put_pair(start + k, sof && k == 0, k == 0, k == pairs - 1);
    end
  endfunction

  // Writes the port stream of one frame starting with in_sof at port cycle
  // s, and the outputs that the specification asks for. Returns the first
  // port cycle at which the next frame may start.
  function automatic int plan_frame(int s, int width, int period, int height, int kind, int eline, int epos);
    int pairs = width / 2;
    int line_period = period;
    int frame_height = height;
    int offending = -1;
    int last_started = -1;
    int start_limit;
    int active_end;
    int next_free;
    int lines;
    int start;

    kind_count[kind]++;
    frames++;
    if ($test$plusargs("verbose")) begin
      $display("frame %0d at %0d: width %0d period %0d height %0d kind %0d line %0d position %0d", frames, s, width, period, height, kind, eline, epos);
    end

    // input lines
    lines = (kind == NO_SECOND_LINE) ? 1 : height;
    for (int t = 0; t < lines; t++) begin
      start = s + t * period;
      if (kind == EARLY_SOL && t >= eline) begin
        start -= epos;
      end
      if (kind == LATE_SOL && t >= eline) begin
        start += epos;
      end
      if (kind == SHORT_PERIOD && t >= 1) begin
        start = s + t * (pairs + 31 - epos);
      end
      put_line(start, pairs, t == 0);
    end

    // injected faults
    case (kind)
      SHORT_LINE: begin
        for (int k = epos; k < pairs; k++) begin
          p_valid[s + eline * period + k] = 1'b0;
          p_eol[s + eline * period + k] = 1'b0;
        end
        offending = s + eline * period + epos;
      end
      MID_SOL: begin
        p_sol[s + eline * period + epos] = 1'b1;
        offending = s + eline * period + epos;
      end
      MID_SOF: begin
        p_sof[s + eline * period + epos] = 1'b1;
        offending = s + eline * period + epos;
      end
      EARLY_EOL: begin
        p_eol[s + eline * period + epos] = 1'b1;
        offending = s + eline * period + epos;
      end
      NO_EOL: begin
        p_eol[s + eline * period + pairs - 1] = 1'b0;
        offending = s + eline * period + pairs - 1;
      end
      STRAY_VALID: begin
        put_pair(s + eline * period + pairs + epos, 1'b0, 1'b0, 1'b0);
        offending = s + eline * period + pairs + epos;
      end
      EARLY_SOL: begin
        offending = s + eline * period - epos;
      end
      SOF_AT_SLOT: begin
        p_sof[s + eline * period] = 1'b1;
        offending = s + eline * period;
      end
      EOL_ON_SOL: begin
        p_eol[s + eline * period] = 1'b1;
        offending = s + eline * period;
      end
      SHORT_PERIOD: begin
        offending = s + pairs + 31 - epos;
      end
      NO_SECOND_LINE: begin
        offending = s + 1 + 65535;
      end
      LATE_SOL: begin
        frame_height = eline;
      end
      PIXEL_RESET: begin
        offending = s + eline * period + epos;
      end
      default: begin
      end
    endcase

    // settings load in line 0
    set_width(s + 1 + 26, width);

    // line timing
    if (offending < 0) begin
      last_started = frame_height + FLUSH - 1;
      active_end = s + 1 + (frame_height + FLUSH) * line_period - 1;
    end else begin
      start_limit = (kind == PIXEL_RESET) ? offending - 1 : offending;
      // in_eol on the frame's first pair: the frame starts and is abandoned at once
      if (kind == EOL_ON_SOL && eline == 0) begin
        start_limit = offending + 1;
      end
      for (int t = 0; t < frame_height + FLUSH; t++) begin
        if (s + 1 + t * line_period <= start_limit && (t == 0 || kind != NO_SECOND_LINE)) begin
          last_started = t;
        end
      end
      active_end = (kind == PIXEL_RESET) ? offending - 1 : offending + C_OUT - 1;
    end

    for (int t = 0; t <= last_started; t++) begin
      int lstart = s + 1 + t * line_period;
      int lend = (t == last_started) ? active_end : lstart + line_period - 1;
      e_line_start[lstart] = 1'b1;
      for (int c = lstart; c <= lend; c++) begin
        e_active[c] = 1'b1;
        e_line[c] = t;
        e_cyc[c] = (c - lstart > 2047) ? 2047 : c - lstart;
        e_flush[c] = t >= frame_height;
        e_height[c] = frame_height;
      end

      // input register
      if (t < frame_height) begin
        for (int k = 0; k < pairs; k++) begin
          int c = lstart + k;
          if (offending < 0 || c <= start_limit) begin
            e_px_valid[c] = 1'b1;
            e_px0[c] = p_pix0[c - 1];
            e_px1[c] = p_pix1[c - 1];
          end
        end
      end

      // output row t - 5
      if (t >= FLUSH) begin
        for (int k = 0; k < pairs; k++) begin
          int c = lstart + C_OUT + k;
          bit kept = (offending < 0) || (kind == PIXEL_RESET ? c < offending : c < offending + C_OUT + 1);
          bit enabled = (offending < 0) || (kind == PIXEL_RESET ? c - 1 < offending : c - 1 < offending + C_OUT);
          if (enabled) begin
            e_out_enable[c - 1] = 1'b1;
          end
          if (kept) begin
            e_out_valid[c] = 1'b1;
            e_out_sol[c] = k == 0;
            e_out_eol[c] = k == pairs - 1;
            e_out_sof[c] = k == 0 && t == FLUSH;
          end
        end
      end
    end

    if (!(kind == PIXEL_RESET && offending <= s + 1)) begin
      e_sof_accept[s + 1] = 1'b1;
    end

    if (offending >= 0) begin
      if (kind == PIXEL_RESET) begin
        for (int c = offending; c < offending + 4; c++) begin
          p_rst[c] = 1'b1;
        end
      end else begin
        e_marker_error[offending + 1] = 1'b1;
        e_px_free[offending + 1] = 1'b1;
        errors_planned++;
      end
      next_free = offending + C_OUT + 8;
    end else begin
      e_frame_done[active_end + 1] = 1'b1;
      next_free = active_end;
    end

    // a new frame arriving during the flush lines is ignored as a whole
    if (kind == SOF_IN_FLUSH) begin
      int sof_cycle = s + 1 + (frame_height + (eline % FLUSH)) * line_period + epos;
      if (sof_cycle > active_end - 1) begin
        sof_cycle = active_end - 1;
      end
      for (int t = 0; t < 3; t++) begin
        put_line(sof_cycle + t * line_period, pairs, t == 0);
      end
      e_sof_in_flush[sof_cycle + 1] = 1'b1;
    end

    if (last_cycle + 1 > next_free) begin
      next_free = last_cycle + 1;
    end
    return next_free;
  endfunction

  // run
  int checked = 0;
  int failed = 0;
  int seen_errors = 0;
  int seen_done = 0;
  int seen_flush_events = 0;
  int seen_out_pairs = 0;
  int end_cycle;
  int cycle = 0;

  task automatic compare(string name, int got, int want);
    if (got != want) begin
      failed++;
      if (failed <= 20) begin
        $display("MISMATCH cycle %0d %s: got %0d, expected %0d", cycle, name, got, want);
      end
    end
  endtask

  task automatic check_cycle(int c);
    int fails_before = failed;
    compare("tm_line_start", int'(tm_line_start), int'(e_line_start[c]));
    compare("tm_active", int'(tm_active), int'(e_active[c]));
    if (e_active[c]) begin
      compare("tm_line", int'(tm_line), e_line[c]);
      compare("tm_cyc", int'(tm_cyc), e_cyc[c]);
      compare("tm_flush", int'(tm_flush), int'(e_flush[c]));
      if (e_flush[c]) begin
        compare("tm_height", int'(tm_height), e_height[c]);
      end
      compare("tm_pairs", int'(tm_pairs), int'(cfg_line_width) / 2);
    end
    if (!e_px_free[c]) begin
      compare("px_valid", int'(px_valid), int'(e_px_valid[c]));
    end
    if (e_px_valid[c]) begin
      compare("px0", int'(px0), int'(e_px0[c]));
      compare("px1", int'(px1), int'(e_px1[c]));
    end
    compare("sof_accept", int'(sof_accept), int'(e_sof_accept[c]));
    compare("out_enable", int'(out_enable), int'(e_out_enable[c]));
    compare("out_valid", int'(out_valid), int'(e_out_valid[c]));
    compare("out_sof", int'(out_sof), int'(e_out_sof[c]));
    compare("out_sol", int'(out_sol), int'(e_out_sol[c]));
    compare("out_eol", int'(out_eol), int'(e_out_eol[c]));
    compare("ev_marker_error", int'(ev_marker_error), int'(e_marker_error[c]));
    compare("ev_sof_in_flush", int'(ev_sof_in_flush), int'(e_sof_in_flush[c]));
    compare("ev_frame_done", int'(ev_frame_done), int'(e_frame_done[c]));
    if (failed == fails_before) begin
      checked++;
    end
    seen_errors += int'(ev_marker_error);
    seen_done += int'(ev_frame_done);
    seen_flush_events += int'(ev_sof_in_flush);
    seen_out_pairs += int'(out_valid);
  endtask

  // watchdog
  initial begin
    #(10 * (CYCLES + 1000));
    $display("watchdog: simulation did not finish");
    $fatal(1, "0 passed, 1 failed");
  end

  initial begin
    int s;
    int seed;
    int pairs;
    int width;
    int period;
    int height;
    int kind;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int c = 0; c < CYCLES; c++) begin
      p_width[c] = 11'd1920;
      p_pix0[c] = 14'($urandom);
      p_pix1[c] = 14'($urandom);
    end

    // stray input before the first start of frame is ignored
    for (int c = 20; c < 300; c++) begin
      p_valid[c] = 1'($urandom);
      p_sol[c] = 1'($urandom);
      p_eol[c] = 1'($urandom);
    end
    p_valid[150] = 1'b1;
    p_sof[150] = 1'b1;
    p_sol[150] = 1'b0;

    // directed frames
    s = 400;
    s = plan_frame(s, 64, 96, 8, NONE, 0, 0) + 40;
    s = plan_frame(s, 128, 96, 10, NONE, 0, 0);
    s = plan_frame(s, 128, 96, 8, NONE, 0, 0);
    s = plan_frame(s, 1920, 992, 8, NONE, 0, 0) + 3;
    s = plan_frame(s, 64, 2200, 8, NONE, 0, 0) + 17;
    s = plan_frame(s, 64, 97, 12, SHORT_LINE, 6, 9) + 11;
    s = plan_frame(s, 96, 90, 8, MID_SOL, 7, 30) + 5;
    s = plan_frame(s, 96, 90, 8, MID_SOF, 0, 1) + 5;
    s = plan_frame(s, 200, 140, 8, EARLY_EOL, 5, 98) + 5;
    s = plan_frame(s, 200, 140, 8, NO_EOL, 6, 0) + 5;
    s = plan_frame(s, 64, 100, 8, STRAY_VALID, 0, 4) + 5;
    s = plan_frame(s, 64, 100, 8, STRAY_VALID, 6, 0) + 5;
    s = plan_frame(s, 64, 100, 8, EARLY_SOL, 5, 1) + 5;
    s = plan_frame(s, 64, 100, 8, SOF_AT_SLOT, 1, 0) + 5;
    s = plan_frame(s, 64, 100, 8, SOF_AT_SLOT, 7, 0) + 5;
    s = plan_frame(s, 64, 100, 8, EOL_ON_SOL, 3, 0) + 5;
    s = plan_frame(s, 64, 100, 8, EOL_ON_SOL, 0, 0) + 5;
    s = plan_frame(s, 64, 100, 8, EOL_ON_SOL, 1, 0) + 5;
    s = plan_frame(s, 64, 100, 8, SHORT_PERIOD, 0, 0) + 5;
    s = plan_frame(s, 64, 100, 8, SHORT_PERIOD, 0, 31) + 5;
    s = plan_frame(s, 64, 100, 8, NO_SECOND_LINE, 0, 0) + 5;
    s = plan_frame(s, 64, 100, 10, LATE_SOL, 8, 1) + 400;
    s = plan_frame(s, 64, 100, 8, SOF_IN_FLUSH, 0, 0) + 5;
    s = plan_frame(s, 64, 100, 8, SOF_IN_FLUSH, 4, 90) + 5;
    s = plan_frame(s, 64, 100, 8, PIXEL_RESET, 6, 40) + 5;
    s = plan_frame(s, 64, 100, 8, PIXEL_RESET, 0, 0) + 5;
    s = plan_frame(s, 64, 96, 8, NONE, 0, 0);

    // random frames
    while (s < CYCLES - 80000) begin
      width = 4 * (16 + $urandom_range(0, 100));
      pairs = width / 2;
      period = pairs + 32 + $urandom_range(0, 40);
      height = 2 * $urandom_range(4, 9);
      kind = ($urandom_range(0, 1) == 0) ? NONE : $urandom_range(1, KINDS - 1);
      if (kind == NO_SECOND_LINE) begin
        kind = NONE;
      end
      case (kind)
        SHORT_LINE: s = plan_frame(s, width, period, height, kind, $urandom_range(0, height - 1), $urandom_range(1, pairs - 1));
        MID_SOL, MID_SOF: s = plan_frame(s, width, period, height, kind, $urandom_range(0, height - 1), $urandom_range(1, pairs - 1));
        EARLY_EOL: s = plan_frame(s, width, period, height, kind, $urandom_range(0, height - 1), $urandom_range(0, pairs - 2));
        NO_EOL: s = plan_frame(s, width, period, height, kind, $urandom_range(0, height - 1), 0);
        STRAY_VALID: s = plan_frame(s, width, period, height, kind, $urandom_range(0, height - 1), $urandom_range(0, period - pairs - 2));
        EARLY_SOL: s = plan_frame(s, width, period, height, kind, $urandom_range(2, height - 1), $urandom_range(1, period - pairs));
        SOF_AT_SLOT: s = plan_frame(s, width, period, height, kind, $urandom_range(1, height - 1), 0);
        EOL_ON_SOL: s = plan_frame(s, width, period, height, kind, $urandom_range(0, height - 1), 0);
        SHORT_PERIOD: s = plan_frame(s, width, period, height, kind, 0, $urandom_range(0, 31));
        LATE_SOL: s = plan_frame(s, width, period, height, kind, $urandom_range(2, height - 1), $urandom_range(1, 40));
        SOF_IN_FLUSH: s = plan_frame(s, width, period, height, kind, $urandom_range(0, 4), $urandom_range(0, period - 1));
        PIXEL_RESET: s = plan_frame(s, width, period, height, kind, $urandom_range(0, height + 4), $urandom_range(0, period - 1));
        default: s = plan_frame(s, width, period, height, kind, 0, 0);
      endcase
      if ($urandom_range(0, 2) != 0) begin
        s += $urandom_range(0, 300);
      end
    end
    end_cycle = s + 200;
    for (int i = 0; i < width_from.size(); i++) begin
      int limit = (i + 1 < width_from.size()) ? width_from[i + 1] : CYCLES;
      for (int c = width_from[i]; c < limit; c++) begin
        p_width[c] = 11'(width_value[i]);
      end
    end

    // reset
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_sol = 1'b0;
    in_eol = 1'b0;
    in_pix0 = '0;
    in_pix1 = '0;
    cfg_line_width = 11'd1920;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // the port stream starts at cycle 0; outputs of cycle c are compared
    // before the inputs of cycle c are applied
    for (cycle = 0; cycle < end_cycle; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check_cycle(cycle);
      end
      rst_n = ~p_rst[cycle + 1];
      in_valid = p_valid[cycle];
      in_sof = p_sof[cycle];
      in_sol = p_sol[cycle];
      in_eol = p_eol[cycle];
      in_pix0 = p_pix0[cycle];
      in_pix1 = p_pix1[cycle];
      cfg_line_width = p_width[cycle + 1];
    end

    $display("frames %0d, marker errors planned %0d seen %0d, frames done %0d, sof in flush %0d, output pairs %0d",
             frames, errors_planned, seen_errors, seen_done, seen_flush_events, seen_out_pairs);
    for (int k = 0; k < KINDS; k++) begin
      $display("kind %0d: %0d frames", k, kind_count[k]);
    end
    if (failed == 0 && seen_errors == errors_planned && seen_out_pairs > 0) begin
      $display("%0d passed, 0 failed", checked);
      $finish;
    end else begin
      $fatal(1, "%0d passed, %0d failed", checked, failed + int'(seen_errors != errors_planned));
    end
  end

endmodule
