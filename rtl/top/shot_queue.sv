// Shot sequencer. Closed slots are taken in order: a good slot is rendered from
// its tile half and drained into the next shot buffer, and a lost slot claims
// that buffer as an all-zero shot. Drain and render starts keep the least
// distances of the partition contract, so the next tile's front end fills while
// the drain runs.
module shot_queue
  import render_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_cycle,
  input  logic       slot_valid,
  input  logic       slot_good,
  output logic       slot_pop,
  output logic [1:0] half_release,
  output logic       read_enable,
  output logic [7:0] read_address,
  output logic       tile_valid,
  output logic       tile_last,
  input  logic [3:0] partition_busy,
  output logic       clearing,
  output logic       drain_start,
  output logic       drain_buffer,
  input  logic       drain_done,
  input  logic [1:0] shot_take,
  input  logic [1:0] shot_release,
  output logic [1:0] shot_ready,
  output logic [1:0] shot_complete,
  output logic [1:0] shot_zero
);

  // Reads fall on even cycles only, so the two distances must add up to an even
  // number of edges. An odd sum is met by starting the render one edge late.
  localparam int AFTER_DRAIN = TILE_AFTER_DRAIN + ((LAST_TO_DRAIN + TILE_AFTER_DRAIN) % 2);
  localparam int HOLDOFF = (AFTER_DRAIN > 3) ? AFTER_DRAIN - 3 : 0;
  localparam int WAIT_MAX = (HOLDOFF > LAST_TO_DRAIN) ? HOLDOFF : LAST_TO_DRAIN;

  function automatic int width_for(int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int WAIT_BITS = width_for(WAIT_MAX);

  logic                 render_active;
  logic                 render_half;
  logic [6:0]           render_word;
  logic                 render_end;
  logic                 start_render;
  logic                 drain_pending;
  logic                 drain_issue;
  logic                 claim_zero;
  logic                 claim;
  logic                 claim_buffer;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 read_issued;
  logic                 read_issued_last;
  logic [1:0]           used;

  // Slot dispatch
  assign start_render = slot_valid & slot_good & ~render_active & ~drain_pending & (wait_count == '0) & ~clearing & write_cycle;
  assign claim_zero = slot_valid & ~slot_good & ~render_active & ~drain_pending & ~used[claim_buffer];
  assign slot_pop = start_render | claim_zero;

  // Render reads
  assign read_enable = render_active & ~write_cycle;
  assign read_address = {render_half, render_word};
  assign render_end = read_enable & (&render_word);
  assign half_release[0] = render_end & ~render_half;
  assign half_release[1] = render_end & render_half;

  // Drain start
  assign drain_issue = drain_pending & (wait_count == '0) & ~used[claim_buffer];
  assign claim = drain_issue | claim_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      render_active <= 1'b0;
      render_half <= 1'b0;
      render_word <= '0;
      drain_pending <= 1'b0;
      wait_count <= '0;
      read_issued <= 1'b0;
      read_issued_last <= 1'b0;
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
      drain_start <= 1'b0;
      clearing <= 1'b1;
    end else begin
      if (start_render) begin
        render_active <= 1'b1;
      end else if (render_end) begin
        render_active <= 1'b0;
      end
      if (read_enable) begin
        render_word <= render_word + 7'd1;
      end
      if (render_end) begin
        render_half <= ~render_half;
      end
      if (render_end) begin
        drain_pending <= 1'b1;
      end else if (drain_issue) begin
        drain_pending <= 1'b0;
      end
      if (render_end) begin
        wait_count <= WAIT_BITS'(LAST_TO_DRAIN);
      end else if (drain_issue) begin
        wait_count <= WAIT_BITS'(HOLDOFF);
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end
      read_issued <= read_enable;
      read_issued_last <= render_end;
      tile_valid <= read_issued;
      tile_last <= read_issued_last;
      drain_start <= drain_issue;
      clearing <= |partition_busy;
    end
  end

  // Shot buffers
  for (genvar s = 0; s < 2; s++) begin : g_complete
    assign shot_complete[s] = (claim_zero & (claim_buffer == 1'(s))) | (drain_done & (drain_buffer == 1'(s)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_buffer <= 1'b0;
      drain_buffer <= 1'b0;
      used <= '0;
      shot_ready <= '0;
      shot_zero <= '0;
    end else begin
      claim_buffer <= claim_buffer ^ claim;
      if (drain_issue) begin
        drain_buffer <= claim_buffer;
      end
      for (int s = 0; s < 2; s++) begin
        if (claim && claim_buffer == 1'(s)) begin
          used[s] <= 1'b1;
          shot_zero[s] <= claim_zero;
        end else if (shot_release[s]) begin
          used[s] <= 1'b0;
        end
        if (shot_complete[s]) begin
          shot_ready[s] <= 1'b1;
        end else if (shot_take[s]) begin
          shot_ready[s] <= 1'b0;
        end
      end
    end
  end

  // Shot buffer rules
  release_of_used: assert property (@(posedge clk) disable iff (!rst_n) (shot_release & ~used) == 2'b00);
  take_of_ready: assert property (@(posedge clk) disable iff (!rst_n) (shot_take & ~shot_ready) == 2'b00);
  drain_into_claimed: assert property (@(posedge clk) disable iff (!rst_n) drain_done |-> used[drain_buffer] && !shot_ready[drain_buffer]);

endmodule
