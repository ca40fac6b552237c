// ============================================================================
// bsna_top.sv
// Aligner top level with slices, crossbar and top units
// ============================================================================

module bsna_top
  import bsna_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,

  // receive lanes
  input  logic [LANES-1:0]              rx_valid,
  input  logic [LANES-1:0]              rx_sop,
  input  logic [LANES-1:0]              rx_eop,
  input  logic [LANES*DATA_WIDTH-1:0]   rx_data,
  // Bits above TAG_WIDTH of each lane BSN are not needed by the aligner.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES*BSN_WIDTH-1:0]    rx_bsn,
  // verilator lint_on UNUSEDSIGNAL

  // reference
  input  logic                          ref_valid,
  input  logic                          ref_sop,
  input  logic [BSN_WIDTH-1:0]          ref_bsn,

  // aligned output
  output logic                          out_valid,
  output logic                          out_sop,
  output logic [BSN_WIDTH-1:0]          out_bsn,
  output logic [LANES*DATA_WIDTH-1:0]   out_data,
  output logic [LANES-1:0]              out_filler,

  // control ring
  input  logic [RING_WIDTH-1:0]         ring_in_data,
  input  logic                          ring_in_frame,
  output logic [RING_WIDTH-1:0]         ring_out_data,
  output logic                          ring_out_frame,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  // The top's own chains are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // scan bits of each level
  localparam int XBAR_SCAN = SLICES * SLICE_CHAINS;
  localparam int TOP_SCAN  = XBAR_SCAN + XBAR_CHAINS;

  // slice bus widths
  localparam int SLICE_DATA = SLICE_LANES * DATA_WIDTH;
  localparam int SLICE_TAG  = SLICE_LANES * TAG_WIDTH;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic partition_rst_n;
  logic top_rst_n;
  logic ring_rst_sync_n;
  logic ring_rst_main_n;

  bsna_reset u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .partition_rst_n (partition_rst_n),
    .top_rst_n       (top_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .ring_rst_main_n (ring_rst_main_n)
  );

  // ==========================================================================
  // Input registers (W1 and reference)
  // ==========================================================================

  logic [LANES*TAG_WIDTH-1:0]    rx_tag;
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0]              lane_sop;
  logic [LANES-1:0]              lane_eop;
  logic [LANES*DATA_WIDTH-1:0]   lane_data;
  logic [LANES*TAG_WIDTH-1:0]    lane_tag;
  logic                          reference_valid;
  logic                          reference_sop;
  logic [BSN_WIDTH-1:0]          reference_bsn;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    assign rx_tag[lane*TAG_WIDTH +: TAG_WIDTH] = rx_bsn[lane*BSN_WIDTH +: TAG_WIDTH];
  end

  bsna_lane_inputs u_lane_inputs (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .rx_valid        (rx_valid),
    .rx_sop          (rx_sop),
    .rx_eop          (rx_eop),
    .rx_data         (rx_data),
    .rx_tag          (rx_tag),
    .ref_valid       (ref_valid),
    .ref_sop         (ref_sop),
    .ref_bsn         (ref_bsn),
    .lane_valid      (lane_valid),
    .lane_sop        (lane_sop),
    .lane_eop        (lane_eop),
    .lane_data       (lane_data),
    .lane_tag        (lane_tag),
    .reference_valid (reference_valid),
    .reference_sop   (reference_sop),
    .reference_bsn   (reference_bsn)
  );

  // ==========================================================================
  // Ring node and handshakes
  // ==========================================================================

  logic                    apply_req;
  logic                    apply_ack;
  logic [DEPTH_WIDTH-1:0]  hold_depth;
  logic                    hold_enable;
  logic [MAP_WIDTH-1:0]    hold_map;
  logic                    counter_req;
  logic                    counter_ack;
  logic [LANE_BITS-1:0]    counter_lane;
  logic [1:0]              counter_id;
  logic                    counter_clear;
  logic [COUNT_WIDTH-1:0]  counter_answer;

  bsna_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .apply_req      (apply_req),
    .apply_ack      (apply_ack),
    .hold_depth     (hold_depth),
    .hold_enable    (hold_enable),
    .hold_map       (hold_map),
    .counter_req    (counter_req),
    .counter_ack    (counter_ack),
    .counter_lane   (counter_lane),
    .counter_id     (counter_id),
    .counter_clear  (counter_clear),
    .counter_answer (counter_answer)
  );

  logic                    config_new;
  logic [DEPTH_WIDTH-1:0]  config_depth;
  logic                    config_enable;
  logic [MAP_WIDTH-1:0]    config_map;

  bsna_config_cdc u_config_cdc (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .ring_rst_n    (ring_rst_main_n),
    .test_mode     (test_mode),
    .apply_req     (apply_req),
    .hold_depth    (hold_depth),
    .hold_enable   (hold_enable),
    .hold_map      (hold_map),
    .apply_ack     (apply_ack),
    .config_new    (config_new),
    .config_depth  (config_depth),
    .config_enable (config_enable),
    .config_map    (config_map)
  );

  logic [SLICES-1:0]              cnt_req;
  logic [1:0]                     cnt_lane;
  logic [1:0]                     cnt_id;
  logic                           cnt_clear;
  logic [SLICES-1:0]              cnt_ack;
  logic [SLICES*COUNT_WIDTH-1:0]  cnt_data;

  bsna_counter_cdc u_counter_cdc (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ring_rst_n     (ring_rst_main_n),
    .test_mode      (test_mode),
    .counter_req    (counter_req),
    .counter_lane   (counter_lane),
    .counter_id     (counter_id),
    .counter_clear  (counter_clear),
    .counter_ack    (counter_ack),
    .counter_answer (counter_answer),
    .cnt_req        (cnt_req),
    .cnt_lane       (cnt_lane),
    .cnt_id         (cnt_id),
    .cnt_clear      (cnt_clear),
    .cnt_ack        (cnt_ack),
    .cnt_data       (cnt_data)
  );

  // ==========================================================================
  // Pacer and shared delay
  // ==========================================================================

  logic                    rd_valid;
  logic                    rd_sop;
  logic                    rd_flush;
  logic [WORD_WIDTH-1:0]   rd_word;
  logic [BSN_WIDTH-1:0]    rd_bsn;
  logic                    map_switch;
  logic [MAP_WIDTH-1:0]    map_data;

  bsna_pacer u_pacer (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .test_mode       (test_mode),
    .reference_valid (reference_valid),
    .reference_sop   (reference_sop),
    .reference_bsn   (reference_bsn),
    .config_new      (config_new),
    .config_depth    (config_depth),
    .config_enable   (config_enable),
    .config_map      (config_map),
    .rd_valid        (rd_valid),
    .rd_sop          (rd_sop),
    .rd_flush        (rd_flush),
    .rd_word         (rd_word),
    .rd_bsn          (rd_bsn),
    .map_switch      (map_switch),
    .map_data        (map_data)
  );

  logic                    late_valid;
  logic                    late_sop;
  logic [BSN_WIDTH-1:0]    late_bsn;
  logic                    map_load;

  bsna_read_delay u_read_delay (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .test_mode  (test_mode),
    .rd_valid   (rd_valid),
    .rd_sop     (rd_sop),
    .rd_bsn     (rd_bsn),
    .map_switch (map_switch),
    .late_valid (late_valid),
    .late_sop   (late_sop),
    .late_bsn   (late_bsn),
    .map_load   (map_load)
  );

  // ==========================================================================
  // Register stage in front of each slice (E2b)
  // ==========================================================================

  // One copy beside each slice's read and counter pins; the crossing of the
  // die from the pacer and the counter port takes a cycle of its own.
  logic [SLICES-1:0]              s_rd_valid;
  logic [SLICES-1:0]              s_rd_sop;
  logic [SLICES-1:0]              s_rd_flush;
  logic [SLICES*WORD_WIDTH-1:0]   s_rd_word;
  logic [SLICES*TAG_WIDTH-1:0]    s_rd_bsn;
  logic [SLICES-1:0]              s_cnt_req;
  logic [SLICES*2-1:0]            s_cnt_lane;
  logic [SLICES*2-1:0]            s_cnt_id;
  logic [SLICES-1:0]              s_cnt_clear;
  logic [SLICES-1:0]              s_cnt_ack;
  logic [SLICES*COUNT_WIDTH-1:0]  s_cnt_data;

  bsna_slice_stage u_slice_stage0 (
    .clk             (clk),
    .rd_valid        (rd_valid),
    .rd_sop          (rd_sop),
    .rd_flush        (rd_flush),
    .rd_word         (rd_word),
    .rd_bsn          (rd_bsn[TAG_WIDTH-1:0]),
    .slice_rd_valid  (s_rd_valid[0]),
    .slice_rd_sop    (s_rd_sop[0]),
    .slice_rd_flush  (s_rd_flush[0]),
    .slice_rd_word   (s_rd_word[0*WORD_WIDTH +: WORD_WIDTH]),
    .slice_rd_bsn    (s_rd_bsn[0*TAG_WIDTH +: TAG_WIDTH]),
    .cnt_req         (cnt_req[0]),
    .cnt_lane        (cnt_lane),
    .cnt_id          (cnt_id),
    .cnt_clear       (cnt_clear),
    .slice_cnt_req   (s_cnt_req[0]),
    .slice_cnt_lane  (s_cnt_lane[0*2 +: 2]),
    .slice_cnt_id    (s_cnt_id[0*2 +: 2]),
    .slice_cnt_clear (s_cnt_clear[0]),
    .slice_cnt_ack   (s_cnt_ack[0]),
    .slice_cnt_data  (s_cnt_data[0*COUNT_WIDTH +: COUNT_WIDTH]),
    .cnt_ack         (cnt_ack[0]),
    .cnt_data        (cnt_data[0*COUNT_WIDTH +: COUNT_WIDTH])
  );

  bsna_slice_stage u_slice_stage1 (
    .clk             (clk),
    .rd_valid        (rd_valid),
    .rd_sop          (rd_sop),
    .rd_flush        (rd_flush),
    .rd_word         (rd_word),
    .rd_bsn          (rd_bsn[TAG_WIDTH-1:0]),
    .slice_rd_valid  (s_rd_valid[1]),
    .slice_rd_sop    (s_rd_sop[1]),
    .slice_rd_flush  (s_rd_flush[1]),
    .slice_rd_word   (s_rd_word[1*WORD_WIDTH +: WORD_WIDTH]),
    .slice_rd_bsn    (s_rd_bsn[1*TAG_WIDTH +: TAG_WIDTH]),
    .cnt_req         (cnt_req[1]),
    .cnt_lane        (cnt_lane),
    .cnt_id          (cnt_id),
    .cnt_clear       (cnt_clear),
    .slice_cnt_req   (s_cnt_req[1]),
    .slice_cnt_lane  (s_cnt_lane[1*2 +: 2]),
    .slice_cnt_id    (s_cnt_id[1*2 +: 2]),
    .slice_cnt_clear (s_cnt_clear[1]),
    .slice_cnt_ack   (s_cnt_ack[1]),
    .slice_cnt_data  (s_cnt_data[1*COUNT_WIDTH +: COUNT_WIDTH]),
    .cnt_ack         (cnt_ack[1]),
    .cnt_data        (cnt_data[1*COUNT_WIDTH +: COUNT_WIDTH])
  );

  bsna_slice_stage u_slice_stage2 (
    .clk             (clk),
    .rd_valid        (rd_valid),
    .rd_sop          (rd_sop),
    .rd_flush        (rd_flush),
    .rd_word         (rd_word),
    .rd_bsn          (rd_bsn[TAG_WIDTH-1:0]),
    .slice_rd_valid  (s_rd_valid[2]),
    .slice_rd_sop    (s_rd_sop[2]),
    .slice_rd_flush  (s_rd_flush[2]),
    .slice_rd_word   (s_rd_word[2*WORD_WIDTH +: WORD_WIDTH]),
    .slice_rd_bsn    (s_rd_bsn[2*TAG_WIDTH +: TAG_WIDTH]),
    .cnt_req         (cnt_req[2]),
    .cnt_lane        (cnt_lane),
    .cnt_id          (cnt_id),
    .cnt_clear       (cnt_clear),
    .slice_cnt_req   (s_cnt_req[2]),
    .slice_cnt_lane  (s_cnt_lane[2*2 +: 2]),
    .slice_cnt_id    (s_cnt_id[2*2 +: 2]),
    .slice_cnt_clear (s_cnt_clear[2]),
    .slice_cnt_ack   (s_cnt_ack[2]),
    .slice_cnt_data  (s_cnt_data[2*COUNT_WIDTH +: COUNT_WIDTH]),
    .cnt_ack         (cnt_ack[2]),
    .cnt_data        (cnt_data[2*COUNT_WIDTH +: COUNT_WIDTH])
  );

  bsna_slice_stage u_slice_stage3 (
    .clk             (clk),
    .rd_valid        (rd_valid),
    .rd_sop          (rd_sop),
    .rd_flush        (rd_flush),
    .rd_word         (rd_word),
    .rd_bsn          (rd_bsn[TAG_WIDTH-1:0]),
    .slice_rd_valid  (s_rd_valid[3]),
    .slice_rd_sop    (s_rd_sop[3]),
    .slice_rd_flush  (s_rd_flush[3]),
    .slice_rd_word   (s_rd_word[3*WORD_WIDTH +: WORD_WIDTH]),
    .slice_rd_bsn    (s_rd_bsn[3*TAG_WIDTH +: TAG_WIDTH]),
    .cnt_req         (cnt_req[3]),
    .cnt_lane        (cnt_lane),
    .cnt_id          (cnt_id),
    .cnt_clear       (cnt_clear),
    .slice_cnt_req   (s_cnt_req[3]),
    .slice_cnt_lane  (s_cnt_lane[3*2 +: 2]),
    .slice_cnt_id    (s_cnt_id[3*2 +: 2]),
    .slice_cnt_clear (s_cnt_clear[3]),
    .slice_cnt_ack   (s_cnt_ack[3]),
    .slice_cnt_data  (s_cnt_data[3*COUNT_WIDTH +: COUNT_WIDTH]),
    .cnt_ack         (cnt_ack[3]),
    .cnt_data        (cnt_data[3*COUNT_WIDTH +: COUNT_WIDTH])
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [LANES*DATA_WIDTH-1:0]  aln_data;
  logic [LANES-1:0]             aln_filler;

  bsna_slice u_slice0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .lane_valid (lane_valid[0*SLICE_LANES +: SLICE_LANES]),
    .lane_sop   (lane_sop[0*SLICE_LANES +: SLICE_LANES]),
    .lane_eop   (lane_eop[0*SLICE_LANES +: SLICE_LANES]),
    .lane_data  (lane_data[0*SLICE_DATA +: SLICE_DATA]),
    .lane_bsn   (lane_tag[0*SLICE_TAG +: SLICE_TAG]),
    .rd_valid   (s_rd_valid[0]),
    .rd_sop     (s_rd_sop[0]),
    .rd_flush   (s_rd_flush[0]),
    .rd_word    (s_rd_word[0*WORD_WIDTH +: WORD_WIDTH]),
    .rd_bsn     (s_rd_bsn[0*TAG_WIDTH +: TAG_WIDTH]),
    .aln_data   (aln_data[0*SLICE_DATA +: SLICE_DATA]),
    .aln_filler (aln_filler[0*SLICE_LANES +: SLICE_LANES]),
    .cnt_req    (s_cnt_req[0]),
    .cnt_lane   (s_cnt_lane[0*2 +: 2]),
    .cnt_id     (s_cnt_id[0*2 +: 2]),
    .cnt_clear  (s_cnt_clear[0]),
    .cnt_ack    (s_cnt_ack[0]),
    .cnt_data   (s_cnt_data[0*COUNT_WIDTH +: COUNT_WIDTH])
  );

  bsna_slice u_slice1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .lane_valid (lane_valid[1*SLICE_LANES +: SLICE_LANES]),
    .lane_sop   (lane_sop[1*SLICE_LANES +: SLICE_LANES]),
    .lane_eop   (lane_eop[1*SLICE_LANES +: SLICE_LANES]),
    .lane_data  (lane_data[1*SLICE_DATA +: SLICE_DATA]),
    .lane_bsn   (lane_tag[1*SLICE_TAG +: SLICE_TAG]),
    .rd_valid   (s_rd_valid[1]),
    .rd_sop     (s_rd_sop[1]),
    .rd_flush   (s_rd_flush[1]),
    .rd_word    (s_rd_word[1*WORD_WIDTH +: WORD_WIDTH]),
    .rd_bsn     (s_rd_bsn[1*TAG_WIDTH +: TAG_WIDTH]),
    .aln_data   (aln_data[1*SLICE_DATA +: SLICE_DATA]),
    .aln_filler (aln_filler[1*SLICE_LANES +: SLICE_LANES]),
    .cnt_req    (s_cnt_req[1]),
    .cnt_lane   (s_cnt_lane[1*2 +: 2]),
    .cnt_id     (s_cnt_id[1*2 +: 2]),
    .cnt_clear  (s_cnt_clear[1]),
    .cnt_ack    (s_cnt_ack[1]),
    .cnt_data   (s_cnt_data[1*COUNT_WIDTH +: COUNT_WIDTH])
  );

  bsna_slice u_slice2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .lane_valid (lane_valid[2*SLICE_LANES +: SLICE_LANES]),
    .lane_sop   (lane_sop[2*SLICE_LANES +: SLICE_LANES]),
    .lane_eop   (lane_eop[2*SLICE_LANES +: SLICE_LANES]),
    .lane_data  (lane_data[2*SLICE_DATA +: SLICE_DATA]),
    .lane_bsn   (lane_tag[2*SLICE_TAG +: SLICE_TAG]),
    .rd_valid   (s_rd_valid[2]),
    .rd_sop     (s_rd_sop[2]),
    .rd_flush   (s_rd_flush[2]),
    .rd_word    (s_rd_word[2*WORD_WIDTH +: WORD_WIDTH]),
    .rd_bsn     (s_rd_bsn[2*TAG_WIDTH +: TAG_WIDTH]),
    .aln_data   (aln_data[2*SLICE_DATA +: SLICE_DATA]),
    .aln_filler (aln_filler[2*SLICE_LANES +: SLICE_LANES]),
    .cnt_req    (s_cnt_req[2]),
    .cnt_lane   (s_cnt_lane[2*2 +: 2]),
    .cnt_id     (s_cnt_id[2*2 +: 2]),
    .cnt_clear  (s_cnt_clear[2]),
    .cnt_ack    (s_cnt_ack[2]),
    .cnt_data   (s_cnt_data[2*COUNT_WIDTH +: COUNT_WIDTH])
  );

  bsna_slice u_slice3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .lane_valid (lane_valid[3*SLICE_LANES +: SLICE_LANES]),
    .lane_sop   (lane_sop[3*SLICE_LANES +: SLICE_LANES]),
    .lane_eop   (lane_eop[3*SLICE_LANES +: SLICE_LANES]),
    .lane_data  (lane_data[3*SLICE_DATA +: SLICE_DATA]),
    .lane_bsn   (lane_tag[3*SLICE_TAG +: SLICE_TAG]),
    .rd_valid   (s_rd_valid[3]),
    .rd_sop     (s_rd_sop[3]),
    .rd_flush   (s_rd_flush[3]),
    .rd_word    (s_rd_word[3*WORD_WIDTH +: WORD_WIDTH]),
    .rd_bsn     (s_rd_bsn[3*TAG_WIDTH +: TAG_WIDTH]),
    .aln_data   (aln_data[3*SLICE_DATA +: SLICE_DATA]),
    .aln_filler (aln_filler[3*SLICE_LANES +: SLICE_LANES]),
    .cnt_req    (s_cnt_req[3]),
    .cnt_lane   (s_cnt_lane[3*2 +: 2]),
    .cnt_id     (s_cnt_id[3*2 +: 2]),
    .cnt_clear  (s_cnt_clear[3]),
    .cnt_ack    (s_cnt_ack[3]),
    .cnt_data   (s_cnt_data[3*COUNT_WIDTH +: COUNT_WIDTH])
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [LANES*DATA_WIDTH-1:0]  xout_data;
  logic [LANES-1:0]             xout_filler;

  bsna_xbar u_xbar (
    .clk         (clk),
    .rst_n       (partition_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[XBAR_SCAN +: XBAR_CHAINS]),
    .scan_out    (scan_out[XBAR_SCAN +: XBAR_CHAINS]),
    .xin_data    (aln_data),
    .xin_filler  (aln_filler),
    .xout_data   (xout_data),
    .xout_filler (xout_filler),
    .map_data    (map_data),
    .map_load    (map_load)
  );

  // ==========================================================================
  // Output staging (E9)
  // ==========================================================================

  bsna_out_stage u_out_stage (
    .clk         (clk),
    .test_mode   (test_mode),
    .xout_data   (xout_data),
    .xout_filler (xout_filler),
    .late_valid  (late_valid),
    .late_sop    (late_sop),
    .late_bsn    (late_bsn),
    .out_valid   (out_valid),
    .out_sop     (out_sop),
    .out_bsn     (out_bsn),
    .out_data    (out_data),
    .out_filler  (out_filler)
  );

  // top chains are stitched after synthesis
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

endmodule
