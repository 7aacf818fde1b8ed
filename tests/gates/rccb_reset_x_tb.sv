`timescale 1ns / 1ps

// Four-state run of a gate-level rccb netlist from an unknown start: both
// resets are asserted, then released, and the control outputs (out_valid,
// out_sof, out_sol, out_eol, ahb_hreadyout, ahb_hresp) must be known from
// the third cycle of reset on. After the resets a register write and read
// and an idle pixel stream follow; the pixel outputs must stay zero while
// out_valid is low. Clocks are those of function mode.
module rccb_reset_x_tb;

  logic pix_clk;
  logic hclk;
  logic pix_rst_n;
  logic hresetn;
  logic in_valid;
  logic in_sof;
  logic in_sol;
  logic in_eol;
  logic [13:0] in_pix0;
  logic [13:0] in_pix1;
  logic out_valid;
  logic out_sof;
  logic out_sol;
  logic out_eol;
  logic [11:0] out_r0;
  logic [11:0] out_g0;
  logic [11:0] out_b0;
  logic [11:0] out_r1;
  logic [11:0] out_g1;
  logic [11:0] out_b1;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [8:0] scan_out;

  rccb dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_sol(in_sol),
    .in_eol(in_eol),
    .in_pix0(in_pix0),
    .in_pix1(in_pix1),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_sol(out_sol),
    .out_eol(out_eol),
    .out_r0(out_r0),
    .out_g0(out_g0),
    .out_b0(out_b0),
    .out_r1(out_r1),
    .out_g1(out_g1),
    .out_b1(out_b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hready(ahb_hreadyout),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  int errors;
  bit watching;

  always #4.3475 pix_clk = ~pix_clk;
  always #10.0 hclk = ~hclk;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("at %0t: %s", $time, text);
  endtask

  always @(negedge pix_clk) if (watching) begin
    if ($isunknown({out_valid, out_sof, out_sol, out_eol}))
      fail($sformatf("pixel control outputs unknown: valid %b sof %b sol %b eol %b", out_valid,
                     out_sof, out_sol, out_eol));
    else if (!out_valid && ({out_sof, out_sol, out_eol} != 0 ||
                            {out_r0, out_g0, out_b0, out_r1, out_g1, out_b1} !== '0))
      fail("pixel outputs not zero while out_valid is low");
  end

  always @(negedge hclk) if (watching) begin
    if ($isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("register port control unknown: hreadyout %b hresp %b", ahb_hreadyout,
                     ahb_hresp));
  end

  task automatic transfer(bit write, bit [7:0] addr, bit [31:0] data, output bit [31:0] read);
    @(posedge hclk);
    #1.0;
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    #1.0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    read = ahb_hrdata;
  endtask

  initial begin
    bit [31:0] value;
    errors = 0;
    watching = 0;
    pix_clk = 0;
    hclk = 0;
    pix_rst_n = 0;
    hresetn = 0;
    in_valid = 0;
    in_sof = 0;
    in_sol = 0;
    in_eol = 0;
    in_pix0 = 0;
    in_pix1 = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hwdata = 0;
    repeat (2) @(posedge hclk);
    watching = 1;
    repeat (8) @(posedge hclk);
    #3.0;
    pix_rst_n = 1;
    #5.0;
    hresetn = 1;
    repeat (10) @(posedge hclk);
    transfer(1, 8'h18, 32'd9000, value);
    transfer(0, 8'h18, 32'd0, value);
    if (value !== 32'd9000) fail($sformatf("KNEE reads %h after writing 9000", value));
    repeat (200) @(posedge pix_clk);
    $display("%0d findings", errors);
    if (errors > 0) begin
      $display("RESET X FAIL");
      $error("reset four-state bench");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
