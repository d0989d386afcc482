module interpolator #(
  parameter int TAPS = 4
) (
  input  logic               clk,

  input  logic               line_start,
  input  logic [7:0]         line_weight,

  input  logic [TAPS*16-1:0] pixels_a,
  input  logic [TAPS*16-1:0] pixels_b,
  input  logic [3:0]         phase,

  output logic [3:0]         coefficient_phase,
  input  logic [TAPS*12-1:0] coefficients,

  output logic [15:0]        value
);

  logic [7:0]         weight;
  logic signed [4:0]  weight_low;
  logic signed [4:0]  weight_high;

  logic signed [16:0] difference [TAPS];
  logic [15:0]        base_b1 [TAPS];
  logic [3:0]         phase_b1;
  logic signed [21:0] product_low [TAPS];
  logic signed [21:0] product_high [TAPS];
  logic [15:0]        base_b2 [TAPS];
  logic [3:0]         phase_b2;
  logic signed [25:0] blend [TAPS];
  logic [15:0]        pixel [TAPS];
  logic [TAPS*12-1:0] coefficient_row;

  logic signed [11:0] coefficient [TAPS];
  logic signed [5:0]  coefficient_high [TAPS];
  logic [5:0]         coefficient_low [TAPS];
  logic signed [16:0] pixel_signed [TAPS];
  logic [21:0]        part_low [TAPS];
  logic signed [22:0] part_high [TAPS];
  logic signed [22:0] part_low_signed [TAPS];
  logic signed [27:0] product [TAPS];
  logic signed [30:0] sum;
  logic signed [20:0] scaled;

  // line weight
  always_ff @(posedge clk) begin
    if (line_start) begin
      weight <= line_weight;
    end
  end

  assign weight_low = {1'b0, weight[3:0]};
  assign weight_high = {1'b0, weight[7:4]};

  // stage B1, line difference
  always_ff @(posedge clk) begin
    phase_b1 <= phase;
    for (int k = 0; k < TAPS; k++) begin
      difference[k] <= signed'({1'b0, pixels_b[16*k +: 16]}) - signed'({1'b0, pixels_a[16*k +: 16]});
      base_b1[k] <= pixels_a[16*k +: 16];
    end
  end

  // stage B2, weight products by nibble
  always_ff @(posedge clk) begin
    phase_b2 <= phase_b1;
    for (int k = 0; k < TAPS; k++) begin
      product_low[k] <= difference[k] * weight_low;
      product_high[k] <= difference[k] * weight_high;
      base_b2[k] <= base_b1[k];
    end
  end

  // stage B3, blend and round
  // a + ((b - a) w + 128) >> 8 equals (256 a + (b - a) w + 128) >> 8, whose
  // sum is never negative, so the blend is bits 23:8 of one addition.
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      blend[k] = signed'({2'b00, base_b2[k], 8'd0}) + (26'(product_high[k]) <<< 4) + 26'(product_low[k]) + 26'sd128;
    end
  end

  assign coefficient_phase = phase_b2;

  always_ff @(posedge clk) begin
    coefficient_row <= coefficients;
    for (int k = 0; k < TAPS; k++) begin
      pixel[k] <= blend[k][23:8];
    end
  end

  // stage F1, coefficient products in two halves
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      coefficient[k] = coefficient_row[12*k +: 12];
      coefficient_high[k] = coefficient[k][11:6];
      coefficient_low[k] = coefficient[k][5:0];
      pixel_signed[k] = {1'b0, pixel[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      part_low[k] <= pixel[k] * coefficient_low[k];
      part_high[k] <= pixel_signed[k] * coefficient_high[k];
    end
  end

  // stage F2
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      part_low_signed[k] = {1'b0, part_low[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      product[k] <= (28'(part_high[k]) <<< 6) + 28'(part_low_signed[k]);
    end
  end

  // stage F3, tap sum and rounding
  always_comb begin
    sum = 31'sd512;
    for (int k = 0; k < TAPS; k++) begin
      sum = sum + 31'(product[k]);
    end
  end

  always_ff @(posedge clk) begin
    scaled <= sum[30:10];
  end

  // stage F4, saturation
  always_ff @(posedge clk) begin
    if (scaled[20]) begin
      value <= 16'd0;
    end else if (|scaled[19:16]) begin
      value <= 16'hffff;
    end else begin
      value <= scaled[15:0];
    end
  end

endmodule
