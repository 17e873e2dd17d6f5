// PAOLA-LWR top level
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

  logic              core_reset_n;
  logic              ring_reset_n;
  logic              core_ready_ring;
  logic              request;
  logic              access_write;
  logic [15:0]       access_address;
  logic [15:0]       access_data;
  logic              acknowledge;
  logic [15:0]       read_data;
  logic              enable;
  logic              tile_error;
  logic              write_cycle;
  logic              slot_valid;
  logic              slot_good;
  logic              slot_pop;
  logic [1:0]        half_release;
  logic              read_enable;
  logic [7:0]        read_address;
  logic [3:0][63:0]  tile_data;
  logic              tile_valid;
  logic              tile_last;
  logic [3:0]        part_busy;
  logic              clearing;
  logic              drain_start;
  logic              drain_buffer;
  logic [3:0]        drain_valid;
  logic [3:0][127:0] drain_data;
  logic              drain_write;
  logic [7:0]        drain_address;
  logic [127:0]      drain_codes;
  logic              drain_done;
  logic              code_clipped;
  logic [1:0]        shot_take;
  logic [1:0]        shot_release;
  logic [1:0]        shot_ready;
  logic [1:0]        shot_complete;
  logic [1:0]        shot_zero;
  logic              playing;
  logic              underrun;
  logic              overrun;
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [9:0]        cfg_addr;
  logic [15:0]       cfg_wdata;
  logic [3:0]        cfg_rvalid;
  logic [3:0][15:0]  cfg_rdata;

  // Resets
  paola_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  paola_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // The ring node sees a core reset at once and must accept accesses again two
  // ring_clk edges after it ends. A reset synchronizer with its retiming flop
  // would take three, so this flag uses a plain two-flop synchronizer. It drives
  // no reset pin, so it needs no test_mode bypass.
  paola_sync2 u_core_flag (
    .clk   (ring_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_ready_ring)
  );

  // Register ring
  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready_ring),
    .node_id        (ring_node_id),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  register_file u_register_file (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .enable         (enable),
    .clearing       (clearing),
    .shot_ready     (dac_shot_ready),
    .playing        (playing),
    .tile_rendered  (drain_done),
    .tile_error     (tile_error),
    .underrun       (underrun),
    .overrun        (overrun),
    .code_clipped   (code_clipped),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

  // Scene feed and tile buffers
  tile_writer u_tile_writer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .scene_valid  (scene_valid),
    .scene_data   (scene_data),
    .scene_last   (scene_last),
    .scene_ready  (scene_ready),
    .tile_error   (tile_error),
    .write_cycle  (write_cycle),
    .slot_valid   (slot_valid),
    .slot_good    (slot_good),
    .slot_pop     (slot_pop),
    .half_release (half_release),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (tile_data)
  );

  // Render and drain sequencing
  shot_queue u_shot_queue (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .write_cycle     (write_cycle),
    .slot_valid      (slot_valid),
    .slot_good       (slot_good),
    .slot_pop        (slot_pop),
    .half_release    (half_release),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .tile_valid      (tile_valid),
    .tile_last       (tile_last),
    .partition_busy  (part_busy),
    .clearing        (clearing),
    .drain_start     (drain_start),
    .drain_buffer    (drain_buffer),
    .drain_done      (drain_done),
    .shot_take       (shot_take),
    .shot_release    (shot_release),
    .shot_ready      (shot_ready),
    .shot_complete   (shot_complete),
    .shot_zero       (shot_zero)
  );

  // Render partitions
  render_part u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .part_id     (2'd0),
    .tile_valid  (tile_valid),
    .tile_data   (tile_data[0]),
    .tile_last   (tile_last),
    .drain_start (drain_start),
    .drain_valid (drain_valid[0]),
    .drain_data  (drain_data[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .busy        (part_busy[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  render_part u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .part_id     (2'd1),
    .tile_valid  (tile_valid),
    .tile_data   (tile_data[1]),
    .tile_last   (tile_last),
    .drain_start (drain_start),
    .drain_valid (drain_valid[1]),
    .drain_data  (drain_data[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .busy        (part_busy[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  render_part u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .part_id     (2'd2),
    .tile_valid  (tile_valid),
    .tile_data   (tile_data[2]),
    .tile_last   (tile_last),
    .drain_start (drain_start),
    .drain_valid (drain_valid[2]),
    .drain_data  (drain_data[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .busy        (part_busy[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  render_part u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .part_id     (2'd3),
    .tile_valid  (tile_valid),
    .tile_data   (tile_data[3]),
    .tile_last   (tile_last),
    .drain_start (drain_start),
    .drain_valid (drain_valid[3]),
    .drain_data  (drain_data[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .busy        (part_busy[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'b0000;

  // Drain and sum
  drain_sum u_drain_sum (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .write_enable  (drain_write),
    .write_address (drain_address),
    .write_data    (drain_codes),
    .drain_done    (drain_done),
    .code_clipped  (code_clipped)
  );

  // Shot buffers and DAC
  playback u_playback (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .trig_valid     (trig_valid),
    .trig_time      (trig_time),
    .shot_ready     (shot_ready),
    .shot_complete  (shot_complete),
    .shot_zero      (shot_zero),
    .shot_take      (shot_take),
    .shot_release   (shot_release),
    .write_enable   (drain_write),
    .write_buffer   (drain_buffer),
    .write_address  (drain_address),
    .write_data     (drain_codes),
    .dac_data       (dac_data),
    .dac_marker     (dac_marker),
    .dac_shot_ready (dac_shot_ready),
    .playing        (playing),
    .underrun       (underrun),
    .overrun        (overrun)
  );

endmodule
