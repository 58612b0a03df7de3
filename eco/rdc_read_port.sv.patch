--- a/rtl/rdc_read_port.sv
+++ b/rtl/rdc_read_port.sv
@@ -94,17 +94,18 @@
   assign select_buffer = {select_head, head_pick[select_head]};
 
   // ISSUE
-  // At most three words are in flight between the address registers and the
-  // port, which the capture registers and the two-entry skid buffer hold
-  // without a stall reaching the SRAM. A word's place is free again five
-  // cycles after its issue, so the rate is three words in five cycles.
+  // At most five words are in flight between the address registers and the
+  // port, as many as the cycles from a word's issue until its place is free
+  // again, so a word is issued on every cycle while rd_ready is 1. The port
+  // register and the four-word buffer in front of it hold all five without a
+  // stall reaching the SRAM.
 
   logic [2:0] in_flight;
   logic       issue;
   logic       issue_last;
   logic       pop;
 
-  assign issue = active & (in_flight <= 3'd2);
+  assign issue = active & (in_flight <= 3'd4);
   assign issue_last = (address == last_address);
   assign pop = rd_valid & rd_ready;
 
@@ -212,8 +213,6 @@
   logic             c_first;
   logic             c_last;
   logic [5:0]       c_bits;
-  logic             push;
-  logic             skid_valid;
 
   for (genvar b = 0; b < 8; b++) begin : g_capture
     always_ff @(posedge clk) begin
@@ -223,15 +222,11 @@
     end
   end
 
-  assign push = c_valid & ~skid_valid;
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       c_valid <= 1'b0;
-    end else if (b_valid) begin
-      c_valid <= 1'b1;
-    end else if (push) begin
-      c_valid <= 1'b0;
+    end else begin
+      c_valid <= b_valid;
     end
   end
 
@@ -244,39 +239,57 @@
     end
   end
 
-  // SKID BUFFER AND PORT
-
-  logic [41:0] word_in;
-  logic [41:0] skid_word;
-  logic [41:0] out_word;
+  // BUFFER AND PORT
+  // Every capture word is written at write_pointer, even one that goes
+  // straight to the port register, and read_pointer then steps over it. This
+  // keeps rd_ready out of the write side.
+
+  logic [41:0]      word_in;
+  logic [3:0][41:0] buffer_word;
+  logic [1:0]       write_pointer;
+  logic [1:0]       read_pointer;
+  logic [2:0]       buffer_count;
+  logic             buffer_empty;
+  logic             port_load;
+  logic [41:0]      out_word;
 
   assign word_in = {capture[c_buffer], c_buffer[2:1], c_first, c_last, c_bits};
+  assign buffer_empty = (buffer_count == 3'd0);
+  assign port_load = (~rd_valid | pop) & (c_valid | ~buffer_empty);
+
+  for (genvar i = 0; i < 4; i++) begin : g_buffer
+    always_ff @(posedge clk) begin
+      if (c_valid & (write_pointer == 2'(i))) begin
+        buffer_word[i] <= word_in;
+      end
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      rd_valid <= 1'b0;
-      skid_valid <= 1'b0;
-      out_word <= 42'd0;
-    end else if (skid_valid) begin
-      if (pop) begin
-        out_word <= skid_word;
-        skid_valid <= 1'b0;
-      end
-    end else if (push) begin
-      if (~rd_valid | pop) begin
-        out_word <= word_in;
-        rd_valid <= 1'b1;
-      end else begin
-        skid_valid <= 1'b1;
+      write_pointer <= 2'd0;
+      read_pointer <= 2'd0;
+      buffer_count <= 3'd0;
+    end else begin
+      if (c_valid) begin
+        write_pointer <= write_pointer + 2'd1;
       end
-    end else if (pop) begin
-      rd_valid <= 1'b0;
+      if (port_load) begin
+        read_pointer <= read_pointer + 2'd1;
+      end
+      buffer_count <= buffer_count + {2'd0, c_valid} - {2'd0, port_load};
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (push & rd_valid & ~pop) begin
-      skid_word <= word_in;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rd_valid <= 1'b0;
+      out_word <= 42'd0;
+    end else if (port_load) begin
+      out_word <= buffer_empty ? word_in : buffer_word[read_pointer];
+      rd_valid <= 1'b1;
+    end else if (pop) begin
+      rd_valid <= 1'b0;
     end
   end
 
@@ -289,11 +302,21 @@
   // PIPELINE CHECKS
 
   always_ff @(posedge clk) begin
-    if (rst_n & b_valid) begin
-      capture_free : assert (~c_valid | push);
-    end
     if (rst_n) begin
-      flight_bound : assert (in_flight <= 3'd3);
+      flight_bound : assert (in_flight <= 3'd5);
+      words_kept : assert ({1'b0, in_flight} == 4'(a_valid) + 4'(b_valid) + 4'(c_valid)
+                           + {1'b0, buffer_count} + 4'(rd_valid));
+      buffer_pointers : assert (write_pointer - read_pointer == buffer_count[1:0]);
+    end
+    if (rst_n & c_valid) begin
+      buffer_write_full : assert (buffer_count != 3'd4);
+    end
+    if (rst_n & port_load & buffer_empty) begin
+      buffer_read_empty : assert (c_valid);
+    end
+    if (rst_n & select) begin
+      select_idle : assert (~(active & (select_buffer == current)));
+      select_finished : assert (~finishing[select_buffer]);
     end
   end
 
