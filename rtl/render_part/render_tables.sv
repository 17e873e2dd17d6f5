// Partition tables: beam weights, reciprocal seeds and kernel coefficients.
// Every entry is a register without reset behind its own clock gate. An
// access is sampled on one edge and carried out on the next, where a write
// loads its entry and a read returns its answer. Unmapped addresses and
// unused bits read 0, and address 0x3FF returns the partition number.
module render_tables
  import render_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  part_id,
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [9:0]                  cfg_addr,
  input  logic [15:0]                 cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [15:0]                 cfg_rdata,
  input  logic [5:0]                  weight_index,
  output logic [7:0]                  weight,
  input  logic [4:0]                  seed_index,
  output logic [15:0]                 seed,
  input  logic [3:0]                  kernel_phase,
  output logic [KERNEL_TAPS-1:0][7:0] kernel_row
);

  localparam logic [9:0] WEIGHT_BASE = 10'h000;
  localparam logic [9:0] SEED_BASE   = 10'h040;
  localparam logic [9:0] KERNEL_BASE = 10'h080;
  localparam logic [9:0] PART_ADDR   = 10'h3FF;

  // Access registers
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [15:0] access_wdata;
  logic        write_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_addr  <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  assign write_strobe = access_valid & access_write;

  // Storage
  wire [7:0]  weight_table [64];
  wire [15:0] seed_table   [32];
  wire [7:0]  kernel_table [16][8];

  for (genvar g = 0; g < 64; g++) begin : g_weight
    logic       gated_clk;
    logic [7:0] entry;

    paola_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_strobe && access_addr == WEIGHT_BASE + 10'(g)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= access_wdata[7:0];
    end

    assign weight_table[g] = entry;
  end

  for (genvar i = 0; i < 32; i++) begin : g_seed
    logic        gated_clk;
    logic [15:0] entry;

    paola_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_strobe && access_addr == SEED_BASE + 10'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= access_wdata;
    end

    assign seed_table[i] = entry;
  end

  for (genvar p = 0; p < 16; p++) begin : g_phase
    for (genvar t = 0; t < 8; t++) begin : g_tap
      if (t < KERNEL_TAPS) begin : g_entry
        logic       gated_clk;
        logic [7:0] entry;

        paola_clock_gate u_gate (
          .clk       (clk),
          .enable    (write_strobe && access_addr == KERNEL_BASE + 10'(8 * p + t)),
          .scan_en   (scan_en),
          .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          entry <= access_wdata[7:0];
        end

        assign kernel_table[p][t] = entry;
      end else begin : g_unused
        assign kernel_table[p][t] = 8'b0;
      end
    end
  end

  // Lookups for the pipeline
  assign weight = weight_table[weight_index];
  assign seed   = seed_table[seed_index];

  always_comb begin
    for (int t = 0; t < KERNEL_TAPS; t++) begin
      kernel_row[t] = kernel_table[kernel_phase][t];
    end
  end

  // Read answer
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'b0;
    if (access_addr[9:6] == WEIGHT_BASE[9:6]) begin
      read_value = {8'b0, weight_table[access_addr[5:0]]};
    end else if (access_addr[9:5] == SEED_BASE[9:5]) begin
      read_value = seed_table[access_addr[4:0]];
    end else if (access_addr[9:7] == KERNEL_BASE[9:7]) begin
      read_value = {8'b0, kernel_table[access_addr[6:3]][access_addr[2:0]]};
    end else if (access_addr == PART_ADDR) begin
      read_value = {14'b0, part_id};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= 16'b0;
    end else begin
      cfg_rvalid <= access_valid;
      cfg_rdata  <= (access_valid && !access_write) ? read_value : 16'b0;
    end
  end

endmodule
