module rccb_weight_div
  import rccb_pkg::*;
(
  input  logic                   clk,
  input  logic [15:0]            noise,
  input  logic [ACT_W-1:0]       activity,
  output logic [WEIGHT_F:0]      weight
);

  // V < V + NS for any NS above zero, so the quotient has F bits and the
  // remainder stays below the divisor
  localparam int DIV_W = ACT_W + 1;

  logic [DIV_W-1:0] start_remainder_q;
  logic [DIV_W-1:0] start_divisor_q;
  logic             noise_zero;

  always_ff @(posedge clk) begin
    start_remainder_q <= DIV_W'(activity);
    start_divisor_q <= DIV_W'(activity) + DIV_W'(noise);
  end

  // one restoring step per stage, quotient bits from the top
  for (genvar stage = 1; stage <= WEIGHT_F; stage++) begin : g_step
    logic [DIV_W-1:0] remainder_in;
    logic [DIV_W-1:0] divisor_in;
    logic [DIV_W:0]   shifted;
    logic [DIV_W:0]   trial;
    logic             take;

    if (stage == 1) begin : g_from_start
      assign remainder_in = start_remainder_q;
      assign divisor_in = start_divisor_q;
    end else begin : g_from_step
      assign remainder_in = g_step[stage-1].g_register.remainder_q;
      assign divisor_in = g_step[stage-1].g_register.divisor_q;
    end

    assign shifted = {remainder_in, 1'b0};
    assign trial = shifted - {1'b0, divisor_in};
    assign take = ~trial[DIV_W];

    if (stage < WEIGHT_F) begin : g_register
      logic [DIV_W-1:0] remainder_q;
      logic [DIV_W-1:0] divisor_q;
      logic [stage-1:0] quotient_q;

      always_ff @(posedge clk) begin
        remainder_q <= take ? trial[DIV_W-1:0] : shifted[DIV_W-1:0];
        divisor_q <= divisor_in;
      end

      if (stage == 1) begin : g_first_bit
        always_ff @(posedge clk) begin
          quotient_q <= take;
        end
      end else begin : g_next_bit
        always_ff @(posedge clk) begin
          quotient_q <= {g_step[stage-1].g_register.quotient_q, take};
        end
      end
    end
  end

  // NS = 0 gives 2^F for any V, including the V + NS = 0 case
  assign noise_zero = (noise == '0);

  always_ff @(posedge clk) begin
    if (noise_zero) begin
      weight <= (WEIGHT_F + 1)'(1 << WEIGHT_F);
    end else begin
      weight <= {1'b0, g_step[WEIGHT_F-1].g_register.quotient_q, g_step[WEIGHT_F].take};
    end
  end

endmodule
