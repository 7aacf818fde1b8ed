module rccb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        h_rst_n,
  input  logic        ahb_hsel,
  // the map ignores the byte address, the size, the sequential flag and
  // the unused data bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [10:0] reg_line_width,
  output logic [11:0] reg_m_r0,
  output logic [11:0] reg_m_r1,
  output logic [11:0] reg_m_g0,
  output logic [11:0] reg_m_g1,
  output logic [11:0] reg_m_b0,
  output logic [11:0] reg_m_b1,
  output logic [14:0] reg_ni,
  output logic [15:0] reg_ns,
  output logic [13:0] reg_knee,
  output logic        reg_commit,
  input  logic        commit_clear,
  input  logic        st_update,
  input  logic        st_marker_error,
  input  logic        st_sof_in_flush,
  input  logic [15:0] st_frame_count
);

  // word offsets
  localparam int LINE_WIDTH = 0;
  localparam int STATUS = 1;
  localparam int CMATRIX0 = 2;
  localparam int CMATRIX1 = 3;
  localparam int CMATRIX2 = 4;
  localparam int NOISE = 5;
  localparam int KNEE = 6;
  localparam int COMMIT = 8;

  // line width in units of four pixels
  localparam logic [8:0] WIDTH_MIN = 9'd16;
  localparam logic [8:0] WIDTH_MAX = 9'd480;
  localparam logic [13:0] KNEE_MAX = 14'd16382;

  // address phase, released by the port reset itself
  logic       active_q;
  logic       write_q;
  logic [5:0] offset_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      active_q <= 1'b0;
      write_q <= 1'b0;
      offset_q <= '0;
    end else if (ahb_hready) begin
      active_q <= ahb_hsel & ahb_htrans[1];
      write_q <= ahb_hwrite;
      offset_q <= ahb_haddr[7:2];
    end
  end

  // A transfer taken while the register file is still held by its
  // synchronized reset waits here until that reset ends.
  assign ahb_hreadyout = ~(active_q & ~h_rst_n);
  assign ahb_hresp = 1'b0;

  // write strobes
  logic write;
  logic [8:0] write_sel;

  assign write = active_q & write_q;

  always_comb begin
    write_sel = '0;
    for (int i = 0; i < 9; i++) begin
      write_sel[i] = write & (offset_q == 6'(i));
    end
  end

  // clamps
  logic [8:0]  width_next;
  logic [13:0] knee_next;

  always_comb begin
    if (ahb_hwdata[10:2] < WIDTH_MIN) begin
      width_next = WIDTH_MIN;
    end else if (ahb_hwdata[10:2] > WIDTH_MAX) begin
      width_next = WIDTH_MAX;
    end else begin
      width_next = ahb_hwdata[10:2];
    end
  end

  assign knee_next = (ahb_hwdata[13:0] > KNEE_MAX) ? KNEE_MAX : ahb_hwdata[13:0];

  // register file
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
  logic        commit_q;
  logic        marker_error_q;
  logic        sof_in_flush_q;
  logic [15:0] frame_count_q;

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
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
      commit_q <= 1'b1;
      marker_error_q <= 1'b0;
      sof_in_flush_q <= 1'b0;
      frame_count_q <= '0;
    end else begin
      if (write_sel[LINE_WIDTH]) begin
        width_q <= width_next;
      end
      if (write_sel[CMATRIX0]) begin
        m_r0_q <= ahb_hwdata[11:0];
        m_r1_q <= ahb_hwdata[27:16];
      end
      if (write_sel[CMATRIX1]) begin
        m_g0_q <= ahb_hwdata[11:0];
        m_g1_q <= ahb_hwdata[27:16];
      end
      if (write_sel[CMATRIX2]) begin
        m_b0_q <= ahb_hwdata[11:0];
        m_b1_q <= ahb_hwdata[27:16];
      end
      if (write_sel[NOISE]) begin
        ni_q <= ahb_hwdata[14:0];
        ns_q <= ahb_hwdata[31:16];
      end
      if (write_sel[KNEE]) begin
        knee_q <= knee_next;
      end

      // a set in the cycle of the copy keeps the flag for the next frame
      commit_q <= (commit_q & ~commit_clear) | (write_sel[COMMIT] & ahb_hwdata[0]);

      // a new event wins over a clear in the same cycle
      marker_error_q <= (marker_error_q & ~(write_sel[STATUS] & ahb_hwdata[0])) | (st_update & st_marker_error);
      sof_in_flush_q <= (sof_in_flush_q & ~(write_sel[STATUS] & ahb_hwdata[1])) | (st_update & st_sof_in_flush);
      if (st_update) begin
        frame_count_q <= st_frame_count;
      end
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    case (offset_q)
      6'(LINE_WIDTH): ahb_hrdata[10:2] = width_q;
      6'(STATUS): ahb_hrdata = {frame_count_q, 14'd0, sof_in_flush_q, marker_error_q};
      6'(CMATRIX0): ahb_hrdata = {4'd0, m_r1_q, 4'd0, m_r0_q};
      6'(CMATRIX1): ahb_hrdata = {4'd0, m_g1_q, 4'd0, m_g0_q};
      6'(CMATRIX2): ahb_hrdata = {4'd0, m_b1_q, 4'd0, m_b0_q};
      6'(NOISE): ahb_hrdata = {ns_q, 1'b0, ni_q};
      6'(KNEE): ahb_hrdata[13:0] = knee_q;
      6'(COMMIT): ahb_hrdata[0] = commit_q;
      default: ahb_hrdata = '0;
    endcase
  end

  assign reg_line_width = {width_q, 2'b00};
  assign reg_m_r0 = m_r0_q;
  assign reg_m_r1 = m_r1_q;
  assign reg_m_g0 = m_g0_q;
  assign reg_m_g1 = m_g1_q;
  assign reg_m_b0 = m_b0_q;
  assign reg_m_b1 = m_b1_q;
  assign reg_ni = ni_q;
  assign reg_ns = ns_q;
  assign reg_knee = knee_q;
  assign reg_commit = commit_q;

endmodule
