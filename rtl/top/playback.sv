// Playback. The shot order is kept at the edge that samples a trigger: if
// dac_shot_ready is high the oldest shot is taken, otherwise one shot is owed
// and is dropped as soon as it completes. Two edges later the trigger is classed
// against the last played shot, and a taken shot either starts the engine that
// did not play last or, on an overrun, is dropped. Two engines let the tail of
// one shot and the head of the next share an output cycle.
module playback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         trig_valid,
  input  logic [15:0]  trig_time,
  input  logic [1:0]   shot_ready,
  input  logic [1:0]   shot_complete,
  input  logic [1:0]   shot_zero,
  output logic [1:0]   shot_take,
  output logic [1:0]   shot_release,
  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [55:0]  dac_data,
  output logic [3:0]   dac_marker,
  output logic         dac_shot_ready,
  output logic         playing,
  output logic         underrun,
  output logic         overrun
);

  logic                  take;
  logic                  owe;
  logic                  drop_owed;
  logic                  advance;
  logic                  play_buffer;
  logic                  play_buffer_next;
  logic [1:0]            ready_next;
  logic [7:0]            owed;
  logic                  owed_clear_next;
  logic                  trigger;
  logic                  trigger_took;
  logic                  trigger_buffer;
  logic                  trigger_zero;
  logic [15:0]           trigger_time;
  logic                  decide;
  logic                  decide_took;
  logic                  decide_buffer;
  logic                  decide_zero;
  logic [15:0]           decide_time;
  logic [15:0]           spacing_last;
  logic [15:0]           spacing_ahead;
  logic                  close_to_last;
  logic                  close_to_ahead;
  logic                  played_ahead;
  logic                  last_engine;
  logic [15:0]           last_time;
  logic                  too_close;
  logic                  refuse_overrun;
  logic                  refuse_underrun;
  logic                  play;
  logic                  drop_taken;
  logic [1:0]            engine_start;
  logic [1:0]            engine_busy;
  logic [1:0]            engine_active;
  logic [1:0]            engine_fetch;
  logic [1:0]            engine_buffer;
  logic [1:0][8:0]       engine_word;
  logic [1:0]            engine_last;
  logic [1:0]            engine_on_air;
  logic [1:0][55:0]      engine_lanes;
  logic [1:0][3:0]       engine_marker;
  logic [3:0][63:0]      buffer_data;
  logic [3:0][1:0]       engine_hit;

  // Shot order at the trigger sample
  assign take = trig_valid & dac_shot_ready;
  assign owe = trig_valid & ~dac_shot_ready;
  assign drop_owed = (owed != 8'd0) & shot_ready[play_buffer];
  assign advance = take | drop_owed;
  assign shot_take[0] = advance & ~play_buffer;
  assign shot_take[1] = advance & play_buffer;
  assign play_buffer_next = play_buffer ^ advance;
  assign ready_next = (shot_ready | shot_complete) & ~shot_take;
  assign owed_clear_next = ((owed == 8'd0) & ~owe) | ((owed == 8'd1) & drop_owed & ~owe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_buffer <= 1'b0;
      owed <= '0;
      dac_shot_ready <= 1'b0;
    end else begin
      play_buffer <= play_buffer_next;
      if (owe && !drop_owed && owed != 8'hFF) begin
        owed <= owed + 8'd1;
      end else if (drop_owed && !owe) begin
        owed <= owed - 8'd1;
      end
      dac_shot_ready <= ready_next[play_buffer_next] & owed_clear_next;
    end
  end

  // Trigger pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger <= 1'b0;
      trigger_took <= 1'b0;
      decide <= 1'b0;
      decide_took <= 1'b0;
      played_ahead <= 1'b0;
    end else begin
      trigger <= trig_valid;
      trigger_took <= take;
      decide <= trigger;
      decide_took <= trigger_took;
      played_ahead <= play;
    end
  end

  always_ff @(posedge clk) begin
    trigger_time <= trig_time;
    trigger_buffer <= play_buffer;
    trigger_zero <= shot_zero[play_buffer];
    decide_time <= trigger_time;
    decide_buffer <= trigger_buffer;
    decide_zero <= trigger_zero;
  end

  // Trigger spacing, one stage ahead of the outcome. The trigger in the outcome
  // stage may be played at the same edge, so the spacing is also measured
  // against its time, and that result is taken when it was played.
  assign spacing_last = trigger_time - last_time;
  assign spacing_ahead = trigger_time - decide_time;

  always_ff @(posedge clk) begin
    close_to_last <= spacing_last[15:11] == 5'd0;
    close_to_ahead <= spacing_ahead[15:11] == 5'd0;
  end

  // Trigger outcome
  assign too_close = played_ahead ? close_to_ahead : close_to_last;

  // A play also needs the other engine idle. With trigger times that advance by
  // four a cycle it always is, so a trigger that finds it busy is refused as an
  // overrun.
  assign refuse_overrun = decide & ((engine_active[last_engine] & too_close) | engine_busy[~last_engine]);
  assign refuse_underrun = decide & ~refuse_overrun & ~decide_took;
  assign play = decide & ~refuse_overrun & decide_took;
  assign drop_taken = refuse_overrun & decide_took;

  assign engine_start[0] = play & last_engine;
  assign engine_start[1] = play & ~last_engine;

  // The counters take the outcome in the same cycle, so a trigger sampled before
  // a counter clear reaches the core is counted before the clear.
  assign underrun = refuse_underrun;
  assign overrun = refuse_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_engine <= 1'b1;
      last_time <= '0;
    end else if (play) begin
      last_engine <= ~last_engine;
      last_time <= decide_time;
    end
  end

  // Played shots are freed by their engine after the last read, dropped ones at once
  for (genvar s = 0; s < 2; s++) begin : g_release
    assign shot_release[s] = (drop_owed & (play_buffer == 1'(s))) | (drop_taken & (decide_buffer == 1'(s))) | (engine_last[0] & (engine_buffer[0] == 1'(s))) | (engine_last[1] & (engine_buffer[1] == 1'(s)));
  end

  // Engines
  for (genvar e = 0; e < 2; e++) begin : g_engine
    playback_engine u_engine (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (engine_start[e]),
      .start_lane   (decide_time[1:0]),
      .start_buffer (decide_buffer),
      .start_zero   (decide_zero),
      .buffer_data  (buffer_data),
      .busy         (engine_busy[e]),
      .active       (engine_active[e]),
      .fetch        (engine_fetch[e]),
      .fetch_buffer (engine_buffer[e]),
      .fetch_word   (engine_word[e]),
      .fetch_last   (engine_last[e]),
      .on_air       (engine_on_air[e]),
      .lanes        (engine_lanes[e]),
      .marker       (engine_marker[e])
    );
  end

  // Playback buffers: shot buffer s holds its even words in macro 2s and its odd
  // words in macro 2s+1
  for (genvar m = 0; m < 4; m++) begin : g_buffer
    logic       buffer_read;
    logic       buffer_write;
    logic [7:0] read_address;

    for (genvar e = 0; e < 2; e++) begin : g_hit
      assign engine_hit[m][e] = engine_fetch[e] & (engine_buffer[e] == 1'(m / 2)) & (engine_word[e][0] == 1'(m % 2));
    end

    assign buffer_read = |engine_hit[m];
    assign buffer_write = write_enable & (write_buffer == 1'(m / 2));
    assign read_address = engine_hit[m][0] ? engine_word[0][8:1] : engine_word[1][8:1];

    buffer_ram u_ram (
      .clk          (clk),
      .read_enable  (buffer_read),
      .write_enable (buffer_write),
      .address      (buffer_write ? write_address : read_address),
      .write_data   (write_data[64*(m % 2) +: 64]),
      .read_data    (buffer_data[m])
    );

    // A drain never writes a shot buffer that is being played
    no_write_while_read: assert property (@(posedge clk) disable iff (!rst_n) !(buffer_read && buffer_write));
    one_reader: assert property (@(posedge clk) disable iff (!rst_n) engine_hit[m] != 2'b11);
  end

  // DAC registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
      dac_marker <= '0;
    end else begin
      dac_data <= engine_lanes[0] | engine_lanes[1];
      dac_marker <= engine_marker[0] | engine_marker[1];
    end
  end

  assign playing = |engine_on_air;

endmodule
