// Accumulator bank: read-modify-write of one word a subsample, with no stall.
// A request reads its word, meets the read data two edges later, adds both
// contributions with saturation and writes the sum on the next edge. The
// three writes still in flight are forwarded, newest first. The read of
// subsample n lands on the edge where subsample n-3 is written, so a read of
// that same word is not issued and the forwarded value serves instead.
// Each stage group is clocked only while a request or a sweep step needs it.
module render_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [7:0]  request_addr,
  input  logic [11:0] request_low,
  input  logic [11:0] request_high,
  input  logic        sweep_read,
  input  logic [7:0]  sweep_read_addr,
  input  logic        sweep_write,
  input  logic [7:0]  sweep_write_addr,
  output logic [31:0] read_data
);

  // Read issue
  logic        read_enable;
  logic [7:0]  read_addr;
  logic        issue_valid;
  logic [11:0] issue_low;
  logic [11:0] issue_high;
  logic [2:0]  issue_match;

  // Read in the macro
  logic        access_valid;
  logic [7:0]  access_addr;
  logic [11:0] access_low;
  logic [11:0] access_high;
  logic [2:0]  access_match;

  // Read data, forward and add
  logic        update_valid;
  logic [7:0]  update_addr;
  logic [11:0] update_low;
  logic [11:0] update_high;
  logic [2:0]  update_match;

  // Write and the two older writes
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] history1_data;
  logic [31:0] history2_data;

  logic [2:0]  match;
  logic [31:0] base;
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [15:0] low_result;
  logic [15:0] high_result;

  // Same word as one of the three requests before
  assign match[0] = issue_valid & (read_addr == request_addr);
  assign match[1] = access_valid & (access_addr == request_addr);
  assign match[2] = update_valid & (update_addr == request_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      issue_valid  <= 1'b0;
      access_valid <= 1'b0;
      update_valid <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= (request_valid & ~match[2]) | sweep_read;
      issue_valid  <= request_valid;
      access_valid <= issue_valid;
      update_valid <= access_valid;
      write_enable <= update_valid | sweep_write;
    end
  end

  // Stage clocks
  // The write stage also runs while a request is in the issue or access
  // stage, so the two older writes are still shifted into history for its
  // forwarding.
  logic issue_stage_enable;
  logic update_stage_enable;
  logic write_stage_enable;
  logic issue_clk;
  logic update_clk;
  logic write_clk;

  assign issue_stage_enable  = request_valid | sweep_read;
  assign update_stage_enable = issue_valid | access_valid;
  assign write_stage_enable  = issue_valid | access_valid | update_valid | sweep_write;

  paola_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_stage_enable),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  paola_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_stage_enable),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  paola_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_stage_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge issue_clk) begin
    read_addr    <= request_valid ? request_addr : sweep_read_addr;
    issue_low    <= request_low;
    issue_high   <= request_high;
    issue_match  <= match;
  end

  always_ff @(posedge update_clk) begin
    access_addr  <= read_addr;
    access_low   <= issue_low;
    access_high  <= issue_high;
    access_match <= issue_match;

    update_addr  <= access_addr;
    update_low   <= access_low;
    update_high  <= access_high;
    update_match <= access_match;
  end

  render_bank_ram u_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // Forward, newest first
  always_comb begin
    if (update_match[0]) begin
      base = write_data;
    end else if (update_match[1]) begin
      base = history1_data;
    end else if (update_match[2]) begin
      base = history2_data;
    end else begin
      base = read_data;
    end
  end

  // Saturating add of both bins
  assign low_sum     = {1'b0, base[15:0]} + {5'b0, update_low};
  assign high_sum    = {1'b0, base[31:16]} + {5'b0, update_high};
  assign low_result  = low_sum[16] ? 16'hFFFF : low_sum[15:0];
  assign high_result = high_sum[16] ? 16'hFFFF : high_sum[15:0];

  // Write, or a clear from the sweep
  always_ff @(posedge write_clk) begin
    write_addr    <= update_valid ? update_addr : sweep_write_addr;
    write_data    <= update_valid ? {high_result, low_result} : 32'b0;
    history1_data <= write_data;
    history2_data <= history1_data;
  end

endmodule
