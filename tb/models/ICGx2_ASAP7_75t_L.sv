// ============================================================================
// ICGx2_ASAP7_75t_L.sv
// Simulation model of the kit's clock gate cell, drive strength 2
// ============================================================================

// The top's clock balance sizes a gate to it; the function is ICGx1's.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
