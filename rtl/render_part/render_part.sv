// Render partition: renders its quarter of each tile into four accumulator
// banks and drains them on request. A tile word brings two subsamples, which
// enter the intensity pipeline one a cycle, low half first. The kernel
// spreads each intensity over KERNEL_TAPS bins, and every bank adds at most
// one word per subsample with a read-modify-write.
module render_part
  import render_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   part_id,
  input  logic         tile_valid,
  input  logic [63:0]  tile_data,
  input  logic         tile_last,
  input  logic         drain_start,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [15:0]  cfg_rdata,
  output logic         busy,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched in the layout
  assign scan_out = 4'b0;

  // Tile word input
  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= tile_valid;
      word_last  <= tile_last;
    end
  end

  // Words come at most every other cycle, so the word stays for its high half.
  logic word_clk;

  paola_clock_gate u_word_gate (
    .clk       (core_clk),
    .enable    (tile_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= tile_data;
  end

  // One subsample a cycle, low half first
  logic        high_half;
  logic [6:0]  word_index;
  logic        sample_valid;
  logic [31:0] sample;
  logic [7:0]  sample_weight;
  logic [7:0]  weight;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      high_half    <= 1'b0;
      sample_valid <= 1'b0;
      word_index   <= 7'd0;
    end else begin
      high_half    <= word_valid;
      sample_valid <= word_valid | high_half;
      if (word_valid) begin
        word_index <= word_last ? 7'd0 : word_index + 7'd1;
      end
    end
  end

  // Subsample registers, clocked for each half of a word
  logic sample_enable;
  logic sample_clk;

  assign sample_enable = word_valid | high_half;

  paola_clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (sample_enable),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= high_half ? word_data[63:32] : word_data[31:0];
    if (word_valid) begin
      sample_weight <= weight;
    end
  end

  // Tables
  logic [4:0]                  seed_index;
  logic [15:0]                 seed;
  logic [3:0]                  kernel_phase;
  logic [KERNEL_TAPS-1:0][7:0] kernel_row;

  render_tables u_tables (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .part_id      (part_id),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .weight_index ({word_index[6:3], word_index[1:0]}),
    .weight       (weight),
    .seed_index   (seed_index),
    .seed         (seed),
    .kernel_phase (kernel_phase),
    .kernel_row   (kernel_row)
  );

  // Intensity
  logic        intensity_valid;
  logic        intensity_next_valid;
  logic [15:0] intensity;
  logic [10:0] intensity_bin;

  render_intensity u_intensity (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (sample_valid),
    .in_range       (sample[15:0]),
    .in_reflectance (sample[23:16]),
    .in_cosine      (sample[31:24]),
    .in_weight      (sample_weight),
    .seed_index     (seed_index),
    .seed           (seed),
    .next_phase     (kernel_phase),
    .next_valid     (intensity_next_valid),
    .out_valid      (intensity_valid),
    .out_intensity  (intensity),
    .out_bin        (intensity_bin)
  );

  // Kernel and bank steering
  logic                         tap_valid;
  logic [10:0]                  tap_bin;
  logic [KERNEL_TAPS-1:0][11:0] contribution;
  logic [3:0]                   request_valid;
  logic [3:0][7:0]              request_addr;
  logic [3:0][11:0]             request_low;
  logic [3:0][11:0]             request_high;

  render_kernel u_kernel (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .kernel_row       (kernel_row),
    .in_next_valid    (intensity_next_valid),
    .in_valid         (intensity_valid),
    .in_intensity     (intensity),
    .in_bin           (intensity_bin),
    .out_valid        (tap_valid),
    .out_bin          (tap_bin),
    .out_contribution (contribution)
  );

  render_steering u_steering (
    .in_valid        (tap_valid),
    .in_bin          (tap_bin),
    .in_contribution (contribution),
    .bank_valid      (request_valid),
    .bank_addr       (request_addr),
    .bank_low        (request_low),
    .bank_high       (request_high)
  );

  // Drain and clear
  logic         sweep_read;
  logic [7:0]   sweep_read_addr;
  logic         sweep_write;
  logic [7:0]   sweep_write_addr;
  logic [127:0] bank_data;

  render_drain u_drain (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .drain_start      (drain_start),
    .sweep_read       (sweep_read),
    .sweep_read_addr  (sweep_read_addr),
    .sweep_write      (sweep_write),
    .sweep_write_addr (sweep_write_addr),
    .bank_data        (bank_data),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .busy             (busy)
  );

  // Accumulator banks; bank k holds bins 8a + 2k and 8a + 2k + 1 at address a
  for (genvar k = 0; k < 4; k++) begin : g_bank
    render_bank u_bank (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .request_valid    (request_valid[k]),
      .request_addr     (request_addr[k]),
      .request_low      (request_low[k]),
      .request_high     (request_high[k]),
      .sweep_read       (sweep_read),
      .sweep_read_addr  (sweep_read_addr),
      .sweep_write      (sweep_write),
      .sweep_write_addr (sweep_write_addr),
      .read_data        (bank_data[32*k +: 32])
    );
  end

  // Feed rules of the top
  tile_word_spacing : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    tile_valid |=> !tile_valid
  );

  tile_last_position : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    word_valid && word_last |-> word_index == 7'd127
  );

  no_tile_while_busy : assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    tile_valid |-> !busy
  );

endmodule
