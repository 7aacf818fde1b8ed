module rccb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // In test mode the reset pin reaches the flops directly, so scan can
  // control them. An OR rather than a multiplexer keeps the reset free of
  // glitches: sync_q is held low whenever the pin is low.
  assign rst_out_n = sync_q | (test_mode & rst_in_n);

endmodule
