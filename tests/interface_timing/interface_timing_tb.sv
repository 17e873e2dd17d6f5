// Cycle figures of the ring, feed, shot and reset interfaces, measured on the RTL
`timescale 1ns/1ps

module interface_timing_tb;

  import paola_model_pkg::*;

  localparam bit [3:0] NODE        = 4'd5;
  localparam longint   CORE_FIRST  = 3333;
  localparam longint   CORE_PERIOD = 6666;
  localparam longint   RING_FIRST  = 32100;
  localparam longint   RING_PERIOD = 50000;

  localparam int RENDERED  = 0;
  localparam int ERRORS    = 1;
  localparam int UNDERRUNS = 2;
  localparam int OVERRUNS  = 3;

  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        scene_valid;
  logic [63:0] scene_data;
  logic        scene_last;
  logic        scene_ready;
  logic        trig_valid;
  logic [15:0] trig_time;
  logic [55:0] dac_data;
  logic [3:0]  dac_marker;
  logic        dac_shot_ready;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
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
    .ring_node_id   (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // Clocks: core edge k at 3.333 + 6.666 k ns, ring edge j at 32.1 + 50 j ns
  initial begin
    core_clk = 1'b0;
    forever #3.333 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint core_time(longint index);
    return CORE_FIRST + CORE_PERIOD * index;
  endfunction

  function automatic longint ring_time(longint index);
    return RING_FIRST + RING_PERIOD * index;
  endfunction

  function automatic int core_edge_after(longint at);
    return (at < CORE_FIRST) ? 0 : int'((at - CORE_FIRST) / CORE_PERIOD + 1);
  endfunction

  function automatic int ring_edge_after(longint at);
    return (at < RING_FIRST) ? 0 : int'((at - RING_FIRST) / RING_PERIOD + 1);
  endfunction

  // Results
  string rows[$];
  string methods[$];
  int    problems;
  int    retries;

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string offset(string base, int value);
    if (value == 0)
      return base;
    return (value < 0) ? $sformatf("%s-%0d", base, -value) : $sformatf("%s+%0d", base, value);
  endfunction

  function automatic void result(string number, string figure, string value);
    rows.push_back({pad(number, 5), pad(figure, 58), " ", value});
  endfunction

  function automatic void method(string number, string text);
    methods.push_back({pad(number, 5), text});
  endfunction

  function automatic void problem(string number, string text);
    problems++;
    $display("PROBE PROBLEM at %0t: %s %s", $realtime, number, text);
    result(number, "NOT MEASURED", text);
  endfunction

  function automatic string span(int values[$]);
    int low;
    int high;
    if (values.size() == 0)
      return "none";
    low = values[0];
    high = values[0];
    foreach (values[i]) begin
      low = (values[i] < low) ? values[i] : low;
      high = (values[i] > high) ? values[i] : high;
    end
    return (low == high) ? $sformatf("%0d at every phase", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // Core edge log
  typedef struct {
    bit             accept;
    bit             ready_before;
    bit             ready_after;
    bit             carry;
    bit             carry_write;
    bit             enable_before;
    bit             enable_after;
    bit             feed_ready_after;
    bit             clearing_before;
    bit             playing_before;
    bit             write_cycle_before;
    bit             claim_zero_before;
    bit             render_active_before;
    bit             drain_issue_before;
    bit [3:0]       event_before;
    bit             trigger_stage_after;
    bit [3:0]       marker_after;
    bit             dac_nonzero_after;
    bit [7:0]       owed_after;
    bit [3:0][15:0] count_before;
    bit [3:0][15:0] count_after;
  } core_sample_t;

  core_sample_t core_log[$];
  int           core_edge = -1;

  initial begin
    core_sample_t sample;
    forever begin
      @(posedge core_clk);
      sample.accept               = scene_valid & scene_ready;
      sample.ready_before         = dac_shot_ready;
      sample.carry                = dut.u_register_file.top_pending;
      sample.carry_write          = dut.u_register_file.cfg_write;
      sample.enable_before        = dut.u_register_file.enable;
      sample.clearing_before      = dut.u_register_file.clearing;
      sample.playing_before       = dut.u_register_file.playing;
      sample.write_cycle_before   = dut.u_tile_writer.write_cycle;
      sample.claim_zero_before    = dut.u_shot_queue.claim_zero;
      sample.render_active_before = dut.u_shot_queue.render_active;
      sample.drain_issue_before   = dut.u_shot_queue.drain_issue;
      sample.event_before         = dut.u_register_file.count_event;
      sample.count_before         = dut.u_register_file.counter;
      #1;
      sample.ready_after          = dac_shot_ready;
      sample.enable_after         = dut.u_register_file.enable;
      sample.feed_ready_after     = scene_ready;
      sample.trigger_stage_after  = dut.u_playback.trigger;
      sample.marker_after         = dac_marker;
      sample.dac_nonzero_after    = dac_data != '0;
      sample.owed_after           = dut.u_playback.owed;
      sample.count_after          = dut.u_register_file.counter;
      core_log.push_back(sample);
      core_edge++;
    end
  end

  // Ring edge log
  typedef struct {
    bit       node_running;
    bit       out_valid;
    bit [7:0] out_data;
  } ring_sample_t;

  ring_sample_t ring_log[$];
  int           ring_edge = -1;

  initial begin
    ring_sample_t sample;
    forever begin
      @(posedge ring_clk);
      sample.node_running = dut.ring_reset_n;
      #1;
      sample.out_valid    = ring_out_valid;
      sample.out_data     = ring_out_data;
      ring_log.push_back(sample);
      ring_edge++;
    end
  end

  // Log queries
  function automatic int ready_rise(int from, int to);
    for (int k = from; k <= to && k <= core_edge; k++)
      if (!core_log[k].ready_before && core_log[k].ready_after)
        return k;
    return -1;
  endfunction

  function automatic int count_step(int counter, int from, int to);
    for (int k = from; k <= to && k <= core_edge; k++)
      if (core_log[k].count_after[counter] != core_log[k].count_before[counter])
        return k;
    return -1;
  endfunction

  function automatic int count_event(int counter, int from, int to);
    for (int k = from; k <= to && k <= core_edge; k++)
      if (core_log[k].event_before[counter])
        return k;
    return -1;
  endfunction

  function automatic int marker_edge(int from, int to);
    for (int k = from; k <= to && k <= core_edge; k++)
      if (core_log[k].marker_after != 4'b0000)
        return k;
    return -1;
  endfunction

  function automatic int nonzero_edges(int from, int to);
    int total;
    total = 0;
    for (int k = from; k <= to && k <= core_edge; k++)
      total += core_log[k].dac_nonzero_after;
    return total;
  endfunction

  // Waits and drives
  task automatic sleep_until(longint at);
    longint now;
    now = now_ps();
    if (at <= now)
      problem("-", $sformatf("sleep target %0d ps already passed", at));
    else
      #(real'(at - now) / 1000.0);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Returns before core edge target, so that what is driven now is sampled there
  task automatic until_core_edge(int target);
    while (core_edge < target - 1)
      @(negedge core_clk);
    if (core_edge != target - 1)
      problem("-", $sformatf("core edge %0d already passed", target));
  endtask

  task automatic until_ring_edge(int target);
    while (ring_edge < target - 1)
      @(negedge ring_clk);
    if (ring_edge != target - 1)
      problem("-", $sformatf("ring edge %0d already passed", target));
  endtask

  function automatic bit [15:0] stamp(int at, int lane);
    return 16'(4 * at + lane);
  endfunction

  task automatic pulse_trigger(int target, bit [15:0] instant);
    until_core_edge(target);
    trig_valid = 1'b1;
    trig_time  = instant;
    until_core_edge(target + 1);
    trig_valid = 1'b0;
  endtask

  // Scene feed
  bit feed_stop;
  int closing_edge;

  function automatic bit [63:0] beat_word(int beat);
    bit [15:0] low_range;
    bit [15:0] high_range;
    low_range  = range_of((beat * 7) % 200, beat % 16);
    high_range = range_of((beat * 11 + 30) % 200, (beat + 5) % 16);
    return {subsample(high_range, 8'hB0, 8'hE0), subsample(low_range, 8'hC8, 8'hD0)};
  endfunction

  // Offers beats first to count - 1 of one slot, with gaps[k] idle edges before
  // beat k. A close parity of 0 or 1 holds the last beat until the tile writer's
  // write_cycle has that value at the edge that samples it. The caller must be at
  // a falling core_clk edge, so that a slot can follow the last one at once.
  task automatic feed(int first, int count, bit close, int gaps[$], int close_parity);
    int idle;
    for (int k = first; k < count; k++) begin
      idle = (k < gaps.size()) ? gaps[k] : 0;
      repeat (idle) begin
        scene_valid = 1'b0;
        scene_last  = 1'b0;
        @(negedge core_clk);
      end
      if (k == count - 1 && close_parity >= 0) begin
        while (dut.u_tile_writer.write_cycle !== 1'(close_parity)) begin
          scene_valid = 1'b0;
          scene_last  = 1'b0;
          @(negedge core_clk);
        end
      end
      scene_valid = 1'b1;
      scene_data  = beat_word(k);
      scene_last  = close && (k == count - 1);
      do
        @(negedge core_clk);
      while (!core_log[core_edge].accept && !feed_stop);
      if (feed_stop)
        break;
      if (k == count - 1)
        closing_edge = core_edge;
    end
    scene_valid = 1'b0;
    scene_last  = 1'b0;
  endtask

  task automatic offer_beat_at(int target, int beat, bit last);
    until_core_edge(target);
    scene_valid = 1'b1;
    scene_data  = beat_word(beat);
    scene_last  = last;
    until_core_edge(target + 1);
    scene_valid = 1'b0;
    scene_last  = 1'b0;
    if (!core_log[target].accept)
      problem("-", $sformatf("beat %0d not taken at edge %0d", beat, target));
    closing_edge = target;
  endtask

  task automatic wait_ready(int limit, output bit seen);
    seen = 1'b0;
    repeat (limit) begin
      @(negedge core_clk);
      if (dac_shot_ready === 1'b1) begin
        seen = 1'b1;
        break;
      end
    end
  endtask

  // Ring frames
  typedef bit [7:0] byte_list_t[$];

  function automatic byte_list_t frame_of(bit write, bit [15:0] address, bit [15:0] data);
    frame_t     frame;
    byte_list_t bytes;
    frame = make_frame(NODE, write, address, data, 8'h00);
    for (int i = 0; i < FRAME_BYTES; i++)
      bytes.push_back(frame[i]);
    return bytes;
  endfunction

  // Byte 0 is sampled at ring edge start
  task automatic ring_send(byte_list_t bytes, int start);
    for (int i = 0; i < bytes.size(); i++) begin
      until_ring_edge(start + i);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    until_ring_edge(start + bytes.size());
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  function automatic void answer(int start, output bit [15:0] read_data, output bit [7:0] status);
    read_data = {ring_log[start + 11].out_data, ring_log[start + 12].out_data};
    status    = ring_log[start + 13].out_data;
    for (int i = 0; i < FRAME_BYTES; i++)
      if (!ring_log[start + i].out_valid)
        status = 8'hFF;
  endfunction

  // Top register accesses are carried out at the fourth core edge after the
  // ring edge that samples byte 4, since no edges of the two clocks coincide.
  function automatic int predict_carry(int start);
    return core_edge_after(ring_time(start + 4)) + 3;
  endfunction

  function automatic int carry_of(int start);
    int from;
    from = core_edge_after(ring_time(start + 4));
    for (int k = from; k <= from + 12 && k <= core_edge; k++)
      if (core_log[k].carry)
        return k;
    return -1;
  endfunction

  task automatic access(bit write, bit [15:0] address, bit [15:0] data,
                        output bit [15:0] read_data, output bit [7:0] status);
    int start;
    start = ring_edge + 2;
    ring_send(frame_of(write, address, data), start);
    answer(start, read_data, status);
  endtask

  task automatic write_reg(bit [15:0] address, bit [15:0] data);
    bit [15:0] read_data;
    bit [7:0]  status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      access(1'b1, address, data, read_data, status);
      if (status == RING_DONE)
        return;
      retries++;
    end
    problem("-", $sformatf("write of %04h to %04h not done", data, address));
  endtask

  task automatic read_reg(bit [15:0] address, output bit [15:0] value);
    bit [7:0] status;
    for (int attempt = 0; attempt < 4; attempt++) begin
      access(1'b0, address, 16'h0000, value, status);
      if (status == RING_DONE)
        return;
      retries++;
    end
    problem("-", $sformatf("read of %04h not done", address));
  endtask

  // Resets; edge 1 is the first edge after the release
  task automatic core_reset_at(int first, longint lead);
    core_rst_n = 1'b0;
    if (core_time(first) - lead < now_ps() + 200000)
      problem("-", "core reset release planned too early");
    sleep_until(core_time(first) - lead);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(longint lead, output int first);
    first = core_edge_after(now_ps() + 210000 + lead);
    core_reset_at(first, lead);
  endtask

  task automatic ring_reset(longint lead, output int first);
    first = ring_edge_after(now_ps() + 201000 + lead);
    sleep_until(ring_time(first) - lead - 200000);
    ring_rst_n = 1'b0;
    sleep_until(ring_time(first) - lead);
    ring_rst_n = 1'b1;
  endtask

  task automatic restart(bit enable_feed, output int first);
    core_reset(3000, first);
    wait_ring(4);
    if (enable_feed)
      write_reg(ADDR_CONTROL, 16'h0001);
    while (dut.u_register_file.clearing !== 1'b0)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // Access timing check
  task automatic check_prediction();
    bit [15:0] value;
    bit [7:0]  status;
    int        start;
    int        hits;
    hits = 0;
    for (int i = 0; i < 8; i++) begin
      wait_edges(i);
      start = ring_edge + 2;
      ring_send(frame_of(1'b0, ADDR_ID, 16'h0000), start);
      answer(start, value, status);
      if (status == RING_DONE && value == ID_VALUE && carry_of(start) == predict_carry(start))
        hits++;
    end
    result("-", "ID reads carried out at the predicted core edge", $sformatf("%0d of 8", hits));
    if (hits != 8)
      problem("-", "access edge prediction failed");
  endtask

  // Partition tables, by broadcast writes over the ring
  function automatic bit [7:0] kernel_value(int phase, int tap);
    int spread;
    spread = (tap > (TAPS - 1) / 2) ? tap - (TAPS - 1) / 2 : (TAPS - 1) / 2 - tap;
    return 8'(120 - 30 * spread - phase);
  endfunction

  task automatic load_tables();
    bit [15:0] value;
    int        wrong;
    for (int g = 0; g < 64; g++)
      write_reg(ADDR_BROADCAST + weight_address(g), 16'h0090);
    for (int i = 0; i < 32; i++)
      write_reg(ADDR_BROADCAST + seed_address(i), 16'(standard_seed(i)));
    for (int phase = 0; phase < 16; phase++)
      for (int tap = 0; tap < TAPS; tap++)
        write_reg(ADDR_BROADCAST + kernel_address(phase, tap), {8'h00, kernel_value(phase, tap)});
    wrong = 0;
    for (int p = 0; p < 4; p++) begin
      read_reg(part_address(p, weight_address(17)), value);
      wrong += (value != 16'h0090);
      read_reg(part_address(p, seed_address(13)), value);
      wrong += (value != 16'(standard_seed(13)));
      read_reg(part_address(p, kernel_address(9, 2)), value);
      wrong += (value != {8'h00, kernel_value(9, 2)});
    end
    result("-", "tables loaded over the ring, spot reads wrong", $sformatf("%0d of 12", wrong));
    if (wrong != 0)
      problem("-", "table load");
    method("-", "Tables are loaded by 208 broadcast writes (0x2000 + a) over the ring: weights 0x90, SEED[i] by the formula, kernel 120 - 30|t - 3| - phase.");
  endtask

  // 11: table address 0x3FF
  task automatic probe_part_number();
    bit [15:0] original;
    bit [15:0] rewritten;
    for (int p = 0; p < 4; p++) begin
      read_reg(part_address(p, 16'h3FF), original);
      write_reg(part_address(p, 16'h3FF), 16'h5A5A);
      read_reg(part_address(p, 16'h3FF), rewritten);
      result("11", $sformatf("partition %0d address %04h: read, read after write 5A5A", p,
             part_address(p, 16'h3FF)), $sformatf("%04h, %04h", original, rewritten));
    end
    method("11", "Each partition is read over the ring, written with 0x5A5A and read again, every access answering DONE.");
  endtask

  // 1: frame across a ring reset
  function automatic string pass_pattern(byte_list_t sent, int start, output string changes);
    string pattern;
    pattern = "";
    changes = "";
    for (int i = 0; i < sent.size(); i++) begin
      if (!ring_log[start + i].out_valid) begin
        pattern = {pattern, "-"};
      end else if (ring_log[start + i].out_data == sent[i]) begin
        pattern = {pattern, "="};
      end else begin
        pattern = {pattern, "x"};
        changes = {changes, $sformatf(" b%0d %02h>%02h", i, sent[i], ring_log[start + i].out_data)};
      end
    end
    return pattern;
  endfunction

  task automatic probe_ring_reset();
    longint     leads[4];
    byte_list_t sent;
    int         first;
    int         start;
    int         running;
    int         passing;
    string      pattern;
    string      changes;
    string      outcome[4];
    string      text;
    int         running_seen[$];
    int         passing_seen[$];

    leads = '{300, 10000, 25000, 40000};
    sent = '{8'h30, 8'h00, 8'h58, 8'h00, 8'h01, 8'h00, 8'h01,
             8'hA7, 8'hA8, 8'hA9, 8'hAA, 8'hAB, 8'hAC, 8'hAD};

    for (int byte_edge = 2; byte_edge <= 5; byte_edge++) begin
      for (int phase = 0; phase < 4; phase++) begin
        write_reg(ADDR_CONTROL, 16'h0000);
        wait_ring(2);
        ring_reset(leads[phase], first);
        start = first + byte_edge - 1;
        ring_send(sent, start);
        wait_ring(16);
        pattern = pass_pattern(sent, start, changes);
        outcome[phase] = $sformatf("%s%s, ENABLE %0d, scene_ready %0d", pattern, changes,
                                   dut.u_register_file.enable, scene_ready);

        running = -1;
        passing = -1;
        for (int j = first; j <= ring_edge; j++) begin
          if (running < 0 && ring_log[j].node_running)
            running = j - first + 1;
          if (passing < 0 && ring_log[j].out_valid)
            passing = j - first + 1;
        end
        running_seen.push_back(running);
        if (byte_edge == 2)
          passing_seen.push_back(passing);
      end
      if (outcome[0] == outcome[1] && outcome[0] == outcome[2] && outcome[0] == outcome[3]) begin
        result("1", $sformatf("byte 0 at ring edge %0d, 4 release phases alike", byte_edge), outcome[0]);
      end else begin
        for (int phase = 0; phase < 4; phase++)
          result("1", $sformatf("byte 0 at ring edge %0d, release %0d ps before edge 1", byte_edge,
                 leads[phase]), outcome[phase]);
      end
    end
    result("1", "first ring edge at which the node registers leave reset", span(running_seen));
    result("1", "first ring edge whose ring_in byte is passed (byte 0 at edge 2)", span(passing_seen));
    write_reg(ADDR_CONTROL, 16'h0000);
    method("1", "ring_rst_n is held low 200 ns and released 300 ps, 10, 25 or 40 ns before ring edge 1. Each byte is shown as = (passed unchanged), x (changed) or - (ring_out_valid low one ring cycle later). ENABLE and scene_ready are sampled 16 ring cycles after the frame. The node registers leave reset at the first ring edge where the synchronized ring reset is high before the edge.");
  endtask

  // 6: frames of five and four bytes
  task automatic probe_short_frame();
    byte_list_t sent;
    string      pattern;
    string      changes;
    bit [15:0]  value;
    int         start;
    bit         enable;
    bit         ready;
    for (int length = 5; length >= 4; length--) begin
      write_reg(ADDR_CONTROL, 16'h0000);
      sent = '{8'h58, 8'h00, 8'h01, 8'h00, 8'h01};
      if (length == 4)
        void'(sent.pop_back());
      start = ring_edge + 2;
      ring_send(sent, start);
      wait_ring(16);
      enable = dut.u_register_file.enable;
      ready  = scene_ready;
      pattern = pass_pattern(sent, start, changes);
      read_reg(ADDR_CONTROL, value);
      result("6", $sformatf("frame of bytes 0-%0d writing CONTROL = 1", length - 1),
             $sformatf("passed %s%s, ENABLE %0d, scene_ready %0d, CONTROL reads %04h",
                       pattern, changes, enable, ready, value));
    end
    write_reg(ADDR_CONTROL, 16'h0000);
    method("6", "The frame 58 00 01 00 01 is followed by ring_in_valid low. ENABLE and scene_ready are sampled 16 ring cycles later and CONTROL is read over the ring. The four-byte frame 58 00 01 00 is run for contrast.");
  endtask

  // 2: scene_ready after ENABLE falls
  task automatic probe_disable();
    bit [15:0] value;
    bit [7:0]  status;
    int        first;
    int        fall;
    int        ready_fall;
    int        last_taken;
    int        none[$];

    restart(1'b1, first);
    feed_stop = 1'b0;
    fork
      feed(0, 512, 1'b1, none, -1);
      begin
        wait_edges(100);
        access(1'b1, ADDR_CONTROL, 16'h0000, value, status);
        wait_edges(12);
        feed_stop = 1'b1;
      end
    join
    feed_stop = 1'b0;

    fall = -1;
    for (int k = first; k <= core_edge; k++)
      if (core_log[k].enable_before && !core_log[k].enable_after) begin
        fall = k;
        break;
      end
    if (fall < 0 || !core_log[fall].carry || !core_log[fall].carry_write) begin
      problem("2", "ENABLE fall not found at a write");
      return;
    end
    ready_fall = -1;
    last_taken = -1;
    for (int k = fall - 3; k <= fall + 10; k++) begin
      if (ready_fall < 0 && k >= fall && !core_log[k].feed_ready_after)
        ready_fall = k;
      if (core_log[k].accept)
        last_taken = k;
    end
    result("2", "beats taken at E-1, E, E+1, E+2 (E = write edge)",
           $sformatf("%0d %0d %0d %0d", core_log[fall - 1].accept, core_log[fall].accept,
                     core_log[fall + 1].accept, core_log[fall + 2].accept));
    result("2", "last beat taken, relative to E", offset("E", last_taken - fall));
    result("2", "scene_ready falls (register takes 0), relative to E", offset("E", ready_fall - fall));
    method("2", "CONTROL = 0 is written over the ring while the feed runs with scene_valid high. E is the edge at which the ENABLE register takes 0, and a beat is taken where scene_valid and scene_ready are both high at the edge.");
  endtask

  // 5 and 9: triggers and CLEARING after a core reset
  task automatic probe_core_reset();
    longint    leads[5];
    int        first;
    int        sampled;
    int        counted;
    int        cleared;
    int        derived;
    int        start;
    int        target;
    bit [15:0] value;
    bit [7:0]  status;
    int        sampled_seen[$];
    int        derived_seen[$];
    int        cleared_seen[$];

    leads = '{300, 1000, 3333, 5000, 6400};
    for (int phase = 0; phase < 5; phase++) begin
      @(negedge core_clk);
      trig_valid = 1'b1;
      trig_time  = 16'h0000;
      wait_edges(2);
      core_reset(leads[phase], first);
      until_core_edge(first + 30);
      trig_valid = 1'b0;
      wait_edges(300);

      sampled = -1;
      counted = -1;
      cleared = -1;
      for (int k = first; k <= core_edge; k++) begin
        if (sampled < 0 && core_log[k].trigger_stage_after)
          sampled = k - first + 1;
        if (counted < 0 && core_log[k].count_after[UNDERRUNS] != core_log[k].count_before[UNDERRUNS])
          counted = k - first + 1;
        if (cleared < 0 && !core_log[k].clearing_before)
          cleared = k - first + 1;
      end
      read_reg(ADDR_UNDERRUNS, value);
      derived = 30 - int'(value) + 1;
      if (sampled < 0 || counted < 0 || cleared < 2) begin
        problem("5", $sformatf("release %0d ps before edge 1: events not traced", leads[phase]));
        continue;
      end
      result("5", $sformatf("release %0d ps before edge 1", leads[phase]),
             $sformatf("first trigger sampled at %0d, UNDERRUNS steps at %0d, reads %0d (first counted %0d)",
                       sampled, counted, value, derived));
      result("9", $sformatf("release %0d ps before edge 1", leads[phase]),
             $sformatf("last read with CLEARING 1 at %0d, first with 0 at %0d", cleared - 1, cleared));
      sampled_seen.push_back(sampled);
      derived_seen.push_back(derived);
      cleared_seen.push_back(cleared);
    end
    result("5", "first edge at which a trigger is taken, 5 phases", span(sampled_seen));
    result("5", "first counted trigger from the UNDERRUNS read, 5 phases", span(derived_seen));
    result("9", "first read with CLEARING 0, 5 phases", span(cleared_seen));

    // Ring reads at the last CLEARING edge and the one after it
    for (int late = 0; late < 2 && cleared_seen.size() > 0; late++) begin
      start = ring_edge + 60;
      target = predict_carry(start);
      first = target - (cleared_seen[0] - 1 + late) + 1;
      core_reset_at(first, 3000);
      ring_send(frame_of(1'b0, ADDR_STATUS, 16'h0000), start);
      answer(start, value, status);
      if (carry_of(start) != target || status != RING_DONE)
        problem("9", $sformatf("ring read at %0d, planned %0d, status %02h", carry_of(start), target, status));
      else
        result("9", $sformatf("ring read of STATUS carried out at edge %0d", target - first + 1),
               $sformatf("CLEARING %0d, trace %0d", value[0], core_log[target].clearing_before));
    end
    method("5", "trig_valid is held high from before core_rst_n falls through edge 30 after the release. The trace gives the first edge at which the playback trigger register takes 1 and the first at which UNDERRUNS changes. UNDERRUNS is then read over the ring, and the first counted trigger is 31 minus the count.");
    method("9", "Same runs. A STATUS read carried out at edge E loads CLEARING as it was before E, so that value is traced every edge. Two more resets are timed so that a real ring read lands on the last edge with CLEARING 1 and on the edge after it.");
  endtask

  // 7 and part of 10: lost slots and STATUS.SHOT_READY
  int zero_latency;
  int error_delay;

  task automatic probe_lost_slot();
    int        none[$];
    int        first;
    int        rise;
    int        claim;
    int        counted;
    int        start;
    int        carried;
    int        target;
    bit [15:0] value;
    bit [7:0]  status;

    restart(1'b1, first);
    feed(0, 3, 1'b1, none, -1);
    wait_edges(20);
    rise = ready_rise(closing_edge, closing_edge + 20);
    claim = -1;
    for (int k = closing_edge; k <= closing_edge + 20; k++)
      if (core_log[k].claim_zero_before) begin
        claim = k;
        break;
      end
    counted = count_step(ERRORS, closing_edge, closing_edge + 20);
    if (rise < 0 || counted < 0 || claim < 0) begin
      problem("7", "lost slot calibration");
      return;
    end
    zero_latency = rise - closing_edge;
    error_delay = counted - closing_edge;
    result("12", "lost slot (early scene_last) closed at C: zero shot claims a buffer",
           offset("C", claim - closing_edge));
    result("7", "lost slot closed at C, idle core: dac_shot_ready rises", offset("C", zero_latency));
    result("10", "TILE_ERRORS steps, relative to the closing edge of the lost slot",
           offset("C", error_delay));

    // A trigger takes the waiting shot at the read's edge
    start = ring_edge + 2;
    target = predict_carry(start);
    fork
      ring_send(frame_of(1'b0, ADDR_STATUS, 16'h0000), start);
      pulse_trigger(target, stamp(target, 0));
    join
    answer(start, value, status);
    carried = carry_of(start);
    if (carried != target || status != RING_DONE || !core_log[target].ready_before || core_log[target].ready_after)
      problem("7", $sformatf("fall case: read at %0d, planned %0d, status %02h", carried, target, status));
    else
      result("7", "read at E where dac_shot_ready falls 1 > 0: SHOT_READY read",
             $sformatf("%0d (value before E)", value[1]));

    // The closing beat of a lost slot lands so that the shot completes at the read's edge
    restart(1'b1, first);
    feed(0, 2, 1'b0, none, -1);
    start = ring_edge + 2;
    target = predict_carry(start);
    fork
      ring_send(frame_of(1'b0, ADDR_STATUS, 16'h0000), start);
      offer_beat_at(target - zero_latency, 2, 1'b1);
    join
    answer(start, value, status);
    carried = carry_of(start);
    rise = ready_rise(closing_edge, closing_edge + 20);
    if (carried != target || status != RING_DONE || rise != target)
      problem("7", $sformatf("rise case: read at %0d, rise at %0d, status %02h", carried, rise, status));
    else
      result("7", "read at E where dac_shot_ready rises 0 > 1: SHOT_READY read",
             $sformatf("%0d (value before E)", value[1]));
    method("7", "A STATUS read is sent and its edge E is predicted from the clock phases, then checked in the register file. For the fall, a trigger sampled at E takes a waiting all-zero shot. For the rise, a lost slot is closed so that its shot completes at E.");
    method("10", "TILE_ERRORS is timed from the edge that samples the early scene_last beat to the edge at which the counter register changes.");
  endtask

  // 3 and part of 10: tile latency
  int render_latency[2];
  int render_count_delay[2];

  task automatic probe_tile_latency();
    int    gaps[$];
    int    pattern_gaps[3][$];
    string names[3];
    int    first;
    int    rise;
    int    counted;
    bit    seen;
    int    latencies[$];
    string text;

    names = '{"back to back", "random gaps", "40 idle edges before beat 511"};
    for (int k = 0; k < 512; k++)
      pattern_gaps[1].push_back(($urandom_range(3) == 0) ? $urandom_range(3, 1) : 0);
    for (int k = 0; k < 511; k++)
      pattern_gaps[2].push_back(0);
    pattern_gaps[2].push_back(40);

    for (int variant = 0; variant < 3; variant++) begin
      for (int parity = 0; parity < 2; parity++) begin
        restart(1'b1, first);
        gaps = pattern_gaps[variant];
        feed(0, 512, 1'b1, gaps, parity);
        wait_ready(3000, seen);
        wait_edges(2);
        rise = ready_rise(closing_edge, core_edge);
        counted = count_step(RENDERED, closing_edge, core_edge);
        if (!seen || rise < 0 || counted < 0) begin
          problem("3", $sformatf("%s: no shot", names[variant]));
          continue;
        end
        result("3", $sformatf("%s, closing beat at edge %0d after reset (write_cycle %0d)",
               names[variant], closing_edge - first + 1, core_log[closing_edge].write_cycle_before),
               $sformatf("%0d edges", rise - closing_edge));
        result("10", "  TILES_RENDERED steps, relative to the dac_shot_ready rise S",
               offset("S", counted - rise));
        latencies.push_back(rise - closing_edge);
        if (variant == 2) begin
          render_latency[parity] = rise - closing_edge;
          render_count_delay[parity] = counted - closing_edge;
        end
      end
    end
    latencies.sort();
    text = "";
    foreach (latencies[i])
      if (i == 0 || latencies[i] != latencies[i - 1])
        text = {text, $sformatf(" %0d", latencies[i])};
    result("3", "closing beat to dac_shot_ready rise, values seen", text);
    method("3", "Each run starts from a core reset with CONTROL = 1 and CLEARING low and feeds one good tile. The count runs from the edge that samples beat 511 to the edge at which dac_shot_ready takes 1. write_cycle is the tile writer phase before the closing edge.");
  endtask

  // 4: a trigger at the edge where dac_shot_ready would rise
  task automatic probe_trigger_at_ready();
    int        gaps[$];
    int        first;
    int        target;
    int        rise;
    int        marker;
    int        drained;
    bit [15:0] underruns;
    bit [15:0] rendered;

    for (int k = 0; k < 511; k++)
      gaps.push_back(0);
    gaps.push_back(40);

    for (int late = 0; late < 2; late++) begin
      restart(1'b1, first);
      feed(0, 512, 1'b1, gaps, 0);
      target = closing_edge + render_latency[0] + late;
      pulse_trigger(target, stamp(target, 0));
      wait_edges(700);
      drained = count_event(RENDERED, closing_edge, core_edge);
      rise = ready_rise(closing_edge, core_edge);
      marker = marker_edge(target, core_edge);
      wait_ring(2);
      read_reg(ADDR_UNDERRUNS, underruns);
      read_reg(ADDR_RENDERED, rendered);
      if (drained != closing_edge + render_latency[0])
        problem("4", $sformatf("drain done at %0d, expected %0d", drained, closing_edge + render_latency[0]));
      result("4", {"trigger sampled at ", offset("S", late), " (S = rise edge with no trigger)"},
             $sformatf("drain done at %s, dac_shot_ready before/after the trigger edge %0d/%0d, rises %s, marker %s, UNDERRUNS %0d, TILES_RENDERED %0d",
                       offset("C", drained - closing_edge), core_log[target].ready_before, core_log[target].ready_after,
                       (rise < 0) ? "never" : offset("at n", rise - target),
                       (marker < 0) ? "none" : offset("at n", marker - target),
                       underruns, rendered));
    end
    method("4", $sformatf("The feed with 40 idle edges and write_cycle 0 from figure 3 is replayed, with a trigger sampled at S = C + %0d, and at S + 1 for contrast. Drain done is the edge of the TILES_RENDERED event.", render_latency[0]));
  endtask

  // 10: clearing writes at the counting edge
  task automatic clear_at(int counter, bit [15:0] address, int target, int start);
    bit [15:0] value;
    int        carried;
    carried = carry_of(start);
    wait_ring(2);
    read_reg(address, value);
    if (carried != target || !core_log[target].event_before[counter])
      problem("10", $sformatf("counter %0d: clear at %0d, event planned at %0d (event there %0d)",
              counter, carried, target, core_log[target].event_before[counter]));
    else
      result("10", $sformatf("clear of %04h carried out at its counting edge: before, after, read",
             address), $sformatf("%0d, %0d, %0d", core_log[target].count_before[counter],
             core_log[target].count_after[counter], value));
  endtask

  task automatic probe_counter_clears();
    int none[$];
    int gaps[$];
    int first;
    int start;
    int target;
    int trigger_edge;
    int played;
    int delay;
    int parity;
    bit seen;

    // UNDERRUNS
    restart(1'b0, first);
    trigger_edge = core_edge + 3;
    pulse_trigger(trigger_edge, 16'h0000);
    pulse_trigger(trigger_edge + 3, 16'h0000);
    wait_edges(8);
    delay = count_step(UNDERRUNS, trigger_edge, trigger_edge + 8) - trigger_edge;
    result("10", "UNDERRUNS steps, relative to the trigger edge n", offset("n", delay));
    start = ring_edge + 2;
    target = predict_carry(start);
    fork
      ring_send(frame_of(1'b1, ADDR_UNDERRUNS, 16'h0000), start);
      pulse_trigger(target - delay, 16'h0000);
    join
    clear_at(UNDERRUNS, ADDR_UNDERRUNS, target, start);

    // OVERRUNS, against a playing all-zero shot
    restart(1'b1, first);
    feed(0, 3, 1'b1, none, -1);
    wait_ready(40, seen);
    played = core_edge + 2;
    pulse_trigger(played, stamp(played, 0));
    trigger_edge = played + 4;
    pulse_trigger(trigger_edge, stamp(trigger_edge, 0));
    pulse_trigger(trigger_edge + 4, stamp(trigger_edge + 4, 0));
    wait_edges(8);
    delay = count_step(OVERRUNS, trigger_edge, trigger_edge + 8) - trigger_edge;
    result("10", "OVERRUNS steps, relative to the trigger edge n", offset("n", delay));
    start = ring_edge + 2;
    target = predict_carry(start);
    fork
      ring_send(frame_of(1'b1, ADDR_OVERRUNS, 16'h0000), start);
      pulse_trigger(target - delay, stamp(target - delay, 0));
    join
    clear_at(OVERRUNS, ADDR_OVERRUNS, target, start);

    // TILE_ERRORS
    restart(1'b1, first);
    feed(0, 3, 1'b1, none, -1);
    feed(0, 3, 1'b1, none, -1);
    feed(0, 2, 1'b0, none, -1);
    start = ring_edge + 2;
    target = predict_carry(start);
    fork
      ring_send(frame_of(1'b1, ADDR_ERRORS, 16'h0000), start);
      offer_beat_at(target - error_delay, 2, 1'b1);
    join
    clear_at(ERRORS, ADDR_ERRORS, target, start);

    // TILES_RENDERED; the write is planned about 80 ring cycles ahead
    restart(1'b1, first);
    feed(0, 512, 1'b1, none, -1);
    wait_ready(3000, seen);
    feed(0, 511, 1'b0, none, -1);
    start = ring_edge + 80;
    target = -1;
    while (target < 0) begin
      for (parity = 0; parity < 2; parity++) begin
        target = predict_carry(start) - render_count_delay[parity];
        if (1'(dut.u_tile_writer.write_cycle ^ 1'((target - core_edge - 1) & 1)) == 1'(parity))
          break;
        target = -1;
      end
      if (target < 0)
        start++;
    end
    fork
      ring_send(frame_of(1'b1, ADDR_RENDERED, 16'h0000), start);
      offer_beat_at(target, 511, 1'b1);
    join
    clear_at(RENDERED, ADDR_RENDERED, predict_carry(start), start);
    method("10", "Each counter first holds 1 or 2. A clearing write is sent and its event (trigger, lost slot closing beat, or good tile closing beat placed by the figure 3 latency) is placed at the write's predicted edge. The event is confirmed at that edge from the counter's event input, and the counter is shown before and after the edge and as read over the ring.");
  endtask

  // 8: STATUS.PLAYING
  task automatic probe_playing();
    int        none[$];
    int        first;
    int        trigger_edge;
    int        rise_edge;
    int        fall_edge;
    int        start_first[4];
    int        end_last[4];
    int        start;
    int        target;
    int        carried;
    int        lane;
    int        distance;
    bit        seen;
    bit [15:0] value;
    bit [7:0]  status;
    string     label;

    restart(1'b1, first);
    fork
      repeat (7)
        feed(0, 512, 1'b1, none, -1);
      begin
        for (int shot = 0; shot < 7; shot++) begin
          do begin
            wait_ready(4000, seen);
            @(negedge core_clk);
          end while (dut.u_playback.engine_busy != 2'b00 || dut.u_register_file.playing);
          if (!seen)
            problem("8", $sformatf("shot %0d never ready", shot));
          lane = shot % 4;
          if (shot < 4) begin
            trigger_edge = core_edge + 1;
            pulse_trigger(trigger_edge, stamp(trigger_edge, lane));
          end else begin
            // Read at the first edge, the last edge and the edge after it
            lane = shot - 3;
            start = ring_edge + ((shot == 4) ? 2 : 80);
            do begin
              target = predict_carry(start);
              distance = (shot == 4) ? start_first[lane] : end_last[lane] + shot - 5;
              trigger_edge = target - distance;
              start++;
            end while (trigger_edge <= core_edge + 1);
            start--;
            if (shot == 4) begin
              fork
                ring_send(frame_of(1'b0, ADDR_STATUS, 16'h0000), start);
                pulse_trigger(trigger_edge, stamp(trigger_edge, lane));
              join
            end else begin
              pulse_trigger(trigger_edge, stamp(trigger_edge, lane));
              ring_send(frame_of(1'b0, ADDR_STATUS, 16'h0000), start);
            end
            answer(start, value, status);
            carried = carry_of(start);
            label = (shot == 4) ? "first" : (shot == 5) ? "last" : "after last";
            if (carried != target || status != RING_DONE)
              problem("8", $sformatf("ring read at %0d, planned %0d, status %02h", carried, target, status));
            else
              result("8", $sformatf("ring read of STATUS at %s (%s edge), lane %0d", offset("n", distance), label, lane),
                     $sformatf("PLAYING %0d, trace %0d", value[2], core_log[target].playing_before));
          end
          wait_edges(560);
          if (shot < 4) begin
            rise_edge = -1;
            fall_edge = -1;
            for (int k = trigger_edge; k <= core_edge; k++) begin
              if (rise_edge < 0 && core_log[k].playing_before)
                rise_edge = k;
              if (rise_edge >= 0 && fall_edge < 0 && !core_log[k].playing_before)
                fall_edge = k;
            end
            if (rise_edge < 0 || fall_edge < 0) begin
              problem("8", $sformatf("lane %0d: PLAYING not traced", lane));
            end else begin
              start_first[lane] = rise_edge - trigger_edge;
              end_last[lane] = fall_edge - 1 - trigger_edge;
              result("8", $sformatf("lane %0d: reads return PLAYING 1 from, to (n = trigger edge)", lane),
                     $sformatf("%s, %s; marker[%0d] at %s", offset("n", start_first[lane]),
                               offset("n", end_last[lane]), lane,
                               offset("n", marker_edge(trigger_edge, core_edge) - trigger_edge)));
            end
          end
        end
      end
    join
    method("8", "Good tiles are played with trig_time = 4n + L. A read at E captures the playing input of the STATUS mux before E, which is traced every edge. Three more shots are confirmed by real ring reads placed at the first edge, the last edge and the edge after it.");
  endtask

  // 12: good tile still rendering, lost slot right behind it
  task automatic play_next(string figure);
    int  played;
    int  marker;
    bit  seen;
    wait_ready(3000, seen);
    if (!seen) begin
      problem("12", {figure, ": no shot"});
      return;
    end
    played = core_edge + 2;
    pulse_trigger(played, stamp(played, 0));
    wait_edges(540);
    marker = marker_edge(played, played + 20);
    result("12", figure, $sformatf("nonzero DAC cycles %0d, marker %s, underrun %0d",
           nonzero_edges(played, played + 530), (marker < 0) ? "none" : offset("at n", marker - played),
           core_log[played + 2].event_before[UNDERRUNS]));
  endtask

  task automatic probe_out_of_order();
    int        none[$];
    int        first;
    int        good_close;
    int        lost_close;
    int        trigger_edge;
    int        drained;
    int        claim;
    int        issued;
    int        rise;
    bit [15:0] underruns;
    bit [15:0] errors;
    bit [15:0] rendered;
    bit        seen_any;

    for (int early = 1; early >= 0; early--) begin
      restart(1'b1, first);
      feed(0, 512, 1'b1, none, -1);
      good_close = closing_edge;
      feed(0, 3, 1'b1, none, -1);
      lost_close = closing_edge;
      trigger_edge = lost_close + 20;
      if (early)
        pulse_trigger(trigger_edge, stamp(trigger_edge, 0));
      wait_ready(3000, seen_any);
      drained = count_event(RENDERED, good_close, core_edge);
      claim = -1;
      issued = -1;
      for (int k = good_close; k <= core_edge; k++) begin
        if (claim < 0 && core_log[k].claim_zero_before)
          claim = k;
        if (issued < 0 && core_log[k].drain_issue_before)
          issued = k;
      end
      rise = ready_rise(lost_close, core_edge);
      if (drained < 0 || claim < 0 || rise < 0 || issued < 0) begin
        problem("12", "shots not traced");
        continue;
      end
      if (early) begin
        result("12", "good tile closed at G, lost slot at L",
               $sformatf("L = %s; zero shot claims its buffer at %s, good drain issued at %s, done at %s",
                         offset("G", lost_close - good_close), offset("L", claim - lost_close),
                         offset("L", issued - lost_close), offset("L", drained - lost_close)));
        result("12", "trigger sampled at n = L+20, good tile rendering",
               $sformatf("dac_shot_ready %0d, render active %0d, underrun %0d, overrun %0d, owed after n %0d",
                         core_log[trigger_edge].ready_before, core_log[trigger_edge].render_active_before,
                         core_log[trigger_edge + 2].event_before[UNDERRUNS],
                         core_log[trigger_edge + 2].event_before[OVERRUNS], core_log[trigger_edge].owed_after));
        result("12", "  dac_shot_ready first rises after L", offset("good drain done", rise - drained));
        play_next("  next trigger plays");
      end else begin
        result("12", "no early trigger: dac_shot_ready first rises after L", offset("good drain done", rise - drained));
        play_next("  first trigger plays");
        play_next("  second trigger plays");
      end
      wait_ring(2);
      read_reg(ADDR_UNDERRUNS, underruns);
      read_reg(ADDR_ERRORS, errors);
      read_reg(ADDR_RENDERED, rendered);
      result("12", "  UNDERRUNS, TILE_ERRORS, TILES_RENDERED read",
             $sformatf("%0d, %0d, %0d", underruns, errors, rendered));
    end
    method("12", "A good tile is fed back to back and followed at once by 3 beats closing a lost slot. A trigger at L + 20 falls while the good tile renders, and later triggers come 2 edges after each rise of dac_shot_ready. The run is repeated with no early trigger for contrast. Nonzero DAC cycles are counted over 530 edges from each trigger.");
  endtask

  // Sequence
  initial begin
    scene_valid   = 1'b0;
    scene_data    = '0;
    scene_last    = 1'b0;
    trig_valid    = 1'b0;
    trig_time     = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    feed_stop     = 1'b0;
    problems      = 0;
    retries       = 0;
    #300;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ring(6);

    check_prediction();
    load_tables();
    probe_part_number();
    probe_ring_reset();
    probe_short_frame();
    probe_disable();
    probe_core_reset();
    probe_lost_slot();
    probe_tile_latency();
    probe_trigger_at_ready();
    probe_counter_clears();
    probe_playing();
    probe_out_of_order();

    $display("");
    $display("Interface timing figures, in core_clk edges unless ring edges are named");
    foreach (rows[i])
      $display("%s", rows[i]);
    $display("");
    $display("Methods");
    foreach (methods[i])
      $display("%s", methods[i]);
    $display("");
    $display("ring accesses repeated after a status without DONE: %0d", retries);
    $display("core edges simulated: %0d, ring edges: %0d", core_edge + 1, ring_edge + 1);
    if (problems != 0) begin
      $display("PROBE INCOMPLETE: %0d figures not measured", problems);
      $error("interface timing probe incomplete");
    end else begin
      $display("PROBE COMPLETE");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("PROBE INCOMPLETE: watchdog at %0t", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
