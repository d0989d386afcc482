`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 96;
  localparam real FOOD_HALF_NS = 4.34785;
  localparam real BAG_HALF_NS = 6.25;
  localparam real TCK_HALF_NS = 20.0;
  localparam int SETTLE_CYCLES = 16;

  logic        ref_food = 1'b0;
  logic        ref_bag = 1'b0;
  logic        clk_det = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         out_clk;
  wire         axi_clk;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         out_sol;
  wire         out_eol;
  wire         axi_awready;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;

  ranomafana_ders dut (
    .det_hi_data(32'd0),
    .det_hi_valid(1'b0),
    .det_hi_sol(1'b0),
    .det_lo_data(32'd0),
    .det_lo_valid(1'b0),
    .det_lo_sol(1'b0),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_sol(out_sol),
    .out_eol(out_eol),
    .axi_clk(axi_clk),
    .axi_awaddr(13'd0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_araddr(13'd0),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .ref_food(ref_food),
    .ref_bag(ref_bag),
    .clk_det(clk_det),
    .tck(tck),
    .rst_n(rst_n),
    .rst_det_n(rst_n),
    .clk_sel(1'b0),
    .enc_tick(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(FOOD_HALF_NS) ref_food = ~ref_food;
  always #(BAG_HALF_NS) ref_bag = ~ref_bag;
  always #(8.0) clk_det = ~clk_det;

  int          length [CHAINS];
  bit          inverted [CHAINS];
  logic        pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  logic        captured [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int          cycles;
  int          core_edges = 0;
  bit          shifting = 1'b0;

  always @(posedge out_clk) begin
    if (shifting) core_edges++;
  end

  // mismatches of chain c when its output is read as the input delayed by offset cycles
  function automatic int mismatches(input int c, input int offset);
    int count;
    count = 0;
    for (int k = offset; k < cycles; k++) begin
      if (captured[c][k] !== (pattern[c][k - offset] ^ inverted[c])) count++;
    end
    return count;
  endfunction

  initial begin
    int longest;
    int given;
    int failed;
    logic [31:0] state;
    string chain_summary;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given)) begin
        $display("CHECK scan-flush FAIL no length given for chain %0d", c);
        $finish;
      end
      length[c] = given;
      inverted[c] = $test$plusargs($sformatf("inverted%0d", c));
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("CHECK scan-flush FAIL chain %0d length %0d outside 1 to %0d", c, length[c], MAX_LENGTH);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end
    cycles = longest + EXTRA_CYCLES;

    // one pseudo-random stream per chain
    state = 32'h1ace_5eed;
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < cycles; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][k] = state[c + 3];
      end
    end

    // functional start, then into shift while rst_n is low
    #100 rst_n = 1'b1;
    #300 rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #100 rst_n = 1'b1;
    repeat (SETTLE_CYCLES) begin
      #(TCK_HALF_NS) tck = 1'b1;
      #(TCK_HALF_NS) tck = 1'b0;
    end

    // drive in the low phase, read just before the rising edge
    shifting = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      #(TCK_HALF_NS / 2);
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      #(TCK_HALF_NS / 2 - 1.0);
      for (int c = 0; c < CHAINS; c++) captured[c][k] = scan_out[c];
      #1.0 tck = 1'b1;
      #(TCK_HALF_NS) tck = 1'b0;
    end
    shifting = 1'b0;

    failed = 0;
    chain_summary = "";
    for (int c = 0; c < CHAINS; c++) begin
      int exact;
      int delivered;
      exact = mismatches(c, length[c]);
      if (exact != 0 || mismatches(c, length[c] - 1) == 0) begin
        failed++;
        delivered = -1;
        for (int offset = 0; offset < cycles - 32 && delivered < 0; offset++) begin
          if (mismatches(c, offset) == 0) delivered = offset;
        end
        $display("chain %0d: %0d mismatches after %0d cycles, pattern seen after %0d cycles (-1 for never)",
                 c, exact, length[c], delivered);
      end
      chain_summary = {chain_summary, $sformatf(" %0d", length[c])};
    end
    if (core_edges != cycles) begin
      failed++;
      $display("clk_core gave %0d rising edges at out_clk for %0d tck cycles", core_edges, cycles);
    end
    $display("CHECK scan-flush %s failing_chains %0d lengths%s cycles %0d tck_period_ns %0.1f",
             failed == 0 ? "PASS" : "FAIL", failed, chain_summary, cycles, 2 * TCK_HALF_NS);
    $finish;
  end

endmodule
