// ============================================================================
// bsna_lane_write.sv
// Lane word count, start judgement and SRAM write
// ============================================================================

module bsna_lane_write #(
  parameter int TAG_WIDTH = bsna_pkg::TAG_WIDTH
) (
  input  logic                       clk,
  input  logic                       rst_q,
  input  logic                       test_mode,

  // lane port (W1 of the top)
  input  logic                       lane_valid,
  input  logic                       lane_sop,
  input  logic                       lane_eop,
  input  logic [63:0]                lane_data,
  input  logic [TAG_WIDTH-1:0]       lane_bsn,

  // read start (E3) and window before the edge
  input  logic                       read_start,
  input  logic [TAG_WIDTH-1:0]       read_bsn,
  input  logic                       window_exists,
  input  logic [TAG_WIDTH-1:0]       window_bsn,

  // tag table
  input  logic [7:0]                 entry_busy,
  input  logic [7:0]                 entry_clear,
  input  logic [7:0][TAG_WIDTH-1:3]  entry_tag,
  output logic                       start,
  output logic [2:0]                 start_entry,
  output logic [TAG_WIDTH-1:3]       start_tag,
  output logic                       abort,
  output logic [2:0]                 abort_entry,
  output logic                       set_valid,
  output logic [2:0]                 set_entry,

  // SRAM write register (W3)
  output logic                       write_enable_even,
  output logic                       write_enable_odd,
  output logic [6:0]                 write_address,
  output logic [63:0]                write_data,

  // counter events
  output logic [1:0]                 dropped_events
);

  logic                 word_valid;
  logic                 word_start;
  logic                 word_end;
  logic [63:0]          word_data;
  logic [TAG_WIDTH-1:0] word_bsn;

  logic                 open;
  logic [2:0]           open_entry;
  logic [4:0]           word_count;

  logic                 start_word;
  logic [TAG_WIDTH-1:3] start_tag_minus_one;
  logic                 held_wraps;
  logic                 held_equal;
  logic                 held_equal_wrapped;
  logic                 held_in_window;
  logic                 moved_wraps;
  logic                 moved_equal;
  logic                 moved_equal_wrapped;
  logic                 moved_in_window;
  logic                 start_in_window;
  logic                 restart;
  logic                 duplicate;
  logic                 accept;
  logic                 reject;
  logic                 cleared;
  logic                 block_word;
  logic                 last_word;
  logic                 early_end;
  logic                 complete;
  logic                 write_word;
  logic                 write_bank;
  logic                 data_clock;

  // ==========================================================================
  // Lane input register (W2)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_start <= lane_sop;
    word_end   <= lane_eop;
    word_data  <= lane_data;
    word_bsn   <= lane_bsn;
  end

  // ==========================================================================
  // Start judgement
  // ==========================================================================

  assign start_word  = word_valid && word_start;
  assign start_entry = word_bsn[2:0];
  assign start_tag   = word_bsn[TAG_WIDTH-1:3];

  // Window membership, (bsn - base) mod 2^TAG_WIDTH < 8. A BSN below the
  // base's low bits must sit one above the base's high bits, which is tested
  // on the BSN minus one so that no carry chain follows the base.
  assign start_tag_minus_one = start_tag - 1'b1;

  // registered base, no read start at this edge
  assign held_wraps          = (start_entry < window_bsn[2:0]);
  assign held_equal          = (start_tag == window_bsn[TAG_WIDTH-1:3]);
  assign held_equal_wrapped  = (start_tag_minus_one == window_bsn[TAG_WIDTH-1:3]);
  assign held_in_window      = window_exists && (held_wraps ? held_equal_wrapped : held_equal);

  // read BSN as the new base, read start at this edge
  assign moved_wraps         = (start_entry < read_bsn[2:0]);
  assign moved_equal         = (start_tag == read_bsn[TAG_WIDTH-1:3]);
  assign moved_equal_wrapped = (start_tag_minus_one == read_bsn[TAG_WIDTH-1:3]);
  assign moved_in_window     = moved_wraps ? moved_equal_wrapped : moved_equal;

  // Both judgements run in parallel and the read start selects last, so its
  // fanout stays out of the compares.
  assign start_in_window     = read_start ? moved_in_window : held_in_window;

  // The start word aborts the open block before this check, so the open
  // block's own entry never makes it a duplicate and a restart is taken.
  assign restart   = open && (open_entry == start_entry);
  assign duplicate = entry_busy[start_entry] && (entry_tag[start_entry] == start_tag) && !restart;

  assign accept = start_word && !word_end && start_in_window && !duplicate;
  assign reject = start_word && !accept;

  // ==========================================================================
  // Open block
  // ==========================================================================

  // A window clear or a flush that empties the open block's entry aborts
  // the block at that edge, and the word judged with it is not written.
  assign cleared    = open && entry_clear[open_entry];
  assign block_word = word_valid && !word_start && open;
  assign last_word  = block_word && (word_count == 5'd31);
  assign early_end  = block_word && word_end && (word_count != 5'd31);
  assign complete   = last_word && word_end;

  // A start word inside an open block aborts it, whatever its own verdict.
  // A cleared block needs no abort or guard on its set here, since the
  // clear itself empties the entry and wins over the set.
  assign abort       = (start_word && open) || early_end || (last_word && !word_end);
  assign abort_entry = open_entry;
  assign set_valid   = complete;
  assign set_entry   = open_entry;
  assign start       = accept;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      open <= 1'b0;
    end else if (start_word) begin
      open <= accept;
    end else if (early_end || last_word || cleared) begin
      open <= 1'b0;
    end
  end

  // word count
  always_ff @(posedge clk) begin
    if (accept) begin
      open_entry <= start_entry;
      word_count <= 5'd1;
    end else if (block_word) begin
      word_count <= word_count + 5'd1;
    end
  end

  // dropped blocks
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dropped_events <= 2'd0;
    end else begin
      dropped_events <= {1'b0, reject} + {1'b0, abort || cleared};
    end
  end

  // ==========================================================================
  // SRAM write register (W3)
  // ==========================================================================

  assign write_word = accept || (block_word && !cleared);
  assign write_bank = start_word ? start_entry[0] : open_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_enable_even <= 1'b0;
      write_enable_odd  <= 1'b0;
    end else begin
      write_enable_even <= write_word && !write_bank;
      write_enable_odd  <= write_word && write_bank;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= start_word ? {start_entry[2:1], 5'd0} : {open_entry[2:1], word_count};
  end

  bsna_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (word_valid),
    .test_mode (test_mode),
    .gated_clk (data_clock)
  );

  // loaded on every valid word, used only where a write enable is set
  always_ff @(posedge data_clock) begin
    write_data <= word_data;
  end

endmodule
