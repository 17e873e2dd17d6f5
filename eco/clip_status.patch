--- a/rtl/top/drain_sum.sv
+++ b/rtl/top/drain_sum.sv
@@ -1,7 +1,8 @@
 // Drain-and-sum. The four drain buses are registered, added pairwise (u_part0 with
 // u_part1, u_part2 with u_part3) and then added across the halves, one registered
 // step each, and the sums are clipped to 14-bit DAC codes. Two 64-bit words a
-// cycle go into the macros of the claimed shot buffer.
+// cycle go into the macros of the claimed shot buffer. code_clipped flags the
+// cycles in which any of the eight codes is clipped as the codes load.
 module drain_sum (
   input  logic              clk,
   input  logic              rst_n,
@@ -11,7 +12,8 @@
   output logic              write_enable,
   output logic [7:0]        write_address,
   output logic [127:0]      write_data,
-  output logic              drain_done
+  output logic              drain_done,
+  output logic              code_clipped
 );
 
   logic                    capture_clk;
@@ -26,6 +28,7 @@
   logic                    code_clk;
   logic [7:0][13:0]        code;
   logic [7:0][15:0]        total;
+  logic [7:0]              bin_clipped;
 
   // Drain bus registers
   paola_clock_gate u_capture_gate (
@@ -73,12 +76,18 @@
     .gated_clk (code_clk)
   );
 
+  for (genvar b = 0; b < 8; b++) begin : g_clip
+    assign bin_clipped[b] = total[b][15:14] != 2'd0;
+  end
+
   always_ff @(posedge code_clk) begin
     for (int b = 0; b < 8; b++) begin
-      code[b] <= (total[b][15:14] != 2'd0) ? 14'h3FFF : total[b][13:0];
+      code[b] <= bin_clipped[b] ? 14'h3FFF : total[b][13:0];
     end
   end
 
+  assign code_clipped = pair_valid & (|bin_clipped);
+
   // Shot buffer words
   for (genvar b = 0; b < 8; b++) begin : g_word
     assign write_data[16*b +: 16] = {2'b00, code[b]};
--- a/rtl/top/paola_lwr.sv
+++ b/rtl/top/paola_lwr.sv
@@ -55,6 +55,7 @@
   logic [7:0]        drain_address;
   logic [127:0]      drain_codes;
   logic              drain_done;
+  logic              code_clipped;
   logic [1:0]        shot_take;
   logic [1:0]        shot_release;
   logic [1:0]        shot_ready;
@@ -133,6 +134,7 @@
     .tile_error     (tile_error),
     .underrun       (underrun),
     .overrun        (overrun),
+    .code_clipped   (code_clipped),
     .cfg_valid      (cfg_valid),
     .cfg_write      (cfg_write),
     .cfg_addr       (cfg_addr),
@@ -293,7 +295,8 @@
     .write_enable  (drain_write),
     .write_address (drain_address),
     .write_data    (drain_codes),
-    .drain_done    (drain_done)
+    .drain_done    (drain_done),
+    .code_clipped  (code_clipped)
   );
 
   // Shot buffers and DAC
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -23,6 +23,7 @@
   input  logic             tile_error,
   input  logic             underrun,
   input  logic             overrun,
+  input  logic             code_clipped,
   output logic [3:0]       cfg_valid,
   output logic             cfg_write,
   output logic [9:0]       cfg_addr,
@@ -52,6 +53,8 @@
   logic                   top_write;
   logic [3:0]             count_event;
   logic [3:0][15:0]       counter;
+  logic                   status_write;
+  logic                   clipped;
 
   // Request crossing
   paola_sync2 u_request_sync (
@@ -123,7 +126,7 @@
       case (cfg_addr[7:0])
         8'h00: top_value = BLOCK_ID;
         8'h01: top_value = {15'd0, enable};
-        8'h02: top_value = {13'd0, playing, shot_ready, clearing};
+        8'h02: top_value = {12'd0, clipped, playing, shot_ready, clearing};
         8'h03: top_value = counter[0];
         8'h04: top_value = counter[1];
         8'h05: top_value = counter[2];
@@ -162,6 +165,20 @@
     end
   end
 
+  // Clipped-code flag, cleared by a write to STATUS. A clip at the edge of the
+  // write wins, so no clip goes unreported.
+  assign status_write = top_write & (cfg_addr[7:0] == 8'h02);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clipped <= 1'b0;
+    end else if (code_clipped) begin
+      clipped <= 1'b1;
+    end else if (status_write) begin
+      clipped <= 1'b0;
+    end
+  end
+
   // Saturating event counters, cleared by a write
   assign count_event = {overrun, underrun, tile_error, tile_rendered};
 
