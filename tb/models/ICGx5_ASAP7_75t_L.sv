// ============================================================================
// ICGx5_ASAP7_75t_L.sv
// Simulation model of the kit's clock gate cell, drive strength 5 (the
// slice sizes the gates of its SRAM clocks to it); the same function as ICGx1
// ============================================================================

// The enable latch is transparent while CLK is low, as in the cell's
// statetable, so an enable registered on the rising edge gates the next one.
module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
