module output_stage #(
  parameter int LATENCY = 10
) (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        reset_n,

  input  logic        column_issue,
  output logic        credit,

  input  logic        column_valid,
  input  logic        column_first,
  input  logic        column_last,
  input  logic [15:0] value_hi,
  input  logic [15:0] value_lo,

  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_sol,
  output logic        out_eol,
  input  logic        out_ready,

  output logic        last_pair,
  output logic        line_done
);

  // The output register holds one pair beyond the 16 stored ones.
  localparam logic [4:0] CREDITS = 5'd17;

  logic [LATENCY-1:0] delay_valid;
  logic [LATENCY-1:0] delay_first;
  logic [LATENCY-1:0] delay_last;
  logic               arrive;
  logic [33:0]        arriving;

  logic [33:0]        storage [16];
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         stored;
  logic               stored_any;
  logic               load;
  logic               take;
  logic               keep;
  logic               moved;
  logic [4:0]         credits;

  // issue flags, aligned with the interpolator outputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[LATENCY-2:0], column_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[LATENCY-2:0], column_first};
    delay_last <= {delay_last[LATENCY-2:0], column_last};
  end

  assign arrive = delay_valid[LATENCY-1];
  assign arriving = {delay_last[LATENCY-1], delay_first[LATENCY-1], value_lo, value_hi};

  // pair FIFO
  // An arriving pair goes straight to the output register when nothing is
  // stored, which keeps the credit loop within the credit count.
  assign stored_any = (stored != 5'd0);
  assign load = ~out_valid | out_ready;
  assign take = load & stored_any;
  assign keep = arrive & ~(load & ~stored_any);

  always_ff @(posedge clk) begin
    if (keep) begin
      storage[write_pointer] <= arriving;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 4'(keep);
      read_pointer <= read_pointer + 4'(take);
      stored <= stored + 5'(keep) - 5'(take);
    end
  end

  // output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_sol <= 1'b0;
      out_eol <= 1'b0;
    end else if (load) begin
      out_valid <= stored_any | arrive;
      if (take) begin
        {out_eol, out_sol, out_data} <= storage[read_pointer];
      end else if (arrive) begin
        {out_eol, out_sol, out_data} <= arriving;
      end
    end
  end

  // credits
  assign moved = out_valid & out_ready;
  assign credit = (credits != 5'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 5'(column_issue) + 5'(moved);
    end
  end

  // end of line
  assign last_pair = moved & out_eol;

  always_ff @(posedge free_clk or negedge reset_n) begin
    if (!reset_n) begin
      line_done <= 1'b0;
    end else begin
      line_done <= last_pair;
    end
  end

endmodule
