module line_writer (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        reset_n,

  input  logic        fifo_not_empty,
  input  logic        fifo_flushing,
  input  logic [63:0] fifo_word,
  input  logic        fifo_word_sol,
  output logic        fifo_pop,

  output logic [3:0]  write_request,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,

  output logic        gate_enable,
  output logic        first_word,
  output logic        line_complete,
  output logic        lost
);

  logic [2:0]  slot;
  logic        line_open;
  logic [7:0]  word_count;
  logic [7:0]  word_index;
  logic        store;
  logic        last_word;
  logic        lost_event;

  logic [3:0]  incoming_request;
  logic [3:0]  request [2];
  logic [8:0]  address [2];
  logic [63:0] data [2];
  logic        first [2];
  logic        last [2];
  logic        occupied [2];
  logic        advance;
  logic        load_second;

  // incoming word
  // A word is popped whenever the buffer will have room for it, and words
  // outside a line are popped and dropped.
  assign occupied[0] = |request[0];
  assign occupied[1] = |request[1];
  assign fifo_pop = fifo_not_empty & (~occupied[1] | write_grant);
  assign store = fifo_pop & (fifo_word_sol | line_open);
  assign word_index = fifo_word_sol ? 8'd0 : word_count;
  assign last_word = &word_index;
  assign incoming_request = {4{store}} & (4'b0001 << slot[1:0]);

  // line state
  // The slot moves on when the 256th word is taken, so a line that is cut
  // short leaves its slot to the next line.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_open <= 1'b0;
      slot <= 3'd0;
    end else if (fifo_flushing) begin
      line_open <= 1'b0;
    end else if (store) begin
      line_open <= ~last_word;
      if (last_word) begin
        slot <= slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      word_count <= word_index + 8'd1;
    end
  end

  // write buffer, head entry 0 at the banks
  assign advance = write_grant | ~occupied[0];
  assign load_second = (advance == occupied[1]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request[0] <= 4'd0;
      request[1] <= 4'd0;
    end else begin
      if (advance) begin
        request[0] <= occupied[1] ? request[1] : incoming_request;
      end
      if (load_second) begin
        request[1] <= incoming_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      address[0] <= occupied[1] ? address[1] : {slot[2], word_index};
      data[0] <= occupied[1] ? data[1] : fifo_word;
      first[0] <= occupied[1] ? first[1] : fifo_word_sol;
      last[0] <= occupied[1] ? last[1] : last_word;
    end
    if (load_second) begin
      address[1] <= {slot[2], word_index};
      data[1] <= fifo_word;
      first[1] <= fifo_word_sol;
      last[1] <= last_word;
    end
  end

  assign write_request = request[0];
  assign write_address = address[0];
  assign write_data = data[0];

  // events and gate enable
  assign lost_event = fifo_pop & (fifo_word_sol ? line_open : ~line_open) | fifo_flushing & line_open;

  always_ff @(posedge free_clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_enable <= 1'b0;
      first_word <= 1'b0;
      line_complete <= 1'b0;
      lost <= 1'b0;
    end else begin
      gate_enable <= fifo_not_empty | occupied[0] | fifo_flushing;
      first_word <= write_grant & first[0];
      line_complete <= write_grant & last[0];
      lost <= lost_event;
    end
  end

endmodule
