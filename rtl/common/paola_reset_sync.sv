// Reset synchronizer: asynchronous assertion, release after three clocks.
// The third flop retimes the released reset for the long reset tree. The
// test_mode bypass comes after it, so no scan flop ever drives a reset.
module paola_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic retimed;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1  <= 1'b0;
      stage2  <= 1'b0;
      retimed <= 1'b0;
    end else begin
      stage1  <= 1'b1;
      stage2  <= stage1;
      retimed <= stage2;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : retimed;

endmodule
