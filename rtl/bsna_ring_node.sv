// ============================================================================
// bsna_ring_node.sv
// Ring frames, control registers and handshake ring sides
// ============================================================================

module bsna_ring_node
  import bsna_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // ring
  input  logic [RING_WIDTH-1:0]   ring_in_data,
  input  logic                    ring_in_frame,
  output logic [RING_WIDTH-1:0]   ring_out_data,
  output logic                    ring_out_frame,

  // apply handshake, ring side
  output logic                    apply_req,
  input  logic                    apply_ack,
  output logic [DEPTH_WIDTH-1:0]  hold_depth,
  output logic                    hold_enable,
  output logic [MAP_WIDTH-1:0]    hold_map,

  // counter handshake, ring side
  output logic                    counter_req,
  input  logic                    counter_ack,
  output logic [LANE_BITS-1:0]    counter_lane,
  output logic [1:0]              counter_id,
  output logic                    counter_clear,
  input  logic [COUNT_WIDTH-1:0]  counter_answer
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    REQUEST,
    RELEASE
  } handshake_t;

  // header fields
  localparam int HEADER_WRITE = 15;
  localparam int HEADER_ACK   = 14;
  localparam int NODE_HIGH    = 13;
  localparam int NODE_LOW     = 8;

  // word of a frame
  localparam logic [1:0] WORD_HEADER = 2'd0;
  localparam logic [1:0] WORD_HIGH   = 2'd1;
  localparam logic [1:0] WORD_LOW    = 2'd2;

  // depth limits
  localparam logic [DEPTH_WIDTH-1:0] DEPTH_MIN = 3'd1;
  localparam logic [DEPTH_WIDTH-1:0] DEPTH_MAX = 3'd6;

  // ==========================================================================
  // Frame decode
  // ==========================================================================

  logic [1:0] word_q;
  logic       header;
  logic       high_word;
  logic       low_word;
  logic       node_hit;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      word_q <= WORD_HEADER;
    end else if (!ring_in_frame || word_q == WORD_LOW) begin
      word_q <= WORD_HEADER;
    end else begin
      word_q <= word_q + 2'd1;
    end
  end

  assign header    = ring_in_frame && word_q == WORD_HEADER;
  assign high_word = ring_in_frame && word_q == WORD_HIGH;
  assign low_word  = ring_in_frame && word_q == WORD_LOW;
  assign node_hit  = ring_in_data[NODE_HIGH:NODE_LOW] == RING_NODE;

  // header of the frame in progress
  logic       frame_hit;
  logic       frame_write;
  logic [7:0] frame_register;

  always_ff @(posedge ring_clk) begin
    if (header) begin
      frame_hit      <= node_hit;
      frame_write    <= ring_in_data[HEADER_WRITE];
      frame_register <= ring_in_data[7:0];
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [RING_WIDTH-1:0]  half_q;
  logic [31:0]            write_value;
  logic                   write_strobe;
  logic                   write_control;
  logic                   write_map_low;
  logic                   write_map_high;
  logic                   write_apply;
  logic                   write_command;

  assign write_value    = {half_q, ring_in_data};
  assign write_strobe   = low_word && frame_hit && frame_write;
  assign write_control  = write_strobe && frame_register == REG_CONTROL;
  assign write_map_low  = write_strobe && frame_register == REG_MAP_LO;
  assign write_map_high = write_strobe && frame_register == REG_MAP_HI;
  assign write_apply    = write_strobe && frame_register == REG_APPLY;
  assign write_command  = write_strobe && frame_register == REG_CNT_CMD;

  // CONTROL
  logic [DEPTH_WIDTH-1:0] depth_q;
  logic                   enable_q;
  logic [DEPTH_WIDTH-1:0] depth_written;

  always_comb begin
    depth_written = write_value[DEPTH_WIDTH-1:0];
    if (depth_written < DEPTH_MIN) begin
      depth_written = DEPTH_MIN;
    end else if (depth_written > DEPTH_MAX) begin
      depth_written = DEPTH_MAX;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      depth_q  <= DEPTH_RESET;
      enable_q <= 1'b0;
    end else if (write_control) begin
      depth_q  <= depth_written;
      enable_q <= write_value[8];
    end
  end

  // MAP_LO and MAP_HI
  logic                   map_low_clk;
  logic                   map_high_clk;
  logic [31:0]            map_low_q;
  logic [31:0]            map_high_q;

  bsna_clock_gate u_map_low_gate (
    .clk       (ring_clk),
    .enable    (write_map_low || !rst_n),
    .test_mode (test_mode),
    .gated_clk (map_low_clk)
  );

  bsna_clock_gate u_map_high_gate (
    .clk       (ring_clk),
    .enable    (write_map_high || !rst_n),
    .test_mode (test_mode),
    .gated_clk (map_high_clk)
  );

  always_ff @(posedge map_low_clk) begin
    if (!rst_n) begin
      map_low_q <= MAP_RESET[31:0];
    end else begin
      map_low_q <= write_value;
    end
  end

  always_ff @(posedge map_high_clk) begin
    if (!rst_n) begin
      map_high_q <= MAP_RESET[63:32];
    end else begin
      map_high_q <= write_value;
    end
  end

  // ==========================================================================
  // Apply handshake
  // ==========================================================================

  // The hold register loads one cycle before the request rises, so the
  // copy has settled for a whole ring cycle when the main side sees it.
  handshake_t apply_state;
  handshake_t apply_next;
  logic       apply_start;
  logic       apply_done;
  logic       apply_ack_sync;

  bsna_sync u_apply_ack_sync (
    .clk      (ring_clk),
    .async_in (apply_ack),
    .sync_out (apply_ack_sync)
  );

  assign apply_start = write_apply && write_value[0] && apply_state == IDLE;
  assign apply_done  = apply_state == RELEASE && !apply_ack_sync;

  always_comb begin
    apply_next = apply_state;
    case (apply_state)
      IDLE: begin
        if (apply_start) begin
          apply_next = LOAD;
        end
      end
      LOAD: begin
        apply_next = REQUEST;
      end
      REQUEST: begin
        if (apply_ack_sync) begin
          apply_next = RELEASE;
        end
      end
      RELEASE: begin
        if (apply_done) begin
          apply_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      apply_state <= IDLE;
      apply_req   <= 1'b0;
    end else begin
      apply_state <= apply_next;
      apply_req   <= apply_next == REQUEST;
    end
  end

  logic hold_clk;

  bsna_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (apply_start),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_depth  <= depth_q;
    hold_enable <= enable_q;
    hold_map    <= {map_high_q, map_low_q};
  end

  // ring reset since the last apply
  logic ring_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_reset_seen <= 1'b1;
    end else if (apply_done) begin
      ring_reset_seen <= 1'b0;
    end
  end

  // ==========================================================================
  // Counter handshake
  // ==========================================================================

  // COUNTER_CMD is its own hold register: writes are ignored while busy.
  handshake_t counter_state;
  handshake_t counter_next;
  logic       counter_start;
  logic       counter_capture;
  logic       counter_done;
  logic       counter_ready;
  logic       counter_ack_sync;

  bsna_sync u_counter_ack_sync (
    .clk      (ring_clk),
    .async_in (counter_ack),
    .sync_out (counter_ack_sync)
  );

  assign counter_start   = write_command && counter_state == IDLE;
  assign counter_capture = counter_state == REQUEST && counter_ack_sync;
  assign counter_done    = counter_state == RELEASE && !counter_ack_sync;

  always_comb begin
    counter_next = counter_state;
    case (counter_state)
      IDLE: begin
        if (counter_start) begin
          counter_next = LOAD;
        end
      end
      LOAD: begin
        counter_next = REQUEST;
      end
      REQUEST: begin
        if (counter_capture) begin
          counter_next = RELEASE;
        end
      end
      RELEASE: begin
        if (counter_done) begin
          counter_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      counter_state <= IDLE;
      counter_req   <= 1'b0;
    end else begin
      counter_state <= counter_next;
      counter_req   <= counter_next == REQUEST;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      counter_lane  <= '0;
      counter_id    <= '0;
      counter_clear <= 1'b0;
    end else if (counter_start) begin
      counter_lane  <= write_value[3:0];
      counter_id    <= write_value[5:4];
      counter_clear <= write_value[8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      counter_ready <= 1'b0;
    end else if (counter_start) begin
      counter_ready <= 1'b0;
    end else if (counter_done) begin
      counter_ready <= 1'b1;
    end
  end

  // The main side holds its answer until it sees the request fall, so the
  // value is stable when the synchronized acknowledge is seen here.
  logic                   counter_data_clk;
  logic [COUNT_WIDTH-1:0] counter_data_q;

  bsna_clock_gate u_counter_data_gate (
    .clk       (ring_clk),
    .enable    (counter_capture || !rst_n),
    .test_mode (test_mode),
    .gated_clk (counter_data_clk)
  );

  always_ff @(posedge counter_data_clk) begin
    if (!rst_n) begin
      counter_data_q <= '0;
    end else begin
      counter_data_q <= counter_answer;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        apply_busy;
  logic        counter_busy;
  logic [31:0] read_value;

  assign apply_busy   = apply_state != IDLE;
  assign counter_busy = counter_state != IDLE;

  always_comb begin
    case (frame_register)
      REG_CONTROL:  read_value = {23'd0, enable_q, 5'd0, depth_q};
      REG_MAP_LO:   read_value = map_low_q;
      REG_MAP_HI:   read_value = map_high_q;
      REG_CNT_CMD:  read_value = {23'd0, counter_clear, 2'd0, counter_id, counter_lane};
      REG_CNT_DATA: read_value = counter_data_q;
      REG_STATUS:   read_value = {28'd0, ring_reset_seen, counter_ready, counter_busy, apply_busy};
      REG_ID:       read_value = RING_ID;
      default:      read_value = '0;
    endcase
  end

  // ==========================================================================
  // Frame output
  // ==========================================================================

  // A read snapshots the low half with the high half, so the two words of
  // one frame always belong to one value. A write keeps its high half here
  // until the low half arrives.
  logic                  frame_read;
  logic                  half_clk;
  logic [RING_WIDTH-1:0] out_next;

  assign frame_read = frame_hit && !frame_write;

  bsna_clock_gate u_half_gate (
    .clk       (ring_clk),
    .enable    (high_word && frame_hit),
    .test_mode (test_mode),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (frame_write) begin
      half_q <= ring_in_data;
    end else begin
      half_q <= read_value[15:0];
    end
  end

  always_comb begin
    out_next = ring_in_data;
    if (header && node_hit) begin
      out_next[HEADER_ACK] = 1'b1;
    end else if (high_word && frame_read) begin
      out_next = read_value[31:16];
    end else if (low_word && frame_read) begin
      out_next = half_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_next;
      ring_out_frame <= ring_in_frame;
    end
  end

endmodule
