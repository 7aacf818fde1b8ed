module rccb (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_sol,
  input  logic        in_eol,
  input  logic [13:0] in_pix0,
  input  logic [13:0] in_pix1,

  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sol,
  output logic        out_eol,
  output logic [11:0] out_r0,
  output logic [11:0] out_g0,
  output logic [11:0] out_b0,
  output logic [11:0] out_r1,
  output logic [11:0] out_g1,
  output logic [11:0] out_b1,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        test_mode,
  // scan enable and chain inputs are connected when the chains are
  // inserted in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // resets
  logic p_rst_n;
  logic h_rst_n;

  rccb_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (p_rst_n)
  );

  rccb_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (h_rst_n)
  );

  // register values
  logic [10:0] reg_line_width;
  logic [11:0] reg_m_r0;
  logic [11:0] reg_m_r1;
  logic [11:0] reg_m_g0;
  logic [11:0] reg_m_g1;
  logic [11:0] reg_m_b0;
  logic [11:0] reg_m_b1;
  logic [14:0] reg_ni;
  logic [15:0] reg_ns;
  logic [13:0] reg_knee;
  logic        reg_commit;
  logic        commit_clear;
  logic        st_update;
  logic        st_marker_error;
  logic        st_sof_in_flush;
  logic [15:0] st_frame_count;

  // pixel-domain settings
  logic [10:0] cfg_line_width;
  logic [11:0] cfg_m_r0;
  logic [11:0] cfg_m_r1;
  logic [11:0] cfg_m_g0;
  logic [11:0] cfg_m_g1;
  logic [11:0] cfg_m_b0;
  logic [11:0] cfg_m_b1;
  logic [14:0] cfg_ni;
  logic [15:0] cfg_ns;
  logic [13:0] cfg_knee;
  logic        cfg_load;

  // line timing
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
  logic        ev_marker_error;
  logic        ev_sof_in_flush;
  logic        ev_frame_done;

  // memory requests
  logic [3:0]       lb_req_en;
  logic [3:0]       lb_req_we;
  logic [3:0][8:0]  lb_req_addr;
  logic [3:0][63:0] lb_req_wdata;
  logic [3:0][63:0] lb_rdata;
  logic [2:0]       cd_req_en;
  logic [2:0]       cd_req_we;
  logic [2:0][8:0]  cd_req_addr;
  logic [2:0][63:0] cd_req_wdata;
  logic [2:0][63:0] cd_rdata;
  logic [1:0]       cr_req_en;
  logic [1:0]       cr_req_we;
  logic [1:0][8:0]  cr_req_addr;
  logic [1:0][63:0] cr_req_wdata;
  logic [1:0][63:0] cr_rdata;
  logic             cr2_req_en;
  logic             cr2_req_we;
  logic [8:0]       cr2_req_addr;
  logic [63:0]      cr2_req_wdata;
  logic [63:0]      cr2_rdata;

  // pipeline between units
  logic                    col_valid;
  logic [3:0][13:0]        col_pix0;
  logic [3:0][13:0]        col_pix1;
  logic                    win_valid;
  logic [4:0][5:0][13:0]   win;
  logic                    win_odd_row;
  logic                    clear_valid;
  logic [13:0]             clear0;
  logic [13:0]             clear1;
  logic                    dclear_valid;
  logic [13:0]             dclear0;
  logic [13:0]             dclear1;
  logic                    sm_wr_en;
  logic                    sm_wr_sel;
  logic [8:0]              sm_wr_addr;
  logic [63:0]             sm_wr_data;
  logic                    delta_valid;
  logic signed [14:0]      delta_r;
  logic signed [14:0]      delta_g;
  logic signed [14:0]      delta_b;

  // control
  rccb_line_timer u_timer (
    .clk             (pix_clk),
    .rst_n           (p_rst_n),
    .in_valid        (in_valid),
    .in_sof          (in_sof),
    .in_sol          (in_sol),
    .in_eol          (in_eol),
    .in_pix0         (in_pix0),
    .in_pix1         (in_pix1),
    .cfg_line_width  (cfg_line_width),
    .px_valid        (px_valid),
    .px0             (px0),
    .px1             (px1),
    .tm_line_start   (tm_line_start),
    .tm_cyc          (tm_cyc),
    .tm_line         (tm_line),
    .tm_active       (tm_active),
    .tm_flush        (tm_flush),
    .tm_height       (tm_height),
    .tm_pairs        (tm_pairs),
    .sof_accept      (sof_accept),
    .out_enable      (out_enable),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_sol         (out_sol),
    .out_eol         (out_eol),
    .ev_marker_error (ev_marker_error),
    .ev_sof_in_flush (ev_sof_in_flush),
    .ev_frame_done   (ev_frame_done)
  );

  rccb_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .h_rst_n         (h_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .reg_line_width  (reg_line_width),
    .reg_m_r0        (reg_m_r0),
    .reg_m_r1        (reg_m_r1),
    .reg_m_g0        (reg_m_g0),
    .reg_m_g1        (reg_m_g1),
    .reg_m_b0        (reg_m_b0),
    .reg_m_b1        (reg_m_b1),
    .reg_ni          (reg_ni),
    .reg_ns          (reg_ns),
    .reg_knee        (reg_knee),
    .reg_commit      (reg_commit),
    .commit_clear    (commit_clear),
    .st_update       (st_update),
    .st_marker_error (st_marker_error),
    .st_sof_in_flush (st_sof_in_flush),
    .st_frame_count  (st_frame_count)
  );

  rccb_settings_xfer u_xfer (
    .hclk            (hclk),
    .h_rst_n         (h_rst_n),
    .pix_clk         (pix_clk),
    .p_rst_n         (p_rst_n),
    .test_mode       (test_mode),
    .reg_line_width  (reg_line_width),
    .reg_m_r0        (reg_m_r0),
    .reg_m_r1        (reg_m_r1),
    .reg_m_g0        (reg_m_g0),
    .reg_m_g1        (reg_m_g1),
    .reg_m_b0        (reg_m_b0),
    .reg_m_b1        (reg_m_b1),
    .reg_ni          (reg_ni),
    .reg_ns          (reg_ns),
    .reg_knee        (reg_knee),
    .reg_commit      (reg_commit),
    .commit_clear    (commit_clear),
    .st_update       (st_update),
    .st_marker_error (st_marker_error),
    .st_sof_in_flush (st_sof_in_flush),
    .st_frame_count  (st_frame_count),
    .sof_accept      (sof_accept),
    .ev_marker_error (ev_marker_error),
    .ev_sof_in_flush (ev_sof_in_flush),
    .ev_frame_done   (ev_frame_done),
    .cfg_line_width  (cfg_line_width),
    .cfg_m_r0        (cfg_m_r0),
    .cfg_m_r1        (cfg_m_r1),
    .cfg_m_g0        (cfg_m_g0),
    .cfg_m_g1        (cfg_m_g1),
    .cfg_m_b0        (cfg_m_b0),
    .cfg_m_b1        (cfg_m_b1),
    .cfg_ni          (cfg_ni),
    .cfg_ns          (cfg_ns),
    .cfg_knee        (cfg_knee),
    .cfg_load        (cfg_load)
  );

  // front end
  rccb_window u_window (
    .clk           (pix_clk),
    .rst_n         (p_rst_n),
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

  rccb_interp u_interp (
    .clk         (pix_clk),
    .rst_n       (p_rst_n),
    .cfg_ni      (cfg_ni),
    .win_valid   (win_valid),
    .win         (win),
    .win_odd_row (win_odd_row),
    .clear_valid (clear_valid),
    .clear0      (clear0),
    .clear1      (clear1)
  );

  rccb_clear_delay u_clear_delay (
    .clk           (pix_clk),
    .rst_n         (p_rst_n),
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

  // smoother
  rccb_smoother u_smoother (
    .clk           (pix_clk),
    .rst_n         (p_rst_n),
    .test_mode     (test_mode),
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

  // back end
  rccb_upsample u_upsample (
    .clk           (pix_clk),
    .rst_n         (p_rst_n),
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

  rccb_recombine u_recombine (
    .clk           (pix_clk),
    .rst_n         (p_rst_n),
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

  // line buffers
  rccb_sram u_sram_lb0 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (lb_req_en[0]),
    .req_we    (lb_req_we[0]),
    .req_addr  (lb_req_addr[0]),
    .req_wdata (lb_req_wdata[0]),
    .rdata     (lb_rdata[0])
  );

  rccb_sram u_sram_lb1 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (lb_req_en[1]),
    .req_we    (lb_req_we[1]),
    .req_addr  (lb_req_addr[1]),
    .req_wdata (lb_req_wdata[1]),
    .rdata     (lb_rdata[1])
  );

  rccb_sram u_sram_lb2 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (lb_req_en[2]),
    .req_we    (lb_req_we[2]),
    .req_addr  (lb_req_addr[2]),
    .req_wdata (lb_req_wdata[2]),
    .rdata     (lb_rdata[2])
  );

  rccb_sram u_sram_lb3 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (lb_req_en[3]),
    .req_we    (lb_req_we[3]),
    .req_addr  (lb_req_addr[3]),
    .req_wdata (lb_req_wdata[3]),
    .rdata     (lb_rdata[3])
  );

  // clear delay lines
  rccb_sram u_sram_cd0 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (cd_req_en[0]),
    .req_we    (cd_req_we[0]),
    .req_addr  (cd_req_addr[0]),
    .req_wdata (cd_req_wdata[0]),
    .rdata     (cd_rdata[0])
  );

  rccb_sram u_sram_cd1 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (cd_req_en[1]),
    .req_we    (cd_req_we[1]),
    .req_addr  (cd_req_addr[1]),
    .req_wdata (cd_req_wdata[1]),
    .rdata     (cd_rdata[1])
  );

  rccb_sram u_sram_cd2 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (cd_req_en[2]),
    .req_we    (cd_req_we[2]),
    .req_addr  (cd_req_addr[2]),
    .req_wdata (cd_req_wdata[2]),
    .rdata     (cd_rdata[2])
  );

  // smoothed rows and guide row
  rccb_sram u_sram_cr0 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (cr_req_en[0]),
    .req_we    (cr_req_we[0]),
    .req_addr  (cr_req_addr[0]),
    .req_wdata (cr_req_wdata[0]),
    .rdata     (cr_rdata[0])
  );

  rccb_sram u_sram_cr1 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (cr_req_en[1]),
    .req_we    (cr_req_we[1]),
    .req_addr  (cr_req_addr[1]),
    .req_wdata (cr_req_wdata[1]),
    .rdata     (cr_rdata[1])
  );

  rccb_sram u_sram_cr2 (
    .clk       (pix_clk),
    .rst_n     (p_rst_n),
    .req_en    (cr2_req_en),
    .req_we    (cr2_req_we),
    .req_addr  (cr2_req_addr),
    .req_wdata (cr2_req_wdata),
    .rdata     (cr2_rdata)
  );

  assign scan_out = '0;

endmodule
