diff -ru a/rtl/beam_port.sv b/rtl/beam_port.sv
--- a/rtl/beam_port.sv	2026-12-21 11:40:46.692505274 +0000
+++ b/rtl/beam_port.sv	2026-12-21 11:40:46.860417871 +0000
@@ -49,7 +49,8 @@
   logic        rx_frame;
   logic [15:0] rx_data;
   logic        status_strobe;
-  logic [11:0] status_word;
+  logic [12:0] status_word;
+  logic        flags_clear;
   logic [15:0] tx_data;
   logic        tx_frame;
   logic [11:0] egress_data;
@@ -134,6 +135,7 @@
     .control_ready        (control_ready),
     .control_word         (control_word),
     .control_pop          (control_pop),
+    .flags_clear          (flags_clear),
     .underrun_flag        (underrun_flag),
     .overrun_flag         (overrun_flag),
     .control_overflow_flag(control_overflow_flag)
@@ -299,6 +301,7 @@
     .underrun_flag        (underrun_flag),
     .overrun_flag         (overrun_flag),
     .control_overflow_flag(control_overflow_flag),
+    .flags_clear          (flags_clear),
     .beam_out_valid       (beam_out_valid),
     .beam_out_control     (beam_out_control),
     .beam_out_data        (beam_out_data)
diff -ru a/rtl/channelizer.sv b/rtl/channelizer.sv
--- a/rtl/channelizer.sv	2026-12-21 11:40:46.692574744 +0000
+++ b/rtl/channelizer.sv	2026-12-21 11:40:46.858801826 +0000
@@ -69,7 +69,7 @@
   logic [31:0][15:0] active_routing;
   logic [3:0][31:0][1:0] schedule_column;
   logic              status_valid;
-  logic [11:0]       status_word;
+  logic [12:0]       status_word;
 
   logic [3:0][1:0]  read_bank;
   logic [3:0][3:0]  read_pair;
diff -ru a/rtl/config_tables.sv b/rtl/config_tables.sv
--- a/rtl/config_tables.sv	2026-12-21 11:40:46.692781141 +0000
+++ b/rtl/config_tables.sv	2026-12-21 11:40:46.858034169 +0000
@@ -19,7 +19,7 @@
   output logic [31:0][7:0]      active_schedule,
   output logic [31:0][15:0]     active_routing,
   output logic                  status_valid,
-  output logic [11:0]           status_word
+  output logic [12:0]           status_word
 );
 
   // Straight through: output o reads bank o, group 0 covers 0 to 31 from source 0, the rest are empty.
@@ -51,7 +51,8 @@
   logic        pending_flag;
   logic        status_due;
   logic        status_launch_valid;
-  logic [11:0] status_launch_word;
+  logic [12:0] status_launch_word;
+  logic        clear_mark;
 
   logic        frame_next;
   logic        frame_start;
@@ -227,6 +228,16 @@
     end
   end
 
+  // Mark the first status word launched after a clear
+  // A clear that completes in a launch cycle marks the next word, as that word still shows the old flags.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      clear_mark <= 1'b0;
+    end else begin
+      clear_mark <= flag_clear || (clear_mark && !status_launch);
+    end
+  end
+
   // Launch the status word in the first control slot after each frame start
   assign status_launch = status_due && !sample_slot;
 
@@ -244,12 +255,12 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       status_launch_valid <= 1'b0;
-      status_launch_word <= 12'd0;
+      status_launch_word <= 13'd0;
       status_valid <= 1'b0;
-      status_word <= 12'd0;
+      status_word <= 13'd0;
     end else begin
       status_launch_valid <= status_launch;
