module line_reader #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               reset_n,

  input  logic               line_start,
  input  logic               line_running,
  input  logic [2:0]         line_slot,

  input  logic               column_valid,
  input  logic               column_probe,
  input  logic [26:8]        position,

  input  logic [3:0]         write_request,
  input  logic [8:0]         write_address,
  output logic               write_grant,
  output logic [3:0]         bank_enable,
  output logic [3:0]         bank_write,
  output logic [3:0]         bank_read,
  output logic [35:0]        bank_address,
  input  logic [255:0]       bank_read_data,

  output logic               overrun,

  output logic [TAPS*16-1:0] pixels_a,
  output logic [TAPS*16-1:0] pixels_b,
  output logic [3:0]         phase
);

  localparam int WINDOW = (TAPS > 5) ? 3 : 2;
  localparam int DEPTH = WINDOW + 2;
  localparam int PIXELS = 4 * WINDOW;
  localparam int OFFSET_WIDTH = (WINDOW > 2) ? 4 : 3;
  localparam int WORD_OFFSET_WIDTH = OFFSET_WIDTH - 2;

  logic [2:0]                         slot;
  logic [1:0]                         bank_a;
  logic [1:0]                         bank_b;
  logic                               high_a;
  logic                               high_b;
  logic [3:0]                         select_a;
  logic [3:0]                         select_b;
  logic [3:0]                         bank_high;

  logic signed [14:0]                 first_tap;
  logic signed [14:0]                 tap_sum [TAPS];
  logic [9:0]                         tap_index [TAPS];
  logic [7:0]                         word_offset [TAPS];
  logic [OFFSET_WIDTH-1:0]            tap_offset [TAPS];

  logic                               probe_w0;
  logic                               valid_w0;
  logic [7:0]                         target_w0;
  logic [OFFSET_WIDTH-1:0]            offset_w0 [TAPS];
  logic [3:0]                         phase_w0;
  logic [OFFSET_WIDTH-1:0]            offset_w1 [TAPS];
  logic [3:0]                         phase_w1;

  logic [7:0]                         window_word;
  logic                               advance;

  logic                               fetching;
  logic [8:0]                         read_word;
  logic [7:0]                         read_address;
  logic [3:0]                         read_enable;
  logic                               read_pending;
  logic                               read_arriving;
  logic                               issue_read;
  logic [2:0]                         total;
  logic [2:0]                         count;
  logic [2:0]                         load_index;
  logic [63:0]                        bank_word [4];
  logic [127:0]                       arriving;
  logic [127:0]                       entry [DEPTH];
  logic [127:0]                       entry_above [DEPTH];
  logic [15:0]                        window_a [PIXELS];
  logic [15:0]                        window_b [PIXELS];

  logic                               write_match;
  logic                               overrun_event;

  // line setup
  always_ff @(posedge clk) begin
    if (line_start) begin
      slot <= line_slot;
    end
  end

  // Line B is the slot after line A, so it always sits in the next bank.
  assign bank_a = slot[1:0];
  assign bank_b = slot[1:0] + 2'd1;
  assign high_a = slot[2];
  assign high_b = slot[2] ^ (&slot[1:0]);
  assign select_a = 4'b0001 << bank_a;
  assign select_b = 4'b0001 << bank_b;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_high[b] = select_a[b] ? high_a : high_b;
      bank_word[b] = bank_read_data[64*b +: 64];
    end
  end

  // tap positions
  assign first_tap = position[26:12];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      tap_sum[k] = first_tap + 15'(k);
      if (tap_sum[k][14]) begin
        tap_index[k] = 10'd0;
      end else if (|tap_sum[k][13:10]) begin
        tap_index[k] = 10'd1023;
      end else begin
        tap_index[k] = tap_sum[k][9:0];
      end
      word_offset[k] = tap_index[k][9:2] - tap_index[0][9:2];
      tap_offset[k] = {word_offset[k][WORD_OFFSET_WIDTH-1:0], tap_index[k][1:0]};
    end
  end

  // stage W0
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_w0 <= 1'b0;
      probe_w0 <= 1'b0;
    end else begin
      valid_w0 <= column_valid;
      probe_w0 <= column_probe;
    end
  end

  always_ff @(posedge clk) begin
    target_w0 <= tap_index[0][9:2];
    phase_w0 <= position[11:8];
    for (int k = 0; k < TAPS; k++) begin
      offset_w0[k] <= tap_offset[k];
    end
  end

  // stage W1, window advance
  // The first tap moves by less than two pixels a column, so the target word
  // is never more than one ahead of the window.
  assign advance = valid_w0 & (target_w0 != window_word);

  always_ff @(posedge clk) begin
    if (probe_w0) begin
      window_word <= target_w0;
    end else if (advance) begin
      window_word <= window_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    phase_w1 <= phase_w0;
    for (int k = 0; k < TAPS; k++) begin
      offset_w1[k] <= offset_w0[k];
    end
  end

  // prefetch
  // total counts stored words and reads in flight, so a read is issued only
  // when its word will have an entry.
  assign issue_read = fetching & ~read_word[8] & ((total != 3'(DEPTH)) | advance);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetching <= 1'b0;
    end else if (line_start) begin
      fetching <= 1'b0;
    end else if (probe_w0) begin
      fetching <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      read_word <= 9'd0;
    end else if (probe_w0) begin
      read_word <= {1'b0, target_w0};
    end else if (issue_read) begin
      read_word <= read_word + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      total <= 3'd0;
      count <= 3'd0;
    end else begin
      total <= total + 3'(issue_read) - 3'(advance);
      count <= count + 3'(read_arriving) - 3'(advance);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 4'd0;
      read_pending <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      read_enable <= {4{issue_read}} & (select_a | select_b);
      read_pending <= |read_enable;
      read_arriving <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_word[7:0];
  end

  // window entries, oldest word first
  assign arriving = {bank_word[bank_b], bank_word[bank_a]};
  assign load_index = count - 3'(advance);

  always_comb begin
    for (int j = 0; j < DEPTH - 1; j++) begin
      entry_above[j] = entry[j + 1];
    end
    entry_above[DEPTH - 1] = entry[DEPTH - 1];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (read_arriving && load_index == 3'(j)) begin
        entry[j] <= arriving;
      end else if (advance) begin
        entry[j] <= entry_above[j];
      end
    end
  end

  // stage T, tap select
  always_comb begin
    for (int j = 0; j < PIXELS; j++) begin
      window_a[j] = entry[j / 4][16 * (j % 4) +: 16];
      window_b[j] = entry[j / 4][64 + 16 * (j % 4) +: 16];
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_w1;
    for (int k = 0; k < TAPS; k++) begin
      pixels_a[16*k +: 16] <= window_a[offset_w1[k]];
      pixels_b[16*k +: 16] <= window_b[offset_w1[k]];
    end
  end

  // bank ports, reads first
  assign bank_read = read_enable;
  assign bank_write = write_request & ~read_enable;
  assign bank_enable = read_enable | write_request;
  assign write_grant = |bank_write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_address[9*b +: 9] = read_enable[b] ? {bank_high[b], read_address} : write_address;
    end
  end

  // overrun
  // A write into line A or B at or beyond the next word to fetch replaces
  // data that this line has not read yet.
  assign write_match = (|(write_request & select_a) & (write_address[8] == high_a))
                     | (|(write_request & select_b) & (write_address[8] == high_b));
  assign overrun_event = line_running & write_grant & write_match & ({1'b0, write_address[7:0]} >= read_word);

  always_ff @(posedge free_clk or negedge reset_n) begin
    if (!reset_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= overrun_event;
    end
  end

endmodule
