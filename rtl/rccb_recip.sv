module rccb_recip #(
  parameter int F = 8
) (
  input  logic         clk,
  input  logic [F-1:0] mant,
  output logic [F+1:0] recip
);

  // floor(2^(2F+1) / m) for m = 2^F + mant, as a constant table
  localparam int ENTRIES = 2 ** F;

  function automatic logic [ENTRIES-1:0][F+1:0] quotients();
    for (int i = 0; i < ENTRIES; i++) begin
      quotients[i] = (F+2)'((2 ** (2 * F + 1)) / (ENTRIES + i));
    end
  endfunction

  localparam logic [ENTRIES-1:0][F+1:0] QUOTIENT = quotients();

  always_ff @(posedge clk) begin
    recip <= QUOTIENT[mant];
  end

endmodule
