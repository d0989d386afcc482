module column_mapper #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        reset_n,

  input  logic        line_request,
  output logic        line_start,
  output logic        line_accept,
  output logic        line_running,
  output logic        map_gate_enable,
  output logic        read_gate_enable,

  input  logic [25:0] start_hi,
  input  logic [25:0] start_lo,
  input  logic [12:0] step_hi,
  input  logic [12:0] step_lo,

  input  logic        map_request,
  input  logic        map_write,
  input  logic [9:0]  map_column,
  input  logic [31:0] map_write_data,
  input  logic [3:0]  map_strobe,
  output logic        map_done,
  output logic [31:0] map_read_data,

  output logic        sram_enable,
  output logic        sram_write,
  output logic        sram_read,
  output logic [8:0]  sram_address,
  output logic [63:0] sram_write_data,
  output logic [63:0] sram_bit_mask,
  input  logic [63:0] sram_read_data,

  input  logic        credit,
  input  logic        last_pair,
  output logic        column_issue,
  output logic        column_valid,
  output logic        column_probe,
  output logic        column_first,
  output logic        column_last,
  output logic [26:8] position_hi,
  output logic [26:8] position_lo,

  output logic        map_range_hi,
  output logic        map_range_lo
);

  localparam int HALF = (TAPS - 1) / 2;
  // Column 0 issues PROLOGUE + 1 cycles after the probe, when the last word of
  // its window will arrive just in time for tap select.
  localparam logic [2:0] PROLOGUE = (TAPS > 5) ? 3'd5 : 3'd4;

  logic [2:0]         prologue;
  logic               issuing;
  logic [9:0]         column;
  logic               line_map_read;

  logic               host_busy;
  logic               host_go;
  logic [2:0]         host_read_stage;

  logic [2:0]         stage_valid;
  logic [2:0]         stage_probe;
  logic [2:0]         stage_odd;
  logic [2:0]         stage_first;
  logic [2:0]         stage_last;

  logic signed [26:0] accumulator_hi;
  logic signed [26:0] accumulator_lo;
  logic signed [26:0] line_origin_hi;
  logic signed [26:0] line_origin_lo;
  logic [12:0]        line_step_hi;
  logic [12:0]        line_step_lo;
  logic [31:0]        odd_correction;
  logic signed [15:0] correction_hi;
  logic signed [15:0] correction_lo;

  // line control
  // read_gate_enable high means the next edge reaches the read and map gates,
  // so a line is taken only in such a cycle.
  assign line_start = line_request & ~line_running & read_gate_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_running <= 1'b0;
    end else begin
      line_running <= line_start | line_running & ~last_pair;
    end
  end

  always_ff @(posedge free_clk or negedge reset_n) begin
    if (!reset_n) begin
      line_accept <= 1'b0;
      read_gate_enable <= 1'b0;
      map_gate_enable <= 1'b0;
    end else begin
      line_accept <= line_start;
      read_gate_enable <= line_request | line_running;
      map_gate_enable <= line_request | line_running | map_request | map_done;
    end
  end

  // column issue
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prologue <= 3'd0;
      issuing <= 1'b0;
    end else if (line_start) begin
      prologue <= PROLOGUE;
    end else begin
      if (prologue != 3'd0) begin
        prologue <= prologue - 3'd1;
      end
      if (prologue == 3'd1) begin
        issuing <= 1'b1;
      end else if (column_issue && column == 10'd1023) begin
        issuing <= 1'b0;
      end
    end
  end

  assign column_issue = issuing & credit;

  // The counter wraps to 0 after column 1023, so it is at 0 for every line start.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column <= 10'd0;
    end else if (column_issue) begin
      column <= column + 10'd1;
    end
  end

  // map port
  // The line reads one word per column pair and the probe reads word 0. Host
  // accesses take the cycles in between.
  assign line_map_read = line_start | column_issue & ~column[0];
  assign host_go = map_request & ~host_busy & ~line_map_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_read <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_read <= line_map_read | host_go & ~map_write;
      sram_write <= host_go & map_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= line_map_read ? column[9:1] : map_column[9:1];
  end

  assign sram_enable = sram_read | sram_write;
  assign sram_write_data = {map_write_data, map_write_data};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sram_bit_mask[8*lane +: 8] = {8{map_strobe[lane] & ~map_column[0]}};
      sram_bit_mask[32 + 8*lane +: 8] = {8{map_strobe[lane] & map_column[0]}};
    end
  end

  // host handshake
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_busy <= 1'b0;
      host_read_stage <= 3'd0;
      map_done <= 1'b0;
    end else begin
      host_read_stage <= {host_read_stage[1:0], host_go & ~map_write};
      if (host_go) begin
        host_busy <= 1'b1;
      end else if (map_done && !map_request) begin
        host_busy <= 1'b0;
      end
      if (sram_write || host_read_stage[2]) begin
        map_done <= 1'b1;
      end else if (!map_request) begin
        map_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_read_stage[2]) begin
      map_read_data <= map_column[0] ? sram_read_data[63:32] : sram_read_data[31:0];
    end
  end

  // stages M0, M1 and A
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 3'd0;
      stage_probe <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], column_issue};
      stage_probe <= {stage_probe[1:0], line_start};
    end
  end

  always_ff @(posedge clk) begin
    stage_odd <= {stage_odd[1:0], column[0]};
    stage_first <= {stage_first[1:0], column == 10'd0};
    stage_last <= {stage_last[1:0], column == 10'd1023};
  end

  // position accumulators
  // The origin is moved back by the taps before the centre, so position
  // gives the first tap directly.
  assign line_origin_hi = 27'(signed'(start_hi)) - 27'(HALF * 4096);
  assign line_origin_lo = 27'(signed'(start_lo)) - 27'(HALF * 4096);

  always_ff @(posedge clk) begin
    if (line_start) begin
      line_step_hi <= step_hi;
      line_step_lo <= step_lo;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      accumulator_hi <= line_origin_hi;
      accumulator_lo <= line_origin_lo;
    end else if (stage_valid[2]) begin
      accumulator_hi <= accumulator_hi + 27'(line_step_hi);
      accumulator_lo <= accumulator_lo + 27'(line_step_lo);
    end
  end

  // The odd half also loads in a bubble after an odd column. The next column
  // is then even and loads it again before any odd column uses it.
  always_ff @(posedge clk) begin
    if (!stage_odd[2]) begin
      odd_correction <= sram_read_data[63:32];
    end
  end

  assign correction_hi = stage_odd[2] ? odd_correction[15:0] : sram_read_data[15:0];
  assign correction_lo = stage_odd[2] ? odd_correction[31:16] : sram_read_data[31:16];

  always_ff @(posedge clk) begin
    position_hi <= 19'((accumulator_hi + 27'(correction_hi)) >>> 8);
    position_lo <= 19'((accumulator_lo + 27'(correction_lo)) >>> 8);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      column_valid <= 1'b0;
      column_probe <= 1'b0;
    end else begin
      column_valid <= stage_valid[2];
      column_probe <= stage_probe[2];
    end
  end

  always_ff @(posedge clk) begin
    column_first <= stage_first[2];
    column_last <= stage_last[2];
  end

  // map range flags
  // The check takes only flops and the SRAM capture data, so its compare stays
  // out of the cycle of the map read and the position add.
  map_range_check u_range_check (
    .clk(clk),
    .reset_n(reset_n),
    .stage_valid(stage_valid[2]),
    .stage_first(stage_first[2]),
    .stage_odd(stage_odd[2]),
    .odd_correction(odd_correction),
    .sram_read_data(sram_read_data[31:0]),
    .line_step_hi(line_step_hi),
    .line_step_lo(line_step_lo),
    .map_range_hi(map_range_hi),
    .map_range_lo(map_range_lo)
  );

endmodule
