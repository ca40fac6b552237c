// ============================================================================
// bsna_out_stage.sv
// Output staging registers (E9)
// ============================================================================

module bsna_out_stage
  import bsna_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_mode,

  // crossbar output
  input  logic [LANES*DATA_WIDTH-1:0]   xout_data,
  input  logic [LANES-1:0]              xout_filler,

  // shared fields, delayed to match
  input  logic                          late_valid,
  input  logic                          late_sop,
  input  logic [BSN_WIDTH-1:0]          late_bsn,

  // pins
  output logic                          out_valid,
  output logic                          out_sop,
  output logic [BSN_WIDTH-1:0]          out_bsn,
  output logic [LANES*DATA_WIDTH-1:0]   out_data,
  output logic [LANES-1:0]              out_filler
);

  // ==========================================================================
  // Valid, start, filler and data
  // ==========================================================================

  // Filler and data are forced to zero outside read words. A main reset
  // clears the valid pipeline at once while the slices and the crossbar
  // still hold words in flight, and the mask keeps those words off the
  // pins. The delay registers are reset, so these need no reset of their own.
  always_ff @(posedge clk) begin
    out_valid <= late_valid;
    out_sop   <= late_sop;
  end

  always_ff @(posedge clk) begin
    out_filler <= late_valid ? xout_filler : '0;
    out_data   <= late_valid ? xout_data : '0;
  end

  // ==========================================================================
  // BSN
  // ==========================================================================

  logic bsn_clk;

  bsna_clock_gate u_bsn_gate (
    .clk       (clk),
    .enable    (late_sop),
    .test_mode (test_mode),
    .gated_clk (bsn_clk)
  );

  always_ff @(posedge bsn_clk) begin
    out_bsn <= late_bsn;
  end

endmodule
