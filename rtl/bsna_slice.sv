// ============================================================================
// bsna_slice.sv
// Aligner slice of four lanes
// ============================================================================

module bsna_slice #(
  parameter int TAG_WIDTH = bsna_pkg::TAG_WIDTH
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Scan chains are stitched after synthesis, which connects scan_en and
  // scan_in. In the RTL they are unread and scan_out is driven low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              scan_en,
  input  logic [bsna_pkg::SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [bsna_pkg::SLICE_CHAINS-1:0] scan_out,

  // lanes
  input  logic [3:0]                        lane_valid,
  input  logic [3:0]                        lane_sop,
  input  logic [3:0]                        lane_eop,
  input  logic [255:0]                      lane_data,
  input  logic [4*TAG_WIDTH-1:0]            lane_bsn,

  // read command
  input  logic                              rd_valid,
  input  logic                              rd_sop,
  input  logic                              rd_flush,
  input  logic [4:0]                        rd_word,
  input  logic [TAG_WIDTH-1:0]              rd_bsn,

  // aligned lanes
  output logic [255:0]                      aln_data,
  output logic [3:0]                        aln_filler,

  // counter port
  input  logic                              cnt_req,
  input  logic [1:0]                        cnt_lane,
  input  logic [1:0]                        cnt_id,
  input  logic                              cnt_clear,
  output logic                              cnt_ack,
  output logic [31:0]                       cnt_data
);

  localparam int LANES  = bsna_pkg::SLICE_LANES;
  localparam int COPIES = LANES + 1;

  logic                           rst_q;

  logic [COPIES-1:0]              read_valid;
  logic [COPIES-1:0]              read_sop;
  logic [LANES-1:0]               flush_command;
  logic [4:0]                     read_word;
  logic [TAG_WIDTH-1:0]           read_bsn;
  logic [COPIES-1:0]              read_start;
  logic [LANES-1:0]               read_flush;

  logic                           window_move;
  logic                           window_exists;
  logic [TAG_WIDTH-1:0]           window_bsn;
  logic                           window_clock;

  logic                           request;
  logic [1:0]                     request_lane;
  logic [1:0]                     request_id;
  logic                           request_clear;
  logic [LANES-1:0][2:0]          counter_clear;
  logic [LANES-1:0][31:0]         lost_count;
  logic [LANES-1:0][31:0]         filler_count;
  logic [LANES-1:0][31:0]         dropped_count;
  logic [31:0]                    answer;
  logic                           answer_clock;

  // ==========================================================================
  // Reset stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ==========================================================================
  // Read command register (E3)
  // ==========================================================================

  // The read flags are registered once for each lane and once for the
  // window, so that no flop fans out to all four lanes, and the read start is
  // decoded after the flops to keep logic off the port paths. The keep
  // attribute stops synthesis from merging the copies.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_read_flags
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        read_valid[copy] <= 1'b0;
      end else begin
        read_valid[copy] <= rd_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      read_sop[copy] <= rd_sop;
    end

    assign read_start[copy] = read_valid[copy] && read_sop[copy];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_flush
    (* keep *)
    always_ff @(posedge clk) begin
      flush_command[lane] <= rd_flush;
    end

    assign read_flush[lane] = read_start[lane] && flush_command[lane];
  end

  always_ff @(posedge clk) begin
    read_word <= rd_word;
    read_bsn  <= rd_bsn;
  end

  assign window_move = read_start[LANES];

  // ==========================================================================
  // Read window
  // ==========================================================================

  // The window moves at E4 of every read start. The registered base is the
  // window when no read start is at the edge, and the lanes take the read
  // BSN itself as the new base when one is.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      window_exists <= 1'b0;
    end else if (window_move) begin
      window_exists <= 1'b1;
    end
  end

  bsna_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_move),
    .test_mode (test_mode),
    .gated_clk (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_bsn <= read_bsn;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    bsna_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk              (clk),
      .rst_q            (rst_q),
      .test_mode        (test_mode),
      .lane_valid       (lane_valid[lane]),
      .lane_sop         (lane_sop[lane]),
      .lane_eop         (lane_eop[lane]),
      .lane_data        (lane_data[64*lane +: 64]),
      .lane_bsn         (lane_bsn[TAG_WIDTH*lane +: TAG_WIDTH]),
      .read_valid       (read_valid[lane]),
      .read_start       (read_start[lane]),
      .read_flush       (read_flush[lane]),
      .read_word        (read_word),
      .read_bsn         (read_bsn),
      .window_exists    (window_exists),
      .window_bsn       (window_bsn),
      .aligned_data     (aln_data[64*lane +: 64]),
      .aligned_filler   (aln_filler[lane]),
      .counter_clear    (counter_clear[lane]),
      .lost_count       (lost_count[lane]),
      .filler_count     (filler_count[lane]),
      .dropped_count    (dropped_count[lane])
    );

    // clear after read
    for (genvar id = 0; id < 3; id++) begin : g_clear
      assign counter_clear[lane][id] = request && request_clear
                                       && (request_lane == 2'(lane)) && (request_id == 2'(id));
    end

  end

  // ==========================================================================
  // Counter port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      request <= 1'b0;
    end else begin
      request <= cnt_req;
    end
  end

  always_ff @(posedge clk) begin
    request_lane  <= cnt_lane;
    request_id    <= cnt_id;
    request_clear <= cnt_clear;
  end

  // counter select
  always_comb begin
    case (request_id)
      bsna_pkg::CNT_LOST:    answer = lost_count[request_lane];
      bsna_pkg::CNT_FILLER:  answer = filler_count[request_lane];
      bsna_pkg::CNT_DROPPED: answer = dropped_count[request_lane];
      default:               answer = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cnt_ack <= 1'b0;
    end else begin
      cnt_ack <= request;
    end
  end

  bsna_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (request),
    .test_mode (test_mode),
    .gated_clk (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    cnt_data <= answer;
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
