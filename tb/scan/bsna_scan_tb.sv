// ============================================================================
// bsna_scan_tb.sv
// Scan shift flush through every chain of one level
// ============================================================================

`timescale 1ns/1ps

// One of SCAN_LEVEL_SLICE, SCAN_LEVEL_XBAR or SCAN_LEVEL_TOP picks the netlist.
module bsna_scan_tb;
  import bsna_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

`ifdef SCAN_LEVEL_SLICE
  localparam int    CHAINS = SLICE_CHAINS;
  localparam string LEVEL  = "bsna_slice";
`elsif SCAN_LEVEL_XBAR
  localparam int    CHAINS = XBAR_CHAINS;
  localparam string LEVEL  = "bsna_xbar";
`elsif SCAN_LEVEL_TOP
  localparam int    CHAINS = SCAN_CHAINS;
  localparam string LEVEL  = "bsna_top";
`else
  initial $fatal(1, "define SCAN_LEVEL_SLICE, SCAN_LEVEL_XBAR or SCAN_LEVEL_TOP");
  localparam int    CHAINS = 1;
  localparam string LEVEL  = "none";
`endif

  localparam real PERIOD_NS   = 10.0;
  localparam int  MAX_LENGTH  = 350;

  // Zeros fill every chain first. The settled window just ahead of each
  // chain's walking one must be known, so a chain up to FLUSH - SETTLED flops
  // long is still measured and can be reported as too long.
  localparam int  FLUSH       = 400;
  localparam int  SETTLED     = 32;
  localparam int  SEARCH      = 400;
  localparam int  PATTERN     = 400;
  localparam int  PATTERN_AT  = FLUSH + CHAINS + SEARCH + 1;
  localparam int  CYCLES      = PATTERN_AT + PATTERN + MAX_LENGTH;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left undriven, so any chain that depends on them
  // shows an unknown bit. The resets are synchronous and held asserted.
`ifdef SCAN_LEVEL_SLICE
  bsna_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`elsif SCAN_LEVEL_XBAR
  bsna_xbar dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`elsif SCAN_LEVEL_TOP
  // Both clocks shift at 100 MHz. The ring clock trails clk by a quarter
  // period, so a chain that passes from a clk flop to a ring_clk flop skips
  // a bit and fails the pattern check.
  wire ring_clk;

  assign #(PERIOD_NS / 4.0) ring_clk = clk;

  bsna_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Bit shifted into chain c ahead of edge k: zeros, a walking one at
  // FLUSH + 1 + c, zeros, then 0011 repeated with a phase of its own per
  // chain, so a chain read from the wrong port does not match.
  function automatic logic pattern_bit(int chain, int edge_index);
    int walking_at;

    walking_at = FLUSH + 1 + chain;
    if (edge_index == walking_at)
      return 1'b1;
    if (edge_index < PATTERN_AT)
      return 1'b0;
    return 1'((edge_index - PATTERN_AT + chain) >> 1);
  endfunction

  // scan_out after each edge, per chain
  logic observed [CHAINS][CYCLES + 1];

  initial begin
    int edge_index;

    for (edge_index = 1; edge_index <= CYCLES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, edge_index);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][edge_index] = scan_out[chain];
    end
    check_chains();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Icarus gives $isunknown of an unpacked array element as 1, so bits are
  // copied first.
  function automatic logic known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // After edge k the last of L flops holds the bit shifted in ahead of edge
  // k - L + 1, inverted once per flop, because SDFH has QN only.
  task automatic check_chains();
    int failures;
    int total;

    failures = 0;
    total    = 0;
    $display("SCAN LEVEL %s CHAINS %0d", LEVEL, CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int   walking_at;
      int   length;
      int   mismatches;
      int   first_bad;
      logic settled;
      logic expected;
      string fault;

      walking_at = FLUSH + 1 + chain;
      settled    = observed[chain][walking_at - 1];
      length     = 0;
      fault      = "";

      // settled after the flush
      for (int k = walking_at - SETTLED; k < walking_at; k++) begin
        if (observed[chain][k] !== settled || !known(settled))
          fault = $sformatf("unknown or unsettled bit %b after the flush, edge %0d",
                            observed[chain][k], k);
      end

      // length from the walking one
      if (fault == "") begin
        for (int k = walking_at; k < walking_at + SEARCH && length == 0; k++) begin
          if (observed[chain][k] !== settled)
            length = k - walking_at + 1;
        end
        if (length == 0)
          fault = $sformatf("walking one not seen within %0d edges", SEARCH);
      end

      // every bit against the pattern and the inversion
      if (fault == "") begin
        mismatches = 0;
        first_bad  = 0;
        for (int k = length; k <= CYCLES; k++) begin
          expected = pattern_bit(chain, k - length + 1) ^ 1'(length);
          if (observed[chain][k] !== expected) begin
            if (mismatches == 0)
              first_bad = k;
            mismatches++;
          end
        end
        if (mismatches != 0)
          fault = $sformatf("%0d bits differ from the pattern, first at edge %0d (%b)",
                            mismatches, first_bad, observed[chain][first_bad]);
        else if (length > MAX_LENGTH)
          fault = $sformatf("length %0d over %0d", length, MAX_LENGTH);
      end

      if (fault == "") begin
        total += length;
        $display("CHAIN %2d length %3d inverting %0d ok", chain, length, length % 2);
      end else begin
        failures++;
        $display("CHAIN %2d BROKEN: %s", chain, fault);
      end
    end

    $display("SCAN FLOPS %0d", total);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
  endtask

endmodule
