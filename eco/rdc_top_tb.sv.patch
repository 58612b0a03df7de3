--- a/tb/rdc_top_tb.sv
+++ b/tb/rdc_top_tb.sv
@@ -539,7 +539,7 @@
   endtask
 
   // READ PORT AGENT
-  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_SLOW, READY_BURSTY} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_SLOW, READY_BURSTY, READY_GAPS} ready_mode_t;
 
   ready_mode_t ready_mode = READY_ALWAYS;
   int          ready_percent = 100;
@@ -555,6 +555,9 @@
   logic [41:0] held_fields;
   bit          reset_dropped = 1'b0;
   real         last_word_time = 0.0;
+  int          gap_count = 0;          // READY_GAPS: gaps so far
+  int          gap_left = 0;           // READY_GAPS: cycles left in this phase
+  bit          gap_low = 1'b0;
 
   function automatic bit ready_next();
     ready_phase++;
@@ -563,6 +566,16 @@
       READY_RANDOM: return random_range(1, 100) <= ready_percent;
       READY_SLOW:   return (ready_phase % ready_period) == 0;
       READY_BURSTY: return ((ready_phase / 37) % 3) != 0 && random_range(1, 100) <= ready_percent;
+      READY_GAPS: begin
+        // low for 5 to 9 cycles, then high for 2 or 3
+        if (gap_left == 0) begin
+          gap_low = !gap_low;
+          gap_left = gap_low ? 5 + gap_count % 5 : 2 + gap_count % 2;
+          if (!gap_low) gap_count++;
+        end
+        gap_left--;
+        return !gap_low;
+      end
       default:      return 1'b1;
     endcase
   endfunction
