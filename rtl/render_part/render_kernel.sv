// Pulse kernel: the intensity times each coefficient of the range phase
module render_kernel
  import render_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [KERNEL_TAPS-1:0][7:0]   kernel_row,
  input  logic                          in_next_valid,
  input  logic                          in_valid,
  input  logic [15:0]                   in_intensity,
  input  logic [10:0]                   in_bin,
  output logic                          out_valid,
  output logic [10:0]                   out_bin,
  output logic [KERNEL_TAPS-1:0][11:0]  out_contribution
);

  logic [KERNEL_TAPS-1:0][7:0]  coefficient;
  logic [KERNEL_TAPS-1:0][23:0] product;

  // Clocked while a subsample is one stage ahead or here
  logic kernel_enable;
  logic kernel_clk;

  assign kernel_enable = in_next_valid | in_valid;

  paola_clock_gate u_kernel_gate (
    .clk       (clk),
    .enable    (kernel_enable),
    .scan_en   (scan_en),
    .gated_clk (kernel_clk)
  );

  // The row is looked up one stage ahead of the intensity, to keep the table
  // read out of the multiply.
  always_ff @(posedge kernel_clk) begin
    coefficient <= kernel_row;
  end

  always_comb begin
    for (int t = 0; t < KERNEL_TAPS; t++) begin
      product[t] = in_intensity * coefficient[t];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge kernel_clk) begin
    out_bin <= in_bin;
    for (int t = 0; t < KERNEL_TAPS; t++) begin
      out_contribution[t] <= product[t][23:12];
    end
  end

endmodule
