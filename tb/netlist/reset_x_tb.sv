// Control outputs of a routed netlist after reset from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 6.666ns;
  localparam realtime RING_PERIOD = 50ns;
  localparam realtime RESET_LOW = 200ns;
  localparam int CHECK_CYCLES = 1000;  // well past the bank clear

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  bit checking = 1'b0;
  int errors = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The ring clock starts a third of a core period late to keep the two apart
  initial begin
    #(CORE_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("UNKNOWN %s = %h at %t", name, value, $realtime);
    end
  endtask

  // Functional mode. Data inputs stay unknown while their valid is low.
`ifdef LEVEL_PAOLA_LWR
  wire scene_ready, dac_shot_ready, ring_out_valid;
  wire [55:0] dac_data;
  wire [3:0] dac_marker;
  wire [7:0] ring_out_data;

  paola_lwr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scene_valid   (1'b0),
    .scene_data    (64'bx),
    .scene_last    (1'bx),
    .scene_ready   (scene_ready),
    .trig_valid    (1'b0),
    .trig_time     (16'bx),
    .dac_data      (dac_data),
    .dac_marker    (dac_marker),
    .dac_shot_ready(dac_shot_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_node_id  (4'd5),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      ()
  );

  always @(negedge core_clk) if (checking) begin
    expect_known("scene_ready", scene_ready);
    expect_known("dac_shot_ready", dac_shot_ready);
    expect_known("dac_marker", dac_marker);
    expect_known("dac_data", dac_data);
  end

  always @(negedge ring_clk) if (checking) begin
    expect_known("ring_out_valid", ring_out_valid);
    expect_known("ring_out_data", ring_out_data);
  end

  // Values during reset
  task automatic check_in_reset();
    if (scene_ready !== 1'b0 || dac_shot_ready !== 1'b0 || dac_marker !== 4'd0 || dac_data !== 56'd0
        || ring_out_valid !== 1'b0) begin
      errors++;
      $display("IN RESET scene_ready %b dac_shot_ready %b dac_marker %b ring_out_valid %b dac_data %h",
               scene_ready, dac_shot_ready, dac_marker, ring_out_valid, dac_data);
    end
  endtask

  // Both resets release together, between clock edges
  task automatic release_reset();
    #(RESET_LOW - 1ns);
    check_in_reset();
    #1ns;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask
`else
  wire busy, cfg_rvalid, drain_valid;

  render_part dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .part_id    (2'd1),
    .tile_valid (1'b0),
    .tile_data  (64'bx),
    .tile_last  (1'bx),
    .drain_start(1'b0),
    .drain_valid(drain_valid),
    .drain_data (),
    .cfg_valid  (1'b0),
    .cfg_write  (1'bx),
    .cfg_addr   (10'bx),
    .cfg_wdata  (16'bx),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (),
    .busy       (busy),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   ()
  );

  always @(negedge core_clk) if (checking) begin
    expect_known("busy", busy);
    expect_known("cfg_rvalid", cfg_rvalid);
    expect_known("drain_valid", drain_valid);
  end

  // The top's synchronizer releases the partition's reset just after a clock
  // edge. Zero-delay cells would make a release on the edge itself a race.
  task automatic release_reset();
    #(RESET_LOW);
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
  endtask

  int busy_cycles = 0;

  always @(posedge core_clk) if (checking && busy === 1'b1) busy_cycles++;
`endif

  initial begin
    $timeformat(-9, 3, " ns", 0);
    release_reset();
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

`ifndef LEVEL_PAOLA_LWR
    $display("busy high for %0d cycles after reset", busy_cycles);
`endif
    if (errors != 0) begin
      $error("RESET X FAIL: %0d unknown or wrong control values", errors);
    end else begin
      $display("RESET X PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
