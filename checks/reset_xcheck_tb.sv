`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real FOOD_HALF_NS = 4.34785;
  localparam real BAG_HALF_NS = 6.25;
  localparam real DET_HALF_NS = 8.0;
  localparam real CORE_RESET_NS = 50.0;
  localparam real DET_RESET_NS = 64.0;
  localparam real RUN_NS = 3000.0;
  localparam real EDGE_WINDOW_NS = 1000.0;
  localparam int MIN_OUT_EDGES = 100;
  localparam int MIN_AXI_EDGES = 50;
  localparam int MAX_REPORTS = 20;

  logic        ref_food = 1'b0;
  logic        ref_bag = 1'b0;
  logic        clk_det = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_det_n = 1'b0;
  logic        clk_sel = 1'b0;
  logic        enc_tick = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         out_clk;
  wire  [31:0] out_data;
  wire         out_valid;
  logic        out_ready = 1'b1;
  wire         out_sol;
  wire         out_eol;
  wire         axi_clk;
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
    .out_ready(out_ready),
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
    .rst_det_n(rst_det_n),
    .clk_sel(clk_sel),
    .enc_tick(enc_tick),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // free-running references
  always #(FOOD_HALF_NS) ref_food = ~ref_food;
  always #(BAG_HALF_NS) ref_bag = ~ref_bag;
  always #(DET_HALF_NS) clk_det = ~clk_det;

  // resets at their minimum length
  initial begin
    #(CORE_RESET_NS) rst_n = 1'b1;
  end

  initial begin
    #(DET_RESET_NS) rst_det_n = 1'b1;
  end

  // control outputs
  wire [19:0] control = {out_valid, out_sol, out_eol, axi_awready, axi_wready, axi_bvalid, axi_arready,
                         axi_rvalid, axi_bresp, axi_rresp, scan_out};

  function automatic string unknown_names(input logic [19:0] value);
    string names;
    string labels [20];
    labels = '{"out_valid", "out_sol", "out_eol", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
               "axi_rvalid", "axi_bresp[1]", "axi_bresp[0]", "axi_rresp[1]", "axi_rresp[0]",
               "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
               "scan_out[1]", "scan_out[0]"};
    names = "";
    for (int i = 0; i < 20; i++) begin
      if (value[19 - i] !== 1'b0 && value[19 - i] !== 1'b1) names = {names, " ", labels[i]};
    end
    return names;
  endfunction

  int samples = 0;
  int unknown_samples = 0;
  int reports = 0;

  // sampled on both reference edges from the core reset release
  always @(ref_food) begin
    if ($realtime >= CORE_RESET_NS) begin
      samples++;
      if ((^control) === 1'bx) begin
        unknown_samples++;
        if (reports < MAX_REPORTS) begin
          reports++;
          $display("unknown at %0.3f ns:%s", $realtime, unknown_names(control));
        end
      end
    end
  end

  // forwarded clocks
  int out_edges = 0;
  int axi_edges = 0;
  int out_unknown = 0;
  int axi_unknown = 0;

  logic out_previous = 1'bx;
  logic axi_previous = 1'bx;

  always @(out_clk) begin
    if ($realtime >= RUN_NS - EDGE_WINDOW_NS && out_previous === 1'b0 && out_clk === 1'b1) out_edges++;
    out_previous = out_clk;
  end

  always @(axi_clk) begin
    if ($realtime >= RUN_NS - EDGE_WINDOW_NS && axi_previous === 1'b0 && axi_clk === 1'b1) axi_edges++;
    axi_previous = axi_clk;
  end

  always @(ref_food) begin
    if ($realtime >= RUN_NS - EDGE_WINDOW_NS) begin
      if (out_clk !== 1'b0 && out_clk !== 1'b1) out_unknown++;
      if (axi_clk !== 1'b0 && axi_clk !== 1'b1) axi_unknown++;
    end
  end

  initial begin
    string verdict;
    #(RUN_NS);
    verdict = (unknown_samples == 0 && out_edges >= MIN_OUT_EDGES && axi_edges >= MIN_AXI_EDGES &&
               out_unknown == 0 && axi_unknown == 0) ? "PASS" : "FAIL";
    $display("CHECK reset-xcheck %s unknown_samples %0d of %0d out_clk_edges %0d axi_clk_edges %0d (min %0d and %0d in the last %0.0f ns) unknown_clock_samples %0d",
             verdict, unknown_samples, samples, out_edges, axi_edges, MIN_OUT_EDGES, MIN_AXI_EDGES, EDGE_WINDOW_NS,
             out_unknown + axi_unknown);
    $finish;
  end

endmodule
