// Reference model of PAOLA-LWR: render arithmetic, shot order and ring frames
package paola_model_pkg;

  localparam int TAPS  = render_pkg::KERNEL_TAPS;
  localparam int HALF  = (TAPS - 1) / 2;
  localparam int BINS  = 2048;
  localparam int BEATS = 512;

  localparam int unsigned ACC_MAX  = 65535;
  localparam int unsigned CODE_MAX = 16383;

  typedef bit [63:0] beat_t;

  typedef struct packed {
    bit [15:0][TAPS-1:0][7:0] kernel;
    bit [31:0][15:0]          seed;
    bit [63:0][7:0]           weight;
  } part_tables_t;

  // Subsample fields

  function automatic bit [31:0] subsample(bit [15:0] range, bit [7:0] reflectance, bit [7:0] cosine);
    return {cosine, reflectance, range};
  endfunction

  function automatic bit [15:0] range_of(int bin, int phase);
    return 16'((bin << 5) | (phase << 1));
  endfunction

  // Reciprocal of the squared distance

  function automatic int unsigned standard_seed(int index);
    real value;
    value = 32768.0 / (1.0 + (real'(index) + 0.5) / 32.0);
    return int'(value);
  endfunction

  function automatic void normalise(input bit [15:0] range, output int unsigned mantissa,
                                    output int exponent);
    longint unsigned distance;
    longint unsigned square;
    int lead;

    distance = longint'(range) + 40 * 32;
    square   = distance * distance;
    lead     = 0;
    for (int b = 0; b < 34; b++)
      if (square[b])
        lead = b;
    mantissa = int'(square >> (lead - 15));
    exponent = lead - 10;
  endfunction

  function automatic int unsigned reciprocal(int unsigned mantissa, bit [31:0][15:0] seed);
    longint unsigned y0;
    longint unsigned product;
    longint unsigned correction;
    longint unsigned y1;

    y0         = seed[mantissa[14:10]];
    product    = (longint'(mantissa) * y0) >> 15;
    correction = (product <= 65536) ? 65536 - product : 0;
    y1         = (y0 * correction) >> 15;
    return (y1 > 65535) ? 65535 : int'(y1);
  endfunction

  function automatic int unsigned intensity(bit [7:0] weight, bit [31:0] sample,
                                            bit [31:0][15:0] seed);
    longint unsigned p1;
    longint unsigned p2;
    longint unsigned level;
    int unsigned mantissa;
    int exponent;

    p1 = longint'(weight) * sample[23:16];
    p2 = (p1 * sample[31:24]) >> 8;
    normalise(sample[15:0], mantissa, exponent);
    level = (p2 * reciprocal(mantissa, seed)) >> (exponent + 5);
    return (level > 65535) ? 65535 : int'(level);
  endfunction

  function automatic int unsigned contribution(int unsigned level, bit [7:0] coefficient);
    return (level * coefficient) >> 12;
  endfunction

  // Beat ownership and weight groups

  function automatic int part_of_beat(int beat);
    return beat % 4;
  endfunction

  function automatic int group_of_beat(int beat);
    return ((beat / 16) / 2) * 4 + (beat % 16) / 4;
  endfunction

  function automatic int beat_of(int row, int column);
    return row * 16 + column / 2;
  endfunction

  // Render and drain

  function automatic void add_sample(inout int unsigned acc[BINS], input part_tables_t tables,
                                     input int group, input bit [31:0] sample);
    int unsigned level;
    int bin;
    int phase;
    int target;
    int unsigned sum;

    level = intensity(tables.weight[group], sample, tables.seed);
    bin   = int'(sample[15:5]);
    phase = int'(sample[4:1]);
    for (int t = 0; t < TAPS; t++) begin
      target = bin + t - HALF;
      if (target >= 0 && target < BINS) begin
        sum = acc[target] + contribution(level, tables.kernel[phase][t]);
        acc[target] = (sum > ACC_MAX) ? ACC_MAX : sum;
      end
    end
  endfunction

  function automatic void render_partition(input part_tables_t tables, input int part,
                                           input beat_t beats[BEATS],
                                           output int unsigned acc[BINS]);
    foreach (acc[b])
      acc[b] = 0;
    for (int k = part; k < BEATS; k += 4) begin
      add_sample(acc, tables, group_of_beat(k), beats[k][31:0]);
      add_sample(acc, tables, group_of_beat(k), beats[k][63:32]);
    end
  endfunction

  // Exact four-way sums of a tile
  function automatic void render_sums(input part_tables_t tables[4], input beat_t beats[BEATS],
                                      output int unsigned sum[BINS]);
    int unsigned acc[BINS];

    foreach (sum[b])
      sum[b] = 0;
    for (int p = 0; p < 4; p++) begin
      render_partition(tables[p], p, beats, acc);
      foreach (sum[b])
        sum[b] += acc[b];
    end
  endfunction

  function automatic bit [13:0] dac_code(int unsigned sum);
    return 14'((sum > CODE_MAX) ? CODE_MAX : sum);
  endfunction

  function automatic bit code_clipped(int unsigned sum);
    return sum > CODE_MAX;
  endfunction

  function automatic void render_tile(input part_tables_t tables[4], input beat_t beats[BEATS],
                                      output bit [13:0] codes[BINS]);
    int unsigned sum[BINS];

    render_sums(tables, beats, sum);
    foreach (codes[b])
      codes[b] = dac_code(sum[b]);
  endfunction

  // Drain order. The codes of bins 8i to 8i+7 are formed at edge S - 256 + i,
  // where S is the edge at which the shot becomes complete.
  localparam int DRAIN_WORDS = BINS / 8;

  function automatic int code_edge_offset(int bin);
    return bin / 8 - DRAIN_WORDS;
  endfunction

  function automatic void clipped_words(input int unsigned sum[BINS], output bit clipped[DRAIN_WORDS]);
    foreach (clipped[i])
      clipped[i] = 1'b0;
    foreach (sum[b])
      if (code_clipped(sum[b]))
        clipped[b / 8] = 1'b1;
  endfunction

  // Playback placement

  localparam int TRIGGER_LATENCY = 10;
  localparam int SHOT_SPACING    = 2048;

  function automatic longint shot_last_edge(longint trigger_edge, int lane);
    return trigger_edge + TRIGGER_LATENCY + (lane + BINS - 1) / 4;
  endfunction

  // Bin on output lane at an edge, or -1 when the shot has none there
  function automatic int playback_bin(longint trigger_edge, int lane, longint out_edge, int out_lane);
    longint bin;
    bin = 4 * (out_edge - trigger_edge - TRIGGER_LATENCY) + out_lane - lane;
    return (bin >= 0 && bin < BINS) ? int'(bin) : -1;
  endfunction

  // Trigger outcome and shot order

  typedef enum int {TRIG_PLAY, TRIG_UNDERRUN, TRIG_OVERRUN} trigger_outcome_t;

  function automatic trigger_outcome_t trigger_outcome(bit previous_active, bit [15:0] previous_time,
                                                       bit [15:0] time_now, bit shot_ready);
    bit [15:0] spacing;
    spacing = time_now - previous_time;
    if (previous_active && spacing < SHOT_SPACING)
      return TRIG_OVERRUN;
    if (!shot_ready)
      return TRIG_UNDERRUN;
    return TRIG_PLAY;
  endfunction

  localparam int CONSUME_LIMIT = 255;

  class shot_order;
    int live[$];
    int dropped[$];
    int debt;
    bit lost_pairing;

    function new();
      clear();
    endfunction

    function void clear();
      live.delete();
      dropped.delete();
      debt = 0;
      lost_pairing = 0;
    endfunction

    function void close(int shot);
      if (debt > 0) begin
        debt--;
        dropped.push_back(shot);
      end else begin
        live.push_back(shot);
      end
    endfunction

    function void consume();
      if (live.size() > 0) begin
        dropped.push_back(live.pop_front());
      end else begin
        debt++;
        if (debt > CONSUME_LIMIT)
          lost_pairing = 1;
      end
    endfunction

    function int play();
      if (live.size() == 0)
        return -1;
      return live.pop_front();
    endfunction
  endclass

  // Tile slot framing

  typedef enum int {SLOT_OPEN, SLOT_GOOD, SLOT_LOST} slot_event_t;

  typedef struct {
    int count;
    bit discard;
  } writer_state_t;

  function automatic void writer_reset(output writer_state_t state);
    state.count   = 0;
    state.discard = 0;
  endfunction

  function automatic slot_event_t writer_beat(inout writer_state_t state, input bit last);
    state.count++;
    if (state.discard) begin
      if (last)
        state.discard = 0;
      if (last || state.count == BEATS) begin
        state.count = 0;
        return SLOT_LOST;
      end
      return SLOT_OPEN;
    end
    if (state.count == BEATS) begin
      state.count   = 0;
      state.discard = !last;
      return last ? SLOT_GOOD : SLOT_LOST;
    end
    if (last) begin
      state.count = 0;
      return SLOT_LOST;
    end
    return SLOT_OPEN;
  endfunction

  // Register map

  localparam bit [15:0] ADDR_ID        = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL   = 16'h0001;
  localparam bit [15:0] ADDR_STATUS    = 16'h0002;
  localparam bit [15:0] ADDR_RENDERED  = 16'h0003;
  localparam bit [15:0] ADDR_ERRORS    = 16'h0004;
  localparam bit [15:0] ADDR_UNDERRUNS = 16'h0005;
  localparam bit [15:0] ADDR_OVERRUNS  = 16'h0006;
  localparam bit [15:0] ADDR_BROADCAST = 16'h2000;
  localparam bit [15:0] ID_VALUE       = 16'h4C57;

  localparam bit [15:0] STATUS_CLEARING = 16'h0001;
  localparam bit [15:0] STATUS_READY    = 16'h0002;
  localparam bit [15:0] STATUS_PLAYING  = 16'h0004;
  localparam bit [15:0] STATUS_CLIPPED  = 16'h0008;

  function automatic bit [15:0] status_value(bit clearing, bit shot_ready, bit playing, bit clipped);
    return {12'h000, clipped, playing, shot_ready, clearing};
  endfunction

  // STATUS.CLIPPED across one core edge; a clip at the same edge as a STATUS write is kept
  function automatic bit clipped_next(bit clipped, bit code_clip, bit status_write);
    return code_clip || (clipped && !status_write);
  endfunction

  function automatic bit edge_listed(longint edges[$], longint at_edge);
    foreach (edges[i])
      if (edges[i] == at_edge)
        return 1'b1;
    return 1'b0;
  endfunction

  // CLIPPED after edge last_edge, from its value after edge first_edge
  function automatic bit clipped_after(bit clipped, longint first_edge, longint last_edge,
                                       longint clip_edges[$], longint write_edges[$]);
    for (longint n = first_edge + 1; n <= last_edge; n++)
      clipped = clipped_next(clipped, edge_listed(clip_edges, n), edge_listed(write_edges, n));
    return clipped;
  endfunction

  // A STATUS read carried out at an edge returns CLIPPED from before that edge
  function automatic bit clipped_read(bit clipped, longint first_edge, longint read_edge,
                                      longint clip_edges[$], longint write_edges[$]);
    return clipped_after(clipped, first_edge, read_edge - 1, clip_edges, write_edges);
  endfunction

  function automatic bit [15:0] part_address(int part, int table_address);
    return 16'(16'h1000 + 16'h0400 * part + table_address);
  endfunction

  function automatic int weight_address(int group);
    return group;
  endfunction

  function automatic int seed_address(int index);
    return 16'h040 + index;
  endfunction

  function automatic int kernel_address(int phase, int tap);
    return 16'h080 + 8 * phase + tap;
  endfunction

  // Table contents a read returns, or -1 for an address that holds nothing
  function automatic int table_entry(part_tables_t tables, int part, int table_address);
    if (table_address < 16'h040)
      return tables.weight[table_address];
    if (table_address < 16'h060)
      return tables.seed[table_address - 16'h040];
    if (table_address >= 16'h080 && table_address < 16'h100 && (table_address % 8) < TAPS)
      return tables.kernel[(table_address - 16'h080) / 8][table_address % 8];
    if (table_address == 16'h3FF)
      return part;
    return -1;
  endfunction

  function automatic void table_write(inout part_tables_t tables, input int table_address,
                                      input bit [15:0] data);
    if (table_address < 16'h040)
      tables.weight[table_address] = data[7:0];
    else if (table_address < 16'h060)
      tables.seed[table_address - 16'h040] = data;
    else if (table_address >= 16'h080 && table_address < 16'h100 && (table_address % 8) < TAPS)
      tables.kernel[(table_address - 16'h080) / 8][table_address % 8] = data[7:0];
  endfunction

  // Ring frames

  localparam int FRAME_BYTES = 14;

  localparam bit [7:0] RING_DONE    = 8'h01;
  localparam bit [7:0] RING_REFUSED = 8'h02;
  localparam bit [7:0] RING_BUSY    = 8'h04;

  typedef bit [FRAME_BYTES-1:0][7:0] frame_t;

  function automatic frame_t make_frame(bit [3:0] node, bit write, bit [15:0] address,
                                        bit [15:0] data, bit [7:0] filler);
    frame_t frame;
    frame = {FRAME_BYTES{filler}} ^ 112'h5A3C_96E1_0F78_B4D2_2D87_C3A5_691E;
    frame[0] = {node, write, 3'b000};
    frame[1] = address[15:8];
    frame[2] = address[7:0];
    frame[3] = data[15:8];
    frame[4] = data[7:0];
    return frame;
  endfunction

  function automatic bit [3:0] frame_node(bit [7:0] header);
    return header[7:4];
  endfunction

  // Answer bytes 11 to 13 that a node returns
  function automatic bit [23:0] frame_answer(bit write, bit [15:0] read_data, bit [7:0] status);
    if (write || status != RING_DONE)
      return {16'h0000, status};
    return {read_data, status};
  endfunction

  function automatic bit status_well_formed(bit [7:0] status);
    if (status[7:3] != 0)
      return 0;
    if (status[0] && (status[1] || status[2]))
      return 0;
    return 1;
  endfunction

endpackage
