// Ring node. Every byte is passed on one ring_clk cycle later. A frame for this
// node raises a level request at byte 4, unless the core is in reset (REFUSED) or
// the last handshake has not returned to idle (BUSY), and its bytes 11 to 13
// leave carrying the read data and the status.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic [3:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [15:0] access_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  logic       acknowledge_seen;
  logic [3:0] position;
  logic       header_match;
  logic       frame_start;
  logic       idle;
  logic       payload_open;
  logic       issue_point;
  logic       issue;
  logic       answer_open;
  logic       selected;
  logic       frame_write;
  logic       issued;
  logic       done;
  logic       refused;
  logic       busy;
  logic       answer_byte;
  logic [7:0] answer;
  logic [3:0] payload_load;
  logic [3:0] payload_clk;
  logic [7:0] address_high;
  logic [7:0] address_low;
  logic [7:0] data_high;
  logic [7:0] data_low;

  // Acknowledge crossing
  paola_sync2 u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (!in_valid || position == 4'd13) begin
      position <= '0;
    end else begin
      position <= position + 4'd1;
    end
  end

  assign header_match = in_data[7:4] == node_id;
  assign frame_start = in_valid & (position == 4'd0);
  assign issue_point = in_valid & (position == 4'd4) & selected;
  assign answer_open = position < 4'd11;

  // Handshake state. Once the acknowledge is seen the core no longer samples the
  // access registers, so they may load again before the request has fallen.
  assign idle = ~request & ~acknowledge_seen;
  assign payload_open = ~request | acknowledge_seen;
  assign issue = issue_point & core_ready & idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (acknowledge_seen || !core_ready) begin
      request <= 1'b0;
    end
  end

  // Access registers, no reset
  for (genvar k = 0; k < 4; k++) begin : g_payload
    assign payload_load[k] = in_valid & (position == 4'(k + 1)) & selected & payload_open;

    paola_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (payload_load[k]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk[k])
    );
  end

  always_ff @(posedge payload_clk[0]) begin
    address_high <= in_data;
  end

  always_ff @(posedge payload_clk[1]) begin
    address_low <= in_data;
  end

  always_ff @(posedge payload_clk[2]) begin
    data_high <= in_data;
  end

  always_ff @(posedge payload_clk[3]) begin
    data_low <= in_data;
    access_write <= frame_write;
  end

  assign access_address = {address_high, address_low};
  assign access_data = {data_high, data_low};

  // Frame outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      frame_write <= 1'b0;
      issued <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      busy <= 1'b0;
    end else if (frame_start) begin
      selected <= header_match;
      frame_write <= in_data[3];
      issued <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (issue_point && !core_ready) begin
        refused <= 1'b1;
      end else if (issue_point && !idle) begin
        busy <= 1'b1;
      end
      if (issue) begin
        issued <= 1'b1;
      end
      if (issued && request && answer_open) begin
        if (acknowledge_seen) begin
          done <= 1'b1;
        end else if (!core_ready) begin
          refused <= 1'b1;
        end
      end
    end
  end

  // Answer bytes
  assign answer_byte = selected & in_valid & (position >= 4'd11);

  always_comb begin
    case (position)
      4'd11: answer = done ? read_data[15:8] : 8'h00;
      4'd12: answer = done ? read_data[7:0] : 8'h00;
      default: answer = {5'd0, busy, refused, done};
    endcase
  end

  // Registered ring outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_data <= answer_byte ? answer : in_data;
    end
  end

endmodule
