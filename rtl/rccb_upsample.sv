module rccb_upsample
  import rccb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tm_line_start,
  input  logic [10:0] tm_cyc,
  input  logic [11:0] tm_line,
  input  logic        tm_active,
  input  logic        tm_flush,
  input  logic [11:0] tm_height,
  input  logic [9:0]  tm_pairs,
  input  logic [11:0] cfg_m_r0, cfg_m_r1, cfg_m_g0, cfg_m_g1, cfg_m_b0, cfg_m_b1,
  input  logic        sm_wr_en,
  input  logic        sm_wr_sel,
  input  logic [8:0]  sm_wr_addr,
  input  logic [63:0] sm_wr_data,
  output logic [1:0]        cr_req_en,
  output logic [1:0]        cr_req_we,
  output logic [1:0][8:0]   cr_req_addr,
  output logic [1:0][63:0]  cr_req_wdata,
  input  logic [1:0][63:0]  cr_rdata,
  output logic                       delta_valid,
  output logic signed [14:0]         delta_r,
  output logic signed [14:0]         delta_g,
  output logic signed [14:0]         delta_b
);

  // word a is read at 2a + READ_START, which must be odd and earlier than
  // the smoother's write of the word at 2a + T_SMOOTH_WRITE
  localparam int MATRIX_STAGES = 2;
  localparam int BLEND_STAGES = 1;
  localparam int READ_START = T_DELTA - MATRIX_STAGES - BLEND_STAGES - SRAM_READ_LATENCY;
  localparam int FIRST_OUTPUT_LINE = 5;

  // line 3 writes smoothed row 0 and has no output row, but the memories are
  // read on it as well so that every write follows a read of its word
  localparam int FIRST_READ_LINE = 3;

  // per-line row selection
  logic        read_line_q;
  logic        output_line_q;
  logic        near_odd_q;
  logic        far_is_near_q;
  logic [11:0] row;
  logic        top_row;
  logic        bottom_row;

  assign row = tm_line - 12'(FIRST_OUTPUT_LINE);
  assign top_row = tm_line == 12'(FIRST_OUTPUT_LINE);
  assign bottom_row = tm_flush && (row == tm_height - 12'd1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_line_q <= 1'b0;
      output_line_q <= 1'b0;
    end else if (tm_line_start) begin
      read_line_q <= tm_active && (tm_line >= 12'(FIRST_READ_LINE));
      output_line_q <= tm_active && (tm_line >= 12'(FIRST_OUTPUT_LINE));
    end

  always_ff @(posedge clk)
    if (tm_line_start) begin
      near_odd_q <= row[1];
      far_is_near_q <= top_row || bottom_row;
    end

  // read requests in odd cycles
  logic [10:0] read_offset;
  logic        read_en;
  logic [8:0]  read_addr;

  assign read_offset = tm_cyc - 11'(READ_START);
  assign read_en = read_line_q && tm_cyc[0] && (tm_cyc >= 11'(READ_START)) && (read_offset < {1'b0, tm_pairs});
  assign read_addr = read_offset[9:1];

  // smoother writes in even cycles pass through unchanged
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_hit;

    assign write_hit = sm_wr_en && (sm_wr_sel == 1'(bank));
    assign cr_req_en[bank] = write_hit || read_en;
    assign cr_req_we[bank] = write_hit;
    assign cr_req_addr[bank] = write_hit ? sm_wr_addr : read_addr;
    assign cr_req_wdata[bank] = sm_wr_data;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(sm_wr_en && read_en));

  // column valid follows the read by the memory latency, two columns a word
  logic [SRAM_READ_LATENCY:0] read_delay_q;
  logic                       column_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_delay_q <= '0;
    else
      read_delay_q <= {read_delay_q[SRAM_READ_LATENCY-1:0], read_en};

  assign column_valid = output_line_q && (read_delay_q[SRAM_READ_LATENCY-1] || read_delay_q[SRAM_READ_LATENCY]);

  // near and far rows of the column, even column in the even cycle
  logic                     column_odd;
  logic [1:0][31:0]         column_word;
  logic [31:0]              near_word;
  logic [31:0]              far_word;

  assign column_odd = tm_cyc[0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_column
    assign column_word[bank] = column_odd ? cr_rdata[bank][63:32] : cr_rdata[bank][31:0];
  end

  assign near_word = column_word[near_odd_q];
  assign far_word = far_is_near_q ? near_word : column_word[~near_odd_q];

  // vertical blend
  logic signed [DIFF_W-1:0] blend_r_q;
  logic signed [DIFF_W-1:0] blend_b_q;

  function automatic logic signed [DIFF_W-1:0] blend(input logic signed [DIFF_W-1:0] near, input logic signed [DIFF_W-1:0] far);
    logic signed [DIFF_W+1:0] near_wide;
    logic signed [DIFF_W+1:0] far_wide;
    logic signed [DIFF_W+1:0] sum;
    near_wide = (DIFF_W+2)'(near);
    far_wide = (DIFF_W+2)'(far);
    sum = (near_wide <<< 1) + near_wide + far_wide + (DIFF_W+2)'(2);
    return DIFF_W'(sum >>> 2);
  endfunction

  always_ff @(posedge clk) begin
    blend_r_q <= blend(near_word[15:0], far_word[15:0]);
    blend_b_q <= blend(near_word[31:16], far_word[31:16]);
  end

  // inverse matrix
  rccb_matrix u_matrix (
    .clk     (clk),
    .blend_r (blend_r_q),
    .blend_b (blend_b_q),
    .m_r0    (cfg_m_r0),
    .m_r1    (cfg_m_r1),
    .m_g0    (cfg_m_g0),
    .m_g1    (cfg_m_g1),
    .m_b0    (cfg_m_b0),
    .m_b1    (cfg_m_b1),
    .delta_r (delta_r),
    .delta_g (delta_g),
    .delta_b (delta_b)
  );

  logic [BLEND_STAGES+MATRIX_STAGES-1:0] valid_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[BLEND_STAGES+MATRIX_STAGES-2:0], column_valid};

  assign delta_valid = valid_q[BLEND_STAGES+MATRIX_STAGES-1];

endmodule
