// Playback engine. A start waits out the fixed trigger latency, then the engine
// reads its shot buffer one word a cycle, the two macros in turn, and slides a
// window of the current and previous word onto the lanes, so that bin 0 leaves
// on the trigger's lane and the last bins spill into one more cycle.
module playback_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       start_lane,
  input  logic             start_buffer,
  input  logic             start_zero,
  input  logic [3:0][63:0] buffer_data,
  output logic             busy,
  output logic             active,
  output logic             fetch,
  output logic             fetch_buffer,
  output logic [8:0]       fetch_word,
  output logic             fetch_last,
  output logic             on_air,
  output logic [55:0]      lanes,
  output logic [3:0]       marker
);

  // The start comes two edges after the trigger sample, and a read takes four more
  // edges to reach the DAC register, which leaves four edges of wait for a total
  // of exactly ten.
  localparam logic [2:0] START_WAIT = 3'd4;

  logic [2:0]       wait_count;
  logic [1:0]       lane;
  logic             zero;
  logic             reading;
  logic [8:0]       word;
  logic             fetched;
  logic             fetched_first;
  logic             fetched_odd;
  logic             loaded;
  logic             loaded_first;
  logic             loaded_odd;
  logic             current_valid;
  logic             current_first;
  logic             previous_valid;
  logic [55:0]      current;
  logic [41:0]      previous;
  logic [63:0]      selected;
  logic [7:0][13:0] window;
  logic             tail;
  logic             tail_edge;
  logic             spill_edge;

  // Sequencing
  assign tail = previous_valid & ~current_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      wait_count <= '0;
      lane <= '0;
      zero <= 1'b0;
      fetch_buffer <= 1'b0;
      reading <= 1'b0;
      word <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        lane <= start_lane;
        zero <= start_zero;
        fetch_buffer <= start_buffer;
      end else if (tail) begin
        busy <= 1'b0;
      end
      if (start) begin
        wait_count <= START_WAIT;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
      if (wait_count == 3'd1) begin
        reading <= 1'b1;
      end else if (fetch_last) begin
        reading <= 1'b0;
      end
      if (reading) begin
        word <= word + 9'd1;
      end
    end
  end

  // The overrun test sees the state one edge after the trigger sample, so a shot
  // stays active one edge past the tail with lane 0 and two with the other lanes,
  // whose last bins leave one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_edge <= 1'b0;
      spill_edge <= 1'b0;
    end else begin
      tail_edge <= tail;
      spill_edge <= tail_edge & (lane != 2'd0);
    end
  end

  assign active = busy | tail_edge | spill_edge;

  // Buffer reads
  assign fetch = reading & ~zero;
  assign fetch_word = word;
  assign fetch_last = reading & (&word);

  // Read pipeline flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      fetched_first <= 1'b0;
      fetched_odd <= 1'b0;
      loaded <= 1'b0;
      loaded_first <= 1'b0;
      loaded_odd <= 1'b0;
      current_valid <= 1'b0;
      current_first <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      fetched <= reading;
      fetched_first <= reading & (word == 9'd0);
      fetched_odd <= word[0];
      loaded <= fetched;
      loaded_first <= fetched_first;
      loaded_odd <= fetched_odd;
      current_valid <= loaded;
      current_first <= loaded_first;
      previous_valid <= current_valid;
    end
  end

  // Current and previous words. Element 0 of the previous word never reaches a
  // lane, so it is not kept.
  assign selected = buffer_data[{fetch_buffer, loaded_odd}];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      current[14*i +: 14] <= selected[16*i +: 14];
    end
    previous <= current[55:14];
  end

  // Lane alignment
  assign window[0] = '0;
  for (genvar k = 1; k < 4; k++) begin : g_previous
    assign window[k] = (previous_valid & ~zero) ? previous[14*(k-1) +: 14] : 14'd0;
  end
  for (genvar k = 4; k < 8; k++) begin : g_current
    assign window[k] = (current_valid & ~zero) ? current[14*(k-4) +: 14] : 14'd0;
  end
  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign lanes[14*i +: 14] = window[3'(4 + i) - {1'b0, lane}];
  end

  assign marker = current_first ? (4'b0001 << lane) : 4'b0000;
  assign on_air = current_valid | previous_valid;

endmodule
