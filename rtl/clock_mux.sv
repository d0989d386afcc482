module clock_mux #(
  parameter bit TEST_SIDE = 1'b0
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  input  logic reset_n,
  output logic clk_out
);

  logic clk_a_n;
  logic clk_b_n;
  logic request_a;
  logic request_b;
  logic sync_a;
  logic sync_b;
  logic enable_a;
  logic enable_b;
  logic gated_a_n;
  logic gated_b_n;
  logic first_stage_reset_n;
  logic enable_b_reset_n;

  // reset gating
  // In the test mux the b-side enable also clears asynchronously, because tck
  // is static in the field and a b enable that powers up high would never see
  // a falling edge. select (test_mode) high masks the reset so shift is never
  // disturbed.
  if (TEST_SIDE) begin : test_reset
    logic reset_masked_n;

    sg13g2_or2_1 u_reset_mask (
      .A(reset_n),
      .B(select),
      .X(reset_masked_n)
    );

    assign first_stage_reset_n = reset_masked_n;
    assign enable_b_reset_n = reset_masked_n;
  end else begin : function_reset
    assign first_stage_reset_n = reset_n;
    assign enable_b_reset_n = 1'b1;
  end

  // side a, enabled when select is low
  sg13g2_inv_1 u_clk_inv_a (
    .A(clk_a),
    .Y(clk_a_n)
  );

  sg13g2_nor2_1 u_request_a (
    .A(select),
    .B(enable_b),
    .Y(request_a)
  );

  sg13g2_dfrbp_1 u_sync_a (
    .D(request_a),
    .CLK(clk_a_n),
    .RESET_B(first_stage_reset_n),
    .Q(sync_a),
    .Q_N()
  );

  sg13g2_dfrbp_1 u_enable_a (
    .D(sync_a),
    .CLK(clk_a_n),
    .RESET_B(1'b1),
    .Q(enable_a),
    .Q_N()
  );

  sg13g2_nand2_1 u_nand_a (
    .A(clk_a),
    .B(enable_a),
    .Y(gated_a_n)
  );

  // side b, enabled when select is high
  sg13g2_inv_1 u_clk_inv_b (
    .A(clk_b),
    .Y(clk_b_n)
  );

  sg13g2_nor2b_1 u_request_b (
    .A(enable_a),
    .B_N(select),
    .Y(request_b)
  );

  sg13g2_dfrbp_1 u_sync_b (
    .D(request_b),
    .CLK(clk_b_n),
    .RESET_B(first_stage_reset_n),
    .Q(sync_b),
    .Q_N()
  );

  sg13g2_dfrbp_1 u_enable_b (
    .D(sync_b),
    .CLK(clk_b_n),
    .RESET_B(enable_b_reset_n),
    .Q(enable_b),
    .Q_N()
  );

  sg13g2_nand2_1 u_nand_b (
    .A(clk_b),
    .B(enable_b),
    .Y(gated_b_n)
  );

  // output
  // The output NAND drives the clock trunk. At twice the drive its output
  // fall, through two NMOS in series, stays close to its rise, which keeps
  // both clock phases above half the period less the budget for the tree.
  sg13g2_nand2_2 u_nand_out (
    .A(gated_a_n),
    .B(gated_b_n),
    .Y(clk_out)
  );

endmodule
