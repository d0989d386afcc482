module ranomafana_ders #(
  parameter int TAPS = 2
) (
  input  logic [31:0] det_hi_data,
  input  logic        det_hi_valid,
  input  logic        det_hi_sol,
  input  logic [31:0] det_lo_data,
  input  logic        det_lo_valid,
  input  logic        det_lo_sol,

  output logic        out_clk,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sol,
  output logic        out_eol,

  output logic        axi_clk,
  input  logic [12:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [12:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        ref_food,
  input  logic        ref_bag,
  input  logic        clk_det,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        rst_det_n,
  input  logic        clk_sel,
  input  logic        enc_tick,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // three line reader stages and seven interpolator stages
  localparam int DATAPATH_LATENCY = 10;

  logic          clk_func;
  logic          clk_core;
  logic          clk_reg;
  logic          clk_det_int;
  logic          clk_write_hi;
  logic          clk_write_lo;
  logic          clk_read_hi;
  logic          clk_read_lo;
  logic          clk_map;

  logic          reset_core_n;
  logic          reset_reg_n;
  logic          reset_det_n;
  logic          det_reset_request_n;
  logic          divider_enable;
  logic          tick_toggle;
  logic          tick_level;
  logic          flush_request;

  logic          write_gate_hi;
  logic          write_gate_lo;
  logic          read_gate_enable;
  logic          map_gate_enable;
  logic          write_gate_open_hi;
  logic          write_gate_open_lo;
  logic          read_gate_open;
  logic          map_gate_open;

  logic          enable;
  logic [15:0]   tick_rate;
  logic [15:0]   delay_hi;
  logic [15:0]   delay_lo;
  logic [25:0]   start_hi;
  logic [25:0]   start_lo;
  logic [12:0]   step_hi;
  logic [12:0]   step_lo;
  logic          coef_write_hi;
  logic          coef_write_lo;
  logic [3:0]    coef_phase;
  logic [2:0]    coef_tap;
  logic [11:0]   coef_data;
  logic [11:0]   coef_read_hi;
  logic [11:0]   coef_read_lo;
  logic          map_request;
  logic          map_write;
  logic [9:0]    map_column;
  logic [31:0]   map_write_data;
  logic [3:0]    map_strobe;
  logic          map_done;
  logic [31:0]   map_read_data;

  logic          range_hi;
  logic          range_lo;
  logic          map_range_hi;
  logic          map_range_lo;
  logic          missed_line;
  logic          tracker_overrun_hi;
  logic          tracker_overrun_lo;
  logic          reader_overrun_hi;
  logic          reader_overrun_lo;
  logic          overrun_hi;
  logic          overrun_lo;
  logic          lost_hi;
  logic          lost_lo;
  logic          line_active;
  logic          line_queued;
  logic          line_done;

  logic          fifo_flushing_hi;
  logic          fifo_flushing_lo;
  logic          fifo_not_empty_hi;
  logic          fifo_not_empty_lo;
  logic          fifo_pop_hi;
  logic          fifo_pop_lo;
  logic [63:0]   fifo_word_hi;
  logic [63:0]   fifo_word_lo;
  logic          fifo_word_sol_hi;
  logic          fifo_word_sol_lo;

  logic [3:0]    write_request_hi;
  logic [3:0]    write_request_lo;
  logic [8:0]    write_address_hi;
  logic [8:0]    write_address_lo;
  logic [63:0]   write_data_hi;
  logic [63:0]   write_data_lo;
  logic          write_grant_hi;
  logic          write_grant_lo;
  logic          first_word_hi;
  logic          first_word_lo;
  logic          line_complete_hi;
  logic          line_complete_lo;

  logic [3:0]    bank_enable_hi;
  logic [3:0]    bank_enable_lo;
  logic [3:0]    bank_write_hi;
  logic [3:0]    bank_write_lo;
  logic [3:0]    bank_read_hi;
  logic [3:0]    bank_read_lo;
  logic [35:0]   bank_address_hi;
  logic [35:0]   bank_address_lo;
  logic [255:0]  bank_read_data_hi;
  logic [255:0]  bank_read_data_lo;

  logic          line_request;
  logic [2:0]    sel_slot_hi;
  logic [7:0]    sel_weight_hi;
  logic [2:0]    sel_slot_lo;
  logic [7:0]    sel_weight_lo;
  logic          line_accept;
  logic          line_start;
  logic          line_running;

  logic          map_sram_enable;
  logic          map_sram_write;
  logic          map_sram_read;
  logic [8:0]    map_sram_address;
  logic [63:0]   map_sram_write_data;
  logic [63:0]   map_sram_bit_mask;
  logic [63:0]   map_sram_read_data;

  logic          credit;
  logic          last_pair;
  logic          column_issue;
  logic          column_valid;
  logic          column_probe;
  logic          column_first;
  logic          column_last;
  logic [26:8]   position_hi;
  logic [26:8]   position_lo;

  logic [TAPS*16-1:0] pixels_a_hi;
  logic [TAPS*16-1:0] pixels_b_hi;
  logic [TAPS*16-1:0] pixels_a_lo;
  logic [TAPS*16-1:0] pixels_b_lo;
  logic [3:0]         phase_hi;
  logic [3:0]         phase_lo;
  logic [3:0]         coefficient_phase_hi;
  logic [3:0]         coefficient_phase_lo;
  logic [TAPS*12-1:0] coefficients_hi;
  logic [TAPS*12-1:0] coefficients_lo;
  logic [15:0]        value_hi;
  logic [15:0]        value_lo;

  // clock switches
  clock_mux #(
    .TEST_SIDE(1'b0)
  ) u_mux_ref (
    .clk_a(ref_food),
    .clk_b(ref_bag),
    .select(clk_sel),
    .reset_n(rst_n),
    .clk_out(clk_func)
  );

  clock_mux #(
    .TEST_SIDE(1'b1)
  ) u_mux_test (
    .clk_a(clk_func),
    .clk_b(tck),
    .select(test_mode),
    .reset_n(rst_n),
    .clk_out(clk_core)
  );

  sg13g2_mux2_1 u_det_clk_mux (
    .A0(clk_det),
    .A1(tck),
    .S(test_mode),
    .X(clk_det_int)
  );

  // root clock gates
  // The datapath gates are held open while the core reset is asserted, so every
  // gated register also sees clock edges in reset. A simulation that starts with
  // the reset already low gives the asynchronous reset no edge, and without the
  // clock it would never reach the reset state the hardware takes.
  assign write_gate_open_hi = write_gate_hi | ~reset_core_n;
  assign write_gate_open_lo = write_gate_lo | ~reset_core_n;
  assign read_gate_open = read_gate_enable | ~reset_core_n;
  assign map_gate_open = map_gate_enable | ~reset_core_n;

  clock_gate u_gate_write_hi (
    .clk(clk_core),
    .enable(write_gate_open_hi),
    .test_enable(scan_en),
    .gated_clk(clk_write_hi)
  );

  clock_gate u_gate_write_lo (
    .clk(clk_core),
    .enable(write_gate_open_lo),
    .test_enable(scan_en),
    .gated_clk(clk_write_lo)
  );

  clock_gate u_gate_read_hi (
    .clk(clk_core),
    .enable(read_gate_open),
    .test_enable(scan_en),
    .gated_clk(clk_read_hi)
  );

  clock_gate u_gate_read_lo (
    .clk(clk_core),
    .enable(read_gate_open),
    .test_enable(scan_en),
    .gated_clk(clk_read_lo)
  );

  clock_gate u_gate_map (
    .clk(clk_core),
    .enable(map_gate_open),
    .test_enable(scan_en),
    .gated_clk(clk_map)
  );

  clock_gate u_gate_divider (
    .clk(clk_core),
    .enable(divider_enable),
    .test_enable(scan_en),
    .gated_clk(clk_reg)
  );

  // clk_reg passes every other clk_core edge. The enable resets low, so the
  // first clk_reg edge comes two clk_core edges after the core reset ends.
  always_ff @(posedge clk_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      divider_enable <= 1'b0;
    end else begin
      divider_enable <= ~divider_enable;
    end
  end

  // forwarded clocks
  sg13g2_buf_4 u_out_clk_buf (
    .A(clk_core),
    .X(out_clk)
  );

  sg13g2_buf_4 u_axi_clk_buf (
    .A(clk_reg),
    .X(axi_clk)
  );

  // resets
  assign det_reset_request_n = rst_n & rst_det_n;

  reset_sync u_reset_core (
    .clk(clk_core),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_n_out(reset_core_n)
  );

  reset_sync u_reset_reg (
    .clk(clk_reg),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_n_out(reset_reg_n)
  );

  reset_sync u_reset_det (
    .clk(clk_det_int),
    .reset_n(det_reset_request_n),
    .test_mode(test_mode),
    .reset_n_out(reset_det_n)
  );

  // encoder tick
  // Each rising edge of enc_tick toggles tick_toggle, and the tracker takes a
  // tick at each change of the synchronized level. clk_core stops for up to
  // 42.4 ns in a clock switch, longer than a high or low phase of enc_tick
  // may be, while ticks are at least 2 us apart, so the level stays for many
  // clk_core cycles and no tick is lost in a stop. The flop is cleared by
  // rst_n directly: enc_tick is low for 50 ns after rst_n rises, so no edge
  // comes near the release. It is left out of scan, since its clock is enc_tick
  // in every mode.
  always_ff @(posedge enc_tick or negedge rst_n) begin
    if (!rst_n) begin
      tick_toggle <= 1'b0;
    end else begin
      tick_toggle <= ~tick_toggle;
    end
  end

  // synchronizers
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_tick_sync (
    .clk(clk_core),
    .reset_n(reset_core_n),
    .data_in(tick_toggle),
    .data_out(tick_level)
  );

  // Reset high, so a core reset asks for a flush of its own.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_flush_sync (
    .clk(clk_core),
    .reset_n(reset_core_n),
    .data_in(~rst_det_n),
    .data_out(flush_request)
  );

  // registers and coefficients
  register_file #(
    .TAPS(TAPS)
  ) u_regs (
    .clk_reg(clk_reg),
    .reset_reg_n(reset_reg_n),
    .clk_core(clk_core),
    .reset_core_n(reset_core_n),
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
    .axi_rready(axi_rready),
    .enable(enable),
    .tick_rate(tick_rate),
    .delay_hi(delay_hi),
    .delay_lo(delay_lo),
    .start_hi(start_hi),
    .start_lo(start_lo),
    .step_hi(step_hi),
    .step_lo(step_lo),
    .coef_write_hi(coef_write_hi),
    .coef_write_lo(coef_write_lo),
    .coef_phase(coef_phase),
    .coef_tap(coef_tap),
    .coef_data(coef_data),
    .coef_read_hi(coef_read_hi),
    .coef_read_lo(coef_read_lo),
    .map_request(map_request),
    .map_write(map_write),
    .map_column(map_column),
    .map_write_data(map_write_data),
    .map_strobe(map_strobe),
    .map_done(map_done),
    .map_read_data(map_read_data),
    .range_hi(range_hi),
    .range_lo(range_lo),
    .map_range_hi(map_range_hi),
    .map_range_lo(map_range_lo),
    .missed_line(missed_line),
    .overrun_hi(overrun_hi),
    .overrun_lo(overrun_lo),
    .lost_hi(lost_hi),
    .lost_lo(lost_lo),
    .line_active(line_active),
    .line_queued(line_queued),
    .line_done(line_done)
  );

  // The tracker flags a queued line whose rows were overwritten before it
  // started, and each reader flags an overwrite during its own line.
  assign overrun_hi = tracker_overrun_hi | reader_overrun_hi;
  assign overrun_lo = tracker_overrun_lo | reader_overrun_lo;

  coefficient_table #(
    .TAPS(TAPS)
  ) u_coef_hi (
    .clk(clk_reg),
    .reset_n(reset_reg_n),
    .write(coef_write_hi),
    .write_phase(coef_phase),
    .write_tap(coef_tap),
    .write_data(coef_data),
    .host_phase(coef_phase),
    .host_tap(coef_tap),
    .host_data(coef_read_hi),
    .phase(coefficient_phase_hi),
    .coefficients(coefficients_hi)
  );

  coefficient_table #(
    .TAPS(TAPS)
  ) u_coef_lo (
    .clk(clk_reg),
    .reset_n(reset_reg_n),
    .write(coef_write_lo),
    .write_phase(coef_phase),
    .write_tap(coef_tap),
    .write_data(coef_data),
    .host_phase(coef_phase),
    .host_tap(coef_tap),
    .host_data(coef_read_lo),
    .phase(coefficient_phase_lo),
    .coefficients(coefficients_lo)
  );

  // detector input
  det_fifo u_fifo_hi (
    .det_clk(clk_det_int),
    .det_reset_n(reset_det_n),
    .det_valid(det_hi_valid),
    .det_sol(det_hi_sol),
    .det_data(det_hi_data),
    .free_clk(clk_core),
    .core_clk(clk_write_hi),
    .core_reset_n(reset_core_n),
    .flush_request(flush_request),
    .flushing(fifo_flushing_hi),
    .not_empty(fifo_not_empty_hi),
    .pop(fifo_pop_hi),
    .word(fifo_word_hi),
    .word_sol(fifo_word_sol_hi)
  );

  det_fifo u_fifo_lo (
    .det_clk(clk_det_int),
    .det_reset_n(reset_det_n),
    .det_valid(det_lo_valid),
    .det_sol(det_lo_sol),
    .det_data(det_lo_data),
    .free_clk(clk_core),
    .core_clk(clk_write_lo),
    .core_reset_n(reset_core_n),
    .flush_request(flush_request),
    .flushing(fifo_flushing_lo),
    .not_empty(fifo_not_empty_lo),
    .pop(fifo_pop_lo),
    .word(fifo_word_lo),
    .word_sol(fifo_word_sol_lo)
  );

  line_writer u_writer_hi (
    .clk(clk_write_hi),
    .free_clk(clk_core),
    .reset_n(reset_core_n),
    .fifo_not_empty(fifo_not_empty_hi),
    .fifo_flushing(fifo_flushing_hi),
    .fifo_word(fifo_word_hi),
    .fifo_word_sol(fifo_word_sol_hi),
    .fifo_pop(fifo_pop_hi),
    .write_request(write_request_hi),
    .write_address(write_address_hi),
    .write_data(write_data_hi),
    .write_grant(write_grant_hi),
    .gate_enable(write_gate_hi),
    .first_word(first_word_hi),
    .line_complete(line_complete_hi),
    .lost(lost_hi)
  );

  line_writer u_writer_lo (
    .clk(clk_write_lo),
    .free_clk(clk_core),
    .reset_n(reset_core_n),
    .fifo_not_empty(fifo_not_empty_lo),
    .fifo_flushing(fifo_flushing_lo),
    .fifo_word(fifo_word_lo),
    .fifo_word_sol(fifo_word_sol_lo),
    .fifo_pop(fifo_pop_lo),
    .write_request(write_request_lo),
    .write_address(write_address_lo),
    .write_data(write_data_lo),
    .write_grant(write_grant_lo),
    .gate_enable(write_gate_lo),
    .first_word(first_word_lo),
    .line_complete(line_complete_lo),
    .lost(lost_lo)
  );

  // line buffers
  sram_512x64 u_bank_hi_0 (
    .clk(clk_core),
    .capture_clk(clk_read_hi),
    .enable(bank_enable_hi[0]),
    .write(bank_write_hi[0]),
    .read(bank_read_hi[0]),
    .address(bank_address_hi[8:0]),
    .write_data(write_data_hi),
    .bit_mask({64{1'b1}}),
    .read_data(bank_read_data_hi[63:0])
  );

  sram_512x64 u_bank_hi_1 (
    .clk(clk_core),
    .capture_clk(clk_read_hi),
    .enable(bank_enable_hi[1]),
    .write(bank_write_hi[1]),
    .read(bank_read_hi[1]),
    .address(bank_address_hi[17:9]),
    .write_data(write_data_hi),
    .bit_mask({64{1'b1}}),
    .read_data(bank_read_data_hi[127:64])
  );

  sram_512x64 u_bank_hi_2 (
    .clk(clk_core),
    .capture_clk(clk_read_hi),
    .enable(bank_enable_hi[2]),
    .write(bank_write_hi[2]),
    .read(bank_read_hi[2]),
    .address(bank_address_hi[26:18]),
    .write_data(write_data_hi),
    .bit_mask({64{1'b1}}),
    .read_data(bank_read_data_hi[191:128])
  );

  sram_512x64 u_bank_hi_3 (
    .clk(clk_core),
    .capture_clk(clk_read_hi),
    .enable(bank_enable_hi[3]),
    .write(bank_write_hi[3]),
    .read(bank_read_hi[3]),
    .address(bank_address_hi[35:27]),
    .write_data(write_data_hi),
    .bit_mask({64{1'b1}}),
    .read_data(bank_read_data_hi[255:192])
  );

  sram_512x64 u_bank_lo_0 (
    .clk(clk_core),
    .capture_clk(clk_read_lo),
    .enable(bank_enable_lo[0]),
    .write(bank_write_lo[0]),
    .read(bank_read_lo[0]),
    .address(bank_address_lo[8:0]),
    .write_data(write_data_lo),
    .bit_mask({64{1'b1}}),
    .read_data(bank_read_data_lo[63:0])
  );

  sram_512x64 u_bank_lo_1 (
    .clk(clk_core),
    .capture_clk(clk_read_lo),
    .enable(bank_enable_lo[1]),
    .write(bank_write_lo[1]),
    .read(bank_read_lo[1]),
    .address(bank_address_lo[17:9]),
    .write_data(write_data_lo),
    .bit_mask({64{1'b1}}),
    .read_data(bank_read_data_lo[127:64])
  );

  sram_512x64 u_bank_lo_2 (
    .clk(clk_core),
    .capture_clk(clk_read_lo),
    .enable(bank_enable_lo[2]),
    .write(bank_write_lo[2]),
    .read(bank_read_lo[2]),
    .address(bank_address_lo[26:18]),
    .write_data(write_data_lo),
    .bit_mask({64{1'b1}}),
    .read_data(bank_read_data_lo[191:128])
  );

  sram_512x64 u_bank_lo_3 (
    .clk(clk_core),
    .capture_clk(clk_read_lo),
    .enable(bank_enable_lo[3]),
    .write(bank_write_lo[3]),
    .read(bank_read_lo[3]),
    .address(bank_address_lo[35:27]),
    .write_data(write_data_lo),
    .bit_mask({64{1'b1}}),
    .read_data(bank_read_data_lo[255:192])
  );

  // line selection
  line_tracker u_tracker (
    .clk(clk_core),
    .reset_n(reset_core_n),
    .tick_level(tick_level),
    .enable(enable),
    .tick_rate(tick_rate),
    .delay_hi(delay_hi),
    .delay_lo(delay_lo),
    .first_word_hi(first_word_hi),
    .first_word_lo(first_word_lo),
    .line_complete_hi(line_complete_hi),
    .line_complete_lo(line_complete_lo),
    .line_request(line_request),
    .sel_slot_hi(sel_slot_hi),
    .sel_weight_hi(sel_weight_hi),
    .sel_slot_lo(sel_slot_lo),
    .sel_weight_lo(sel_weight_lo),
    .line_accept(line_accept),
    .line_done(line_done),
    .range_hi(range_hi),
    .range_lo(range_lo),
    .missed_line(missed_line),
    .overrun_hi(tracker_overrun_hi),
    .overrun_lo(tracker_overrun_lo),
    .line_active(line_active),
    .line_queued(line_queued)
  );

  // column map and positions
  sram_512x64 u_map (
    .clk(clk_core),
    .capture_clk(clk_map),
    .enable(map_sram_enable),
    .write(map_sram_write),
    .read(map_sram_read),
    .address(map_sram_address),
    .write_data(map_sram_write_data),
    .bit_mask(map_sram_bit_mask),
    .read_data(map_sram_read_data)
  );

  column_mapper #(
    .TAPS(TAPS)
  ) u_mapper (
    .clk(clk_map),
    .free_clk(clk_core),
    .reset_n(reset_core_n),
    .line_request(line_request),
    .line_start(line_start),
    .line_accept(line_accept),
    .line_running(line_running),
    .map_gate_enable(map_gate_enable),
    .read_gate_enable(read_gate_enable),
    .start_hi(start_hi),
    .start_lo(start_lo),
    .step_hi(step_hi),
    .step_lo(step_lo),
    .map_request(map_request),
    .map_write(map_write),
    .map_column(map_column),
    .map_write_data(map_write_data),
    .map_strobe(map_strobe),
    .map_done(map_done),
    .map_read_data(map_read_data),
    .sram_enable(map_sram_enable),
    .sram_write(map_sram_write),
    .sram_read(map_sram_read),
    .sram_address(map_sram_address),
    .sram_write_data(map_sram_write_data),
    .sram_bit_mask(map_sram_bit_mask),
    .sram_read_data(map_sram_read_data),
    .credit(credit),
    .last_pair(last_pair),
    .column_issue(column_issue),
    .column_valid(column_valid),
    .column_probe(column_probe),
    .column_first(column_first),
    .column_last(column_last),
    .position_hi(position_hi),
    .position_lo(position_lo),
    .map_range_hi(map_range_hi),
    .map_range_lo(map_range_lo)
  );

  // high-energy datapath
  line_reader #(
    .TAPS(TAPS)
  ) u_reader_hi (
    .clk(clk_read_hi),
    .free_clk(clk_core),
    .reset_n(reset_core_n),
    .line_start(line_start),
    .line_running(line_running),
    .line_slot(sel_slot_hi),
    .column_valid(column_valid),
    .column_probe(column_probe),
    .position(position_hi),
    .write_request(write_request_hi),
    .write_address(write_address_hi),
    .write_grant(write_grant_hi),
    .bank_enable(bank_enable_hi),
    .bank_write(bank_write_hi),
    .bank_read(bank_read_hi),
    .bank_address(bank_address_hi),
    .bank_read_data(bank_read_data_hi),
    .overrun(reader_overrun_hi),
    .pixels_a(pixels_a_hi),
    .pixels_b(pixels_b_hi),
    .phase(phase_hi)
  );

  interpolator #(
    .TAPS(TAPS)
  ) u_interp_hi (
    .clk(clk_read_hi),
    .line_start(line_start),
    .line_weight(sel_weight_hi),
    .pixels_a(pixels_a_hi),
    .pixels_b(pixels_b_hi),
    .phase(phase_hi),
    .coefficient_phase(coefficient_phase_hi),
    .coefficients(coefficients_hi),
    .value(value_hi)
  );

  // low-energy datapath
  line_reader #(
    .TAPS(TAPS)
  ) u_reader_lo (
    .clk(clk_read_lo),
    .free_clk(clk_core),
    .reset_n(reset_core_n),
    .line_start(line_start),
    .line_running(line_running),
    .line_slot(sel_slot_lo),
    .column_valid(column_valid),
    .column_probe(column_probe),
    .position(position_lo),
    .write_request(write_request_lo),
    .write_address(write_address_lo),
    .write_grant(write_grant_lo),
    .bank_enable(bank_enable_lo),
    .bank_write(bank_write_lo),
    .bank_read(bank_read_lo),
    .bank_address(bank_address_lo),
    .bank_read_data(bank_read_data_lo),
    .overrun(reader_overrun_lo),
    .pixels_a(pixels_a_lo),
    .pixels_b(pixels_b_lo),
    .phase(phase_lo)
  );

  interpolator #(
    .TAPS(TAPS)
  ) u_interp_lo (
    .clk(clk_read_lo),
    .line_start(line_start),
    .line_weight(sel_weight_lo),
    .pixels_a(pixels_a_lo),
    .pixels_b(pixels_b_lo),
    .phase(phase_lo),
    .coefficient_phase(coefficient_phase_lo),
    .coefficients(coefficients_lo),
    .value(value_lo)
  );

  // output stream
  output_stage #(
    .LATENCY(DATAPATH_LATENCY)
  ) u_output (
    .clk(clk_map),
    .free_clk(clk_core),
    .reset_n(reset_core_n),
    .column_issue(column_issue),
    .credit(credit),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_last(column_last),
    .value_hi(value_hi),
    .value_lo(value_lo),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_sol(out_sol),
    .out_eol(out_eol),
    .out_ready(out_ready),
    .last_pair(last_pair),
    .line_done(line_done)
  );

  // scan stitching connects the chains later
  assign scan_out = 8'd0;

endmodule
