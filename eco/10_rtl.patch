--- a/rtl/tde.sv
+++ b/rtl/tde.sv
@@ -41,6 +41,7 @@
 
   // configuration
   config_bank_t [1:0] bank;
+  logic [1:0]         bank_dither_off;
   logic               frame_start;
   logic               frame_start_bank;
   logic               frame_release;
@@ -118,6 +119,7 @@
     .tile_in_valid      (tile_in_valid),
     .tile_in_ready      (tile_in_ready),
     .bank               (bank),
+    .bank_dither_off    (bank_dither_off),
     .frame_start        (frame_start),
     .frame_start_bank   (frame_start_bank),
     .frame_release      (frame_release),
@@ -271,6 +273,7 @@
     .reset_n              (reset_n),
     .scan_en              (scan_en),
     .bank                 (bank),
+    .bank_dither_off      (bank_dither_off),
     .buffer_tile          (buffer_tile),
     .entry_valid          (entry_valid),
     .entry_dy             (entry_dy),
--- a/rtl/tde_blend.sv
+++ b/rtl/tde_blend.sv
@@ -14,6 +14,7 @@
   input  config_bank_t [1:0]      bank,
   input  tile_t [1:0]             buffer_tile,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [1:0]              bank_dither_off,
 
   input  logic [1:0][3:0]         entry_valid,
   input  logic [4:0]              entry_dy [2][4],
@@ -407,7 +408,8 @@
     stage2_slope         <= $signed({1'b0, stage1_knot_high[stage1_pixel]})
                           - $signed({1'b0, stage1_knot_low[stage1_pixel]});
     stage2_fraction      <= stage1_fraction;
-    stage2_dither        <= DITHER[{stage1_row_phase, dither_column, 2'd0} +: 4];
+    stage2_dither        <= bank_dither_off[stage1_bank] ? 4'd8
+                          : DITHER[{stage1_row_phase, dither_column, 2'd0} +: 4];
     stage2_tile_last     <= stage1_tile_last && stage1_pixel == 3'd7;
     stage2_frame_last    <= stage1_frame_last;
     stage2_buffer        <= stage1_buffer;
--- a/rtl/tde_config.sv
+++ b/rtl/tde_config.sv
@@ -10,6 +10,7 @@
   output logic               tile_in_ready,
 
   output config_bank_t [1:0] bank,
+  output logic [1:0]         bank_dither_off,
   output logic               frame_start,
   output logic               frame_start_bank,
   input  logic               frame_release,
@@ -70,6 +71,7 @@
   logic [3:0]           staging_sad_shift;
   logic [3:0]           staging_margin_shift;
   logic [3:0]           staging_dither_phase;
+  logic                 staging_dither_off;
   logic                 staging_scene_cut;
   logic [3:0][8:0][7:0] staging_knot;
   config_bank_t         staged;
@@ -230,6 +232,7 @@
       staging_sad_shift    <= '0;
       staging_margin_shift <= '0;
       staging_dither_phase <= '0;
+      staging_dither_off   <= 1'b0;
       staging_scene_cut    <= 1'b0;
       staging_knot         <= '0;
     end else begin
@@ -243,7 +246,10 @@
           staging_margin_shift <= write_value[3:0];
           staging_sad_shift    <= write_value[7:4];
         end
-        8'h06: staging_dither_phase <= write_value[3:0];
+        8'h06: begin
+          staging_dither_phase <= write_value[3:0];
+          staging_dither_off   <= write_value[4];
+        end
         8'h07: staging_scene_cut <= write_value[0];
         default: ;
       endcase
@@ -276,6 +282,7 @@
 
   for (genvar index = 0; index < 2; index++) begin : g_bank
     config_bank_t held;
+    logic         held_dither_off;
 
     tde_clock_gate u_bank_gate (
       .clk       (clk),
@@ -285,10 +292,12 @@
     );
 
     always_ff @(posedge bank_clk[index]) begin
-      held <= staged;
+      held            <= staged;
+      held_dither_off <= staging_dither_off;
     end
 
-    assign bank[index] = held;
+    assign bank[index]            = held;
+    assign bank_dither_off[index] = held_dither_off;
   end
 
   // tile position, from the staging set at a frame head and the bank after it
