diff --git a/rtl/channelizer.sv b/rtl/channelizer.sv
index 5aeb34a..26fa01a 100644
--- a/rtl/channelizer.sv
+++ b/rtl/channelizer.sv
@@ -58,6 +58,7 @@ module channelizer (
   logic [3:0]       schedule_write;
   logic [3:0]       routing_write;
   logic [3:0]       commit;
+  logic [3:0]       clear;
   logic [3:0][4:0]  entry_index;
   logic [3:0][9:0]  entry_first;
   logic [3:0][4:0]  entry_second;
@@ -458,6 +459,7 @@ module channelizer (
     .schedule_write(schedule_write[0]),
     .routing_write (routing_write[0]),
     .commit        (commit[0]),
+    .clear         (clear[0]),
     .entry_index   (entry_index[0]),
     .entry_first   (entry_first[0]),
     .entry_second  (entry_second[0]),
@@ -473,6 +475,7 @@ module channelizer (
     .schedule_write(schedule_write[1]),
     .routing_write (routing_write[1]),
     .commit        (commit[1]),
+    .clear         (clear[1]),
     .entry_index   (entry_index[1]),
     .entry_first   (entry_first[1]),
     .entry_second  (entry_second[1]),
@@ -488,6 +491,7 @@ module channelizer (
     .schedule_write(schedule_write[2]),
     .routing_write (routing_write[2]),
     .commit        (commit[2]),
+    .clear         (clear[2]),
     .entry_index   (entry_index[2]),
     .entry_first   (entry_first[2]),
     .entry_second  (entry_second[2]),
@@ -503,6 +507,7 @@ module channelizer (
     .schedule_write(schedule_write[3]),
     .routing_write (routing_write[3]),
     .commit        (commit[3]),
+    .clear         (clear[3]),
     .entry_index   (entry_index[3]),
     .entry_first   (entry_first[3]),
     .entry_second  (entry_second[3]),
@@ -520,6 +525,7 @@ module channelizer (
     .schedule_write (schedule_write),
     .routing_write  (routing_write),
     .commit         (commit),
+    .clear          (clear),
     .entry_index    (entry_index),
     .entry_first    (entry_first),
     .entry_second   (entry_second),
diff --git a/rtl/config_parser.sv b/rtl/config_parser.sv
index a02c844..c0ad580 100644
--- a/rtl/config_parser.sv
+++ b/rtl/config_parser.sv
@@ -8,6 +8,7 @@ module config_parser (
   output logic        schedule_write,
   output logic        routing_write,
   output logic        commit,
+  output logic        clear,
   output logic [4:0]  entry_index,
   output logic [9:0]  entry_first,
   output logic [4:0]  entry_second,
@@ -18,6 +19,7 @@ module config_parser (
   localparam logic [1:0] SCHEDULE = 2'd1;
   localparam logic [1:0] ROUTING = 2'd2;
   localparam logic [1:0] COMMIT = 2'd3;
+  localparam logic [1:0] CLEAR = 2'd0;
 
   logic        packet_open;
   logic [1:0]  packet_kind;
@@ -43,11 +45,11 @@ module config_parser (
   // Decode the word
   assign header = word[11];
   assign opcode = word[10:8];
-  assign opcode_known = (opcode == 3'd1) || (opcode == 3'd2) || (opcode == 3'd3);
+  assign opcode_known = (opcode == 3'd1) || (opcode == 3'd2) || (opcode == 3'd3) || (opcode == 3'd4);
 
   // Find unused bits that are set
   always_comb begin
-    if (opcode == 3'd3) begin
+    if (opcode == 3'd3 || opcode == 3'd4) begin
       header_unused = word[7:0] != 8'd0;
     end else begin
       header_unused = word[7:5] != 3'd0;
@@ -105,12 +107,14 @@ module config_parser (
       schedule_write <= 1'b0;
       routing_write <= 1'b0;
       commit <= 1'b0;
+      clear <= 1'b0;
       bad_packet <= 1'b0;
       truncated <= 1'b0;
     end else begin
       schedule_write <= 1'b0;
       routing_write <= 1'b0;
       commit <= 1'b0;
+      clear <= 1'b0;
       bad_packet <= 1'b0;
       truncated <= 1'b0;
       if (word_valid && header) begin
@@ -129,6 +133,7 @@ module config_parser (
         schedule_write <= packet_good && (packet_kind == SCHEDULE);
         routing_write <= packet_good && (packet_kind == ROUTING);
         commit <= packet_good && (packet_kind == COMMIT);
+        clear <= packet_good && (packet_kind == CLEAR);
         bad_packet <= !packet_good;
       end else if (word_valid) begin
         word_count <= word_count + 2'd1;
diff --git a/rtl/config_tables.sv b/rtl/config_tables.sv
index 285a922..c58b15e 100644
--- a/rtl/config_tables.sv
+++ b/rtl/config_tables.sv
@@ -10,6 +10,7 @@ module config_tables (
   input  logic [3:0]            schedule_write,
   input  logic [3:0]            routing_write,
   input  logic [3:0]            commit,
+  input  logic [3:0]            clear,
   input  logic [3:0][4:0]       entry_index,
   input  logic [3:0][9:0]       entry_first,
   input  logic [3:0][4:0]       entry_second,
@@ -60,6 +61,7 @@ module config_tables (
   logic        table_request;
   logic        commit_accept;
   logic        rejected;
+  logic        flag_clear;
   logic        status_launch;
 
   // Decode the read-side frame start
@@ -74,6 +76,7 @@ module config_tables (
   assign table_request = (schedule_write != 4'd0) || (routing_write != 4'd0);
   assign commit_accept = commit_request && !commit_pending;
   assign rejected = commit_pending && (commit_request || table_request);
+  assign flag_clear = clear != 4'd0;
 
   // Find each beam's routing shift
   always_comb begin
@@ -210,16 +213,17 @@ module config_tables (
     end
   end
 
-  // Keep the sticky flags
+  // Keep the sticky flags until reset or a clear packet
+  // A flag set by a packet that completes in the clear's own cycle, on any beam, stands.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       bad_flag <= 1'b0;
       truncated_flag <= 1'b0;
       pending_flag <= 1'b0;
     end else begin
-      bad_flag <= bad_flag || (bad_packet != 4'd0);
-      truncated_flag <= truncated_flag || (truncated != 4'd0);
-      pending_flag <= pending_flag || rejected;
+      bad_flag <= (bad_flag && !flag_clear) || (bad_packet != 4'd0);
+      truncated_flag <= (truncated_flag && !flag_clear) || (truncated != 4'd0);
+      pending_flag <= (pending_flag && !flag_clear) || rejected;
     end
   end
 
