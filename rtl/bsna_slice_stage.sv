// ============================================================================
// bsna_slice_stage.sv
// Read command and counter port register stage in front of one slice (E2b)
// ============================================================================

// The pacer and the counter port sit in the west units, and their outputs
// reach the four slices of the row. One copy of this stage stands beside
// each slice's read and counter pins, so that the crossing of the die has
// a cycle of its own and the slice's input budget covers only the short
// wire from this stage. Every lane takes its read command through one copy,
// so the added cycle is the same for every lane, and the shared valid, start,
// BSN and map load are delayed by one more cycle to match (bsna_read_delay).
//
// The registers have no reset. A main reset lasts at least 16 cycles and
// holds the pacer's and the counter port's flags low from its first edge,
// so the stage holds zeros from the second edge on, as the output staging
// registers do.

module bsna_slice_stage
  import bsna_pkg::*;
(
  input  logic                    clk,

  // read command from the pacer (E2)
  input  logic                    rd_valid,
  input  logic                    rd_sop,
  input  logic                    rd_flush,
  input  logic [WORD_WIDTH-1:0]   rd_word,
  input  logic [TAG_WIDTH-1:0]    rd_bsn,

  // read command to the slice
  output logic                    slice_rd_valid,
  output logic                    slice_rd_sop,
  output logic                    slice_rd_flush,
  output logic [WORD_WIDTH-1:0]   slice_rd_word,
  output logic [TAG_WIDTH-1:0]    slice_rd_bsn,

  // counter request from the counter port
  input  logic                    cnt_req,
  input  logic [1:0]              cnt_lane,
  input  logic [1:0]              cnt_id,
  input  logic                    cnt_clear,

  // counter request to the slice
  output logic                    slice_cnt_req,
  output logic [1:0]              slice_cnt_lane,
  output logic [1:0]              slice_cnt_id,
  output logic                    slice_cnt_clear,

  // counter answer from the slice
  input  logic                    slice_cnt_ack,
  input  logic [COUNT_WIDTH-1:0]  slice_cnt_data,

  // counter answer to the counter port
  output logic                    cnt_ack,
  output logic [COUNT_WIDTH-1:0]  cnt_data
);

  // The four copies have equal inputs, and synthesis would merge them into
  // one set of registers far from three of the slices. keep holds each copy.
  (* keep *)
  always_ff @(posedge clk) begin
    slice_rd_valid <= rd_valid;
    slice_rd_sop   <= rd_sop;
    slice_rd_flush <= rd_flush;
    slice_rd_word  <= rd_word;
    slice_rd_bsn   <= rd_bsn;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slice_cnt_req   <= cnt_req;
    slice_cnt_lane  <= cnt_lane;
    slice_cnt_id    <= cnt_id;
    slice_cnt_clear <= cnt_clear;
  end

  // The acknowledge and its data move together, so the counter port sees
  // the answer with the acknowledge as before, one cycle later.
  (* keep *)
  always_ff @(posedge clk) begin
    cnt_ack  <= slice_cnt_ack;
    cnt_data <= slice_cnt_data;
  end

endmodule
