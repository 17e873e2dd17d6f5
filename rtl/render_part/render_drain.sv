// Bank sweep: the drain after a render and the clear after reset.
// Both walk the 256 addresses of all four banks, one a cycle, and write zero
// one cycle behind. The drain also reads each word before it is cleared and
// sends the four banks' words as one drain beat, so bin 8a + m lands in bits
// 16m + 15 to 16m. busy stays high from reset until the last clear is written.
module render_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         drain_start,
  output logic         sweep_read,
  output logic [7:0]   sweep_read_addr,
  output logic         sweep_write,
  output logic [7:0]   sweep_write_addr,
  input  logic [127:0] bank_data,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic         busy
);

  logic       start_sampled;
  logic       sweeping;
  logic       draining;
  logic [7:0] sweep_addr;
  logic       start;
  logic       step;

  assign start           = start_sampled & ~sweeping;
  assign step            = start | sweeping;
  assign sweep_read      = start | (sweeping & draining);
  assign sweep_read_addr = sweep_addr;

  // Sweep counter; the clear runs from reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sampled    <= 1'b0;
      sweeping         <= 1'b1;
      draining         <= 1'b0;
      sweep_addr       <= 8'd0;
      sweep_write      <= 1'b0;
      sweep_write_addr <= 8'd0;
      busy             <= 1'b1;
    end else begin
      start_sampled <= drain_start;
      if (step) begin
        sweep_addr <= sweep_addr + 8'd1;
      end
      if (start) begin
        sweeping <= 1'b1;
        draining <= 1'b1;
      end else if (sweep_addr == 8'd255) begin
        sweeping <= 1'b0;
        draining <= 1'b0;
      end
      sweep_write      <= step;
      sweep_write_addr <= sweep_addr;
      busy             <= busy & (sweeping | sweep_write);
    end
  end

  // Read data arrives two edges after the read is issued
  logic [2:0] read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 3'b0;
      drain_valid  <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], sweep_read};
      drain_valid  <= read_pending[2];
    end
  end

  // Drain beat register, clocked only while draining
  logic drain_clk;

  paola_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (read_pending[2]),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_data <= 128'b0;
    end else begin
      drain_data <= bank_data;
    end
  end

endmodule
