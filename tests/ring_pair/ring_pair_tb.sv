// Two paola_lwr copies on one register ring
`timescale 1ns/1ps

module ring_pair_tb;

  import paola_model_pkg::*;

  localparam bit [3:0] FIRST_ID  = 4'd2;
  localparam bit [3:0] SECOND_ID = 4'd7;

  logic       core_clk;
  logic       ring_clk;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic [3:0] second_id;

  // Ring: bench, first copy, second copy, bench
  logic       ring_valid [3];
  logic [7:0] ring_data  [3];

  logic [55:0] dac_data   [2];
  logic [3:0]  dac_marker [2];
  logic        dac_shot_ready [2];
  logic        scene_ready [2];
  logic [19:0] scan_out [2];

  int errors;

  for (genvar n = 0; n < 2; n++) begin : g_copy
    paola_lwr dut (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .scene_valid    (1'b0),
      .scene_data     (64'h0),
      .scene_last     (1'b0),
      .scene_ready    (scene_ready[n]),
      .trig_valid     (1'b0),
      .trig_time      (16'h0),
      .dac_data       (dac_data[n]),
      .dac_marker     (dac_marker[n]),
      .dac_shot_ready (dac_shot_ready[n]),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_node_id   (n == 0 ? FIRST_ID : second_id),
      .ring_in_valid  (ring_valid[n]),
      .ring_in_data   (ring_data[n]),
      .ring_out_valid (ring_valid[n + 1]),
      .ring_out_data  (ring_data[n + 1]),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (20'h0),
      .scan_out       (scan_out[n])
    );
  end

  initial begin
    core_clk = 1'b0;
    forever #3.333 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // One frame out, and its bytes back after both nodes
  frame_t sent;
  frame_t seen;

  task automatic access(bit [3:0] node, bit write, bit [15:0] address, bit [15:0] data,
                        output bit [15:0] read_data, output bit [7:0] status);
    int count;
    int waited;

    sent = make_frame(node, write, address, data, 8'($urandom));
    count = 0;
    waited = 0;
    for (int i = 0; i < FRAME_BYTES + 4; i++) begin
      @(negedge ring_clk);
      if (ring_valid[2] === 1'b1 && count < FRAME_BYTES)
        seen[count++] = ring_data[2];
      ring_valid[0] = (i < FRAME_BYTES);
      ring_data[0]  = (i < FRAME_BYTES) ? sent[i] : 8'h00;
    end
    if (count != FRAME_BYTES) begin
      errors++;
      $display("ring pair: frame came back with %0d bytes", count);
    end
    for (int i = 0; i < 11; i++)
      if (seen[i] !== sent[i]) begin
        errors++;
        $display("ring pair: byte %0d changed from %02h to %02h", i, sent[i], seen[i]);
      end
    read_data = {seen[11], seen[12]};
    status    = seen[13];
  endtask

  task automatic write_expect(bit [3:0] node, bit [15:0] address, bit [15:0] data);
    bit [15:0] read_data;
    bit [7:0]  status;
    access(node, 1'b1, address, data, read_data, status);
    if (status != RING_DONE) begin
      errors++;
      $display("ring pair: write to node %0d at %04h answered %02h", node, address, status);
    end
  endtask

  task automatic read_expect(bit [3:0] node, bit [15:0] address, bit [15:0] expected);
    bit [15:0] read_data;
    bit [7:0]  status;
    access(node, 1'b0, address, 16'h0, read_data, status);
    if (status != RING_DONE || read_data !== expected) begin
      errors++;
      $display("ring pair: read of node %0d at %04h gave %04h status %02h, expected %04h",
               node, address, read_data, status, expected);
    end
  endtask

  initial begin
    bit [15:0] read_data;
    bit [7:0]  status;

    errors = 0;
    second_id = $test$plusargs("same_id") ? FIRST_ID : SECOND_ID;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_valid[0] = 1'b0;
    ring_data[0]  = 8'h00;
    #300;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);

    read_expect(FIRST_ID, ADDR_ID, ID_VALUE);
    read_expect(SECOND_ID, ADDR_ID, ID_VALUE);

    // Writes to one copy leave the other alone
    write_expect(FIRST_ID, ADDR_CONTROL, 16'h0001);
    write_expect(FIRST_ID, part_address(1, weight_address(9)), 16'h00A5);
    write_expect(SECOND_ID, part_address(1, weight_address(9)), 16'h005A);
    write_expect(SECOND_ID, part_address(2, seed_address(4)), 16'h1357);
    write_expect(FIRST_ID, part_address(2, seed_address(4)), 16'h2468);

    read_expect(FIRST_ID, ADDR_CONTROL, 16'h0001);
    read_expect(SECOND_ID, ADDR_CONTROL, 16'h0000);
    read_expect(FIRST_ID, part_address(1, weight_address(9)), 16'h00A5);
    read_expect(SECOND_ID, part_address(1, weight_address(9)), 16'h005A);
    read_expect(FIRST_ID, part_address(2, seed_address(4)), 16'h2468);
    read_expect(SECOND_ID, part_address(2, seed_address(4)), 16'h1357);

    // A frame for neither copy passes both unchanged
    access(4'd11, 1'b0, ADDR_ID, 16'h0, read_data, status);
    if (seen !== sent) begin
      errors++;
      $display("ring pair: frame for node 11 changed on its way");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("ring pair failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
