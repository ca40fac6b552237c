// ============================================================================
// bsna_ref.sv
// Cycle reference of the aligner main clock domain
// ============================================================================

// The model samples the same inputs as the design at every rising edge of clk
// and gives the outputs that the design must show after that edge. Stages are
// counted as in the edge tables of the interface specification: lane words
// act on the tag table two edges after they are sampled (W3), reads compare
// four edges after the reference word (E4, behind the pacer and the register
// stage in front of each slice), and outputs follow E4 by five edges (E9 is
// visible after edge t+9).

module bsna_ref
  import bsna_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            rx_valid,
  input  logic [LANES-1:0]            rx_sop,
  input  logic [LANES-1:0]            rx_eop,
  input  logic [LANES*DATA_WIDTH-1:0] rx_data,
  input  logic [LANES*BSN_WIDTH-1:0]  rx_bsn,
  input  logic                        ref_valid,
  input  logic                        ref_sop,
  input  logic [BSN_WIDTH-1:0]        ref_bsn
);

  // ==========================================================================
  // Types
  // ==========================================================================

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] VALID   = 2'd2;

  localparam int MAIN_RESET_CYCLES = 16;
  localparam int FIRST_SAMPLED     = 4;
  localparam int OUT_STAGES        = 6;

  typedef struct packed {
    logic                  valid;
    logic                  sop;
    logic                  flush;
    logic [4:0]            word;
    logic [BSN_WIDTH-1:0]  bsn;
    logic [LANES*4-1:0]    map;
  } read_word_t;

  typedef struct packed {
    logic [LANES-1:0]           valid;
    logic [LANES-1:0]           sop;
    logic [LANES-1:0]           eop;
    logic [LANES*DATA_WIDTH-1:0] data;
    logic [LANES*TAG_WIDTH-1:0] bsn;
  } lane_words_t;

  typedef struct packed {
    logic                        valid;
    logic                        sop;
    logic [BSN_WIDTH-1:0]        bsn;
    logic [LANES*DATA_WIDTH-1:0] data;
    logic [LANES-1:0]            filler;
  } out_word_t;

  // ==========================================================================
  // State
  // ==========================================================================

  // expected outputs after the last edge
  logic                        exp_check;
  logic                        exp_valid;
  logic                        exp_sop;
  logic [BSN_WIDTH-1:0]        exp_bsn;
  logic [LANES*DATA_WIDTH-1:0] exp_data;
  logic [LANES-1:0]            exp_filler;

  // reset tracking
  int      low_edges;
  int      high_edges;
  int      epoch;
  longint  edge_count;

  // applied configuration
  logic [2:0]          depth;
  logic                enable;
  logic [LANES*4-1:0]  map;
  logic                pending;
  logic [2:0]          pending_depth;
  logic                pending_enable;
  logic [LANES*4-1:0]  pending_map;

  // window
  logic                  window_exists;
  logic [BSN_WIDTH-1:0]  window_bsn;

  // tag tables and slots
  logic [1:0]            entry_state [LANES][8];
  logic [TAG_WIDTH-1:0]  entry_tag   [LANES][8];
  logic [DATA_WIDTH-1:0] slot_word   [LANES][8][BLOCK_WORDS];

  // open block of each lane
  logic                  block_open  [LANES];
  logic [2:0]            block_entry [LANES];
  logic [TAG_WIDTH-1:0]  block_bsn   [LANES];
  int                    block_count [LANES];

  // pacer, with the last read start for the flush rule
  logic                  previous_valid;
  logic [BSN_WIDTH-1:0]  previous_bsn;
  logic                  read_active;
  logic [BSN_WIDTH-1:0]  read_bsn;
  logic [4:0]            read_word;
  logic [LANES*4-1:0]    read_map;

  // read filler state of each lane
  logic                  read_filler [LANES];

  // pipelines
  read_word_t            read_pipe [4];
  lane_words_t           lane_pipe [2];
  out_word_t             out_pipe  [OUT_STAGES];

  // event totals since the last main reset
  longint                total       [LANES][4];
  longint                reset_total [LANES][4];

  // read start edges by read BSN, for the latency figure
  longint                start_edge [logic [BSN_WIDTH-1:0]];

  // ==========================================================================
  // Access from the testbench
  // ==========================================================================

  function automatic void commit_config(logic [2:0] new_depth, logic new_enable,
                                        logic [LANES*4-1:0] new_map);
    pending        = 1'b1;
    pending_depth  = new_depth;
    pending_enable = new_enable;
    pending_map    = new_map;
  endfunction

  function automatic longint count(int lane, int id);
    return (id < 3) ? total[lane][id] : 0;
  endfunction

  function automatic longint count_before_reset(int lane, int id);
    return (id < 3) ? reset_total[lane][id] : 0;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic in_window(logic exists, logic [BSN_WIDTH-1:0] first,
                                     logic [TAG_WIDTH-1:0] bsn);
    logic [TAG_WIDTH-1:0] offset;
    offset = bsn - first[TAG_WIDTH-1:0];
    return exists && (offset < 8);
  endfunction

  // BSN of the window r to r+7 that maps to an entry
  function automatic logic [TAG_WIDTH-1:0] window_tag(logic [BSN_WIDTH-1:0] first,
                                                      int entry);
    logic [2:0] step;
    step = 3'(entry) - first[2:0];
    return TAG_WIDTH'(first + BSN_WIDTH'(step));
  endfunction

  // a read start moving 8 or more either way from the last one flushes
  function automatic logic far_step(logic [BSN_WIDTH-1:0] from, logic [BSN_WIDTH-1:0] to);
    logic [BSN_WIDTH-1:0] step;
    step = to - from;
    return (step >= 8) && (step <= -BSN_WIDTH'(8));
  endfunction

  function automatic void add_event(int lane, int id, longint amount);
    total[lane][id] += amount;
  endfunction

  task automatic reset_state();
    depth          = DEPTH_RESET;
    enable         = 1'b0;
    map            = MAP_RESET;
    pending        = 1'b0;
    pending_depth  = DEPTH_RESET;
    pending_enable = 1'b0;
    pending_map    = MAP_RESET;
    window_exists  = 1'b0;
    window_bsn     = '0;
    previous_valid = 1'b0;
    previous_bsn   = '0;
    read_active    = 1'b0;
    read_bsn       = '0;
    read_word      = '0;
    read_map       = MAP_RESET;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 8; e++) begin
        entry_state[l][e] = EMPTY;
        entry_tag[l][e]   = '0;
      end
      block_open[l]  = 1'b0;
      block_entry[l] = '0;
      block_bsn[l]   = '0;
      block_count[l] = 0;
      read_filler[l] = 1'b1;
      for (int id = 0; id < 4; id++)
        total[l][id] = 0;
    end
    for (int s = 0; s < 4; s++)
      read_pipe[s] = '0;
    for (int s = 0; s < 2; s++)
      lane_pipe[s] = '0;
    for (int s = 0; s < OUT_STAGES; s++)
      out_pipe[s] = '0;
  endtask

  // ==========================================================================
  // Edge
  // ==========================================================================

  task automatic step();
    read_word_t            read;
    lane_words_t           lanes;
    out_word_t             result;
    logic                  moved;
    logic                  flush;
    logic                  exists_after;
    logic [BSN_WIDTH-1:0]  first_after;
    logic [DATA_WIDTH-1:0] lane_data   [LANES];
    logic                  lane_filler [LANES];
    logic                  sampled;

    // E4: reads see the tag tables as they stand before the edge
    read   = read_pipe[3];
    result = '0;
    moved  = 1'b0;
    flush  = 1'b0;
    if (read.valid) begin
      int entry;
      entry = int'(read.bsn[2:0]);
      for (int l = 0; l < LANES; l++) begin
        logic hit;
        hit = (entry_state[l][entry] == VALID)
           && (entry_tag[l][entry] == read.bsn[TAG_WIDTH-1:0])
           && !(read.sop && read.flush);
        if (read.sop) begin
          read_filler[l] = !hit;
          if (!hit)
            add_event(l, int'(CNT_LOST), 1);
        end else if (!hit) begin
          read_filler[l] = 1'b1;
        end
        if (read_filler[l])
          add_event(l, int'(CNT_FILLER), 1);
        lane_filler[l] = read_filler[l];
        lane_data[l]   = read_filler[l] ? '0 : slot_word[l][entry][read.word];
      end
      result.valid = 1'b1;
      result.sop   = read.sop;
      result.bsn   = read.bsn;
      for (int j = 0; j < LANES; j++) begin
        int source;
        source = int'(read.map[4*j +: 4]);
        result.data[DATA_WIDTH*j +: DATA_WIDTH] = lane_data[source];
        result.filler[j]                        = lane_filler[source];
      end
      moved = read.sop;
      flush = read.sop && read.flush;
    end

    // window after the edge
    exists_after = window_exists || moved;
    first_after  = moved ? read.bsn : window_bsn;

    // W3: lane words against the window after the edge
    lanes = lane_pipe[1];
    for (int l = 0; l < LANES; l++) begin
      int                    start_entry;
      int                    abort_entry;
      int                    set_entry;
      logic [TAG_WIDTH-1:0]  bsn;
      logic [DATA_WIDTH-1:0] data;
      logic [1:0]            state_before [8];
      logic [TAG_WIDTH-1:0]  tag_before   [8];
      logic                  open_cleared;

      start_entry = -1;
      abort_entry = -1;
      set_entry   = -1;
      bsn         = lanes.bsn[TAG_WIDTH*l +: TAG_WIDTH];
      data        = lanes.data[DATA_WIDTH*l +: DATA_WIDTH];
      for (int e = 0; e < 8; e++) begin
        state_before[e] = entry_state[l][e];
        tag_before[e]   = entry_tag[l][e];
      end

      // an open block whose entry the flush or window clear empties
      open_cleared = block_open[l]
                  && (flush || (moved && (tag_before[block_entry[l]]
                                          != window_tag(first_after, int'(block_entry[l])))));

      if (lanes.valid[l] && lanes.sop[l]) begin
        int   entry;
        logic duplicate;

        // start inside an open block
        if (block_open[l]) begin
          abort_entry   = int'(block_entry[l]);
          block_open[l] = 1'b0;
          add_event(l, int'(CNT_DROPPED), 1);
        end

        // The abort comes before the duplicate check, so the entry of the
        // block that this start word aborts never makes it a duplicate.
        entry     = int'(bsn[2:0]);
        duplicate = (tag_before[entry] == bsn)
                 && ((state_before[entry] == VALID)
                     || ((state_before[entry] == FILLING) && (entry != abort_entry)));
        if (in_window(exists_after, first_after, bsn) && !duplicate && !lanes.eop[l]) begin
          start_entry    = entry;
          block_open[l]  = 1'b1;
          block_entry[l] = 3'(entry);
          block_bsn[l]   = bsn;
          block_count[l] = 1;
          slot_word[l][entry][0] = data;
        end else begin
          add_event(l, int'(CNT_DROPPED), 1);
        end
      end else if (open_cleared) begin
        // the word judged at this edge is not written
        abort_entry   = int'(block_entry[l]);
        block_open[l] = 1'b0;
        add_event(l, int'(CNT_DROPPED), 1);
      end else if (lanes.valid[l] && block_open[l]) begin
        block_count[l] += 1;
        slot_word[l][block_entry[l]][block_count[l]-1] = data;
        if (block_count[l] == BLOCK_WORDS) begin
          if (lanes.eop[l]) begin
            set_entry = int'(block_entry[l]);
          end else begin
            abort_entry = int'(block_entry[l]);
            add_event(l, int'(CNT_DROPPED), 1);
          end
          block_open[l] = 1'b0;
        end else if (lanes.eop[l]) begin
          abort_entry   = int'(block_entry[l]);
          block_open[l] = 1'b0;
          add_event(l, int'(CNT_DROPPED), 1);
        end
      end

      // one edge on each entry: start, then abort, then flush and window
      // clear, then set
      for (int e = 0; e < 8; e++) begin
        logic clear;
        clear = flush || (moved && (tag_before[e] != window_tag(first_after, e)));
        if (e == start_entry) begin
          entry_state[l][e] = FILLING;
          entry_tag[l][e]   = bsn;
        end else if (e == abort_entry) begin
          entry_state[l][e] = EMPTY;
        end else if (clear) begin
          entry_state[l][e] = EMPTY;
        end else if (e == set_entry) begin
          entry_state[l][e] = VALID;
        end
      end
    end

    window_exists = exists_after;
    window_bsn    = first_after;

    // output stages after E4
    for (int s = OUT_STAGES-1; s > 0; s--)
      out_pipe[s] = out_pipe[s-1];
    out_pipe[0] = result;

    // read and lane stages before E4 and W3
    read_pipe[3] = read_pipe[2];
    read_pipe[2] = read_pipe[1];
    read_pipe[1] = read_pipe[0];
    read_pipe[0] = '0;
    lane_pipe[1] = lane_pipe[0];
    lane_pipe[0] = '0;

    // pacer, on the word sampled at this edge
    sampled = (high_edges >= FIRST_SAMPLED);
    if (sampled && ref_valid) begin
      if (ref_sop) begin
        if (pending) begin
          depth   = pending_depth;
          enable  = pending_enable;
          map     = pending_map;
          pending = 1'b0;
        end
        read_active = enable;
        if (enable) begin
          read_bsn  = ref_bsn - BSN_WIDTH'(depth);
          read_word = '0;
          read_map  = map;
          read_pipe[0].valid = 1'b1;
          read_pipe[0].sop   = 1'b1;
          read_pipe[0].flush = !previous_valid || far_step(previous_bsn, read_bsn);
          previous_valid     = 1'b1;
          previous_bsn       = read_bsn;
          read_pipe[0].word  = '0;
          read_pipe[0].bsn   = read_bsn;
          read_pipe[0].map   = read_map;
          start_edge[read_bsn] = edge_count;
        end
      end else if (read_active && (read_word != 5'd31)) begin
        read_word = read_word + 5'd1;
        read_pipe[0].valid = 1'b1;
        read_pipe[0].sop   = 1'b0;
        read_pipe[0].word  = read_word;
        read_pipe[0].bsn   = read_bsn;
        read_pipe[0].map   = read_map;
      end
    end

    // lane words sampled at this edge
    if (sampled) begin
      lane_pipe[0].valid = rx_valid;
      lane_pipe[0].sop   = rx_sop & rx_valid;
      lane_pipe[0].eop   = rx_eop & rx_valid;
      lane_pipe[0].data  = rx_data;
      for (int l = 0; l < LANES; l++)
        lane_pipe[0].bsn[TAG_WIDTH*l +: TAG_WIDTH] = rx_bsn[BSN_WIDTH*l +: TAG_WIDTH];
    end
  endtask

  // ==========================================================================
  // Clocking
  // ==========================================================================

  initial begin
    exp_check  = 1'b0;
    low_edges  = 0;
    high_edges = 0;
    epoch      = 0;
    edge_count = 0;
    for (int l = 0; l < LANES; l++)
      for (int id = 0; id < 4; id++)
        reset_total[l][id] = 0;
    reset_state();
  end

  always @(posedge clk) begin
    edge_count += 1;
    if (!rst_n) begin
      if (low_edges == 0) begin
        epoch += 1;
        for (int l = 0; l < LANES; l++)
          for (int id = 0; id < 4; id++)
            reset_total[l][id] = total[l][id];
      end
      low_edges  += 1;
      high_edges  = 0;
      reset_state();
      exp_check = (low_edges >= MAIN_RESET_CYCLES);
    end else begin
      low_edges = 0;
      if (high_edges < 1000)
        high_edges += 1;
      step();
    end
    exp_valid  = out_pipe[OUT_STAGES-1].valid;
    exp_sop    = out_pipe[OUT_STAGES-1].sop;
    exp_bsn    = out_pipe[OUT_STAGES-1].bsn;
    exp_data   = out_pipe[OUT_STAGES-1].data;
    exp_filler = out_pipe[OUT_STAGES-1].filler;
  end

endmodule
