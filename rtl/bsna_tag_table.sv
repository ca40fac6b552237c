// ============================================================================
// bsna_tag_table.sv
// Eight lane entries of tag and state
// ============================================================================

// Bits 2 to 0 of a BSN select its entry, so an entry stores only tag bits
// TAG_WIDTH-1 to 3 and its index stands for the rest.
module bsna_tag_table #(
  parameter int TAG_WIDTH = bsna_pkg::TAG_WIDTH
) (
  input  logic                       clk,
  input  logic                       rst_q,
  input  logic                       test_mode,

  // write logic
  input  logic                       start,
  input  logic [2:0]                 start_entry,
  input  logic [TAG_WIDTH-1:3]       start_tag,
  input  logic                       abort,
  input  logic [2:0]                 abort_entry,
  input  logic                       set_valid,
  input  logic [2:0]                 set_entry,

  // read start (E3)
  input  logic                       window_move,
  input  logic                       flush,
  input  logic [TAG_WIDTH-1:0]       read_bsn,

  // entry view
  output logic [7:0]                 entry_valid,
  output logic [7:0]                 entry_busy,
  output logic [7:0]                 entry_clear,
  output logic [7:0][TAG_WIDTH-1:3]  entry_tag
);

  logic [7:0] entry_in_window;
  logic [7:0] entry_wraps;

  // entries whose window BSN lies past the carry above the read BSN
  for (genvar index = 0; index < 7; index++) begin : g_wraps
    assign entry_wraps[index] = (3'(index) < read_bsn[2:0]);
  end

  assign entry_wraps[7] = 1'b0;

  for (genvar index = 0; index < 8; index++) begin : g_entry

    logic start_here;
    logic abort_here;
    logic clear_here;
    logic set_here;
    logic filling;
    logic valid;
    logic tag_clock;
    logic [TAG_WIDTH-1:3] tag;
    logic [TAG_WIDTH-1:3] tag_minus_one;
    logic [TAG_WIDTH-1:3] operand;

    // requests on this entry
    assign start_here = start && (start_entry == 3'(index));
    assign abort_here = abort && (abort_entry == 3'(index));
    assign clear_here = (window_move && !entry_in_window[index]) || flush;
    assign set_here   = set_valid && (set_entry == 3'(index));

    // state, by priority start, abort, window clear or flush, set valid
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        filling <= 1'b0;
        valid   <= 1'b0;
      end else if (start_here) begin
        filling <= 1'b1;
        valid   <= 1'b0;
      end else if (abort_here || clear_here) begin
        filling <= 1'b0;
        valid   <= 1'b0;
      end else if (set_here) begin
        filling <= 1'b0;
        valid   <= 1'b1;
      end
    end

    // tag
    bsna_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (start_here),
      .test_mode (test_mode),
      .gated_clk (tag_clock)
    );

    // The gate is the only enable of the tag, so in test mode the tag loads
    // on every edge. Only scan shift runs in that mode.
    always_ff @(posedge tag_clock) begin
      tag <= start_tag;
    end

    assign entry_valid[index]     = valid;
    assign entry_busy[index]      = filling || valid;
    assign entry_clear[index]     = clear_here;
    assign entry_tag[index]       = tag;

    // Window membership. The clear acts only at a read start, so the entry
    // is tested against the read BSN directly. An entry below the base's low
    // bits holds a BSN one above the base's high bits, so its tag minus one is
    // compared. The decrement works on the stored tag and keeps carries off
    // the new base.
    assign tag_minus_one          = tag - 1'b1;
    assign operand                = entry_wraps[index] ? tag_minus_one : tag;
    assign entry_in_window[index] = (operand == read_bsn[TAG_WIDTH-1:3]);

  end

endmodule
