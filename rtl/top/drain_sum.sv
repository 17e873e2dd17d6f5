// Drain-and-sum. The four drain buses are registered, added pairwise (u_part0 with
// u_part1, u_part2 with u_part3) and then added across the halves, one registered
// step each, and the sums are clipped to 14-bit DAC codes. Two 64-bit words a
// cycle go into the macros of the claimed shot buffer. code_clipped flags the
// cycles in which any of the eight codes is clipped as the codes load.
module drain_sum (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        drain_valid,
  input  logic [3:0][127:0] drain_data,
  output logic              write_enable,
  output logic [7:0]        write_address,
  output logic [127:0]      write_data,
  output logic              drain_done,
  output logic              code_clipped
);

  logic                    capture_clk;
  logic [3:0][127:0]       captured;
  logic                    captured_valid;
  logic                    pair_clk;
  logic [7:0][16:0]        sum_low;
  logic [7:0][16:0]        sum_high;
  logic [7:0][14:0]        pair_low;
  logic [7:0][14:0]        pair_high;
  logic                    pair_valid;
  logic                    code_clk;
  logic [7:0][13:0]        code;
  logic [7:0][15:0]        total;
  logic [7:0]              bin_clipped;

  // Drain bus registers
  paola_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (drain_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= drain_data;
  end

  // Pairwise sums
  paola_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (captured_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  // A pair sum of 16384 or more saturates the code whatever the other pair adds,
  // so each pair is clipped to 16384 and the final add stays short.
  for (genvar b = 0; b < 8; b++) begin : g_pair
    assign sum_low[b] = {1'b0, captured[0][16*b +: 16]} + {1'b0, captured[1][16*b +: 16]};
    assign sum_high[b] = {1'b0, captured[2][16*b +: 16]} + {1'b0, captured[3][16*b +: 16]};
  end

  always_ff @(posedge pair_clk) begin
    for (int b = 0; b < 8; b++) begin
      pair_low[b] <= (sum_low[b][16:14] != 3'd0) ? 15'h4000 : sum_low[b][14:0];
      pair_high[b] <= (sum_high[b][16:14] != 3'd0) ? 15'h4000 : sum_high[b][14:0];
    end
  end

  // Final sum and DAC code
  for (genvar b = 0; b < 8; b++) begin : g_total
    assign total[b] = {1'b0, pair_low[b]} + {1'b0, pair_high[b]};
  end

  paola_clock_gate u_code_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_clip
    assign bin_clipped[b] = total[b][15:14] != 2'd0;
  end

  always_ff @(posedge code_clk) begin
    for (int b = 0; b < 8; b++) begin
      code[b] <= bin_clipped[b] ? 14'h3FFF : total[b][13:0];
    end
  end

  assign code_clipped = pair_valid & (|bin_clipped);

  // Shot buffer words
  for (genvar b = 0; b < 8; b++) begin : g_word
    assign write_data[16*b +: 16] = {2'b00, code[b]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      pair_valid <= 1'b0;
      write_enable <= 1'b0;
      write_address <= '0;
    end else begin
      captured_valid <= drain_valid[0];
      pair_valid <= captured_valid;
      write_enable <= pair_valid;
      if (write_enable) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  assign drain_done = write_enable & (&write_address);

  // Partitions drain in lockstep
  drain_in_lockstep: assert property (@(posedge clk) disable iff (!rst_n) drain_valid == 4'b0000 || drain_valid == 4'b1111);

endmodule
