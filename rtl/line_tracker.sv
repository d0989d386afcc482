module line_tracker (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tick_level,

  input  logic        enable,
  input  logic [15:0] tick_rate,
  input  logic [15:0] delay_hi,
  input  logic [15:0] delay_lo,

  input  logic        first_word_hi,
  input  logic        first_word_lo,
  input  logic        line_complete_hi,
  input  logic        line_complete_lo,

  output logic        line_request,
  output logic [2:0]  sel_slot_hi,
  output logic [7:0]  sel_weight_hi,
  output logic [2:0]  sel_slot_lo,
  output logic [7:0]  sel_weight_lo,
  input  logic        line_accept,
  input  logic        line_done,

  output logic        range_hi,
  output logic        range_lo,
  output logic        missed_line,
  output logic        overrun_hi,
  output logic        overrun_lo,
  output logic        line_active,
  output logic        line_queued
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    DIVISOR,
    DIVIDE
  } state_t;

  logic        tick_previous;
  logic        tick;
  logic        take;
  logic        start;
  logic        pending;
  logic [11:0] belt_ticks;
  logic [15:0] belt_fraction;
  logic [16:0] fraction_sum;

  logic [15:0] delay [2];
  logic        first_word [2];
  logic        line_complete [2];

  logic [19:0] position [2][8];
  logic [7:0]  complete [2];
  logic [2:0]  line_count [2];

  state_t      state [2];
  logic [19:0] target [2];
  logic [2:0]  pointer [2];
  logic [2:0]  window_end [2];
  logic [19:0] previous [2];
  logic        previous_ok [2];
  logic [19:0] current [2];
  logic        current_present [2];
  logic [7:0]  quotient [2];
  logic [2:0]  divide_count [2];
  logic        range_pulse [2];
  logic        overrun_seen [2];

  logic [19:0] difference [2];
  logic        below [2];
  logic        present [2];
  logic        match [2];
  logic        last [2];
  logic [20:0] minuend [2];
  logic [20:0] trial [2];
  logic        fits [2];
  logic [2:0]  selected_slot [2];
  logic [2:0]  following_slot [2];
  logic        writer_hit [2];

  assign delay[0] = delay_hi;
  assign delay[1] = delay_lo;
  assign first_word[0] = first_word_hi;
  assign first_word[1] = first_word_lo;
  assign line_complete[0] = line_complete_hi;
  assign line_complete[1] = line_complete_lo;

  // tick
  // tick_level is the synchronized toggle of the encoder tick, so each change
  // of it is one tick.
  assign tick = tick_level ^ tick_previous;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tick_previous <= 1'b0;
    end else begin
      tick_previous <= tick_level;
    end
  end

  // belt position
  assign fraction_sum = {1'b0, belt_fraction} + {1'b0, tick_rate};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      belt_ticks <= '0;
      belt_fraction <= '0;
    end else if (tick) begin
      belt_ticks <= belt_ticks + 12'd1;
      belt_fraction <= '0;
    end else begin
      belt_fraction <= fraction_sum[15:0] | {16{fraction_sum[16]}};
    end
  end

  // line slots
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int e = 0; e < 2; e++) begin
        for (int s = 0; s < 8; s++) begin
          position[e][s] <= '0;
        end
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (first_word[e]) begin
          position[e][line_count[e]] <= {belt_ticks, belt_fraction[15:8]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int e = 0; e < 2; e++) begin
        complete[e] <= '0;
        line_count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (first_word[e]) begin
          complete[e][line_count[e]] <= 1'b0;
        end
        if (line_complete[e]) begin
          complete[e][line_count[e]] <= 1'b1;
          line_count[e] <= line_count[e] + 3'd1;
        end
      end
    end
  end

  // line start and queue
  assign take = tick & enable & ~(pending & ~line_accept);
  assign missed_line = tick & enable & pending & ~line_accept;
  assign line_request = pending & (state[0] == IDLE) & (state[1] == IDLE);
  assign line_queued = pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start <= 1'b0;
      pending <= 1'b0;
      line_active <= 1'b0;
    end else begin
      start <= take;
      pending <= start | pending & ~line_accept;
      line_active <= line_accept | line_active & ~line_done;
    end
  end

  // selection per energy
  // The window is lines W - 5 to W - 1, W being line_count. Line W may have
  // begun at the tick, and at the detector's full rate lines W + 1 and W + 2
  // can start within one output line and write the slots of W - 7 and W - 6.
  // The search is a two-stage pipeline, oldest line of the window first.
  // current holds the difference to the line before pointer and previous the
  // one before that, so a match selects line A at pointer - 2.
  // DELAY and the line count are taken in the cycle after the tick edge,
  // when belt_ticks already holds the new N.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      difference[e] = target[e] - position[e][pointer[e]];
      present[e] = complete[e][pointer[e]];
      below[e] = current[e][19];
      match[e] = previous_ok[e] & current_present[e] & below[e];
      last[e] = (pointer[e] == window_end[e]);
      minuend[e] = (state[e] == DIVIDE) ? {previous[e], 1'b0} : {1'b0, previous[e]};
      trial[e] = minuend[e] - {1'b0, current[e]};
      fits[e] = ~trial[e][20];
      selected_slot[e] = pointer[e] - 3'd2;
      following_slot[e] = pointer[e] - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int e = 0; e < 2; e++) begin
        state[e] <= IDLE;
        target[e] <= '0;
        pointer[e] <= '0;
        window_end[e] <= '0;
        previous[e] <= '0;
        previous_ok[e] <= 1'b0;
        current[e] <= '0;
        current_present[e] <= 1'b0;
        quotient[e] <= '0;
        divide_count[e] <= '0;
        range_pulse[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        range_pulse[e] <= 1'b0;
        case (state[e])
          IDLE: begin
            if (start) begin
              target[e] <= {belt_ticks, 8'd0} - {4'd0, delay[e]};
              pointer[e] <= line_count[e] + 3'd3;
              window_end[e] <= line_count[e];
              current_present[e] <= 1'b0;
              quotient[e] <= '0;
              state[e] <= SEARCH;
            end
          end
          SEARCH: begin
            if (match[e]) begin
              state[e] <= DIVISOR;
            end else if (last[e]) begin
              range_pulse[e] <= 1'b1;
              state[e] <= IDLE;
            end else begin
              previous[e] <= current[e];
              previous_ok[e] <= current_present[e] & ~below[e];
              current[e] <= difference[e];
              current_present[e] <= present[e];
              pointer[e] <= pointer[e] + 3'd1;
            end
          end
          DIVISOR: begin
            current[e] <= trial[e][19:0];
            state[e] <= DIVIDE;
          end
          DIVIDE: begin
            if (fits[e]) begin
              previous[e] <= trial[e][19:0];
            end else begin
              previous[e] <= {previous[e][18:0], 1'b0};
            end
            quotient[e] <= {quotient[e][6:0], fits[e]};
            divide_count[e] <= divide_count[e] + 3'd1;
            if (divide_count[e] == 3'd7) begin
              state[e] <= IDLE;
            end
          end
        endcase
      end
    end
  end

  // overrun of a queued line
  // The writer starts a line in slot line_count, so a first word there while
  // the selection waits means line A or B is being overwritten.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      writer_hit[e] = first_word[e] & ((line_count[e] == selected_slot[e]) | (line_count[e] == following_slot[e]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int e = 0; e < 2; e++) begin
        overrun_seen[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (start) begin
          overrun_seen[e] <= 1'b0;
        end else if (line_request & writer_hit[e]) begin
          overrun_seen[e] <= 1'b1;
        end
      end
    end
  end

  // outputs
  assign sel_slot_hi = selected_slot[0];
  assign sel_slot_lo = selected_slot[1];
  assign sel_weight_hi = quotient[0];
  assign sel_weight_lo = quotient[1];
  assign range_hi = range_pulse[0];
  assign range_lo = range_pulse[1];
  assign overrun_hi = line_accept & overrun_seen[0];
  assign overrun_lo = line_accept & overrun_seen[1];

endmodule
