`timescale 1ns / 1ps

module mux_phases_tb;

  localparam real FOOD_HALF_NS = 4.34785;
  localparam real BAG_HALF_NS = 6.25;
  localparam real MEASURE_FROM_NS = 400.0;
  localparam int SWITCHES = 8;
  localparam int RESETS = 4;
  localparam real SETTLE_NS = 150.0;

  logic        ref_food = 1'b0;
  logic        ref_bag = 1'b0;
  logic        clk_det = 1'b0;
  logic        rst_n = 1'b0;
  logic        clk_sel = 1'b0;
  logic [31:0] idle_word = 32'd0;
  logic        idle_bit = 1'b0;
  logic        ready_bit = 1'b1;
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
    .det_hi_data(idle_word),
    .det_hi_valid(idle_bit),
    .det_hi_sol(idle_bit),
    .det_lo_data(idle_word),
    .det_lo_valid(idle_bit),
    .det_lo_sol(idle_bit),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(ready_bit),
    .out_sol(out_sol),
    .out_eol(out_eol),
    .axi_clk(axi_clk),
    .axi_awaddr(idle_word[12:0]),
    .axi_awvalid(idle_bit),
    .axi_awready(axi_awready),
    .axi_wdata(idle_word),
    .axi_wstrb(idle_word[3:0]),
    .axi_wvalid(idle_bit),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(ready_bit),
    .axi_araddr(idle_word[12:0]),
    .axi_arvalid(idle_bit),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(ready_bit),
    .ref_food(ref_food),
    .ref_bag(ref_bag),
    .clk_det(clk_det),
    .tck(idle_bit),
    .rst_n(rst_n),
    .rst_det_n(rst_n),
    .clk_sel(clk_sel),
    .enc_tick(idle_bit),
    .test_mode(idle_bit),
    .scan_en(idle_bit),
    .scan_in(idle_word[7:0]),
    .scan_out(scan_out)
  );

  // PROBES and one measure call per probed clock pin
  `include "mux_probes.svh"

  initial begin
    string sdf;
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("CHECK mux-phases FAIL no +sdf given");
      $finish;
    end
    $sdf_annotate(sdf, dut);
  end

  // the two references start at unrelated phases
  initial begin
    #3.1;
    forever #(FOOD_HALF_NS) ref_food = ~ref_food;
  end

  initial begin
    #7.7;
    forever #(BAG_HALF_NS) ref_bag = ~ref_bag;
  end

  always #8.0 clk_det = ~clk_det;

  // phase widths
  real limit_ns = 4.3;
  real last_edge [PROBES];
  logic last_value [PROBES];
  real shortest_high [PROBES];
  real shortest_low [PROBES];
  int phases [PROBES];
  int short_phases [PROBES];
  int unknown [PROBES];
  int short_listed = 0;
  int unknown_listed = 0;

  // phases by cause
  // A phase belongs to a switch or a reset when it ends within SETTLE_NS of that event (a reset from its
  // assertion on), and to the steady clock of the selected side otherwise. The switch completes in about
  // 50 ns, and every event is at least 150 ns from the next.
  localparam int CAUSES = 5;
  localparam int FOOD_TO_BAGGAGE = 0;
  localparam int BAGGAGE_TO_FOOD = 1;
  localparam int RESET = 2;
  localparam int STEADY_FOOD = 3;
  localparam int STEADY_BAGGAGE = 4;
  real cause_high [PROBES * CAUSES];
  real cause_low [PROBES * CAUSES];
  int cause_events [CAUSES];
  real event_ns = -1.0e9;
  int event_cause = STEADY_FOOD;

  always @(clk_sel) begin
    event_cause = clk_sel ? FOOD_TO_BAGGAGE : BAGGAGE_TO_FOOD;
    event_ns = $realtime;
    if ($realtime >= MEASURE_FROM_NS) cause_events[event_cause]++;
  end

  always @(rst_n) begin
    event_cause = RESET;
    event_ns = $realtime;
    if (!rst_n && $realtime >= MEASURE_FROM_NS) cause_events[RESET]++;
  end

  function automatic int phase_cause();
    if (!rst_n) return RESET;
    if ($realtime - event_ns <= SETTLE_NS) return event_cause;
    return clk_sel ? STEADY_BAGGAGE : STEADY_FOOD;
  endfunction

  task automatic measure(input int probe, input logic value);
    real width;
    int slot;
    if ($realtime < MEASURE_FROM_NS) begin
      last_edge[probe] = $realtime;
      last_value[probe] = value;
      return;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[probe]++;
      unknown_listed++;
      if (unknown_listed <= 20) $display("probe %0d unknown at %0.3f ns", probe, $realtime);
    end else if (last_value[probe] !== value) begin
      width = $realtime - last_edge[probe];
      if (last_value[probe] === 1'b1 && width < shortest_high[probe]) shortest_high[probe] = width;
      if (last_value[probe] === 1'b0 && width < shortest_low[probe]) shortest_low[probe] = width;
      slot = probe * CAUSES + phase_cause();
      if (last_value[probe] === 1'b1 && width < cause_high[slot]) cause_high[slot] = width;
      if (last_value[probe] === 1'b0 && width < cause_low[slot]) cause_low[slot] = width;
      phases[probe]++;
      if (width < limit_ns && probe < JUDGED) begin
        short_phases[probe]++;
        short_listed++;
        if (short_listed <= 20)
          $display("probe %0d: %s phase of %0.4f ns ending at %0.3f ns", probe, last_value[probe] ? "high" : "low",
                   width, $realtime);
      end
    end
    last_edge[probe] = $realtime;
    last_value[probe] = value;
  endtask

  // random switch and reset phases
  task automatic random_wait(input int shortest_ns, input int longest_ns);
    #($urandom_range(longest_ns * 1000, shortest_ns * 1000) / 1000.0);
  endtask

  initial begin
    int seed;
    string corner;
    bit failed;
    int failing;
    int fewest_phases;
    int short_total;
    int unknown_total;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("corner=%s", corner)) corner = "unnamed";
    void'($value$plusargs("limit_ns=%f", limit_ns));
    for (int p = 0; p < PROBES; p++) begin
      shortest_high[p] = 1.0e9;
      shortest_low[p] = 1.0e9;
      phases[p] = 0;
      short_phases[p] = 0;
      unknown[p] = 0;
    end
    for (int i = 0; i < PROBES * CAUSES; i++) begin
      cause_high[i] = 1.0e9;
      cause_low[i] = 1.0e9;
    end
    for (int c = 0; c < CAUSES; c++) cause_events[c] = 0;

    #200 rst_n = 1'b1;
    #(MEASURE_FROM_NS);

    for (int i = 0; i < SWITCHES; i++) begin
      random_wait(150, 400);
      clk_sel = ~clk_sel;
    end

    for (int i = 0; i < RESETS; i++) begin
      random_wait(150, 300);
      clk_sel = $urandom_range(1, 0);
      random_wait(150, 300);
      rst_n = 1'b0;
      random_wait(50, 150);
      rst_n = 1'b1;
    end
    random_wait(300, 300);

    failing = 0;
    fewest_phases = phases[0];
    short_total = 0;
    unknown_total = 0;
    for (int p = 0; p < PROBES; p++) begin
      if (short_phases[p] != 0 || unknown[p] != 0 || phases[p] < 50) failing++;
      if (phases[p] < fewest_phases) fewest_phases = phases[p];
      short_total += short_phases[p];
      unknown_total += unknown[p];
      $display("PROBE %s %0d %0.4f %0.4f %0d %0d %0d", corner, p, shortest_high[p], shortest_low[p], phases[p],
               short_phases[p], unknown[p]);
      $write("CAUSES %s %0d", corner, p);
      for (int c = 0; c < CAUSES; c++) $write(" %0.4f %0.4f", cause_high[p * CAUSES + c], cause_low[p * CAUSES + c]);
      $write("\n");
    end
    $display("EVENTS %s food_to_baggage %0d baggage_to_food %0d resets %0d settle_ns %0.0f", corner,
             cause_events[FOOD_TO_BAGGAGE], cause_events[BAGGAGE_TO_FOOD], cause_events[RESET], SETTLE_NS);
    failed = PROBES < 2 || failing != 0;
    $display("PHASES %s %s probes %0d failing %0d fewest_phases %0d short %0d unknown %0d", corner,
             failed ? "FAIL" : "PASS", PROBES, failing, fewest_phases, short_total, unknown_total);
    $finish;
  end

endmodule
