// ============================================================================
// bsna_tb_tests.svh
// Test sequences of the aligner testbench
// ============================================================================

  // ==========================================================================
  // Split counter requests
  // ==========================================================================

  int          request_lane;
  int          request_id;
  bit          request_clear;
  longint      request_low_total;
  int          request_epoch;
  longint      request_base;
  bit          request_uncertain;
  longint      request_end;
  int          valid_seen;

  always @(negedge clk)
    if (out_valid)
      valid_seen += 1;

  function automatic longint ring_frame_push(logic [15:0] head, logic [31:0] value);
    longint first;
    first = ring_pushed;
    ring_push(1'b1, 1'b1, head);
    ring_push(1'b1, 1'b1, value[31:16]);
    ring_push(1'b1, 1'b1, value[15:0]);
    return first;
  endfunction

  function automatic logic [31:0] counter_command(int lane, int id, bit clear);
    return {23'd0, clear, 2'd0, 2'(id), 4'(lane)};
  endfunction

  // Take the model's bounds, then write COUNTER_CMD (waiting for the frame or not).
  task automatic do_counter_request(int lane, int id, bit clear, bit wait_frame);
    sync_bases();
    if (cnt_busy)
      do_wait_handshakes(1'b0, 1'b1);
    request_lane      = lane;
    request_id        = id;
    request_clear     = clear;
    request_low_total = u_ref.count(lane, id);
    request_epoch     = u_ref.epoch;
    request_base      = cnt_base[lane][id];
    request_uncertain = cnt_uncertain[lane][id];
    if (wait_frame)
      do_ring_write(REG_CNT_CMD, counter_command(lane, id, clear));
    else
      void'(ring_frame_push(header(1'b1, RING_NODE, REG_CNT_CMD),
                            counter_command(lane, id, clear)));
    request_end = ring_pushed;
  endtask

  task automatic do_counter_answer(output logic [31:0] value);
    longint high_total;
    longint before_total;
    longint low_total;
    longint base;
    int     lane;
    int     id;
    bit     clear;
    bit     ok;

    lane      = request_lane;
    id        = request_id;
    clear     = request_clear;
    low_total = request_low_total;
    base      = request_base;
    ring_wait_seen(request_end);
    do_wait_handshakes(1'b0, 1'b1);
    do_ring_read(REG_CNT_DATA, value);
    high_total = u_ref.count(lane, id);
    counters_checked += 1;

    if (id == 3) begin
      ok = (value == 0);
    end else if (u_ref.epoch != request_epoch) begin
      bit before_ok;
      bit after_ok;
      sync_bases();
      before_total = u_ref.count_before_reset(lane, id);
      before_ok = (value <= before_total - base)
               && (request_uncertain || (value >= low_total - base));
      after_ok  = (value <= high_total);
      ok        = before_ok || after_ok;
      if (clear && after_ok && value != 0) begin
        if (before_ok)
          cnt_uncertain[lane][id] = 1'b1;
        else
          cnt_base[lane][id] = value;
      end
    end else if (request_uncertain) begin
      ok = (value <= high_total - base);
      if (low_total == high_total) begin
        cnt_base[lane][id]      = clear ? high_total : high_total - longint'(value);
        cnt_uncertain[lane][id] = 1'b0;
      end
    end else begin
      ok = (value >= low_total - base) && (value <= high_total - base);
      if (clear)
        cnt_base[lane][id] = base + longint'(value);
    end
    if (!ok)
      fail($sformatf("counter lane %0d id %0d reads %0d, model gives %0d to %0d", lane, id,
                     value, low_total - base, high_total - base));
    reg_cnt_data   = value;
    cnt_data_known = 1'b1;
  endtask

  task automatic do_counter_read(int lane, int id, bit clear, output logic [31:0] value);
    do_counter_request(lane, id, clear, 1'b1);
    do_counter_answer(value);
  endtask

  task automatic do_expect_counter(int lane, int id, longint expected, string what);
    logic [31:0] value;
    do_counter_read(lane, id, 1'b0, value);
    directed(value == expected, $sformatf("%s: counter lane %0d id %0d reads %0d, expected %0d",
                                          what, lane, id, value, expected));
  endtask

  function automatic logic [63:0] spread_map();
    logic [63:0] map;
    for (int j = 0; j < LANES; j++)
      map[4*j +: 4] = 4'((5 * j + 3) % 16);
    return map;
  endfunction

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] value;
    logic [63:0] map;
    real         gbps;
    int          on_time;
    int          early;

    start_up(1'b0);
    group_begin("workload");
    map = spread_map();
    configure(4, 1'b1, map);

    // tags wrap at 2^32 in the steady part
    next_q = {32'h0000_0001 + 32'($urandom_range(0, 255)), 32'hFFFF_FFF0};
    lanes_default(next_q - 64'd4);

    // lanes at and next to the early and on-time limits
    on_time = on_time_lag(32, 4);
    early   = early_lag(32, 4);
    lag[0] = early;
    lag[1] = on_time;
    lag[2] = 0;
    lag[3] = on_time - 1;
    lag[4] = early + 1;
    for (int l = 5; l < LANES; l++)
      lag[l] = early + 5 + int'($urandom_range(0, on_time - early - 5));

    signature_check = 1'b1;
    measure_state   = 1;
    burst(64, 32);
    measure_state   = 0;
    signature_check = 1'b0;

    gbps = real'(measure_words_at_last) * 64.0 / (real'(measure_cycles_at_last) * period_ns);
    directed(measure_cycles_at_last > 1500,
             $sformatf("steady part of %0d cycles only", measure_cycles_at_last));
    directed(measure_words_at_last == LANES * measure_cycles_at_last,
             $sformatf("%0d aligned words in %0d cycles of 16 lanes", measure_words_at_last,
                       measure_cycles_at_last));
    directed(latency_blocks >= 60 && latency_min == latency_max,
             $sformatf("latency %0d to %0d over %0d blocks", latency_min, latency_max,
                       latency_blocks));
    directed(latency_max == LATENCY_CYCLES,
             $sformatf("latency %0d cycles, %0d specified", latency_max, LATENCY_CYCLES));
    directed(latency_lanes_bad == 0,
             $sformatf("%0d lanes carried another word than word 0 at the start", latency_lanes_bad));
    $display("BENCH steady part %0d cycles, %0d aligned words", measure_cycles_at_last,
             measure_words_at_last);
    $display("FIGURE aligned_gbps %0.1f", gbps);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", posedge_count);
    group_end();

    group_begin("workload counters");
    for (int id = 0; id < 3; id++) begin
      counter_read(0, id, 1'b0, value);
      counter_read(1, id, 1'b0, value);
    end
    group_end();
  endtask

  // ==========================================================================
  // Duplicates (R1) and restarts of the open block
  // ==========================================================================

  task automatic duplicate_blocks(int depth);
    logic [31:0] value;
    int          top;
    logic [63:0] map;
    group_begin($sformatf("duplicate depth %0d", depth));
    map = random_map(1'b0);
    configure(depth, 1'b1, map);
    next_q = random_bsn();
    lanes_default(next_q - 64'(depth));

    // end word of the original at the last on-time edge and before it
    top = on_time_lag(96, depth);
    lag[0]  = top;        lane_kind[0]  = KIND_NORMAL;
    lag[1]  = top;        lane_kind[1]  = KIND_DUP_WHOLE;
    lag[2]  = top - 1;    lane_kind[2]  = KIND_DUP_WHOLE;
    lag[3]  = top - 2;    lane_kind[3]  = KIND_DUP_WHOLE;
    lag[4]  = top;        lane_kind[4]  = KIND_DUP_TRUNC;
    lag[5]  = top - 1;    lane_kind[5]  = KIND_DUP_TRUNC;
    lag[6]  = top;        lane_kind[6]  = KIND_DUP_SHORT;
    lag[7]  = top;        lane_kind[7]  = KIND_DUP_SOPEOP;
    lag[8]  = FIRST_LAG;  lane_kind[8]  = KIND_DUP_WHOLE;
    lag[9]  = FIRST_LAG;  lane_kind[9]  = KIND_DUP_TRUNC;
    lag[10] = top + 1;    lane_kind[10] = KIND_DUP_WHOLE;
    lag[11] = top + 1;    lane_kind[11] = KIND_DUP_TRUNC;
    for (int l = 12; l < LANES; l++) begin
      lag[l]       = int'($urandom_range(FIRST_LAG, top));
      lane_kind[l] = (l % 2 == 0) ? KIND_DUP_WHOLE : KIND_DUP_TRUNC;
    end

    burst(12, 96);
    expect_blocks(burst_q0, 12 - depth, 16'h0C00, 16'hF3FF, map, "duplicate");
    counter_read(1, int'(CNT_DROPPED), 1'b0, value);
    counter_read(4, int'(CNT_DROPPED), 1'b0, value);
    counter_read(7, int'(CNT_DROPPED), 1'b0, value);
    counter_read(1, int'(CNT_LOST), 1'b0, value);
    counter_read(10, int'(CNT_LOST), 1'b0, value);
    group_end();
  endtask

  // Restarts on every lane in steady traffic, blocks 64 edges apart. A
  // 32-word block then ends on time up to a lag of 64 * depth - 30, and a
  // start word is in the window from a lag of -(64 * (7 - depth) - 2).
  task automatic restart_traffic(int depth);
    logic [31:0] value;
    logic [63:0] map;
    int          on_time;
    int          early;
    int          blocks;
    group_begin($sformatf("restart traffic depth %0d", depth));
    map = random_map(1'b0);
    configure(depth, 1'b1, map);
    next_q = random_bsn();
    lanes_default(next_q - 64'(depth));
    on_time = on_time_lag(64, depth);
    early   = early_lag(64, depth);

    // the copy after 10, 1 and 31 words, at and after its last on-time edge
    lag[0]  = 5;
    lag[1]  = 5;              lane_kind[1]  = KIND_RESTART_SAME;
    lag[2]  = on_time - 10;   lane_kind[2]  = KIND_RESTART_SAME;
    lag[3]  = on_time - 9;    lane_kind[3]  = KIND_RESTART_SAME;
    lag[4]  = 5;              lane_kind[4]  = KIND_RESTART_FIRST;
    lag[5]  = on_time - 1;    lane_kind[5]  = KIND_RESTART_FIRST;
    lag[6]  = 1;              lane_kind[6]  = KIND_RESTART_LAST;
    lag[7]  = on_time - 31;   lane_kind[7]  = KIND_RESTART_LAST;

    // a cut copy, another BSN of the same entry, another entry
    lag[8]  = 5;              lane_kind[8]  = KIND_RESTART_CUT;
    lag[9]  = 5;              lane_kind[9]  = KIND_RESTART_ENTRY;  kind_every[9]  = 3;
    lag[10] = 5;              lane_kind[10] = KIND_RESTART_OTHER;  kind_every[10] = 2;

    // leading lanes at the earliest start, a duplicate of a completed block
    lag[11] = early;          lane_kind[11] = KIND_RESTART_SAME;
    lag[12] = early;          lane_kind[12] = KIND_RESTART_FIRST;
    lag[13] = early + 3;      lane_kind[13] = KIND_RESTART_LAST;
    lag[14] = 5;              lane_kind[14] = KIND_DUP_WHOLE;      kind_every[14] = 2;
    lag[15] = int'($urandom_range(1, on_time - 10));
    lane_kind[15]  = KIND_RESTART_SAME;
    kind_every[15] = 2;

    blocks = 12;
    burst(blocks, 64);

    // every lane has its blocks in the window from block q0 + 7 - depth on
    for (int k = 7; k < blocks; k++) begin
      logic [63:0] bsn;
      logic [15:0] filler;
      bsn    = burst_q0 + 64'(k) - 64'(depth);
      filler = 16'h0108;
      if (bsn % 64'd3 == 0)
        filler[9] = 1'b1;
      expect_blocks(bsn, 1, filler, ~filler, map, "restart");
    end
    counter_read(1, int'(CNT_DROPPED), 1'b0, value);
    counter_read(3, int'(CNT_LOST), 1'b0, value);
    counter_read(8, int'(CNT_DROPPED), 1'b0, value);
    counter_read(9, int'(CNT_DROPPED), 1'b0, value);
    counter_read(11, int'(CNT_DROPPED), 1'b0, value);
    counter_read(14, int'(CNT_DROPPED), 1'b0, value);
    group_end();
  endtask

  // One block of BSN b on each lane after a main reset, read by the third of
  // four reference blocks. Counts are derived by hand from the abort rule.
  task automatic restart_directed(int depth);
    logic [63:0] map;
    logic [63:0] bsn;
    longint      done;
    longint      at;
    longint      next;
    longint      last_on_time;
    int          lost    [11];
    int          dropped [11];
    lost    = '{3, 3, 3, 3, 4, 4, 4, 3, 3, 4, 3};
    dropped = '{0, 1, 1, 1, 2, 2, 2, 1, 2, 1, 1};

    main_reset(16);
    group_begin($sformatf("restart directed depth %0d", depth));
    map = random_map(1'b0);
    configure(depth, 1'b1, map);
    next_q = random_bsn();

    // The burst steps each lane's next BSN up to the reference BSN even with
    // the lane off, so it must start near it and not at a random distance.
    lanes_default(next_q - 64'(depth));
    for (int l = 0; l < LANES; l++)
      lane_on[l] = 1'b0;
    burst_place(4, 64, done);
    bsn          = burst_q0 + 64'd2 - 64'(depth);
    at           = burst_t0 + 66;

    // bsn is read from the reference start word at t0 + 128, and its end
    // word may come one edge after it
    last_on_time = burst_t0 + 129;

    // a whole block, then restarts after 10, 1 and 31 words
    void'(place_block(0, bsn, at, KIND_NORMAL));
    void'(place_block(1, bsn, at, KIND_RESTART_SAME));
    void'(place_block(2, bsn, at, KIND_RESTART_FIRST));
    void'(place_block(3, bsn, at, KIND_RESTART_LAST));

    // copies that never complete: no end word, an early end word
    void'(place_block(4, bsn, at, KIND_RESTART_CUT));
    next = place_words(5, bsn, at, 10, -1, 1'b1);
    void'(place_words(5, bsn, next, 12, 11, 1'b1));

    // restarts by b + 8 (same entry, outside the window) and by b + 1
    void'(place_block(6, bsn, at, KIND_RESTART_ENTRY));
    next = place_words(7, bsn, at, 10, -1, 1'b1);
    void'(place_words(7, bsn + 64'd1, next, 32, 31, 1'b1));

    // two restarts before the copy
    next = place_words(8, bsn, at, 10, -1, 1'b1);
    next = place_words(8, bsn, next, 10, -1, 1'b1);
    void'(place_words(8, bsn, next, 32, 31, 1'b1));

    // the copy one edge late, and at the last on-time edge
    void'(place_block(9, bsn, last_on_time + 1 - 41, KIND_RESTART_SAME));
    void'(place_block(10, bsn, last_on_time - 41, KIND_RESTART_SAME));
    wait_edge(done);

    expect_blocks(bsn, 1, 16'hFAF0, 16'h050F, map, "restart directed");
    expect_blocks(bsn + 64'd1, 1, 16'hFF7F, 16'h0080, map, "restart by the next BSN");
    for (int l = 0; l < 11; l++) begin
      expect_counter(l, int'(CNT_LOST), lost[l], "restart directed");
      expect_counter(l, int'(CNT_DROPPED), dropped[l], "restart directed");
    end
    expect_counter(1, int'(CNT_FILLER), 3 * 32, "restart directed");
    expect_counter(4, int'(CNT_FILLER), 4 * 32, "restart directed");
    group_end();
  endtask

  task automatic test_duplicate();
    start_up(1'b0);
    for (int pass = 0; pass < 2; pass++) begin
      int depth;
      depth = (pass == 0) ? 1 : 6;
      if (pass > 0)
        main_reset(16);
      duplicate_blocks(depth);
      main_reset(16);
      restart_traffic(depth);
      restart_directed(depth);
    end
  endtask

  // ==========================================================================
  // On time, late and early at every depth (R14)
  // ==========================================================================

  task automatic test_ontime();
    int written [8];
    written = '{1, 6, 0, 7, 2, 3, 4, 5};
    start_up(1'b0);
    for (int i = 0; i < 8; i++) begin
      int          depth;
      int          on_time;
      int          early;
      logic [63:0] map;
      if (i > 0)
        main_reset(16);
      group_begin($sformatf("on time depth %0d", written[i]));
      map = random_map(1'b0);
      configure(written[i], 1'b1, map);
      depth = int'(clamp_depth(3'(written[i])));
      directed(cur_depth == 3'(depth), $sformatf("depth %0d applied as %0d", written[i], cur_depth));
      expect_register(REG_CONTROL, {23'd0, 1'b1, 5'd0, 3'(depth)}, "CONTROL");

      next_q = random_bsn();
      lanes_default(next_q - 64'(depth));
      on_time = on_time_lag(32, depth);
      early   = early_lag(32, depth);
      lag[0]  = on_time;
      lag[1]  = on_time;
      lag[2]  = on_time - 3;
      lag[3]  = on_time - 1;
      lag[4]  = on_time + 1;
      lag[5]  = on_time + 1;
      lag[6]  = on_time + 3;
      lag[7]  = on_time + 2;
      lag[8]  = early;
      lag[9]  = early;
      lag[10] = early + 1;
      lag[11] = early + 5;
      lag[12] = early - 1;
      lag[13] = early - 1;
      lag[14] = early - 2;
      lag[15] = early - 5;
      burst(11, 32);
      expect_blocks(burst_q0 - 64'(depth) + 64'd7, 4, 16'hF0F0, 16'h0F0F, map, "on time");

      // counts derived by hand from the edge rules, at depths 1 and 6
      if (depth == 1 || depth == 6) begin
        expect_counter(0, int'(CNT_LOST), 1, "last on-time edge");
        expect_counter(0, int'(CNT_DROPPED), 1, "last on-time edge");
        expect_counter(4, int'(CNT_LOST), 11, "one edge late");
        expect_counter(4, int'(CNT_FILLER), 11 * 32, "one edge late");
        expect_counter(4, int'(CNT_DROPPED), 1, "one edge late");
        expect_counter(8, int'(CNT_LOST), 7, "earliest start");
        expect_counter(8, int'(CNT_DROPPED), 1, "earliest start");
        expect_counter(12, int'(CNT_LOST), 11, "one edge too early");
        expect_counter(12, int'(CNT_DROPPED), placed[12], "one edge too early");
      end
      group_end();
    end
  endtask

  // ==========================================================================
  // Stale entries (R2) and a depth change with early lanes (R4)
  // ==========================================================================

  task automatic test_stale();
    logic [31:0] value;
    logic [63:0] q0;
    logic [63:0] map;
    logic [63:0] jumped;
    logic [63:0] half_bsn;
    logic [63:0] last_read;
    start_up(1'b0);

    // a lane stops, the window passes it, then the reference BSN wraps its tags
    group_begin("R2 stale entries");
    configure(4, 1'b1, MAP_RESET);
    q0     = random_bsn();
    next_q = q0;
    lanes_default(q0 - 64'd4);
    for (int l = 0; l < LANES; l++)
      lag[l] = FIRST_LAG;
    burst(6, 32);
    lane_on[5]      = 1'b0;
    for (int l = 6; l < 8; l++) begin
      lane_kind[l]    = KIND_HALF;
      lane_stop_on[l] = 1'b1;
      lane_stop[l]    = lane_next[l];
    end
    half_bsn = lane_next[7];
    burst(8, 32);

    // The window has passed the open blocks of lanes 6 and 7, which were
    // aborted then. The rest of the block on lane 7 is ignored.
    expect_counter(6, int'(CNT_DROPPED), 2, "open block aborted by the window clear");
    void'(place_words(7, half_bsn, posedge_count + 4, 22, 21, 1'b0));
    wait_cycles(40);
    expect_counter(7, int'(CNT_DROPPED), 2, "words after an aborted block");
    lane_on[7] = 1'b0;

    jumped = next_q + (64'd1 << TAG_WIDTH) - 64'd8;
    $display("BENCH reference BSN jumps from %h to %h", next_q, jumped);
    next_q = jumped;
    for (int l = 0; l < LANES; l++)
      lane_next[l] = jumped - 64'd4;
    lane_on[6] = 1'b0;
    burst(10, 32);
    expect_blocks(jumped - 64'd4, 10, 16'h00E0, 16'h0000, MAP_RESET, "stale entries");
    expect_blocks(jumped, 6, 16'h00E0, 16'hFF1F, MAP_RESET, "after the jump");

    // the stopped lanes come back, one of them with a block still open
    for (int l = 5; l < 8; l++) begin
      lane_on[l]      = 1'b1;
      lane_stop_on[l] = 1'b0;
      lane_kind[l]    = KIND_NORMAL;
      lane_next[l]    = next_q - 64'd4;
    end
    burst(8, 32);
    expect_blocks(next_q - 64'd7, 3, 16'h0000, 16'hFFFF, MAP_RESET, "recovered lanes");
    counter_read(5, int'(CNT_LOST), 1'b0, value);
    counter_read(6, int'(CNT_DROPPED), 1'b0, value);
    counter_read(6, int'(CNT_LOST), 1'b0, value);
    counter_read(0, int'(CNT_LOST), 1'b0, value);

    // A jump of 2^TAG_WIDTH + 3 brings five old entries back into the
    // window by their tags, so only the flush keeps their data out.
    for (int l = 8; l < LANES; l++)
      lag[l] = -60;
    burst(4, 32);
    jumped = next_q + (64'd1 << TAG_WIDTH) + 64'd2;
    $display("BENCH reference BSN jumps from %h to %h", next_q, jumped);
    next_q = jumped;
    for (int l = 0; l < LANES; l++)
      lane_next[l] = jumped - 64'd4;
    burst(8, 32);
    expect_blocks(jumped - 64'd4, 1, 16'hFFFF, 16'h0000, MAP_RESET, "read start with a flush");
    expect_blocks(jumped, 4, 16'h0000, 16'h00FF, MAP_RESET, "after the flush");
    expect_blocks(jumped + 64'd2, 2, 16'h0000, 16'hFFFF, MAP_RESET, "leading lanes after the flush");
    counter_read(9, int'(CNT_DROPPED), 1'b0, value);
    counter_read(2, int'(CNT_LOST), 1'b0, value);
    group_end();

    // Steps of the read BSN below 8 keep the entries that stay in the window.
    group_begin("flush threshold");
    configure(6, 1'b1, MAP_RESET);
    for (int l = 0; l < LANES; l++) begin
      lag[l]       = 1;
      lane_next[l] = next_q - 64'd6;
    end
    burst(8, 32);

    // lanes 0 to 7 fill the last entry of the window, then the read steps by 7
    last_read = next_q - 64'd7;
    for (int l = 0; l < 8; l++) begin
      void'(place_words(l, next_q - 64'd1, posedge_count + 4, 32, 31, 1'b1));
      void'(place_words(l, next_q, posedge_count + 36, 32, 31, 1'b1));
      lane_next[l] = next_q + 64'd1;
    end
    wait_cycles(80);
    next_q += 64'd6;
    burst(8, 32);
    expect_blocks(last_read + 64'd7, 1, 16'hFF00, 16'h00FF, MAP_RESET, "step of 7");
    last_read = next_q - 64'd7;
    expect_blocks(last_read, 1, 16'h0000, 16'hFFFF, MAP_RESET, "before a step of -7");

    // a step of -7 keeps the entry of the last read, read again 7 blocks later
    next_q -= 64'd8;
    burst(8, 32);
    expect_blocks(last_read, 1, 16'h0000, 16'hFFFF, MAP_RESET, "after a step of -7");

    // a step of -8 flushes
    next_q -= 64'd9;
    for (int l = 0; l < LANES; l++)
      lane_next[l] = next_q - 64'd6;
    burst(8, 32);
    expect_blocks(next_q - 64'd14, 1, 16'hFFFF, 16'h0000, MAP_RESET, "step of -8");
    counter_read(0, int'(CNT_LOST), 1'b0, value);
    counter_read(12, int'(CNT_DROPPED), 1'b0, value);
    group_end();

    // depth 4 to 6 with a lane two blocks early
    main_reset(16);
    group_begin("R4 depth 4 to 6");
    map = random_map(1'b0);
    configure(4, 1'b1, map);
    next_q = random_bsn();
    lanes_default(next_q - 64'd4);
    for (int l = 0; l < 9; l++)
      lag[l] = int'($urandom_range(1, 30));
    lag[9]  = -64;
    lag[10] = early_lag(32, 4);
    lag[11] = early_lag(32, 6) - 1;
    lag[12] = early_lag(32, 6);
    for (int l = 13; l < LANES; l++)
      lag[l] = int'($urandom_range(1, 60));
    burst(10, 32);
    expect_blocks(burst_q0 + 64'd3, 3, 16'h0000, 16'hFFFF, map, "depth 4");
    configure(6, 1'b1, map);
    burst(10, 32);
    expect_blocks(burst_q0 + 64'd2, 2, 16'h0E00, 16'hF1FF, map, "depth 6");
    configure(4, 1'b1, map);
    burst(9, 32);
    expect_blocks(burst_q0 + 64'd3, 2, 16'h0000, 16'hFFFF, map, "back to depth 4");
    counter_read(9, int'(CNT_DROPPED), 1'b0, value);
    counter_read(9, int'(CNT_LOST), 1'b0, value);
    counter_read(10, int'(CNT_DROPPED), 1'b0, value);
    counter_read(11, int'(CNT_LOST), 1'b0, value);
    group_end();

    // Lanes 1 and 13 lead by almost three blocks and stop with valid
    // entries up to the BSN after the last reference block. A jump of
    // exactly 2^TAG_WIDTH brings every such entry back into the window by
    // its tag, so only the flush keeps their stale data out.
    main_reset(16);
    group_begin("R2 jump of 2^TAG_WIDTH");
    map = random_map(1'b0);
    configure(4, 1'b1, map);
    next_q = random_bsn();
    lanes_default(next_q - 64'd4);
    for (int l = 0; l < LANES; l++)
      lag[l] = int'($urandom_range(FIRST_LAG, 30));
    lag[1]  = -90;
    lag[6]  = 1;
    lag[13] = -90;
    burst(8, 32);
    q0 = next_q;
    lane_on[1]  = 1'b0;
    lane_on[6]  = 1'b0;
    lane_on[13] = 1'b0;
    jumped = q0 + (64'd1 << TAG_WIDTH);
    $display("BENCH reference BSN jumps from %h to %h", q0, jumped);
    next_q = jumped;
    for (int l = 0; l < LANES; l++)
      lane_next[l] = jumped;
    burst(10, 32);
    expect_blocks(jumped - 64'd4, 4, 16'hFFFF, 16'h0000, map,
                  "tags of the last blocks before the jump");
    expect_blocks(jumped, 6, 16'h2042, 16'hDFBD, map, "stopped lanes after the jump");
    counter_read(1, int'(CNT_LOST), 1'b0, value);
    counter_read(13, int'(CNT_FILLER), 1'b0, value);
    counter_read(6, int'(CNT_LOST), 1'b0, value);
    counter_read(0, int'(CNT_LOST), 1'b0, value);
    group_end();

    // Lanes 2 and 10 start a block 12 edges before the first reference
    // start word after a jump of 2^TAG_WIDTH + 3, so the flush meets the
    // block open. Its BSN is in the window before the jump and, by its tag,
    // after it. The block is aborted and read as filler.
    group_begin("flush with a block open");
    for (int l = 0; l < LANES; l++) begin
      lag[l]       = int'($urandom_range(FIRST_LAG, 30));
      lane_on[l]   = 1'b1;
      lane_next[l] = next_q - 64'd4;
    end
    burst(4, 32);
    half_bsn = next_q + 64'd2;
    counter_read(2, int'(CNT_DROPPED), 1'b1, value);
    counter_read(10, int'(CNT_DROPPED), 1'b1, value);
    lane_on[2]  = 1'b0;
    lane_on[10] = 1'b0;
    jumped = next_q + (64'd1 << TAG_WIDTH) + 64'd3;
    $display("BENCH reference BSN jumps from %h to %h", next_q, jumped);
    next_q = jumped;
    for (int l = 0; l < LANES; l++)
      lane_next[l] = jumped;
    begin
      longint done;
      burst_place(8, 32, done);
      void'(place_words(2, half_bsn, burst_t0 - 12, 32, 31, 1'b1));
      void'(place_words(10, half_bsn, burst_t0 - 12, 32, 31, 1'b1));
      wait_edge(done);
    end
    expect_counter(2, int'(CNT_DROPPED), 1, "block open at the flush");
    expect_counter(10, int'(CNT_DROPPED), 1, "block open at the flush");
    expect_blocks(jumped - 64'd1, 1, 16'hFFFF, 16'h0000, map, "block open at the flush, by its tag");
    expect_blocks(jumped, 4, 16'h0404, 16'hFBFB, map, "after the flush");
    counter_read(2, int'(CNT_LOST), 1'b0, value);
    group_end();
  endtask

  // ==========================================================================
  // Late, lost, early and malformed blocks
  // ==========================================================================

  // One block on every lane after each reference start word of the last
  // burst. The loop bound comes from the burst at run time, so the simulator
  // does not unroll it into a very long build.
  function automatic void place_far_blocks();
    for (int i = 0; i < LANES * int'(next_q - burst_q0); i++) begin
      int          k;
      int          l;
      logic [63:0] read_bsn;
      logic [63:0] spread;
      logic [63:0] far;
      k        = i / LANES;
      l        = i % LANES;
      read_bsn = burst_q0 + 64'(k) - 64'(cur_depth);
      spread   = 64'(8 * l);
      case (k % 4)
        0:       far = read_bsn + 64'd40 + spread;
        1:       far = read_bsn - 64'd30 - spread;
        2:       far = read_bsn + 64'd39 + spread;
        default: far = read_bsn - 64'd25 - spread;
      endcase
      void'(place_words(l, far, burst_t0 + 64 * k + 3 + l % 4, 32, 31, 1'b1));
    end
  endfunction

  task automatic test_blocks();
    logic [31:0] value;
    logic [63:0] map;
    int          shapes [4];
    shapes = '{REF_NORMAL, REF_GAPPED, REF_EXTRA, REF_SHORT};
    start_up(1'b0);
    map = random_map(1'b0);
    configure(3, 1'b1, map);
    next_q = random_bsn();
    lanes_default(next_q - 64'd3);

    // With blocks 64 edges apart, depth 3 is on time up to a lag of 162
    // and accepts a start up to 254 edges early.
    lag[0]  = 5;
    lag[1]  = 7;    lane_kind[1]  = KIND_SHORT;         kind_every[1]  = 2;
    lag[2]  = 9;    lane_kind[2]  = KIND_LONG;          kind_every[2]  = 2;
    lag[3]  = 11;   lane_kind[3]  = KIND_NOEOP;         kind_every[3]  = 2;
    lag[4]  = 13;   lane_kind[4]  = KIND_SOPEOP;        kind_every[4]  = 2;
    lag[5]  = 15;   lane_kind[5]  = KIND_RESTART_SAME;  kind_every[5]  = 2;
    lag[6]  = 17;   lane_kind[6]  = KIND_RESTART_OTHER; kind_every[6]  = 2;
    lag[7]  = 19;   lane_kind[7]  = KIND_GAPPED;
    lag[8]  = 21;   lane_kind[8]  = KIND_TRAILING;
    lag[9]  = on_time_lag(64, 3) + 1;
    lag[10] = on_time_lag(64, 3);
    lag[11] = early_lag(64, 3);
    lag[12] = early_lag(64, 3) - 1;
    lag[13] = 23;   lane_kind[13] = KIND_NONE;          kind_every[13] = 2;
    lag[14] = 25;   lane_kind[14] = KIND_DUP_SHORT;     kind_every[14] = 3;
    lag[15] = 1;    kind_random[15] = 1'b1;

    for (int phase = 0; phase < 4; phase++) begin
      group_begin($sformatf("blocks reference shape %0d", shapes[phase]));
      ref_kind = shapes[phase];
      burst(8, 64);
      // the earliest lane has its first block accepted at the eighth read
      for (int k = (phase == 0) ? 7 : 4; k < 8; k++) begin
        logic [63:0] bsn;
        bsn = burst_q0 - 64'd3 + 64'(k);
        if (bsn[0])
          expect_blocks(bsn, 1, 16'h1200, 16'h6DFF, map, "odd block",
                        (shapes[phase] == REF_SHORT) ? 20 : 32);
        else
          expect_blocks(bsn, 1, 16'h321E, 16'h4DE1, map, "even block",
                        (shapes[phase] == REF_SHORT) ? 20 : 32);
      end
      group_end();
    end

    group_begin("blocks every shape on every lane");
    ref_kind = REF_NORMAL;
    for (int l = 0; l < LANES; l++) begin
      lag[l]         = int'($urandom_range(1, 100));
      kind_cycle[l]  = 1'b1;
      kind_random[l] = 1'b0;
    end
    burst(120, 64);
    group_end();

    // Each counter is read again right after its clear, before any other
    // clear, so a clear that misses its counter or reaches another shows.
    group_begin("blocks every counter cleared");
    for (int l = 0; l < LANES; l++) begin
      for (int id = 0; id < 3; id++) begin
        counter_read(l, id, 1'b1, value);
        expect_counter(l, id, 0, "right after its clear");
      end
    end
    group_end();

    // Whole blocks far outside the window start 3 to 6 edges after each
    // reference start word, so they are judged on the held window, and end
    // well before the next read start. A start 2 edges after it is judged
    // at the window's move, on the read BSN. The read BSNs end in 4 to 7, so the
    // entries of blocks 0 and 1 lie at or above the base's low bits and
    // those of blocks 2 and 3 below them.
    group_begin("blocks far outside the window");
    begin
      longint done;
      for (int l = 0; l < LANES; l++)
        lane_on[l] = 1'b0;
      next_q = {next_q[63:3] + 61'd2, 3'd4} + 64'(cur_depth);
      burst_place(4, 64, done);
      place_far_blocks();
      wait_edge(done);
      for (int l = 0; l < LANES; l++) begin
        counter_read(l, int'(CNT_DROPPED), 1'b1, value);
        directed(value == 4, $sformatf("lane %0d dropped %0d of 4 blocks far outside the window",
                                       l, value));
      end
    end
    group_end();

    group_begin("blocks counters");
    for (int l = 1; l < 7; l++)
      counter_read(l, int'(CNT_DROPPED), 1'b1, value);
    counter_read(9, int'(CNT_LOST), 1'b0, value);
    counter_read(9, int'(CNT_DROPPED), 1'b0, value);
    counter_read(12, int'(CNT_DROPPED), 1'b0, value);
    counter_read(13, int'(CNT_LOST), 1'b0, value);
    counter_read(14, int'(CNT_DROPPED), 1'b0, value);
    counter_read(15, int'(CNT_DROPPED), 1'b0, value);
    counter_read(15, int'(CNT_FILLER), 1'b0, value);
    group_end();
  endtask

  // ==========================================================================
  // Crossbar maps
  // ==========================================================================

  task automatic test_crossbar();
    logic [63:0] maps [9];
    logic [63:0] old_map;
    logic [63:0] new_map;
    logic [31:0] value;
    longint      t1;
    longint      done;
    maps[0] = MAP_RESET;
    maps[1] = MAP_SHIFT8;
    maps[2] = MAP_REVERSE;
    maps[3] = 64'h3333_3333_3333_3333;
    maps[4] = 64'hFFFF_FFFF_0000_0000;
    maps[5] = random_map(1'b0);
    maps[6] = random_map(1'b1);
    maps[7] = random_map(1'b1);
    maps[8] = spread_map();
    start_up(1'b0);
    configure(2, 1'b1, MAP_RESET);

    // read BSNs wrap below zero
    next_q = 64'd1;
    lanes_default(next_q - 64'd2);
    for (int l = 0; l < LANES; l++)
      lag[l] = 1;
    burst(3, 32);

    for (int m = 0; m < 9; m++) begin
      int depth;
      depth = 1 + (m % 6);
      group_begin($sformatf("crossbar map %0d depth %0d", m, depth));
      configure(depth, 1'b1, maps[m]);
      expect_register(REG_MAP_LO, maps[m][31:0], "MAP_LO");
      expect_register(REG_MAP_HI, maps[m][63:32], "MAP_HI");
      burst(4, 32);
      expect_blocks(burst_q0 - 64'(depth) + 64'd3, 1, 16'h0000, 16'hFFFF, maps[m], "map");
      group_end();
    end

    // Every rotation routes each output from each input once, so every
    // select bit of the crossbar map is loaded both set and clear.
    group_begin("crossbar rotations");
    for (int step = 1; step < LANES; step++) begin
      logic [63:0] rotation;
      for (int j = 0; j < LANES; j++)
        rotation[4*j +: 4] = 4'((j + step) % LANES);
      configure(2, 1'b1, rotation);
      burst(3, 32);
      expect_blocks(burst_q0, 1, 16'h0000, 16'hFFFF, rotation, "rotation");
    end
    group_end();

    group_begin("crossbar disabled");
    configure(4, 1'b0, MAP_REVERSE);
    valid_seen = 0;
    burst(3, 32);
    directed(valid_seen == 0, $sformatf("%0d words while disabled", valid_seen));
    configure(3, 1'b1, spread_map());
    burst(4, 32);
    directed(valid_seen == 4 * 32, $sformatf("%0d words after enabling", valid_seen));
    group_end();

    // The last word of a block and the start word of the next, with a new
    // map and depth applied between them, meet the crossbar in adjacent cycles.
    group_begin("crossbar map at a start word");
    old_map = cur_map;
    new_map = MAP_SHIFT8;
    burst_place(2, 32, done);
    ref_plan.delete(ref_last_planned);
    ref_last_planned -= 1;
    wait_edge(done);
    configure(2, 1'b1, new_map);
    t1 = posedge_count + 40;
    place_ref(t1, 1'b0, next_q - 64'd1);
    burst_delay = 1;
    burst_place(4, 32, done);
    burst_delay = 0;
    wait_edge(done);
    directed(burst_t0 == t1 + 1, "bench: start word not adjacent to the last word");
    expect_blocks(next_q - 64'd8, 1, 16'h0000, 16'hFFFF, old_map, "old map up to the last word");
    expect_blocks(next_q - 64'd6, 1, 16'h0000, 16'hFFFF, new_map, "new map from the start word");
    counter_read(0, int'(CNT_LOST), 1'b0, value);
    group_end();

    apply_in_traffic();
  endtask

  // An apply while the reference runs, 16 times. A is the ring_clk edge that
  // samples the low half of the APPLY frame and e the first clk edge after
  // ring_clk edge A+1. The new map acts from the first reference start word
  // sampled at edge e+2 or later (interface specification, section 4.3).
  // Each apply puts a start word at e+2+offset, so offsets -1 and 0 tell the
  // last old start word from the first new one.
  task automatic apply_in_traffic();
    int offsets [16];
    offsets = '{-1, 0, 1, -2, 0, -1, 2, -3, 5, -9, 13, -17, 21, -25, 29, -31};
    group_begin("apply in traffic");
    configure(3, 1'b1, random_map(1'b0));
    next_q = random_bsn();
    lanes_default(next_q - 64'd3);
    for (int l = 0; l < LANES; l++)
      lag[l] = int'($urandom_range(1, 30));
    burst(3, 32);

    for (int i = 0; i < 16; i++) begin
      logic [63:0] map_old;
      logic [63:0] map_new;
      logic [31:0] status;
      longint      done;
      longint      first_new;
      longint      target;
      longint      clear_edge;
      real         push_ns;
      int          shift;
      int          blocks_before;
      map_old = cur_map;
      for (int j = 0; j < LANES; j++)
        map_new[4*j +: 4] = map_old[4*j +: 4] + 4'(1 + i % 15);
      ring_write(REG_MAP_LO, map_new[31:0]);
      ring_write(REG_MAP_HI, map_new[63:32]);

      // A frame pushed at a ring tick has its low half sampled 35 ns later
      // (edge A). Ticks that put edge A+1 within 100 ps of the next clk edge
      // are skipped, since the request synchronizer may take either edge
      // there. The plan is made at a falling clk edge, where posedge_count
      // is settled.
      @(ring_tick);
      push_ns = $realtime;
      @(tick);
      forever begin
        real edge_a1_ns;
        push_ns   += 10.0;
        edge_a1_ns = push_ns + 45.0;
        first_new  = clk_edge_at(edge_a1_ns + 0.001) + 2;
        target     = first_new + longint'(offsets[i]);
        shift      = int'(target - posedge_count - 40);
        if (clk_edge_ns(first_new - 2) - edge_a1_ns >= 0.1 && shift >= 64)
          break;
      end

      // reference start words 32 edges apart, one of them at the target
      burst_delay   = shift % 32;
      blocks_before = shift / 32;
      if (blocks_before > 5)
        fail("bench: apply target too far into the burst");
      compare_on = 1'b0;
      records_clear();
      burst_place(8, 32, done);
      burst_delay = 0;
      directed(burst_t0 + 32 * blocks_before == target,
               "bench: no reference start word at the apply target");

      while ($realtime + 0.001 < push_ns)
        @(ring_tick);
      if (ring_queue.size() != 0)
        fail("bench: ring busy at the APPLY write");
      void'(ring_frame_push(header(1'b1, RING_NODE, REG_APPLY), 32'h1));
      do
        ring_read(REG_STATUS, status);
      while (status[0]);
      clear_edge = clk_edge_at($realtime - 15.0);
      wait_edge(done);
      commit_applied();
      compare_on = 1'b1;

      // The reference model switches only at the next pause, so the outputs
      // are checked here by their BSNs and data signatures.
      for (int k = 0; k < 8; k++) begin
        logic [63:0] bsn;
        logic [15:0] known;
        bit          is_old;
        bit          is_new;
        bit          want_new;
        bsn = burst_q0 + 64'(k) - 64'd3;
        if (!rec_words.exists(bsn) || rec_words[bsn] != 32 || !u_ref.start_edge.exists(bsn)) begin
          directed(1'b0, $sformatf("apply in traffic: block %h not read whole", bsn));
          continue;
        end
        known  = rec_known[bsn];
        is_old = 1'b1;
        is_new = 1'b1;
        for (int j = 0; j < LANES; j++) begin
          if (known[j] && rec_map[bsn][4*j +: 4] != map_old[4*j +: 4])
            is_old = 1'b0;
          if (known[j] && rec_map[bsn][4*j +: 4] != map_new[4*j +: 4])
            is_new = 1'b0;
        end
        want_new = (u_ref.start_edge[bsn] >= first_new);
        directed(!rec_mixed[bsn] && known != '0 && (want_new ? is_new : is_old),
                 $sformatf("apply %0d: block %h, start word at edge %0d, %s map expected from edge %0d",
                           i, bsn, u_ref.start_edge[bsn], want_new ? "new" : "old", first_new));
        if (!want_new)
          directed(u_ref.start_edge[bsn] < clear_edge,
                   $sformatf("apply %0d: old map at edge %0d, busy seen clear at %0d", i,
                             u_ref.start_edge[bsn], clear_edge));
      end
    end
    burst(3, 32);
    expect_blocks(burst_q0 - 64'd2, 2, 16'h0000, 16'hFFFF, cur_map, "after applies in traffic");
    group_end();
  endtask

  // ==========================================================================
  // Ring frames and registers
  // ==========================================================================

  task automatic test_ring();
    logic [31:0] value;
    logic [15:0] head_seen;
    logic [31:0] value_seen;
    logic [7:0]  undefined [11];
    logic [5:0]  nodes [7];
    longint      first;
    undefined = '{8'h08, 8'h09, 8'h0F, 8'h10, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hAA, 8'hFE, 8'hFF};
    nodes     = '{6'h00, 6'h02, 6'h03, 6'h10, 6'h21, 6'h3E, 6'h3F};
    start_up(1'b0);

    group_begin("ring reset values");
    expect_register(REG_CONTROL, 32'h0000_0004, "CONTROL");
    expect_register(REG_MAP_LO, 32'h7654_3210, "MAP_LO");
    expect_register(REG_MAP_HI, 32'hFEDC_BA98, "MAP_HI");
    expect_register(REG_APPLY, 32'h0, "APPLY");
    expect_register(REG_CNT_CMD, 32'h0, "COUNTER_CMD");
    expect_register(REG_CNT_DATA, 32'h0, "COUNTER_DATA");
    expect_register(REG_STATUS, 32'h8, "STATUS");
    expect_register(REG_ID, RING_ID, "ID");
    group_end();

    group_begin("ring registers");
    for (int d = 0; d < 8; d++) begin
      value = {$urandom};
      value[2:0] = 3'(d);
      ring_write(REG_CONTROL, value);
      expect_register(REG_CONTROL, {23'd0, value[8], 5'd0, clamp_depth(3'(d))}, "CONTROL");
    end
    for (int i = 0; i < 3; i++) begin
      value = {$urandom};
      ring_write(REG_MAP_LO, value);
      expect_register(REG_MAP_LO, value, "MAP_LO");
      value = {$urandom};
      ring_write(REG_MAP_HI, value);
      expect_register(REG_MAP_HI, value, "MAP_HI");
    end
    ring_write(REG_CNT_DATA, {$urandom});
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_write(REG_ID, {$urandom});
    ring_write(REG_APPLY, 32'hFFFF_FFFE);
    expect_register(REG_CNT_DATA, 32'h0, "COUNTER_DATA after a write");
    expect_register(REG_STATUS, 32'h8, "STATUS after writes");
    expect_register(REG_ID, RING_ID, "ID after a write");
    for (int i = 0; i < 11; i++) begin
      ring_write(undefined[i], {$urandom});
      expect_register(undefined[i], 32'h0, $sformatf("undefined register %h", undefined[i]));
    end
    group_end();

    group_begin("ring frames");
    for (int i = 0; i < 7; i++) begin
      logic [15:0] head;
      head = {1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), nodes[i], 8'($urandom)};
      value = {$urandom};
      ring_frame(head, value, head_seen, value_seen);
      directed(head_seen == head && value_seen == value,
               $sformatf("frame %h for another node left as %h %h", head, head_seen, value_seen));
    end
    ring_frame(HEADER_ACK | header(1'b0, RING_NODE, REG_ID), 32'h0, head_seen, value_seen);
    directed(head_seen[14] && value_seen == RING_ID, "read with the ack bit already set");

    // back-to-back frames
    value = {$urandom};
    first = ring_frame_push(header(1'b1, RING_NODE, REG_MAP_LO), value);
    void'(ring_frame_push(header(1'b0, RING_NODE, REG_MAP_LO), 32'h0));
    void'(ring_frame_push(header(1'b0, 6'h05, REG_MAP_LO), 32'h1234_5678));
    void'(ring_frame_push(header(1'b0, RING_NODE, REG_ID), 32'h0));
    ring_wait_seen(first + 12);
    directed({ring_result[first+4], ring_result[first+5]} == value, "read right after a write");
    directed({ring_result[first+7], ring_result[first+8]} == 32'h1234_5678, "frame for node 5");
    directed({ring_result[first+10], ring_result[first+11]} == RING_ID, "ID after three frames");

    // a frame cut before its low half writes nothing
    ring_write(REG_CONTROL, 32'h0000_0103);
    first = ring_pushed;
    ring_push(1'b1, 1'b1, header(1'b1, RING_NODE, REG_CONTROL));
    ring_push(1'b1, 1'b1, 16'h0000);
    ring_push(1'b1, 1'b0, 16'h0005);
    ring_push_idle();
    ring_wait_seen(first + 4);
    expect_register(REG_CONTROL, 32'h0000_0103, "CONTROL after a cut write");

    // a cut read after a whole write, then a whole frame
    value = {$urandom};
    first = ring_frame_push(header(1'b1, RING_NODE, REG_MAP_HI), value);
    ring_push(1'b1, 1'b1, header(1'b0, RING_NODE, REG_CONTROL));
    ring_push_idle();
    ring_wait_seen(first + 5);
    directed(ring_result[first+3] == (HEADER_ACK | header(1'b0, RING_NODE, REG_CONTROL)),
             "header of a cut read");
    expect_register(REG_MAP_HI, value, "MAP_HI after a cut read");
    group_end();

    // every counter, with and without clear
    group_begin("ring counters");
    configure(2, 1'b1, random_map(1'b0));
    next_q = random_bsn();
    lanes_default(next_q - 64'd2);
    for (int l = 0; l < LANES; l++)
      lag[l] = int'($urandom_range(1, 30));
    lag[3] = on_time_lag(32, 2) + 1;
    lane_kind[7]  = KIND_SHORT;
    kind_every[7] = 2;
    lane_kind[11]  = KIND_NONE;
    kind_every[11] = 2;
    burst(6, 32);
    for (int i = 0; i < 2; i++) begin
      int lane;
      lane = (i == 0) ? 3 : 7;
      for (int id = 0; id < 4; id++) begin
        logic [31:0] first_value;
        counter_read(lane, id, 1'b0, first_value);
        expect_register(REG_CNT_CMD, counter_command(lane, id, 1'b0), "COUNTER_CMD");
        counter_read(lane, id, 1'b0, value);
        directed(value == first_value, "second read without clear");
        counter_read(lane, id, 1'b1, value);
        directed(value == first_value, "read with clear");
        expect_register(REG_CNT_CMD, counter_command(lane, id, 1'b1), "COUNTER_CMD with clear");
        counter_read(lane, id, 1'b0, value);
        directed(value == 0, $sformatf("lane %0d counter %0d after clear reads %0d", lane, id, value));
      end
    end
    expect_counter(3, int'(CNT_LOST), 0, "lost after clear");
    counter_read(11, int'(CNT_LOST), 1'b0, value);
    directed(value >= 2, "lane with lost blocks");
    counter_read(0, int'(CNT_DROPPED), 1'b0, value);
    counter_read(15, int'(CNT_FILLER), 1'b0, value);
    group_end();

    // Clears while the late lane gives a filler word on every cycle, then
    // the total once traffic stops, so an increment lost to a clear shows.
    group_begin("ring counter clear in traffic");
    begin
      longint done;
      longint sum;
      sum = 0;
      burst_place(12, 32, done);
      wait_edge(burst_t0 + 40);
      for (int i = 0; i < 4; i++) begin
        counter_read(3, int'(CNT_FILLER), 1'b1, value);
        sum += value;
      end
      wait_edge(done);
      counter_read(3, int'(CNT_FILLER), 1'b1, value);
      sum += value;
      directed(sum == 12 * 32, $sformatf("filler words counted across clears: %0d", sum));
    end
    group_end();
  endtask

  // ==========================================================================
  // Applies that meet other ring writes
  // ==========================================================================

  function automatic void commit_applied();
    u_ref.commit_config(snap_depth, snap_enable, snap_map);
    cur_depth        = snap_depth;
    cur_enable       = snap_enable;
    cur_map          = snap_map;
    config_uncertain = 1'b0;
  endfunction

  function automatic void records_clear();
    rec_any.delete();
    rec_all.delete();
    rec_words.delete();
    rec_map.delete();
    rec_known.delete();
    rec_mixed.delete();
  endfunction

  function automatic void ring_results_clear(longint first, longint last);
    for (longint i = first; i < last; i++) begin
      ring_result.delete(i);
      ring_result_frame.delete(i);
    end
  endfunction

  // time of a clk edge, as counted by posedge_count
  function automatic real clk_edge_ns(longint edge_number);
    return real'(clk_low_ps + (edge_number - 1) * (clk_low_ps + clk_high_ps)) / 1000.0;
  endfunction

  // first clk edge, as counted by posedge_count, at or after a time
  function automatic longint clk_edge_at(real time_ns);
    real steps;
    steps = (time_ns * 1000.0 - real'(clk_low_ps)) / real'(clk_low_ps + clk_high_ps);
    return longint'($ceil(steps)) + 1;
  endfunction

  // the blocks of the last burst were read at this depth, and no others
  task automatic expect_read_depth(int depth, int blocks, string what);
    for (int k = 0; k < blocks; k++) begin
      logic [63:0] bsn;
      bsn = burst_q0 + 64'(k) - 64'(depth);
      directed(rec_words.exists(bsn) && rec_words[bsn] == 32,
               $sformatf("%s: block %h not read at depth %0d", what, bsn, depth));
    end
    directed(rec_words.num() == blocks,
             $sformatf("%s: %0d blocks read, expected %0d", what, rec_words.num(), blocks));
  endtask

  task automatic apply_back_to_back();
    logic [31:0] status;
    logic [63:0] map;
    longint      first;
    group_begin("two applies back to back");
    map = random_map(1'b0);
    configure(5, 1'b1, map);
    next_q = random_bsn();
    lanes_default(next_q - 64'd5);
    for (int l = 0; l < LANES; l++)
      lag[l] = int'($urandom_range(FIRST_LAG, 30));
    burst(3, 32);

    // This design's apply handshake takes seven ring cycles, so an APPLY
    // written six cycles after another meets it busy. STATUS read right
    // after it shows busy only if that second APPLY was taken.
    first = ring_frame_push(header(1'b1, RING_NODE, REG_CONTROL), 32'h0000_0103);
    void'(ring_frame_push(header(1'b1, RING_NODE, REG_APPLY), 32'h1));
    void'(ring_frame_push(header(1'b1, RING_NODE, REG_CONTROL), 32'h0000_0104));
    void'(ring_frame_push(header(1'b1, RING_NODE, REG_APPLY), 32'h1));
    void'(ring_frame_push(header(1'b0, RING_NODE, REG_STATUS), 32'h0));
    ring_wait_seen(first + 15);
    status = {ring_result[first+13], ring_result[first+14]};
    ring_results_clear(first, first + 15);
    directed(!status[0], $sformatf("STATUS %h right after the second APPLY", status));
    wait_handshakes(1'b1, 1'b0);
    commit_applied();
    directed(cur_depth == 3'd3, $sformatf("two applies: depth %0d applied", cur_depth));
    expect_register(REG_CONTROL, 32'h0000_0104, "CONTROL after two applies");
    records_clear();
    burst(3, 32);
    expect_read_depth(3, 3, "two applies");

    // a third apply, seen busy, brings the depth written during the first
    first = ring_frame_push(header(1'b1, RING_NODE, REG_APPLY), 32'h1);
    void'(ring_frame_push(header(1'b0, RING_NODE, REG_STATUS), 32'h0));
    ring_wait_seen(first + 6);
    status = {ring_result[first+4], ring_result[first+5]};
    ring_results_clear(first, first + 6);
    directed(status[0], $sformatf("STATUS %h right after the third APPLY", status));
    wait_handshakes(1'b1, 1'b0);
    commit_applied();
    directed(cur_depth == 3'd4, $sformatf("third apply: depth %0d applied", cur_depth));
    records_clear();
    burst(3, 32);
    expect_read_depth(4, 3, "third apply");
    group_end();
  endtask

  // MAP_LO, MAP_HI or both written 0 to 3 ring cycles after an APPLY, so
  // in each phase of its handshake
  task automatic apply_map_write();
    group_begin("map written during an apply");
    configure(2, 1'b1, random_map(1'b0));
    for (int l = 0; l < LANES; l++)
      lane_next[l] = next_q - 64'd2;
    burst(2, 32);
    for (int i = 0; i < 12; i++) begin
      logic [63:0] map_new;
      logic [63:0] map_late;
      int          gap;
      int          which;
      gap      = i / 3;
      which    = i % 3;
      map_new  = random_map(1'b0);
      map_late = random_map(1'b1);
      ring_write(REG_MAP_LO, map_new[31:0]);
      ring_write(REG_MAP_HI, map_new[63:32]);
      void'(ring_frame_push(header(1'b1, RING_NODE, REG_APPLY), 32'h1));
      for (int k = 0; k < gap; k++)
        ring_push_idle();
      if (which != 1)
        void'(ring_frame_push(header(1'b1, RING_NODE, REG_MAP_LO), map_late[31:0]));
      if (which != 0)
        void'(ring_frame_push(header(1'b1, RING_NODE, REG_MAP_HI), map_late[63:32]));
      ring_wait_seen(ring_pushed);
      wait_handshakes(1'b1, 1'b0);
      commit_applied();
      directed(cur_map == map_new, $sformatf("map write %0d cycles after APPLY reached the apply",
                                             gap));
      burst(3, 32);
      expect_blocks(burst_q0 - 64'd1, 2, 16'h0000, 16'hFFFF, map_new, "map of the apply");

      // the late write waits for the next apply
      apply_now();
      directed(cur_map == {(which != 0) ? map_late[63:32] : map_new[63:32],
                           (which != 1) ? map_late[31:0] : map_new[31:0]},
               "map written during an apply, at the next apply");
      burst(3, 32);
      expect_blocks(burst_q0 - 64'd1, 2, 16'h0000, 16'hFFFF, cur_map, "map of the next apply");
    end
    group_end();
  endtask

  // An APPLY written while the main domain is in reset waits for it. MAP_LO
  // and MAP_HI are written three ring cycles apart, and the main logic leaves
  // reset from 8 clk edges before the MAP_LO write to 4 ring cycles after
  // it, every edge up to 12 after. It leaves reset two edges after the first
  // edge that samples rst_n high.
  task automatic apply_through_reset();
    logic [31:0] status;
    logic [63:0] map_late;
    int          depth;
    group_begin("apply held by a main reset");
    for (int step = 0; step < 30; step++) begin
      logic [63:0] map_held;
      longint      write_edge;
      longint      first_high;
      int          offset;
      offset   = (step <= 20) ? step - 8 : 12 + 4 * (step - 20);
      depth    = 2 + step % 5;
      map_held = random_map(1'b0);
      map_late = random_map(1'b1);
      ring_write(REG_CONTROL, 32'h0000_0100 | 32'(depth));
      ring_write(REG_MAP_LO, map_held[31:0]);
      ring_write(REG_MAP_HI, map_held[63:32]);
      main_hold = 1'b1;
      wait_cycles(4);
      ring_write(REG_APPLY, 32'h1);
      ring_read(REG_STATUS, status);
      directed(status[0], $sformatf("STATUS %h with the apply held by the main reset", status));

      // A frame pushed at a ring tick takes its low half 35 ns later.
      @(ring_tick);
      write_edge = clk_edge_at($realtime + 35.0);
      first_high = write_edge + 64'(offset) - 2;
      void'(main_reset_place(posedge_count + 1, int'(first_high - posedge_count - 1)));
      main_hold = 1'b0;
      void'(ring_frame_push(header(1'b1, RING_NODE, REG_MAP_LO), map_late[31:0]));
      void'(ring_frame_push(header(1'b1, RING_NODE, REG_MAP_HI), map_late[63:32]));
      ring_wait_seen(ring_pushed);
      wait_edge(first_high + 4);
      wait_handshakes(1'b1, 1'b0);
      commit_applied();
      directed(cur_map == map_held && cur_depth == 3'(depth),
               $sformatf("apply held by a main reset, map write %0d edges after it ends", -offset));

      // the window restarts at the first read, so blocks from q0 on are whole
      for (int l = 0; l < LANES; l++)
        lane_next[l] = next_q - 64'(depth);
      burst(depth + 2, 32);
      expect_blocks(burst_q0, 2, 16'h0000, 16'hFFFF, map_held, "apply held by a main reset");
    end
    apply_now();
    directed(cur_map == map_late, "map written during the held apply, at the next apply");
    burst(3, 32);
    expect_blocks(burst_q0 + 64'd2 - 64'(depth), 1, 16'h0000, 16'hFFFF, map_late,
                  "map written during the held apply");
    group_end();
  endtask

  // ==========================================================================
  // Handshakes, ring reset in them (R3, R5, R7)
  // ==========================================================================

  task automatic test_handshake();
    logic [31:0] value;
    logic [63:0] map_a;
    logic [63:0] map_b;
    logic [63:0] map_x;
    start_up(1'b0);

    // counter reads while a map is half written
    group_begin("R3 map half written");
    map_a = random_map(1'b0);
    map_b = random_map(1'b1);
    configure(5, 1'b1, map_a);
    next_q = random_bsn();
    lanes_default(next_q - 64'd5);
    for (int l = 0; l < LANES; l++)
      lag[l] = int'($urandom_range(1, 100));
    lag[2] = on_time_lag(32, 5) + 1;
    lane_kind[5] = KIND_SHORT;
    burst(4, 32);
    ring_write(REG_MAP_LO, map_b[31:0]);
    counter_read(2, int'(CNT_LOST), 1'b0, value);
    burst(3, 32);
    ring_write(REG_MAP_HI, map_b[63:32]);
    counter_read(5, int'(CNT_DROPPED), 1'b1, value);
    burst(2, 32);
    expect_blocks(burst_q0 - 64'd4, 1, 16'h0024, 16'hFFDB, map_a, "old map kept");
    apply_now();
    directed(cur_map == map_b, "map after apply");
    burst(3, 32);
    expect_blocks(burst_q0 - 64'd3, 1, 16'h0024, 16'hFFDB, map_b, "new map");
    group_end();

    // a counter request and an apply in flight together, both orders
    group_begin("R3 apply in flight");
    ring_write(REG_CONTROL, 32'h0000_0103);
    ring_write(REG_APPLY, 32'h1);
    counter_request(2, int'(CNT_FILLER), 1'b0, 1'b0);
    counter_answer(value);
    wait_handshakes(1'b1, 1'b0);
    u_ref.commit_config(snap_depth, snap_enable, snap_map);
    cur_depth = snap_depth;
    burst(3, 32);
    counter_request(2, int'(CNT_LOST), 1'b1, 1'b0);
    ring_write(REG_CONTROL, 32'h0000_0104);
    ring_write(REG_APPLY, 32'h1);
    ring_write(REG_CONTROL, 32'h0000_0106);
    counter_answer(value);
    wait_handshakes(1'b1, 1'b0);
    u_ref.commit_config(snap_depth, snap_enable, snap_map);
    cur_depth = snap_depth;
    directed(snap_depth == 3'd4, "apply carries the values at the APPLY write");
    burst(3, 32);
    expect_register(REG_CONTROL, 32'h0000_0106, "CONTROL written during the apply");
    apply_now();
    burst(3, 32);
    group_end();

    // writes while busy, held by the main reset
    group_begin("busy handshakes");
    map_x = random_map(1'b0);
    counter_read(2, int'(CNT_LOST), 1'b0, value);
    main_hold = 1'b1;
    wait_cycles(20);
    counter_request(2, int'(CNT_LOST), 1'b0, 1'b1);
    ring_write(REG_CNT_CMD, counter_command(9, 1, 1'b1));
    expect_register(REG_CNT_CMD, counter_command(2, int'(CNT_LOST), 1'b0), "COUNTER_CMD while busy");
    ring_read(REG_STATUS, value);
    directed(value[1] && !value[2], $sformatf("STATUS %h while the main side is in reset", value));
    ring_write(REG_CONTROL, 32'h0000_0102);
    ring_write(REG_MAP_LO, map_x[31:0]);
    ring_write(REG_MAP_HI, map_x[63:32]);
    ring_write(REG_APPLY, 32'h1);
    ring_write(REG_CONTROL, 32'h0000_0106);
    ring_write(REG_APPLY, 32'h1);
    ring_read(REG_STATUS, value);
    directed(value[0] && value[1], $sformatf("STATUS %h with both requests held", value));
    main_hold = 1'b0;
    wait_cycles(4);
    counter_answer(value);
    directed(value == 0, $sformatf("counter answered after a main reset reads %0d", value));
    wait_handshakes(1'b1, 1'b0);
    directed(snap_depth == 3'd2 && snap_map == map_x, "apply held through the main reset");
    u_ref.commit_config(snap_depth, snap_enable, snap_map);
    cur_depth = snap_depth;
    cur_map   = snap_map;
    for (int l = 0; l < LANES; l++)
      lane_next[l] = next_q - 64'd2;
    burst(4, 32);
    apply_now();
    directed(cur_depth == 3'd6, "depth written during the held apply");
    burst(4, 32);
    counter_read(2, int'(CNT_LOST), 1'b0, value);
    group_end();

    // ring reset in each cycle of a counter request, then a first access
    group_begin("R5 ring reset in a counter request");
    for (int offset = -3; offset <= 9; offset++) begin
      longint first;
      int     id;
      bit     clear;
      id    = (offset + 3) % 3;
      clear = (offset % 2) != 0;
      counter_request(2, id, clear, 1'b0);
      first = ring_pushed - 3;
      if (offset < 0) begin
        ring_cut_last(-offset);
        ring_reset_push(8 + offset, 1'b0);
      end else begin
        for (int i = 0; i < offset; i++)
          ring_push_idle();
        ring_reset_push(8, 1'b0);
      end
      ring_wait_seen(ring_pushed);
      expect_register(REG_STATUS, 32'h8, "STATUS first access after the ring reset");
      expect_register(REG_CNT_DATA, 32'h0, "COUNTER_DATA after the ring reset");
      expect_register(REG_CNT_CMD, 32'h0, "COUNTER_CMD after the ring reset");
      wait_ring(6);
      expect_register(REG_STATUS, 32'h8, "STATUS some cycles after the ring reset");
      counter_read(2, id, 1'b0, value);
    end
    group_end();

    // ring reset in each cycle of an apply, then a depth write and an apply
    group_begin("R5 R7 ring reset in an apply");
    for (int offset = -3; offset <= 9; offset++) begin
      int          depth;
      logic [63:0] map;
      map = random_map(1'b0);
      configure(1 + ((offset + 3) % 6), 1'b1, map);
      ring_write(REG_CONTROL, 32'h0000_0100 | 32'(1 + ((offset + 4) % 6)));
      void'(ring_frame_push(header(1'b1, RING_NODE, REG_APPLY), 32'h1));
      if (offset < 0) begin
        ring_cut_last(-offset);
        ring_reset_push(8 + offset, 1'b0);
      end else begin
        for (int i = 0; i < offset; i++)
          ring_push_idle();
        ring_reset_push(8, 1'b0);
      end
      ring_wait_seen(ring_pushed);
      expect_register(REG_STATUS, 32'h8, "STATUS first access after the ring reset");
      expect_register(REG_CONTROL, 32'h4, "CONTROL after the ring reset");
      expect_register(REG_MAP_HI, MAP_RESET[63:32], "MAP_HI after the ring reset");
      depth = 1 + (offset + 3) % 6;
      ring_write(REG_CONTROL, 32'h0000_0100 | 32'(depth));
      expect_register(REG_STATUS, 32'h8, "STATUS before the apply");
      apply_now();
      directed(cur_map == MAP_RESET && cur_depth == 3'(depth), "apply after a ring reset");
      expect_register(REG_STATUS, 32'h0, "STATUS after the apply");
      if ((offset + 3) % 3 == 0) begin
        for (int l = 0; l < LANES; l++)
          lane_next[l] = next_q - 64'(depth);
        burst(3, 32);
        expect_blocks(burst_q0 - 64'(depth) + 64'd2, 1, 16'h0004, 16'h0000, MAP_RESET,
                      "identity map after a ring reset");
      end
    end
    group_end();

    apply_back_to_back();
    apply_map_write();
    apply_through_reset();
  endtask

  // ==========================================================================
  // Each reset alone, together, from a random state (R6)
  // ==========================================================================

  task automatic test_reset();
    logic [31:0] value;
    logic [63:0] map_a;
    longint      done;
    longint      first_high;
    logic [63:0] last_read;
    start_up(1'b1);

    // main reset alone in mid-traffic, start words right after it
    group_begin("main reset in traffic");
    map_a = random_map(1'b0);
    configure(5, 1'b1, map_a);
    next_q = random_bsn();
    lanes_default(next_q - 64'd5);
    for (int l = 0; l < LANES; l++)
      lag[l] = int'($urandom_range(FIRST_LAG, 60));
    for (int l = 12; l < LANES; l++)
      lane_on[l] = 1'b0;
    burst_place(12, 32, done);
    first_high = main_reset_place(burst_t0 + 32 * 6 + 7, 16);
    void'(place_words(12, next_q, first_high + 3, 32, 31, 1'b1));
    void'(place_words(13, next_q, first_high + 2, 32, 31, 1'b1));
    void'(place_words(14, next_q, first_high + 3, 1, 0, 1'b1));
    void'(place_words(15, next_q, first_high - 1, 1, 0, 1'b1));
    void'(place_words(15, next_q, first_high + 5, 32, 31, 1'b1));
    wait_edge(first_high - 12);
    expect_register(REG_CONTROL, 32'h0000_0105, "CONTROL during the main reset");
    expect_register(REG_MAP_LO, map_a[31:0], "MAP_LO during the main reset");
    wait_edge(done);
    expect_counter(12, int'(CNT_DROPPED), 1, "start word at edge 4");
    expect_counter(13, int'(CNT_DROPPED), 0, "start word at edge 3");
    expect_counter(14, int'(CNT_DROPPED), 1, "start and end word at edge 4");
    expect_counter(15, int'(CNT_DROPPED), 1, "start words in and after the reset");
    expect_counter(12, int'(CNT_LOST), 0, "no reads before an apply");

    // There is no window until the first read start, whatever BSN a start
    // word carries: BSNs near zero and in the window before the reset.
    last_read = burst_q0 + 64'd1;
    void'(place_words(12, 64'd0, posedge_count + 8, 32, 31, 1'b1));
    void'(place_words(13, 64'd5, posedge_count + 8, 32, 31, 1'b1));
    void'(place_words(14, last_read, posedge_count + 8, 32, 31, 1'b1));
    void'(place_words(15, last_read + 64'd3, posedge_count + 8, 32, 31, 1'b1));
    wait_cycles(50);
    expect_counter(12, int'(CNT_DROPPED), 2, "BSN 0 with no window");
    expect_counter(13, int'(CNT_DROPPED), 1, "BSN 5 with no window");
    expect_counter(14, int'(CNT_DROPPED), 2, "BSN of the last read before the reset");
    expect_counter(15, int'(CNT_DROPPED), 2, "BSN in the window before the reset");
    counter_read(0, int'(CNT_DROPPED), 1'b0, value);
    apply_now();
    for (int l = 0; l < LANES; l++) begin
      lane_on[l]   = 1'b1;
      lane_next[l] = next_q - 64'd5;
    end
    burst(8, 32);
    expect_blocks(burst_q0, 3, 16'h0000, 16'hFFFF, map_a, "after the main reset");
    group_end();

    // ring reset alone in mid-traffic, first frame right after it
    group_begin("ring reset in traffic");
    burst_place(10, 32, done);
    wait_edge(burst_t0 + 64);
    ring_reset(8, 1'b0);
    expect_register(REG_CONTROL, 32'h4, "CONTROL first access after the ring reset");
    expect_register(REG_MAP_LO, MAP_RESET[31:0], "MAP_LO after the ring reset");
    expect_register(REG_STATUS, 32'h8, "STATUS after the ring reset");
    counter_read(0, int'(CNT_LOST), 1'b0, value);
    wait_edge(done);
    expect_blocks(burst_q0 + 64'd2, 3, 16'h0000, 16'hFFFF, map_a, "map kept through the ring reset");
    configure(3, 1'b1, MAP_RESET);
    burst(4, 32);
    group_end();

    // minimum lengths from random inputs: main alone, ring alone, together
    group_begin("main reset minimum");
    junk_main = 1'b1;
    wait_cycles(30);
    main_reset(16);
    wait_cycles(20);
    junk_main = 1'b0;
    wait_cycles(20);
    counter_read(3, int'(CNT_DROPPED), 1'b0, value);
    counter_read(3, int'(CNT_LOST), 1'b0, value);
    expect_register(REG_CONTROL, 32'h0000_0103, "CONTROL kept through the main reset");
    configure(2, 1'b1, random_map(1'b1));
    for (int l = 0; l < LANES; l++)
      lane_next[l] = next_q - 64'd2;
    burst(4, 32);
    group_end();

    group_begin("ring reset minimum");
    for (int i = 0; i < 4; i++) begin
      logic [15:0] head_seen;
      logic [31:0] value_seen;
      ring_frame({1'b0, 1'b0, 6'($urandom_range(2, 63)), 8'($urandom)}, {$urandom}, head_seen,
                 value_seen);
      ring_read(8'($urandom_range(0, 7)), value);
    end
    ring_reset(8, 1'b1);
    expect_register(REG_STATUS, 32'h8, "STATUS after the ring reset");
    expect_register(REG_MAP_HI, MAP_RESET[63:32], "MAP_HI after the ring reset");
    expect_register(REG_CONTROL, 32'h4, "CONTROL after the ring reset");
    for (int l = 0; l < LANES; l++)
      lane_next[l] = next_q - 64'(cur_depth);
    burst(3, 32);
    group_end();

    group_begin("both resets minimum");
    junk_main = 1'b1;
    wait_ring(3);
    void'(main_reset_place(posedge_count + 3, 16));
    ring_reset(8, 1'b1);
    junk_main = 1'b0;
    wait_cycles(10);
    expect_register(REG_STATUS, 32'h8, "STATUS after both resets");
    expect_register(REG_CONTROL, 32'h4, "CONTROL after both resets");
    counter_read(5, int'(CNT_DROPPED), 1'b0, value);
    configure(4, 1'b1, random_map(1'b0));
    for (int l = 0; l < LANES; l++)
      lane_next[l] = next_q - 64'd4;
    burst(6, 32);
    expect_blocks(burst_q0, 2, 16'h0000, 16'hFFFF, cur_map, "after both resets");
    group_end();
  endtask

  // ==========================================================================
  // Main reset in each cycle of the handshakes
  // ==========================================================================

  task automatic test_reset_sweep();
    logic [31:0] value;
    int          answered_before;
    int          answered_after;
    int          first_kept;
    logic [31:0] status;
    int          applied;
    int          not_applied;
    start_up(1'b0);

    // The reset starts at every clk edge from before the request until well
    // after the main side has acknowledged it. Counts of 3, 5, 6 and 7 make
    // any mixture of the old count and zero visible.
    group_begin("main reset in a counter request");
    answered_before = 0;
    answered_after  = 0;
    first_kept      = -1;
    for (int offset = 0; offset < 140; offset++) begin
      int     events;
      int     lane;
      longint start;
      longint first_high;
      events = (offset % 4 == 0) ? 3 : 4 + offset % 4;
      lane   = offset % LANES;
      for (int i = 0; i < events; i++)
        void'(place_words(lane, random_bsn(), posedge_count + 3 + 2 * i, 1, 0, 1'b1));
      wait_cycles(24);
      @(ring_tick);
      start = posedge_count;
      counter_request(lane, int'(CNT_DROPPED), offset % 2 == 1, 1'b0);
      first_high = main_reset_place(start + 4 + offset, 16);
      counter_answer(value);
      directed(value == events || value == 0,
               $sformatf("reset %0d cycles in: counter reads %0d of %0d", offset, value, events));
      if (value == events) begin
        answered_before += 1;
        if (first_kept < 0)
          first_kept = offset;
      end else begin
        answered_after += 1;
      end

      // ready is set once, and the value stays after the reset
      wait_edge(first_high + 4);
      wait_ring(2);
      expect_register(REG_CNT_DATA, value, $sformatf("COUNTER_DATA after a reset %0d cycles in",
                                                     offset));
      ring_read(REG_STATUS, status);
      directed(status[2:1] == 2'b10, $sformatf("reset %0d cycles in: STATUS %h after the answer",
                                               offset, status));
    end
    $display("BENCH counter answers: %0d before the reset, %0d after it, first kept at %0d",
             answered_before, answered_after, first_kept);
    directed(first_kept >= 0 && 140 - first_kept > 4 * 12,
             $sformatf("sweep ends %0d cycles after the first answer kept", 140 - first_kept));
    group_end();

    group_begin("main reset in an apply");
    applied     = 0;
    not_applied = 0;
    for (int offset = 0; offset < 120; offset++) begin
      int          depth;
      longint      start;
      longint      first_high;
      logic [63:0] probe;
      depth = 1 + offset % 6;
      ring_write(REG_CONTROL, 32'h0000_0100 | 32'(depth));
      ring_write(REG_MAP_LO, {$urandom});
      @(ring_tick);
      start = posedge_count;
      first_high = main_reset_place(start + 4 + offset, 16);
      ring_write(REG_APPLY, 32'h1);
      wait_handshakes(1'b1, 1'b0);
      wait_edge(first_high + 4);

      // the apply took effect before or after the reset, never partly
      compare_on = 1'b0;
      valid_seen = 0;
      probe      = random_bsn();
      void'(place_ref_block(probe, posedge_count + 4, REF_NORMAL));
      wait_cycles(50);
      if (valid_seen == 0) begin
        not_applied += 1;
      end else begin
        applied += 1;
        directed(valid_seen == 32 && rec_words.exists(probe - 64'(depth))
                 && rec_words[probe - 64'(depth)] == 32 && rec_all[probe - 64'(depth)] == '1,
                 $sformatf("reset %0d cycles in: probe gave %0d words", offset, valid_seen));
      end
      directed(valid_seen == 0 || valid_seen == 32,
               $sformatf("reset %0d cycles in: probe gave %0d words", offset, valid_seen));
      main_reset(16);
      compare_on = 1'b1;
    end
    $display("BENCH applies: %0d kept, %0d lost to the main reset", applied, not_applied);
    configure(3, 1'b1, random_map(1'b0));
    next_q = random_bsn();
    lanes_default(next_q - 64'd3);
    burst(5, 32);
    expect_blocks(burst_q0 + 64'd1, 1, 16'h0000, 16'hFFFF, cur_map, "after the sweep");
    group_end();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    logic [31:0] value;
    start_up(1'($urandom_range(0, 1)));
    next_q = random_bsn();
    lanes_default(next_q);
    for (int phase = 0; phase < 5; phase++) begin
      int  written;
      int  depth;
      int  period;
      bit  odd_kinds;
      longint done;
      group_begin($sformatf("random phase %0d", phase));
      written = int'($urandom_range(0, 7));
      configure(written, 1'b1, random_map(1'($urandom_range(0, 1))));
      depth     = int'(cur_depth);
      odd_kinds = ($urandom_range(0, 1) == 1);
      period    = odd_kinds ? 64 : 32;
      ref_kind  = odd_kinds ? int'($urandom_range(0, 2)) : REF_NORMAL;
      if (phase == 0) begin
        for (int l = 0; l < LANES; l++)
          lane_next[l] = next_q - 64'(depth);
      end
      for (int l = 0; l < LANES; l++) begin
        int low;
        int high;
        low  = early_lag(period, depth);
        high = on_time_lag(period, depth);
        if ($urandom_range(0, 9) < 7)
          lag[l] = low + int'($urandom_range(0, high - low));
        else
          lag[l] = int'($urandom_range(0, 430)) - 230;
        kind_random[l] = odd_kinds && ($urandom_range(0, 3) == 0);
      end
      burst_place(6, period, done);
      for (int i = 0; i < 2; i++)
        counter_read(int'($urandom_range(0, 15)), int'($urandom_range(0, 3)),
                     1'($urandom_range(0, 1)), value);
      if (phase == 2) begin
        ring_reset(8, 1'b0);
        expect_register(REG_STATUS, 32'h8, "STATUS after the ring reset");
      end
      wait_edge(done);
      group_end();
    end
    group_begin("random counters");
    for (int l = 0; l < LANES; l += 3)
      counter_read(l, int'($urandom_range(0, 2)), 1'b0, value);
    group_end();
  endtask

  // ==========================================================================
  // Selection
  // ==========================================================================

  // about three times the run's own length, so a hang ends soon
  function automatic longint test_watchdog_ns(string name);
    case (name)
      "workload":    return 15000;
      "duplicate":   return 60000;
      "ontime":      return 40000;
      "stale":       return 20000;
      "blocks":      return 75000;
      "crossbar":    return 45000;
      "ring":        return 45000;
      "handshake":   return 150000;
      "reset":       return 35000;
      "reset_sweep": return 250000;
      "random":      return 25000;
      default:       return 1000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "duplicate":   test_duplicate();
      "ontime":      test_ontime();
      "stale":       test_stale();
      "blocks":      test_blocks();
      "crossbar":    test_crossbar();
      "ring":        test_ring();
      "handshake":   test_handshake();
      "reset":       test_reset();
      "reset_sweep": test_reset_sweep();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask
