module rccb_settings_xfer
  import rccb_pkg::*;
(
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        pix_clk,
  input  logic        p_rst_n,
  input  logic        test_mode,
  // bits [1:0] of the line width are always zero and are not carried
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0] reg_line_width,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0] reg_m_r0,
  input  logic [11:0] reg_m_r1,
  input  logic [11:0] reg_m_g0,
  input  logic [11:0] reg_m_g1,
  input  logic [11:0] reg_m_b0,
  input  logic [11:0] reg_m_b1,
  input  logic [14:0] reg_ni,
  input  logic [15:0] reg_ns,
  input  logic [13:0] reg_knee,
  input  logic        reg_commit,
  output logic        commit_clear,
  output logic        st_update,
  output logic        st_marker_error,
  output logic        st_sof_in_flush,
  output logic [15:0] st_frame_count,
  input  logic        sof_accept,
  input  logic        ev_marker_error,
  input  logic        ev_sof_in_flush,
  input  logic        ev_frame_done,
  output logic [10:0] cfg_line_width,
  output logic [11:0] cfg_m_r0,
  output logic [11:0] cfg_m_r1,
  output logic [11:0] cfg_m_g0,
  output logic [11:0] cfg_m_g1,
  output logic [11:0] cfg_m_b0,
  output logic [11:0] cfg_m_b1,
  output logic [14:0] cfg_ni,
  output logic [15:0] cfg_ns,
  output logic [13:0] cfg_knee,
  output logic        cfg_load
);

  // Both directions use level handshakes (request up, acknowledge up,
  // request down, acknowledge down). A side that is reset alone drops its
  // own signal and the other side returns to idle without a transfer,
  // where a toggle pair would come out of step and make a false one. The
  // fabric side takes a pixel side in reset as a withdrawn request, so the
  // first start of frame after that reset can request at once.
  localparam int WINDOW_W = $clog2(ACK_WINDOW + 1);

  // each domain's reset seen in the other
  logic pix_up_h;
  logic fabric_up_p;

  rccb_reset_sync u_pix_up_sync (
    .clk       (hclk),
    .rst_in_n  (p_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_up_h)
  );

  rccb_reset_sync u_fabric_up_sync (
    .clk       (pix_clk),
    .rst_in_n  (h_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_up_p)
  );

  // handshake signals
  logic set_req_q;
  logic set_req_h;
  logic set_ack_q;
  logic set_ack_p;
  logic st_req_q;
  logic st_req_h;
  logic st_ack_q;
  logic st_ack_p;

  // settings handshake, fabric side
  logic copy_q;

  rccb_sync u_set_req_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (set_req_q),
    .q     (set_req_h)
  );

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      copy_q <= 1'b0;
      set_ack_q <= 1'b0;
    end else begin
      copy_q <= pix_up_h & set_req_h & ~set_ack_q & ~copy_q;
      set_ack_q <= copy_q | (set_ack_q & set_req_h & pix_up_h);
    end
  end

  assign commit_clear = copy_q & reg_commit;

  // transfer register, changed only in the copy cycle
  logic [8:0]  xfer_width_q;
  logic [11:0] xfer_m_r0_q;
  logic [11:0] xfer_m_r1_q;
  logic [11:0] xfer_m_g0_q;
  logic [11:0] xfer_m_g1_q;
  logic [11:0] xfer_m_b0_q;
  logic [11:0] xfer_m_b1_q;
  logic [14:0] xfer_ni_q;
  logic [15:0] xfer_ns_q;
  logic [13:0] xfer_knee_q;

  always_ff @(posedge hclk) begin
    if (commit_clear) begin
      xfer_width_q <= reg_line_width[10:2];
      xfer_m_r0_q <= reg_m_r0;
      xfer_m_r1_q <= reg_m_r1;
      xfer_m_g0_q <= reg_m_g0;
      xfer_m_g1_q <= reg_m_g1;
      xfer_m_b0_q <= reg_m_b0;
      xfer_m_b1_q <= reg_m_b1;
      xfer_ni_q <= reg_ni;
      xfer_ns_q <= reg_ns;
      xfer_knee_q <= reg_knee;
    end
  end

  // settings handshake, pixel side
  logic                request;
  logic [WINDOW_W-1:0] window_q;
  logic                load_q;
  logic                loaded_q;

  rccb_sync u_set_ack_sync (
    .clk   (pix_clk),
    .rst_n (p_rst_n),
    .d     (set_ack_q),
    .q     (set_ack_p)
  );

  // A request made while the fabric side is in reset is held and answered
  // once that reset ends, normally too late for the window.
  assign request = sof_accept & ~set_req_q & ~set_ack_p;

  always_ff @(posedge pix_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      set_req_q <= 1'b0;
      window_q <= '0;
      load_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      set_req_q <= request | (set_req_q & ~(fabric_up_p & set_ack_p));
      if (request) begin
        window_q <= WINDOW_W'(ACK_WINDOW);
      end else if (window_q != '0) begin
        window_q <= window_q - 1'b1;
      end
      load_q <= fabric_up_p & set_req_q & set_ack_p & (window_q != '0);
      loaded_q <= load_q;
    end
  end

  // shadow registers
  logic [8:0]  width_q;
  logic [11:0] m_r0_q;
  logic [11:0] m_r1_q;
  logic [11:0] m_g0_q;
  logic [11:0] m_g1_q;
  logic [11:0] m_b0_q;
  logic [11:0] m_b1_q;
  logic [14:0] ni_q;
  logic [15:0] ns_q;
  logic [13:0] knee_q;

  always_ff @(posedge pix_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      width_q <= 9'd480;
      m_r0_q <= 12'd1024;
      m_r1_q <= 12'd0;
      m_g0_q <= -12'sd256;
      m_g1_q <= -12'sd256;
      m_b0_q <= 12'd0;
      m_b1_q <= 12'd1024;
      ni_q <= 15'd64;
      ns_q <= 16'd256;
      knee_q <= 14'd12288;
    end else if (load_q) begin
      width_q <= xfer_width_q;
      m_r0_q <= xfer_m_r0_q;
      m_r1_q <= xfer_m_r1_q;
      m_g0_q <= xfer_m_g0_q;
      m_g1_q <= xfer_m_g1_q;
      m_b0_q <= xfer_m_b0_q;
      m_b1_q <= xfer_m_b1_q;
      ni_q <= xfer_ni_q;
      ns_q <= xfer_ns_q;
      knee_q <= xfer_knee_q;
    end
  end

  assign cfg_line_width = {width_q, 2'b00};
  assign cfg_m_r0 = m_r0_q;
  assign cfg_m_r1 = m_r1_q;
  assign cfg_m_g0 = m_g0_q;
  assign cfg_m_g1 = m_g1_q;
  assign cfg_m_b0 = m_b0_q;
  assign cfg_m_b1 = m_b1_q;
  assign cfg_ni = ni_q;
  assign cfg_ns = ns_q;
  assign cfg_knee = knee_q;
  assign cfg_load = loaded_q;

  // status collection, pixel side
  logic        marker_pending_q;
  logic        flush_pending_q;
  logic        count_pending_q;
  logic [15:0] frame_count_q;
  logic        send;

  rccb_sync u_st_ack_sync (
    .clk   (pix_clk),
    .rst_n (p_rst_n),
    .d     (st_ack_q),
    .q     (st_ack_p)
  );

  assign send = fabric_up_p & ~st_req_q & ~st_ack_p & (marker_pending_q | flush_pending_q | count_pending_q);

  always_ff @(posedge pix_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      marker_pending_q <= 1'b0;
      flush_pending_q <= 1'b0;
      count_pending_q <= 1'b0;
      frame_count_q <= '0;
      st_req_q <= 1'b0;
    end else begin
      marker_pending_q <= ev_marker_error | (marker_pending_q & ~send);
      flush_pending_q <= ev_sof_in_flush | (flush_pending_q & ~send);
      count_pending_q <= ev_frame_done | (count_pending_q & ~send);
      if (ev_frame_done) begin
        frame_count_q <= frame_count_q + 1'b1;
      end
      st_req_q <= send | (st_req_q & ~(fabric_up_p & st_ack_p));
    end
  end

  // status transfer register, changed only when a request goes up
  logic        st_marker_error_q;
  logic        st_sof_in_flush_q;
  logic [15:0] st_frame_count_q;

  always_ff @(posedge pix_clk) begin
    if (send) begin
      st_marker_error_q <= marker_pending_q;
      st_sof_in_flush_q <= flush_pending_q;
      st_frame_count_q <= frame_count_q;
    end
  end

  // status handshake, fabric side
  logic take_q;

  rccb_sync u_st_req_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (st_req_q),
    .q     (st_req_h)
  );

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      take_q <= 1'b0;
      st_ack_q <= 1'b0;
    end else begin
      take_q <= pix_up_h & st_req_h & ~st_ack_q & ~take_q;
      st_ack_q <= take_q | (st_ack_q & st_req_h & pix_up_h);
    end
  end

  assign st_update = take_q;
  assign st_marker_error = st_marker_error_q;
  assign st_sof_in_flush = st_sof_in_flush_q;
  assign st_frame_count = st_frame_count_q;

  // handshake order
  assert property (@(posedge pix_clk) disable iff (!p_rst_n) request |-> !set_ack_p);
  assert property (@(posedge hclk) disable iff (!h_rst_n) copy_q |-> !set_ack_q);

endmodule
