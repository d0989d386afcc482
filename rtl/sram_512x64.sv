module sram_512x64 (
  input  logic        clk,
  input  logic        capture_clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // read capture
  // latency: address and read in cycle t, read_data valid from cycle t+2
  // The capture flops load A_DOUT on every edge with no enable in front of
  // them. A_DOUT only changes after a read access (a write or idle cycle
  // leaves it unchanged), so read_data still holds between reads.
  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
