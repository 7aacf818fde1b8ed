`timescale 1ns / 1ps

// Lockstep of the UHD derivative: release 1.4's engine (the base RTL with
// uhd/rtl.patch, its modules and package renamed with the prefix rel14_ by
// scripts/lockstep.py) runs beside the gated engine (with uhd/gating.patch
// too) on the same inputs, under the derivative's own bench, which stays as
// it is: this module is bound into the gated engine, takes every port of it,
// drives the reference from the same inputs and compares every output.
//
// Each output is compared in two ways, with four-state !==, so that an X on
// one side alone counts:
// - at every edge of pix_clk and of hclk, rising and falling, on the values
//   sampled just before the edge (a clocking block's #1step inputs);
// - whenever either side of a port changes, on the values that stand once
//   the design's delta cycles of that time step have settled (an observed
//   deferred assertion, #0, which the delta order of the two copies, such
//   as the extra delta of a clock gate, cannot fool).
// The first mismatch names the test, time, port and both values, and ends
// the run with an error; a closing line counts the cycles and compares.
module rccb_lockstep (
  input logic        pix_clk,
  input logic        pix_rst_n,
  input logic        in_valid,
  input logic        in_sof,
  input logic        in_sol,
  input logic        in_eol,
  input logic [13:0] in_pix0,
  input logic [13:0] in_pix1,
  input logic        hclk,
  input logic        hresetn,
  input logic        ahb_hsel,
  input logic [7:0]  ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic        ahb_hready,
  input logic [31:0] ahb_hwdata,
  input logic        test_mode,
  input logic        scan_en,
  input logic [8:0]  scan_in,

  // the gated engine's outputs
  input logic        out_valid,
  input logic        out_sof,
  input logic        out_sol,
  input logic        out_eol,
  input logic [11:0] out_r0,
  input logic [11:0] out_g0,
  input logic [11:0] out_b0,
  input logic [11:0] out_r1,
  input logic [11:0] out_g1,
  input logic [11:0] out_b1,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [8:0]  scan_out
);

  // release 1.4's outputs
  logic        ref_out_valid;
  logic        ref_out_sof;
  logic        ref_out_sol;
  logic        ref_out_eol;
  logic [11:0] ref_out_r0;
  logic [11:0] ref_out_g0;
  logic [11:0] ref_out_b0;
  logic [11:0] ref_out_r1;
  logic [11:0] ref_out_g1;
  logic [11:0] ref_out_b1;
  logic [31:0] ref_ahb_hrdata;
  logic        ref_ahb_hreadyout;
  logic        ref_ahb_hresp;
  logic [8:0]  ref_scan_out;

  rel14_rccb u_release_1_4 (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_sol        (in_sol),
    .in_eol        (in_eol),
    .in_pix0       (in_pix0),
    .in_pix1       (in_pix1),
    .out_valid     (ref_out_valid),
    .out_sof       (ref_out_sof),
    .out_sol       (ref_out_sol),
    .out_eol       (ref_out_eol),
    .out_r0        (ref_out_r0),
    .out_g0        (ref_out_g0),
    .out_b0        (ref_out_b0),
    .out_r1        (ref_out_r1),
    .out_g1        (ref_out_g1),
    .out_b1        (ref_out_b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ref_ahb_hrdata),
    .ahb_hreadyout (ref_ahb_hreadyout),
    .ahb_hresp     (ref_ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  // the test, as the bench reads it
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  end

  // counts for the closing line
  longint unsigned pix_cycles;
  longint unsigned hclk_cycles;
  longint unsigned edge_samples;
  longint unsigned edge_compares;
  longint unsigned settled_compares;
  int unsigned mismatches;

  always @(posedge pix_clk) pix_cycles++;
  always @(posedge hclk) hclk_cycles++;

  function automatic void mismatch(string port, string gated_value, string reference_value, string when);
    mismatches++;
    if (mismatches > 1) return;
    $display("LOCKSTEP MISMATCH test=%s time=%0.3f ns port=%s gated=%s release_1.4=%s (%s)", test_name, $realtime,
             port, gated_value, reference_value, when);
    $error("lockstep mismatch: test %s, port %s", test_name, port);
    $finish;
  endfunction

  function automatic void settled_match();
    settled_compares++;
  endfunction

  // values sampled just before every edge of either clock
  clocking sample_cb @(pix_clk or hclk);
    input out_valid, out_sof, out_sol, out_eol, out_r0, out_g0, out_b0, out_r1, out_g1, out_b1,
          ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_out;
    input ref_out_valid, ref_out_sof, ref_out_sol, ref_out_eol, ref_out_r0, ref_out_g0, ref_out_b0,
          ref_out_r1, ref_out_g1, ref_out_b1, ref_ahb_hrdata, ref_ahb_hreadyout, ref_ahb_hresp, ref_scan_out;
  endclocking

  logic last_pix_clk;
  logic last_hclk;
  string edge_name;

  // one output port: the comparison at an edge, and the one at the end of
  // each time step in which either side changes
  `define RCCB_LOCKSTEP_PORT(port, ref_port) \
    always @(port or ref_port) \
      assert #0 (port === ref_port) settled_match(); \
      else mismatch(`"port`", $sformatf("%0d'h%h", $bits(port), port), \
                    $sformatf("%0d'h%h", $bits(ref_port), ref_port), "values settled in the time step"); \
    task automatic compare_``port(); \
      edge_compares++; \
      if (sample_cb.port !== sample_cb.ref_port) \
        mismatch(`"port`", $sformatf("%0d'h%h", $bits(port), sample_cb.port), \
                 $sformatf("%0d'h%h", $bits(ref_port), sample_cb.ref_port), {"values sampled before the ", edge_name}); \
    endtask

  `RCCB_LOCKSTEP_PORT(out_valid, ref_out_valid)
  `RCCB_LOCKSTEP_PORT(out_sof, ref_out_sof)
  `RCCB_LOCKSTEP_PORT(out_sol, ref_out_sol)
  `RCCB_LOCKSTEP_PORT(out_eol, ref_out_eol)
  `RCCB_LOCKSTEP_PORT(out_r0, ref_out_r0)
  `RCCB_LOCKSTEP_PORT(out_g0, ref_out_g0)
  `RCCB_LOCKSTEP_PORT(out_b0, ref_out_b0)
  `RCCB_LOCKSTEP_PORT(out_r1, ref_out_r1)
  `RCCB_LOCKSTEP_PORT(out_g1, ref_out_g1)
  `RCCB_LOCKSTEP_PORT(out_b1, ref_out_b1)
  `RCCB_LOCKSTEP_PORT(ahb_hrdata, ref_ahb_hrdata)
  `RCCB_LOCKSTEP_PORT(ahb_hreadyout, ref_ahb_hreadyout)
  `RCCB_LOCKSTEP_PORT(ahb_hresp, ref_ahb_hresp)
  `RCCB_LOCKSTEP_PORT(scan_out, ref_scan_out)

  `undef RCCB_LOCKSTEP_PORT

  always @(sample_cb) begin
    edge_name = "";
    if (pix_clk !== last_pix_clk) edge_name = {pix_clk === 1'b1 ? "rising" : "falling", " edge of pix_clk"};
    if (hclk !== last_hclk)
      edge_name = {edge_name, edge_name == "" ? "" : " and the ", hclk === 1'b1 ? "rising" : "falling", " edge of hclk"};
    last_pix_clk = pix_clk;
    last_hclk = hclk;
    edge_samples++;
    compare_out_valid();
    compare_out_sof();
    compare_out_sol();
    compare_out_eol();
    compare_out_r0();
    compare_out_g0();
    compare_out_b0();
    compare_out_r1();
    compare_out_g1();
    compare_out_b1();
    compare_ahb_hrdata();
    compare_ahb_hreadyout();
    compare_ahb_hresp();
    compare_scan_out();
  end

  final begin
    $display("LOCKSTEP %s test=%s: %0d pix_clk cycles, %0d hclk cycles, %0d edge samples, %0d edge compares, %0d settled compares, %0d mismatch%s",
             mismatches == 0 ? "PASS" : "FAIL", test_name, pix_cycles, hclk_cycles, edge_samples, edge_compares,
             settled_compares, mismatches, mismatches == 1 ? "" : "es");
  end

endmodule

// every instance of the engine in the bench, which is the gated one: the
// reference's module is rel14_rccb
bind rccb rccb_lockstep u_lockstep (.*);
