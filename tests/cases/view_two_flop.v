// Two registers, one on each of the top's clocks, for the bad-input case of
// make view-arcs-cases: its Liberty view written with clk alone must fail
// view_arcs.py, and the view written with both clocks must pass.
module view_two_flop (clk, ring_clk, d_main, d_ring, q_main, q_ring);
  input  clk, ring_clk, d_main, d_ring;
  output q_main, q_ring;
  DFFHQNx1_ASAP7_75t_R main_reg (.CLK(clk),      .D(d_main), .QN(q_main));
  DFFHQNx1_ASAP7_75t_R ring_reg (.CLK(ring_clk), .D(d_ring), .QN(q_ring));
endmodule
