// Current RTL and release 2.0 in lockstep, in place of paola_lwr
`timescale 1ns/1ps

module paola_lwr (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scene_valid,
  input  logic [63:0] scene_data,
  input  logic        scene_last,
  output logic        scene_ready,
  input  logic        trig_valid,
  input  logic [15:0] trig_time,
  output logic [55:0] dac_data,
  output logic [3:0]  dac_marker,
  output logic        dac_shot_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Differences beyond this many are counted but not printed
  localparam int REPORT_LIMIT = 20;

  logic        release_scene_ready;
  logic [55:0] release_dac_data;
  logic [3:0]  release_dac_marker;
  logic        release_dac_shot_ready;
  logic        release_ring_out_valid;
  logic [7:0]  release_ring_out_data;
  logic [19:0] release_scan_out;

  // Design copies
  current_paola_lwr u_current (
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

  ref_paola_lwr u_release (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scene_valid    (scene_valid),
    .scene_data     (scene_data),
    .scene_last     (scene_last),
    .scene_ready    (release_scene_ready),
    .trig_valid     (trig_valid),
    .trig_time      (trig_time),
    .dac_data       (release_dac_data),
    .dac_marker     (release_dac_marker),
    .dac_shot_ready (release_dac_shot_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (release_ring_out_valid),
    .ring_out_data  (release_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // Output compare, from the first time core_rst_n is low on
  bit     armed;
  longint core_edges;
  longint ring_edges;
  longint differences;

  always @(core_rst_n) begin
    if (core_rst_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  function automatic void compare_output(string name, string clock, logic [63:0] current_value,
                                         logic [63:0] release_value);
    if (current_value !== release_value) begin
      differences++;
      if (differences <= REPORT_LIMIT) begin
        $display("BENCH FAIL at %0t, lockstep on %s: %s is %0h, release 2.0 has %0h", $realtime, clock, name,
                 current_value, release_value);
        $error("lockstep: %s differs from release 2.0", name);
      end
    end
  endfunction

  function automatic void compare_outputs(string clock);
    compare_output("scene_ready", clock, 64'(scene_ready), 64'(release_scene_ready));
    compare_output("dac_data", clock, 64'(dac_data), 64'(release_dac_data));
    compare_output("dac_marker", clock, 64'(dac_marker), 64'(release_dac_marker));
    compare_output("dac_shot_ready", clock, 64'(dac_shot_ready), 64'(release_dac_shot_ready));
    compare_output("ring_out_valid", clock, 64'(ring_out_valid), 64'(release_ring_out_valid));
    compare_output("ring_out_data", clock, 64'(ring_out_data), 64'(release_ring_out_data));
    compare_output("scan_out", clock, 64'(scan_out), 64'(release_scan_out));
  endfunction

  always @(posedge core_clk or negedge core_clk) begin
    if (armed) begin
      core_edges++;
      compare_outputs("core_clk");
    end
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    if (armed) begin
      ring_edges++;
      compare_outputs("ring_clk");
    end
  end

  // Random start
  // The reset synchronizers' output flops are set high before the bench's
  // first reset at 1 ns. A drawn 0 would hold every reset pin low with no
  // falling edge, and registers with an asynchronous reset behind a clock
  // gate (the event counters) would then keep their drawn value in
  // simulation, where silicon resets at the level.
  initial begin
    if ($test$plusargs("random_start")) begin
      #0.2;
      force u_current.u_core_reset.retimed = 1'b1;
      force u_current.u_ring_reset.retimed = 1'b1;
      force u_release.u_core_reset.retimed = 1'b1;
      force u_release.u_ring_reset.retimed = 1'b1;
      #0.2;
      release u_current.u_core_reset.retimed;
      release u_current.u_ring_reset.retimed;
      release u_release.u_core_reset.retimed;
      release u_release.u_ring_reset.retimed;
    end
  end

  // Start state of the output registers. A four-state start leaves them
  // unknown, so a run with +random_start fails if any bit is unknown.
  int unknown_bits;
  int release_unknown_bits;
  int start_differences;

  initial begin
    #0.5;
    unknown_bits = $countbits({scene_ready, dac_data, dac_marker, dac_shot_ready, ring_out_valid, ring_out_data},
                              1'bx, 1'bz);
    release_unknown_bits = $countbits({release_scene_ready, release_dac_data, release_dac_marker,
                                       release_dac_shot_ready, release_ring_out_valid, release_ring_out_data},
                                      1'bx, 1'bz);
    start_differences = $countones({scene_ready, dac_data, dac_marker, dac_shot_ready, ring_out_valid, ring_out_data}
                                   ^ {release_scene_ready, release_dac_data, release_dac_marker,
                                      release_dac_shot_ready, release_ring_out_valid, release_ring_out_data});
    $display("LOCKSTEP start: %0d unknown output register bits in the current copy, %0d in release 2.0, %0d known bits apart",
             unknown_bits, release_unknown_bits, start_differences);
    if ($test$plusargs("random_start") && (unknown_bits != 0 || release_unknown_bits != 0)) begin
      $display("BENCH FAIL at %0t, lockstep: the random start left output registers unknown", $realtime);
      $error("lockstep: no random start");
    end
  end

  // Unit activity of the current copy
  unit_activity u_activity (
    .clk     (core_clk),
    .running (u_current.core_reset_n),
    .trigger (trig_valid)
  );

  // Summary
  final begin
    if (core_edges > 0 && ring_edges > 0 && differences == 0) begin
      $display("LOCKSTEP PASS: %0d core_clk edges and %0d ring_clk edges compared, no difference", core_edges,
               ring_edges);
    end else begin
      $display("LOCKSTEP FAIL: %0d core_clk edges and %0d ring_clk edges compared, %0d differences", core_edges,
               ring_edges, differences);
      $error("lockstep failed");
    end
  end

endmodule
