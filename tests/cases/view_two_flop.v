// Two registers, one on each of the top's clocks, and an input that nothing
// reads, for the bad-input cases of make view-arcs-cases: its Liberty view
// written with clk alone must fail view_arcs.py, the view written with both
// clocks must fail without the list of unread inputs and with a list that
// names a read input, and pass with view_two_flop_unread.txt.
module view_two_flop (clk, ring_clk, d_main, d_ring, d_unread, q_main, q_ring);
  input  clk, ring_clk, d_main, d_ring, d_unread;
  output q_main, q_ring;
  DFFHQNx1_ASAP7_75t_R main_reg (.CLK(clk),      .D(d_main), .QN(q_main));
  DFFHQNx1_ASAP7_75t_R ring_reg (.CLK(ring_clk), .D(d_ring), .QN(q_ring));
endmodule
