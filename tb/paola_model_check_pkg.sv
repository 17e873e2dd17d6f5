// Self-check of the reference model against hand-worked cases
package paola_model_check_pkg;

  import paola_model_pkg::*;

  int errors;

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      errors++;
      $display("MODEL FAIL %s: seen %0d, expected %0d", what, seen, expected);
    end
  endfunction

  function automatic void expect_true(string what, bit condition);
    if (!condition) begin
      errors++;
      $display("MODEL FAIL %s", what);
    end
  endfunction

  function automatic part_tables_t standard_tables(bit [7:0] weight, bit [7:0] coefficient);
    part_tables_t tables;
    for (int g = 0; g < 64; g++)
      tables.weight[g] = weight;
    for (int i = 0; i < 32; i++)
      tables.seed[i] = 16'(standard_seed(i));
    for (int ph = 0; ph < 16; ph++)
      for (int t = 0; t < TAPS; t++)
        tables.kernel[ph][t] = coefficient;
    return tables;
  endfunction

  function automatic void check_seeds();
    bit [31:0][15:0] seed;
    int unsigned mantissa_worst;
    real worst;
    real ideal;
    real error;

    expect_equal("seed 0", standard_seed(0), 32264);
    expect_equal("seed 18", standard_seed(18), 20764);
    expect_equal("seed 31", standard_seed(31), 16513);
    for (int i = 0; i < 32; i++)
      seed[i] = 16'(standard_seed(i));

    worst = 0.0;
    mantissa_worst = 0;
    for (int unsigned m = 32768; m < 65536; m++) begin
      ideal = 1073741824.0 / real'(m);
      error = (real'(reciprocal(m, seed)) - ideal) / ideal;
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        mantissa_worst = m;
      end
    end
    $display("MODEL reciprocal worst relative error %.3e at M = %0d", worst, mantissa_worst);
    expect_true("reciprocal within 2.6e-4", worst < 2.6e-4);
  endfunction

  function automatic void check_normalise();
    int unsigned mantissa;
    int exponent;
    longint unsigned square;
    longint unsigned low;

    normalise(16'd0, mantissa, exponent);
    expect_equal("10 m exponent", exponent, 10);
    expect_equal("10 m mantissa", mantissa, 51200);
    normalise(16'hFFFF, mantissa, exponent);
    expect_equal("far exponent", exponent, 22);

    for (int r = 0; r < 65536; r++) begin
      normalise(16'(r), mantissa, exponent);
      square = (longint'(r) + 1280) * (longint'(r) + 1280);
      low = longint'(mantissa) << (exponent - 5);
      if (mantissa < 32768 || mantissa > 65535 || exponent < 10 || exponent > 22
          || square < low || square >= low + (longint'(1) << (exponent - 5))) begin
        expect_true($sformatf("normalise R = %0d", r), 0);
        break;
      end
    end
  endfunction

  function automatic void check_walls();
    part_tables_t tables;
    int unsigned near_level;
    int unsigned level_12;
    int unsigned level_24;
    real ideal;

    tables = standard_tables(8'd255, 8'd255);

    // 10 m: R = 0, distance 40 bins
    near_level = intensity(8'd255, subsample(16'd0, 8'd255, 8'd255), tables.seed);
    ideal = 64771.0 * 1024.0 / 1600.0;
    $display("MODEL 10 m intensity %0d (%.1f steps), ideal %.1f", near_level,
             real'(near_level) / 16.0, ideal / 16.0);
    expect_true("10 m intensity", real'(near_level) <= ideal
                && real'(near_level) > ideal * (1.0 - 3.0e-4));
    expect_true("10 m near 2621.4 steps at full scale",
                real'(near_level) / 16.0 / (2621.44 * 64771.0 / 65536.0) > 0.999);

    // 12 m and 24 m: R = 8 and 56 bins
    level_12 = intensity(8'd255, subsample(16'(8 * 32), 8'd255, 8'd255), tables.seed);
    level_24 = intensity(8'd255, subsample(16'(56 * 32), 8'd255, 8'd255), tables.seed);
    $display("MODEL 12 m intensity %0d, 24 m intensity %0d", level_12, level_24);
    expect_true("12 m is four times 24 m", level_12 >= 4 * level_24 && level_12 <= 4 * level_24 + 3);
    ideal = 64771.0 * 1024.0 / (48.0 * 48.0);
    expect_true("12 m intensity", real'(level_12) <= ideal
                && real'(level_12) > ideal * (1.0 - 3.0e-4));

    expect_equal("flat wall intensity", intensity(8'd255, subsample(16'(400 * 32 + 10), 8'd255,
                 8'd255), tables.seed), 342);
    expect_equal("zero weight", intensity(8'd0, subsample(16'd0, 8'd255, 8'd255), tables.seed), 0);
  endfunction

  function automatic void check_seed_edges();
    bit [31:0][15:0] seed;

    // A seed too large makes T exceed 65536, so the correction is 0
    for (int i = 0; i < 32; i++)
      seed[i] = 16'hFFFF;
    expect_equal("oversized seed", reciprocal(60000, seed), 0);
    for (int i = 0; i < 32; i++)
      seed[i] = 16'd0;
    expect_equal("zero seed", reciprocal(40000, seed), 0);
    for (int i = 0; i < 32; i++)
      seed[i] = 16'd32768;
    expect_equal("seed 1.0 at M = 1.0", reciprocal(32768, seed), 32768);
  endfunction

  function automatic void check_render();
    part_tables_t tables[4];
    beat_t beats[BEATS];
    int unsigned acc[BINS];
    bit [13:0] codes[BINS];
    int unsigned level;
    int unsigned expected;
    int group;

    // Kernel taps 1 to TAPS, weights by group
    for (int p = 0; p < 4; p++) begin
      tables[p] = standard_tables(8'd255, 8'd0);
      for (int ph = 0; ph < 16; ph++)
        for (int t = 0; t < TAPS; t++)
          tables[p].kernel[ph][t] = 8'(16 * (t + 1) + ph);
      for (int g = 0; g < 64; g++)
        tables[p].weight[g] = 8'(64 + g + 32 * p);
    end

    // Empty tile
    foreach (beats[k])
      beats[k] = '0;
    render_tile(tables, beats, codes);
    foreach (codes[b])
      if (codes[b] != 0) begin
        expect_true("empty tile renders zero", 0);
        break;
      end

    // Group and partition of a beat
    expect_equal("group of beat 0", group_of_beat(0), 0);
    expect_equal("group of beat 17", group_of_beat(17), 0);
    expect_equal("group of beat 36", group_of_beat(36), 5);
    expect_equal("group of beat 511", group_of_beat(511), 63);
    expect_equal("beat of row 2 column 9", beat_of(2, 9), 36);

    // One subsample at bin 0: the low taps are clipped
    beats[36] = {32'h0, subsample(range_of(0, 3), 8'd200, 8'd180)};
    render_partition(tables[1], 1, beats, acc);
    foreach (acc[b])
      if (acc[b] != 0) begin
        expect_true("beat 36 stays out of partition 1", 0);
        break;
      end
    render_partition(tables[0], 0, beats, acc);
    group = 5;
    level = intensity(tables[0].weight[group], beats[36][31:0], tables[0].seed);
    for (int t = 0; t < TAPS; t++) begin
      expected = (level * (16 * (t + 1) + 3)) >> 12;
      if (t >= HALF)
        expect_equal($sformatf("bin 0 tap %0d", t), acc[t - HALF], expected);
    end
    expect_equal("bin 2047 untouched from bin 0", acc[2047], 0);
    expect_equal("weight of group 5 in partition 0", tables[0].weight[group], 69);

    // One subsample at bin 2047: the high taps are clipped
    beats[36] = {subsample(16'hFFFF, 8'd255, 8'd255), 32'h0};
    render_partition(tables[0], 0, beats, acc);
    level = intensity(tables[0].weight[group], beats[36][63:32], tables[0].seed);
    for (int t = 0; t <= HALF; t++)
      expect_equal($sformatf("bin 2047 tap %0d", t), acc[2047 - HALF + t],
                   (level * (16 * (t + 1) + 15)) >> 12);
    expect_equal("bin 0 untouched from bin 2047", acc[0], 0);

    // Saturation of an accumulator bin and of the DAC code
    for (int p = 0; p < 4; p++)
      tables[p] = standard_tables(8'd255, 8'd255);
    foreach (beats[k])
      beats[k] = {2{subsample(16'd0, 8'd255, 8'd255)}};
    render_partition(tables[1], 1, beats, acc);
    expect_equal("bin 0 saturates", acc[0], 65535);
    render_tile(tables, beats, codes);
    expect_equal("code saturates", codes[HALF], 16383);
    expect_equal("far bin stays zero", codes[HALF + 1], 0);

    // Flat wall at bin 400, phase 5
    foreach (beats[k])
      beats[k] = {2{subsample(16'(400 * 32 + 10), 8'd255, 8'd255)}};
    render_partition(tables[2], 2, beats, acc);
    expect_equal("flat wall bin", acc[400], 256 * ((342 * 255) >> 12));
    expect_equal("flat wall outside the kernel", acc[400 + HALF + 1], 0);
    render_tile(tables, beats, codes);
    expect_equal("flat wall code", codes[400], 16383);
  endfunction

  function automatic void check_framing();
    writer_state_t state;
    slot_event_t outcome;
    int lost;
    int good;

    // Early scene_last: one lost slot
    writer_reset(state);
    lost = 0;
    for (int k = 0; k < 300; k++) begin
      outcome = writer_beat(state, k == 299);
      lost += (outcome == SLOT_LOST);
    end
    expect_equal("early last loses one", lost, 1);
    expect_equal("early last restarts", state.count, 0);

    // Missing scene_last, then a framed tile and a good one
    writer_reset(state);
    lost = 0;
    good = 0;
    for (int tile = 0; tile < 3; tile++)
      for (int k = 0; k < BEATS; k++) begin
        outcome = writer_beat(state, tile > 0 && k == BEATS - 1);
        lost += (outcome == SLOT_LOST);
        good += (outcome == SLOT_GOOD);
      end
    expect_equal("missing last loses two", lost, 2);
    expect_equal("tile after the loss is good", good, 1);

    // Discarding over more than one slot
    writer_reset(state);
    lost = 0;
    for (int k = 0; k < 3 * BEATS + 5; k++) begin
      outcome = writer_beat(state, k == 3 * BEATS + 4);
      lost += (outcome == SLOT_LOST);
    end
    expect_equal("discard closes every 512 beats", lost, 4);
  endfunction

  function automatic void check_triggers();
    shot_order order;

    expect_true("2047 apart overruns", trigger_outcome(1, 16'd100, 16'd2147, 1) == TRIG_OVERRUN);
    expect_true("2048 apart plays", trigger_outcome(1, 16'd100, 16'd2148, 1) == TRIG_PLAY);
    expect_true("spacing wraps", trigger_outcome(1, 16'd65000, 16'd1000, 1) == TRIG_OVERRUN);
    expect_true("finished shot never overruns", trigger_outcome(0, 16'd100, 16'd101, 1) == TRIG_PLAY);
    expect_true("no shot underruns", trigger_outcome(0, 16'd0, 16'd0, 0) == TRIG_UNDERRUN);
    expect_true("overrun before underrun", trigger_outcome(1, 16'd0, 16'd4, 0) == TRIG_OVERRUN);

    order = new();
    order.consume();
    order.close(0);
    order.close(1);
    expect_equal("consumed shot is dropped", order.dropped.size(), 1);
    expect_equal("next shot plays", order.play(), 1);
    expect_equal("nothing left", order.play(), -1);

    expect_equal("lane 3 shot ends", shot_last_edge(100, 3), 100 + 10 + 512);
    expect_equal("lane 0 shot ends", shot_last_edge(100, 0), 100 + 10 + 511);
    expect_equal("bin 0 on lane 2", playback_bin(100, 2, 110, 2), 0);
    expect_equal("bin 2047 on lane 1", playback_bin(100, 2, 622, 1), 2047);
    expect_equal("lane 1 before bin 0", playback_bin(100, 2, 110, 1), -1);
  endfunction

  function automatic void check_frames();
    frame_t frame;

    frame = make_frame(4'd5, 1'b1, 16'h2043, 16'hBEEF, 8'h00);
    expect_equal("header", frame[0], 8'h58);
    expect_equal("address high", frame[1], 8'h20);
    expect_equal("address low", frame[2], 8'h43);
    expect_equal("data high", frame[3], 8'hBE);
    expect_equal("data low", frame[4], 8'hEF);
    expect_equal("answer to a write", frame_answer(1'b1, 16'h1234, RING_DONE), 24'h000001);
    expect_equal("answer to a read", frame_answer(1'b0, 16'h1234, RING_DONE), 24'h123401);
    expect_equal("answer refused", frame_answer(1'b0, 16'h1234, RING_REFUSED), 24'h000002);
    expect_true("status with two bits", !status_well_formed(RING_DONE | RING_BUSY));
    expect_equal("kernel address", kernel_address(15, TAPS - 1), 16'h0F8 + TAPS - 1);
    expect_equal("partition address", part_address(3, 16'h3FF), 16'h1FFF);
  endfunction

  function automatic void check_clipped();
    int unsigned sum[BINS];
    bit clipped[DRAIN_WORDS];
    longint clips[$];
    longint writes[$];
    longint write_edge[3] = '{102, 103, 104};
    bit after_write[3] = '{1, 1, 0};
    int words;

    // Code and clip at the full scale
    expect_equal("code of 16383", dac_code(16383), 16383);
    expect_equal("code of 16384", dac_code(16384), 16383);
    expect_equal("code of 262140", dac_code(262140), 16383);
    expect_true("16383 is not clipped", !code_clipped(16383));
    expect_true("16384 is clipped", code_clipped(16384));

    // One edge: set, clear, both, neither
    for (int old_value = 0; old_value < 2; old_value++) begin
      expect_equal($sformatf("clip from %0d", old_value), clipped_next(old_value, 1, 0), 1);
      expect_equal($sformatf("write from %0d", old_value), clipped_next(old_value, 0, 1), 0);
      expect_equal($sformatf("clip and write from %0d", old_value), clipped_next(old_value, 1, 1), 1);
      expect_equal($sformatf("neither from %0d", old_value), clipped_next(old_value, 0, 0), old_value);
    end

    // A drain with clips at edges 100 and 103: writes before, with and after the
    // last one, and reads at and after the first
    clips = '{100, 103};
    foreach (write_edge[i]) begin
      writes = '{write_edge[i]};
      expect_equal($sformatf("write at edge %0d", write_edge[i]), clipped_after(0, 90, 120, clips, writes),
                   after_write[i]);
    end
    writes.delete();
    for (int read_edge = 100; read_edge <= 101; read_edge++)
      expect_equal($sformatf("read at edge %0d", read_edge), clipped_read(0, 90, read_edge, clips, writes),
                   read_edge - 100);

    expect_equal("STATUS with every bit", status_value(1, 1, 1, 1), 16'h000F);
    expect_equal("STATUS with CLIPPED", status_value(0, 1, 0, 1), STATUS_READY | STATUS_CLIPPED);
    expect_equal("first word's codes", code_edge_offset(7), -256);
    expect_equal("last word's codes", code_edge_offset(2047), -1);

    // Words of a sum array: 16384 in word 0, 16383 in the last
    foreach (sum[b])
      sum[b] = 0;
    sum[5]    = 16384;
    sum[2047] = 16383;
    clipped_words(sum, clipped);
    words = 0;
    foreach (clipped[i])
      words += clipped[i];
    expect_equal("clipped words", words, 1);
    expect_true("word 0 clipped", clipped[0]);
  endfunction

  function automatic int run();
    errors = 0;
    check_seeds();
    check_normalise();
    check_walls();
    check_seed_edges();
    check_render();
    check_framing();
    check_triggers();
    check_frames();
    check_clipped();
    $display("MODEL self-check with %0d taps: %0d errors", TAPS, errors);
    return errors;
  endfunction

endpackage
