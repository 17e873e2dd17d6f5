// Intensity pipeline: I = W x rho x c x 2^22 / (R + 40 bins)^2, with the
// reciprocal of the squared distance normalised, seeded from the table and
// refined by one Newton-Raphson step. A subsample enters every cycle and its
// intensity leaves 11 edges later. Each 16-bit product is split in two
// stages, byte-wise partial products first and their sum after. The stages
// are clocked in three groups, each only while a subsample enters or moves
// through it.
module render_intensity (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_range,
  input  logic [7:0]  in_reflectance,
  input  logic [7:0]  in_cosine,
  input  logic [7:0]  in_weight,
  output logic [4:0]  seed_index,
  input  logic [15:0] seed,
  output logic [3:0]  next_phase,
  output logic        next_valid,
  output logic        out_valid,
  output logic [15:0] out_intensity,
  output logic [10:0] out_bin
);

  // Stages 2 to 12; the range keeps its bin and phase, R[15:1]
  logic [12:2]       valid;
  logic [14:0]       range_front     [2:5];
  logic [14:0]       range_middle    [6:9];
  logic [14:0]       range_back      [10:12];
  logic [15:0]       product2_front  [3:5];
  logic [15:0]       product2_middle [6:9];
  logic [3:0]        shift_front;
  logic [3:0]        shift_middle    [6:9];
  logic [3:0]        shift_back      [10:11];
  logic [15:0]       seed_front;
  logic [15:0]       seed_middle     [6:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:2], in_valid};
    end
  end

  // Stage clocks
  logic front_enable;
  logic middle_enable;
  logic back_enable;
  logic front_clk;
  logic middle_clk;
  logic back_clk;

  assign front_enable  = in_valid | (|valid[4:2]);
  assign middle_enable = |valid[8:5];
  assign back_enable   = |valid[11:9];

  paola_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_enable),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  paola_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (middle_enable),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  paola_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (back_enable),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  // Stage 2: P1 = W x rho, D = R + 40 x 32
  logic [15:0] product1;
  logic [16:0] distance;
  logic [7:0]  cosine;

  always_ff @(posedge front_clk) begin
    product1 <= in_weight * in_reflectance;
    distance <= {1'b0, in_range} + 17'd1280;
    cosine   <= in_cosine;
  end

  // Stage 3: P2 = (P1 x c) >> 8, partial squares of D split at bit 9
  logic [23:0] product2_full;
  logic [15:0] square_high;
  logic [16:0] square_cross;
  logic [17:0] square_low;

  assign product2_full = product1 * cosine;

  always_ff @(posedge front_clk) begin
    square_high  <= distance[16:9] * distance[16:9];
    square_cross <= distance[16:9] * distance[8:0];
    square_low   <= distance[8:0] * distance[8:0];
  end

  // Stage 4: Q = D x D, below 2^33
  logic [32:0] square;

  always_ff @(posedge front_clk) begin
    square <= {square_high[14:0], 18'b0} + {6'b0, square_cross, 10'b0} + {15'b0, square_low};
  end

  // Stage 5: leading one p of Q (20 to 32), M = Q >> (p - 15), seed
  logic [32:20] leading;
  logic [14:0]  mantissa;
  logic [3:0]   shift;
  logic         higher;

  always_comb begin
    higher = 1'b0;
    for (int i = 32; i >= 20; i--) begin
      leading[i] = square[i] & ~higher;
      higher     = higher | square[i];
    end
  end

  always_comb begin
    mantissa = '0;
    shift    = '0;
    for (int i = 20; i <= 32; i++) begin
      mantissa = mantissa | ({15{leading[i]}} & square[i-1 -: 15]);
      shift    = shift | ({4{leading[i]}} & 4'(i - 20));
    end
  end

  assign seed_index = mantissa[14:10];

  logic [14:0] mantissa_5;

  always_ff @(posedge front_clk) begin
    mantissa_5 <= mantissa;
  end

  // Stage 6: M x Y0 in byte halves of Y0
  logic [15:0] mantissa_full;
  logic [23:0] newton_high;
  logic [23:0] newton_low;

  assign mantissa_full = {1'b1, mantissa_5};

  always_ff @(posedge middle_clk) begin
    newton_high <= mantissa_full * seed_front[15:8];
    newton_low  <= mantissa_full * seed_front[7:0];
  end

  // Stage 7: U = 65536 - ((M x Y0) >> 15), or 0 below zero. This is computed
  // as (2^31 + 2^15 - 1 - M x Y0) >> 15, which is the same value, so the sum
  // of the halves and the subtraction share one carry chain.
  logic [32:0] newton_rest;
  logic [16:0] correction;

  assign newton_rest = 33'h0_8000_7FFF - {1'b0, newton_high, 8'b0} - {9'b0, newton_low};

  always_ff @(posedge middle_clk) begin
    correction <= newton_rest[32] ? 17'd0 : newton_rest[31:15];
  end

  // Stage 8: Y0 x U in two parts of U
  logic [24:0] refine_high;
  logic [23:0] refine_low;

  always_ff @(posedge middle_clk) begin
    refine_high <= seed_middle[7] * correction[16:8];
    refine_low  <= seed_middle[7] * correction[7:0];
  end

  // Stage 9: Y1 = min(65535, (Y0 x U) >> 15)
  logic [32:0] refine_product;
  logic [15:0] reciprocal;

  assign refine_product = {refine_high, 8'b0} + {9'b0, refine_low};

  always_ff @(posedge middle_clk) begin
    reciprocal <= (|refine_product[32:31]) ? 16'hFFFF : refine_product[30:15];
  end

  // Stage 10: P2 x Y1 in byte halves of Y1
  logic [23:0] intensity_high;
  logic [23:0] intensity_low;

  always_ff @(posedge back_clk) begin
    intensity_high <= product2_middle[9] * reciprocal[15:8];
    intensity_low  <= product2_middle[9] * reciprocal[7:0];
  end

  // Stage 11: full product
  logic [31:0] intensity_product;

  always_ff @(posedge back_clk) begin
    intensity_product <= {intensity_high, 8'b0} + {8'b0, intensity_low};
  end

  // Stage 12: I = min(65535, product >> (e + 5)), e + 5 = 15 + shift
  logic [31:0] intensity_shifted;

  assign intensity_shifted = intensity_product >> (5'd15 + 5'(shift_back[11]));

  always_ff @(posedge back_clk) begin
    out_intensity <= (|intensity_shifted[31:16]) ? 16'hFFFF : intensity_shifted[15:0];
  end

  // Carried fields, each stage group on its own clock
  always_ff @(posedge front_clk) begin
    range_front[2]    <= in_range[15:1];
    product2_front[3] <= product2_full[23:8];
    shift_front       <= shift;
    seed_front        <= seed;
    for (int s = 3; s <= 5; s++) begin
      range_front[s] <= range_front[s-1];
    end
    for (int s = 4; s <= 5; s++) begin
      product2_front[s] <= product2_front[s-1];
    end
  end

  always_ff @(posedge middle_clk) begin
    range_middle[6]    <= range_front[5];
    product2_middle[6] <= product2_front[5];
    shift_middle[6]    <= shift_front;
    seed_middle[6]     <= seed_front;
    for (int s = 7; s <= 9; s++) begin
      range_middle[s]    <= range_middle[s-1];
      product2_middle[s] <= product2_middle[s-1];
      shift_middle[s]    <= shift_middle[s-1];
    end
    seed_middle[7] <= seed_middle[6];
  end

  always_ff @(posedge back_clk) begin
    range_back[10] <= range_middle[9];
    shift_back[10] <= shift_middle[9];
    for (int s = 11; s <= 12; s++) begin
      range_back[s] <= range_back[s-1];
    end
    shift_back[11] <= shift_back[10];
  end

  assign next_phase = range_back[11][3:0];
  assign next_valid = valid[11];
  assign out_valid  = valid[12];
  assign out_bin    = range_back[12][14:4];

endmodule
