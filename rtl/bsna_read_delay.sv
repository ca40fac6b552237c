// ============================================================================
// bsna_read_delay.sv
// Shared valid, start, BSN and map load delay
// ============================================================================

module bsna_read_delay
  import bsna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // pacer (edge t+1)
  input  logic                  rd_valid,
  input  logic                  rd_sop,
  input  logic [BSN_WIDTH-1:0]  rd_bsn,
  input  logic                  map_switch,

  // to output staging (edge t+8)
  output logic                  late_valid,
  output logic                  late_sop,
  output logic [BSN_WIDTH-1:0]  late_bsn,

  // to the crossbar (edge t+6, E6)
  output logic                  map_load
);

  // stages from t+2 to t+8 and from t+2 to t+6, one each for the register
  // stage in front of the slices (E2b)
  localparam int READ_STAGES = 7;
  localparam int LOAD_STAGES = 5;

  // ==========================================================================
  // Valid and start
  // ==========================================================================

  logic [READ_STAGES-1:0] valid_q;
  logic [READ_STAGES-1:0] sop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      sop_q   <= '0;
    end else begin
      valid_q <= {valid_q[READ_STAGES-2:0], rd_valid};
      sop_q   <= {sop_q[READ_STAGES-2:0], rd_sop};
    end
  end

  assign late_valid = valid_q[READ_STAGES-1];
  assign late_sop   = sop_q[READ_STAGES-1];

  // ==========================================================================
  // BSN
  // ==========================================================================

  // Each stage loads only with the start flag beside it, so it keeps the BSN
  // of the last block that passed. Start words may follow each other closely,
  // so every stage is needed.
  logic [READ_STAGES-1:0]              sop_tap;
  logic [READ_STAGES:0][BSN_WIDTH-1:0] bsn_tap;

  assign sop_tap    = {sop_q[READ_STAGES-2:0], rd_sop};
  assign bsn_tap[0] = rd_bsn;

  for (genvar stage = 0; stage < READ_STAGES; stage++) begin : g_bsn

    logic                 stage_clk;
    logic [BSN_WIDTH-1:0] stage_bsn;

    bsna_clock_gate u_gate (
      .clk       (clk),
      .enable    (sop_tap[stage]),
      .test_mode (test_mode),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_bsn <= bsn_tap[stage];
    end

    assign bsn_tap[stage+1] = stage_bsn;

  end

  assign late_bsn = bsn_tap[READ_STAGES];

  // ==========================================================================
  // Map load
  // ==========================================================================

  logic [LOAD_STAGES-1:0] load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= '0;
    end else begin
      load_q <= {load_q[LOAD_STAGES-2:0], map_switch};
    end
  end

  assign map_load = load_q[LOAD_STAGES-1];

endmodule
