module rccb_clear_delay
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
  input  logic        clear_valid,
  input  logic [13:0] clear0,
  input  logic [13:0] clear1,
  output logic [2:0]        cd_req_en,
  output logic [2:0]        cd_req_we,
  output logic [2:0][8:0]   cd_req_addr,
  output logic [2:0][63:0]  cd_req_wdata,
  input  logic [2:0][63:0]  cd_rdata,
  output logic        dclear_valid,
  output logic [13:0] dclear0,
  output logic [13:0] dclear1
);

  // word a is read at m = 2a + READ_START and written at m = 2a + T_CLEAR + 2
  localparam int READ_START = T_CLEAR_DELAYED - SRAM_READ_LATENCY - 1;
  localparam int DELAY_LINES = 3;
  localparam int WRITE_DELAY = 2;
  localparam int ROW_DELAY = 5;

  // the frame ends with tm_active, clear_valid marks the lines to write, and tm_pairs is even
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] timing_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign timing_unused = {tm_flush, tm_height, tm_pairs[0]};

  // line settings: CD[(t-2) mod 3] holds row t-5 and takes row t-2
  // reads start on line 2 with the first write, because every write must follow a read of its
  // word, and their data is delivered from line 5 on
  logic [2:0] sel_q;
  logic       read_line_q;
  logic       output_line_q;
  logic [8:0] last_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q         <= 3'b010;
      read_line_q   <= 1'b0;
      output_line_q <= 1'b0;
      last_addr_q   <= '0;
    end else if (tm_line_start) begin
      sel_q         <= (tm_line == '0) ? 3'b010 : {sel_q[1:0], sel_q[2]};
      read_line_q   <= tm_active && (tm_line >= 12'(WRITE_DELAY));
      output_line_q <= tm_line >= 12'(ROW_DELAY);
      last_addr_q   <= tm_pairs[9:1] - 9'd1;
    end
  end

  // reads of row t-5
  logic       read_q;
  logic       read_gap_q;
  logic [8:0] read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q      <= 1'b0;
      read_gap_q  <= 1'b0;
      read_addr_q <= '0;
    end else begin
      read_q     <= tm_active && read_line_q && !tm_line_start
                    && ((tm_cyc == 11'(READ_START - 1)) || (read_gap_q && (read_addr_q != last_addr_q)));
      read_gap_q <= read_q;
      if (tm_line_start) begin
        read_addr_q <= '0;
      end else if (read_gap_q) begin
        read_addr_q <= read_addr_q + 9'd1;
      end
    end
  end

  // writes of row t-2 once both pairs of a word have arrived
  logic [2:1][13:0] clear0_q;
  logic [2:1][13:0] clear1_q;
  logic             odd_pair_q;
  logic             write_q;
  logic [8:0]       write_addr_q;

  always_ff @(posedge clk) begin
    clear0_q <= {clear0_q[1], clear0};
    clear1_q <= {clear1_q[1], clear1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pair_q   <= 1'b0;
      write_q      <= 1'b0;
      write_addr_q <= '0;
    end else begin
      odd_pair_q <= clear_valid && !odd_pair_q;
      write_q    <= clear_valid && odd_pair_q;
      if (tm_line_start) begin
        write_addr_q <= '0;
      end else if (write_q) begin
        write_addr_q <= write_addr_q + 9'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DELAY_LINES; i++) begin
      cd_req_en[i]    = sel_q[i] && (read_q || write_q);
      cd_req_we[i]    = sel_q[i] && write_q;
      cd_req_addr[i]  = write_q ? write_addr_q : read_addr_q;
      cd_req_wdata[i] = {8'd0, clear1_q[1], clear0_q[1], clear1_q[2], clear0_q[2]};
    end
  end

  // read data: word a is held at m = 2a + T_CLEAR_DELAYED - 1 and the cycle after
  logic [SRAM_READ_LATENCY+1:1] read_pipe_q;
  logic                         dclear_valid_q;
  logic [13:0]                  dclear0_q;
  logic [13:0]                  dclear1_q;

  // bits 63:56 of a delay line word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    word = '0;
    for (int i = 0; i < DELAY_LINES; i++) begin
      word = word | (sel_q[i] ? cd_rdata[i] : 64'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q    <= '0;
      dclear_valid_q <= 1'b0;
    end else begin
      read_pipe_q    <= {read_pipe_q[SRAM_READ_LATENCY:1], read_q};
      dclear_valid_q <= output_line_q && (read_pipe_q[SRAM_READ_LATENCY] || read_pipe_q[SRAM_READ_LATENCY+1]);
    end
  end

  always_ff @(posedge clk) begin
    dclear0_q <= read_pipe_q[SRAM_READ_LATENCY+1] ? word[41:28] : word[13:0];
    dclear1_q <= read_pipe_q[SRAM_READ_LATENCY+1] ? word[55:42] : word[27:14];
  end

  assign dclear_valid = dclear_valid_q;
  assign dclear0      = dclear0_q;
  assign dclear1      = dclear1_q;

  // checks (disable iff reads the asynchronous reset, which lint takes for a synchronous use)
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !(read_q && write_q));
  assert property (@(posedge clk) disable iff (!rst_n) !read_q || tm_cyc[0]);
  assert property (@(posedge clk) disable iff (!rst_n) !write_q || !tm_cyc[0]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
