// ============================================================================
// bsna_lane.sv
// One aligner lane: write, tags, SRAM banks, read, counters
// ============================================================================

module bsna_lane #(
  parameter int TAG_WIDTH = bsna_pkg::TAG_WIDTH
) (
  input  logic                       clk,
  input  logic                       rst_q,
  input  logic                       test_mode,

  // lane port
  input  logic                       lane_valid,
  input  logic                       lane_sop,
  input  logic                       lane_eop,
  input  logic [63:0]                lane_data,
  input  logic [TAG_WIDTH-1:0]       lane_bsn,

  // read command (E3)
  input  logic                       read_valid,
  input  logic                       read_start,
  input  logic                       read_flush,
  input  logic [4:0]                 read_word,
  input  logic [TAG_WIDTH-1:0]       read_bsn,

  // window before the edge
  input  logic                       window_exists,
  input  logic [TAG_WIDTH-1:0]       window_bsn,

  // aligned lane
  output logic [63:0]                aligned_data,
  output logic                       aligned_filler,

  // counters
  input  logic [2:0]                 counter_clear,
  output logic [31:0]                lost_count,
  output logic [31:0]                filler_count,
  output logic [31:0]                dropped_count
);

  logic                      start;
  logic [2:0]                start_entry;
  logic [TAG_WIDTH-1:3]      start_tag;
  logic                      abort;
  logic [2:0]                abort_entry;
  logic                      set_valid;
  logic [2:0]                set_entry;
  logic [7:0]                entry_valid;
  logic [7:0]                entry_busy;
  logic [7:0]                entry_clear;
  logic [7:0][TAG_WIDTH-1:3] entry_tag;

  logic                      write_enable_even;
  logic                      write_enable_odd;
  logic [6:0]                write_address;
  logic [63:0]               write_data;
  logic                      read_enable_even;
  logic                      read_enable_odd;
  logic [6:0]                read_address;
  logic [63:0]               read_data_even;
  logic [63:0]               read_data_odd;

  logic                      lost_event;
  logic                      filler_event;
  logic [1:0]                dropped_events;

  // write logic
  bsna_lane_write #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_write (
    .clk               (clk),
    .rst_q             (rst_q),
    .test_mode         (test_mode),
    .lane_valid        (lane_valid),
    .lane_sop          (lane_sop),
    .lane_eop          (lane_eop),
    .lane_data         (lane_data),
    .lane_bsn          (lane_bsn),
    .read_start        (read_start),
    .read_bsn          (read_bsn),
    .window_exists     (window_exists),
    .window_bsn        (window_bsn),
    .entry_busy        (entry_busy),
    .entry_clear       (entry_clear),
    .entry_tag         (entry_tag),
    .start             (start),
    .start_entry       (start_entry),
    .start_tag         (start_tag),
    .abort             (abort),
    .abort_entry       (abort_entry),
    .set_valid         (set_valid),
    .set_entry         (set_entry),
    .write_enable_even (write_enable_even),
    .write_enable_odd  (write_enable_odd),
    .write_address     (write_address),
    .write_data        (write_data),
    .dropped_events    (dropped_events)
  );

  // tag table
  bsna_tag_table #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_tags (
    .clk             (clk),
    .rst_q           (rst_q),
    .test_mode       (test_mode),
    .start           (start),
    .start_entry     (start_entry),
    .start_tag       (start_tag),
    .abort           (abort),
    .abort_entry     (abort_entry),
    .set_valid       (set_valid),
    .set_entry       (set_entry),
    .window_move     (read_start),
    .flush           (read_flush),
    .read_bsn        (read_bsn),
    .entry_valid     (entry_valid),
    .entry_busy      (entry_busy),
    .entry_clear     (entry_clear),
    .entry_tag       (entry_tag)
  );

  // even bank
  bsna_sram_128x64 u_sram_even (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable_even),
    .read_address  (read_address),
    .read_data     (read_data_even),
    .write_enable  (write_enable_even),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // odd bank
  bsna_sram_128x64 u_sram_odd (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable_odd),
    .read_address  (read_address),
    .read_data     (read_data_odd),
    .write_enable  (write_enable_odd),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // read logic
  bsna_lane_read #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_read (
    .clk              (clk),
    .rst_q            (rst_q),
    .read_valid       (read_valid),
    .read_start       (read_start),
    .read_flush       (read_flush),
    .read_word        (read_word),
    .read_bsn         (read_bsn),
    .entry_valid      (entry_valid),
    .entry_tag        (entry_tag),
    .read_enable_even (read_enable_even),
    .read_enable_odd  (read_enable_odd),
    .read_address     (read_address),
    .read_data_even   (read_data_even),
    .read_data_odd    (read_data_odd),
    .lost_event       (lost_event),
    .filler_event     (filler_event),
    .aligned_data     (aligned_data),
    .aligned_filler   (aligned_filler)
  );

  // counters
  bsna_lane_counters u_counters (
    .clk            (clk),
    .rst_q          (rst_q),
    .test_mode      (test_mode),
    .lost_event     (lost_event),
    .filler_event   (filler_event),
    .dropped_events (dropped_events),
    .clear          (counter_clear),
    .lost_count     (lost_count),
    .filler_count   (filler_count),
    .dropped_count  (dropped_count)
  );

endmodule
