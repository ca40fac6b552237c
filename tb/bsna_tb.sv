// ============================================================================
// bsna_tb.sv
// Self-checking top-level testbench of the aligner
// ============================================================================

module bsna_tb;
  import bsna_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int RING_PERIOD_PS = 10000;
  localparam int LATENCY_CYCLES = 10;

  // lane block shapes
  localparam int KIND_NORMAL        = 0;
  localparam int KIND_NONE          = 1;
  localparam int KIND_DUP_WHOLE     = 2;
  localparam int KIND_DUP_TRUNC     = 3;
  localparam int KIND_DUP_SHORT     = 4;
  localparam int KIND_DUP_SOPEOP    = 5;
  localparam int KIND_SHORT         = 6;
  localparam int KIND_LONG          = 7;
  localparam int KIND_NOEOP         = 8;
  localparam int KIND_SOPEOP        = 9;
  localparam int KIND_RESTART_SAME  = 10;
  localparam int KIND_RESTART_OTHER = 11;
  localparam int KIND_GAPPED        = 12;
  localparam int KIND_TRAILING      = 13;
  localparam int KIND_HALF          = 14;
  localparam int KIND_RETRY         = 15;
  localparam int KIND_RESTART_ODD   = 16;
  localparam int KIND_RESTART_FIRST = 17;
  localparam int KIND_RESTART_LAST  = 18;
  localparam int KIND_RESTART_CUT   = 19;
  localparam int KIND_RESTART_ENTRY = 20;

  // reference block shapes
  localparam int REF_NORMAL = 0;
  localparam int REF_GAPPED = 1;
  localparam int REF_EXTRA  = 2;
  localparam int REF_SHORT  = 3;

  // ring header ack bit
  localparam logic [15:0] HEADER_ACK  = 16'h4000;

  // output j from input j+8, and from input 15-j
  localparam logic [63:0] MAP_SHIFT8  = 64'h7654_3210_FEDC_BA98;
  localparam logic [63:0] MAP_REVERSE = 64'h0123_4567_89AB_CDEF;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Clocks, resets and edge counts start from declared values, so no edge
  // happens at time zero whatever state a netlist simulation starts from.

  logic                         clk        = 1'b0;
  logic                         rst_n      = 1'b0;
  logic                         ring_clk   = 1'b1;
  logic                         ring_rst_n = 1'b0;
  logic [LANES-1:0]             rx_valid;
  logic [LANES-1:0]             rx_sop;
  logic [LANES-1:0]             rx_eop;
  logic [LANES*DATA_WIDTH-1:0]  rx_data;
  logic [LANES*BSN_WIDTH-1:0]   rx_bsn;
  logic                         ref_valid;
  logic                         ref_sop;
  logic [BSN_WIDTH-1:0]         ref_bsn;
  logic                         out_valid;
  logic                         out_sop;
  logic [BSN_WIDTH-1:0]         out_bsn;
  logic [LANES*DATA_WIDTH-1:0]  out_data;
  logic [LANES-1:0]             out_filler;
  logic [15:0]                  ring_in_data;
  logic                         ring_in_frame;
  logic [15:0]                  ring_out_data;
  logic                         ring_out_frame;
  logic                         scan_en;
  logic                         test_mode;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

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

  bsna_ref u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_sop    (rx_sop),
    .rx_eop    (rx_eop),
    .rx_data   (rx_data),
    .rx_bsn    (rx_bsn),
    .ref_valid (ref_valid),
    .ref_sop   (ref_sop),
    .ref_bsn   (ref_bsn)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic                  sop;
    logic                  eop;
    logic [DATA_WIDTH-1:0] data;
    logic [BSN_WIDTH-1:0]  bsn;
  } lane_word_t;

  typedef struct packed {
    logic                  sop;
    logic [BSN_WIDTH-1:0]  bsn;
  } ref_word_t;

  typedef struct packed {
    logic        rst_n;
    logic        frame;
    logic [15:0] data;
  } ring_word_t;

  // run control
  string   test_name;
  int      seed;
  real     period_ns;
  int      clk_high_ps;
  int      clk_low_ps;
  int      ring_offset_ps;
  longint  watchdog_ns;

  // clock edges seen so far
  longint  posedge_count      = 0;
  longint  ring_posedge_count = 0;
  event    tick;
  event    ring_tick;

  // main domain stimulus plans by edge
  lane_word_t  lane_plan [longint];
  ref_word_t   ref_plan  [longint];
  bit          main_reset_plan [longint];
  bit          main_hold;
  bit          junk_main;
  logic [63:0] lane_recent [LANES];
  logic [63:0] ref_recent;
  longint      lane_last_planned;
  longint      ref_last_planned;

  // ring stimulus and results
  ring_word_t  ring_queue [$];
  longint      ring_pushed;
  longint      ring_popped;
  longint      ring_seen;
  ring_word_t  ring_last;
  longint      ring_last_index;
  logic [15:0] ring_result       [longint];
  logic        ring_result_frame [longint];

  // ring node model
  int          ring_low;
  int          ring_high;
  int          parse_pos;
  logic [15:0] parse_header;
  logic [15:0] parse_high;
  logic [31:0] read_value;
  logic        read_known;
  logic [2:0]  reg_depth;
  logic        reg_enable;
  logic [31:0] reg_map_lo;
  logic [31:0] reg_map_hi;
  logic [3:0]  reg_cnt_lane;
  logic [1:0]  reg_cnt_id;
  logic        reg_cnt_clear;
  logic [31:0] reg_cnt_data;
  bit          cnt_data_known;
  bit          apply_busy;
  bit          cnt_busy;
  bit          cnt_ready;
  bit          reset_flag;
  logic [2:0]  snap_depth;
  logic        snap_enable;
  logic [63:0] snap_map;
  bit          config_uncertain;
  bit          ring_reset_seen;
  logic [15:0] last_status;

  // counter bookkeeping
  longint      cnt_base      [LANES][4];
  bit          cnt_uncertain [LANES][4];
  int          base_epoch;

  // applied configuration as the bench set it
  logic [2:0]  cur_depth;
  logic        cur_enable;
  logic [63:0] cur_map;

  // traffic generator
  logic [63:0] next_q;
  int          lag        [LANES];
  bit          lane_on    [LANES];
  logic [63:0] lane_next  [LANES];
  bit          lane_stop_on [LANES];
  logic [63:0] lane_stop  [LANES];
  int          lane_kind  [LANES];
  int          kind_every [LANES];
  bit          kind_random [LANES];
  bit          kind_cycle  [LANES];
  int          placed     [LANES];
  int          ref_kind;
  int          burst_delay;
  longint      burst_t0;
  logic [63:0] burst_q0;

  // output records by BSN
  logic [15:0] rec_any   [logic [63:0]];
  logic [15:0] rec_all   [logic [63:0]];
  int          rec_words [logic [63:0]];
  logic [63:0] rec_map   [logic [63:0]];
  logic [15:0] rec_known [logic [63:0]];
  bit          rec_mixed [logic [63:0]];

  // comparison and results
  bit          compare_on;
  int          errors;
  int          words_checked;
  int          frames_checked;
  int          counters_checked;
  int          directed_checked;
  int          group_errors;
  int          group_words;
  int          group_frames;
  int          group_counters;
  int          group_directed;
  string       group_name;

  // latency and throughput
  int          latency_min;
  int          latency_max;
  int          latency_blocks;
  int          latency_lanes_bad;
  bit          signature_check;
  int          measure_state;
  longint      measure_cycles;
  longint      measure_words;
  longint      measure_cycles_at_last;
  longint      measure_words_at_last;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors += 1;
    if (errors <= 40)
      $display("BENCH ERROR edge %0d ring edge %0d: %s", posedge_count, ring_posedge_count, text);
  endfunction

  function automatic void group_begin(string name);
    group_name     = name;
    group_errors   = errors;
    group_words    = words_checked;
    group_frames   = frames_checked;
    group_counters = counters_checked;
    group_directed = directed_checked;
  endfunction

  function automatic void group_end();
    $display("CHECK %-22s words %0d frames %0d counters %0d directed %0d errors %0d",
             group_name, words_checked - group_words, frames_checked - group_frames,
             counters_checked - group_counters, directed_checked - group_directed,
             errors - group_errors);
  endfunction

  function automatic void directed(bit ok, string text);
    directed_checked += 1;
    if (!ok)
      fail({"directed: ", text});
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps   = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b1;
    #1ps;
    #(ring_offset_ps * 1ps);
    forever begin
      ring_clk = 1'b0;
      #(RING_PERIOD_PS / 2 * 1ps);
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2 * 1ps);
    end
  end

  always @(posedge clk)
    posedge_count += 1;

  always @(posedge ring_clk)
    ring_posedge_count += 1;

  // ==========================================================================
  // Main domain driver and output check
  // ==========================================================================

  function automatic void check_outputs();
    bit bad;
    if (!(compare_on && u_ref.exp_check))
      return;
    words_checked += 1;
    bad = (out_valid != u_ref.exp_valid) || (out_sop != u_ref.exp_sop)
       || (out_filler != u_ref.exp_filler) || (out_data != u_ref.exp_data)
       || (u_ref.exp_valid && (out_bsn != u_ref.exp_bsn));
    if (bad) begin
      string text;
      text = $sformatf("output valid %0b/%0b sop %0b/%0b bsn %h/%h filler %h/%h (got/expected)",
                       out_valid, u_ref.exp_valid, out_sop, u_ref.exp_sop,
                       out_bsn, u_ref.exp_bsn, out_filler, u_ref.exp_filler);
      for (int j = 0; j < LANES; j++) begin
        if (out_data[64*j +: 64] != u_ref.exp_data[64*j +: 64]) begin
          text = {text, $sformatf(" lane %0d data %h/%h", j, out_data[64*j +: 64],
                                  u_ref.exp_data[64*j +: 64])};
          break;
        end
      end
      fail(text);
    end
  endfunction

  function automatic void record_outputs();
    logic [63:0] bsn;
    bsn = out_bsn;
    if (!u_ref.exp_check)
      return;

    // block records
    if (out_valid) begin
      if (out_sop || !rec_words.exists(bsn)) begin
        rec_any[bsn]   = '0;
        rec_all[bsn]   = '1;
        rec_words[bsn] = 0;
      end
      rec_any[bsn]   |= out_filler;
      rec_all[bsn]   &= out_filler;
      rec_words[bsn] += 1;
    end

    // input lane of each output lane, from the data signature
    if (out_valid) begin
      if (out_sop || !rec_map.exists(bsn)) begin
        rec_map[bsn]   = '0;
        rec_known[bsn] = '0;
        rec_mixed[bsn] = 1'b0;
      end
      for (int j = 0; j < LANES; j++) begin
        logic [3:0] source;
        source = out_data[64*j + 56 +: 4] ^ out_data[64*j + 60 +: 4];
        if (!out_filler[j]) begin
          if (rec_known[bsn][j] && rec_map[bsn][4*j +: 4] != source)
            rec_mixed[bsn] = 1'b1;
          rec_map[bsn][4*j +: 4] = source;
          rec_known[bsn][j]      = 1'b1;
        end
      end
    end

    // latency from the reference start word
    if (out_valid && out_sop && u_ref.start_edge.exists(bsn)) begin
      int latency;
      latency = int'(posedge_count + 1 - u_ref.start_edge[bsn]);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      latency_blocks += 1;
      if (signature_check) begin
        for (int j = 0; j < LANES; j++) begin
          logic [63:0] word;
          word = out_data[64*j +: 64];
          if (!out_filler[j] && (((word[59:56] ^ word[63:60]) != cur_map[4*j +: 4])
                                 || (word[52:48] != 5'd0)
                                 || ((word[47:32] ^ {4{word[63:60]}}) != bsn[15:0])))
            latency_lanes_bad += 1;
        end
      end
    end

    // aligned throughput over the steady part of the workload
    if (measure_state == 1 && out_valid && out_sop && out_filler == '0)
      measure_state = 2;
    if (measure_state == 2) begin
      measure_cycles += 1;
      if (out_valid) begin
        measure_words          += LANES - $countones(out_filler);
        measure_cycles_at_last  = measure_cycles;
        measure_words_at_last   = measure_words;
      end
    end
  endfunction

  // Don't-care BSNs are mostly near a BSN in use, so that they often fall
  // in the window. Uniform noise would almost never match a 38-bit tag.
  function automatic logic [63:0] noise_bsn(logic [63:0] near);
    logic [63:0] noise;
    logic [63:0] moved;
    noise = {$urandom, $urandom};
    moved = near + 64'($urandom_range(0, 16)) - 64'd8;
    case ($urandom_range(0, 3))
      0:       return noise;
      1:       return {noise[63:TAG_WIDTH], near[TAG_WIDTH-1:0]};
      default: return {noise[63:TAG_WIDTH], moved[TAG_WIDTH-1:0]};
    endcase
  endfunction

  function automatic void drive_main();
    longint next;
    next = posedge_count + 1;

    rst_n = !(main_hold || main_reset_plan.exists(next));
    if (main_reset_plan.exists(next))
      main_reset_plan.delete(next);

    for (int l = 0; l < LANES; l++) begin
      longint key;
      key = next * LANES + l;
      if (lane_plan.exists(key)) begin
        lane_word_t word;
        word = lane_plan[key];
        lane_plan.delete(key);
        rx_valid[l]          = 1'b1;
        rx_sop[l]            = word.sop;
        rx_eop[l]            = word.eop;
        rx_data[64*l +: 64]  = word.data;
        rx_bsn[64*l +: 64]   = word.bsn;
        if (word.sop)
          lane_recent[l] = word.bsn;
      end else begin
        rx_valid[l]         = junk_main ? ($urandom_range(0, 3) == 0) : 1'b0;
        rx_sop[l]           = ($urandom_range(0, 3) == 0);
        rx_eop[l]           = ($urandom_range(0, 3) == 0);
        rx_data[64*l +: 64] = {$urandom, $urandom};
        rx_bsn[64*l +: 64]  = noise_bsn(lane_recent[l]);
      end
    end

    if (ref_plan.exists(next)) begin
      ref_word_t word;
      word = ref_plan[next];
      ref_plan.delete(next);
      ref_valid = 1'b1;
      ref_sop   = word.sop;
      ref_bsn   = word.bsn;
      if (word.sop)
        ref_recent = word.bsn;
    end else begin
      ref_valid = junk_main ? ($urandom_range(0, 3) == 0) : 1'b0;
      ref_sop   = ($urandom_range(0, 7) == 0);
      ref_bsn   = noise_bsn(ref_recent);
    end
  endfunction

  always @(negedge clk) begin
    check_outputs();
    record_outputs();
    drive_main();
    -> tick;
  end

  // ==========================================================================
  // Ring node model
  // ==========================================================================

  function automatic logic [2:0] clamp_depth(logic [2:0] value);
    if (value == 3'd0)
      return 3'd1;
    if (value == 3'd7)
      return 3'd6;
    return value;
  endfunction

  function automatic void ring_registers_reset();
    reg_depth      = DEPTH_RESET;
    reg_enable     = 1'b0;
    reg_map_lo     = MAP_RESET[31:0];
    reg_map_hi     = MAP_RESET[63:32];
    reg_cnt_lane   = '0;
    reg_cnt_id     = '0;
    reg_cnt_clear  = 1'b0;
    reg_cnt_data   = '0;
    cnt_data_known = 1'b1;
    apply_busy     = 1'b0;
    cnt_busy       = 1'b0;
    cnt_ready      = 1'b0;
    reset_flag     = 1'b1;
  endfunction

  // A reset that cuts a handshake leaves open whether the main side acted.
  function automatic void ring_reset_model();
    if (apply_busy)
      config_uncertain = 1'b1;
    if (cnt_busy && reg_cnt_clear)
      cnt_uncertain[reg_cnt_lane][reg_cnt_id] = 1'b1;
    ring_registers_reset();
    ring_reset_seen = 1'b1;
  endfunction

  function automatic void register_write(logic [7:0] address, logic [31:0] value);
    case (address)
      REG_CONTROL: begin
        reg_depth  = clamp_depth(value[2:0]);
        reg_enable = value[8];
      end
      REG_MAP_LO:
        reg_map_lo = value;
      REG_MAP_HI:
        reg_map_hi = value;
      REG_APPLY: begin
        if (value[0] && !apply_busy) begin
          apply_busy  = 1'b1;
          snap_depth  = reg_depth;
          snap_enable = reg_enable;
          snap_map    = {reg_map_hi, reg_map_lo};
        end
      end
      REG_CNT_CMD: begin
        if (!cnt_busy) begin
          reg_cnt_lane  = value[3:0];
          reg_cnt_id    = value[5:4];
          reg_cnt_clear = value[8];
          cnt_busy      = 1'b1;
          cnt_ready     = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void register_read(logic [7:0] address);
    read_known = 1'b1;
    case (address)
      REG_CONTROL:  read_value = {23'd0, reg_enable, 5'd0, reg_depth};
      REG_MAP_LO:   read_value = reg_map_lo;
      REG_MAP_HI:   read_value = reg_map_hi;
      REG_APPLY:    read_value = '0;
      REG_CNT_CMD:  read_value = {23'd0, reg_cnt_clear, 2'd0, reg_cnt_id, reg_cnt_lane};
      REG_CNT_DATA: begin
        read_value = reg_cnt_data;
        read_known = cnt_data_known && !cnt_busy;
      end
      REG_STATUS: begin
        read_value = {28'd0, reset_flag, cnt_ready, cnt_busy, apply_busy};
        read_known = !apply_busy && !cnt_busy;
      end
      REG_ID:       read_value = RING_ID;
      default:      read_value = '0;
    endcase
  endfunction

  // STATUS as read, against the handshakes that the model knows to be open
  function automatic void status_seen(logic [15:0] value);
    last_status = value;
    if (value[15:4] != '0)
      fail($sformatf("STATUS reads %h, undefined bits set", value));
    if (!apply_busy) begin
      if (value[0] || (value[3] != reset_flag))
        fail($sformatf("STATUS %h with no apply open, ring reset flag %0b", value, reset_flag));
    end else if (value[0]) begin
      if (value[3] != reset_flag)
        fail($sformatf("STATUS %h during an apply, ring reset flag %0b", value, reset_flag));
    end else begin
      if (value[3])
        fail($sformatf("STATUS %h: ring reset flag still set after the apply", value));
      apply_busy = 1'b0;
      reset_flag = 1'b0;
    end
    if (!cnt_busy) begin
      if (value[1] || (value[2] != cnt_ready))
        fail($sformatf("STATUS %h with no counter request open, ready %0b", value, cnt_ready));
    end else if (value[1] && value[2]) begin
      fail($sformatf("STATUS %h: counter busy and ready together", value));
    end else if (!value[1] && !value[2]) begin
      fail($sformatf("STATUS %h: counter request neither busy nor ready", value));
    end else if (value[2]) begin
      cnt_busy       = 1'b0;
      cnt_ready      = 1'b1;
      cnt_data_known = 1'b0;
    end
  endfunction

  // word sampled at the ring edge just passed, output seen after that edge
  function automatic void ring_monitor();
    ring_word_t  word;
    logic        frame_seen;
    logic [15:0] data_seen;
    logic        node_hit;
    logic        is_write;
    logic [7:0]  address;
    int          pos;

    word       = ring_last;
    frame_seen = ring_out_frame;
    data_seen  = ring_out_data;

    // frame position, kept through resets to spot cut handshakes
    pos = -1;
    if (word.frame) begin
      pos = parse_pos % 3;
      parse_pos += 1;
      if (pos == 0)
        parse_header = word.data;
      if (pos == 1)
        parse_high = word.data;
    end else begin
      parse_pos = 0;
    end
    node_hit = (parse_header[13:8] == RING_NODE);
    is_write = parse_header[15];
    address  = parse_header[7:0];

    if (!word.rst_n) begin
      ring_low  += 1;
      ring_high  = 0;
      if (ring_low == 1)
        ring_reset_model();
      else
        ring_registers_reset();
      if (ring_low <= 3 && pos == 2 && node_hit && is_write) begin
        if (address == REG_APPLY && word.data[0])
          config_uncertain = 1'b1;
        if (address == REG_CNT_CMD && word.data[8])
          cnt_uncertain[word.data[3:0]][word.data[5:4]] = 1'b1;
      end
      if (ring_low >= 4 && (frame_seen || data_seen != '0))
        fail($sformatf("ring output %0b %h during ring reset", frame_seen, data_seen));
    end else begin
      ring_low = 0;
      if (ring_high < 1000)
        ring_high += 1;
      if (ring_high <= 2) begin
        if (ring_reset_seen && (frame_seen || data_seen != '0))
          fail($sformatf("ring output %0b %h before the ring reset has ended", frame_seen, data_seen));
      end else if (!word.frame) begin
        if (frame_seen)
          fail("ring frame marker without an incoming frame");
      end else begin
        logic [15:0] expected;
        logic        known;
        expected = word.data;
        known    = 1'b1;
        if (pos == 0 && word.data[13:8] == RING_NODE)
          expected = word.data | HEADER_ACK;
        if (pos >= 1 && node_hit && !is_write) begin
          if (pos == 1)
            register_read(address);
          expected = (pos == 1) ? read_value[31:16] : read_value[15:0];
          known    = read_known;
          if (address == REG_STATUS && pos == 1) begin
            expected = 16'd0;
            known    = 1'b1;
          end
        end
        if (!frame_seen)
          fail($sformatf("ring word %h left without its frame marker", word.data));
        else if (known && data_seen != expected)
          fail($sformatf("ring word %0d of frame %h: %h, expected %h", pos, parse_header,
                         data_seen, expected));
        if (pos == 2 && node_hit && !is_write && address == REG_STATUS)
          status_seen(data_seen);
        if (pos == 2 && node_hit && is_write)
          register_write(address, {parse_high, word.data});
        if (pos == 2)
          frames_checked += 1;
      end
    end

    if (ring_last_index >= 0) begin
      ring_result[ring_last_index]       = data_seen;
      ring_result_frame[ring_last_index] = frame_seen;
      ring_seen                          = ring_last_index + 1;
    end
  endfunction

  function automatic void drive_ring();
    if (ring_queue.size() > 0) begin
      ring_last       = ring_queue.pop_front();
      ring_last_index = ring_popped;
      ring_popped    += 1;
    end else begin
      ring_last.rst_n = 1'b1;
      ring_last.frame = 1'b0;
      ring_last.data  = 16'($urandom);
      ring_last_index = -1;
    end
    ring_rst_n    = ring_last.rst_n;
    ring_in_frame = ring_last.frame;
    ring_in_data  = ring_last.data;
  endfunction

  always @(negedge ring_clk) begin
    ring_monitor();
    drive_ring();
    -> ring_tick;
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_edge(longint edge_number);
    while (posedge_count < edge_number)
      @(tick);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(tick);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================

  function automatic logic [15:0] header(logic write, logic [5:0] node, logic [7:0] address);
    return {write, 1'b0, node, address};
  endfunction

  function automatic void ring_push(logic reset_n, logic frame, logic [15:0] data);
    ring_word_t word;
    word.rst_n = reset_n;
    word.frame = frame;
    word.data  = data;
    ring_queue.push_back(word);
    ring_pushed += 1;
  endfunction

  // idle word, its data a don't-care
  function automatic void ring_push_idle();
    ring_push(1'b1, 1'b0, 16'($urandom));
  endfunction

  task automatic ring_wait_seen(longint count);
    while (ring_seen < count)
      @(ring_tick);
  endtask

  task automatic do_ring_frame(logic [15:0] head, logic [31:0] value,
                            output logic [15:0] head_seen, output logic [31:0] value_seen);
    longint first;
    first = ring_pushed;
    ring_push(1'b1, 1'b1, head);
    ring_push(1'b1, 1'b1, value[31:16]);
    ring_push(1'b1, 1'b1, value[15:0]);
    ring_wait_seen(first + 3);
    head_seen  = ring_result[first];
    value_seen = {ring_result[first+1], ring_result[first+2]};
    for (longint i = first; i < first + 3; i++) begin
      ring_result.delete(i);
      ring_result_frame.delete(i);
    end
  endtask

  task automatic do_ring_write(logic [7:0] address, logic [31:0] value);
    logic [15:0] head_seen;
    logic [31:0] value_seen;
    do_ring_frame(header(1'b1, RING_NODE, address), value, head_seen, value_seen);
  endtask

  task automatic do_ring_read(logic [7:0] address, output logic [31:0] value);
    logic [15:0] head_seen;
    do_ring_frame(header(1'b0, RING_NODE, address), {$urandom}, head_seen, value);
  endtask

  task automatic do_expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    do_ring_read(address, value);
    directed(value == expected, $sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic do_wait_handshakes(bit apply, bit counter);
    int polls;
    logic [31:0] value;
    polls = 0;
    while ((apply && apply_busy) || (counter && cnt_busy)) begin
      do_ring_read(REG_STATUS, value);
      polls += 1;
      if (polls > 60) begin
        fail($sformatf("handshake never completes, STATUS %h", value));
        apply_busy = 1'b0;
        cnt_busy   = 1'b0;
      end
    end
  endtask

  // Push a ring reset of some length, then the idle words before the first frame.
  function automatic void ring_reset_push(int cycles, bit junk);
    for (int i = 0; i < cycles; i++) begin
      if (junk)
        ring_push(1'b0, 1'($urandom_range(0, 1)), 16'($urandom));
      else
        ring_push(1'b0, 1'b0, 16'($urandom));
    end
    ring_push_idle();
    ring_push_idle();
  endfunction

  // Turn the last words pushed into ring reset words, to cut a frame.
  function automatic void ring_cut_last(int words);
    ring_word_t tail [$];
    for (int i = 0; i < words; i++)
      tail.push_front(ring_queue.pop_back());
    foreach (tail[i]) begin
      ring_word_t word;
      word       = tail[i];
      word.rst_n = 1'b0;
      ring_queue.push_back(word);
    end
  endfunction

  task automatic do_ring_reset(int cycles, bit junk);
    longint first;
    first = ring_pushed;
    ring_reset_push(cycles, junk);
    ring_wait_seen(first + cycles + 2);
  endtask

  // ==========================================================================
  // Configuration and counters
  // ==========================================================================

  task automatic do_apply_now();
    if (ref_last_planned + 2 >= posedge_count)
      fail("bench: apply started while the reference is running");
    if (apply_busy)
      do_wait_handshakes(1'b1, 1'b0);
    do_ring_write(REG_APPLY, 32'h1);
    do_wait_handshakes(1'b1, 1'b0);
    u_ref.commit_config(snap_depth, snap_enable, snap_map);
    cur_depth        = snap_depth;
    cur_enable       = snap_enable;
    cur_map          = snap_map;
    config_uncertain = 1'b0;
  endtask

  task automatic do_configure(int depth_written, bit enable, logic [63:0] map);
    do_ring_write(REG_CONTROL, {23'd0, enable, 5'd0, 3'(depth_written)});
    do_ring_write(REG_MAP_LO, map[31:0]);
    do_ring_write(REG_MAP_HI, map[63:32]);
    do_apply_now();
  endtask

  function automatic void sync_bases();
    if (u_ref.epoch != base_epoch) begin
      base_epoch = u_ref.epoch;
      for (int l = 0; l < LANES; l++) begin
        for (int id = 0; id < 4; id++) begin
          cnt_base[l][id]      = 0;
          cnt_uncertain[l][id] = 1'b0;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Stimulus placement
  // ==========================================================================

  function automatic void place_lane(int lane, longint at, logic sop, logic eop,
                                     logic [63:0] data, logic [63:0] bsn);
    longint     key;
    lane_word_t word;
    key = at * LANES + lane;
    if (at <= posedge_count + 1)
      fail($sformatf("bench: lane %0d word placed too late for edge %0d", lane, at));
    if (lane_plan.exists(key))
      fail($sformatf("bench: lane %0d has two words at edge %0d", lane, at));
    word.sop  = sop;
    word.eop  = eop;
    word.data = data;
    word.bsn  = bsn;
    lane_plan[key] = word;
    if (at > lane_last_planned)
      lane_last_planned = at;
  endfunction

  function automatic void place_ref(longint at, logic sop, logic [63:0] bsn);
    ref_word_t word;
    if (at <= posedge_count + 1)
      fail($sformatf("bench: reference word placed too late for edge %0d", at));
    if (ref_plan.exists(at))
      fail($sformatf("bench: two reference words at edge %0d", at));
    word.sop = sop;
    word.bsn = sop ? bsn : noise_bsn(bsn);
    ref_plan[at] = word;
    if (at > ref_last_planned)
      ref_last_planned = at;
  endfunction

  // Data signature: input lane in bits 59:56, word index in 52:48 and the
  // low BSN bits in 47:32. The lane and BSN fields are XORed with the random
  // key in bits 63:60, so that every data bit toggles on every lane.
  function automatic logic [63:0] word_data(int lane, logic [63:0] bsn, int index);
    logic [31:0] low;
    logic [3:0]  key;
    low = $urandom;
    key = low[31:28];
    return {key, 4'(lane) ^ key, low[27:25], 5'(index), bsn[15:0] ^ {4{key}}, low};
  endfunction

  // BSN bits that are never read carry don't-care values: all of them after
  // the start word, and those above TAG_WIDTH on it.
  function automatic logic [63:0] lane_bsn(logic [63:0] bsn, bit start);
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    if (!start)
      return noise_bsn(bsn);
    return {noise[63:TAG_WIDTH], bsn[TAG_WIDTH-1:0]};
  endfunction

  // words of a block at consecutive edges, with the end word at position eop_at
  function automatic longint place_words(int lane, logic [63:0] bsn, longint at, int count,
                                         int eop_at, bit sop);
    for (int i = 0; i < count; i++)
      place_lane(lane, at + i, sop && (i == 0), (i == eop_at), word_data(lane, bsn, i),
                 lane_bsn(bsn, sop && (i == 0)));
    return at + count;
  endfunction

  function automatic longint place_block(int lane, logic [63:0] bsn, longint at, int kind);
    longint next;
    case (kind)
      KIND_NONE:
        next = at;
      KIND_DUP_WHOLE: begin
        next = place_words(lane, bsn, at, 32, 31, 1'b1);
        next = place_words(lane, bsn, next, 32, 31, 1'b1);
      end
      KIND_DUP_TRUNC: begin
        next = place_words(lane, bsn, at, 32, 31, 1'b1);
        next = place_words(lane, bsn, next, 12, -1, 1'b1);
      end
      KIND_DUP_SHORT: begin
        next = place_words(lane, bsn, at, 32, 31, 1'b1);
        next = place_words(lane, bsn, next, 12, 11, 1'b1);
      end
      KIND_DUP_SOPEOP: begin
        next = place_words(lane, bsn, at, 32, 31, 1'b1);
        next = place_words(lane, bsn, next, 1, 0, 1'b1);
      end
      KIND_SHORT:
        next = place_words(lane, bsn, at, 20, 19, 1'b1);
      KIND_LONG:
        next = place_words(lane, bsn, at, 33, 32, 1'b1);
      KIND_NOEOP:
        next = place_words(lane, bsn, at, 32, -1, 1'b1);
      KIND_SOPEOP:
        next = place_words(lane, bsn, at, 1, 0, 1'b1);
      KIND_RESTART_SAME: begin
        next = place_words(lane, bsn, at, 10, -1, 1'b1);
        next = place_words(lane, bsn, next, 32, 31, 1'b1);
      end
      KIND_RESTART_OTHER: begin
        next = place_words(lane, bsn + 1, at, 10, -1, 1'b1);
        next = place_words(lane, bsn, next, 32, 31, 1'b1);
      end
      KIND_GAPPED: begin
        for (int i = 0; i < 32; i++)
          place_lane(lane, at + i + i / 4, i == 0, i == 31, word_data(lane, bsn, i),
                     lane_bsn(bsn, i == 0));
        next = at + 32 + 7;
      end
      KIND_TRAILING: begin
        next = place_words(lane, bsn, at, 32, 31, 1'b1);
        next = place_words(lane, bsn, next, 3, 1, 1'b0);
      end
      KIND_HALF:
        next = place_words(lane, bsn, at, 10, -1, 1'b1);
      KIND_RETRY: begin
        next = place_words(lane, bsn, at, 20, 19, 1'b1);
        next = place_words(lane, bsn, next, 32, 31, 1'b1);
      end
      KIND_RESTART_ODD: begin
        next = place_words(lane, bsn, at, 11, -1, 1'b1);
        next = place_words(lane, bsn, next, 32, 31, 1'b1);
      end
      KIND_RESTART_FIRST: begin
        next = place_words(lane, bsn, at, 1, -1, 1'b1);
        next = place_words(lane, bsn, next, 32, 31, 1'b1);
      end
      KIND_RESTART_LAST: begin
        next = place_words(lane, bsn, at, 31, -1, 1'b1);
        next = place_words(lane, bsn, next, 32, 31, 1'b1);
      end
      KIND_RESTART_CUT: begin
        next = place_words(lane, bsn, at, 10, -1, 1'b1);
        next = place_words(lane, bsn, next, 12, -1, 1'b1);
      end
      KIND_RESTART_ENTRY: begin
        next = place_words(lane, bsn, at, 10, -1, 1'b1);
        next = place_words(lane, bsn + 64'd8, next, 32, 31, 1'b1);
      end
      default:
        next = place_words(lane, bsn, at, 32, 31, 1'b1);
    endcase
    return next;
  endfunction

  function automatic longint place_ref_block(logic [63:0] bsn, longint at, int kind);
    case (kind)
      REF_GAPPED: begin
        for (int i = 0; i < 32; i++)
          place_ref(at + i + (i / 8) * 3, i == 0, bsn);
        return at + 32 + 9;
      end
      REF_EXTRA: begin
        for (int i = 0; i < 35; i++)
          place_ref(at + i, i == 0, bsn);
        return at + 35;
      end
      REF_SHORT: begin
        for (int i = 0; i < 20; i++)
          place_ref(at + i, i == 0, bsn);
        return at + 20;
      end
      default: begin
        for (int i = 0; i < 32; i++)
          place_ref(at + i, i == 0, bsn);
        return at + 32;
      end
    endcase
  endfunction

  // Fifteen shapes, prime to the eight entries, so that every shape meets
  // every entry of every lane within 120 blocks.
  function automatic int kind_for(int lane, logic [63:0] bsn);
    if (kind_cycle[lane]) begin
      int shapes [15];
      shapes = '{KIND_NORMAL, KIND_SHORT, KIND_LONG, KIND_NOEOP, KIND_SOPEOP,
                 KIND_RESTART_SAME, KIND_RESTART_OTHER, KIND_GAPPED, KIND_TRAILING,
                 KIND_DUP_SHORT, KIND_NONE, KIND_DUP_WHOLE, KIND_DUP_TRUNC,
                 KIND_RETRY, KIND_RESTART_ODD};
      return shapes[(int'(bsn % 64'd15) + 5 * lane) % 15];
    end
    if (kind_random[lane]) begin
      int pick;
      pick = $urandom_range(0, 15);
      if (pick < 8)
        return KIND_NORMAL;
      pick = $urandom_range(0, 11);
      case (pick)
        0:       return KIND_SHORT;
        1:       return KIND_LONG;
        2:       return KIND_NOEOP;
        3:       return KIND_SOPEOP;
        4:       return KIND_DUP_WHOLE;
        5:       return KIND_DUP_TRUNC;
        6:       return KIND_RESTART_SAME;
        7:       return KIND_GAPPED;
        8:       return KIND_TRAILING;
        9:       return KIND_RETRY;
        10:      return KIND_RESTART_ODD;
        default: return KIND_NONE;
      endcase
    end
    if (lane_kind[lane] != KIND_NORMAL && (bsn % 64'(kind_every[lane])) == 0)
      return lane_kind[lane];
    return KIND_NORMAL;
  endfunction

  // Lag limits of a 32-word block, reference blocks period edges apart. The
  // tag compare is registered four edges after a reference start word and a
  // lane word acts two edges after it is sampled. The end word may therefore
  // come one edge after the reference start word that reads the block, and
  // the start word no sooner than two edges after the one whose read brings
  // its BSN into the window. The first read start after a flush or a main
  // reset opens the window itself, so a first block is kept from FIRST_LAG on.
  localparam int FIRST_LAG = 2;

  function automatic int on_time_lag(int period, int depth);
    return period * depth - 30;
  endfunction

  function automatic int early_lag(int period, int depth);
    return FIRST_LAG - period * (7 - depth);
  endfunction

  function automatic void lanes_default(logic [63:0] first);
    for (int l = 0; l < LANES; l++) begin
      lag[l]          = 0;
      lane_on[l]      = 1'b1;
      lane_next[l]    = first;
      lane_stop_on[l] = 1'b0;
      lane_stop[l]    = '0;
      lane_kind[l]    = KIND_NORMAL;
      kind_every[l]   = 1;
      kind_random[l]  = 1'b0;
      kind_cycle[l]   = 1'b0;
    end
    ref_kind = REF_NORMAL;
  endfunction

  // Reference blocks q0 to q0+blocks-1 start period edges apart from t0, and
  // lane l starts its block b at t0 + period*(b-q0) + lag[l], so a lane keeps
  // its lag to the station time from one burst to the next.
  function automatic longint do_burst_place(int blocks, int period);
    longint t0;
    longint done;
    longint limit;
    // every block not sent by the last burst starts after t0 - period
    t0       = posedge_count + 8 + period + burst_delay;
    burst_t0 = t0;
    burst_q0 = next_q;
    done     = t0;
    for (int k = 0; k < blocks; k++) begin
      longint end_edge;
      end_edge = place_ref_block(next_q + 64'(k), t0 + longint'(period) * k, ref_kind);
      if (end_edge > done)
        done = end_edge;
    end

    // A block that starts less than FIRST_LAG edges after the last reference
    // start word is judged before that read start moves the window, so it is
    // placed with this burst and not with the next.
    limit = t0 + longint'(period) * (blocks - 1) + FIRST_LAG - 1;
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] bsn;
      placed[l] = 0;
      bsn = lane_next[l];
      forever begin
        longint start;
        start = t0 + longint'(period) * longint'(bsn - next_q) + lag[l];
        if (start > limit)
          break;
        if (lane_on[l] && !(lane_stop_on[l] && longint'(bsn - lane_stop[l]) > 0)
            && start >= posedge_count + 3) begin
          longint end_edge;
          end_edge = place_block(l, bsn, start, kind_for(l, bsn));
          placed[l] += 1;
          if (end_edge > done)
            done = end_edge;
        end
        bsn += 1;
      end
      lane_next[l] = bsn;
    end
    next_q += 64'(blocks);
    return done + 14;
  endfunction

  task automatic do_burst(int blocks, int period);
    longint done;
    done = do_burst_place(blocks, period);
    wait_edge(done);
  endtask

  // ==========================================================================
  // Directed expectations on output blocks
  // ==========================================================================

  // Input lanes in filler_inputs give filler on every word of the blocks, and
  // lanes in real_inputs give no filler word, wherever the map routes them.
  task automatic do_expect_blocks(logic [63:0] first, int count, logic [15:0] filler_inputs,
                                  logic [15:0] real_inputs, logic [63:0] map, string what,
                                  int words);
    for (int k = 0; k < count; k++) begin
      logic [63:0] bsn;
      bsn = first + 64'(k);
      if (!rec_words.exists(bsn)) begin
        directed(1'b0, $sformatf("%s: block %h never left", what, bsn));
        continue;
      end
      directed(rec_words[bsn] == words, $sformatf("%s: block %h left %0d words", what, bsn,
                                                  rec_words[bsn]));
      for (int j = 0; j < LANES; j++) begin
        int source;
        source = int'(map[4*j +: 4]);
        if (filler_inputs[source])
          directed(rec_all[bsn][j], $sformatf("%s: block %h output %0d (input %0d) not all filler",
                                               what, bsn, j, source));
        if (real_inputs[source])
          directed(!rec_any[bsn][j], $sformatf("%s: block %h output %0d (input %0d) has filler",
                                                what, bsn, j, source));
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // plan a main reset and give the first edge that samples rst_n high
  function automatic longint main_reset_place(longint start, int cycles);
    for (int i = 0; i < cycles; i++)
      main_reset_plan[start + i] = 1'b1;
    return start + cycles;
  endfunction

  task automatic main_reset(int cycles);
    longint first_high;
    first_high = main_reset_place(posedge_count + 2, cycles);
    wait_edge(first_high + 4);
  endtask

  function automatic logic [63:0] random_map(bit repeats);
    logic [63:0] map;
    int          order [LANES];
    for (int j = 0; j < LANES; j++)
      order[j] = j;
    for (int j = LANES - 1; j > 0; j--) begin
      int k;
      int t;
      k        = $urandom_range(0, j);
      t        = order[j];
      order[j] = order[k];
      order[k] = t;
    end
    for (int j = 0; j < LANES; j++)
      map[4*j +: 4] = repeats ? 4'($urandom_range(0, 15)) : 4'(order[j]);
    return map;
  endfunction

  function automatic logic [63:0] random_bsn();
    return {$urandom, $urandom};
  endfunction

  // Both resets are held from time zero for their minimum lengths.
  task automatic start_up(bit junk);
    logic [31:0] value;
    junk_main = junk;
    ring_reset_push(8, junk);
    wait_ring(12);
    wait_edge(40);
    junk_main = 1'b0;
    wait_cycles(20);
    do_expect_register(REG_STATUS, 32'h8, "STATUS after both resets");
    do_expect_register(REG_ID, RING_ID, "ID");
  endtask

`include "bsna_tb_tests.svh"

  // ==========================================================================
  // Bench operations
  // ==========================================================================

  // The simulator inlines a task at every call, so the heavy operations run
  // in one process that the tests call through small wrappers.
  localparam int OP_RING_FRAME       = 1;
  localparam int OP_RING_WRITE       = 2;
  localparam int OP_RING_READ        = 3;
  localparam int OP_EXPECT_REGISTER  = 4;
  localparam int OP_WAIT_HANDSHAKES  = 5;
  localparam int OP_RING_RESET       = 6;
  localparam int OP_APPLY            = 7;
  localparam int OP_CONFIGURE        = 8;
  localparam int OP_COUNTER_REQUEST  = 9;
  localparam int OP_COUNTER_ANSWER   = 10;
  localparam int OP_COUNTER_READ     = 11;
  localparam int OP_EXPECT_COUNTER   = 12;
  localparam int OP_BURST_PLACE      = 13;
  localparam int OP_BURST            = 14;
  localparam int OP_EXPECT_BLOCKS    = 15;

  int          op_code;
  bit          op_busy = 1'b0;
  logic [7:0]  op_address;
  logic [15:0] op_head;
  logic [31:0] op_value;
  logic [15:0] op_head_seen;
  logic [31:0] op_value_seen;
  bit          op_flag_a;
  bit          op_flag_b;
  int          op_lane;
  int          op_id;
  int          op_count;
  int          op_period;
  int          op_words;
  longint      op_expected;
  longint      op_edge;
  logic [63:0] op_bsn;
  logic [63:0] op_map;
  logic [15:0] op_filler;
  logic [15:0] op_real;
  string       op_text;

  task automatic serve(int code);
    op_code = code;
    op_busy = 1'b1;
    wait (!op_busy);
  endtask

  initial begin
    op_busy = 1'b0;
    forever begin
      logic [31:0] value;
      wait (op_busy);
      case (op_code)
        OP_RING_FRAME:      do_ring_frame(op_head, op_value, op_head_seen, op_value_seen);
        OP_RING_WRITE:      do_ring_write(op_address, op_value);
        OP_RING_READ:       do_ring_read(op_address, op_value_seen);
        OP_EXPECT_REGISTER: do_expect_register(op_address, op_value, op_text);
        OP_WAIT_HANDSHAKES: do_wait_handshakes(op_flag_a, op_flag_b);
        OP_RING_RESET:      do_ring_reset(op_count, op_flag_a);
        OP_APPLY:           do_apply_now();
        OP_CONFIGURE:       do_configure(op_count, op_flag_a, op_map);
        OP_COUNTER_REQUEST: do_counter_request(op_lane, op_id, op_flag_a, op_flag_b);
        OP_COUNTER_ANSWER:  do_counter_answer(op_value_seen);
        OP_COUNTER_READ:    do_counter_read(op_lane, op_id, op_flag_a, op_value_seen);
        OP_EXPECT_COUNTER:  do_expect_counter(op_lane, op_id, op_expected, op_text);
        OP_BURST_PLACE:     op_edge = do_burst_place(op_count, op_period);
        OP_BURST:           do_burst(op_count, op_period);
        OP_EXPECT_BLOCKS:   do_expect_blocks(op_bsn, op_count, op_filler, op_real, op_map, op_text,
                                             op_words);
        default:            fail($sformatf("bench: unknown operation %0d", op_code));
      endcase
      op_busy = 1'b0;
    end
  end

  task automatic ring_frame(logic [15:0] head, logic [31:0] value,
                            output logic [15:0] head_seen, output logic [31:0] value_seen);
    op_head  = head;
    op_value = value;
    serve(OP_RING_FRAME);
    head_seen  = op_head_seen;
    value_seen = op_value_seen;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] value);
    op_address = address;
    op_value   = value;
    serve(OP_RING_WRITE);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    op_address = address;
    serve(OP_RING_READ);
    value = op_value_seen;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    op_address = address;
    op_value   = expected;
    op_text    = what;
    serve(OP_EXPECT_REGISTER);
  endtask

  task automatic wait_handshakes(bit apply, bit counter);
    op_flag_a = apply;
    op_flag_b = counter;
    serve(OP_WAIT_HANDSHAKES);
  endtask

  task automatic ring_reset(int cycles, bit junk);
    op_count  = cycles;
    op_flag_a = junk;
    serve(OP_RING_RESET);
  endtask

  task automatic apply_now();
    serve(OP_APPLY);
  endtask

  task automatic configure(int depth_written, bit enable, logic [63:0] map);
    op_count  = depth_written;
    op_flag_a = enable;
    op_map    = map;
    serve(OP_CONFIGURE);
  endtask

  task automatic counter_request(int lane, int id, bit clear, bit wait_frame);
    op_lane   = lane;
    op_id     = id;
    op_flag_a = clear;
    op_flag_b = wait_frame;
    serve(OP_COUNTER_REQUEST);
  endtask

  task automatic counter_answer(output logic [31:0] value);
    serve(OP_COUNTER_ANSWER);
    value = op_value_seen;
  endtask

  task automatic counter_read(int lane, int id, bit clear, output logic [31:0] value);
    op_lane   = lane;
    op_id     = id;
    op_flag_a = clear;
    serve(OP_COUNTER_READ);
    value = op_value_seen;
  endtask

  task automatic expect_counter(int lane, int id, longint expected, string what);
    op_lane     = lane;
    op_id       = id;
    op_expected = expected;
    op_text     = what;
    serve(OP_EXPECT_COUNTER);
  endtask

  task automatic burst_place(int blocks, int period, output longint done);
    op_count  = blocks;
    op_period = period;
    serve(OP_BURST_PLACE);
    done = op_edge;
  endtask

  task automatic burst(int blocks, int period);
    op_count  = blocks;
    op_period = period;
    serve(OP_BURST);
  endtask

  task automatic expect_blocks(logic [63:0] first, int count, logic [15:0] filler_inputs,
                               logic [15:0] real_inputs, logic [63:0] map, string what,
                               int words = 32);
    op_words  = words;
    op_bsn    = first;
    op_count  = count;
    op_filler = filler_inputs;
    op_real   = real_inputs;
    op_map    = map;
    op_text   = what;
    serve(OP_EXPECT_BLOCKS);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    // stimulus at rest, both resets asserted from time zero
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    rx_valid      = '0;
    rx_sop        = '0;
    rx_eop        = '0;
    rx_data       = '0;
    rx_bsn        = '0;
    ref_valid     = 1'b0;
    ref_sop       = 1'b0;
    ref_bsn       = '0;
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    posedge_count      = 0;
    ring_posedge_count = 0;
    main_hold          = 1'b0;
    junk_main          = 1'b0;
    for (int l = 0; l < LANES; l++)
      lane_recent[l] = '0;
    ref_recent         = '0;
    lane_last_planned  = 0;
    ref_last_planned   = 0;
    ring_pushed        = 0;
    ring_popped        = 0;
    ring_seen          = 0;
    ring_last          = '{rst_n: 1'b0, frame: 1'b0, data: 16'd0};
    ring_last_index    = -1;
    ring_low           = 0;
    ring_high          = 0;
    parse_pos          = 0;
    parse_header       = '0;
    parse_high         = '0;
    read_value         = '0;
    read_known         = 1'b0;
    snap_depth         = DEPTH_RESET;
    snap_enable        = 1'b0;
    snap_map           = MAP_RESET;
    config_uncertain   = 1'b0;
    ring_reset_seen    = 1'b0;
    last_status        = '0;
    ring_registers_reset();
    base_epoch         = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int id = 0; id < 4; id++) begin
        cnt_base[l][id]      = 0;
        cnt_uncertain[l][id] = 1'b0;
      end
    end
    cur_depth          = DEPTH_RESET;
    cur_enable         = 1'b0;
    cur_map            = MAP_RESET;
    next_q             = '0;
    burst_t0           = 0;
    burst_q0           = '0;
    compare_on         = 1'b1;
    errors             = 0;
    words_checked      = 0;
    frames_checked     = 0;
    counters_checked   = 0;
    directed_checked   = 0;
    latency_min        = 1000;
    latency_max        = 0;
    latency_blocks     = 0;
    latency_lanes_bad  = 0;
    signature_check    = 1'b0;
    measure_state      = 0;
    measure_cycles     = 0;
    measure_words      = 0;
    measure_cycles_at_last = 0;
    measure_words_at_last  = 0;
    valid_seen         = 0;
    burst_delay        = 0;

    // run options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    void'($urandom(seed));
    ring_offset_ps = 1700 + int'($urandom_range(0, 6000));
    lanes_default('0);
    for (int i = 1; i <= 16; i++)
      main_reset_plan[i] = 1'b1;

    watchdog_ns = test_watchdog_ns(test_name);
    fork
      begin
        #(watchdog_ns * 1ns);
        $display("BENCH FAIL watchdog after %0d ns in test %s", watchdog_ns, test_name);
        $finish(0);
      end
    join_none

    $display("BENCH test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    run_test(test_name);

    if (errors == 0) begin
      $display("BENCH %0d output words, %0d ring frames, %0d counter reads, %0d directed checks",
               words_checked, frames_checked, counters_checked, directed_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish(0);
  end

endmodule
