--- a/tb/rdc_top_tb.sv
+++ b/tb/rdc_top_tb.sv
@@ -539,7 +539,7 @@
   endtask
 
   // READ PORT AGENT
-  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_SLOW, READY_BURSTY} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_SLOW, READY_BURSTY, READY_GAPS} ready_mode_t;
 
   ready_mode_t ready_mode = READY_ALWAYS;
   int          ready_percent = 100;
@@ -555,6 +555,13 @@
   logic [41:0] held_fields;
   bit          reset_dropped = 1'b0;
   real         last_word_time = 0.0;
+  int          gap_count = 0;          // READY_GAPS: gaps so far
+  int          gap_left = 0;           // READY_GAPS: cycles left in this phase
+  bit          gap_low = 1'b0;
+  int          last_pop_edge = 0;      // dclk edge of the latest transfer
+  int          stall_run = 0;
+  int          resume_pops = 0;
+  int          stall_resumes = 0;      // stalls of 5 or more, then 2 pops
 
   function automatic bit ready_next();
     ready_phase++;
@@ -563,6 +570,16 @@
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
@@ -593,6 +610,7 @@
     segment_words[h].push_back(rd_data);
     words_seen++;
     last_word_time = $realtime;
+    last_pop_edge = dclk_count + 1;
     if (segment_words[h].size() > SEG_WORDS)
       fail("read_length", $sformatf("head %0d: segment longer than %0d words", h, SEG_WORDS));
     if (!rd_last) begin
@@ -637,6 +655,15 @@
         end
         held = (rd_valid === 1'b1) && !rd_ready;
         held_fields = fields;
+        if (rd_valid === 1'b1 && rd_ready) begin
+          if (stall_run >= 5) resume_pops = 1;
+          else if (resume_pops > 0) resume_pops++;
+          if (resume_pops == 2) stall_resumes++;
+          stall_run = 0;
+        end else begin
+          stall_run = (rd_valid === 1'b1) ? stall_run + 1 : 0;
+          resume_pops = 0;
+        end
         if (rd_valid === 1'b1 && rd_ready) accept_word();
         else if (rd_valid !== 1'b0 && rd_valid !== 1'b1) fail("read_x", "rd_valid is unknown after reset");
       end
