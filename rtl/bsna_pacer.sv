// ============================================================================
// bsna_pacer.sv
// Read BSN, word index, read strobes, flush and map switch
// ============================================================================

module bsna_pacer
  import bsna_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // reference input register
  input  logic                    reference_valid,
  input  logic                    reference_sop,
  input  logic [BSN_WIDTH-1:0]    reference_bsn,

  // applied configuration
  input  logic                    config_new,
  input  logic [DEPTH_WIDTH-1:0]  config_depth,
  input  logic                    config_enable,
  input  logic [MAP_WIDTH-1:0]    config_map,

  // read command
  output logic                    rd_valid,
  output logic                    rd_sop,
  output logic                    rd_flush,
  output logic [WORD_WIDTH-1:0]   rd_word,
  output logic [BSN_WIDTH-1:0]    rd_bsn,

  // crossbar map
  output logic                    map_switch,
  output logic [MAP_WIDTH-1:0]    map_data
);

  localparam logic [WORD_WIDTH-1:0] LAST_BUT_ONE = WORD_WIDTH'(BLOCK_WORDS - 2);

  logic start;
  logic next_word;
  logic switch_now;
  logic block_open;
  logic block_read;
  logic pending;

  // ==========================================================================
  // Reference words
  // ==========================================================================

  // A start word always opens a new block, also inside an open one. Valid
  // words after the 32nd of a block, or before any start, are not read.
  assign start     = reference_valid && reference_sop;
  assign next_word = reference_valid && !reference_sop && block_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
    end else if (start) begin
      block_open <= 1'b1;
    end else if (next_word && rd_word == LAST_BUT_ONE) begin
      block_open <= 1'b0;
    end
  end

  // enable as it stood at the start word
  always_ff @(posedge clk) begin
    if (start) begin
      block_read <= config_enable;
    end
  end

  // ==========================================================================
  // Read command
  // ==========================================================================

  // Depth and enable are taken straight from the captured copy. That copy
  // only changes at a capture, which also switches at the next start word,
  // so it always holds the values in force at a start word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_sop   <= 1'b0;
    end else begin
      rd_valid <= (start && config_enable) || (next_word && block_read);
      rd_sop   <= start && config_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_word <= '0;
    end else if (next_word) begin
      rd_word <= rd_word + 1'b1;
    end
  end

  logic bsn_clk;

  bsna_clock_gate u_bsn_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (bsn_clk)
  );

  always_ff @(posedge bsn_clk) begin
    rd_bsn <= reference_bsn - BSN_WIDTH'(config_depth);
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  // The step of the read BSN from the previous read start is taken as the
  // step of the reference BSN less the change of depth, so the subtraction
  // runs beside the one of the read BSN and not after it. The depth change
  // lies within -7 to +7, so only a reference step within -16 to +15 can
  // give a read step within -7 to +7, and that case needs only 6 bits.
  logic                   read_start;
  logic                   last_known;
  logic                   last_clk;
  logic [BSN_WIDTH-1:0]   last_reference;
  logic [DEPTH_WIDTH-1:0] last_depth;
  logic [BSN_WIDTH-1:0]   reference_step;
  logic                   step_small;
  logic [5:0]             read_step;
  logic                   read_step_near;
  logic                   flush;

  assign read_start = start && config_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_known <= 1'b0;
    end else if (read_start) begin
      last_known <= 1'b1;
    end
  end

  bsna_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (read_start),
    .test_mode (test_mode),
    .gated_clk (last_clk)
  );

  // reference BSN and depth of the previous read start
  always_ff @(posedge last_clk) begin
    last_reference <= reference_bsn;
    last_depth     <= config_depth;
  end

  assign reference_step = reference_bsn - last_reference;
  assign step_small     = (reference_step[BSN_WIDTH-1:4] == '0) || (reference_step[BSN_WIDTH-1:4] == '1);

  // read step = reference step + last depth - new depth, in 6-bit two's complement
  assign read_step      = {reference_step[4], reference_step[4:0]}
                          + {3'd0, last_depth}
                          - {3'd0, config_depth};

  // -7 to +7
  assign read_step_near = (read_step[5:3] == 3'b000)
                          || ((read_step[5:3] == 3'b111) && (read_step[2:0] != 3'b000));

  assign flush = !last_known || !step_small || !read_step_near;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_flush <= 1'b0;
    end else begin
      rd_flush <= read_start && flush;
    end
  end

  // ==========================================================================
  // Map switch
  // ==========================================================================

  // An apply captured at edge k switches at the first start word that
  // reaches this register at edge k+1 or later.
  assign switch_now = start && (pending || config_new);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (config_new) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_switch <= 1'b0;
    end else begin
      map_switch <= switch_now;
    end
  end

  // The crossbar loads map_data five cycles after the switch, so the map is
  // held here and not taken from the captured copy, which a later apply
  // could change inside that window.
  logic map_enable;
  logic map_clk;

  assign map_enable = switch_now || !rst_n;

  bsna_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_enable),
    .test_mode (test_mode),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      map_data <= MAP_RESET;
    end else begin
      map_data <= config_map;
    end
  end

endmodule
