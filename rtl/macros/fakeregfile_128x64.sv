// ============================================================================
// fakeregfile_128x64.sv
// Behavioural model of the 128x64 register file macro
// ============================================================================

// Simulation model only. The macro itself comes from the kit as layout
// abstract and Liberty view; this module is never synthesised.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] memory [128];

  // masked write, replacing the old bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read and a write of one address at one edge return the old word,
  // because both sides update only through nonblocking assignments.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
