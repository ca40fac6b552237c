// ============================================================================
// bsna_lane_inputs.sv
// Lane and reference input registers
// ============================================================================

module bsna_lane_inputs
  import bsna_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // pins
  input  logic [LANES-1:0]              rx_valid,
  input  logic [LANES-1:0]              rx_sop,
  input  logic [LANES-1:0]              rx_eop,
  input  logic [LANES*DATA_WIDTH-1:0]   rx_data,
  input  logic [LANES*TAG_WIDTH-1:0]    rx_tag,
  input  logic                          ref_valid,
  input  logic                          ref_sop,
  input  logic [BSN_WIDTH-1:0]          ref_bsn,

  // registered lanes to the slices
  output logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0]              lane_sop,
  output logic [LANES-1:0]              lane_eop,
  output logic [LANES*DATA_WIDTH-1:0]   lane_data,
  output logic [LANES*TAG_WIDTH-1:0]    lane_tag,

  // registered reference to the pacer
  output logic                          reference_valid,
  output logic                          reference_sop,
  output logic [BSN_WIDTH-1:0]          reference_bsn
);

  // ==========================================================================
  // Lane registers (W1)
  // ==========================================================================

  // Only the valid bits are reset. The other fields are read with valid
  // alone, and they load every cycle, so they need no clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_sop  <= rx_sop;
    lane_eop  <= rx_eop;
    lane_data <= rx_data;
    lane_tag  <= rx_tag;
  end

  // ==========================================================================
  // Reference register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
    end else begin
      reference_valid <= ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    reference_sop <= ref_sop;
    reference_bsn <= ref_bsn;
  end

endmodule
