module coefficient_table #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               write,
  input  logic [3:0]         write_phase,
  input  logic [2:0]         write_tap,
  input  logic [11:0]        write_data,
  input  logic [3:0]         host_phase,
  input  logic [2:0]         host_tap,
  output logic [11:0]        host_data,
  input  logic [3:0]         phase,
  output logic [TAPS*12-1:0] coefficients
);

  localparam int CENTER_TAP = (TAPS - 1) / 2;

  logic [TAPS-1:0][11:0] entries [16];
  logic [TAPS-1:0][11:0] host_row;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int p = 0; p < 16; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          entries[p][k] <= (k == CENTER_TAP) ? 12'h400 : 12'h000;
        end
      end
    end else begin
      for (int p = 0; p < 16; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          if (write && write_phase == 4'(p) && write_tap == 3'(k)) begin
            entries[p][k] <= write_data;
          end
        end
      end
    end
  end

  // interpolator read
  assign coefficients = entries[phase];

  // host read, zero for a tap at or above TAPS
  assign host_row = entries[host_phase];

  always_comb begin
    host_data = '0;
    for (int k = 0; k < TAPS; k++) begin
      host_data = host_data | (host_row[k] & {12{host_tap == 3'(k)}});
    end
  end

endmodule
