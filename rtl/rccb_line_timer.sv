module rccb_line_timer
  import rccb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_sol,
  input  logic        in_eol,
  input  logic [13:0] in_pix0,
  input  logic [13:0] in_pix1,
  input  logic [10:0] cfg_line_width,
  output logic        px_valid,
  output logic [13:0] px0,
  output logic [13:0] px1,
  output logic        tm_line_start,
  output logic [10:0] tm_cyc,
  output logic [11:0] tm_line,
  output logic        tm_active,
  output logic        tm_flush,
  output logic [11:0] tm_height,
  output logic [9:0]  tm_pairs,
  output logic        sof_accept,
  output logic        out_enable,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sol,
  output logic        out_eol,
  output logic        ev_marker_error,
  output logic        ev_sof_in_flush,
  output logic        ev_frame_done
);

  // An abandoned frame keeps its line timing for this many cycles after the
  // offending input is registered, so that the pairs before it still leave
  // with out_valid and the first pair at or after it does not.
  localparam int ABANDON_DELAY = T_OUT - 2;
  localparam int ABANDON_W = $clog2(ABANDON_DELAY + 1);

  logic [PERIOD_W-1:0]  count_q;
  logic [PERIOD_W-1:0]  period_last_q;
  logic [ROW_W-1:0]     line_q;
  logic [ROW_W-1:0]     height_q;
  logic [2:0]           flush_line_q;
  logic [ABANDON_W-1:0] abandon_count_q;
  logic                 run_q;
  logic                 flush_q;
  logic                 measured_q;
  logic                 body_q;
  logic                 abandon_q;
  logic                 line_start_q;
  logic                 sof_accept_q;
  logic                 px_valid_q;
  logic [PIX_W-1:0]     px0_q;
  logic [PIX_W-1:0]     px1_q;
  logic                 out_enable_q;
  logic                 out_valid_q;
  logic                 out_sof_q;
  logic                 out_sol_q;
  logic                 out_eol_q;
  logic                 marker_error_q;
  logic                 sof_in_flush_q;
  logic                 frame_done_q;

  // frame geometry
  logic [9:0]          pairs;
  logic [LINE_W-1:0]   eol_count;
  logic [LINE_W-1:0]   out_last_count;
  logic [PERIOD_W-1:0] min_period_count;

  assign pairs = cfg_line_width[10:1];
  assign eol_count = LINE_W'(pairs) - LINE_W'(2);
  assign out_last_count = LINE_W'(pairs) + LINE_W'(T_OUT - 2);
  assign min_period_count = PERIOD_W'(pairs) + PERIOD_W'(MIN_HBLANK - 1);

  // expected positions
  logic count_full;
  logic slot;
  logic eol_slot;
  logic last_flush;

  assign count_full = &count_q;
  assign slot = measured_q & (count_q == period_last_q);
  assign eol_slot = count_q[LINE_W-1:0] == eol_count;
  assign last_flush = flush_line_q == 3'(FLUSH_LINES - 1);

  // marker checks while input lines arrive
  logic checking;
  logic body_error;
  logic gap;
  logic line_ok;
  logic next_line;
  logic gap_error;
  logic frame_end;
  logic start_error;
  logic marker_error;

  assign checking = run_q & ~abandon_q & ~flush_q;
  assign body_error = checking & body_q & (~in_valid | in_sof | in_sol | (in_eol ^ eol_slot));
  assign gap = checking & ~body_q;
  assign line_ok = in_valid & in_sol & ~in_sof & ~in_eol & (measured_q ? slot : count_q >= min_period_count);
  assign next_line = gap & line_ok;
  assign gap_error = gap & (in_valid ? ~line_ok : ~measured_q & count_full);
  assign frame_end = gap & slot & ~in_valid;
  assign marker_error = body_error | gap_error | start_error;

  // flush lines and frame starts
  logic flushing;
  logic frame_done;
  logic flush_next;
  logic start_frame;
  logic sof_in_flush;
  logic input_start;
  logic line_start;
  logic abandon_last;

  assign flushing = run_q & flush_q;
  assign frame_done = flushing & slot & last_flush;
  assign flush_next = flushing & slot & ~last_flush;
  assign start_frame = in_valid & in_sof & in_sol & (~run_q | abandon_q | frame_done);
  // a frame whose first pair also ends the line starts and is abandoned at once
  assign start_error = start_frame & in_eol;
  assign sof_in_flush = flushing & in_valid & in_sof & ~start_frame;
  assign input_start = start_frame | next_line;
  assign line_start = input_start | frame_end | flush_next;
  assign abandon_last = abandon_q & (abandon_count_q == '0);

  // line and frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      line_q <= '0;
      height_q <= '0;
      flush_line_q <= '0;
      abandon_count_q <= '0;
      run_q <= 1'b0;
      flush_q <= 1'b0;
      measured_q <= 1'b0;
      body_q <= 1'b0;
      abandon_q <= 1'b0;
      line_start_q <= 1'b0;
      sof_accept_q <= 1'b0;
      px_valid_q <= 1'b0;
    end else begin
      if (line_start) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + PERIOD_W'(!count_full);
      end

      if (start_frame) begin
        line_q <= '0;
      end else if (line_start) begin
        line_q <= line_q + 1'b1;
      end

      if (frame_end) begin
        height_q <= line_q + 1'b1;
      end

      if (frame_end) begin
        flush_line_q <= '0;
      end else if (flush_next) begin
        flush_line_q <= flush_line_q + 1'b1;
      end

      if (marker_error) begin
        abandon_count_q <= ABANDON_W'(ABANDON_DELAY);
      end else if (abandon_q && !abandon_last) begin
        abandon_count_q <= abandon_count_q - 1'b1;
      end

      run_q <= start_frame | (run_q & ~frame_done & ~abandon_last);
      flush_q <= ~start_frame & ~frame_done & (flush_q | frame_end);
      measured_q <= ~start_frame & (measured_q | next_line);
      body_q <= (input_start | (body_q & ~eol_slot)) & ~marker_error;
      abandon_q <= marker_error | (~start_frame & abandon_q & ~abandon_last);
      line_start_q <= line_start;
      sof_accept_q <= start_frame;
      px_valid_q <= input_start | (body_q & in_valid);
    end
  end

  // measured between the first two lines
  always_ff @(posedge clk) begin
    if (next_line && !measured_q) begin
      period_last_q <= count_q;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    px0_q <= in_pix0;
    px1_q <= in_pix1;
  end

  // output markers
  logic out_rows;
  logic out_first;
  logic out_last;
  logic out_head;

  assign out_rows = run_q & (line_q >= ROW_W'(FLUSH_LINES));
  assign out_first = out_rows & (count_q == PERIOD_W'(T_OUT - 2));
  assign out_last = count_q[LINE_W-1:0] == out_last_count;
  assign out_head = count_q == PERIOD_W'(T_OUT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_enable_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_sof_q <= 1'b0;
      out_sol_q <= 1'b0;
      out_eol_q <= 1'b0;
    end else begin
      out_enable_q <= ~start_frame & ~abandon_last & (out_first | (out_enable_q & ~out_last));
      out_valid_q <= out_enable_q;
      out_sof_q <= out_enable_q & out_head & (line_q == ROW_W'(FLUSH_LINES));
      out_sol_q <= out_enable_q & out_head;
      out_eol_q <= out_enable_q & out_last;
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_error_q <= 1'b0;
      sof_in_flush_q <= 1'b0;
      frame_done_q <= 1'b0;
    end else begin
      marker_error_q <= marker_error;
      sof_in_flush_q <= sof_in_flush;
      frame_done_q <= frame_done;
    end
  end

  assign px_valid = px_valid_q;
  assign px0 = px0_q;
  assign px1 = px1_q;
  assign tm_line_start = line_start_q;
  assign tm_cyc = |count_q[PERIOD_W-1:LINE_W] ? {LINE_W{1'b1}} : count_q[LINE_W-1:0];
  assign tm_line = line_q;
  assign tm_active = run_q;
  assign tm_flush = flush_q;
  assign tm_height = height_q;
  assign tm_pairs = pairs;
  assign sof_accept = sof_accept_q;
  assign out_enable = out_enable_q;
  assign out_valid = out_valid_q;
  assign out_sof = out_sof_q;
  assign out_sol = out_sol_q;
  assign out_eol = out_eol_q;
  assign ev_marker_error = marker_error_q;
  assign ev_sof_in_flush = sof_in_flush_q;
  assign ev_frame_done = frame_done_q;

  // a measured period always leaves the minimum blanking
  assert property (@(posedge clk) disable iff (!rst_n) slot |-> !body_q);

  // line widths are multiples of 4
  assert property (@(posedge clk) disable iff (!rst_n) cfg_line_width[1:0] == 2'b00);

endmodule
