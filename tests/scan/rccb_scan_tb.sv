`timescale 1ns / 1ps

// Scan shift of a gate-level rccb netlist: with test_mode and scan_en high,
// a pseudo-random stream enters each scan_in and must leave its scan_out
// intact, delayed by the chain's length (+chain_length_I=N). Both clocks run
// at the shift period of 40 ns. The netlist starts unknown; a bit counts
// once the stream has filled the chain.
module rccb_scan_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 40.0;

  logic pix_clk;
  logic hclk;
  logic pix_rst_n;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [11:0] out_r0;
  logic [11:0] out_g0;
  logic [11:0] out_b0;
  logic [11:0] out_r1;
  logic [11:0] out_g1;
  logic [11:0] out_b1;
  logic out_valid;
  logic out_sof;
  logic out_sol;
  logic out_eol;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  rccb dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .in_valid(1'b0),
    .in_sof(1'b0),
    .in_sol(1'b0),
    .in_eol(1'b0),
    .in_pix0(14'd0),
    .in_pix1(14'd0),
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
    .ahb_hsel(1'b0),
    .ahb_haddr(8'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length[CHAINS];
  int longest;
  int checked[CHAINS];
  int errors;
  bit stream[CHAINS][$];
  int unsigned state[CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  initial begin
    pix_clk = 0;
    hclk = 0;
    pix_rst_n = 1;
    hresetn = 1;
    test_mode = 1;
    scan_en = 1;
    scan_in = '0;
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $error("scan bench");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h1234_5677 + 32'h9E37_79B9 * chain;
      checked[chain] = 0;
    end

    // the stream: a bit before each rising edge, read back after it
    for (int edge_index = 1; edge_index <= longest + 256; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = next_bit(chain);
        stream[chain].push_back(value);
        scan_in[chain] = value;
      end
      #(PERIOD_NS / 2);
      pix_clk = 1;
      hclk = 1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // after edge k the last flop holds the bit driven before edge k - L + 1
        if (edge_index >= length[chain]) begin
          bit expected;
          expected = stream[chain][edge_index - length[chain]];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
          end
          checked[chain]++;
        end
      end
      #(PERIOD_NS / 4);
      pix_clk = 0;
      hclk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    if (errors > 0) begin
      $display("SCAN FAIL %0d bits wrong", errors);
      $error("scan bench");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
