// Prints every change of the pixel and register outputs of the bench's
// design, with its pixel or fabric cycle, so that two builds of the bench
// (base and rccb_eco) can be compared line by line on the same run. The
// bench itself stays as it is: this module only wraps it.
module rccb_out_trace;

  rccb_tb tb ();

  logic [75:0] pixel_last = '0;
  logic [33:0] fabric_last = '0;
  longint      pixel_changes = 0;

  always @(posedge tb.pix_clk) begin
    logic [75:0] now;
    now = {tb.out_valid, tb.out_sof, tb.out_sol, tb.out_eol, tb.out_r0, tb.out_g0, tb.out_b0,
           tb.out_r1, tb.out_g1, tb.out_b1};
    if (now !== pixel_last) begin
      $display("TRACE pix %0d %h", tb.pix_cycle, now);
      pixel_changes++;
    end
    pixel_last = now;
  end

  always @(posedge tb.hclk) begin
    logic [33:0] now;
    now = {tb.ahb_hreadyout, tb.ahb_hresp, tb.ahb_hrdata};
    if (now !== fabric_last) $display("TRACE hclk %0d %h", tb.hclk_cycle, now);
    fabric_last = now;
  end

  final $display("TRACE end: %0d changes of the pixel outputs", pixel_changes);

endmodule

// clock gate cell of the kit: enable latched while the clock is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic SCE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
