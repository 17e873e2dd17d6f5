--- a/rtl/top/drain_sum.sv
+++ b/rtl/top/drain_sum.sv
@@ -1,7 +1,8 @@
 // Drain-and-sum. The four drain buses are registered, added pairwise (u_part0 with
 // u_part1, u_part2 with u_part3) and then added across the halves, one registered
 // step each, and the sums are clipped to 14-bit DAC codes. Two 64-bit words a
-// cycle go into the macros of the claimed shot buffer.
+// cycle go into the macros of the claimed shot buffer. code_clipped flags the
+// cycles in which any of the eight codes is clipped as the codes load.
 module drain_sum (
   input  logic              clk,
   input  logic              rst_n,
@@ -11,7 +12,8 @@
   output logic              write_enable,
   output logic [7:0]        write_address,
   output logic [127:0]      write_data,
-  output logic              drain_done
+  output logic              drain_done,
+  output logic              code_clipped
 );
 
   logic                    capture_clk;
@@ -26,6 +28,7 @@
   logic                    code_clk;
   logic [7:0][13:0]        code;
   logic [7:0][15:0]        total;
+  logic [7:0]              bin_clipped;
 
   // Drain bus registers
   paola_clock_gate u_capture_gate (
@@ -73,12 +76,18 @@
     .gated_clk (code_clk)
   );
 
+  for (genvar b = 0; b < 8; b++) begin : g_clip
+    assign bin_clipped[b] = total[b][15:14] != 2'd0;
+  end
+
   always_ff @(posedge code_clk) begin
     for (int b = 0; b < 8; b++) begin
-      code[b] <= (total[b][15:14] != 2'd0) ? 14'h3FFF : total[b][13:0];
+      code[b] <= bin_clipped[b] ? 14'h3FFF : total[b][13:0];
     end
   end
 
+  assign code_clipped = pair_valid & (|bin_clipped);
+
   // Shot buffer words
   for (genvar b = 0; b < 8; b++) begin : g_word
     assign write_data[16*b +: 16] = {2'b00, code[b]};
--- a/rtl/top/paola_lwr.sv
+++ b/rtl/top/paola_lwr.sv
@@ -55,6 +55,7 @@
   logic [7:0]        drain_address;
   logic [127:0]      drain_codes;
   logic              drain_done;
+  logic              code_clipped;
   logic [1:0]        shot_take;
   logic [1:0]        shot_release;
   logic [1:0]        shot_ready;
@@ -133,6 +134,7 @@
     .tile_error     (tile_error),
     .underrun       (underrun),
     .overrun        (overrun),
+    .code_clipped   (code_clipped),
     .cfg_valid      (cfg_valid),
     .cfg_write      (cfg_write),
     .cfg_addr       (cfg_addr),
@@ -293,7 +295,8 @@
     .write_enable  (drain_write),
     .write_address (drain_address),
     .write_data    (drain_codes),
-    .drain_done    (drain_done)
+    .drain_done    (drain_done),
+    .code_clipped  (code_clipped)
   );
 
   // Shot buffers and DAC
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -23,6 +23,7 @@
   input  logic             tile_error,
   input  logic             underrun,
   input  logic             overrun,
+  input  logic             code_clipped,
   output logic [3:0]       cfg_valid,
   output logic             cfg_write,
   output logic [9:0]       cfg_addr,
@@ -52,6 +53,8 @@
   logic                   top_write;
   logic [3:0]             count_event;
   logic [3:0][15:0]       counter;
+  logic                   status_write;
+  logic                   clipped;
 
   // Request crossing
   paola_sync2 u_request_sync (
@@ -123,7 +126,7 @@
       case (cfg_addr[7:0])
         8'h00: top_value = BLOCK_ID;
         8'h01: top_value = {15'd0, enable};
-        8'h02: top_value = {13'd0, playing, shot_ready, clearing};
+        8'h02: top_value = {12'd0, clipped, playing, shot_ready, clearing};
         8'h03: top_value = counter[0];
         8'h04: top_value = counter[1];
         8'h05: top_value = counter[2];
@@ -162,6 +165,20 @@
     end
   end
 
