// New logic of ECO 1 with the hierarchy of the patched design, so that
// flattening names its registers u_mapper.u_range_check.* and u_regs.*.
// The register file part holds the exact forms of the patch with the
// address decode written out for a read and for a write.
module eco_column_mapper (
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
  map_range_check u_range_check (.*);
endmodule

module eco_register_file (
  input  logic         clk_core,
  input  logic         reset_core_n,
  input  logic         map_range_hi,
  input  logic         map_range_lo,
  input  logic         write_pending,
  input  logic         read_pending,
  input  logic         map_request,
  input  logic         map_done,
  input  logic [12:2]  write_address,
  input  logic [12:2]  read_address,
  input  logic [3:0]   write_strobe,
  input  logic [31:0]  write_data,
  output logic [11:10] status_read_data
);
  logic       map_range_write;
  logic       map_range_write_seen;
  logic       map_range_clear;
  logic [1:0] map_range;
  logic       status_read;

  // write_pending & register_select[1] & write_strobe[1]
  assign map_range_write = write_pending & (write_address == 11'd1) & write_strobe[1];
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

  // finish_read & register_select[1]; the script ORs this into axi_rdata[11:10]
  assign status_read = ~write_pending & (read_pending | map_request & map_done) & (read_address == 11'd1);
  assign status_read_data = {2{status_read}} & map_range;
endmodule

module map_range_eco (
  input  logic         clk_map,
  input  logic         clk_core,
  input  logic         reset_core_n,
  input  logic         stage_valid,
  input  logic         stage_first,
  input  logic         stage_odd,
  input  logic [31:0]  odd_correction,
  input  logic [31:0]  sram_read_data,
  input  logic [12:0]  line_step_hi,
  input  logic [12:0]  line_step_lo,
  input  logic         map_done,
  input  logic         write_pending,
  input  logic         read_pending,
  input  logic         map_request,
  input  logic [12:2]  write_address,
  input  logic [12:2]  read_address,
  input  logic [3:0]   write_strobe,
  input  logic [31:0]  write_data,
  output logic [11:10] status_read_data
);
  logic map_range_hi;
  logic map_range_lo;

  eco_column_mapper u_mapper (
    .clk(clk_map),
    .reset_n(reset_core_n),
    .*
  );

  eco_register_file u_regs (.*);
endmodule
