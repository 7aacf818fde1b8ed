module rccb_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_en,
  input  logic        req_we,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rdata
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] dout;
  logic [63:0] rdata_q;

  // request registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req_en;
      wen_q <= req_en & req_we;
      ren_q <= req_en & ~req_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= req_addr;
    din_q <= req_wdata;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The capture register has no enable, because the macro output holds its
  // last read word through writes and idle cycles. This keeps a multiplexer
  // out of the slow read path.
  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

endmodule
