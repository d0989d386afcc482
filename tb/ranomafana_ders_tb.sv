`timescale 1ns / 1ps

module ranomafana_ders_tb;

  localparam int SCRIPT_WORDS = 6 * 16384;
  localparam int PLAN_WORDS = 4 * 1024;
  localparam int TICK_WORDS = 2 * 1024;
  localparam int LINE_WORDS = 4 * 512;
  localparam int EXPECT_WORDS = 1024 * 192;
  localparam int POOL_WORDS = 16 * 512;
  localparam int MAX_ERRORS = 25;
  localparam real MIN_PHASE_NS = 4.3;
  localparam int AXI_TIMEOUT = 32;

  // ports
  logic        ref_food;
  logic        ref_bag;
  logic        clk_det;
  logic        tck;
  logic        clk_sel;
  logic        rst_n;
  logic        rst_det_n;
  logic        enc_tick;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] det_hi_data;
  logic        det_hi_valid;
  logic        det_hi_sol;
  logic [31:0] det_lo_data;
  logic        det_lo_valid;
  logic        det_lo_sol;
  logic        out_clk;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready;
  logic        out_sol;
  logic        out_eol;
  logic        axi_clk;
  logic [12:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [12:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;

  ranomafana_ders dut (
    .ref_food(ref_food),
    .ref_bag(ref_bag),
    .clk_sel(clk_sel),
    .clk_det(clk_det),
    .enc_tick(enc_tick),
    .rst_n(rst_n),
    .rst_det_n(rst_det_n),
    .tck(tck),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .det_hi_data(det_hi_data),
    .det_hi_valid(det_hi_valid),
    .det_hi_sol(det_hi_sol),
    .det_lo_data(det_lo_data),
    .det_lo_valid(det_lo_valid),
    .det_lo_sol(det_lo_sol),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sol(out_sol),
    .out_eol(out_eol),
    .axi_clk(axi_clk),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // case data
  string       test_name;
  string       case_root;
  string       case_folder;
  logic [31:0] script [SCRIPT_WORDS];
  logic [31:0] plan [2][PLAN_WORDS];
  logic [31:0] tick_plan [TICK_WORDS];
  logic [31:0] line_plan [LINE_WORDS];
  logic [31:0] expected [EXPECT_WORDS];
  logic [31:0] pool [2][POOL_WORDS];
  logic [31:0] plan_hi [PLAN_WORDS];
  logic [31:0] plan_lo [PLAN_WORDS];
  logic [31:0] pool_hi [POOL_WORDS];
  logic [31:0] pool_lo [POOL_WORDS];
  int          plan_count [2];
  int          tick_count;
  int          line_total;
  bit          configured;

  // clock setup
  longint      food_phase_ps;
  longint      bag_phase_ps;
  longint      det_phase_ps;
  longint      tck_half_ps;
  bit          tck_running = 1'b1;
  longint      watchdog_ns;

  // bench state
  int          error_count;
  longint      out_edges;
  longint      axi_edges;
  longint      det_gaps;
  longint      det_beats;
  longint      valid_samples;
  longint      tick_edge [1024];
  int          ticks_sent;
  bit          judging;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic real ns_of(longint ps);
    return real'(ps) / 1000.0;
  endfunction

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic wait_until_ps(input longint target);
    longint now;
    now = now_ps();
    if (target > now) begin
      #(ns_of(target - now));
    end
  endtask

  initial begin
    real period_ns;

    rst_n = 1'b1;
    rst_det_n = 1'b1;
    ref_food = 1'b0;
    ref_bag = 1'b0;
    clk_det = 1'b0;
    tck = 1'b0;
    clk_sel = 1'b0;
    enc_tick = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    det_hi_data = 32'd0;
    det_hi_valid = 1'b0;
    det_hi_sol = 1'b0;
    det_lo_data = 32'd0;
    det_lo_valid = 1'b0;
    det_lo_sol = 1'b0;
    out_ready = 1'b1;
    axi_awaddr = 13'd0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = 13'd0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    error_count = 0;
    out_edges = 0;
    axi_edges = 0;
    det_gaps = 0;
    det_beats = 0;
    valid_samples = 0;
    ticks_sent = 0;
    judging = 1'b0;
    configured = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: +period_ns=%0.4f given, the case files set every clock", period_ns);
    end
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    case_folder = {case_root, "/", test_name};

    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = '1;
    for (int i = 0; i < PLAN_WORDS; i++) begin
      plan_hi[i] = '1;
      plan_lo[i] = '1;
    end
    for (int i = 0; i < TICK_WORDS; i++) tick_plan[i] = '1;
    for (int i = 0; i < LINE_WORDS; i++) line_plan[i] = '1;
    $readmemh({case_folder, "/script.hex"}, script);
    $readmemh({case_folder, "/det_hi.hex"}, plan_hi);
    $readmemh({case_folder, "/det_lo.hex"}, plan_lo);
    $readmemh({case_folder, "/ticks.hex"}, tick_plan);
    $readmemh({case_folder, "/lines.hex"}, line_plan);
    $readmemh({case_folder, "/expect.hex"}, expected);
    $readmemh({case_root, "/pool_hi.hex"}, pool_hi);
    $readmemh({case_root, "/pool_lo.hex"}, pool_lo);
    for (int i = 0; i < PLAN_WORDS; i++) begin
      plan[0][i] = plan_hi[i];
      plan[1][i] = plan_lo[i];
    end
    for (int i = 0; i < POOL_WORDS; i++) begin
      pool[0][i] = pool_hi[i];
      pool[1][i] = pool_lo[i];
    end

    if (script[0] != 32'h1) begin
      $display("BENCH FAIL %s/script.hex missing or does not start with the clock setup", case_folder);
      $finish;
    end
    food_phase_ps = longint'(script[1]);
    bag_phase_ps = longint'(script[2]);
    det_phase_ps = longint'(script[3]);
    clk_sel = script[4][0];
    test_mode = script[4][1];
    tck_half_ps = longint'(script[5]);
    if (script[6] != 32'h2) begin
      $display("BENCH FAIL %s/script.hex has no watchdog", case_folder);
      $finish;
    end
    watchdog_ns = longint'(script[7]);

    for (int e = 0; e < 2; e++) begin
      plan_count[e] = 0;
      while (plan_count[e] < PLAN_WORDS / 4 && plan[e][4 * plan_count[e]] != '1) plan_count[e]++;
    end
    tick_count = 0;
    while (tick_count < TICK_WORDS / 2 && tick_plan[2 * tick_count] != '1) tick_count++;
    line_total = 0;
    while (line_total < LINE_WORDS / 4 && line_plan[4 * line_total] != '1) line_total++;
    $display("case %s: %0d hi and %0d lo detector entries, %0d ticks, %0d output lines",
             test_name, plan_count[0], plan_count[1], tick_count, line_total);
    configured = 1'b1;
  end

  // clocks
  initial begin
    wait (configured);
    #(ns_of(food_phase_ps));
    forever begin
      ref_food = 1'b1;
      #4.348;
      ref_food = 1'b0;
      #4.348;
    end
  end

  initial begin
    wait (configured);
    #(ns_of(bag_phase_ps));
    forever begin
      ref_bag = 1'b1;
      #6.25;
      ref_bag = 1'b0;
      #6.25;
    end
  end

  initial begin
    wait (configured);
    #(ns_of(det_phase_ps));
    forever begin
      clk_det = 1'b1;
      #8.0;
      clk_det = 1'b0;
      #8.0;
    end
  end

  initial begin
    wait (configured);
    if (tck_half_ps != 0) begin
      // a stopped tck rests low
      forever begin
        #(ns_of(tck_half_ps));
        if (tck_running || tck) tck = ~tck;
      end
    end
  end

  initial begin
    wait (configured);
    #(real'(watchdog_ns));
    $display("ERROR %0.3f ns watchdog expired in line %0d of %0d at column %0d", $realtime, line_index, line_total, column);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // detector streams
  int          entry_index [2];
  int          beat_index [2];
  longint      next_beat [2];
  longint      det_edges;
  logic [31:0] noise;

  function automatic int beat_gap(input int code, input int beat);
    if (code == 0) return 0;
    if ((beat * 29 + code) % 9 == 0) return 1 + (beat + code) % 4;
    return 0;
  endfunction

  task automatic detector_beat(input int e, input longint edge_index, output logic valid, output logic sol,
                               output logic [31:0] data);
    int base;
    int beats;
    int line;
    int flags;
    valid = 1'b0;
    sol = 1'b0;
    data = noise;
    if (entry_index[e] >= plan_count[e]) return;
    base = 4 * entry_index[e];
    beats = int'(plan[e][base + 1]);
    line = int'(plan[e][base + 2]);
    flags = int'(plan[e][base + 3]);
    if (edge_index > next_beat[e]) begin
      fail($sformatf("detector %0d plan entry %0d passed its beat at edge %0d", e, entry_index[e], next_beat[e]));
      entry_index[e] = plan_count[e];
      return;
    end
    if (edge_index != next_beat[e]) return;
    valid = 1'b1;
    sol = (beat_index[e] == 0) && !flags[8];
    data = pool[e][line * 512 + beat_index[e] % 512];
    next_beat[e] = edge_index + 1 + beat_gap(flags & 32'hFF, beat_index[e]);
    beat_index[e]++;
    if (beat_index[e] == beats) begin
      entry_index[e]++;
      beat_index[e] = 0;
      if (entry_index[e] < plan_count[e]) next_beat[e] = longint'(plan[e][4 * entry_index[e]]);
    end
  endtask

  initial begin
    logic valid;
    logic sol;
    logic [31:0] data;
    wait (configured);
    det_edges = 0;
    noise = 32'h1234_5678;
    for (int e = 0; e < 2; e++) begin
      entry_index[e] = 0;
      beat_index[e] = 0;
      next_beat[e] = plan_count[e] > 0 ? longint'(plan[e][0]) : 0;
    end
    forever begin
      @(posedge clk_det);
      det_edges++;
      if (det_hi_valid || det_lo_valid) det_beats++;
      if (!(det_hi_valid && det_lo_valid)) det_gaps++;
      @(negedge clk_det);
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      detector_beat(0, det_edges, valid, sol, data);
      det_hi_valid = valid;
      det_hi_sol = sol;
      det_hi_data = data;
      detector_beat(1, det_edges, valid, sol, data);
      det_lo_valid = valid;
      det_lo_sol = sol;
      det_lo_data = valid ? data : ~data;
    end
  end

  // encoder ticks
  // A tick marked for a clk_core stop checks that out_clk has no rising edge
  // in its high phase, or in the low phase before it, so that a change of the
  // clock switch can't quietly move it out of the stop.
  initial begin
    longint edges_at_fall;
    longint edges_at_rise;
    wait (configured);
    edges_at_fall = 0;
    for (int i = 0; i < tick_count; i++) begin
      if (tick_plan[2 * i + 1][31]) begin
        @(posedge enc_tick);
        tick_edge[i] = out_edges;
        ticks_sent = i + 1;
        @(negedge enc_tick);
      end else begin
        wait_until_ps(longint'(tick_plan[2 * i]));
        if (tick_plan[2 * i + 1][29] && out_edges != edges_at_fall)
          fail($sformatf("tick %0d: out_clk rose in the low phase before it, which was to lie in a clock stop", i));
        enc_tick = 1'b1;
        edges_at_rise = out_edges;
        tick_edge[i] = out_edges;
        ticks_sent = i + 1;
        #(ns_of(longint'(tick_plan[2 * i + 1][28:0])));
        enc_tick = 1'b0;
        if (tick_plan[2 * i + 1][30] && out_edges != edges_at_rise)
          fail($sformatf("tick %0d: out_clk rose in its high phase, which was to lie in a clock stop", i));
        edges_at_fall = out_edges;
      end
    end
  end

  // out_clk phases
  real last_out_change;
  real shortest_high;
  real shortest_low;
  bit  phase_watch;

  initial begin
    phase_watch = 1'b0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    #150;
    phase_watch = 1'b1;
    last_out_change = $realtime;
  end

  always @(out_clk) begin
    if (phase_watch) begin
      real length;
      length = $realtime - last_out_change;
      if (out_clk) begin
        if (length < shortest_low) shortest_low = length;
        if (length < MIN_PHASE_NS) fail($sformatf("out_clk low phase of %0.3f ns", length));
      end else begin
        if (length < shortest_high) shortest_high = length;
        if (length < MIN_PHASE_NS) fail($sformatf("out_clk high phase of %0.3f ns", length));
      end
      last_out_change = $realtime;
    end
  end

  // clk_reg rises with every other rising edge of clk_core
  realtime last_out_rise;
  longint  out_rises;
  longint  out_rises_at_axi;
  bit      axi_reference;

  initial begin
    out_rises = 0;
    axi_reference = 1'b0;
  end

  always @(posedge out_clk) begin
    last_out_rise = $realtime;
    out_rises++;
  end

  always @(negedge rst_n) axi_reference = 1'b0;

  always @(posedge axi_clk) begin
    realtime rise_time;
    rise_time = $realtime;
    axi_edges++;
    #0.01;
    if (judging && rst_n) begin
      if (last_out_rise != rise_time) fail("axi_clk rose without out_clk");
      if (axi_reference && out_rises - out_rises_at_axi != 2)
        fail($sformatf("%0d out_clk rising edges between two axi_clk rising edges", out_rises - out_rises_at_axi));
      out_rises_at_axi = out_rises;
      axi_reference = 1'b1;
    end
  end

  // ports held in reset
  always @(negedge rst_n) begin
    #0.5;
    while (!rst_n && judging) begin
      if (out_valid) fail("out_valid high during rst_n");
      if (axi_awready || axi_wready || axi_arready) fail("AXI ready high during rst_n");
      #2.0;
    end
  end

  always @(posedge rst_n) begin
    longint edges;
    wait (configured);
    edges = out_edges;
    #500;
    if (rst_n && out_edges - edges < 8) fail("clk_core did not start after rst_n");
  end

  // output stream
  int     line_index;
  int     column;
  longint first_edge;
  bit     ready_dropped;
  bit     presented;
  longint line_cycles_max;
  int     ready_lines;
  bit     pending;
  logic [31:0] pending_data;
  logic   pending_sol;
  logic   pending_eol;
  bit     held;
  logic [33:0] held_pair;
  int     ready_mode;
  int     ready_share;
  logic [31:0] ready_lfsr;
  longint load_start_ps;
  longint load_end_ps;
  longint load_edge;
  longint load_gaps;
  bit     load_seen;
  int     mismatches;

  task automatic finish_line();
    longint cycles;
    int flags;
    flags = int'(line_plan[4 * line_index]);
    cycles = out_edges - first_edge + 1;
    if (!ready_dropped) begin
      if (cycles != 1024) fail($sformatf("line %0d took %0d cycles with out_ready high", line_index, cycles));
      if (cycles > line_cycles_max) line_cycles_max = cycles;
      ready_lines++;
    end
    line_index++;
    column = 0;
    presented = 1'b0;
  endtask

  task automatic take_pair(input logic [31:0] data, input logic sol, input logic eol);
    int flags;
    int offset;
    if (line_index >= line_total) begin
      fail($sformatf("extra pair %08x after the last expected line", data));
      return;
    end
    flags = int'(line_plan[4 * line_index]);
    offset = int'(line_plan[4 * line_index + 2]);
    if (sol != (column == 0)) fail($sformatf("line %0d column %0d out_sol %0b", line_index, column, sol));
    if (eol != (column == 1023)) fail($sformatf("line %0d column %0d out_eol %0b", line_index, column, eol));
    if (column == 0) begin
      first_edge = out_edges;
      ready_dropped = 1'b0;
    end
    if (flags[0] && data !== expected[offset + column]) begin
      mismatches++;
      if (mismatches <= 8) begin
        fail($sformatf("line %0d (tick %0d) column %0d: expected hi %04x lo %04x, got hi %04x lo %04x",
                       line_index, line_plan[4 * line_index + 1], column,
                       expected[offset + column][15:0], expected[offset + column][31:16], data[15:0], data[31:16]));
      end else begin
        error_count++;
      end
    end
    if (flags[3]) begin
      if (column == 64) begin
        load_start_ps = now_ps();
        load_edge = out_edges;
        load_gaps = det_gaps;
      end
      if (column == 960) begin
        load_end_ps = now_ps();
        load_seen = 1'b1;
        if (out_edges - load_edge != 896) fail("load window is not one pair per cycle");
        if (det_gaps != load_gaps) fail("load window has detector cycles without both beats");
      end
    end
    column++;
    if (column == 1024) finish_line();
  endtask

  always @(negedge rst_n) begin
    pending = 1'b0;
    held = 1'b0;
    if (judging && line_index < line_total) begin
      if (line_plan[4 * line_index][2] && (column != 0 || presented)) begin
        line_index++;
        column = 0;
        presented = 1'b0;
      end else if (line_plan[4 * line_index][2] && int'(line_plan[4 * line_index + 1]) < ticks_sent) begin
        fail($sformatf("line %0d was to be cut by rst_n but had not started", line_index));
        line_index++;
      end else if (column != 0) begin
        fail($sformatf("line %0d cut by rst_n at column %0d", line_index, column));
        line_index++;
        column = 0;
        presented = 1'b0;
      end
    end
  end

  initial begin
    line_index = 0;
    column = 0;
    presented = 1'b0;
    line_cycles_max = 0;
    ready_lines = 0;
    pending = 1'b0;
    held = 1'b0;
    ready_mode = 0;
    ready_share = 256;
    ready_lfsr = 32'hACE1_2468;
    load_seen = 1'b0;
    mismatches = 0;
    wait (configured);
    forever begin
      @(posedge out_clk);
      out_edges++;
      if (pending) take_pair(pending_data, pending_sol, pending_eol);
      pending = 1'b0;
      #1.0;
      case (ready_mode)
        0: out_ready = 1'b1;
        1: out_ready = 1'b0;
        default: begin
          ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
          out_ready = int'(ready_lfsr[7:0]) < ready_share;
        end
      endcase
      #1.0;
      if (rst_n && out_valid && judging) begin
        valid_samples++;
        if (held && {out_sol, out_eol, out_data} != held_pair) fail("out_data changed while out_ready was low");
        if (!presented && line_index < line_total && column == 0 && out_sol) begin
          presented = 1'b1;
          if (line_plan[4 * line_index][1]) begin
            int tick;
            tick = int'(line_plan[4 * line_index + 1]);
            if (tick >= ticks_sent) fail($sformatf("line %0d presented before its tick", line_index));
            else if (out_edges + 1 - tick_edge[tick] > 100)
              fail($sformatf("line %0d first pair %0d cycles after its tick", line_index, out_edges + 1 - tick_edge[tick]));
          end
        end
        if (out_ready) begin
          pending = 1'b1;
          pending_data = out_data;
          pending_sol = out_sol;
          pending_eol = out_eol;
          held = 1'b0;
        end else begin
          held = 1'b1;
          held_pair = {out_sol, out_eol, out_data};
        end
      end else begin
        held = 1'b0;
      end
      if (column != 0 && !out_ready) ready_dropped = 1'b1;
    end
  end

  // AXI master
  longint axi_free_ps = -1;

  // expected readies follow the bench's own view of the open transaction
  task automatic axi_transfer(input bit do_write, input bit do_read, input logic [12:0] address,
                              input logic [31:0] data, input logic [31:0] wanted, input logic [31:0] mask,
                              input logic [31:0] flags, input bit first);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    bit b_seen_once;
    bit released;
    bit open_transaction;
    int cycle;
    int b_wait;
    int r_wait;
    int delay;
    int aw_ahead;
    int w_ahead;
    int ar_after;
    int edges;
    logic [1:0] response;
    logic [1:0] b_seen;
    logic [33:0] r_seen;
    logic [2:0] ready_before;
    logic [2:0] ready_wanted;
    string what;

    response = flags[5:4];
    delay = int'(flags[15:8]);
    aw_ahead = int'(flags[23:16]);
    w_ahead = int'(flags[31:24]);
    ar_after = do_write ? int'(flags[7:6]) : 0;
    what = $sformatf("%s%s %04x", do_write ? "write" : "", do_read ? "read" : "", address);
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    b_seen_once = 1'b0;
    released = !first;
    b_wait = 0;
    r_wait = 0;
    edges = 0;
    if (first || now_ps() != axi_free_ps) begin
      if (!first) @(posedge axi_clk);
      #1.0;
    end
    cycle = 0;
    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      ready_before = {axi_awready, axi_wready, axi_arready};
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = flags[3:0];
      axi_araddr = address;
      axi_awvalid = !aw_done && cycle >= w_ahead;
      axi_wvalid = !w_done && cycle >= aw_ahead;
      axi_arvalid = !ar_done && cycle >= ar_after;
      axi_bready = do_write && !b_done && (delay == 0 || (aw_done && w_done && b_wait >= delay));
      axi_rready = do_read && !r_done && (delay == 0 || (ar_done && r_wait >= delay));
      #1.0;
      if ({axi_awready, axi_wready, axi_arready} != ready_before)
        fail($sformatf("%s: readies %03b became %03b with the valids", what, ready_before,
                       {axi_awready, axi_wready, axi_arready}));
      open_transaction = (aw_done && w_done && !b_done) || (ar_done && !r_done);
      ready_wanted[2] = !open_transaction && !(aw_done && !w_done);
      ready_wanted[1] = !open_transaction && !(w_done && !aw_done);
      ready_wanted[0] = !open_transaction && aw_done == w_done;
      if (released && {axi_awready, axi_wready, axi_arready} != ready_wanted)
        fail($sformatf("%s: awready wready arready %03b, expected %03b", what,
                       {axi_awready, axi_wready, axi_arready}, ready_wanted));
      if (!released && !(axi_awready == axi_wready && axi_wready == axi_arready))
        fail($sformatf("%s: readies %03b after rst_n differ", what, {axi_awready, axi_wready, axi_arready}));
      aw_fire = axi_awvalid && axi_awready;
      w_fire = axi_wvalid && axi_wready;
      ar_fire = axi_arvalid && axi_arready;
      b_fire = axi_bvalid && axi_bready;
      r_fire = axi_rvalid && axi_rready;
      if (do_write && do_read && cycle == ar_after && !ar_fire && !(aw_done || w_done))
        fail({what, ": the read presented with the write was not taken with it"});
      if (axi_bvalid && !(aw_done && w_done)) fail({what, ": bvalid before the write was taken"});
      if (axi_rvalid && !ar_done) fail({what, ": rvalid before the read was taken"});
      if (axi_bvalid && !b_done && aw_done && w_done) begin
        if (b_wait > 0 && axi_bresp != b_seen) fail({what, ": bresp changed while bready was low"});
        b_seen = axi_bresp;
        b_seen_once = 1'b1;
        if (!axi_bready) b_wait++;
      end else if (b_wait > 0 && !b_done) begin
        fail({what, ": bvalid dropped before bready"});
      end
      if (do_write && axi_rvalid && !b_seen_once) fail({what, ": the read was served before the write"});
      if (axi_rvalid && !r_done && ar_done) begin
        if (r_wait > 0 && {axi_rresp, axi_rdata} != r_seen) fail({what, ": read data changed while rready was low"});
        r_seen = {axi_rresp, axi_rdata};
        if (!axi_rready) r_wait++;
      end else if (r_wait > 0 && !r_done) begin
        fail({what, ": rvalid dropped before rready"});
      end
      if (b_fire && axi_bresp != response) fail($sformatf("%s: bresp %0d, expected %0d", what, axi_bresp, response));
      if (r_fire) begin
        if (axi_rresp != response) fail($sformatf("%s: rresp %0d, expected %0d", what, axi_rresp, response));
        if ((axi_rdata & mask) != (wanted & mask))
          fail($sformatf("%s: read %08x, expected %08x under mask %08x", what, axi_rdata, wanted, mask));
      end
      @(posedge axi_clk);
      edges++;
      if (first && (aw_fire || w_fire || ar_fire) && edges != 3)
        fail($sformatf("%s: first request after rst_n taken at axi_clk edge %0d, expected 3", what, edges));
      if (aw_fire || w_fire || ar_fire) released = 1'b1;
      if (aw_fire) aw_done = 1'b1;
      if (w_fire) w_done = 1'b1;
      if (ar_fire) ar_done = 1'b1;
      if (b_fire) b_done = 1'b1;
      if (r_fire) r_done = 1'b1;
      #1.0;
      cycle++;
      if (cycle > AXI_TIMEOUT + delay + aw_ahead + w_ahead + ar_after) begin
        fail({what, ": no AXI handshake"});
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_free_ps = now_ps();
  endtask

  // a write taken at clk_core edge 8 + 2 lead from an axi_clk edge, then a read back
  // The tick rises 2 ns after clk_core edge 8 + offset, well clear of the edge
  // that samples it, so its synchronizer delay is exact.
  task automatic tick_write(input logic [12:0] address, input logic [31:0] data, input logic [31:0] wanted,
                            input logic [31:0] mask, input logic [31:0] flags);
    int offset;
    int lead;
    longint high_ps;
    offset = int'(signed'(flags[15:8]));
    lead = int'(flags[23:16]);
    if (ticks_sent >= tick_count || !tick_plan[2 * ticks_sent + 1][31] || offset < -7) begin
      fail($sformatf("write %04x: no scripted tick is due for offset %0d", address, offset));
      return;
    end
    high_ps = longint'(tick_plan[2 * ticks_sent + 1][28:0]);
    @(posedge axi_clk);
    #1.0;
    fork
      begin
        repeat (8 + offset) @(posedge out_clk);
        #2.0;
        enc_tick = 1'b1;
        #(ns_of(high_ps));
        enc_tick = 1'b0;
      end
      begin
        repeat (7 + 2 * lead) @(posedge out_clk);
        #2.0;
        if (!(axi_awvalid && axi_awready && axi_wvalid && axi_wready))
          fail($sformatf("write %04x is not taken at the planned clk_core edge", address));
      end
    join_none
    repeat (2 + lead) @(posedge axi_clk);
    #0.5;
    axi_transfer(1'b1, 1'b0, address, data, 32'd0, 32'd0, {26'd0, flags[5:0]}, 1'b0);
    axi_transfer(1'b0, 1'b1, address, 32'd0, wanted, mask, {26'd0, flags[5:4], 4'd0}, 1'b0);
  endtask

  // script
  task automatic release_later(input logic [31:0] mask, input logic [31:0] length);
    #(ns_of(longint'(length)));
    if (mask[0]) rst_n = 1'b1;
    if (mask[1]) rst_det_n = 1'b1;
  endtask

  longint idle_begin_ps;
  longint idle_beats;
  longint idle_valid;
  longint idle_out_edges;
  longint idle_axi_edges;

  initial begin
    int pc;
    logic [31:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] f;
    wait (configured);
    pc = 2;
    forever begin
      op = script[6 * pc];
      a = script[6 * pc + 1];
      b = script[6 * pc + 2];
      c = script[6 * pc + 3];
      d = script[6 * pc + 4];
      f = script[6 * pc + 5];
      pc++;
      case (op)
        32'h00: break;
        32'h10: begin
          if (now_ps() > longint'(a) + longint'(b))
            fail($sformatf("script late by %0.3f ns for a step at %0.3f ns", ns_of(now_ps() - longint'(a)), ns_of(a)));
          wait_until_ps(longint'(a));
        end
        32'h11: begin
          if (a[0]) rst_n = 1'b0;
          if (a[1]) rst_det_n = 1'b0;
          if (a[8]) begin
            // released by its own process so that host steps can run meanwhile
            fork
              automatic logic [31:0] mask = a;
              automatic logic [31:0] length = b;
              release_later(mask, length);
            join_none
          end else begin
            #(ns_of(longint'(b)));
            if (a[0]) rst_n = 1'b1;
            if (a[1]) rst_det_n = 1'b1;
          end
        end
        32'h12: clk_sel = a[0];
        32'h13: begin
          ready_mode = int'(a);
          ready_share = int'(b);
          if (a == 2) ready_lfsr = c | 32'h1;
        end
        32'h20: axi_transfer(1'b1, 1'b0, a[12:0], b, c, d, f, 1'b0);
        32'h21: axi_transfer(1'b0, 1'b1, a[12:0], b, c, d, f, 1'b0);
        32'h22: axi_transfer(1'b1, 1'b1, a[12:0], b, c, d, f, 1'b0);
        32'h23: axi_transfer(1'b1, 1'b0, a[12:0], b, c, d, f, 1'b1);
        32'h24: axi_transfer(1'b0, 1'b1, a[12:0], b, c, d, f, 1'b1);
        32'h25: tick_write(a[12:0], b, c, d, f);
        32'h32: judging = 1'b1;
        32'h14: test_mode = a[0];
        32'h15: tck_running = a[0];
        32'h33: begin
          longint edges;
          edges = out_edges;
          #(ns_of(longint'(b)));
          if (out_edges - edges < longint'(b) / longint'(a) - 1 || out_edges - edges > longint'(b) / longint'(a) + 1)
            fail($sformatf("%0d out_clk edges in %0d ns, expected a period of %0d ns", out_edges - edges, b / 1000, a / 1000));
        end
        32'h30: begin
          idle_begin_ps = now_ps();
          idle_beats = det_beats;
          idle_valid = valid_samples;
          idle_out_edges = out_edges;
          idle_axi_edges = axi_edges;
        end
        32'h31: begin
          if (det_beats != idle_beats) fail("detector beats inside the idle window");
          if (valid_samples != idle_valid) fail("out_valid inside the idle window");
          if (out_edges - idle_out_edges < (now_ps() - idle_begin_ps) / 13000) fail("out_clk stopped in the idle window");
          if (axi_edges - idle_axi_edges < (now_ps() - idle_begin_ps) / 26000) fail("axi_clk stopped in the idle window");
          $display("FIGURE idle_start_ns %0d", idle_begin_ps / 1000);
          $display("FIGURE idle_end_ns %0d", now_ps() / 1000);
        end
        default: begin
          fail($sformatf("unknown script step %08x at %0d", op, pc - 1));
          break;
        end
      endcase
    end

    while (line_index < line_total || ticks_sent < tick_count || entry_index[0] < plan_count[0] ||
           entry_index[1] < plan_count[1]) begin
      #100.0;
    end
    #(ns_of(longint'(a)));
    if (pending) fail("a pair is still moving at the end");
    if (line_index != line_total) fail($sformatf("%0d of %0d lines received", line_index, line_total));
    if (ticks_sent != tick_count) fail("not every tick was sent");
    for (int e = 0; e < 2; e++)
      if (entry_index[e] != plan_count[e]) fail($sformatf("detector %0d plan not finished", e));
    if (load_seen) begin
      $display("FIGURE load_start_ns %0d", load_start_ps / 1000);
      $display("FIGURE load_end_ns %0d", load_end_ps / 1000);
    end
    if (test_name == "workload") begin
      if (ready_lines == 0) fail("no line ran with out_ready high");
      $display("FIGURE line_cycles %0d", line_cycles_max);
    end
    $display("lines %0d, pixel mismatches %0d, shortest out_clk phases high %0.3f ns low %0.3f ns",
             line_index, mismatches, shortest_high, shortest_low);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
