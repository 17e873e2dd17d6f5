// Render partition parameters and timing contract
package render_pkg;

  // Pulse kernel taps, odd, 3 to 7
  localparam int KERNEL_TAPS = 7;

  // Timing contract seen by the top, in core_clk edges
  localparam int CFG_LATENCY      = 1;    // cfg_valid sampled to cfg_rvalid
  localparam int DRAIN_LATENCY    = 4;    // drain_start sampled to first drain_valid
  localparam int LAST_TO_DRAIN    = 18;   // tile_last sampled to drain_start sampled
  localparam int TILE_AFTER_DRAIN = 244;  // drain_start sampled to next tile_valid sampled

endpackage
