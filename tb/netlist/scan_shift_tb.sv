// Scan shift through every chain of a routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 40ns;
  localparam int PATTERN_LENGTH = 2 * SCAN_LONGEST + 64;
  localparam int REPORT_LIMIT = 5;

  logic clock = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  bit pattern [SCAN_CHAINS][PATTERN_LENGTH];

  always #(PERIOD / 2) clock = ~clock;

  // Shift mode, resets held off
`ifdef LEVEL_PAOLA_LWR
  paola_lwr dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .scene_valid   (1'b0),
    .scene_data    (64'd0),
    .scene_last    (1'b0),
    .scene_ready   (),
    .trig_valid    (1'b0),
    .trig_time     (16'd0),
    .dac_data      (),
    .dac_marker    (),
    .dac_shot_ready(),
    .ring_clk      (clock),
    .ring_rst_n    (1'b1),
    .ring_node_id  (4'd0),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  render_part dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .part_id    (2'd0),
    .tile_valid (1'b0),
    .tile_data  (64'd0),
    .tile_last  (1'b0),
    .drain_start(1'b0),
    .drain_valid(),
    .drain_data (),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (10'd0),
    .cfg_wdata  (16'd0),
    .cfg_rvalid (),
    .cfg_rdata  (),
    .busy       (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // 0011 for 64 bits, then xorshift32 seeded per chain
  function automatic void make_patterns();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      bit [31:0] state = 32'h2545_f491 ^ (32'(chain) * 32'h9e37_79b9);
      for (int position = 0; position < PATTERN_LENGTH; position++) begin
        if (position < 64) begin
          pattern[chain][position] = position[1];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][position] = state[0];
        end
      end
    end
  endfunction

  int errors = 0;
  int unknown = 0;
  int compared = 0;
  int chain_errors [SCAN_CHAINS] = '{default: 0};

  // After n rising edges the last flop of a chain of length L holds bit n - L
  // of its pattern. Inputs change and outputs are sampled on the falling edge.
  initial begin
    make_patterns();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = pattern[chain][0];

    for (int shifts = 1; shifts <= PATTERN_LENGTH; shifts++) begin
      @(negedge clock);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (shifts >= SCAN_LENGTH[chain]) begin
          automatic bit expected = pattern[chain][shifts - SCAN_LENGTH[chain]];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if ($isunknown(scan_out[chain])) unknown++;
            if (chain_errors[chain] < REPORT_LIMIT) begin
              $display("MISMATCH scan_out[%0d] after %0d shifts: %b, expected %b (pattern bit %0d)",
                       chain, shifts, scan_out[chain], expected, shifts - SCAN_LENGTH[chain]);
            end
            chain_errors[chain]++;
          end
        end
        scan_in[chain] = shifts < PATTERN_LENGTH ? pattern[chain][shifts] : 1'b0;
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (chain_errors[chain] != 0) begin
        $display("chain on scan_in[%0d], length %0d: %0d of %0d bits wrong",
                 chain, SCAN_LENGTH[chain], chain_errors[chain], PATTERN_LENGTH - SCAN_LENGTH[chain] + 1);
      end
    end

    if (errors != 0 || compared == 0) begin
      $error("SCAN FAIL: %0d of %0d bits wrong, %0d of them unknown", errors, compared, unknown);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits compared, longest chain %0d", SCAN_CHAINS, compared,
               SCAN_LONGEST);
    end
    $finish;
  end

endmodule
