// ============================================================================
// bsna_config_cdc.sv
// Main side of the apply handshake
// ============================================================================

module bsna_config_cdc
  import bsna_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_rst_n,
  input  logic                    test_mode,

  // ring side, held stable while the request is high
  input  logic                    apply_req,
  input  logic [DEPTH_WIDTH-1:0]  hold_depth,
  input  logic                    hold_enable,
  input  logic [MAP_WIDTH-1:0]    hold_map,
  output logic                    apply_ack,

  // captured copy
  output logic                    config_new,
  output logic [DEPTH_WIDTH-1:0]  config_depth,
  output logic                    config_enable,
  output logic [MAP_WIDTH-1:0]    config_map
);

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic request;
  logic capture;

  bsna_sync u_request_sync (
    .clk      (clk),
    .async_in (apply_req),
    .sync_out (request)
  );

  // The synchronized ring reset returns this side to idle. A main reset only
  // blocks the capture, so an acknowledge already given is held until the
  // ring side drops its request and the handshake always completes.
  assign capture = request && !apply_ack && rst_n && ring_rst_n;

  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      apply_ack <= 1'b0;
    end else if (capture) begin
      apply_ack <= 1'b1;
    end else if (!request) begin
      apply_ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Captured copy
  // ==========================================================================

  logic copy_enable;
  logic copy_clk;

  assign copy_enable = capture || !rst_n;

  bsna_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_enable),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      config_depth  <= DEPTH_RESET;
      config_enable <= 1'b0;
      config_map    <= MAP_RESET;
    end else begin
      config_depth  <= hold_depth;
      config_enable <= hold_enable;
      config_map    <= hold_map;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_new <= 1'b0;
    end else begin
      config_new <= capture;
    end
  end

endmodule