-      status_launch_word <= {3'd0, pending_flag, truncated_flag, bad_flag, configuration};
+      status_launch_word <= {clear_mark, 3'd0, pending_flag, truncated_flag, bad_flag, configuration};
       status_valid <= status_launch_valid;
       status_word <= status_launch_word;
     end
diff -ru a/rtl/crossbar.sv b/rtl/crossbar.sv
--- a/rtl/crossbar.sv	2026-12-21 11:40:46.692904311 +0000
+++ b/rtl/crossbar.sv	2026-12-21 11:40:46.858517504 +0000
@@ -18,7 +18,7 @@
   input  logic [3:0]       sample_zero,
   input  logic [3:0]       sample_negate,
   input  logic             status_valid,
-  input  logic [11:0]      status_word,
+  input  logic [12:0]      status_word,
   output logic [3:0]       downstream_valid,
   output logic [3:0]       downstream_control,
   output logic [3:0]       downstream_frame,
@@ -122,7 +122,7 @@
           cross_valid[o] <= 1'b1;
           cross_control[o] <= 1'b1;
           cross_frame[o] <= 1'b0;
-          cross_data[o] <= {4'd0, status_word};
+          cross_data[o] <= {3'd0, status_word};
           cross_zero[o] <= 1'b0;
           cross_negate[o] <= 1'b0;
         end else begin
diff -ru a/rtl/egress.sv b/rtl/egress.sv
--- a/rtl/egress.sv	2026-12-21 11:40:46.693024236 +0000
+++ b/rtl/egress.sv	2026-12-21 11:40:46.861834693 +0000
@@ -7,10 +7,11 @@
   input  logic        rst_n,
   input  logic [11:0] egress_data,
   input  logic        status_strobe,
-  input  logic [11:0] status_word,
+  input  logic [12:0] status_word,
   input  logic        underrun_flag,
   input  logic        overrun_flag,
   input  logic        control_overflow_flag,
+  output logic        flags_clear,
   output logic        beam_out_valid,
   output logic        beam_out_control,
   output logic [11:0] beam_out_data
@@ -23,7 +24,7 @@
   logic        unused_page;
 
   logic        status_pending;
-  logic [11:0] status_held;
+  logic [12:0] status_held;
   logic        status_send;
 
   // Track slot timebase
@@ -45,7 +46,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_pending <= 1'b0;
-      status_held <= 12'd0;
+      status_held <= 13'd0;
     end else if (status_strobe) begin
       status_pending <= 1'b1;
       status_held <= status_word;
@@ -54,6 +55,9 @@
     end
   end
 
+  // Clear the own flags once a marked status word has gone out with them
+  assign flags_clear = status_send && status_held[12];
+
   // Load output register, adding own flags to the status word
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/ingress.sv b/rtl/ingress.sv
--- a/rtl/ingress.sv	2026-12-21 11:40:46.693161002 +0000
+++ b/rtl/ingress.sv	2026-12-21 11:40:48.986211492 +0000
@@ -13,6 +13,7 @@
   output logic        control_ready,
   output logic [11:0] control_word,
   input  logic        control_pop,
+  input  logic        flags_clear,
   output logic        underrun_flag,
   output logic        overrun_flag,
   output logic        control_overflow_flag
@@ -200,7 +201,8 @@
   assign control_ready = queue_count != 3'd0;
   assign control_word = queue_data[queue_read_index];
 
-  // Keep sticky flags
+  // Keep sticky flags until reset or a marked status word
+  // An event in the clearing cycle stands, so that it appears in the next status word.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stream_started <= 1'b0;
@@ -211,15 +213,9 @@
       if (slot_take) begin
         stream_started <= 1'b1;
       end
-      if (slot_underrun) begin
-        underrun_flag <= 1'b1;
-      end
-      if (sample_drop) begin
-        overrun_flag <= 1'b1;
-      end
-      if (command_drop) begin
-        control_overflow_flag <= 1'b1;
-      end
+      underrun_flag <= (underrun_flag && !flags_clear) || slot_underrun;
+      overrun_flag <= (overrun_flag && !flags_clear) || sample_drop;
+      control_overflow_flag <= (control_overflow_flag && !flags_clear) || command_drop;
     end
   end
 
diff -ru a/rtl/subband_rx.sv b/rtl/subband_rx.sv
--- a/rtl/subband_rx.sv	2026-12-21 11:40:46.693463338 +0000
+++ b/rtl/subband_rx.sv	2026-12-21 11:40:46.859564514 +0000
@@ -11,14 +11,14 @@
   output logic        rx_frame,
   output logic [15:0] rx_data,
   output logic        status_strobe,
-  output logic [11:0] status_word
+  output logic [12:0] status_word
 );
 
   logic        pin_valid;
   logic        pin_control;
   logic        pin_frame;
   logic [15:0] pin_data;
-  logic [3:0]  unused_status_high;
+  logic [2:0]  unused_status_high;
 
   // Register pins
   always_ff @(posedge clk or negedge rst_n) begin
@@ -40,7 +40,7 @@
   assign rx_frame = pin_frame;
   assign rx_data = pin_data;
   assign status_strobe = pin_valid && pin_control;
-  assign status_word = pin_data[11:0];
-  assign unused_status_high = pin_data[15:12];
+  assign status_word = pin_data[12:0];
+  assign unused_status_high = pin_data[15:13];
 
 endmodule
