module register_file #(
  parameter int TAPS = 4
) (
  input  logic        clk_reg,
  input  logic        reset_reg_n,
  input  logic        clk_core,
  input  logic        reset_core_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        enable,
  output logic [15:0] tick_rate,
  output logic [15:0] delay_hi,
  output logic [15:0] delay_lo,
  output logic [25:0] start_hi,
  output logic [25:0] start_lo,
  output logic [12:0] step_hi,
  output logic [12:0] step_lo,

  output logic        coef_write_hi,
  output logic        coef_write_lo,
  output logic [3:0]  coef_phase,
  output logic [2:0]  coef_tap,
  output logic [11:0] coef_data,
  input  logic [11:0] coef_read_hi,
  input  logic [11:0] coef_read_lo,

  output logic        map_request,
  output logic        map_write,
  output logic [9:0]  map_column,
  output logic [31:0] map_write_data,
  output logic [3:0]  map_strobe,
  input  logic        map_done,
  input  logic [31:0] map_read_data,

  input  logic        range_hi,
  input  logic        range_lo,
  input  logic        map_range_hi,
  input  logic        map_range_lo,
  input  logic        missed_line,
  input  logic        overrun_hi,
  input  logic        overrun_lo,
  input  logic        lost_hi,
  input  logic        lost_lo,
  input  logic        line_active,
  input  logic        line_queued,
  input  logic        line_done
);

  logic        idle;
  logic        address_held;
  logic        data_held;
  logic        take_address;
  logic        take_data;
  logic        take_write;
  logic        take_read;
  logic        write_pending;
  logic        read_pending;
  logic [12:2] write_address;
  logic [12:2] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        bresp_error;
  logic        rresp_error;

  logic [12:2] address;
  logic        active;
  logic        map_select;
  logic        coef_select;
  logic        coef_hi_select;
  logic        coef_lo_select;
  logic        tap_valid;
  logic        register_block;
  logic        register_valid;
  logic [10:0] register_select;
  logic        error;
  logic        finish;
  logic        finish_write;
  logic        finish_read;
  logic [11:0] coef_current;
  logic [31:0] read_value;

  logic        status_write;
  logic        status_write_seen;
  logic        status_clear;
  logic [6:0]  status_event;
  logic [6:0]  sticky;
  logic        map_range_write;
  logic        map_range_write_seen;
  logic        map_range_clear;
  logic [1:0]  map_range;
  logic [15:0] line_count;

  // handshake
  // The write address and data channels are taken independently, so neither
  // ready depends on a valid in the same cycle. A read is taken only with no
  // write half-received, which keeps the write of a simultaneous pair first.
  assign idle = ~(write_pending | read_pending | axi_bvalid | axi_rvalid);
  assign axi_awready = idle & ~address_held & reset_reg_n;
  assign axi_wready = idle & ~data_held & reset_reg_n;
  assign axi_arready = idle & ~address_held & ~data_held & reset_reg_n;

  assign take_address = axi_awready & axi_awvalid;
  assign take_data = axi_wready & axi_wvalid;
  assign take_write = (take_address | address_held) & (take_data | data_held);
  assign take_read = axi_arready & axi_arvalid;

  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (take_address | address_held) & ~take_write;
      data_held <= (take_data | data_held) & ~take_write;
    end
  end

  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      write_address <= '0;
    end else if (take_address) begin
      write_address <= axi_awaddr[12:2];
    end
  end

  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      write_data <= '0;
      write_strobe <= '0;
    end else if (take_data) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      read_address <= '0;
    end else if (take_read) begin
      read_address <= axi_araddr[12:2];
    end
  end

  // the write of a simultaneous pair goes first
  assign active = write_pending | read_pending;
  assign address = write_pending ? write_address : read_address;

  // address decode
  assign map_select = address[12];
  assign coef_hi_select = (address[12:9] == 4'b0010);
  assign coef_lo_select = (address[12:9] == 4'b0100);
  assign coef_select = coef_hi_select | coef_lo_select;
  assign tap_valid = (address[4:2] < 3'(TAPS));
  assign register_block = (address[12:6] == 7'd0);
  assign register_valid = register_block & (address[5:2] <= 4'd10);
  assign error = ~map_select & ~(coef_select & tap_valid) & ~register_valid;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      register_select[i] = register_block & (address[5:2] == 4'(i));
    end
  end

  // transaction sequencing
  assign finish = active & ~map_select | map_request & map_done;
  assign finish_write = finish & write_pending;
  assign finish_read = finish & ~write_pending;

  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= take_write | write_pending & ~finish_write;
      read_pending <= take_read | read_pending & ~finish_read;
    end
  end

  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      axi_bvalid <= 1'b0;
      bresp_error <= 1'b0;
    end else if (finish_write) begin
      axi_bvalid <= 1'b1;
      bresp_error <= error;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  assign axi_bresp = {bresp_error, 1'b0};

  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      axi_rvalid <= 1'b0;
      rresp_error <= 1'b0;
      axi_rdata <= '0;
    end else if (finish_read) begin
      axi_rvalid <= 1'b1;
      rresp_error <= error;
      axi_rdata <= read_value;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  assign axi_rresp = {rresp_error, 1'b0};

  // settings
  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      enable <= 1'b0;
      tick_rate <= '0;
      delay_hi <= '0;
      delay_lo <= '0;
      start_hi <= '0;
      start_lo <= '0;
      step_hi <= 13'h1000;
      step_lo <= 13'h1000;
    end else if (write_pending) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (write_strobe[lane]) begin
          if (register_select[2]) begin
            tick_rate[8*lane +: 8] <= write_data[8*lane +: 8];
          end
          if (register_select[4]) begin
            delay_hi[8*lane +: 8] <= write_data[8*lane +: 8];
          end
          if (register_select[5]) begin
            delay_lo[8*lane +: 8] <= write_data[8*lane +: 8];
          end
        end
      end
      for (int lane = 0; lane < 3; lane++) begin
        if (write_strobe[lane]) begin
          if (register_select[6]) begin
            start_hi[8*lane +: 8] <= write_data[8*lane +: 8];
          end
          if (register_select[7]) begin
            start_lo[8*lane +: 8] <= write_data[8*lane +: 8];
          end
        end
      end
      if (write_strobe[0]) begin
        if (register_select[0]) begin
          enable <= write_data[0];
        end
        if (register_select[8]) begin
          step_hi[7:0] <= write_data[7:0];
        end
        if (register_select[9]) begin
          step_lo[7:0] <= write_data[7:0];
        end
      end
      if (write_strobe[1]) begin
        if (register_select[8]) begin
          step_hi[12:8] <= write_data[12:8];
        end
        if (register_select[9]) begin
          step_lo[12:8] <= write_data[12:8];
        end
      end
      if (write_strobe[3]) begin
        if (register_select[6]) begin
          start_hi[25:24] <= write_data[25:24];
        end
        if (register_select[7]) begin
          start_lo[25:24] <= write_data[25:24];
        end
      end
    end
  end

  // coefficient access, read-modify-write for partial strobes
  assign coef_phase = address[8:5];
  assign coef_tap = address[4:2];
  assign coef_current = coef_lo_select ? coef_read_lo : coef_read_hi;
  assign coef_data[7:0] = write_strobe[0] ? write_data[7:0] : coef_current[7:0];
  assign coef_data[11:8] = write_strobe[1] ? write_data[11:8] : coef_current[11:8];
  assign coef_write_hi = write_pending & coef_hi_select;
  assign coef_write_lo = write_pending & coef_lo_select;

  // map access
  assign map_write = write_pending;
  assign map_column = address[11:2];
  assign map_write_data = write_data;
  assign map_strobe = write_strobe;

  always_ff @(posedge clk_reg or negedge reset_reg_n) begin
    if (!reset_reg_n) begin
      map_request <= 1'b0;
    end else begin
      map_request <= ~map_done & (map_request | active & map_select);
    end
  end

  // read data
  always_comb begin
    read_value = {32{map_select}} & map_read_data;
    read_value = read_value | {20'd0, {12{coef_select}} & coef_current};
    read_value = read_value | {31'd0, register_select[0] & enable};
    read_value = read_value | {20'd0, {12{register_select[1]}} & {map_range, line_queued, line_active, 1'b0, sticky}};
    read_value = read_value | {16'd0, {16{register_select[2]}} & tick_rate};
    read_value = read_value | {28'd0, {4{register_select[3]}} & 4'(TAPS)};
    read_value = read_value | {16'd0, {16{register_select[4]}} & delay_hi};
    read_value = read_value | {16'd0, {16{register_select[5]}} & delay_lo};
    read_value = read_value | {6'd0, {26{register_select[6]}} & start_hi};
    read_value = read_value | {6'd0, {26{register_select[7]}} & start_lo};
    read_value = read_value | {19'd0, {13{register_select[8]}} & step_hi};
    read_value = read_value | {19'd0, {13{register_select[9]}} & step_lo};
    read_value = read_value | {16'd0, {16{register_select[10]}} & line_count};
  end

  // status and line count on clk_core
  // The clear lasts one clk_reg cycle, which is two clk_core cycles, so only
  // its first clk_core cycle clears. An event in the second cycle then stays.
  assign status_write = write_pending & register_select[1] & write_strobe[0];
  assign status_clear = status_write & ~status_write_seen;
  assign status_event = {missed_line, lost_lo, lost_hi, overrun_lo, overrun_hi, range_lo, range_hi};

  always_ff @(posedge clk_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      status_write_seen <= 1'b0;
    end else begin
      status_write_seen <= status_write;
    end
  end

  always_ff @(posedge clk_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      sticky <= '0;
    end else begin
      sticky <= status_event | sticky & ~({7{status_clear}} & write_data[6:0]);
    end
  end

  // The map range flags clear through byte lane 1 and keep their own
  // first-cycle flop, because a write with lane 0 low never sets
  // status_write_seen and would clear in both clk_core cycles.
  assign map_range_write = write_pending & register_select[1] & write_strobe[1];
  assign map_range_clear = map_range_write & ~map_range_write_seen;

  always_ff @(posedge clk_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      map_range_write_seen <= 1'b0;
    end else begin
      map_range_write_seen <= map_range_write;
    end
  end

  always_ff @(posedge clk_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      map_range <= '0;
    end else begin
      map_range <= {map_range_lo, map_range_hi} | map_range & ~({2{map_range_clear}} & write_data[11:10]);
    end
  end

  always_ff @(posedge clk_core or negedge reset_core_n) begin
    if (!reset_core_n) begin
      line_count <= '0;
    end else if (line_done) begin
      line_count <= line_count + 16'd1;
    end
  end

endmodule
