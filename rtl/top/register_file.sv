// Register file. A ring request is taken once it has passed the synchronizer:
// top registers answer in the next cycle, and table accesses go out on the cfg
// ports and are answered CFG_LATENCY edges after the partition samples them. The
// read data register is loaded one edge before the acknowledge rises and holds
// until the next request.
module register_file
  import render_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [15:0]      access_data,
  output logic             acknowledge,
  output logic [15:0]      read_data,
  output logic             enable,
  input  logic             clearing,
  input  logic             shot_ready,
  input  logic             playing,
  input  logic             tile_rendered,
  input  logic             tile_error,
  input  logic             underrun,
  input  logic             overrun,
  input  logic             code_clipped,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [9:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][15:0] cfg_rdata
);

  localparam logic [15:0] BLOCK_ID = 16'h4C57;

  logic                   request_seen;
  logic                   start;
  logic                   is_top;
  logic                   is_table;
  logic                   is_broadcast;
  logic                   to_partition;
  logic                   access_clk;
  logic                   top_select;
  logic [1:0]             part_select;
  logic                   active;
  logic                   top_pending;
  logic [CFG_LATENCY+1:0] cfg_wait;
  logic                   respond;
  logic                   answered;
  logic                   read_clk;
  logic [15:0]            top_value;
  logic                   top_write;
  logic [3:0]             count_event;
  logic [3:0][15:0]       counter;
  logic                   status_write;
  logic                   clipped;

  // Request crossing
  paola_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign start = request_seen & ~acknowledge & ~active;

  // Address decode
  assign is_top = access_address[15:8] == 8'h00;
  assign is_table = access_address[15:12] == 4'h1;
  assign is_broadcast = (access_address[15:10] == 6'b001000) & access_write;
  assign to_partition = is_table | is_broadcast;

  // Access registers, loaded once per request
  paola_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    cfg_write <= access_write;
    cfg_addr <= access_address[9:0];
    cfg_wdata <= access_data;
    part_select <= access_address[11:10];
    top_select <= is_top;
  end

  // Access sequence
  assign respond = top_pending | cfg_wait[CFG_LATENCY+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      top_pending <= 1'b0;
      cfg_wait <= '0;
      cfg_valid <= '0;
      answered <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (answered) begin
        active <= 1'b0;
      end
      top_pending <= start & ~to_partition;
      cfg_wait <= {cfg_wait[CFG_LATENCY:0], start & to_partition};
      for (int p = 0; p < 4; p++) begin
        cfg_valid[p] <= start & ((is_table & (access_address[11:10] == 2'(p))) | is_broadcast);
      end
      answered <= respond;
      if (answered) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Top register reads
  always_comb begin
    top_value = '0;
    if (top_select) begin
      case (cfg_addr[7:0])
        8'h00: top_value = BLOCK_ID;
        8'h01: top_value = {15'd0, enable};
        8'h02: top_value = {12'd0, clipped, playing, shot_ready, clearing};
        8'h03: top_value = counter[0];
        8'h04: top_value = counter[1];
        8'h05: top_value = counter[2];
        8'h06: top_value = counter[3];
        default: top_value = '0;
      endcase
    end
  end

  // Read data for the ring, zero for writes
  paola_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (cfg_write) begin
      read_data <= '0;
    end else if (top_pending) begin
      read_data <= top_value;
    end else begin
      read_data <= cfg_rdata[part_select];
    end
  end

  // Control
  assign top_write = top_pending & cfg_write & top_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (top_write && cfg_addr[7:0] == 8'h01) begin
      enable <= cfg_wdata[0];
    end
  end

  // Clipped-code flag, cleared by a write to STATUS. A clip at the edge of the
  // write wins, so no clip goes unreported.
  assign status_write = top_write & (cfg_addr[7:0] == 8'h02);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else if (code_clipped) begin
      clipped <= 1'b1;
    end else if (status_write) begin
      clipped <= 1'b0;
    end
  end

  // Saturating event counters, cleared by a write
  assign count_event = {overrun, underrun, tile_error, tile_rendered};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic clear;
    logic step;
    logic counter_clk;

    assign clear = top_write & (cfg_addr[7:0] == 8'(c + 3));
    assign step = count_event[c] & ~(&counter[c]);

    paola_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (clear | step),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (clear) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter[c] + 16'd1;
      end
    end
  end

  // Table answers arrive when the contract says
  answer_on_time: assert property (@(posedge clk) disable iff (!rst_n) cfg_wait[CFG_LATENCY+1] |-> cfg_rvalid[part_select]);

endmodule
