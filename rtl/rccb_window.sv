module rccb_window
  import rccb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        px_valid,
  input  logic [13:0] px0,
  input  logic [13:0] px1,
  input  logic        tm_line_start,
  input  logic [10:0] tm_cyc,
  input  logic [11:0] tm_line,
  input  logic        tm_active,
  input  logic        tm_flush,
  input  logic [11:0] tm_height,
  input  logic [9:0]  tm_pairs,
  output logic [3:0]        lb_req_en,
  output logic [3:0]        lb_req_we,
  output logic [3:0][8:0]   lb_req_addr,
  output logic [3:0][63:0]  lb_req_wdata,
  input  logic [3:0][63:0]  lb_rdata,
  output logic              col_valid,
  output logic [3:0][13:0]  col_pix0,
  output logic [3:0][13:0]  col_pix1,
  output logic              win_valid,
  output logic [4:0][5:0][13:0] win,
  output logic              win_odd_row
);

  // input row t, delayed to the column stream
  logic [T_COL:1][13:0] row_pix0_q;
  logic [T_COL:1][13:0] row_pix1_q;

  always_ff @(posedge clk) begin
    row_pix0_q <= {row_pix0_q[T_COL-1:1], px0};
    row_pix1_q <= {row_pix1_q[T_COL-1:1], px1};
  end

  // writes follow the line schedule, which covers exactly the valid pairs of an input line
  /* verilator lint_off UNUSEDSIGNAL */
  logic px_valid_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign px_valid_unused = px_valid;

  // line settings
  logic [11:0] below_height;
  logic        bottom0;
  logic        bottom1;
  logic [1:0]  rotate_q;
  logic [3:0]  write_sel_q;
  logic [8:0]  last_addr;
  logic        top0_q;
  logic        top1_q;
  logic        bottom0_q;
  logic        bottom1_q;
  logic        window_line_q;
  logic        odd_row_q;

  assign below_height = tm_line - tm_height;
  assign bottom0 = tm_flush && (below_height == 12'd0);
  assign bottom1 = tm_flush && (below_height == 12'd1);

  // the shadow loads a new width early in line 0, so the width is not latched
  assign last_addr = tm_pairs[9:1] - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_q      <= '0;
      write_sel_q   <= '0;
      top0_q        <= 1'b0;
      top1_q        <= 1'b0;
      bottom0_q     <= 1'b0;
      bottom1_q     <= 1'b0;
      window_line_q <= 1'b0;
      odd_row_q     <= 1'b0;
    end else if (tm_line_start) begin
      rotate_q      <= tm_line[1:0];
      write_sel_q   <= (tm_active && !tm_flush) ? (4'b0001 << tm_line[1:0]) : 4'b0000;
      top0_q        <= tm_line == 12'd2;
      top1_q        <= tm_line == 12'd3;
      bottom0_q     <= bottom0;
      bottom1_q     <= bottom1;
      window_line_q <= (tm_line >= 12'd2) && (!tm_flush || bottom0 || bottom1);
      odd_row_q     <= tm_line[0];
    end
  end

  // line buffer requests: read word a at m = 2a+1, write it at m = 2a+2
  logic       read_q;
  logic       write_slot_q;
  logic [8:0] addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      write_slot_q <= 1'b0;
      addr_q       <= '0;
    end else begin
      read_q       <= tm_active && (tm_line_start || (write_slot_q && (addr_q != last_addr)));
      write_slot_q <= tm_active && read_q && !tm_line_start;
      if (tm_line_start) begin
        addr_q <= '0;
      end else if (write_slot_q) begin
        addr_q <= addr_q + 9'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lb_req_we[i]    = write_slot_q && write_sel_q[i];
      lb_req_en[i]    = read_q || lb_req_we[i];
      lb_req_addr[i]  = addr_q;
      lb_req_wdata[i] = {8'd0, row_pix1_q[1], row_pix0_q[1], row_pix1_q[2], row_pix0_q[2]};
    end
  end

  // column stream: word a is held while pairs 2a and 2a+1 pass
  // the rotation and the pair within the word are decoded into registered one-hot picks, so the
  // path from the line buffer capture registers to the smoother is a single and-or
  logic [1:0]            rotate_next;
  logic [3:0][3:0][1:0]  pick_q;
  logic [4:0][1:0][13:0] rows;

  assign rotate_next = tm_line_start ? tm_line[1:0] : rotate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 4; i++) begin
          pick_q[p][i][0] <= (2'(rotate_next + 2'(p)) == 2'(i)) && tm_cyc[0];
          pick_q[p][i][1] <= (2'(rotate_next + 2'(p)) == 2'(i)) && !tm_cyc[0];
        end
      end
    end
  end

  // bits 63:56 of a line buffer word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0] lb_word;
  /* verilator lint_on UNUSEDSIGNAL */
  assign lb_word = lb_rdata;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rows[p] = '0;
      for (int i = 0; i < 4; i++) begin
        rows[p] = rows[p] | ({28{pick_q[p][i][0]}} & lb_word[i][27:0]) | ({28{pick_q[p][i][1]}} & lb_word[i][55:28]);
      end
    end
    rows[4][0] = row_pix0_q[T_COL];
    rows[4][1] = row_pix1_q[T_COL];
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      col_pix0[r] = rows[r+1][0];
      col_pix1[r] = rows[r+1][1];
    end
  end

  // column and window strobes
  logic last_col_pair;
  logic col_valid_q;
  logic shift_q;
  logic first_shift_q;
  logic last_shift_q;
  logic window_run_q;

  assign last_col_pair = tm_cyc == ({1'b0, tm_pairs} + 11'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid_q   <= 1'b0;
      shift_q       <= 1'b0;
      first_shift_q <= 1'b0;
      last_shift_q  <= 1'b0;
      window_run_q  <= 1'b0;
    end else begin
      col_valid_q   <= tm_active && (tm_cyc == 11'd3 || (col_valid_q && !last_col_pair));
      shift_q       <= col_valid_q;
      first_shift_q <= col_valid_q && !shift_q;
      last_shift_q  <= col_valid_q && last_col_pair;
      window_run_q  <= shift_q;
    end
  end

  assign col_valid = col_valid_q;

  // row mirror at the top and bottom of the frame
  logic [4:0][1:0][13:0] mirrored;

  always_comb begin
    mirrored[0] = top0_q ? rows[4] : (top1_q ? rows[2] : rows[0]);
    mirrored[1] = top0_q ? rows[3] : rows[1];
    mirrored[2] = rows[2];
    mirrored[3] = bottom1_q ? rows[1] : rows[3];
    mirrored[4] = bottom0_q ? rows[2] : (bottom1_q ? rows[0] : rows[4]);
  end

  // window shift with the column mirror at both ends
  logic [4:0][5:0][13:0] win_q;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 5; r++) begin
      win_q[r][0] <= first_shift_q ? mirrored[r][0] : win_q[r][2];
      win_q[r][1] <= first_shift_q ? win_q[r][5] : win_q[r][3];
      win_q[r][2] <= win_q[r][4];
      win_q[r][3] <= win_q[r][5];
      win_q[r][4] <= last_shift_q ? win_q[r][4] : mirrored[r][0];
      win_q[r][5] <= last_shift_q ? win_q[r][3] : mirrored[r][1];
    end
  end

  assign win         = win_q;
  assign win_valid   = window_run_q && window_line_q;
  assign win_odd_row = odd_row_q;

  // checks (disable iff reads the asynchronous reset, which lint takes for a synchronous use)
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(|lb_req_we) || !tm_flush);
  assert property (@(posedge clk) disable iff (!rst_n) !(read_q && write_slot_q));
  assert property (@(posedge clk) disable iff (!rst_n) !read_q || tm_cyc[0] || tm_line_start);
  assert property (@(posedge clk) disable iff (!rst_n) !write_slot_q || !tm_cyc[0]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
