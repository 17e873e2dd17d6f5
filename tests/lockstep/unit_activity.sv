// Busy, draining and idle cycles of each unit of the current copy
`timescale 1ns/1ps

// The probes name the design from the lockstep wrapper's scope (u_current),
// so this monitor is instantiated in that wrapper only. A bank's write stage
// has no valid bit of its own, so update_valid is kept for one more cycle
// here (rmw_write).
`define UNIT_ACTIVITY_PART(P, PART) \
  assign busy[9*P + 0]     = |u_current.PART.u_intensity.valid; \
  assign draining[9*P + 0] = 1'b0; \
  assign busy[9*P + 1]     = u_current.PART.u_kernel.in_valid | u_current.PART.u_kernel.out_valid; \
  assign draining[9*P + 1] = 1'b0; \
  assign busy[9*P + 2]     = u_current.PART.u_steering.in_valid; \
  assign draining[9*P + 2] = 1'b0; \
  for (genvar k = 0; k < 4; k++) begin : g_``PART``_bank \
    always @(posedge clk) begin \
      rmw_write[4*P + k] <= u_current.PART.g_bank[k].u_bank.update_valid; \
    end \
    assign busy[9*P + 3 + k]     = u_current.PART.g_bank[k].u_bank.issue_valid \
                                 | u_current.PART.g_bank[k].u_bank.access_valid \
                                 | u_current.PART.g_bank[k].u_bank.update_valid \
                                 | rmw_write[4*P + k]; \
    assign draining[9*P + 3 + k] = u_current.PART.g_bank[k].u_bank.sweep_read \
                                 | u_current.PART.g_bank[k].u_bank.sweep_write; \
  end \
  assign busy[9*P + 7]     = 1'b0; \
  assign draining[9*P + 7] = u_current.PART.u_drain.start | u_current.PART.u_drain.sweeping \
                           | u_current.PART.u_drain.sweep_write | (|u_current.PART.u_drain.read_pending) \
                           | u_current.PART.u_drain.drain_valid; \
  assign busy[9*P + 8]     = u_current.PART.u_tables.access_valid | u_current.PART.u_tables.cfg_rvalid; \
  assign draining[9*P + 8] = 1'b0;

