diff -ruN a/flow/rtl_files.txt b/flow/rtl_files.txt
--- a/flow/rtl_files.txt	2026-12-27 01:41:38.000000000 +0000
+++ b/flow/rtl_files.txt	2026-12-27 02:37:55.989979442 +0000
@@ -6,6 +6,7 @@
 rtl/det_fifo.sv
 rtl/line_writer.sv
 rtl/line_tracker.sv
+rtl/map_range_check.sv
 rtl/column_mapper.sv
 rtl/line_reader.sv
 rtl/interpolator.sv
diff -ruN a/rtl/column_mapper.sv b/rtl/column_mapper.sv
--- a/rtl/column_mapper.sv	2026-12-27 01:41:38.000000000 +0000
+++ b/rtl/column_mapper.sv	2026-12-27 02:37:55.982211554 +0000
@@ -41,7 +41,10 @@
   output logic        column_first,
   output logic        column_last,
   output logic [26:8] position_hi,
-  output logic [26:8] position_lo
+  output logic [26:8] position_lo,
+
+  output logic        map_range_hi,
+  output logic        map_range_lo
 );
 
   localparam int HALF = (TAPS - 1) / 2;
@@ -257,4 +260,21 @@
     column_last <= stage_last[2];
   end
 
+  // map range flags
+  // The check takes only flops and the SRAM capture data, so its compare stays
+  // out of the cycle of the map read and the position add.
+  map_range_check u_range_check (
+    .clk(clk),
+    .reset_n(reset_n),
+    .stage_valid(stage_valid[2]),
+    .stage_first(stage_first[2]),
+    .stage_odd(stage_odd[2]),
+    .odd_correction(odd_correction),
+    .sram_read_data(sram_read_data[31:0]),
+    .line_step_hi(line_step_hi),
+    .line_step_lo(line_step_lo),
+    .map_range_hi(map_range_hi),
+    .map_range_lo(map_range_lo)
+  );
+
 endmodule
diff -ruN a/rtl/map_range_check.sv b/rtl/map_range_check.sv
--- a/rtl/map_range_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/map_range_check.sv	2026-12-27 02:37:55.982711642 +0000
@@ -0,0 +1,69 @@
+module map_range_check (
+  input  logic        clk,
+  input  logic        reset_n,
+
+  input  logic        stage_valid,
+  input  logic        stage_first,
+  input  logic        stage_odd,
+  input  logic [31:0] odd_correction,
+  input  logic [31:0] sram_read_data,
+  input  logic [12:0] line_step_hi,
+  input  logic [12:0] line_step_lo,
+
+  output logic        map_range_hi,
+  output logic        map_range_lo
+);
+
+  logic signed [15:0] correction_hi;
+  logic signed [15:0] correction_lo;
+  logic signed [15:0] range_correction_hi;
+  logic signed [15:0] range_correction_lo;
+  logic signed [15:0] range_previous_hi;
+  logic signed [15:0] range_previous_lo;
+  logic               range_check;
+  logic signed [17:0] difference_hi;
+  logic signed [17:0] difference_lo;
+
+  // correction used in stage A
+  assign correction_hi = stage_odd ? odd_correction[15:0] : sram_read_data[15:0];
+  assign correction_lo = stage_odd ? odd_correction[31:16] : sram_read_data[31:16];
+
+  // column pair
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      range_correction_hi <= '0;
+      range_correction_lo <= '0;
+      range_previous_hi <= '0;
+      range_previous_lo <= '0;
+    end else if (stage_valid) begin
+      range_correction_hi <= correction_hi;
+      range_correction_lo <= correction_lo;
+      range_previous_hi <= range_correction_hi;
+      range_previous_lo <= range_correction_lo;
+    end
+  end
+
+  // column 0 is skipped, which keeps every pair inside one line
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      range_check <= 1'b0;
+    end else begin
+      range_check <= stage_valid & ~stage_first;
+    end
+  end
+
+  // advance per column, in [0, 2) pixels
+  assign difference_hi = 18'(line_step_hi) + 18'(range_correction_hi) - 18'(range_previous_hi);
+  assign difference_lo = 18'(line_step_lo) + 18'(range_correction_lo) - 18'(range_previous_lo);
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      map_range_hi <= 1'b0;
+      map_range_lo <= 1'b0;
+    end else begin
+      map_range_hi <= range_check & (difference_hi < 18'sd0 || difference_hi >= 18'sd8192);
+      map_range_lo <= range_check & (difference_lo < 18'sd0 || difference_lo >= 18'sd8192);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/ranomafana_ders.sv b/rtl/ranomafana_ders.sv
--- a/rtl/ranomafana_ders.sv	2026-12-27 01:41:38.000000000 +0000
+++ b/rtl/ranomafana_ders.sv	2026-12-27 02:37:55.982492982 +0000
@@ -106,6 +106,8 @@
 
   logic          range_hi;
   logic          range_lo;
