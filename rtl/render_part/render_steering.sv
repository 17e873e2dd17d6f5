// Bank steering: maps the kernel taps of one subsample onto the four banks.
// Bin n lives in bank n[2:1], half n[0], at address n[10:3]. The taps cover
// at most seven consecutive bins, so each bank and half takes one tap at
// most, and the taps reach their lanes by a rotation by the first bin mod 8.
module render_steering
  import render_pkg::*;
(
  input  logic                         in_valid,
  input  logic [10:0]                  in_bin,
  input  logic [KERNEL_TAPS-1:0][11:0] in_contribution,
  output logic [3:0]                   bank_valid,
  output logic [3:0][7:0]              bank_addr,
  output logic [3:0][11:0]             bank_low,
  output logic [3:0][11:0]             bank_high
);

  localparam int HALF_TAPS = (KERNEL_TAPS - 1) / 2;

  // First bin of the kernel, two's complement (down to -3)
  logic [11:0]      first_bin;
  logic [2:0]       rotation;
  logic [8:0]       first_word;
  logic [9:0]       word [4];

  logic [7:0][11:0] padded;
  logic [7:0][11:0] rotate1;
  logic [7:0][11:0] rotate2;
  logic [7:0][11:0] lane;
  logic [2:0]       lane_tap [8];
  logic [7:0]       lane_used;
  logic [1:0]       bank_index [4];

  assign first_bin  = {1'b0, in_bin} - 12'(HALF_TAPS);
  assign rotation   = first_bin[2:0];
  assign first_word = first_bin[11:3];

  // Taps beyond the kernel are zero
  always_comb begin
    padded = '0;
    for (int t = 0; t < KERNEL_TAPS; t++) begin
      padded[t] = in_contribution[t];
    end
  end

  // Lane m takes tap (m - rotation) mod 8
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rotate1[m] = rotation[0] ? padded[(m + 7) % 8] : padded[m];
    end
    for (int m = 0; m < 8; m++) begin
      rotate2[m] = rotation[1] ? rotate1[(m + 6) % 8] : rotate1[m];
    end
    for (int m = 0; m < 8; m++) begin
      lane[m] = rotation[2] ? rotate2[(m + 4) % 8] : rotate2[m];
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      lane_tap[m]  = 3'(m) - rotation;
      lane_used[m] = int'(lane_tap[m]) < KERNEL_TAPS;
    end
  end

  // Lanes below the rotation belong to the next address. Words outside 0 to
  // 255 hold only bins below 0 or above 2047, and are dropped whole.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_index[k] = 2'(k);
      word[k]       = {first_word[8], first_word} + {9'b0, rotation[2:1] > bank_index[k]};
      bank_addr[k]  = word[k][7:0];
      bank_valid[k] = in_valid & (lane_used[2*k] | lane_used[2*k+1]) & (word[k][9:8] == 2'b00);
      bank_low[k]   = lane[2*k];
      bank_high[k]  = lane[2*k+1];
    end
  end

endmodule
