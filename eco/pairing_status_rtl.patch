diff -ru a/rtl/rrf_config_registers.sv b/rtl/rrf_config_registers.sv
--- a/rtl/rrf_config_registers.sv
+++ b/rtl/rrf_config_registers.sv
@@ -11,6 +11,8 @@
   output logic              access_error,
 
   input  logic              block_idle,
+  input  logic              seed_stored,
+  input  logic              event_waiting,
   input  logic [15:0]       events_stored,
   input  logic [15:0]       results_sent,
 
@@ -27,7 +29,7 @@
   input  logic [31:0]       engine_config_read_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5252_4601;
+  localparam logic [31:0] IDENTIFIER = 32'h5252_4602;
   localparam logic [7:0] MIN_HITS_RESET = 8'd4;
 
   logic identifier_select;
@@ -121,6 +123,8 @@
     end
     if (status_select) begin
       access_read_data[0] = block_idle;
+      access_read_data[1] = seed_stored;
+      access_read_data[2] = event_waiting;
     end
     if (counts_select) begin
       access_read_data = {results_sent, events_stored};
diff -ru a/rtl/rrf_seed_buffer.sv b/rtl/rrf_seed_buffer.sv
--- a/rtl/rrf_seed_buffer.sv
+++ b/rtl/rrf_seed_buffer.sv
@@ -14,7 +14,11 @@
   output logic [31:0] seed_word0,
   output logic [31:0] seed_word1,
   output logic        seed_length,
-  input  logic        seed_pop
+  input  logic        seed_pop,
+
+  // a stored seed that has not left with its event, counting the seed that is
+  // fetched after a pop, so that the flag holds between a pop and the next head
+  output logic        seed_stored
 );
 
   logic        input_push;
@@ -236,6 +240,7 @@
   assign seed_word0 = {4'd0, head_word0};
   assign seed_word1 = head_word1;
   assign seed_length = head_length;
+  assign seed_stored = read_claimed || read_start;
 
   pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n) !seed_pop || head_valid);
   one_closing_write: assert property (@(posedge clk) disable iff (!rst_n) !(input_pop && store_beat && beat_last) || !word0_pending);
diff -ru a/rtl/rrf_top.sv b/rtl/rrf_top.sv
--- a/rtl/rrf_top.sv
+++ b/rtl/rrf_top.sv
@@ -96,6 +96,8 @@
   logic [15:0]              event_sequence;
   logic                     event_pop;
   logic                     events_pending;
+  logic                     seed_stored;
+  logic                     event_waiting;
 
   logic                     slot_available;
   logic                     slot_reserve;
@@ -211,6 +213,8 @@
     .access_read_data(access_read_data),
     .access_error(registers_error),
     .block_idle(block_idle),
+    .seed_stored(seed_stored),
+    .event_waiting(event_waiting),
     .events_stored(events_stored),
     .results_sent(results_sent),
     .run(run),
@@ -275,9 +279,13 @@
     .seed_word0(seed_word0),
     .seed_word1(seed_word1),
     .seed_length(seed_length),
-    .seed_pop(event_pop)
+    .seed_pop(event_pop),
+    .seed_stored(seed_stored)
   );
 
+  // pairing status: a stored event with no stored seed
+  assign event_waiting = events_pending && !seed_stored;
+
   rrf_descriptor_fifo u_descriptor_fifo (
     .clk(clk),
     .rst_n(core_rst_n),
