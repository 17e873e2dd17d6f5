// Scene tile writer. Accepted beats are counted into tile slots, and beat k waits
// in the hold register of tile buffer k mod 4 until the next odd cycle, because
// even cycles belong to the render reads. A slot closes good at beat 511 with
// scene_last and lost at any other close, and every closed slot enters a queue
// of four for the shot sequencer.
module tile_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             scene_valid,
  input  logic [63:0]      scene_data,
  input  logic             scene_last,
  output logic             scene_ready,
  output logic             tile_error,
  output logic             write_cycle,
  output logic             slot_valid,
  output logic             slot_good,
  input  logic             slot_pop,
  input  logic [1:0]       half_release,
  input  logic             read_enable,
  input  logic [7:0]       read_address,
  output logic [3:0][63:0] read_data
);

  logic [8:0] beat;
  logic       discard;
  logic       write_half;
  logic [1:0] half_busy;
  logic [1:0] half_busy_next;
  logic [2:0] slot_count;
  logic [2:0] slot_count_next;
  logic [2:0] slot_tail;
  logic [3:0] slot_kind;
  logic [3:0] slot_shifted;
  logic       accept;
  logic       beat_end;
  logic       slot_close;
  logic       tile_good;
  logic       ready_next;
  logic [1:0] half_free;
  logic [2:0] count_idle;
  logic [2:0] count_beat;
  logic [2:0] count_last;
  logic       last_good;
  logic       ready_idle;
  logic       ready_beat;
  logic       ready_last;

  // Slot framing
  assign accept = scene_valid & scene_ready;
  assign beat_end = &beat;
  assign slot_close = accept & (scene_last | beat_end);
  assign tile_good = accept & scene_last & beat_end & ~discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      discard <= 1'b0;
      tile_error <= 1'b0;
    end else begin
      if (accept) begin
        beat <= scene_last ? 9'd0 : beat + 9'd1;
      end
      if (accept & scene_last) begin
        discard <= 1'b0;
      end else if (accept & beat_end) begin
        discard <= 1'b1;
      end
      tile_error <= slot_close & ~tile_good;
    end
  end

  // Tile halves
  assign half_busy_next[0] = (half_busy[0] & ~half_release[0]) | (tile_good & ~write_half);
  assign half_busy_next[1] = (half_busy[1] & ~half_release[1]) | (tile_good & write_half);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      half_busy <= '0;
    end else begin
      write_half <= write_half ^ tile_good;
      half_busy <= half_busy_next;
    end
  end

  // Closed slot queue
  assign slot_count_next = slot_count + {2'b00, slot_close} - {2'b00, slot_pop};
  assign slot_tail = slot_count - {2'b00, slot_pop};
  assign slot_valid = slot_count != 3'd0;
  assign slot_good = slot_kind[0];
  assign slot_shifted = {1'b0, slot_kind[3:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_kind <= '0;
    end else begin
      slot_count <= slot_count_next;
      for (int i = 0; i < 4; i++) begin
        if (slot_close && slot_tail == 3'(i)) begin
          slot_kind[i] <= tile_good;
        end else if (slot_pop) begin
          slot_kind[i] <= slot_shifted[i];
        end
      end
    end
  end

  // Feed ready
  // scene_valid and scene_last arrive late in the cycle, so the next ready
  // is worked out for each of their cases and one mux picks it at the end.
  assign half_free = ~(half_busy & ~half_release);
  assign count_idle = slot_count - {2'b00, slot_pop};
  assign count_beat = count_idle + {2'b00, beat_end};
  assign count_last = count_idle + 3'd1;
  assign last_good = beat_end & ~discard;
  assign ready_idle = enable & (count_idle != 3'd4) & half_free[write_half];
  assign ready_beat = enable & (count_beat != 3'd4) & half_free[write_half];
  assign ready_last = enable & (count_last != 3'd4) & half_free[write_half ^ last_good];

  always_comb begin
    if (!accept) begin
      ready_next = ready_idle;
    end else if (scene_last) begin
      ready_next = ready_last;
    end else begin
      ready_next = ready_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scene_ready <= 1'b0;
    end else begin
      scene_ready <= ready_next;
    end
  end

  // Read and write cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= ~write_cycle;
    end
  end

  // Hold registers and tile buffers
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic        hold_load;
    logic        hold_clk;
    logic [63:0] hold_data;
    logic [7:0]  hold_address;
    logic        hold_pending;
    logic        buffer_write;

    assign hold_load = accept & (beat[1:0] == 2'(b));
    assign buffer_write = hold_pending & write_cycle;

    paola_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_load),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data <= scene_data;
      hold_address <= {write_half, beat[8:2]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_pending <= 1'b0;
      end else if (hold_load) begin
        hold_pending <= 1'b1;
      end else if (write_cycle) begin
        hold_pending <= 1'b0;
      end
    end

    buffer_ram u_ram (
      .clk          (clk),
      .read_enable  (read_enable),
      .write_enable (buffer_write),
      .address      (write_cycle ? hold_address : read_address),
      .write_data   (hold_data),
      .read_data    (read_data[b])
    );

    // A beat is never held over the next beat of its buffer. The one exception
    // is a slot that starts again at buffer 0 right after an early scene_last,
    // where the last beat of the lost slot may be overwritten unused.
    hold_not_overwritten: assert property (@(posedge clk) disable iff (!rst_n) hold_load |-> !hold_pending || write_cycle || beat == 9'd0);
  end

  // Buffer access rules
  read_in_read_cycle: assert property (@(posedge clk) disable iff (!rst_n) read_enable |-> !write_cycle);
  write_to_free_half: assert property (@(posedge clk) disable iff (!rst_n) accept |-> !half_busy[write_half]);
  queue_not_overfilled: assert property (@(posedge clk) disable iff (!rst_n) slot_close |-> slot_count != 3'd4 || slot_pop);

endmodule
