// Self-checking testbench of paola_lwr
`timescale 1ns/1ps

module paola_tb;

  import paola_model_pkg::*;

  // Run selection

  string test_name;
  int    seed;
  real   core_period;
  real   run_core_period;
  real   ring_period;
  real   ring_offset;
  longint watchdog_ns;

  // Ports

  logic        core_clk;
  logic        core_rst_n;
  logic        scene_valid;
  logic [63:0] scene_data;
  logic        scene_last;
  logic        scene_ready;
  logic        trig_valid;
  logic [15:0] trig_time;
  logic [55:0] dac_data;
  logic [3:0]  dac_marker;
  logic        dac_shot_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [3:0]  ring_node_id;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  paola_lwr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scene_valid    (scene_valid),
    .scene_data     (scene_data),
    .scene_last     (scene_last),
    .scene_ready    (scene_ready),
    .trig_valid     (trig_valid),
    .trig_time      (trig_time),
    .dac_data       (dac_data),
    .dac_marker     (dac_marker),
    .dac_shot_ready (dac_shot_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Errors and end of run

  int error_count;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0t, core edge %0d: %s", $realtime, cycle, message);
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  // Clocks

  longint cycle;
  longint ring_cycle;

  bit clocks_ready;

  initial begin
    core_clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_ready);
    #(ring_offset);
    forever begin
      #(ring_period / 2.0) ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
    end
  end

  // Reset levels seen at each clock edge
  bit core_reset_at_edge;
  bit ring_reset_at_edge;

  // Times of recent core edges and of the last ring edge
  localparam int EDGE_LOG = 4096;

  realtime core_edge_time[EDGE_LOG];
  realtime ring_edge_time;

  always @(posedge core_clk) begin
    cycle++;
    core_reset_at_edge = !core_rst_n;
    core_edge_time[cycle % EDGE_LOG] = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_reset_at_edge = !ring_rst_n;
    ring_edge_time = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------

  localparam int STORE = 64;

  part_tables_t tables_model[4];
  bit [13:0]    shot_codes[STORE][BINS];
  bit           shot_zero[STORE];
  int           shot_count;
  shot_order    order;

  int good_closed;
  int lost_closed;
  int underruns_model;
  int overruns_model;
  int played_model;
  longint last_close_cycle;
  longint last_trigger_edge;

  typedef struct {
    longint trigger_edge;
    int     lane;
    int     shot;
  } playback_t;

  playback_t playbacks[$];

  bit        have_play;
  longint    last_play_edge;
  int        last_play_lane;
  bit [15:0] last_play_time;

  longint trigger_edges[$];

  // STATUS.CLIPPED as far as the bench can tell. A clipped tile stays pending
  // until its drain is known to be over, since only the oldest waiting shot
  // shows when it completes. A STATUS write while a tile is pending, or a
  // drain seen to end after a read's byte 4, leaves the bit open until a read
  // settles it.
  bit      clip_known;
  bit      clip_value;
  int      clip_pending[$];
  bit      clip_overlapped[$];
  realtime clip_change_time;

  // Edges from the last beat of a tile to its complete shot, by the parity of
  // the last beat's edge: a beat waits for a write slot of its tile buffer, and
  // the slots' phase against the bench's edge count is new after a core reset.
  longint shot_latency[2];

  function automatic void clip_reset();
    clip_known = 1'b1;
    clip_value = 1'b0;
    clip_pending.delete();
    clip_overlapped.delete();
    clip_change_time = $realtime;
  endfunction

  function automatic void clip_settled(bit value);
    clip_reset();
    clip_value = value;
  endfunction

  // Drains finish in shot order
  function automatic void clip_drained(int shot);
    while (clip_pending.size() > 0 && clip_pending[0] <= shot) begin
      void'(clip_pending.pop_front());
      if (clip_overlapped.pop_front()) begin
        clip_known = clip_known && clip_value;
      end else begin
        clip_known = 1'b1;
        clip_value = 1'b1;
      end
      clip_change_time = $realtime;
    end
  endfunction

  function automatic void clip_write(realtime byte4_time);
    foreach (clip_overlapped[i])
      clip_overlapped[i] = 1'b1;
    clip_known = clip_change_time < byte4_time;
    clip_value = 1'b0;
  endfunction

  // CLIPPED that a read with its byte 4 at byte4_time returns, or -1 for either
  function automatic int clip_expected(realtime byte4_time);
    if (clip_change_time >= byte4_time)
      return -1;
    if (clip_known && clip_value)
      return 1;
    if (!clip_known || clip_pending.size() > 0)
      return -1;
    return 0;
  endfunction

  function automatic void clip_seen(bit value, realtime byte4_time);
    if (value) begin
      clip_known = 1'b1;
      clip_value = 1'b1;
    end else if (clip_change_time < byte4_time) begin
      clip_known = 1'b1;
      clip_value = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scene feed
  // ---------------------------------------------------------------------------

  typedef struct {
    beat_t data;
    bit    last;
    int    gap;
  } feed_beat_t;

  feed_beat_t    feed_q[$];
  bit            feed_presenting;
  int            feed_gap;
  bit            ready_prev;
  writer_state_t writer;
  beat_t         slot_beats[BEATS];
  int            beats_accepted;
  bit            enable_requested;
  bit            enable_done;
  longint        enable_clear_cycle;

  function automatic void close_slot(slot_event_t outcome);
    int unsigned sums[BINS];
    bit clipped;
    int id;
    id = shot_count++;
    if (order.live.size() + playbacks.size() >= STORE - 4)
      fail("bench shot store overflow");
    if (outcome == SLOT_GOOD) begin
      render_sums(tables_model, slot_beats, sums);
      clipped = 1'b0;
      foreach (sums[b]) begin
        shot_codes[id % STORE][b] = dac_code(sums[b]);
        clipped |= code_clipped(sums[b]);
      end
      if (clipped) begin
        clip_pending.push_back(id);
        clip_overlapped.push_back(1'b0);
      end
      shot_zero[id % STORE] = 1'b0;
      good_closed++;
    end else begin
      shot_zero[id % STORE] = 1'b1;
      lost_closed++;
    end
    order.close(id);
    last_close_cycle = cycle;
  endfunction

  function automatic void accept_beat(feed_beat_t beat);
    slot_event_t outcome;
    slot_beats[writer.count] = beat.data;
    outcome = writer_beat(writer, beat.last);
    beats_accepted++;
    if (outcome != SLOT_OPEN)
      close_slot(outcome);
  endfunction

  // ---------------------------------------------------------------------------
  // Triggers
  // ---------------------------------------------------------------------------

  bit        trig_request;
  int        trig_request_lane;
  bit        trig_request_forced;
  bit [15:0] trig_request_time;
  longint    trig_request_edge = -1;
  trigger_outcome_t trig_last_outcome;
  bit        auto_trigger;
  bit        auto_random_lane;
  int        auto_lane;
  longint    core_release_cycle;
  int        triggers_in_reset;

  // The core's three-flop reset synchronizer holds it in reset through the third
  // edge after core_rst_n rises, so core_release_cycle + RELEASE_EDGES is the
  // first edge it acts on.
  localparam int RELEASE_EDGES = 3;

  function automatic bit previous_active(longint at_edge);
    return have_play && at_edge <= shot_last_edge(last_play_edge, last_play_lane);
  endfunction

  function automatic void apply_trigger(longint at_edge, int lane, bit [15:0] time_value);
    trigger_outcome_t outcome;
    int shot;

    outcome = trigger_outcome(previous_active(at_edge), last_play_time, time_value, dac_shot_ready);
    trig_last_outcome = outcome;
    last_trigger_edge = at_edge;
    trigger_edges.push_back(at_edge);
    case (outcome)
      TRIG_OVERRUN: begin
        overruns_model++;
        order.consume();
      end
      TRIG_UNDERRUN: begin
        underruns_model++;
        order.consume();
      end
      default: begin
        shot = order.play();
        if (shot < 0) begin
          fail("dac_shot_ready high with no shot waiting in the model");
        end else begin
          playbacks.push_back('{trigger_edge: at_edge, lane: lane, shot: shot});
          played_model++;
          if (!shot_zero[shot % STORE])
            clip_drained(shot);
        end
        have_play      = 1'b1;
        last_play_edge = at_edge;
        last_play_lane = lane;
        last_play_time = time_value;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // DAC check
  // ---------------------------------------------------------------------------

  bit     core_checking;
  longint samples_checked;
  longint shots_checked;

  function automatic void check_dac();
    logic [55:0] expected_data;
    logic [3:0]  expected_marker;
    int bin;
    int slot;

    expected_data   = '0;
    expected_marker = '0;
    while (playbacks.size() > 0 && shot_last_edge(playbacks[0].trigger_edge, playbacks[0].lane) < cycle) begin
      void'(playbacks.pop_front());
      shots_checked++;
    end
    foreach (playbacks[i]) begin
      slot = playbacks[i].shot % STORE;
      for (int lane = 0; lane < 4; lane++) begin
        bin = playback_bin(playbacks[i].trigger_edge, playbacks[i].lane, cycle, lane);
        if (bin >= 0) begin
          if (!shot_zero[slot])
            expected_data[14 * lane +: 14] = shot_codes[slot][bin];
          if (bin == 0)
            expected_marker[lane] = 1'b1;
          samples_checked++;
        end
      end
    end

    if (dac_data !== expected_data || dac_marker !== expected_marker) begin
      fail($sformatf("DAC seen data %014h marker %b, expected %014h marker %b", dac_data,
                     dac_marker, expected_data, expected_marker));
      foreach (playbacks[i])
        $display("  playing shot %0d from trigger edge %0d lane %0d", playbacks[i].shot,
                 playbacks[i].trigger_edge, playbacks[i].lane);
    end
  endfunction

  function automatic void check_core_outputs();
    if (!core_rst_n) begin
      if (scene_ready !== 1'b0 || dac_data !== '0 || dac_marker !== '0 || dac_shot_ready !== 1'b0)
        fail("core outputs not 0 during core reset");
      return;
    end
    check_dac();
    if (dac_shot_ready === 1'b1 && order.live.size() == 0 && cycle > last_trigger_edge + 2)
      fail("dac_shot_ready high with no shot waiting in the model");
    if (dac_shot_ready !== 1'b0 && dac_shot_ready !== 1'b1)
      fail("dac_shot_ready unknown");
    if (scene_ready === 1'b1 && !enable_requested)
      fail("scene_ready high while CONTROL.ENABLE is 0");
    if (scene_ready !== 1'b0 && scene_ready !== 1'b1)
      fail("scene_ready unknown");
  endfunction

  // ---------------------------------------------------------------------------
  // Core cycle step: account the edge just passed, check, drive the next one
  // ---------------------------------------------------------------------------

  function automatic void core_step();
    longint next_edge;
    bit [15:0] time_value;
    int lane;
    bit moved;

    // Beat taken at the edge just passed
    moved = feed_presenting && ready_prev && !core_reset_at_edge;
    if (moved) begin
      accept_beat(feed_q.pop_front());
      feed_presenting = 1'b0;
      if (feed_q.size() > 0)
        feed_gap = feed_q[0].gap;
    end

    if (core_checking)
      check_core_outputs();

    // The oldest waiting shot is complete, so every drain up to it is over
    if (core_rst_n && dac_shot_ready === 1'b1 && order.live.size() > 0 && cycle > last_trigger_edge + 2
        && !shot_zero[order.live[0] % STORE])
      clip_drained(order.live[0]);

    // Next trigger
    next_edge = cycle + 1;
    trig_valid = 1'b0;
    trig_time  = 16'($urandom);
    if (trig_request && !core_rst_n) begin
      // Ignored by a core in reset
      trig_valid   = 1'b1;
      trig_request = 1'b0;
      triggers_in_reset++;
    end else if (trig_request && trig_request_edge == next_edge) begin
      time_value = 16'(4 * next_edge + trig_request_lane);
      trig_valid        = 1'b1;
      trig_time         = time_value;
      trig_request      = 1'b0;
      trig_request_edge = -1;
      if (next_edge >= core_release_cycle + RELEASE_EDGES)
        apply_trigger(next_edge, trig_request_lane, time_value);
    end else if (trig_request && next_edge > core_release_cycle + 8) begin
      time_value = trig_request_forced ? trig_request_time : 16'(4 * next_edge + trig_request_lane);
      lane = int'(time_value[1:0]);
      trig_valid   = 1'b1;
      trig_time    = time_value;
      trig_request = 1'b0;
      apply_trigger(next_edge, lane, time_value);
    end else if (auto_trigger && core_rst_n && dac_shot_ready === 1'b1
                 && next_edge > last_trigger_edge + 2) begin
      lane = auto_random_lane ? int'($urandom_range(0, 3)) : auto_lane;
      time_value = 16'(4 * next_edge + lane);
      if (!previous_active(next_edge) || 16'(time_value - last_play_time) >= SHOT_SPACING) begin
        trig_valid = 1'b1;
        trig_time  = time_value;
        apply_trigger(next_edge, lane, time_value);
      end
    end

    // Next beat
    if (!feed_presenting && core_rst_n && feed_q.size() > 0) begin
      if (feed_gap > 0)
        feed_gap--;
      else
        feed_presenting = 1'b1;
    end
    scene_valid = feed_presenting;
    if (feed_presenting) begin
      scene_data = feed_q[0].data;
      scene_last = feed_q[0].last;
    end else begin
      scene_data = {$urandom, $urandom};
      scene_last = 1'($urandom);
    end

    ready_prev = (scene_ready === 1'b1);
    feed_empty = (feed_q.size() == 0);
    idle = feed_empty && order.live.size() == 0 && playbacks.size() == 0;
    shot_ready = (dac_shot_ready === 1'b1);
    step_cycle = cycle;
  endfunction

  // Tests wait on these counters and flags, updated once a step
  longint core_ticks;
  longint step_cycle;
  bit     feed_empty;
  bit     idle;
  bit     shot_ready;

  event core_tick;

  always @(negedge core_clk) begin
    core_step();
    core_ticks++;
    -> core_tick;
  end

  task automatic wait_cycles(longint count);
    longint target;
    target = core_ticks + count;
    while (core_ticks < target)
      @(core_tick);
  endtask

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  localparam int RING_LOG = 4096;

  typedef struct {
    bit        valid;
    bit [7:0]  data;
    int        tag;
    bit        last;
  } ring_byte_t;

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [15:0] data;
    bit [3:0]  node;
    int        length;
    realtime   byte4_time;
    bit        answered;
    bit [15:0] read_data;
    bit [7:0]  status;
    bit        finished;
    bit        dropped;
  } ring_access_t;

  ring_access_t ring_log[RING_LOG];
  ring_byte_t   ring_tx_q[$];
  int           ring_pending[$];
  int           ring_tags;
  bit [3:0]     node_id;
  bit           ring_checking;
  bit           ring_waking;
  int           ring_waking_cycles;
  bit           ring_paused;
  longint       frames_passed;
  longint       foreign_frames;

  // Byte on ring_in for the coming edge and its place in a frame
  ring_byte_t drive_byte;
  int         drive_pos;
  bit         drive_addressed;
  bit         drive_write;
  bit [23:0]  drive_answer;

  function automatic int ring_post(bit [3:0] node, bit write, bit [15:0] address, bit [15:0] data,
                                   int length = FRAME_BYTES, bit gap_after = 1'b0);
    int tag;
    tag = ring_tags++;
    ring_log[tag % RING_LOG] = '{write: write, address: address, data: data, node: node,
                                 length: length, byte4_time: 0, answered: 0, read_data: 0,
                                 status: 0, finished: 0, dropped: 0};
    ring_pending.push_back(tag);
    if (gap_after)
      ring_pending.push_back(-1);
    return tag;
  endfunction

  function automatic void ring_post_gap(int count);
    if (count > 0)
      ring_pending.push_back(-count);
  endfunction

  // Frames turn into bytes only here, to keep the posting calls small
  function automatic void ring_expand();
    frame_t frame;
    int entry;
    int slot;
    entry = ring_pending.pop_front();
    if (entry < 0) begin
      for (int i = 0; i < -entry; i++)
        ring_tx_q.push_back('{valid: 1'b0, data: 8'($urandom), tag: -1, last: 1'b0});
      return;
    end
    slot  = entry % RING_LOG;
    frame = make_frame(ring_log[slot].node, ring_log[slot].write, ring_log[slot].address,
                       ring_log[slot].data, 8'($urandom));
    for (int i = 0; i < ring_log[slot].length; i++)
      ring_tx_q.push_back('{valid: 1'b1, data: frame[i], tag: entry,
                            last: i == ring_log[slot].length - 1});
  endfunction

  // Effect of a write that reported DONE
  function automatic void apply_write(bit [15:0] address, bit [15:0] data);
    int part;
    if (address == ADDR_CONTROL) begin
      if (!data[0]) begin
        enable_requested   = 1'b0;
        enable_clear_cycle = cycle;
      end
    end else if (address >= 16'h1000 && address < 16'h2000) begin
      part = (address - 16'h1000) / 16'h400;
      table_write(tables_model[part], (address - 16'h1000) % 16'h400, data);
    end else if (address >= ADDR_BROADCAST && address < ADDR_BROADCAST + 16'h400) begin
      for (int p = 0; p < 4; p++)
        table_write(tables_model[p], address - ADDR_BROADCAST, data);
    end
  endfunction

  function automatic void ring_answer(int tag, int pos, bit [7:0] data);
    int slot;
    slot = tag % RING_LOG;
    case (pos)
      11: ring_log[slot].read_data[15:8] = data;
      12: ring_log[slot].read_data[7:0]  = data;
      default: begin
        ring_log[slot].status   = data;
        ring_log[slot].answered = 1'b1;
        if (!status_well_formed(data))
          fail($sformatf("ring status %02h malformed", data));
        if (ring_log[slot].write && ring_log[slot].read_data != 0)
          fail($sformatf("ring write answered read data %04h", ring_log[slot].read_data));
        if (data != RING_DONE && ring_log[slot].read_data != 0)
          fail($sformatf("ring access with status %02h answered data %04h", data,
                         ring_log[slot].read_data));
        if (data == RING_DONE && ring_log[slot].write)
          apply_write(ring_log[slot].address, ring_log[slot].data);
        if (data == RING_DONE && ring_log[slot].write && ring_log[slot].address == ADDR_STATUS)
          clip_write(ring_log[slot].byte4_time);
        if (ring_log[slot].write && ring_log[slot].address == ADDR_CONTROL)
          enable_done = (data == RING_DONE) ? ring_log[slot].data[0] : enable_done && core_rst_n;
        if (data != RING_DONE && ring_log[slot].write && ring_log[slot].address == ADDR_CONTROL)
          enable_requested = enable_done;
      end
    endcase
  endfunction

  function automatic void ring_observe();
    bit in_reset;
    in_reset = !ring_rst_n || ring_reset_at_edge;
    if (!ring_checking)
      return;
    if (in_reset) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid not 0 during ring reset");
      return;
    end
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
      return;
    end
    if (ring_waking) begin
      if (ring_out_valid === 1'b1) begin
        if (!drive_byte.valid || ring_out_data !== drive_byte.data)
          fail("ring byte after reset not passed unchanged");
        ring_waking = 1'b0;
      end else if (++ring_waking_cycles > 8) begin
        fail("ring node passes nothing 8 ring cycles after its reset");
        ring_waking = 1'b0;
      end
      return;
    end
    if (ring_out_valid !== drive_byte.valid) begin
      fail($sformatf("ring_out_valid %b, expected %b one ring cycle after ring_in_valid",
                     ring_out_valid, drive_byte.valid));
      return;
    end
    if (!drive_byte.valid)
      return;
    if (drive_addressed && drive_pos >= 11) begin
      if (drive_byte.tag >= 0)
        ring_answer(drive_byte.tag, drive_pos, ring_out_data);
    end else if (ring_out_data !== drive_byte.data) begin
      fail($sformatf("ring byte %0d of a frame changed from %02h to %02h (frame to node %0d)",
                     drive_pos, drive_byte.data, ring_out_data, drive_addressed ? node_id : 4'hx));
    end
    if (drive_byte.last && drive_byte.tag >= 0) begin
      ring_log[drive_byte.tag % RING_LOG].finished = 1'b1;
      ring_finished_upto = drive_byte.tag + 1;
      frames_passed++;
      if (!drive_addressed)
        foreign_frames++;
    end
  endfunction

  function automatic void ring_drive();
    ring_byte_t next;
    bit previous_valid;
    int dropped_tag;

    previous_valid = drive_byte.valid;

    // A ring reset drops the frame in progress
    if (!ring_rst_n) begin
      if (drive_byte.valid && !drive_byte.last && drive_byte.tag >= 0) begin
        dropped_tag = drive_byte.tag;
        while (ring_tx_q.size() > 0 && ring_tx_q[0].tag == dropped_tag)
          void'(ring_tx_q.pop_front());
      end
      if (drive_byte.tag >= 0) begin
        ring_log[drive_byte.tag % RING_LOG].finished = 1'b1;
        ring_finished_upto = drive_byte.tag + 1;
        ring_log[drive_byte.tag % RING_LOG].dropped  = !ring_log[drive_byte.tag % RING_LOG].answered;
      end
      next = '{valid: 1'b0, data: 8'($urandom), tag: -1, last: 1'b0};
    end else if (ring_waking) begin
      // Single-byte probe frames until the node passes one
      next = '{valid: !previous_valid, data: 8'($urandom), tag: -2, last: 1'b0};
    end else if (previous_valid && drive_byte.tag == -2) begin
      next = '{valid: 1'b0, data: 8'($urandom), tag: -1, last: 1'b0};
    end else if (ring_paused || (ring_tx_q.size() == 0 && ring_pending.size() == 0)) begin
      next = '{valid: 1'b0, data: 8'($urandom), tag: -1, last: 1'b0};
    end else begin
      if (ring_tx_q.size() == 0)
        ring_expand();
      next = ring_tx_q.pop_front();
    end

    if (next.valid) begin
      drive_pos = previous_valid ? (drive_pos + 1) % FRAME_BYTES : 0;
      if (drive_pos == 0) begin
        drive_addressed = (frame_node(next.data) == node_id);
        drive_write     = next.data[3];
      end
      if (drive_pos == 4 && next.tag >= 0) begin
        ring_log[next.tag % RING_LOG].byte4_time = $realtime + ring_period / 2.0;
        if (drive_addressed && drive_write && core_rst_n
            && ring_log[next.tag % RING_LOG].address == ADDR_CONTROL
            && ring_log[next.tag % RING_LOG].data[0])
          enable_requested = 1'b1;
      end
    end
    drive_byte    = next;
    ring_in_valid = next.valid;
    ring_in_data  = next.data;
  endfunction

  longint ring_ticks;
  event   ring_tick;
  int     ring_finished_upto;

  always @(negedge ring_clk) begin
    ring_observe();
    ring_drive();
    ring_ticks++;
    -> ring_tick;
  end

  task automatic wait_ring(longint count);
    longint target;
    target = ring_ticks + count;
    while (ring_ticks < target)
      @(ring_tick);
  endtask

  // Frames come back in the order they were posted
  task automatic ring_wait(int tag);
    longint limit;
    limit = ring_ticks + 20000;
    while (ring_finished_upto <= tag && ring_ticks <= limit)
      @(ring_tick);
    if (ring_finished_upto <= tag)
      fail($sformatf("ring frame %0d never came back", tag));
  endtask

  task automatic ring_wait_all();
    ring_wait(ring_tags - 1);
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [15:0] data,
                             output bit [15:0] read_data, output bit [7:0] status);
    int tag;
    tag = ring_post(node_id, write, address, data);
    ring_wait(tag);
    read_data = ring_log[tag % RING_LOG].read_data;
    status    = ring_log[tag % RING_LOG].status;
  endtask

  task automatic ring_write(bit [15:0] address, bit [15:0] data);
    bit [15:0] read_data;
    bit [7:0]  status;
    ring_access(1'b1, address, data, read_data, status);
    if (status != RING_DONE)
      fail($sformatf("write %04h to %04h answered status %02h", data, address, status));
  endtask

  task automatic ring_read(bit [15:0] address, output bit [15:0] data);
    bit [7:0] status;
    ring_access(1'b0, address, 16'($urandom), data, status);
    if (status != RING_DONE)
      fail($sformatf("read of %04h answered status %02h", address, status));
  endtask

  task automatic ring_read_expect(bit [15:0] address, bit [15:0] expected, string what = "");
    bit [15:0] data;
    ring_read(address, data);
    if (data !== expected)
      fail($sformatf("read %s at %04h gave %04h, expected %04h", what, address, data, expected));
  endtask

  // STATUS: bits 2:0 against the caller's value under a mask, CLIPPED against the model.
  // Like the tile builders, the check runs in a process of its own, so that
  // its code is compiled once.
  bit [15:0] status_want;
  bit [15:0] status_mask;
  string     status_what;
  bit        status_exact;
  event      status_request;
  event      status_done;

  task automatic status_expect(bit [15:0] expected, string what, bit [15:0] mask = 16'h0007,
                               bit exact = 1'b0);
    status_want  = expected;
    status_what  = what;
    status_mask  = mask;
    status_exact = exact;
    -> status_request;
    @(status_done);
  endtask

  task automatic status_check();
    int tag;
    int clip;
    bit [15:0] value;
    tag = ring_post(node_id, 1'b0, ADDR_STATUS, 16'($urandom));
    ring_wait(tag);
    value = ring_log[tag % RING_LOG].read_data;
    if (ring_log[tag % RING_LOG].status != RING_DONE) begin
      fail($sformatf("read of STATUS %s answered status %02h", status_what, ring_log[tag % RING_LOG].status));
      return;
    end
    clip = clip_expected(ring_log[tag % RING_LOG].byte4_time);
    if (clip < 0 && status_exact)
      fail($sformatf("bench has no definite CLIPPED for STATUS %s", status_what));
    if ((value & status_mask) != (status_want & status_mask) || value[15:4] != 0
        || (clip >= 0 && value[3] != clip[0]))
      fail($sformatf("read of STATUS %s gave %04h, expected %04h%s%s", status_what, value,
                     (status_want & status_mask) | ((clip > 0) ? STATUS_CLIPPED : 16'h0000),
                     (status_mask == 16'h0007) ? "" : $sformatf(" under mask %04h", status_mask | STATUS_CLIPPED),
                     (clip < 0) ? " with either CLIPPED" : ""));
    else if (clip < 0)
      clip_seen(value[3], ring_log[tag % RING_LOG].byte4_time);
  endtask

  always @(status_request) begin
    status_check();
    -> status_done;
  end

  // A host repeats an access without DONE
  task automatic ring_write_retry(bit [15:0] address, bit [15:0] data);
    bit [15:0] read_data;
    bit [7:0]  status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(1'b1, address, data, read_data, status);
      if (status == RING_DONE)
        return;
    end
    fail($sformatf("write to %04h never answered DONE", address));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  realtime core_release_time;

  function automatic void core_reset_begin(bit keep_feed = 1'b0);
    order.clear();
    playbacks.delete();
    if (!keep_feed) begin
      feed_q.delete();
      feed_presenting = 1'b0;
      feed_gap        = 0;
    end
    enable_requested  = 1'b0;
    enable_done       = 1'b0;
    have_play         = 1'b0;
    trig_request      = 1'b0;
    trig_request_edge = -1;
    auto_trigger      = 1'b0;
    good_closed       = 0;
    lost_closed       = 0;
    underruns_model   = 0;
    overruns_model    = 0;
    writer_reset(writer);
    clip_reset();
    shot_latency = '{0, 0};
  endfunction

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_begin();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_release_time  = $realtime;
    core_release_cycle = cycle + 1;
  endtask

  task automatic core_reset(realtime length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_waking = 1'b1;
    ring_waking_cycles = 0;
  endtask

  task automatic ring_reset(realtime length);
    ring_reset_assert();
    #(length);
    ring_reset_release();
  endtask

  task automatic wait_ring_awake();
    longint limit;
    limit = ring_ticks + 20;
    while (ring_waking && ring_ticks <= limit)
      @(ring_tick);
  endtask

  localparam realtime RESET_MIN = 200.0;

  // ---------------------------------------------------------------------------
  // Tables and tiles
  // ---------------------------------------------------------------------------

  function automatic bit [7:0] triangle_tap(int phase, int tap);
    int distance;
    int value;
    distance = 16 * (tap - HALF) - phase;
    if (distance < 0)
      distance = -distance;
    value = 255 - (distance * 230) / (16 * (HALF + 1));
    return 8'((value < 9) ? 9 : value);
  endfunction

  function automatic part_tables_t pulse_tables(int weight_kind);
    part_tables_t tables;
    for (int g = 0; g < 64; g++)
      case (weight_kind)
        0:       tables.weight[g] = 8'd255;
        1:       tables.weight[g] = 8'(128 + $urandom_range(0, 127));
        default: tables.weight[g] = 8'($urandom_range(8, 96));
      endcase
    for (int i = 0; i < 32; i++)
      tables.seed[i] = 16'(standard_seed(i));
    for (int ph = 0; ph < 16; ph++)
      for (int t = 0; t < TAPS; t++)
        tables.kernel[ph][t] = triangle_tap(ph, t);
    return tables;
  endfunction

  task automatic load_tables(part_tables_t tables);
    int tag;
    for (int g = 0; g < 64; g++)
      tag = ring_post(node_id, 1'b1, ADDR_BROADCAST + 16'(weight_address(g)), 16'(tables.weight[g]));
    for (int i = 0; i < 32; i++)
      tag = ring_post(node_id, 1'b1, ADDR_BROADCAST + 16'(seed_address(i)), tables.seed[i]);
    for (int ph = 0; ph < 16; ph++)
      for (int t = 0; t < TAPS; t++)
        tag = ring_post(node_id, 1'b1, ADDR_BROADCAST + 16'(kernel_address(ph, t)),
                        16'(tables.kernel[ph][t]));
    ring_wait_all();
    for (int p = 0; p < 4; p++)
      if (tables_model[p] != tables)
        fail($sformatf("table load of partition %0d not answered DONE throughout", p));
  endtask

  // Writes that differ per partition, in the model through their DONE answers
  task automatic write_part_entry(int part, int table_address, bit [15:0] data);
    int tag;
    tag = ring_post(node_id, 1'b1, part_address(part, table_address), data);
  endtask

  beat_t tile[BEATS];

  function automatic void tile_fill(bit [31:0] sample);
    foreach (tile[k])
      tile[k] = {sample, sample};
  endfunction

  // Subsample index of a partition's render order
  function automatic void part_sample(int part, int index, bit [31:0] sample);
    int beat;
    beat = part + 4 * (index / 2);
    if (index % 2)
      tile[beat][63:32] = sample;
    else
      tile[beat][31:0] = sample;
  endfunction

  function automatic void tile_random();
    foreach (tile[k])
      tile[k] = {$urandom, $urandom};
  endfunction

  // Sloped wall with noise, like a real footprint
  function automatic void tile_scene();
    int base;
    int slope_row;
    int slope_column;
    int range;
    int reflect;
    int row;
    int column;
    base         = $urandom_range(0, 1700 * 32);
    slope_row    = $urandom_range(0, 160) - 80;
    slope_column = $urandom_range(0, 160) - 80;
    reflect      = $urandom_range(40, 255);
    for (int n = 0; n < 1024; n++) begin
      row    = n / 32;
      column = n % 32;
      range = base + 3000 + slope_row * row + slope_column * column + $urandom_range(0, 63);
      if (range < 0)
        range = 0;
      if (range > 65535)
        range = 65535;
      part_sample_at(row, column, subsample(16'(range), 8'(reflect - $urandom_range(0, 30)),
                                            8'(200 + $urandom_range(0, 55))));
    end
  endfunction

  function automatic void part_sample_at(int row, int column, bit [31:0] sample);
    int beat;
    beat = beat_of(row, column);
    if (column % 2)
      tile[beat][63:32] = sample;
    else
      tile[beat][31:0] = sample;
  endfunction

  // Ranges inside a narrow window, so that words are hit at every distance
  function automatic void tile_window(int first_bin, int width, int max_reflect);
    foreach (tile[k])
      for (int h = 0; h < 2; h++)
        tile[k][32 * h +: 32] = subsample(16'($urandom_range(first_bin * 32, (first_bin + width) * 32 - 1)),
                                          8'($urandom_range(0, max_reflect)), 8'($urandom_range(100, 255)));
  endfunction

  // Subsample pairs 1 to 4 apart on the same bin, every bank and both halves of a word
  function automatic void tile_same_word(int base_bin);
    int index;
    int filler;
    bit [31:0] hit;
    for (int p = 0; p < 4; p++) begin
      index = 0;
      filler = 0;
      for (int distance = 1; distance <= 4; distance++)
        for (int offset = 0; offset < 8; offset++) begin
          hit = subsample(range_of(base_bin + 2 * offset + 16 * distance, 1 + (offset + distance) % 15),
                          8'(60 + 20 * p), 8'(230));
          part_sample(p, index, hit);
          for (int gap = 1; gap < distance; gap++)
            part_sample(p, index + gap, subsample(range_of(1500 + 16 * (filler++ % 30), 7), 8'd90, 8'd200));
          part_sample(p, index + distance, hit);
          index += distance + 1;
        end
      // Runs of five on one word: hits 1, 2, 3 and 4 apart at once
      while (index + 5 <= 256) begin
        hit = subsample(range_of(base_bin + 100 + 2 * (index % 16), 1 + index % 15), 8'(40 + p), 8'd250);
        for (int r = 0; r < 5; r++)
          part_sample(p, index + r, hit);
        index += 5;
      end
      while (index < 256)
        part_sample(p, index++, subsample(range_of(1800, 3), 8'd50, 8'd50));
    end
  endfunction

  // Contributions clipped at both ends, with nothing else near either end
  function automatic void tile_edges();
    tile_fill(subsample(range_of(1000, 4), 8'd0, 8'd0));
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 24; i++) begin
        part_sample(p, 2 * i, subsample(16'($urandom_range(0, 3 * 32 - 1)), 8'd255, 8'd255));
        part_sample(p, 2 * i + 1, subsample(16'($urandom_range(2044 * 32, 65535)), 8'd255, 8'd255));
      end
    part_sample(0, 100, subsample(16'h0000, 8'd255, 8'd255));
    part_sample(1, 100, subsample(16'hFFFF, 8'd255, 8'd255));
  endfunction

  // Exact accumulator aims on the delta kernel of phase 0
  function automatic int aim_bin(int part, int index, int bin, int unsigned target);
    int unsigned level;
    int unsigned step;
    int unsigned remaining;
    int unsigned best;
    int best_reflect;
    int beat;
    remaining = target;
    while (remaining > 0 && index < 256) begin
      beat = part + 4 * (index / 2);
      best = 0;
      best_reflect = 0;
      for (int r = 1; r < 256; r++) begin
        level = intensity(tables_model[part].weight[group_of_beat(beat)],
                          subsample(range_of(bin, 0), 8'(r), 8'd255), tables_model[part].seed);
        step = contribution(level, tables_model[part].kernel[0][HALF]);
        if (step <= remaining && step > best) begin
          best = step;
          best_reflect = r;
        end
      end
      if (best == 0)
        break;
      part_sample(part, index++, subsample(range_of(bin, 0), 8'(best_reflect), 8'd255));
      remaining -= best;
    end
    return index;
  endfunction

  // Saturation of a bin, of the four-way sum and of the code, with wrap traps
  function automatic void tile_sums();
    int index[4];
    int unsigned aims[6][4];
    tile_fill(subsample(range_of(1500, 4), 8'd0, 8'd0));
    // bin: partition aims
    aims[0] = '{70000, 0, 0, 0};          // one bin saturates alone
    aims[1] = '{70000, 70000, 2, 100};    // a 17-bit sum would wrap to 100
    aims[2] = '{32770, 32770, 0, 0};      // a 16-bit pair sum would wrap to 4
    aims[3] = '{70000, 70000, 70000, 70000};
    aims[4] = '{4096, 4096, 4096, 4095};  // code exactly 16383
    aims[5] = '{4096, 4096, 4096, 4096};  // code 16384, clipped
    foreach (index[p])
      index[p] = 0;
    for (int a = 0; a < 6; a++)
      for (int p = 0; p < 4; p++)
        index[p] = aim_bin(p, index[p], 2 + 8 * a, aims[a][p]);
  endfunction

  // Exact four-way sums on chosen bins and zero elsewhere, split evenly over the
  // partitions or given to one of them
  int          clip_bins[$];
  int unsigned clip_totals[$];
  int          clip_alone[$];

  function automatic void clip_aim_add(int bin, int unsigned total, int alone = -1);
    clip_bins.push_back(bin);
    clip_totals.push_back(total);
    clip_alone.push_back(alone);
  endfunction

  bit clip_tile_words[DRAIN_WORDS];

  // The builder checks the sums it made and keeps the clipped words
  function automatic void tile_clip_checked();
    int unsigned sums[BINS];
    int aimed;
    tile_clip();
    render_sums(tables_model, tile, sums);
    foreach (sums[b]) begin
      aimed = -1;
      foreach (clip_bins[i])
        if (clip_bins[i] == b)
          aimed = i;
      if (aimed >= 0 && sums[b] != clip_totals[aimed])
        fail($sformatf("bench built a sum of %0d at bin %0d, meant %0d", sums[b], b, clip_totals[aimed]));
      else if (aimed < 0 && sums[b] != 0)
        fail($sformatf("bench left a sum of %0d at bin %0d", sums[b], b));
    end
    clipped_words(sums, clip_tile_words);
  endfunction

  function automatic void tile_clip();
    int index[4];
    int unsigned share;
    tile_fill(subsample(range_of(1500, 4), 8'd0, 8'd0));
    foreach (index[p])
      index[p] = 0;
    foreach (clip_bins[i])
      for (int p = 0; p < 4; p++) begin
        if (clip_alone[i] >= 0)
          share = (p == clip_alone[i]) ? clip_totals[i] : 0;
        else
          share = clip_totals[i] / 4 + ((p < clip_totals[i] % 4) ? 1 : 0);
        index[p] = aim_bin(p, index[p], clip_bins[i], share);
      end
  endfunction

  // First subsamples on the words drained last, last ones on the words drained first
  function automatic void tile_handover();
    tile_window(200, 1600, 200);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 6; i++)
        part_sample(p, i, subsample(range_of(2047 - i, 2 * i + 1), 8'd200, 8'd255));
      for (int i = 250; i < 256; i++)
        part_sample(p, i, subsample(range_of(256 - i, i % 16), 8'd200, 8'd255));
    end
  endfunction

  // Queue the scratch tile on the feed
  task automatic send_tile(int last_at = BEATS - 1, int gap_mode = 0, int beats = BEATS);
    feed_beat_t beat;
    for (int k = 0; k < beats; k++) begin
      beat.data = tile[k];
      beat.last = (k == last_at);
      case (gap_mode)
        0:       beat.gap = 0;
        1:       beat.gap = $urandom_range(0, 3);
        2:       beat.gap = ($urandom_range(0, 15) == 0) ? $urandom_range(4, 40) : 0;
        default: beat.gap = (k % 64 == 63) ? 60 : 0;
      endcase
      feed_q.push_back(beat);
    end
    if (!feed_presenting && feed_q.size() == beats)
      feed_gap = feed_q[0].gap;
  endtask

  // One process builds every tile, so that the builders are compiled once
  typedef enum int {TILE_KEEP, TILE_ZERO, TILE_FILL, TILE_RANDOM, TILE_SCENE, TILE_WINDOW,
                    TILE_SAME_WORD, TILE_EDGES, TILE_SUMS, TILE_HANDOVER, TILE_CLIP} tile_kind_t;

  tile_kind_t tile_kind;
  int         tile_args[6];
  event       tile_request;
  event       tile_done;

  task automatic queue_tile(tile_kind_t kind, int first = 0, int second = 0, int third = 0,
                            int last_at = BEATS - 1, int gap_mode = 0, int beats = BEATS);
    tile_kind    = kind;
    tile_args    = '{first, second, third, last_at, gap_mode, beats};
    -> tile_request;
    @(tile_done);
  endtask

  always @(tile_request) begin
    case (tile_kind)
      TILE_ZERO:      tile_fill(32'h0);
      TILE_FILL:      tile_fill(32'(tile_args[0]));
      TILE_RANDOM:    tile_random();
      TILE_SCENE:     tile_scene();
      TILE_WINDOW:    tile_window(tile_args[0], tile_args[1], tile_args[2]);
      TILE_SAME_WORD: tile_same_word(tile_args[0]);
      TILE_EDGES:     tile_edges();
      TILE_SUMS:      tile_sums();
      TILE_HANDOVER:  tile_handover();
      TILE_CLIP:      tile_clip_checked();
      default:        ;
    endcase
    send_tile(tile_args[3], tile_args[4], tile_args[5]);
    -> tile_done;
  end

  task automatic wait_feed_empty(longint limit = 40000);
    longint stop;
    stop = core_ticks + limit;
    wait_cycles(1);
    while (!feed_empty && core_ticks <= stop)
      @(core_tick);
    if (!feed_empty)
      fail("scene feed stalled");
  endtask

  // Everything sent has been played or dropped and has left the DAC
  task automatic wait_idle(longint limit = 60000);
    longint stop;
    stop = core_ticks + limit;
    wait_cycles(1);
    while (!idle && core_ticks <= stop)
      @(core_tick);
    if (!idle)
      fail($sformatf("no progress: %0d beats queued, %0d shots waiting, %0d playing",
                     feed_q.size(), order.live.size(), playbacks.size()));
  endtask

  task automatic wait_shot_ready(longint limit = 6000);
    longint stop;
    stop = core_ticks + limit;
    wait_cycles(1);
    while (!shot_ready && core_ticks <= stop)
      @(core_tick);
    if (!shot_ready)
      fail("dac_shot_ready never rose");
  endtask

  task automatic fire(int lane, bit forced = 1'b0, bit [15:0] time_value = 16'h0);
    trig_request_lane   = lane;
    trig_request_forced = forced;
    trig_request_time   = time_value;
    trig_request_edge   = -1;
    trig_request        = 1'b1;
    while (trig_request)
      @(core_tick);
  endtask

  // A trigger on an exact edge, also one the core still spends in reset
  task automatic fire_on_edge(longint at_edge, int lane);
    if (step_cycle + 1 >= at_edge)
      fail($sformatf("bench missed trigger edge %0d", at_edge));
    trig_request_lane   = lane;
    trig_request_forced = 1'b0;
    trig_request_edge   = at_edge;
    trig_request        = 1'b1;
    while (trig_request)
      @(core_tick);
  endtask

  // Requests go out at the next step, so they are placed two edges ahead
  task automatic fire_at(longint at_edge, int lane);
    while (step_cycle + 2 < at_edge)
      @(core_tick);
    if (step_cycle + 2 != at_edge)
      fail($sformatf("bench missed trigger edge %0d", at_edge));
    fire(lane);
  endtask

  task automatic enable();
    ring_write_retry(ADDR_CONTROL, 16'h0001);
  endtask

  // Counters against the model, once the last render has drained
  task automatic check_counters(string where);
    bit [15:0] value;
    while (step_cycle < last_close_cycle + 1800)
      @(core_tick);
    clip_drained(shot_count - 1);
    ring_read_expect(ADDR_RENDERED, 16'(good_closed), {where, " TILES_RENDERED"});
    ring_read_expect(ADDR_ERRORS, 16'(lost_closed), {where, " TILE_ERRORS"});
    ring_read_expect(ADDR_UNDERRUNS, 16'(underruns_model), {where, " UNDERRUNS"});
    ring_read_expect(ADDR_OVERRUNS, 16'(overruns_model), {where, " OVERRUNS"});
  endtask

  // ---------------------------------------------------------------------------
  // Power-up
  // ---------------------------------------------------------------------------

  task automatic power_up(int weight_kind = 1, bit load = 1'b1);
    // Both resets act before any output is judged
    repeat (3) @(posedge ring_clk);
    core_checking = 1'b1;
    ring_checking = 1'b1;
    #($urandom_range(0, 50000) / 1000.0);
    ring_reset_release();
    #($urandom_range(0, 50000) / 1000.0);
    core_reset_release();
    wait_ring_awake();
    enable();
    if (load)
      load_tables(pulse_tables(weight_kind));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Model self-check, then the walls through the design
  task automatic run_model();
    if (paola_model_check_pkg::run() != 0)
      fail("model self-check");
    power_up(0);
    ring_read_expect(ADDR_ID, ID_VALUE, "ID");
    auto_trigger = 1'b1;
    queue_tile(TILE_ZERO);
    queue_tile(TILE_FILL, int'(subsample(16'd0, 8'd255, 8'd255)));
    queue_tile(TILE_FILL, int'(subsample(16'(8 * 32), 8'd255, 8'd255)));
    queue_tile(TILE_FILL, int'(subsample(16'(56 * 32), 8'd255, 8'd255)));
    queue_tile(TILE_FILL, int'(subsample(16'(400 * 32 + 10), 8'd255, 8'd255)));
    wait_idle();
    check_counters("walls");
  endtask

  // Sustained workload at the full feed rate
  task automatic run_workload();
    localparam int TILES = 40;
    localparam int SETTLE = 4;
    longint interval;
    longint worst;
    longint total;

    power_up(1);
    auto_trigger = 1'b1;
    auto_lane    = 0;
    for (int n = 0; n < TILES; n++) begin
      queue_tile((n % 8 == 7) ? TILE_RANDOM : TILE_SCENE);
    end
    wait_idle();
    check_counters("workload");
    if (trigger_edges.size() != TILES)
      fail($sformatf("%0d triggers for %0d tiles", trigger_edges.size(), TILES));

    worst = 0;
    total = 0;
    for (int i = SETTLE + 1; i < trigger_edges.size(); i++) begin
      interval = trigger_edges[i] - trigger_edges[i - 1];
      total += interval;
      if (interval > worst)
        worst = interval;
    end
    $display("workload: %0d shots, mean %.1f and worst %0d cycles between triggers", TILES,
             real'(total) / real'(trigger_edges.size() - SETTLE - 1), worst);
    $display("FIGURE cycles_per_shot %0d", worst);
    if (worst > 544)
      fail($sformatf("%0d cycles per shot, more than 544", worst));
  endtask

  // Render arithmetic: word hazards, wall, saturation, clipping and the hand-over
  task automatic run_arith();
    part_tables_t tables;
    int tag;

    power_up(2);

    // Tables that differ per partition, and a delta kernel at phase 0
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 12; i++)
        write_part_entry(p, $urandom_range(0, 63), 16'($urandom_range(16, 255)));
    for (int t = 0; t < TAPS; t++)
      tag = ring_post(node_id, 1'b1, ADDR_BROADCAST + 16'(kernel_address(0, t)), (t == HALF) ? 16'd255 : 16'd0);
    for (int i = 0; i < 32; i++)
      write_part_entry(3, seed_address(i), 16'(standard_seed(i) + $urandom_range(0, 1200) - 600));
    ring_wait_all();

    auto_trigger     = 1'b1;
    auto_random_lane = 1'b1;

    queue_tile(TILE_SAME_WORD, 100);
    queue_tile(TILE_SAME_WORD, 301);
    queue_tile(TILE_WINDOW, 600, 12, 255);
    queue_tile(TILE_WINDOW, 1203, 4, 255);
    queue_tile(TILE_FILL, int'(subsample(16'(400 * 32 + 10), 8'd255, 8'd255)));
    queue_tile(TILE_SUMS);
    queue_tile(TILE_EDGES);
    repeat (3) begin
      queue_tile(TILE_HANDOVER);
    end
    queue_tile(TILE_RANDOM);
    wait_idle();
    check_counters("arith");

    // Seeds used as given: oversized, zero and random
    tables = tables_model[0];
    for (int i = 0; i < 32; i++) begin
      case (i % 4)
        0:       tables.seed[i] = 16'hFFFF;
        1:       tables.seed[i] = 16'h0000;
        default: tables.seed[i] = 16'($urandom);
      endcase
      tag = ring_post(node_id, 1'b1, ADDR_BROADCAST + 16'(seed_address(i)), tables.seed[i]);
    end
    for (int i = 0; i < 16; i++)
      write_part_entry(i % 4, seed_address($urandom_range(0, 31)), 16'($urandom_range(16000, 33000)));
    ring_wait_all();
    queue_tile(TILE_RANDOM);
    queue_tile(TILE_WINDOW, 50, 100, 255);
    queue_tile(TILE_SCENE);
    wait_idle();
    check_counters("arith seeds");
  endtask

  // Feed stalls, bursts, lost slots and resets at beat positions
  task automatic reset_at_beat(int position);
    longint start;
    int first_beat;
    first_beat = beats_accepted;
    start = core_ticks;
    queue_tile(TILE_SCENE);
    while (beats_accepted < first_beat + position + 1 && core_ticks <= start + 4000)
      @(core_tick);
    if (beats_accepted != first_beat + position + 1)
      fail($sformatf("beat %0d never accepted", position));
    #($urandom_range(100, 3000) / 1000.0);
    core_reset(RESET_MIN);
    enable();
    auto_trigger     = 1'b1;
    auto_random_lane = 1'b1;
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end
    wait_idle();
    check_counters($sformatf("reset at beat %0d", position));
  endtask

  task automatic run_feed();
    int positions[7] = '{0, 1, 2, 255, 510, 511, 600};

    power_up(1);
    auto_trigger     = 1'b1;
    auto_random_lane = 1'b1;

    // Stalls and bursts
    for (int mode = 1; mode <= 3; mode++)
      repeat (2) begin
        queue_tile(TILE_SCENE, 0, 0, 0, BEATS - 1, mode);
      end

    // Back-pressure from shot buffers that nobody triggers
    auto_trigger = 1'b0;
    repeat (6) begin
      queue_tile(TILE_RANDOM, 0, 0, 0, BEATS - 1, 1);
    end
    wait_cycles(5000);
    if (feed_q.size() == 0)
      fail("feed never held off with every shot buffer waiting");
    auto_trigger = 1'b1;
    wait_idle();
    check_counters("stalls");

    // Early scene_last, then two good tiles
    queue_tile(TILE_SCENE, 0, 0, 0, 200);
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end

    // Missing scene_last, then two good tiles
    queue_tile(TILE_RANDOM, 0, 0, 0, -1);
    repeat (3) begin
      queue_tile(TILE_SCENE, 0, 0, 0, BEATS - 1, 1);
    end

    // Slots of one beat, and a last at beat 510
    repeat (3) begin
      queue_tile(TILE_RANDOM, 0, 0, 0, 0, 0, 1);
    end
    queue_tile(TILE_SCENE, 0, 0, 0, 510, 0, 511);
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end

    // Discarding across a whole slot: 512 beats without last after a missing one
    queue_tile(TILE_RANDOM, 0, 0, 0, -1);
    queue_tile(TILE_KEEP, 0, 0, 0, -1);
    queue_tile(TILE_KEEP, 0, 0, 0, 100, 0, 101);
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end
    wait_idle();
    check_counters("lost slots");

    // Core resets at beat positions; 600 lands in the render of the slot before
    foreach (positions[i])
      if (positions[i] < BEATS) begin
        reset_at_beat(positions[i]);
      end else begin
        queue_tile(TILE_SCENE);
        wait_feed_empty();
        wait_cycles(150);
        core_reset(RESET_MIN + $urandom_range(0, 30));
        enable();
        auto_trigger = 1'b1;
        repeat (2) begin
          queue_tile(TILE_SCENE);
        end
        wait_idle();
        check_counters("reset in render");
      end

    // A beat held through a core reset is never taken
    queue_tile(TILE_SCENE);
    wait_cycles(100);
    core_rst_n = 1'b0;
    core_reset_begin(1'b1);
    wait_cycles(40);
    if (!feed_presenting)
      fail("bench presented no beat through the reset");
    feed_q.delete();
    feed_presenting = 1'b0;
    core_reset_release();
    enable();
    auto_trigger = 1'b1;
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end
    wait_idle();
    check_counters("beat held in reset");
  endtask

  // Triggers: underrun, overrun, back-to-back, lanes and the time wrap
  task automatic expect_outcome(trigger_outcome_t expected, string what);
    if (trig_last_outcome != expected)
      fail($sformatf("%s: bench expected outcome %s, model has %s", what, expected.name(),
                     trig_last_outcome.name()));
  endtask

  // Two shots complete and waiting
  task automatic prepare_two();
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end
    wait_feed_empty();
    wait_shot_ready();
    wait_cycles(1400);
  endtask

  task automatic trigger_pair(int lane, int spacing);
    longint first_edge;
    int second_lane;
    prepare_two();
    first_edge = cycle + 2;
    fire_at(first_edge, lane);
    expect_outcome(TRIG_PLAY, "first of a pair");
    second_lane = (lane + spacing) % 4;
    fire_at(first_edge + (lane + spacing) / 4, second_lane);
    expect_outcome(spacing < SHOT_SPACING ? TRIG_OVERRUN : TRIG_PLAY,
                   $sformatf("pair %0d samples apart from lane %0d", spacing, lane));
    if (spacing < SHOT_SPACING) begin
      queue_tile(TILE_SCENE);
      wait_shot_ready();
      fire(0);
      expect_outcome(TRIG_PLAY, "shot after an overrun");
    end
    wait_idle();
  endtask

  // Lost slots of one beat pay off consumed shots
  task automatic send_lost(int count);
    // A picosecond between slots keeps the zero-time event chain short, so a
    // long burst does not exhaust the simulator's convergence limit.
    repeat (count) begin
      queue_tile(TILE_RANDOM, 0, 0, 0, 0, 0, 1);
      #0.001;
    end
  endtask

  longint edge_times[4096];

  always @(posedge core_clk)
    edge_times[(cycle + 1) % 4096] = $realtime;

  function automatic longint edge_at(realtime when);
    longint edge_index;
    edge_index = cycle;
    while (edge_index > 0 && edge_times[edge_index % 4096] > when)
      edge_index--;
    return edge_index;
  endfunction

  task automatic fire_time_at(longint at_edge, bit [15:0] time_value);
    while (step_cycle + 2 < at_edge)
      @(core_tick);
    if (step_cycle + 2 != at_edge)
      fail($sformatf("bench missed trigger edge %0d", at_edge));
    fire(0, 1'b1, time_value);
  endtask

  task automatic run_trigger();
    longint first_edge;
    longint clear_low;
    longint clear_high;
    longint burst[$];
    int low_count;
    int high_count;
    int tag;
    bit [15:0] value;

    power_up(1);

    // Underrun at power-up consumes the first shot
    fire(0);
    expect_outcome(TRIG_UNDERRUN, "trigger before any tile");
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end
    wait_shot_ready();
    fire(1);
    expect_outcome(TRIG_PLAY, "shot after the consumed one");
    wait_idle();

    // Underrun while the oldest shot still renders
    queue_tile(TILE_SCENE);
    wait_feed_empty();
    wait_cycles(40);
    fire(2);
    expect_outcome(TRIG_UNDERRUN, "trigger during a render");
    queue_tile(TILE_SCENE);
    wait_shot_ready();
    fire(3);
    expect_outcome(TRIG_PLAY, "shot after a consumed render");
    wait_idle();
    check_counters("underruns");

    // Back-to-back pairs on every lane and lane step, and 2047 apart
    for (int lane = 0; lane < 4; lane++)
      trigger_pair(lane, SHOT_SPACING + lane);
    trigger_pair(3, SHOT_SPACING);
    trigger_pair(2, SHOT_SPACING - 1);
    trigger_pair(0, SHOT_SPACING - 1);
    check_counters("pairs");

    // Triggers during playback with nothing else queued
    queue_tile(TILE_SCENE);
    wait_shot_ready();
    first_edge = cycle + 2;
    fire_at(first_edge, 1);
    fire_at(first_edge + 1, 2);
    expect_outcome(TRIG_OVERRUN, "trigger one cycle after a play");
    fire_at(first_edge + 300, 0);
    expect_outcome(TRIG_OVERRUN, "trigger in mid-playback");
    fire_at(first_edge + 511, 0);
    expect_outcome(TRIG_OVERRUN, "trigger 2043 samples after a play");
    send_lost(3);
    queue_tile(TILE_SCENE);
    wait_shot_ready();
    fire(3);
    expect_outcome(TRIG_PLAY, "shot after three consumed lost slots");
    wait_idle();
    check_counters("overruns");

    // Trigger time wrapping through 2^16
    prepare_two();
    first_edge = cycle + 2;
    fire(0, 1'b1, 16'd65530);
    fire_time_at(first_edge + 512, 16'(65530 + 2048));
    expect_outcome(TRIG_PLAY, "2048 samples across the wrap");
    wait_idle();
    prepare_two();
    first_edge = cycle + 2;
    fire(0, 1'b1, 16'd65533);
    fire_time_at(first_edge + 511, 16'(65533 + 2047));
    expect_outcome(TRIG_OVERRUN, "2047 samples across the wrap");
    queue_tile(TILE_SCENE);
    wait_shot_ready();
    fire(0);
    expect_outcome(TRIG_PLAY, "shot after the wrap overrun");
    wait_idle();

    // A finished shot never overruns, whatever its time
    queue_tile(TILE_SCENE);
    wait_shot_ready();
    fire(0, 1'b1, 16'(last_play_time + 100));
    expect_outcome(TRIG_PLAY, "trigger time close to a finished shot");
    wait_idle();
    check_counters("wrap");

    // Overruns on every cycle, with a counter clear landing among them
    queue_tile(TILE_SCENE);
    wait_shot_ready();
    fire(0);
    wait_cycles(20);
    tag = ring_post(node_id, 1'b1, ADDR_OVERRUNS, 16'($urandom));
    burst.delete();
    repeat (160) begin
      burst.push_back(cycle + 2);
      fire(1);
    end
    ring_wait(tag);
    if (ring_log[tag % RING_LOG].status != RING_DONE)
      fail("OVERRUNS clear not answered DONE");
    clear_low  = edge_at(ring_log[tag % RING_LOG].byte4_time);
    clear_high = edge_at(ring_log[tag % RING_LOG].byte4_time + 7.0 * ring_period);
    low_count  = 0;
    high_count = 0;
    foreach (burst[i]) begin
      low_count  += (burst[i] > clear_low + 1);
      high_count += (burst[i] > clear_high);
    end
    ring_read(ADDR_OVERRUNS, value);
    $display("OVERRUNS after a clear inside 160 overruns: %0d, allowed %0d to %0d", value,
             high_count, low_count);
    if (value < high_count || value > low_count)
      fail($sformatf("OVERRUNS %0d after a clear, expected %0d to %0d", value, high_count, low_count));
    if (high_count == 0 || low_count == 160)
      fail("counter clear did not land inside the burst");
    overruns_model = value;
    send_lost(160);
    queue_tile(TILE_SCENE);
    wait_shot_ready();
    fire(2);
    expect_outcome(TRIG_PLAY, "shot after 160 consumed lost slots");
    wait_idle();
    check_counters("overrun burst");

    // UNDERRUNS saturates; pairing is lost past 255 consumed shots, so a reset follows
    for (int i = 0; i < 65540; i++)
      fire(i % 4);
    ring_read_expect(ADDR_UNDERRUNS, 16'hFFFF, "saturated UNDERRUNS");
    ring_write(ADDR_UNDERRUNS, 16'h0000);
    ring_read_expect(ADDR_UNDERRUNS, 16'h0000, "cleared UNDERRUNS");
    core_reset(RESET_MIN);
    enable();
    auto_trigger = 1'b1;
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end
    wait_idle();
    check_counters("after saturation");
  endtask

  // Register ring: map, tables, framing, counters, status, reset refusal and BUSY
  function automatic bit [3:0] other_node();
    bit [3:0] node;
    node = 4'($urandom);
    if (node == node_id)
      node = node + 4'd1;
    return node;
  endfunction

  function automatic void post_foreign();
    int tag;
    tag = ring_post(other_node(), 1'($urandom), 16'($urandom), 16'($urandom));
  endfunction

  function automatic bit [15:0] model_read(bit [15:0] address);
    int part;
    int entry;
    if (address == ADDR_ID)
      return ID_VALUE;
    if (address >= 16'h1000 && address < 16'h2000) begin
      part  = (address - 16'h1000) / 16'h400;
      entry = table_entry(tables_model[part], part, (address - 16'h1000) % 16'h400);
      return (entry < 0) ? 16'h0000 : 16'(entry);
    end
    return 16'h0000;
  endfunction

  task automatic read_tables_back(int first_part, int last_part);
    int tags[$];
    bit [15:0] addresses[$];
    int tag;
    for (int p = first_part; p <= last_part; p++)
      for (int a = 0; a < 16'h400; a++)
        if (table_entry(tables_model[p], p, a) >= 0 || a % 61 == 0) begin
          tag = ring_post(node_id, 1'b0, part_address(p, a), 16'($urandom));
          tags.push_back(tag);
          addresses.push_back(part_address(p, a));
          if ($urandom_range(0, 3) == 0)
            post_foreign();
        end
    ring_wait_all();
    foreach (tags[i]) begin
      if (ring_log[tags[i] % RING_LOG].status != RING_DONE)
        fail($sformatf("table read of %04h answered %02h", addresses[i],
                       ring_log[tags[i] % RING_LOG].status));
      else if (ring_log[tags[i] % RING_LOG].read_data != model_read(addresses[i]))
        fail($sformatf("table read of %04h gave %04h, expected %04h", addresses[i],
                       ring_log[tags[i] % RING_LOG].read_data, model_read(addresses[i])));
    end
  endtask

  task automatic run_ring();
    bit [15:0] unlisted[20] = '{16'h0007, 16'h0008, 16'h00FF, 16'h0100, 16'h0101, 16'h0FFF,
                                16'h2400, 16'h2440, 16'h3000, 16'h3041, 16'h5081, 16'h9001,
                                16'hA000, 16'hFFFF, 16'h1060, 16'h1100, 16'h17FE, 16'h1C7F,
                                16'h00F0, 16'h2FFF};
    int alias_targets[7] = '{16'h000, 16'h03F, 16'h040, 16'h041, 16'h05F, 16'h081, 16'h3FF};
    bit [15:0] value;
    bit [15:0] read_data;
    bit [7:0]  status;
    int tag;
    int tag_short;
    int tag_long;
    int beats_before;
    realtime edge_time;
    realtime gap;
    int entry;
    int read_tag;
    int late_answers;
    int done_answers;
    bit [15:0] address;

    power_up(1);

    // Identity, control and status at rest
    ring_read_expect(ADDR_ID, ID_VALUE, "ID");
    ring_write(ADDR_ID, 16'h1234);
    ring_read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    ring_write(ADDR_CONTROL, 16'hFFFF);
    ring_read_expect(ADDR_CONTROL, 16'h0001, "CONTROL");
    status_expect(16'h0000, "at rest");

    // A disabled feed takes no beat
    ring_write(ADDR_CONTROL, 16'h0000);
    ring_read_expect(ADDR_CONTROL, 16'h0000, "CONTROL cleared");
    beats_before = beats_accepted;
    queue_tile(TILE_SCENE);
    wait_cycles(400);
    if (beats_accepted != beats_before)
      fail("beats taken while CONTROL.ENABLE is 0");
    enable();
    wait_feed_empty();
    wait_shot_ready();

    // STATUS with a shot waiting, then playing
    status_expect(STATUS_READY, "with a shot waiting");
    fire(2);
    wait_cycles(60);
    status_expect(STATUS_PLAYING, "while playing");
    wait_idle();

    // Unlisted addresses read 0 and ignore writes
    foreach (unlisted[i]) begin
      ring_write(unlisted[i], 16'($urandom) & 16'hFFFE);
      ring_read_expect(unlisted[i], 16'h0000, "unlisted address");
      post_foreign();
    end
    ring_read_expect(ADDR_CONTROL, 16'h0001, "CONTROL after unlisted writes");
    for (int a = 0; a < 8; a++)
      ring_read_expect(ADDR_BROADCAST + 16'(seed_address(a)), 16'h0000, "broadcast read");
    for (int p = 0; p < 4; p++)
      foreach (alias_targets[i])
        ring_read_expect(part_address(p, alias_targets[i]), model_read(part_address(p, alias_targets[i])),
                         "table entry after unlisted writes");

    // Every table entry of every partition, distinct per partition
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 64; g++)
        write_part_entry(p, weight_address(g), 16'($urandom));
      for (int i = 0; i < 32; i++)
        write_part_entry(p, seed_address(i), 16'(standard_seed(i) + $urandom_range(0, 400) - 200));
      for (int ph = 0; ph < 16; ph++)
        for (int t = 0; t < TAPS; t++)
          write_part_entry(p, kernel_address(ph, t), 16'($urandom));
      for (int a = 16'h3FF; a > 16'h3F0; a--)
        write_part_entry(p, a, 16'($urandom));
      post_foreign();
    end
    ring_wait_all();
    read_tables_back(0, 3);

    // Renders with tables that differ per partition
    auto_trigger     = 1'b1;
    auto_random_lane = 1'b1;
    queue_tile(TILE_SCENE);
    queue_tile(TILE_RANDOM);
    wait_idle();

    // Frames that end before byte 5 have no effect, those that end later are carried out
    for (int length = 1; length <= 4; length++) begin
      tag = ring_post(node_id, 1'b1, ADDR_CONTROL, 16'h0000, length, 1'b1);
      ring_post_gap($urandom_range(0, 2));
    end
    ring_wait_all();
    ring_read_expect(ADDR_CONTROL, 16'h0001, "CONTROL after short frames");
    for (int length = 5; length < FRAME_BYTES; length++) begin
      value = 16'($urandom);
      tag = ring_post(node_id, 1'b1, part_address(length % 4, seed_address(length)), value, length, 1'b1);
      ring_wait(tag);
      wait_cycles(100);
      table_write(tables_model[length % 4], seed_address(length), value);
      ring_read_expect(part_address(length % 4, seed_address(length)), value, "write in a cut frame");
    end

    // Counters count, read back and clear on a write
    auto_trigger = 1'b0;
    send_lost(2);
    auto_trigger = 1'b1;
    wait_idle();
    auto_trigger = 1'b0;
    fire(0);
    expect_outcome(TRIG_UNDERRUN, "trigger with nothing waiting");
    repeat (2) begin
      queue_tile(TILE_SCENE);
    end
    wait_shot_ready();
    fire(1);
    fire(2);
    expect_outcome(TRIG_OVERRUN, "trigger one cycle after a play");
    send_lost(1);
    wait_idle();
    check_counters("counters");
    ring_write(ADDR_RENDERED, 16'h5555);
    ring_read_expect(ADDR_RENDERED, 16'h0000, "TILES_RENDERED cleared");
    ring_read_expect(ADDR_ERRORS, 16'(lost_closed), "TILE_ERRORS beside a clear");
    ring_write(ADDR_ERRORS, 16'hFFFF);
    ring_read_expect(ADDR_ERRORS, 16'h0000, "TILE_ERRORS cleared");
    ring_read_expect(ADDR_UNDERRUNS, 16'(underruns_model), "UNDERRUNS beside a clear");
    ring_write(ADDR_UNDERRUNS, 16'h0001);
    ring_read_expect(ADDR_UNDERRUNS, 16'h0000, "UNDERRUNS cleared");
    ring_read_expect(ADDR_OVERRUNS, 16'(overruns_model), "OVERRUNS beside a clear");
    ring_write(ADDR_OVERRUNS, 16'h8000);
    ring_read_expect(ADDR_OVERRUNS, 16'h0000, "OVERRUNS cleared");
    good_closed     = 0;
    lost_closed     = 0;
    underruns_model = 0;
    overruns_model  = 0;

    // Accesses while the core is in reset are refused and have no effect
    core_reset_assert();
    wait_ring(2);
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: ring_access(1'b1, ADDR_CONTROL, 16'h0001, read_data, status);
        1: ring_access(1'b1, part_address(2, weight_address(5)), 16'h00A5, read_data, status);
        2: ring_access(1'b1, ADDR_BROADCAST + 16'(seed_address(9)), 16'h1234, read_data, status);
        3: ring_access(1'b0, ADDR_ID, 16'h0000, read_data, status);
        4: ring_access(1'b0, part_address(1, seed_address(0)), 16'h0000, read_data, status);
        default: ring_access(1'b1, ADDR_OVERRUNS, 16'h0000, read_data, status);
      endcase
      if (status != RING_REFUSED)
        fail($sformatf("access %0d in core reset answered %02h", i, status));
      post_foreign();
    end
    wait_ring(3);
    core_reset_release();
    wait_ring(4);
    status_expect(STATUS_CLEARING, "right after a core reset", STATUS_CLEARING);
    ring_read_expect(ADDR_CONTROL, 16'h0000, "CONTROL after a refused write");
    read_tables_back(1, 2);
    wait_cycles(400);
    status_expect(16'h0000, "after clearing");

    // First access after a core reset: refused only until two ring cycles after it
    for (int k = 0; k < 8; k++) begin
      core_reset_assert();
      wait_ring(5);
      tag = ring_post(node_id, 1'b1, ADDR_CONTROL, 16'h0001);
      edge_time = $realtime + ring_period / 2.0 + 5.0 * ring_period;
      gap = 1.0 + real'(k) * 20.0 + real'($urandom_range(0, 15000)) / 1000.0;
      #(edge_time - gap - $realtime);
      core_reset_release();
      ring_wait(tag);
      status = ring_log[tag % RING_LOG].status;
      $display("access %.1f ns after the end of a core reset: status %02h", gap, status);
      if (gap > 2.0 * ring_period + 1.0 && status != RING_DONE)
        fail($sformatf("access %.1f ns after a core reset answered %02h", gap, status));
      if (status != RING_DONE && status != RING_REFUSED)
        fail($sformatf("access at the end of a core reset answered %02h", status));
      ring_read_expect(ADDR_CONTROL, (status == RING_DONE) ? 16'h0001 : 16'h0000,
                       "CONTROL after the first access");
    end

    // First access after a ring reset, as soon as the node passes bytes
    for (int k = 0; k < 3; k++) begin
      ring_reset(RESET_MIN + real'($urandom_range(0, 20000)) / 1000.0);
      tag = ring_post(node_id, 1'b0, ADDR_ID, 16'h0000);
      ring_wait(tag);
      if (ring_log[tag % RING_LOG].status != RING_DONE
          || ring_log[tag % RING_LOG].read_data != ID_VALUE)
        fail("first access after a ring reset");
    end

    // BUSY: a slow core clock keeps one access open past the next byte 4
    core_period = 120.0;
    wait_ring(4);
    value = 16'($urandom);
    tag_short = ring_post(node_id, 1'b1, part_address(1, seed_address(3)), value, 5, 1'b1);
    tag_long  = ring_post(node_id, 1'b1, part_address(1, seed_address(4)), 16'($urandom));
    ring_wait(tag_long);
    if (ring_log[tag_long % RING_LOG].status != RING_BUSY)
      fail($sformatf("access behind an open one answered %02h, expected BUSY",
                     ring_log[tag_long % RING_LOG].status));
    wait_ring(40);
    tag_short = ring_post(node_id, 1'b0, ADDR_ID, 16'h0000, 5, 1'b1);
    tag_long  = ring_post(node_id, 1'b0, ADDR_ID, 16'h0000);
    ring_wait(tag_long);
    if (ring_log[tag_long % RING_LOG].status != RING_BUSY)
      fail("read behind an open one not answered BUSY");
    wait_ring(40);
    core_period = run_core_period;
    wait_ring(4);
    table_write(tables_model[1], seed_address(3), value);
    ring_read_expect(part_address(1, seed_address(3)), value, "write before a BUSY one");
    ring_read_expect(part_address(1, seed_address(4)), model_read(part_address(1, seed_address(4))),
                     "write refused as BUSY");
    ring_read_expect(part_address(3, 16'h3FF), 16'h0003, "part_id of u_part3");

    // Table writes read back in the very next frame
    for (int p = 0; p < 5; p++)
      for (int i = 0; i < 6; i++) begin
        case (i % 3)
          0:       entry = weight_address($urandom_range(0, 63));
          1:       entry = seed_address($urandom_range(0, 31));
          default: entry = kernel_address($urandom_range(0, 15), $urandom_range(0, TAPS - 1));
        endcase
        value   = 16'($urandom);
        address = (p == 4) ? ADDR_BROADCAST + 16'(entry) : part_address(p, entry);
        tag      = ring_post(node_id, 1'b1, address, value);
        address  = part_address((p == 4) ? i % 4 : p, entry);
        read_tag = ring_post(node_id, 1'b0, address, 16'($urandom));
        ring_wait(read_tag);
        if (ring_log[tag % RING_LOG].status != RING_DONE || ring_log[read_tag % RING_LOG].status != RING_DONE)
          fail("table write and read-back in consecutive frames not answered DONE");
        else if (ring_log[read_tag % RING_LOG].read_data != model_read(address))
          fail($sformatf("table entry %04h read back in the next frame as %04h, expected %04h", address,
                         ring_log[read_tag % RING_LOG].read_data, model_read(address)));
      end

    // Late answers. The gap bytes cover the round trip only at the full core
    // rate, so a slower core clock moves the acknowledge past byte 11. Any
    // status with DONE must still carry the read data, and the sweep must
    // cross from DONE to late answers.
    late_answers = 0;
    done_answers = 0;
    for (int step = 0; step < 30; step++) begin
      core_period = 26.0 + 1.25 * real'(step);
      wait_ring(4);
      address = (step % 2) ? ADDR_ID : part_address(step % 4, seed_address(step));
      tag = ring_post(node_id, 1'b0, address, 16'($urandom));
      ring_wait(tag);
      status = ring_log[tag % RING_LOG].status;
      if (status == RING_DONE) begin
        done_answers++;
        if (ring_log[tag % RING_LOG].read_data != model_read(address))
          fail($sformatf("read of %04h with a %.2f ns core clock answered DONE with %04h, expected %04h",
                         address, core_period, ring_log[tag % RING_LOG].read_data, model_read(address)));
      end else if (status == 8'h00) begin
        late_answers++;
      end else begin
        fail($sformatf("read with a %.2f ns core clock answered %02h", core_period, status));
      end
      wait_ring(60);
    end
    core_period = run_core_period;
    wait_ring(4);
    $display("slow core: %0d reads answered DONE, %0d late", done_answers, late_answers);
    if (done_answers == 0 || late_answers == 0)
      fail("slow-core sweep did not cross the answer bytes");
  endtask

  // Resets: first shots, mid-render and mid-drain, mid-traffic, and through a ring transfer
  bit     traffic_on;
  bit     traffic_running;
  realtime core_reset_start;
  realtime core_reset_end;
  realtime ring_reset_start;
  realtime ring_reset_end;

  // Reads of ID and frames for other nodes while resets come and go
  task automatic ring_traffic();
    int tag;
    realtime byte4;
    traffic_running = 1'b1;
    while (traffic_on) begin
      post_foreign();
      tag = ring_post(node_id, 1'b0, ADDR_ID, 16'($urandom));
      ring_wait(tag);
      byte4 = ring_log[tag % RING_LOG].byte4_time;
      if (ring_log[tag % RING_LOG].dropped) begin
        // A ring reset still in progress also drops the frames queued behind it
        if (ring_reset_start <= ring_reset_end && ring_reset_end < byte4 - 14.0 * ring_period)
          fail("ring frame dropped with no ring reset");
      end else if (ring_log[tag % RING_LOG].status == RING_DONE) begin
        if (ring_log[tag % RING_LOG].read_data != ID_VALUE)
          fail($sformatf("ID read in traffic gave %04h", ring_log[tag % RING_LOG].read_data));
      end else if (ring_log[tag % RING_LOG].status == RING_REFUSED) begin
        if (!(byte4 >= core_reset_start - 5.0 * ring_period
              && byte4 <= core_reset_end + 2.0 * ring_period + 1.0))
          fail($sformatf("ID read refused %.1f ns after a core reset", byte4 - core_reset_end));
      end else begin
        fail($sformatf("ID read in traffic answered %02h", ring_log[tag % RING_LOG].status));
      end
    end
    traffic_running = 1'b0;
  endtask

  task automatic apply_resets(int kind, realtime length);
    if (kind != 1) begin
      core_reset_start = $realtime;
      core_reset_assert();
    end
    if (kind != 0) begin
      ring_reset_start = $realtime;
      ring_reset_assert();
    end
    #(length);
    if (kind != 0) begin
      ring_reset_release();
      ring_reset_end = $realtime;
    end
    if (kind != 1) begin
      core_reset_release();
      core_reset_end = $realtime;
    end
  endtask

  function automatic string reset_name(int kind);
    case (kind)
      0:       return "core reset";
      1:       return "ring reset";
      default: return "both resets";
    endcase
  endfunction

  task automatic run_reset();
    longint latency;
    longint start;
    longint points[4];
    int tag;
    int base;
    int target;
    int position;
    int neighbours[4];
    bit [15:0] old_value;
    bit [15:0] new_value;
    bit [15:0] value;
    bit [7:0]  status;
    bit        write;
    int        played_before;

    power_up(1);

    // First shot after power-up, and how long a lone tile takes
    queue_tile(TILE_WINDOW, 300, 100, 255);
    wait_feed_empty();
    start = last_close_cycle;
    wait_shot_ready();
    latency = cycle - start;
    $display("lone tile: dac_shot_ready %0d cycles after its last beat", latency);
    if (latency < 512)
      fail("shot complete sooner than a render and a drain can take");
    fire(1);
    wait_idle();

    // Core reset in mid-render and in mid-drain, then a tile on other bins
    points = '{latency / 4, latency / 2 - 40, latency - 200, latency - 40};
    foreach (points[i]) begin
      queue_tile(TILE_WINDOW, 300, 100, 255);
      wait_feed_empty();
      while (step_cycle < last_close_cycle + points[i])
        @(core_tick);
      #($urandom_range(100, 6000) / 1000.0);
      core_reset(RESET_MIN);
      enable();
      queue_tile(TILE_WINDOW, 1200, 100, 255);
      wait_shot_ready();
      fire(i % 4);
      wait_idle();
      check_counters($sformatf("reset %0d cycles after the last beat", points[i]));
    end

    // Triggers in a core reset are ignored
    core_reset_assert();
    repeat (4) begin
      fire($urandom_range(0, 3));
      wait_cycles(3);
    end
    #(RESET_MIN);
    core_reset_release();
    if (triggers_in_reset != 4)
      fail("bench sent no trigger in reset");
    enable();
    queue_tile(TILE_SCENE);
    wait_shot_ready();
    fire(0);
    expect_outcome(TRIG_PLAY, "first trigger after triggers in reset");
    wait_idle();
    check_counters("triggers in reset");

    // Triggers on the last edge in reset and the first edge out of it
    for (int lane = 0; lane < 4; lane += 3) begin
      core_reset_assert();
      #(RESET_MIN);
      @(core_tick);
      core_reset_release();
      fire_on_edge(core_release_cycle + RELEASE_EDGES - 1, lane);
      fire_on_edge(core_release_cycle + RELEASE_EDGES, lane);
      ring_read_expect(ADDR_UNDERRUNS, 16'(underruns_model), "UNDERRUNS after triggers at the reset release");
      enable();
      send_lost(1);
      queue_tile(TILE_SCENE);
      wait_shot_ready();
      fire(lane);
      expect_outcome(TRIG_PLAY, "shot after triggers at the reset release");
      wait_idle();
      check_counters($sformatf("triggers at the reset release, lane %0d", lane));
    end

    // Reset in mid-playback and mid-render. The read registers of the shot
    // buffers still hold shot data, which all-zero shots must not show on any
    // lane: lane 3 takes three lanes from the previous word, lane 0 none.
    for (int round = 0; round < 2; round++) begin
      auto_trigger = 1'b0;
      repeat (2) begin
        queue_tile(TILE_WINDOW, 300, 400, 255);
      end
      wait_shot_ready();
      fire($urandom_range(0, 3));
      wait_cycles(100 + 60 * round);
      #($urandom_range(100, 6000) / 1000.0);
      core_reset(RESET_MIN);
      enable();
      played_before = played_model;
      send_lost(4);
      for (int zero = 0; zero < 4; zero++) begin
        wait_shot_ready();
        fire((zero < 2) ? 3 : 0);
        expect_outcome(TRIG_PLAY, "all-zero shot after a reset in mid-playback");
        wait_cycles(520);
      end
      if (played_model != played_before + 4)
        fail("all-zero shots after the reset not played");
      auto_trigger = 1'b1;
      queue_tile(TILE_SCENE);
      wait_idle();
      check_counters("reset in mid-playback");
    end

    // Each reset alone and both together in mid-traffic, at the minimum length
    traffic_on = 1'b1;
    fork
      ring_traffic();
    join_none
    for (int round = 0; round < 6; round++) begin
      auto_trigger     = 1'b1;
      auto_random_lane = 1'b1;
      repeat (3) begin
        queue_tile(TILE_SCENE, 0, 0, 0, BEATS - 1, round % 2);
      end
      wait_cycles($urandom_range(200, 1500));
      #($urandom_range(0, 6666) / 1000.0);
      apply_resets(round % 3, RESET_MIN);
      if (round % 3 != 1) begin
        enable();
        auto_trigger     = 1'b1;
        auto_random_lane = 1'b1;
        repeat (2) begin
          queue_tile(TILE_SCENE);
        end
      end
      wait_idle();
      check_counters($sformatf("%s in traffic", reset_name(round % 3)));
    end
    traffic_on = 1'b0;
    while (traffic_running)
      @(ring_tick);

    // A reset in each cycle of a ring transfer never acts on a mixed address or data
    for (int cut = 0; cut < 18; cut++)
      for (int kind = 0; kind < 3; kind++) begin
        base   = seed_address($urandom_range(0, 31) & 5'b11010);
        target = base ^ 5'b00101;
        neighbours = '{base, target, base ^ 1, base ^ 4};
        value = 16'($urandom);
        ring_write(part_address(0, base), value);
        write = (cut + kind) % 2 == 0;
        old_value = model_read(part_address(0, target));
        new_value = 16'($urandom);
        tag = ring_post(node_id, write, part_address(0, target), new_value);
        position = 0;
        while (position < cut) begin
          wait_ring(1);
          if (drive_byte.tag == tag || ring_log[tag % RING_LOG].finished)
            position++;
        end
        #($urandom_range(0, 49000) / 1000.0);
        apply_resets(kind, RESET_MIN);
        ring_wait(tag);
        status = ring_log[tag % RING_LOG].status;
        wait_ring_awake();
        wait_ring(3);
        if (status == RING_DONE && !write && ring_log[tag % RING_LOG].read_data != old_value)
          fail($sformatf("read cut by a %s at byte %0d gave %04h, expected %04h", reset_name(kind),
                         cut, ring_log[tag % RING_LOG].read_data, old_value));
        foreach (neighbours[i]) begin
          ring_read(part_address(0, neighbours[i]), value);
          if (neighbours[i] == target && write && value == new_value)
            table_write(tables_model[0], target, new_value);
          else if (neighbours[i] == target && write && status == RING_DONE)
            fail($sformatf("write cut by a %s at byte %0d answered DONE without effect",
                           reset_name(kind), cut));
          if (value != model_read(part_address(0, neighbours[i])))
            fail($sformatf("%s at byte %0d of a transfer: table entry %03h holds %04h, expected %04h",
                           reset_name(kind), cut, neighbours[i], value,
                           model_read(part_address(0, neighbours[i]))));
        end
        if (kind != 1)
          enable();
      end

    // Tables back to standard seeds for the last shot
    for (int i = 0; i < 32; i++)
      write_part_entry(0, seed_address(i), 16'(standard_seed(i)));
    ring_wait_all();
    auto_trigger = 1'b1;
    queue_tile(TILE_SCENE);
    wait_idle();
    check_counters("after the transfer cuts");
  endtask

  // STATUS.CLIPPED: exact sums at the full scale, set and clear at one edge, resets

  // Time of a core edge, recorded for past edges and extrapolated for later ones
  function automatic realtime core_edge_at(longint edge_index);
    if (edge_index <= cycle)
      return core_edge_time[edge_index % EDGE_LOG];
    return core_edge_time[cycle % EDGE_LOG] + real'(edge_index - cycle) * core_period;
  endfunction

  function automatic realtime ring_edge_after(realtime when);
    realtime edge_time;
    edge_time = ring_edge_time;
    while (edge_time <= when)
      edge_time += ring_period;
    return edge_time;
  endfunction

  // Core edge that carries out an access whose byte 4 was sampled at byte4_time,
  // or -1 when a core edge follows that ring edge within 1 ns
  function automatic longint access_edge(realtime byte4_time);
    longint n;
    n = cycle;
    while (core_edge_time[(n - 1) % EDGE_LOG] > byte4_time)
      n--;
    if (core_edge_time[n % EDGE_LOG] - byte4_time <= 1.0)
      return -1;
    return n + 3;
  endfunction

  // Code edges of the tile's clipped words, for a shot complete at shot_edge
  function automatic void tile_clip_edges(longint shot_edge, output longint edges[$]);
    edges.delete();
    foreach (clip_tile_words[i])
      if (clip_tile_words[i])
        edges.push_back(shot_edge + code_edge_offset(8 * i));
  endfunction

  task automatic wait_shot_edge(output longint shot_edge);
    longint stop;
    stop = core_ticks + 6000;
    while (!shot_ready && core_ticks <= stop)
      @(core_tick);
    shot_edge = step_cycle;
    if (!shot_ready)
      fail("dac_shot_ready never rose");
  endtask

  // Clip tile at the full feed rate, returning the edge at which its shot is complete
  longint clip_shot_edge;
  event   clip_shot_request;
  event   clip_shot_done;

  task automatic clip_shot(output longint shot_edge);
    -> clip_shot_request;
    @(clip_shot_done);
    shot_edge = clip_shot_edge;
  endtask

  always @(clip_shot_request) begin
    queue_tile(TILE_CLIP);
    wait_feed_empty();
    wait_shot_edge(clip_shot_edge);
    check_latency(clip_shot_edge, "");
    -> clip_shot_done;
  end

  function automatic void check_latency(longint shot_edge, string what);
    longint latency;
    int parity;
    latency = shot_edge - last_close_cycle;
    parity  = int'(last_close_cycle % 2);
    if (shot_latency[parity] == 0) begin
      shot_latency[parity] = latency;
      $display("CLIP shot complete %0d edges after a last beat at an edge of parity %0d", latency, parity);
    end else if (latency != shot_latency[parity]) begin
      fail($sformatf("%sshot complete %0d edges after its last beat, an earlier one took %0d", what,
                     latency, shot_latency[parity]));
    end
  endfunction

  // Clip tile with a STATUS access carried out `offset` edges from the code edge
  // of `word`. The last beat is held back until the predicted drain puts that
  // edge four core edges behind a ring edge, which then samples byte 4. The
  // outcome is judged from the edges that happened, so a missed aim fails on
  // its own and still checks the result.
  bit    aim_write;
  int    aim_word;
  int    aim_offset;
  string aim_what;
  bit    aim_clipped;
  event  aim_request;
  event  aim_done;

  task automatic aimed_shot(bit write, int word, int offset, string what, output bit clipped);
    aim_write  = write;
    aim_word   = word;
    aim_offset = offset;
    aim_what   = what;
    -> aim_request;
    @(aim_done);
    clipped = aim_clipped;
  endtask

  always @(aim_request) begin
    aimed_shot_run(aim_write, aim_word, aim_offset, aim_what, aim_clipped);
    -> aim_done;
  end

  task automatic aimed_shot_run(bit write, int word, int offset, string what, output bit clipped);
    int first_beat;
    int delay;
    int tag;
    longint close_edge;
    longint target;
    longint shot_edge;
    longint done_edge;
    longint clips[$];
    longint writes[$];
    realtime ring_edge;
    realtime post_time;
    feed_beat_t beat;
    bit start;
    longint start_tick;
    bit [15:0] read_value;
    string edge_list;

    if (!clip_known || clip_pending.size() > 0)
      fail($sformatf("%s: bench starts with no definite CLIPPED", what));
    start = clip_value;
    start_tick = core_ticks;
    first_beat = beats_accepted;
    queue_tile(TILE_CLIP, 0, 0, 0, -1, 0, BEATS - 1);
    while (beats_accepted < first_beat + BEATS - 1 && feed_q.size() > 0 && core_ticks < start_tick + 4000)
      @(core_tick);
    if (feed_q.size() > 0)
      fail($sformatf("%s: scene feed stalled", what));

    for (delay = 0; delay < 40; delay++) begin
      close_edge = step_cycle + 2 + delay;
      if (shot_latency[close_edge % 2] == 0)
        continue;
      target     = close_edge + shot_latency[close_edge % 2] + code_edge_offset(8 * word) + offset;
      ring_edge  = ring_edge_after(core_edge_at(target - 4) + 0.5);
      if (ring_edge < core_edge_at(target - 3) - 1.0 && ring_edge - 5.5 * ring_period > $realtime + ring_period)
        break;
    end
    if (delay == 40)
      fail($sformatf("%s: no ring edge found for the aim", what));
    beat.data = tile[BEATS - 1];
    beat.last = 1'b1;
    beat.gap  = 0;
    feed_q.push_back(beat);
    feed_gap = delay;

    // Byte 0 goes out at the ring edge after the post
    post_time = ring_edge - 5.5 * ring_period;
    while ($realtime < post_time - 0.01)
      @(ring_tick);
    if ($realtime > post_time + 0.01 || ring_tx_q.size() > 0 || ring_pending.size() > 0 || drive_byte.valid)
      fail($sformatf("%s: bench missed the ring slot", what));
    tag = ring_post(node_id, write, ADDR_STATUS, 16'($urandom));
    wait_shot_edge(shot_edge);
    ring_wait(tag);

    if (last_close_cycle != close_edge)
      fail($sformatf("%s: last beat taken at edge %0d, meant %0d", what, last_close_cycle, close_edge));
    check_latency(shot_edge, {what, ": "});
    if (ring_log[tag % RING_LOG].status != RING_DONE)
      fail($sformatf("%s: aimed access answered %02h", what, ring_log[tag % RING_LOG].status));
    done_edge = access_edge(ring_log[tag % RING_LOG].byte4_time);
    if (done_edge < 0)
      fail($sformatf("%s: a core edge follows byte 4 within 1 ns", what));
    tile_clip_edges(shot_edge, clips);
    edge_list = "";
    foreach (clips[i])
      edge_list = {edge_list, $sformatf(" S%0d", clips[i] - shot_edge)};
    $display("CLIP %s: shot complete at edge S = %0d, clipped codes at%s, %s at S%0d (byte 4 %.3f ns before edge %0d)",
             what, shot_edge, edge_list, write ? "write" : "read", done_edge - shot_edge,
             core_edge_time[(done_edge - 3) % EDGE_LOG] - ring_log[tag % RING_LOG].byte4_time, done_edge - 3);
    if (done_edge != shot_edge + code_edge_offset(8 * word) + offset)
      fail($sformatf("%s: access carried out at edge %0d, aimed at %0d", what, done_edge,
                     shot_edge + code_edge_offset(8 * word) + offset));

    if (write) begin
      writes.push_back(done_edge);
    end else begin
      read_value = status_value(1'b0, 1'b0, 1'b0,
                                clipped_read(start, shot_edge - DRAIN_WORDS - 2, done_edge, clips, writes));
      if (ring_log[tag % RING_LOG].read_data != read_value)
        fail($sformatf("%s: read gave %04h, expected %04h", what, ring_log[tag % RING_LOG].read_data,
                       read_value));
    end
    clipped = clipped_after(start, shot_edge - DRAIN_WORDS - 2, shot_edge, clips, writes);
    clip_settled(clipped);
  endtask

  task automatic clip_tile_reset();
    clip_bins.delete();
    clip_totals.delete();
    clip_alone.delete();
  endtask

  // Steps used several times: a played shot with exactly 16,384 on one bin, and
  // a write to STATUS with a read behind it
  int    clip_step_word;
  int    clip_step_lane;
  string clip_step_what;
  event  clip_once_request;
  event  clip_clear_request;
  event  clip_step_done;

  task automatic clip_once(int word, int lane);
    clip_step_word = word;
    clip_step_lane = lane;
    -> clip_once_request;
    @(clip_step_done);
  endtask

  task automatic clip_clear(string what);
    clip_step_what = what;
    -> clip_clear_request;
    @(clip_step_done);
  endtask

  always @(clip_once_request) begin : clip_once_step
    longint shot_edge;
    clip_tile_reset();
    clip_aim_add(8 * clip_step_word + clip_step_lane, 16384);
    clip_shot(shot_edge);
    status_expect(STATUS_READY, $sformatf("with a sum of 16384 on bin %0d waiting",
                                          8 * clip_step_word + clip_step_lane), 16'h0007, 1'b1);
    fire(clip_step_lane % 4);
    wait_idle();
    -> clip_step_done;
  end

  always @(clip_clear_request) begin
    ring_write(ADDR_STATUS, 16'($urandom));
    status_expect(16'h0000, clip_step_what, 16'h0007, 1'b1);
    -> clip_step_done;
  end

  task automatic run_clip();
    realtime gaps[5] = '{101.5, 104.0, 130.0, 70.0, 2.0};
    longint shot_edge;
    bit clipped;
    int tag;
    realtime edge_time;
    bit [7:0] status;
    bit [15:0] value;

    power_up(0);

    // Delta kernel at phase 0, so that a subsample adds to one bin alone
    for (int t = 0; t < TAPS; t++)
      tag = ring_post(node_id, 1'b1, ADDR_BROADCAST + 16'(kernel_address(0, t)), (t == HALF) ? 16'd255 : 16'd0);
    ring_wait_all();

    // At rest, and writes leave bits 2:0 alone
    status_expect(16'h0000, "after power-up", 16'h0007, 1'b1);
    ring_write(ADDR_STATUS, 16'hFFFF);
    status_expect(16'h0000, "after a write at rest", 16'h0007, 1'b1);

    // Sums of exactly 16,383 on every bin of a word and in one partition alone
    clip_tile_reset();
    for (int m = 0; m < 8; m++)
      clip_aim_add(8 * 12 + m, 16383);
    clip_aim_add(60, 16383, 1);
    clip_shot(shot_edge);
    status_expect(STATUS_READY, "with sums of 16383 waiting", 16'h0007, 1'b1);
    ring_write(ADDR_STATUS, 16'h0007);
    status_expect(STATUS_READY, "after a write with a shot waiting", 16'h0007, 1'b1);
    fire(0);
    wait_cycles(60);
    ring_write(ADDR_STATUS, 16'hFFFF);
    status_expect(STATUS_PLAYING, "after a write during playback", 16'h0007, 1'b1);
    wait_idle();
    status_expect(16'h0000, "after sums of 16383 played", 16'h0007, 1'b1);

    // Exactly 16,384 sets it; a read at the edge of that code still sees 0
    clip_tile_reset();
    clip_aim_add(8 * 20 + 5, 16384);
    aimed_shot(1'b0, 20, 0, "read at the clip edge", clipped);
    status_expect(STATUS_READY, "after a sum of 16384", 16'h0007, 1'b1);
    if (!clipped)
      fail("model left CLIPPED clear after a sum of 16384");
    fire(1);
    wait_idle();
    status_expect(16'h0000, "after the clipped shot played", 16'h0007, 1'b1);

    // Held through an unclipped shot and an all-zero one
    clip_tile_reset();
    for (int m = 0; m < 8; m += 3)
      clip_aim_add(8 * 15 + m, 16383);
    clip_shot(shot_edge);
    status_expect(STATUS_READY, "with an unclipped shot waiting", 16'h0007, 1'b1);
    fire(2);
    wait_idle();
    send_lost(1);
    wait_shot_ready();
    fire(3);
    wait_idle();
    status_expect(16'h0000, "after unclipped and all-zero shots", 16'h0007, 1'b1);

    // A write clears it, seen by a read in the very next frame
    tag = ring_post(node_id, 1'b1, ADDR_STATUS, 16'h5A5A);
    status_expect(16'h0000, "in the frame after a write", 16'h0007, 1'b1);
    if (ring_log[tag % RING_LOG].status != RING_DONE)
      fail("STATUS write not answered DONE");
    ring_read_expect(ADDR_CONTROL, 16'h0001, "CONTROL after a STATUS write");

    // A read one edge after the clip edge sees it set
    clip_tile_reset();
    clip_aim_add(8 * 22, 16384);
    aimed_shot(1'b0, 22, 1, "read one edge after the clip edge", clipped);
    status_expect(STATUS_READY, "after a read behind the clip edge", 16'h0007, 1'b1);
    fire(0);
    wait_idle();
    clip_clear("cleared after the aimed read");

    // Writes one edge before, at and after the last clipped code
    for (int offset = -1; offset <= 1; offset++) begin
      clip_tile_reset();
      clip_aim_add(8 * 14 + 2, 20000);
      clip_aim_add(8 * 17 + 4 + offset, 16384);
      aimed_shot(1'b1, 17, offset, $sformatf("write %0d edges from the last clip", offset), clipped);
      status_expect(STATUS_READY, $sformatf("after a write %0d edges from the last clip", offset),
                    16'h0007, 1'b1);
      fire(offset + 1);
      wait_idle();
      clip_clear($sformatf("cleared after a write %0d edges from the last clip", offset));
    end

    // A dropped shot's drain counts, a lost slot has none
    fire(3);
    expect_outcome(TRIG_UNDERRUN, "trigger ahead of a clipped tile");
    clip_tile_reset();
    clip_aim_add(8 * 18 + 1, 16384);
    queue_tile(TILE_CLIP);
    wait_feed_empty();
    check_counters("dropped clipped shot");
    status_expect(16'h0000, "after a dropped clipped shot", 16'h0007, 1'b1);
    clip_clear("cleared after a dropped shot");
    queue_tile(TILE_CLIP, 0, 0, 0, 300, 0, 301);
    wait_shot_ready();
    fire(1);
    wait_idle();
    status_expect(16'h0000, "after a lost slot of clipped content", 16'h0007, 1'b1);

    // Every counter holds a count before writes to STATUS
    clip_tile_reset();
    clip_aim_add(8 * 16 + 7, 16383);
    clip_shot(shot_edge);
    fire(1);
    fire(2);
    expect_outcome(TRIG_OVERRUN, "trigger one cycle after a play");
    send_lost(1);
    wait_idle();
    clip_once(16, 7);
    ring_write(ADDR_STATUS, 16'hFFFF);
    ring_write(ADDR_STATUS, 16'h0000);
    status_expect(16'h0000, "after writes with counts held", 16'h0007, 1'b1);
    ring_read_expect(ADDR_CONTROL, 16'h0001, "CONTROL after STATUS writes");
    for (int p = 0; p < 4; p++)
      ring_read_expect(part_address(p, 2), model_read(part_address(p, 2)), "table entry 2 after STATUS writes");
    check_counters("after STATUS writes");
    if (good_closed == 0 || lost_closed == 0 || underruns_model == 0 || overruns_model == 0)
      fail("bench left a counter at 0 before the STATUS writes");

    // Both pair sums at the full scale, then 16,384 from one partition alone
    clip_tile_reset();
    clip_aim_add(50, 4 * 65535);
    clip_shot(shot_edge);
    status_expect(STATUS_READY, "with a sum of 262140 waiting", 16'h0007, 1'b1);
    fire(2);
    wait_idle();
    clip_clear("cleared after a sum of 262140");
    clip_tile_reset();
    clip_aim_add(61, 16384, 2);
    clip_shot(shot_edge);
    status_expect(STATUS_READY, "with 16384 from one partition waiting", 16'h0007, 1'b1);
    fire(3);
    wait_idle();

    // A ring reset alone keeps the bit, set or clear
    for (int round = 0; round < 2; round++) begin
      status_expect(16'h0000, "before a ring reset", 16'h0007, 1'b1);
      ring_reset(RESET_MIN + real'($urandom_range(0, 20000)) / 1000.0);
      status_expect(16'h0000, "in the first access after a ring reset", 16'h0007, 1'b1);
      if (round == 0)
        clip_clear("cleared after a ring reset");
    end

    // A core reset alone clears it, for the first access the ring node lets through
    foreach (gaps[k]) begin
      clip_once(21, (3 * k + 2) % 8);
      status_expect(16'h0000, "before a core reset", 16'h0007, 1'b1);
      core_reset_assert();
      wait_ring(5);
      tag = ring_post(node_id, 1'b0, ADDR_STATUS, 16'($urandom));
      edge_time = $realtime + ring_period / 2.0 + 5.0 * ring_period;
      #(edge_time - gaps[k] - $realtime);
      core_reset_release();
      ring_wait(tag);
      status = ring_log[tag % RING_LOG].status;
      value  = ring_log[tag % RING_LOG].read_data;
      if (status == RING_DONE)
        $display("CLIP STATUS read %.1f ns after a core reset: %04h, carried out %0d edges after the first edge out of reset",
                 gaps[k], value, access_edge(ring_log[tag % RING_LOG].byte4_time) - core_release_cycle - RELEASE_EDGES);
      else
        $display("CLIP STATUS read %.1f ns after a core reset: status %02h", gaps[k], status);
      if (gaps[k] > 2.0 * ring_period + 1.0 && status != RING_DONE)
        fail($sformatf("STATUS read %.1f ns after a core reset answered %02h", gaps[k], status));
      if (status != RING_DONE && status != RING_REFUSED)
        fail($sformatf("STATUS read at the end of a core reset answered %02h", status));
      if (status == RING_DONE && value != STATUS_CLEARING)
        fail($sformatf("STATUS read %.1f ns after a core reset gave %04h, expected %04h", gaps[k], value,
                       STATUS_CLEARING));
      enable();
      wait_cycles(400);
    end

    // A write during the clear after a core reset leaves CLEARING
    clip_once(23, 3);
    core_reset(RESET_MIN);
    wait_ring(3);
    tag = ring_post(node_id, 1'b1, ADDR_STATUS, 16'hFFFF);
    status_expect(STATUS_CLEARING, "after a write while clearing", 16'h0007, 1'b1);
    if (ring_log[tag % RING_LOG].status != RING_DONE)
      fail("STATUS write while clearing not answered DONE");
    wait_cycles(400);
    status_expect(16'h0000, "after the clear", 16'h0007, 1'b1);
  endtask

  task automatic run_selected();
    case (test_name)
      "model":    run_model();
      "workload": run_workload();
      "arith":    run_arith();
      "feed":     run_feed();
      "trigger":  run_trigger();
      "ring":     run_ring();
      "reset":    run_reset();
      "clip":     run_clip();
      default:    fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    order = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.666;
    run_core_period = core_period;
    void'($urandom(seed));
    // The ring run steps the phase between the clocks faster, within 1% of 50 ns
    ring_period = (test_name == "ring") ? 50.11 + 0.07 * real'(seed % 4) : 50.0;
    ring_offset = real'($urandom_range(0, 49999)) / 1000.0;
    node_id     = 4'(3 + 5 * seed);
    watchdog_ns = 5_000_000;

    // Both resets fall once before the clocks start, so the reset
    // synchronizers clear at once from any power-up state.
    core_rst_n   = 1'b1;
    ring_rst_n   = 1'b1;
    #1;
    core_rst_n   = 1'b0;
    ring_rst_n   = 1'b0;
    ring_node_id = node_id;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    scene_valid  = 1'b0;
    scene_data   = '0;
    scene_last   = 1'b0;
    trig_valid   = 1'b0;
    trig_time    = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    last_trigger_edge = -10;
    core_release_cycle = 64'd1 << 40;
    writer_reset(writer);
    clip_reset();
    clocks_ready = 1'b1;

    $display("RUN %s seed %0d: core_clk %.3f ns, ring_clk %.3f ns from %.3f ns, node %0d, %0d taps",
             test_name, seed, core_period, ring_period, ring_offset, node_id, TAPS);
    run_selected();
    ring_wait_all();
    $display("RUN %s: %0d shots and %0d DAC samples checked, %0d ring frames (%0d for other nodes)",
             test_name, shots_checked, samples_checked, frames_passed, foreign_frames);
    finish_run();
  end

  initial begin
    #1;
    #(real'(watchdog_ns));
    fail("watchdog");
    finish_run();
  end

endmodule
