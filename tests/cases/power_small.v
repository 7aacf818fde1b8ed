module rccb (pix_clk,
    hclk,
    in_valid,
    out_valid,
    in_pix0);
 input pix_clk;
 input hclk;
 input in_valid;
 output out_valid;
 input [1:0] in_pix0;

 wire clknet_0_pix_clk;
 wire clknet_leaf_0_pix_clk;
 wire gated_clk;
 wire enable;
 wire data0;
 wire data1;
 wire tie;
 wire [63:0] dout;

 sg13g2_buf_8 clkbuf_0_pix_clk (.A(pix_clk),
    .X(clknet_0_pix_clk));
 sg13g2_inv_2 clkload0 (.A(clknet_0_pix_clk),
    .Y(clknet_leaf_0_pix_clk));
 sg13g2_slgcp_1 \u_unit.u_write_gate.u_cell  (.GATE(enable),
    .SCE(1'b0),
    .CLK(clknet_0_pix_clk),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \u_unit.din_q[0]$_DFF_P_  (.Q(data0),
    .CLK(gated_clk),
    .RESET_B(tie),
    .SCD(1'b0),
    .D(in_pix0[0]),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_unit.din_q[1]$_DFF_P_  (.Q(data1),
    .CLK(gated_clk),
    .RESET_B(tie),
    .SCD(1'b0),
    .D(in_pix0[1]),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_unit.valid_q$_DFF_PP0_  (.Q(enable),
    .CLK(clknet_leaf_0_pix_clk),
    .RESET_B(tie),
    .SCD(1'b0),
    .D(in_valid),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_unit.mode_q$_DFF_P_  (.Q(out_valid),
    .CLK(clknet_leaf_0_pix_clk),
    .RESET_B(tie),
    .SCD(1'b0),
    .D(out_valid),
    .SCE(1'b0));
 sg13g2_sdfrbpq_1 \u_regs.flag_q$_DFF_P_  (.Q(),
    .CLK(hclk),
    .RESET_B(tie),
    .SCD(1'b0),
    .D(1'b0),
    .SCE(1'b0));
 sg13g2_tiehi \u_unit.valid_q$_DFF_PP0__1  (.L_HI(tie));
 sg13g2_xor2_1 _1_ (.A(data0),
    .B(data1),
    .X(dout[0]));
 RM_IHPSG13_1P_1024x64_c2_bm_bist \u_sram.u_mem  (.A_CLK(clknet_leaf_0_pix_clk),
    .A_DIN({data0,
    data1}),
    .A_DOUT(dout[63:1]));
endmodule
