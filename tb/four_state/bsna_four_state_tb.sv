// ============================================================================
// bsna_four_state_tb.sv
// Unknown control outputs after minimum-length resets
// ============================================================================

`timescale 1ps/1ps

module bsna_four_state_tb;
  import bsna_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CLK_HIGH_PS    = 445;
  localparam int CLK_LOW_PS     = 444;
  localparam int RING_HALF_PS   = 5000;

  // minimum reset lengths, in edges of each clock
  localparam int MAIN_RESET     = 16;
  localparam int RING_RESET     = 8;

  localparam int IDLE_CYCLES    = 400;
  localparam int DRAIN_CYCLES   = 200;
  localparam int REPORT_LIMIT   = 10;

  // traffic: depth 1, one lane block read back as data
  localparam logic [31:0] CONTROL_ENABLE_DEPTH1 = 32'h0000_0101;
  localparam int          FIRST_BSN             = 1000;
  localparam int          REFERENCE_BLOCKS      = 4;
  localparam int          DATA_LANE             = 0;
  localparam int          DATA_BSN              = FIRST_BSN + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                         clk        = 1'b0;
  logic                         rst_n      = 1'b0;
  logic                         ring_clk   = 1'b0;
  logic                         ring_rst_n = 1'b0;
  logic [LANES-1:0]             rx_valid   = '0;
  logic [LANES-1:0]             rx_sop     = 'x;
  logic [LANES-1:0]             rx_eop     = 'x;
  logic [LANES*DATA_WIDTH-1:0]  rx_data    = 'x;
  logic [LANES*BSN_WIDTH-1:0]   rx_bsn     = 'x;
  logic                         ref_valid  = 1'b0;
  logic                         ref_sop    = 1'bx;
  logic [BSN_WIDTH-1:0]         ref_bsn    = 'x;
  logic [RING_WIDTH-1:0]        ring_in_data  = '0;
  logic                         ring_in_frame = 1'b0;
  logic                         scan_en    = 1'b0;
  logic                         test_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in    = '0;

  logic                         out_valid;
  logic                         out_sop;
  logic [BSN_WIDTH-1:0]         out_bsn;
  logic [LANES*DATA_WIDTH-1:0]  out_data;
  logic [LANES-1:0]             out_filler;
  logic [RING_WIDTH-1:0]        ring_out_data;
  logic                         ring_out_frame;
  logic [SCAN_CHAINS-1:0]       scan_out;

  // Inputs that the interface leaves unread (data without valid, the ring
  // node's idle word aside) are held unknown, so nothing may depend on them.
  bsna_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_data        (rx_data),
    .rx_bsn         (rx_bsn),
    .ref_valid      (ref_valid),
    .ref_sop        (ref_sop),
    .ref_bsn        (ref_bsn),
    .out_valid      (out_valid),
    .out_sop        (out_sop),
    .out_bsn        (out_bsn),
    .out_data       (out_data),
    .out_filler     (out_filler),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always begin
    #CLK_LOW_PS  clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  // ring clock at an arbitrary phase to clk
  initial begin
    #3333;
    forever #RING_HALF_PS ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  logic    main_released = 1'b0;
  logic    ring_released = 1'b0;
  int      failures      = 0;
  longint  main_checks   = 0;
  longint  ring_checks   = 0;
  int      valid_words   = 0;
  int      data_words    = 0;

  // any bit unknown or floating
`define BSNA_CHECK_KNOWN(name, value) \
  if ((^(value)) === 1'bx) begin \
    failures++; \
    if (failures <= REPORT_LIMIT) \
      $display("X at %0t ps: %s = %h", $time, name, value); \
  end

  // out_bsn is defined only with out_valid, and out_data is zero without it.
  always @(negedge clk) begin
    if (main_released) begin
      main_checks++;
      `BSNA_CHECK_KNOWN("out_valid", out_valid)
      `BSNA_CHECK_KNOWN("out_sop", out_sop)
      `BSNA_CHECK_KNOWN("out_filler", out_filler)
      `BSNA_CHECK_KNOWN("out_data", out_data)
      `BSNA_CHECK_KNOWN("scan_out", scan_out)
      if (out_valid === 1'b1)
        `BSNA_CHECK_KNOWN("out_bsn", out_bsn)

      if (out_valid === 1'b1) begin
        valid_words++;
        if (out_filler[DATA_LANE] === 1'b0)
          data_words++;
      end
    end

    if (ring_released) begin
      ring_checks++;
      `BSNA_CHECK_KNOWN("ring_out_frame", ring_out_frame)
      `BSNA_CHECK_KNOWN("ring_out_data", ring_out_data)
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is held over exactly its minimum count of rising edges and
  // released halfway to the next one.
  task automatic main_reset();
    rst_n = 1'b0;
    repeat (MAIN_RESET) @(posedge clk);
    @(negedge clk);
    rst_n         = 1'b1;
    main_released = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (RING_RESET) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n    = 1'b1;
    ring_released = 1'b1;
  endtask

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  // A word driven at one falling edge is taken at the next rising edge and
  // leaves the node one rising edge later.
  task automatic ring_frame(logic write, logic [7:0] address, logic [31:0] value,
                            output logic [31:0] answer);
    logic [RING_WIDTH-1:0] words [3];
    logic [RING_WIDTH-1:0] seen  [3];

    words[0] = {write, 1'b0, RING_NODE, address};
    words[1] = value[31:16];
    words[2] = value[15:0];

    for (int word = 0; word <= 3; word++) begin
      @(negedge ring_clk);
      if (word > 0)
        seen[word-1] = ring_out_data;
      ring_in_frame = word < 3;
      ring_in_data  = word < 3 ? words[word] : '0;
    end

    if (seen[0][14] !== 1'b1) begin
      failures++;
      $display("ring frame to register %0d was not acked (%h)", address, seen[0]);
    end
    answer = {seen[1], seen[2]};
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] answer;
    ring_frame(1'b1, address, value, answer);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_frame(1'b0, address, '0, value);
  endtask

  // ==========================================================================
  // Lane and reference words
  // ==========================================================================

  // One reference block of 32 words from the falling edge after the call.
  task automatic reference_block(longint bsn);
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      @(negedge clk);
      ref_valid = 1'b1;
      ref_sop   = word == 0;
      ref_bsn   = word == 0 ? BSN_WIDTH'(bsn) : 'x;
    end
  endtask

  task automatic lane_block(int lane, longint bsn);
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      @(negedge clk);
      rx_valid[lane]                            = 1'b1;
      rx_sop[lane]                              = word == 0;
      rx_eop[lane]                              = word == BLOCK_WORDS - 1;
      rx_data[lane*DATA_WIDTH +: DATA_WIDTH]    = {32'(bsn), 32'(word)};
      rx_bsn[lane*BSN_WIDTH +: BSN_WIDTH]       = word == 0 ? BSN_WIDTH'(bsn) : 'x;
    end
    @(negedge clk);
    rx_valid[lane]                              = 1'b0;
    rx_sop[lane]                                = 1'bx;
    rx_eop[lane]                                = 1'bx;
    rx_data[lane*DATA_WIDTH +: DATA_WIDTH]      = 'x;
    rx_bsn[lane*BSN_WIDTH +: BSN_WIDTH]         = 'x;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          polls;

    // both resets together, each at its minimum length
    fork
      main_reset();
      ring_reset();
    join
    $display("resets released at %0t ps", $time);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("idle checked over %0d clk cycles", main_checks);

    // enable at depth 1 and wait for the apply to finish
    ring_read(REG_ID, value);
    if (value !== RING_ID) begin
      failures++;
      $display("ring ID reads %h, expected %h", value, RING_ID);
    end
    ring_write(REG_CONTROL, CONTROL_ENABLE_DEPTH1);
    ring_write(REG_APPLY, 32'd1);
    polls = 0;
    do begin
      ring_read(REG_STATUS, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 20);
    if (value[0] !== 1'b0) begin
      failures++;
      $display("apply still busy after %0d polls", polls);
    end

    // Reference blocks back to back; the lane block starts two cycles after
    // the first reference start word, the first edge at which the new window
    // takes it, and is read as data two blocks later.
    fork
      begin
        for (int block = 0; block < REFERENCE_BLOCKS; block++)
          reference_block(FIRST_BSN + block);
        @(negedge clk);
        ref_valid = 1'b0;
        ref_sop   = 1'bx;
        ref_bsn   = 'x;
      end
      begin
        repeat (2) @(negedge clk);
        lane_block(DATA_LANE, DATA_BSN);
      end
    join
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);

    // results
    $display("FIGURE main_cycles_checked %0d", main_checks);
    $display("FIGURE ring_samples_checked %0d", ring_checks);
    $display("FIGURE valid_words %0d", valid_words);
    $display("FIGURE data_words_lane%0d %0d", DATA_LANE, data_words);
    if (valid_words != REFERENCE_BLOCKS * BLOCK_WORDS || data_words != BLOCK_WORDS) begin
      failures++;
      $display("traffic gave %0d valid words and %0d data words, expected %0d and %0d",
               valid_words, data_words, REFERENCE_BLOCKS * BLOCK_WORDS, BLOCK_WORDS);
    end
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL %0d", failures);
    $finish;
  end

endmodule
