// ============================================================================
// bsna_counter_cdc.sv
// Main side of the counter handshake
// ============================================================================

module bsna_counter_cdc
  import bsna_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ring_rst_n,
  input  logic                            test_mode,

  // ring side, command held stable while the request is high
  input  logic                            counter_req,
  input  logic [LANE_BITS-1:0]            counter_lane,
  input  logic [1:0]                      counter_id,
  input  logic                            counter_clear,
  output logic                            counter_ack,
  output logic [COUNT_WIDTH-1:0]          counter_answer,

  // slice counter ports
  output logic [SLICES-1:0]               cnt_req,
  output logic [1:0]                      cnt_lane,
  output logic [1:0]                      cnt_id,
  output logic                            cnt_clear,
  input  logic [SLICES-1:0]               cnt_ack,
  input  logic [SLICES*COUNT_WIDTH-1:0]   cnt_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ANSWER
  } counter_state_t;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  counter_state_t state;
  counter_state_t state_next;
  logic           request;
  logic           issue;
  logic           answer_valid;
  logic [1:0]     slice_select;

  bsna_sync u_request_sync (
    .clk      (clk),
    .async_in (counter_req),
    .sync_out (request)
  );

  // A request goes to a slice only while the main side is out of reset, in
  // the same cycles as the slices. A main reset during the wait drops the
  // slice request, which is issued again once the reset ends. An answer
  // already given is held, as the ring side may be taking it.
  assign issue        = state == IDLE && request && rst_n && ring_rst_n;
  assign answer_valid = state == WAIT && cnt_ack[slice_select];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (issue) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!rst_n) begin
          state_next = IDLE;
        end else if (answer_valid) begin
          state_next = ANSWER;
        end
      end
      // ANSWER
      default: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // The synchronized ring reset returns this side to idle.
  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      state       <= IDLE;
      counter_ack <= 1'b0;
    end else begin
      state       <= state_next;
      counter_ack <= state_next == ANSWER;
    end
  end

  // ==========================================================================
  // Slice request
  // ==========================================================================

  // The ring command is taken only under the synchronized request, and the
  // one-cycle request to its slice is decoded from that copy an edge later.
  logic issued;

  always_ff @(posedge clk) begin
    if (issue) begin
      slice_select <= counter_lane[LANE_BITS-1:2];
      cnt_lane     <= counter_lane[1:0];
      cnt_id       <= counter_id;
      cnt_clear    <= counter_clear;
    end
  end

  always_ff @(posedge clk) begin
    issued <= issue;
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      cnt_req[slice] <= issued && rst_n && slice_select == 2'(slice);
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================

  logic answer_clk;

  bsna_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer_valid),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    counter_answer <= cnt_data[slice_select*COUNT_WIDTH +: COUNT_WIDTH];
  end

endmodule
