module map_range_check (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        stage_valid,
  input  logic        stage_first,
  input  logic        stage_odd,
  input  logic [31:0] odd_correction,
  input  logic [31:0] sram_read_data,
  input  logic [12:0] line_step_hi,
  input  logic [12:0] line_step_lo,

  output logic        map_range_hi,
  output logic        map_range_lo
);

  logic signed [15:0] correction_hi;
  logic signed [15:0] correction_lo;
  logic signed [15:0] range_correction_hi;
  logic signed [15:0] range_correction_lo;
  logic signed [15:0] range_previous_hi;
  logic signed [15:0] range_previous_lo;
  logic               range_check;
  logic signed [17:0] difference_hi;
  logic signed [17:0] difference_lo;

  // correction used in stage A
  assign correction_hi = stage_odd ? odd_correction[15:0] : sram_read_data[15:0];
  assign correction_lo = stage_odd ? odd_correction[31:16] : sram_read_data[31:16];

  // column pair
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      range_correction_hi <= '0;
      range_correction_lo <= '0;
      range_previous_hi <= '0;
      range_previous_lo <= '0;
    end else if (stage_valid) begin
      range_correction_hi <= correction_hi;
      range_correction_lo <= correction_lo;
      range_previous_hi <= range_correction_hi;
      range_previous_lo <= range_correction_lo;
    end
  end

  // column 0 is skipped, which keeps every pair inside one line
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      range_check <= 1'b0;
    end else begin
      range_check <= stage_valid & ~stage_first;
    end
  end

  // advance per column, in [0, 2) pixels
  assign difference_hi = 18'(line_step_hi) + 18'(range_correction_hi) - 18'(range_previous_hi);
  assign difference_lo = 18'(line_step_lo) + 18'(range_correction_lo) - 18'(range_previous_lo);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      map_range_hi <= 1'b0;
      map_range_lo <= 1'b0;
    end else begin
      map_range_hi <= range_check & (difference_hi < 18'sd0 || difference_hi >= 18'sd8192);
      map_range_lo <= range_check & (difference_lo < 18'sd0 || difference_lo >= 18'sd8192);
    end
  end

endmodule