module unit_activity (
  input logic clk,
  input logic running,
  input logic trigger
);

  localparam int PARTS      = 4;
  localparam int PART_UNITS = 9;
  localparam int TOP        = PARTS * PART_UNITS;
  localparam int UNITS      = TOP + 6;

  // BOTH counts the busy cycles that are also draining
  typedef enum int {BUSY, DRAINING, IDLE, BOTH} state_t;

  logic [UNITS-1:0]   busy;
  logic [UNITS-1:0]   draining;
  logic [4*PARTS-1:0] rmw_write;
  string              unit_name [UNITS];
  string              unit_path [UNITS];

  // Render partitions
  `UNIT_ACTIVITY_PART(0, u_part0)
  `UNIT_ACTIVITY_PART(1, u_part1)
  `UNIT_ACTIVITY_PART(2, u_part2)
  `UNIT_ACTIVITY_PART(3, u_part3)

  // Top units
  logic [3:0] hold_pending;

  for (genvar b = 0; b < 4; b++) begin : g_hold
    assign hold_pending[b] = u_current.u_tile_writer.g_buffer[b].hold_pending;
  end

  assign busy[TOP + 0]     = u_current.u_tile_writer.accept | (|hold_pending) | u_current.u_tile_writer.read_enable;
  assign draining[TOP + 0] = 1'b0;
  assign busy[TOP + 1]     = u_current.u_shot_queue.render_active | u_current.u_shot_queue.read_issued
                           | u_current.u_shot_queue.tile_valid
                           | (u_current.u_shot_queue.wait_count != '0 & ~u_current.u_shot_queue.drain_pending);
  assign draining[TOP + 1] = u_current.u_shot_queue.drain_pending | u_current.u_shot_queue.drain_start;
  assign busy[TOP + 2]     = 1'b0;
  assign draining[TOP + 2] = u_current.u_drain_sum.drain_valid[0] | u_current.u_drain_sum.captured_valid
                           | u_current.u_drain_sum.pair_valid | u_current.u_drain_sum.write_enable;
  assign busy[TOP + 3]     = u_current.u_playback.trigger | u_current.u_playback.decide
                           | (|u_current.u_playback.engine_active);
  assign draining[TOP + 3] = 1'b0;
  assign busy[TOP + 4]     = u_current.u_register_file.request_seen | u_current.u_register_file.active
                           | u_current.u_register_file.acknowledge;
  assign draining[TOP + 4] = 1'b0;
  assign busy[TOP + 5]     = u_current.u_ring_node.in_valid | u_current.u_ring_node.out_valid
                           | u_current.u_ring_node.request | u_current.u_ring_node.acknowledge_seen;
  assign draining[TOP + 5] = 1'b0;

  // Unit names
  initial begin
    for (int p = 0; p < PARTS; p++) begin
      string part;
      part = $sformatf("u_part%0d", p);
      unit_name[PART_UNITS*p + 0] = "intensity";
      unit_path[PART_UNITS*p + 0] = {part, ".u_intensity"};
      unit_name[PART_UNITS*p + 1] = "kernel";
      unit_path[PART_UNITS*p + 1] = {part, ".u_kernel"};
      unit_name[PART_UNITS*p + 2] = "steering";
      unit_path[PART_UNITS*p + 2] = {part, ".u_steering"};
      for (int k = 0; k < 4; k++) begin
        unit_name[PART_UNITS*p + 3 + k] = $sformatf("bank %0d", k);
        unit_path[PART_UNITS*p + 3 + k] = $sformatf("%s.g_bank[%0d].u_bank", part, k);
      end
      unit_name[PART_UNITS*p + 7] = "drain";
      unit_path[PART_UNITS*p + 7] = {part, ".u_drain"};
      unit_name[PART_UNITS*p + 8] = "tables";
      unit_path[PART_UNITS*p + 8] = {part, ".u_tables"};
    end
    unit_name[TOP + 0] = "tile writer";
    unit_path[TOP + 0] = "u_tile_writer";
    unit_name[TOP + 1] = "shot queue";
    unit_path[TOP + 1] = "u_shot_queue";
    unit_name[TOP + 2] = "drain and sum";
    unit_path[TOP + 2] = "u_drain_sum";
    unit_name[TOP + 3] = "playback";
    unit_path[TOP + 3] = "u_playback";
    unit_name[TOP + 4] = "register file";
    unit_path[TOP + 4] = "u_register_file";
    unit_name[TOP + 5] = "ring node";
    unit_path[TOP + 5] = "u_ring_node";
  end

  // Counts over the run and over each trigger-to-trigger shot
  longint run_cycles;
  longint run_count   [UNITS][4];
  bit     shot_open;
  longint shot_cycles;
  longint shot_count  [UNITS][4];
  int     shots;
  longint shot_total  [UNITS][4];
  longint shot_least  [UNITS];
  longint shot_most   [UNITS];
  longint shot_least_cycles;
  longint shot_most_cycles;
  longint unknown_probes;

  function automatic void close_shot();
    if (shots == 0 || shot_cycles < shot_least_cycles)
      shot_least_cycles = shot_cycles;
    if (shots == 0 || shot_cycles > shot_most_cycles)
      shot_most_cycles = shot_cycles;
    for (int u = 0; u < UNITS; u++) begin
      for (int s = 0; s < 4; s++)
        shot_total[u][s] += shot_count[u][s];
      if (shots == 0 || shot_count[u][BUSY] < shot_least[u])
        shot_least[u] = shot_count[u][BUSY];
      if (shots == 0 || shot_count[u][BUSY] > shot_most[u])
        shot_most[u] = shot_count[u][BUSY];
    end
    shots++;
  endfunction

  always @(posedge clk) begin
    if (running === 1'b1) begin
      if (trigger === 1'b1) begin
        if (shot_open)
          close_shot();
        shot_open = 1'b1;
        shot_cycles = 0;
        foreach (shot_count[u, s])
          shot_count[u][s] = 0;
      end
      run_cycles++;
      if (shot_open)
        shot_cycles++;
      for (int u = 0; u < UNITS; u++) begin
        state_t state;
        if ($isunknown(busy[u]) || $isunknown(draining[u]))
          unknown_probes++;
        state = (busy[u] === 1'b1) ? BUSY : (draining[u] === 1'b1) ? DRAINING : IDLE;
        run_count[u][state]++;
        if (shot_open)
          shot_count[u][state]++;
        if (busy[u] === 1'b1 && draining[u] === 1'b1) begin
          run_count[u][BOTH]++;
          if (shot_open)
            shot_count[u][BOTH]++;
        end
      end
    end
  end

  // Table and CSV
  function automatic real per_shot(longint total);
    return real'(total) / real'(shots);
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  final begin
    string csv_path;
    int    csv;

    if ($value$plusargs("activity_csv=%s", csv_path)) begin
      $display("UNIT ACTIVITY over %0d shots of %0d to %0d cycles and %0d cycles out of reset", shots,
               shot_least_cycles, shot_most_cycles, run_cycles);
      $display("%s %s | per shot: busy   drain    idle    both | whole run: busy    drain     idle     both",
               pad("unit", 14), pad("instance", 26));
      for (int u = 0; u < UNITS; u++) begin
        $display("%s %s | %15.1f %7.1f %7.1f %7.1f | %15d %8d %8d %8d", pad(unit_name[u], 14),
                 pad(unit_path[u], 26), per_shot(shot_total[u][BUSY]), per_shot(shot_total[u][DRAINING]),
                 per_shot(shot_total[u][IDLE]), per_shot(shot_total[u][BOTH]), run_count[u][BUSY],
                 run_count[u][DRAINING], run_count[u][IDLE], run_count[u][BOTH]);
      end

      csv = $fopen(csv_path, "w");
      if (csv == 0) begin
        $error("unit activity: cannot write %s", csv_path);
      end else begin
        $fdisplay(csv, "unit,instance,shots,shot_busy,shot_draining,shot_idle,shot_both,shot_busy_least,",
                  "shot_busy_most,run_cycles,run_busy,run_draining,run_idle,run_both");
        for (int u = 0; u < UNITS; u++) begin
          $fdisplay(csv, "%s,%s,%0d,%.1f,%.1f,%.1f,%.1f,%0d,%0d,%0d,%0d,%0d,%0d,%0d", unit_name[u], unit_path[u],
                    shots, per_shot(shot_total[u][BUSY]), per_shot(shot_total[u][DRAINING]),
                    per_shot(shot_total[u][IDLE]), per_shot(shot_total[u][BOTH]), shot_least[u], shot_most[u],
                    run_cycles, run_count[u][BUSY], run_count[u][DRAINING], run_count[u][IDLE],
                    run_count[u][BOTH]);
        end
        $fclose(csv);
      end

      // A table without a whole shot or with unclassified cycles is no result
      if (shots == 0 || unknown_probes != 0) begin
        $display("UNIT ACTIVITY FAIL: %0d shots, %0d unknown probe samples", shots, unknown_probes);
        $error("unit activity incomplete");
      end else begin
        $display("UNIT ACTIVITY written to %s: %0d units", csv_path, UNITS);
      end
    end
  end

endmodule