+  // Clipped-code flag, cleared by a write to STATUS. A clip at the edge of the
+  // write wins, so no clip goes unreported.
+  assign status_write = top_write & (cfg_addr[7:0] == 8'h02);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else if (code_clipped) begin
+      clipped <= 1'b1;
+    end else if (status_write) begin
+      clipped <= 1'b0;
+    end
+  end
+
   // Saturating event counters, cleared by a write
   assign count_event = {overrun, underrun, tile_error, tile_rendered};
 
--- a/tb/paola_model_check_pkg.sv
+++ b/tb/paola_model_check_pkg.sv
@@ -298,6 +298,61 @@
     expect_equal("partition address", part_address(3, 16'h3FF), 16'h1FFF);
   endfunction
 
+  function automatic void check_clipped();
+    int unsigned sum[BINS];
+    bit clipped[DRAIN_WORDS];
+    longint clips[$];
+    longint writes[$];
+    longint write_edge[3] = '{102, 103, 104};
+    bit after_write[3] = '{1, 1, 0};
+    int words;
+
+    // Code and clip at the full scale
+    expect_equal("code of 16383", dac_code(16383), 16383);
+    expect_equal("code of 16384", dac_code(16384), 16383);
+    expect_equal("code of 262140", dac_code(262140), 16383);
+    expect_true("16383 is not clipped", !code_clipped(16383));
+    expect_true("16384 is clipped", code_clipped(16384));
+
+    // One edge: set, clear, both, neither
+    for (int old_value = 0; old_value < 2; old_value++) begin
+      expect_equal($sformatf("clip from %0d", old_value), clipped_next(old_value, 1, 0), 1);
+      expect_equal($sformatf("write from %0d", old_value), clipped_next(old_value, 0, 1), 0);
+      expect_equal($sformatf("clip and write from %0d", old_value), clipped_next(old_value, 1, 1), 1);
+      expect_equal($sformatf("neither from %0d", old_value), clipped_next(old_value, 0, 0), old_value);
+    end
+
+    // A drain with clips at edges 100 and 103: writes before, with and after the
+    // last one, and reads at and after the first
+    clips = '{100, 103};
+    foreach (write_edge[i]) begin
+      writes = '{write_edge[i]};
+      expect_equal($sformatf("write at edge %0d", write_edge[i]), clipped_after(0, 90, 120, clips, writes),
+                   after_write[i]);
+    end
+    writes.delete();
+    for (int read_edge = 100; read_edge <= 101; read_edge++)
+      expect_equal($sformatf("read at edge %0d", read_edge), clipped_read(0, 90, read_edge, clips, writes),
+                   read_edge - 100);
+
+    expect_equal("STATUS with every bit", status_value(1, 1, 1, 1), 16'h000F);
+    expect_equal("STATUS with CLIPPED", status_value(0, 1, 0, 1), STATUS_READY | STATUS_CLIPPED);
+    expect_equal("first word's codes", code_edge_offset(7), -256);
+    expect_equal("last word's codes", code_edge_offset(2047), -1);
+
+    // Words of a sum array: 16384 in word 0, 16383 in the last
+    foreach (sum[b])
+      sum[b] = 0;
+    sum[5]    = 16384;
+    sum[2047] = 16383;
+    clipped_words(sum, clipped);
+    words = 0;
+    foreach (clipped[i])
+      words += clipped[i];
+    expect_equal("clipped words", words, 1);
+    expect_true("word 0 clipped", clipped[0]);
+  endfunction
+
   function automatic int run();
     errors = 0;
     check_seeds();
@@ -308,6 +363,7 @@
     check_framing();
     check_triggers();
     check_frames();
+    check_clipped();
     $display("MODEL self-check with %0d taps: %0d errors", TAPS, errors);
     return errors;
   endfunction
--- a/tb/paola_model_pkg.sv
+++ b/tb/paola_model_pkg.sv
@@ -130,10 +130,10 @@
     end
   endfunction
 
-  function automatic void render_tile(input part_tables_t tables[4], input beat_t beats[BEATS],
-                                      output bit [13:0] codes[BINS]);
+  // Exact four-way sums of a tile
+  function automatic void render_sums(input part_tables_t tables[4], input beat_t beats[BEATS],
+                                      output int unsigned sum[BINS]);
     int unsigned acc[BINS];
-    int unsigned sum[BINS];
 
     foreach (sum[b])
       sum[b] = 0;
@@ -142,8 +142,39 @@
       foreach (sum[b])
         sum[b] += acc[b];
     end
+  endfunction
+
+  function automatic bit [13:0] dac_code(int unsigned sum);
+    return 14'((sum > CODE_MAX) ? CODE_MAX : sum);
+  endfunction
+
+  function automatic bit code_clipped(int unsigned sum);
+    return sum > CODE_MAX;
+  endfunction
+
+  function automatic void render_tile(input part_tables_t tables[4], input beat_t beats[BEATS],
+                                      output bit [13:0] codes[BINS]);
+    int unsigned sum[BINS];
+
+    render_sums(tables, beats, sum);
     foreach (codes[b])
-      codes[b] = 14'((sum[b] > CODE_MAX) ? CODE_MAX : sum[b]);
+      codes[b] = dac_code(sum[b]);
+  endfunction
+
+  // Drain order. The codes of bins 8i to 8i+7 are formed at edge S - 256 + i,
+  // where S is the edge at which the shot becomes complete.
+  localparam int DRAIN_WORDS = BINS / 8;
+
+  function automatic int code_edge_offset(int bin);
+    return bin / 8 - DRAIN_WORDS;
+  endfunction
+
+  function automatic void clipped_words(input int unsigned sum[BINS], output bit clipped[DRAIN_WORDS]);
+    foreach (clipped[i])
+      clipped[i] = 1'b0;
+    foreach (sum[b])
+      if (code_clipped(sum[b]))
+        clipped[b / 8] = 1'b1;
   endfunction
 
   // Playback placement
@@ -274,6 +305,37 @@
   localparam bit [15:0] STATUS_CLEARING = 16'h0001;
   localparam bit [15:0] STATUS_READY    = 16'h0002;
   localparam bit [15:0] STATUS_PLAYING  = 16'h0004;
+  localparam bit [15:0] STATUS_CLIPPED  = 16'h0008;
+
+  function automatic bit [15:0] status_value(bit clearing, bit shot_ready, bit playing, bit clipped);
+    return {12'h000, clipped, playing, shot_ready, clearing};
+  endfunction
+
+  // STATUS.CLIPPED across one core edge; a clip at the same edge as a STATUS write is kept
+  function automatic bit clipped_next(bit clipped, bit code_clip, bit status_write);
+    return code_clip || (clipped && !status_write);
+  endfunction
+
+  function automatic bit edge_listed(longint edges[$], longint at_edge);
+    foreach (edges[i])
+      if (edges[i] == at_edge)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // CLIPPED after edge last_edge, from its value after edge first_edge
+  function automatic bit clipped_after(bit clipped, longint first_edge, longint last_edge,
+                                       longint clip_edges[$], longint write_edges[$]);
+    for (longint n = first_edge + 1; n <= last_edge; n++)
+      clipped = clipped_next(clipped, edge_listed(clip_edges, n), edge_listed(write_edges, n));
+    return clipped;
+  endfunction
+
+  // A STATUS read carried out at an edge returns CLIPPED from before that edge
+  function automatic bit clipped_read(bit clipped, longint first_edge, longint read_edge,
+                                      longint clip_edges[$], longint write_edges[$]);
+    return clipped_after(clipped, first_edge, read_edge - 1, clip_edges, write_edges);
+  endfunction
 
   function automatic bit [15:0] part_address(int part, int table_address);
     return 16'(16'h1000 + 16'h0400 * part + table_address);
--- a/tb/paola_tb.sv
+++ b/tb/paola_tb.sv
@@ -113,14 +113,22 @@
   bit core_reset_at_edge;
   bit ring_reset_at_edge;
 
+  // Times of recent core edges and of the last ring edge
+  localparam int EDGE_LOG = 4096;
+
+  realtime core_edge_time[EDGE_LOG];
+  realtime ring_edge_time;
+
   always @(posedge core_clk) begin
     cycle++;
     core_reset_at_edge = !core_rst_n;
+    core_edge_time[cycle % EDGE_LOG] = $realtime;
   end
 
   always @(posedge ring_clk) begin
     ring_cycle++;
     ring_reset_at_edge = !ring_rst_n;
+    ring_edge_time = $realtime;
   end
 
   // ---------------------------------------------------------------------------
@@ -158,6 +166,77 @@
 
   longint trigger_edges[$];
 
+  // STATUS.CLIPPED as far as the bench can tell. A clipped tile stays pending
+  // until its drain is known to be over, since only the oldest waiting shot
+  // shows when it completes. A STATUS write while a tile is pending, or a
+  // drain seen to end after a read's byte 4, leaves the bit open until a read
+  // settles it.
+  bit      clip_known;
+  bit      clip_value;
+  int      clip_pending[$];
+  bit      clip_overlapped[$];
+  realtime clip_change_time;
+
+  // Edges from the last beat of a tile to its complete shot, by the parity of
+  // the last beat's edge: a beat waits for a write slot of its tile buffer, and
+  // the slots' phase against the bench's edge count is new after a core reset.
+  longint shot_latency[2];
+
+  function automatic void clip_reset();
+    clip_known = 1'b1;
+    clip_value = 1'b0;
+    clip_pending.delete();
+    clip_overlapped.delete();
+    clip_change_time = $realtime;
+  endfunction
+
+  function automatic void clip_settled(bit value);
+    clip_reset();
+    clip_value = value;
+  endfunction
+
+  // Drains finish in shot order
+  function automatic void clip_drained(int shot);
+    while (clip_pending.size() > 0 && clip_pending[0] <= shot) begin
+      void'(clip_pending.pop_front());
+      if (clip_overlapped.pop_front()) begin
+        clip_known = clip_known && clip_value;
+      end else begin
+        clip_known = 1'b1;
+        clip_value = 1'b1;
+      end
+      clip_change_time = $realtime;
+    end
+  endfunction
+
+  function automatic void clip_write(realtime byte4_time);
+    foreach (clip_overlapped[i])
+      clip_overlapped[i] = 1'b1;
+    clip_known = clip_change_time < byte4_time;
+    clip_value = 1'b0;
+  endfunction
+
+  // CLIPPED that a read with its byte 4 at byte4_time returns, or -1 for either
+  function automatic int clip_expected(realtime byte4_time);
+    if (clip_change_time >= byte4_time)
+      return -1;
+    if (clip_known && clip_value)
+      return 1;
+    if (!clip_known || clip_pending.size() > 0)
+      return -1;
+    return 0;
+  endfunction
+
+  function automatic void clip_seen(bit value, realtime byte4_time);
+    if (value) begin
+      clip_known = 1'b1;
+      clip_value = 1'b1;
+    end else if (clip_change_time < byte4_time) begin
+      clip_known = 1'b1;
+      clip_value = 1'b0;
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Scene feed
   // ---------------------------------------------------------------------------
@@ -180,12 +259,23 @@
   longint        enable_clear_cycle;
 
   function automatic void close_slot(slot_event_t outcome);
+    int unsigned sums[BINS];
+    bit clipped;
     int id;
     id = shot_count++;
     if (order.live.size() + playbacks.size() >= STORE - 4)
       fail("bench shot store overflow");
     if (outcome == SLOT_GOOD) begin
-      render_tile(tables_model, slot_beats, shot_codes[id % STORE]);
+      render_sums(tables_model, slot_beats, sums);
+      clipped = 1'b0;
+      foreach (sums[b]) begin
+        shot_codes[id % STORE][b] = dac_code(sums[b]);
+        clipped |= code_clipped(sums[b]);
+      end
+      if (clipped) begin
+        clip_pending.push_back(id);
+        clip_overlapped.push_back(1'b0);
+      end
       shot_zero[id % STORE] = 1'b0;
       good_closed++;
     end else begin
@@ -254,6 +344,8 @@
         end else begin
           playbacks.push_back('{trigger_edge: at_edge, lane: lane, shot: shot});
           played_model++;
+          if (!shot_zero[shot % STORE])
+            clip_drained(shot);
         end
         have_play      = 1'b1;
         last_play_edge = at_edge;
@@ -345,6 +437,11 @@
     if (core_checking)
       check_core_outputs();
 
+    // The oldest waiting shot is complete, so every drain up to it is over
+    if (core_rst_n && dac_shot_ready === 1'b1 && order.live.size() > 0 && cycle > last_trigger_edge + 2
+        && !shot_zero[order.live[0] % STORE])
+      clip_drained(order.live[0]);
+
     // Next trigger
     next_edge = cycle + 1;
     trig_valid = 1'b0;
@@ -543,6 +640,8 @@
                          ring_log[slot].read_data));
         if (data == RING_DONE && ring_log[slot].write)
           apply_write(ring_log[slot].address, ring_log[slot].data);
+        if (data == RING_DONE && ring_log[slot].write && ring_log[slot].address == ADDR_STATUS)
+          clip_write(ring_log[slot].byte4_time);
         if (ring_log[slot].write && ring_log[slot].address == ADDR_CONTROL)
           enable_done = (data == RING_DONE) ? ring_log[slot].data[0] : enable_done && core_rst_n;
         if (data != RING_DONE && ring_log[slot].write && ring_log[slot].address == ADDR_CONTROL)
@@ -714,6 +813,55 @@
       fail($sformatf("read %s at %04h gave %04h, expected %04h", what, address, data, expected));
   endtask
 
+  // STATUS: bits 2:0 against the caller's value under a mask, CLIPPED against the model.
+  // Like the tile builders, the check runs in a process of its own, so that
+  // its code is compiled once.
+  bit [15:0] status_want;
+  bit [15:0] status_mask;
+  string     status_what;
+  bit        status_exact;
+  event      status_request;
+  event      status_done;
+
+  task automatic status_expect(bit [15:0] expected, string what, bit [15:0] mask = 16'h0007,
+                               bit exact = 1'b0);
+    status_want  = expected;
+    status_what  = what;
+    status_mask  = mask;
+    status_exact = exact;
+    -> status_request;
+    @(status_done);
+  endtask
+
+  task automatic status_check();
+    int tag;
+    int clip;
+    bit [15:0] value;
+    tag = ring_post(node_id, 1'b0, ADDR_STATUS, 16'($urandom));
+    ring_wait(tag);
+    value = ring_log[tag % RING_LOG].read_data;
+    if (ring_log[tag % RING_LOG].status != RING_DONE) begin
+      fail($sformatf("read of STATUS %s answered status %02h", status_what, ring_log[tag % RING_LOG].status));
+      return;
+    end
+    clip = clip_expected(ring_log[tag % RING_LOG].byte4_time);
+    if (clip < 0 && status_exact)
+      fail($sformatf("bench has no definite CLIPPED for STATUS %s", status_what));
+    if ((value & status_mask) != (status_want & status_mask) || value[15:4] != 0
+        || (clip >= 0 && value[3] != clip[0]))
+      fail($sformatf("read of STATUS %s gave %04h, expected %04h%s%s", status_what, value,
+                     (status_want & status_mask) | ((clip > 0) ? STATUS_CLIPPED : 16'h0000),
+                     (status_mask == 16'h0007) ? "" : $sformatf(" under mask %04h", status_mask | STATUS_CLIPPED),
+                     (clip < 0) ? " with either CLIPPED" : ""));
+    else if (clip < 0)
+      clip_seen(value[3], ring_log[tag % RING_LOG].byte4_time);
+  endtask
+
+  always @(status_request) begin
+    status_check();
+    -> status_done;
+  end
+
   // A host repeats an access without DONE
   task automatic ring_write_retry(bit [15:0] address, bit [15:0] data);
     bit [15:0] read_data;
@@ -751,6 +899,8 @@
     underruns_model   = 0;
     overruns_model    = 0;
     writer_reset(writer);
+    clip_reset();
+    shot_latency = '{0, 0};
   endfunction
 
   task automatic core_reset_assert();
@@ -1003,6 +1153,55 @@
         index[p] = aim_bin(p, index[p], 2 + 8 * a, aims[a][p]);
   endfunction
 
+  // Exact four-way sums on chosen bins and zero elsewhere, split evenly over the
+  // partitions or given to one of them
+  int          clip_bins[$];
+  int unsigned clip_totals[$];
+  int          clip_alone[$];
+
+  function automatic void clip_aim_add(int bin, int unsigned total, int alone = -1);
+    clip_bins.push_back(bin);
+    clip_totals.push_back(total);
+    clip_alone.push_back(alone);
+  endfunction
+
+  bit clip_tile_words[DRAIN_WORDS];
+
+  // The builder checks the sums it made and keeps the clipped words
+  function automatic void tile_clip_checked();
+    int unsigned sums[BINS];
+    int aimed;
+    tile_clip();
+    render_sums(tables_model, tile, sums);
+    foreach (sums[b]) begin
+      aimed = -1;
+      foreach (clip_bins[i])
+        if (clip_bins[i] == b)
+          aimed = i;
+      if (aimed >= 0 && sums[b] != clip_totals[aimed])
+        fail($sformatf("bench built a sum of %0d at bin %0d, meant %0d", sums[b], b, clip_totals[aimed]));
+      else if (aimed < 0 && sums[b] != 0)
+        fail($sformatf("bench left a sum of %0d at bin %0d", sums[b], b));
+    end
+    clipped_words(sums, clip_tile_words);
+  endfunction
+
+  function automatic void tile_clip();
+    int index[4];
+    int unsigned share;
+    tile_fill(subsample(range_of(1500, 4), 8'd0, 8'd0));
+    foreach (index[p])
+      index[p] = 0;
+    foreach (clip_bins[i])
+      for (int p = 0; p < 4; p++) begin
+        if (clip_alone[i] >= 0)
+          share = (p == clip_alone[i]) ? clip_totals[i] : 0;
+        else
+          share = clip_totals[i] / 4 + ((p < clip_totals[i] % 4) ? 1 : 0);
+        index[p] = aim_bin(p, index[p], clip_bins[i], share);
+      end
+  endfunction
+
   // First subsamples on the words drained last, last ones on the words drained first
   function automatic void tile_handover();
     tile_window(200, 1600, 200);
@@ -1034,7 +1233,7 @@
 
   // One process builds every tile, so that the builders are compiled once
   typedef enum int {TILE_KEEP, TILE_ZERO, TILE_FILL, TILE_RANDOM, TILE_SCENE, TILE_WINDOW,
-                    TILE_SAME_WORD, TILE_EDGES, TILE_SUMS, TILE_HANDOVER} tile_kind_t;
+                    TILE_SAME_WORD, TILE_EDGES, TILE_SUMS, TILE_HANDOVER, TILE_CLIP} tile_kind_t;
 
   tile_kind_t tile_kind;
   int         tile_args[6];
@@ -1060,6 +1259,7 @@
       TILE_EDGES:     tile_edges();
       TILE_SUMS:      tile_sums();
       TILE_HANDOVER:  tile_handover();
+      TILE_CLIP:      tile_clip_checked();
       default:        ;
     endcase
     send_tile(tile_args[3], tile_args[4], tile_args[5]);
@@ -1138,6 +1338,7 @@
     bit [15:0] value;
     while (step_cycle < last_close_cycle + 1800)
       @(core_tick);
+    clip_drained(shot_count - 1);
     ring_read_expect(ADDR_RENDERED, 16'(good_closed), {where, " TILES_RENDERED"});
     ring_read_expect(ADDR_ERRORS, 16'(lost_closed), {where, " TILE_ERRORS"});
     ring_read_expect(ADDR_UNDERRUNS, 16'(underruns_model), {where, " UNDERRUNS"});
@@ -1213,6 +1414,8 @@
     $display("workload: %0d shots, mean %.1f and worst %0d cycles between triggers", TILES,
              real'(total) / real'(trigger_edges.size() - SETTLE - 1), worst);
     $display("FIGURE cycles_per_shot %0d", worst);
+    if (worst > 544)
+      fail($sformatf("%0d cycles per shot, more than 544", worst));
   endtask
 
   // Render arithmetic: word hazards, wall, saturation, clipping and the hand-over
@@ -1677,7 +1880,7 @@
     ring_read_expect(ADDR_ID, ID_VALUE, "ID after a write");
     ring_write(ADDR_CONTROL, 16'hFFFF);
     ring_read_expect(ADDR_CONTROL, 16'h0001, "CONTROL");
-    ring_read_expect(ADDR_STATUS, 16'h0000, "STATUS at rest");
+    status_expect(16'h0000, "at rest");
 
     // A disabled feed takes no beat
     ring_write(ADDR_CONTROL, 16'h0000);
@@ -1692,10 +1895,10 @@
     wait_shot_ready();
 
     // STATUS with a shot waiting, then playing
-    ring_read_expect(ADDR_STATUS, STATUS_READY, "STATUS with a shot waiting");
+    status_expect(STATUS_READY, "with a shot waiting");
     fire(2);
     wait_cycles(60);
-    ring_read_expect(ADDR_STATUS, STATUS_PLAYING, "STATUS while playing");
+    status_expect(STATUS_PLAYING, "while playing");
     wait_idle();
 
     // Unlisted addresses read 0 and ignore writes
@@ -1804,13 +2007,11 @@
     wait_ring(3);
     core_reset_release();
     wait_ring(4);
-    ring_read(ADDR_STATUS, value);
-    if (!(value & STATUS_CLEARING))
-      fail($sformatf("STATUS %04h right after a core reset, expected CLEARING", value));
+    status_expect(STATUS_CLEARING, "right after a core reset", STATUS_CLEARING);
     ring_read_expect(ADDR_CONTROL, 16'h0000, "CONTROL after a refused write");
     read_tables_back(1, 2);
     wait_cycles(400);
-    ring_read_expect(ADDR_STATUS, 16'h0000, "STATUS after clearing");
+    status_expect(16'h0000, "after clearing");
 
     // First access after a core reset: refused only until two ring cycles after it
     for (int k = 0; k < 8; k++) begin
@@ -2180,6 +2381,440 @@
     check_counters("after the transfer cuts");
   endtask
 
+  // STATUS.CLIPPED: exact sums at the full scale, set and clear at one edge, resets
+
+  // Time of a core edge, recorded for past edges and extrapolated for later ones
+  function automatic realtime core_edge_at(longint edge_index);
+    if (edge_index <= cycle)
+      return core_edge_time[edge_index % EDGE_LOG];
+    return core_edge_time[cycle % EDGE_LOG] + real'(edge_index - cycle) * core_period;
+  endfunction
+
+  function automatic realtime ring_edge_after(realtime when);
+    realtime edge_time;
+    edge_time = ring_edge_time;
+    while (edge_time <= when)
+      edge_time += ring_period;
+    return edge_time;
+  endfunction
+
+  // Core edge that carries out an access whose byte 4 was sampled at byte4_time,
+  // or -1 when a core edge follows that ring edge within 1 ns
+  function automatic longint access_edge(realtime byte4_time);
+    longint n;
+    n = cycle;
+    while (core_edge_time[(n - 1) % EDGE_LOG] > byte4_time)
+      n--;
+    if (core_edge_time[n % EDGE_LOG] - byte4_time <= 1.0)
+      return -1;
+    return n + 3;
+  endfunction
+
+  // Code edges of the tile's clipped words, for a shot complete at shot_edge
+  function automatic void tile_clip_edges(longint shot_edge, output longint edges[$]);
+    edges.delete();
+    foreach (clip_tile_words[i])
+      if (clip_tile_words[i])
+        edges.push_back(shot_edge + code_edge_offset(8 * i));
+  endfunction
+
+  task automatic wait_shot_edge(output longint shot_edge);
+    longint stop;
+    stop = core_ticks + 6000;
+    while (!shot_ready && core_ticks <= stop)
+      @(core_tick);
+    shot_edge = step_cycle;
+    if (!shot_ready)
+      fail("dac_shot_ready never rose");
+  endtask
+
+  // Clip tile at the full feed rate, returning the edge at which its shot is complete
+  longint clip_shot_edge;
+  event   clip_shot_request;
+  event   clip_shot_done;
+
+  task automatic clip_shot(output longint shot_edge);
+    -> clip_shot_request;
+    @(clip_shot_done);
+    shot_edge = clip_shot_edge;
+  endtask
+
+  always @(clip_shot_request) begin
+    queue_tile(TILE_CLIP);
+    wait_feed_empty();
+    wait_shot_edge(clip_shot_edge);
+    check_latency(clip_shot_edge, "");
+    -> clip_shot_done;
+  end
+
+  function automatic void check_latency(longint shot_edge, string what);
+    longint latency;
+    int parity;
+    latency = shot_edge - last_close_cycle;
+    parity  = int'(last_close_cycle % 2);
+    if (shot_latency[parity] == 0) begin
+      shot_latency[parity] = latency;
+      $display("CLIP shot complete %0d edges after a last beat at an edge of parity %0d", latency, parity);
+    end else if (latency != shot_latency[parity]) begin
+      fail($sformatf("%sshot complete %0d edges after its last beat, an earlier one took %0d", what,
+                     latency, shot_latency[parity]));
+    end
+  endfunction
+
+  // Clip tile with a STATUS access carried out `offset` edges from the code edge
+  // of `word`. The last beat is held back until the predicted drain puts that
+  // edge four core edges behind a ring edge, which then samples byte 4. The
+  // outcome is judged from the edges that happened, so a missed aim fails on
+  // its own and still checks the result.
+  bit    aim_write;
+  int    aim_word;
+  int    aim_offset;
+  string aim_what;
+  bit    aim_clipped;
+  event  aim_request;
+  event  aim_done;
+
+  task automatic aimed_shot(bit write, int word, int offset, string what, output bit clipped);
+    aim_write  = write;
+    aim_word   = word;
+    aim_offset = offset;
+    aim_what   = what;
+    -> aim_request;
+    @(aim_done);
+    clipped = aim_clipped;
+  endtask
+
+  always @(aim_request) begin
+    aimed_shot_run(aim_write, aim_word, aim_offset, aim_what, aim_clipped);
+    -> aim_done;
+  end
+
+  task automatic aimed_shot_run(bit write, int word, int offset, string what, output bit clipped);
+    int first_beat;
+    int delay;
+    int tag;
+    longint close_edge;
+    longint target;
+    longint shot_edge;
+    longint done_edge;
+    longint clips[$];
+    longint writes[$];
+    realtime ring_edge;
+    realtime post_time;
+    feed_beat_t beat;
+    bit start;
+    longint start_tick;
+    bit [15:0] read_value;
+    string edge_list;
+
+    if (!clip_known || clip_pending.size() > 0)
+      fail($sformatf("%s: bench starts with no definite CLIPPED", what));
+    start = clip_value;
+    start_tick = core_ticks;
+    first_beat = beats_accepted;
+    queue_tile(TILE_CLIP, 0, 0, 0, -1, 0, BEATS - 1);
+    while (beats_accepted < first_beat + BEATS - 1 && feed_q.size() > 0 && core_ticks < start_tick + 4000)
+      @(core_tick);
+    if (feed_q.size() > 0)
+      fail($sformatf("%s: scene feed stalled", what));
+
+    for (delay = 0; delay < 40; delay++) begin
+      close_edge = step_cycle + 2 + delay;
+      if (shot_latency[close_edge % 2] == 0)
+        continue;
+      target     = close_edge + shot_latency[close_edge % 2] + code_edge_offset(8 * word) + offset;
+      ring_edge  = ring_edge_after(core_edge_at(target - 4) + 0.5);
+      if (ring_edge < core_edge_at(target - 3) - 1.0 && ring_edge - 5.5 * ring_period > $realtime + ring_period)
+        break;
+    end
+    if (delay == 40)
+      fail($sformatf("%s: no ring edge found for the aim", what));
+    beat.data = tile[BEATS - 1];
+    beat.last = 1'b1;
+    beat.gap  = 0;
+    feed_q.push_back(beat);
+    feed_gap = delay;
+
+    // Byte 0 goes out at the ring edge after the post
+    post_time = ring_edge - 5.5 * ring_period;
+    while ($realtime < post_time - 0.01)
+      @(ring_tick);
+    if ($realtime > post_time + 0.01 || ring_tx_q.size() > 0 || ring_pending.size() > 0 || drive_byte.valid)
+      fail($sformatf("%s: bench missed the ring slot", what));
+    tag = ring_post(node_id, write, ADDR_STATUS, 16'($urandom));
+    wait_shot_edge(shot_edge);
+    ring_wait(tag);
+
+    if (last_close_cycle != close_edge)
+      fail($sformatf("%s: last beat taken at edge %0d, meant %0d", what, last_close_cycle, close_edge));
+    check_latency(shot_edge, {what, ": "});
+    if (ring_log[tag % RING_LOG].status != RING_DONE)
+      fail($sformatf("%s: aimed access answered %02h", what, ring_log[tag % RING_LOG].status));
+    done_edge = access_edge(ring_log[tag % RING_LOG].byte4_time);
+    if (done_edge < 0)
+      fail($sformatf("%s: a core edge follows byte 4 within 1 ns", what));
+    tile_clip_edges(shot_edge, clips);
+    edge_list = "";
+    foreach (clips[i])
+      edge_list = {edge_list, $sformatf(" S%0d", clips[i] - shot_edge)};
+    $display("CLIP %s: shot complete at edge S = %0d, clipped codes at%s, %s at S%0d (byte 4 %.3f ns before edge %0d)",
+             what, shot_edge, edge_list, write ? "write" : "read", done_edge - shot_edge,
+             core_edge_time[(done_edge - 3) % EDGE_LOG] - ring_log[tag % RING_LOG].byte4_time, done_edge - 3);
+    if (done_edge != shot_edge + code_edge_offset(8 * word) + offset)
+      fail($sformatf("%s: access carried out at edge %0d, aimed at %0d", what, done_edge,
+                     shot_edge + code_edge_offset(8 * word) + offset));
+
+    if (write) begin
+      writes.push_back(done_edge);
+    end else begin
+      read_value = status_value(1'b0, 1'b0, 1'b0,
+                                clipped_read(start, shot_edge - DRAIN_WORDS - 2, done_edge, clips, writes));
+      if (ring_log[tag % RING_LOG].read_data != read_value)
+        fail($sformatf("%s: read gave %04h, expected %04h", what, ring_log[tag % RING_LOG].read_data,
+                       read_value));
+    end
+    clipped = clipped_after(start, shot_edge - DRAIN_WORDS - 2, shot_edge, clips, writes);
+    clip_settled(clipped);
+  endtask
+
+  task automatic clip_tile_reset();
+    clip_bins.delete();
+    clip_totals.delete();
+    clip_alone.delete();
+  endtask
+
+  // Steps used several times: a played shot with exactly 16,384 on one bin, and
+  // a write to STATUS with a read behind it
+  int    clip_step_word;
+  int    clip_step_lane;
+  string clip_step_what;
+  event  clip_once_request;
+  event  clip_clear_request;
+  event  clip_step_done;
+
+  task automatic clip_once(int word, int lane);
+    clip_step_word = word;
+    clip_step_lane = lane;
+    -> clip_once_request;
+    @(clip_step_done);
+  endtask
+
+  task automatic clip_clear(string what);
+    clip_step_what = what;
+    -> clip_clear_request;
+    @(clip_step_done);
+  endtask
+
+  always @(clip_once_request) begin : clip_once_step
+    longint shot_edge;
+    clip_tile_reset();
+    clip_aim_add(8 * clip_step_word + clip_step_lane, 16384);
+    clip_shot(shot_edge);
+    status_expect(STATUS_READY, $sformatf("with a sum of 16384 on bin %0d waiting",
+                                          8 * clip_step_word + clip_step_lane), 16'h0007, 1'b1);
+    fire(clip_step_lane % 4);
+    wait_idle();
+    -> clip_step_done;
+  end
+
+  always @(clip_clear_request) begin
+    ring_write(ADDR_STATUS, 16'($urandom));
+    status_expect(16'h0000, clip_step_what, 16'h0007, 1'b1);
+    -> clip_step_done;
+  end
+
+  task automatic run_clip();
+    realtime gaps[5] = '{101.5, 104.0, 130.0, 70.0, 2.0};
+    longint shot_edge;
+    bit clipped;
+    int tag;
+    realtime edge_time;
+    bit [7:0] status;
+    bit [15:0] value;
+
+    power_up(0);
+
+    // Delta kernel at phase 0, so that a subsample adds to one bin alone
+    for (int t = 0; t < TAPS; t++)
+      tag = ring_post(node_id, 1'b1, ADDR_BROADCAST + 16'(kernel_address(0, t)), (t == HALF) ? 16'd255 : 16'd0);
+    ring_wait_all();
+
+    // At rest, and writes leave bits 2:0 alone
+    status_expect(16'h0000, "after power-up", 16'h0007, 1'b1);
+    ring_write(ADDR_STATUS, 16'hFFFF);
+    status_expect(16'h0000, "after a write at rest", 16'h0007, 1'b1);
+
+    // Sums of exactly 16,383 on every bin of a word and in one partition alone
+    clip_tile_reset();
+    for (int m = 0; m < 8; m++)
+      clip_aim_add(8 * 12 + m, 16383);
+    clip_aim_add(60, 16383, 1);
+    clip_shot(shot_edge);
+    status_expect(STATUS_READY, "with sums of 16383 waiting", 16'h0007, 1'b1);
+    ring_write(ADDR_STATUS, 16'h0007);
+    status_expect(STATUS_READY, "after a write with a shot waiting", 16'h0007, 1'b1);
+    fire(0);
+    wait_cycles(60);
+    ring_write(ADDR_STATUS, 16'hFFFF);
+    status_expect(STATUS_PLAYING, "after a write during playback", 16'h0007, 1'b1);
+    wait_idle();
+    status_expect(16'h0000, "after sums of 16383 played", 16'h0007, 1'b1);
+
+    // Exactly 16,384 sets it; a read at the edge of that code still sees 0
+    clip_tile_reset();
+    clip_aim_add(8 * 20 + 5, 16384);
+    aimed_shot(1'b0, 20, 0, "read at the clip edge", clipped);
+    status_expect(STATUS_READY, "after a sum of 16384", 16'h0007, 1'b1);
+    if (!clipped)
+      fail("model left CLIPPED clear after a sum of 16384");
+    fire(1);
+    wait_idle();
+    status_expect(16'h0000, "after the clipped shot played", 16'h0007, 1'b1);
+
+    // Held through an unclipped shot and an all-zero one
+    clip_tile_reset();
+    for (int m = 0; m < 8; m += 3)
+      clip_aim_add(8 * 15 + m, 16383);
+    clip_shot(shot_edge);
+    status_expect(STATUS_READY, "with an unclipped shot waiting", 16'h0007, 1'b1);
+    fire(2);
+    wait_idle();
+    send_lost(1);
+    wait_shot_ready();
+    fire(3);
+    wait_idle();
+    status_expect(16'h0000, "after unclipped and all-zero shots", 16'h0007, 1'b1);
+
+    // A write clears it, seen by a read in the very next frame
+    tag = ring_post(node_id, 1'b1, ADDR_STATUS, 16'h5A5A);
+    status_expect(16'h0000, "in the frame after a write", 16'h0007, 1'b1);
+    if (ring_log[tag % RING_LOG].status != RING_DONE)
+      fail("STATUS write not answered DONE");
+    ring_read_expect(ADDR_CONTROL, 16'h0001, "CONTROL after a STATUS write");
+
+    // A read one edge after the clip edge sees it set
+    clip_tile_reset();
+    clip_aim_add(8 * 22, 16384);
+    aimed_shot(1'b0, 22, 1, "read one edge after the clip edge", clipped);
+    status_expect(STATUS_READY, "after a read behind the clip edge", 16'h0007, 1'b1);
+    fire(0);
+    wait_idle();
+    clip_clear("cleared after the aimed read");
+
+    // Writes one edge before, at and after the last clipped code
+    for (int offset = -1; offset <= 1; offset++) begin
+      clip_tile_reset();
+      clip_aim_add(8 * 14 + 2, 20000);
+      clip_aim_add(8 * 17 + 4 + offset, 16384);
+      aimed_shot(1'b1, 17, offset, $sformatf("write %0d edges from the last clip", offset), clipped);
+      status_expect(STATUS_READY, $sformatf("after a write %0d edges from the last clip", offset),
+                    16'h0007, 1'b1);
+      fire(offset + 1);
+      wait_idle();
+      clip_clear($sformatf("cleared after a write %0d edges from the last clip", offset));
+    end
+
+    // A dropped shot's drain counts, a lost slot has none
+    fire(3);
+    expect_outcome(TRIG_UNDERRUN, "trigger ahead of a clipped tile");
+    clip_tile_reset();
+    clip_aim_add(8 * 18 + 1, 16384);
+    queue_tile(TILE_CLIP);
+    wait_feed_empty();
+    check_counters("dropped clipped shot");
+    status_expect(16'h0000, "after a dropped clipped shot", 16'h0007, 1'b1);
+    clip_clear("cleared after a dropped shot");
+    queue_tile(TILE_CLIP, 0, 0, 0, 300, 0, 301);
+    wait_shot_ready();
+    fire(1);
+    wait_idle();
+    status_expect(16'h0000, "after a lost slot of clipped content", 16'h0007, 1'b1);
+
+    // Every counter holds a count before writes to STATUS
+    clip_tile_reset();
+    clip_aim_add(8 * 16 + 7, 16383);
+    clip_shot(shot_edge);
+    fire(1);
+    fire(2);
+    expect_outcome(TRIG_OVERRUN, "trigger one cycle after a play");
+    send_lost(1);
+    wait_idle();
+    clip_once(16, 7);
+    ring_write(ADDR_STATUS, 16'hFFFF);
+    ring_write(ADDR_STATUS, 16'h0000);
+    status_expect(16'h0000, "after writes with counts held", 16'h0007, 1'b1);
+    ring_read_expect(ADDR_CONTROL, 16'h0001, "CONTROL after STATUS writes");
+    for (int p = 0; p < 4; p++)
+      ring_read_expect(part_address(p, 2), model_read(part_address(p, 2)), "table entry 2 after STATUS writes");
+    check_counters("after STATUS writes");
+    if (good_closed == 0 || lost_closed == 0 || underruns_model == 0 || overruns_model == 0)
+      fail("bench left a counter at 0 before the STATUS writes");
+
+    // Both pair sums at the full scale, then 16,384 from one partition alone
+    clip_tile_reset();
+    clip_aim_add(50, 4 * 65535);
+    clip_shot(shot_edge);
+    status_expect(STATUS_READY, "with a sum of 262140 waiting", 16'h0007, 1'b1);
+    fire(2);
+    wait_idle();
+    clip_clear("cleared after a sum of 262140");
+    clip_tile_reset();
+    clip_aim_add(61, 16384, 2);
+    clip_shot(shot_edge);
+    status_expect(STATUS_READY, "with 16384 from one partition waiting", 16'h0007, 1'b1);
+    fire(3);
+    wait_idle();
+
+    // A ring reset alone keeps the bit, set or clear
+    for (int round = 0; round < 2; round++) begin
+      status_expect(16'h0000, "before a ring reset", 16'h0007, 1'b1);
+      ring_reset(RESET_MIN + real'($urandom_range(0, 20000)) / 1000.0);
+      status_expect(16'h0000, "in the first access after a ring reset", 16'h0007, 1'b1);
+      if (round == 0)
+        clip_clear("cleared after a ring reset");
+    end
+
+    // A core reset alone clears it, for the first access the ring node lets through
+    foreach (gaps[k]) begin
+      clip_once(21, (3 * k + 2) % 8);
+      status_expect(16'h0000, "before a core reset", 16'h0007, 1'b1);
+      core_reset_assert();
+      wait_ring(5);
+      tag = ring_post(node_id, 1'b0, ADDR_STATUS, 16'($urandom));
+      edge_time = $realtime + ring_period / 2.0 + 5.0 * ring_period;
+      #(edge_time - gaps[k] - $realtime);
+      core_reset_release();
+      ring_wait(tag);
+      status = ring_log[tag % RING_LOG].status;
+      value  = ring_log[tag % RING_LOG].read_data;
+      if (status == RING_DONE)
+        $display("CLIP STATUS read %.1f ns after a core reset: %04h, carried out %0d edges after the first edge out of reset",
+                 gaps[k], value, access_edge(ring_log[tag % RING_LOG].byte4_time) - core_release_cycle - RELEASE_EDGES);
+      else
+        $display("CLIP STATUS read %.1f ns after a core reset: status %02h", gaps[k], status);
+      if (gaps[k] > 2.0 * ring_period + 1.0 && status != RING_DONE)
+        fail($sformatf("STATUS read %.1f ns after a core reset answered %02h", gaps[k], status));
+      if (status != RING_DONE && status != RING_REFUSED)
+        fail($sformatf("STATUS read at the end of a core reset answered %02h", status));
+      if (status == RING_DONE && value != STATUS_CLEARING)
+        fail($sformatf("STATUS read %.1f ns after a core reset gave %04h, expected %04h", gaps[k], value,
+                       STATUS_CLEARING));
+      enable();
+      wait_cycles(400);
+    end
+
+    // A write during the clear after a core reset leaves CLEARING
+    clip_once(23, 3);
+    core_reset(RESET_MIN);
+    wait_ring(3);
+    tag = ring_post(node_id, 1'b1, ADDR_STATUS, 16'hFFFF);
+    status_expect(STATUS_CLEARING, "after a write while clearing", 16'h0007, 1'b1);
+    if (ring_log[tag % RING_LOG].status != RING_DONE)
+      fail("STATUS write while clearing not answered DONE");
+    wait_cycles(400);
+    status_expect(16'h0000, "after the clear", 16'h0007, 1'b1);
+  endtask
+
   task automatic run_selected();
     case (test_name)
       "model":    run_model();
@@ -2189,6 +2824,7 @@
       "trigger":  run_trigger();
       "ring":     run_ring();
       "reset":    run_reset();
+      "clip":     run_clip();
       default:    fail({"unknown test ", test_name});
     endcase
   endtask
@@ -2230,6 +2866,7 @@
     last_trigger_edge = -10;
     core_release_cycle = 64'd1 << 40;
     writer_reset(writer);
+    clip_reset();
     clocks_ready = 1'b1;
 
     $display("RUN %s seed %0d: core_clk %.3f ns, ring_clk %.3f ns from %.3f ns, node %0d, %0d taps",
