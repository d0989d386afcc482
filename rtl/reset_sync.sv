module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // bypass in test mode so scan controls the reset
  assign reset_n_out = test_mode ? reset_n : stage_2;

endmodule