+  logic          map_range_hi;
+  logic          map_range_lo;
   logic          missed_line;
   logic          tracker_overrun_hi;
   logic          tracker_overrun_lo;
@@ -389,6 +391,8 @@
     .map_read_data(map_read_data),
     .range_hi(range_hi),
     .range_lo(range_lo),
+    .map_range_hi(map_range_hi),
+    .map_range_lo(map_range_lo),
     .missed_line(missed_line),
     .overrun_hi(overrun_hi),
     .overrun_lo(overrun_lo),
@@ -686,7 +690,9 @@
     .column_first(column_first),
     .column_last(column_last),
     .position_hi(position_hi),
-    .position_lo(position_lo)
+    .position_lo(position_lo),
+    .map_range_hi(map_range_hi),
+    .map_range_lo(map_range_lo)
   );
 
   // high-energy datapath
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-27 01:41:38.000000000 +0000
+++ b/rtl/register_file.sv	2026-12-27 02:37:55.982556230 +0000
@@ -55,6 +55,8 @@
 
   input  logic        range_hi,
   input  logic        range_lo,
+  input  logic        map_range_hi,
+  input  logic        map_range_lo,
   input  logic        missed_line,
   input  logic        overrun_hi,
   input  logic        overrun_lo,
@@ -103,6 +105,10 @@
   logic        status_clear;
   logic [6:0]  status_event;
   logic [6:0]  sticky;
+  logic        map_range_write;
+  logic        map_range_write_seen;
+  logic        map_range_clear;
+  logic [1:0]  map_range;
   logic [15:0] line_count;
 
   // handshake
@@ -313,7 +319,7 @@
     read_value = {32{map_select}} & map_read_data;
     read_value = read_value | {20'd0, {12{coef_select}} & coef_current};
     read_value = read_value | {31'd0, register_select[0] & enable};
-    read_value = read_value | {22'd0, {10{register_select[1]}} & {line_queued, line_active, 1'b0, sticky}};
+    read_value = read_value | {20'd0, {12{register_select[1]}} & {map_range, line_queued, line_active, 1'b0, sticky}};
     read_value = read_value | {16'd0, {16{register_select[2]}} & tick_rate};
     read_value = read_value | {28'd0, {4{register_select[3]}} & 4'(TAPS)};
     read_value = read_value | {16'd0, {16{register_select[4]}} & delay_hi};
@@ -348,6 +354,28 @@
     end
   end
 
+  // The map range flags clear through byte lane 1 and keep their own
+  // first-cycle flop, because a write with lane 0 low never sets
+  // status_write_seen and would clear in both clk_core cycles.
+  assign map_range_write = write_pending & register_select[1] & write_strobe[1];
+  assign map_range_clear = map_range_write & ~map_range_write_seen;
+
+  always_ff @(posedge clk_core or negedge reset_core_n) begin
+    if (!reset_core_n) begin
+      map_range_write_seen <= 1'b0;
+    end else begin
+      map_range_write_seen <= map_range_write;
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge reset_core_n) begin
+    if (!reset_core_n) begin
+      map_range <= '0;
+    end else begin
+      map_range <= {map_range_lo, map_range_hi} | map_range & ~({2{map_range_clear}} & write_data[11:10]);
+    end
+  end
+
   always_ff @(posedge clk_core or negedge reset_core_n) begin
     if (!reset_core_n) begin
       line_count <= '0;
