# ------------------------------------------------------------------
# tb.patch   Testbench of ECO 1 on its own cases
# ------------------------------------------------------------------
--- a/tb/fafnir_cpr_tb.sv
+++ b/tb/fafnir_cpr_tb.sv
@@ -35,8 +35,10 @@
   localparam int          EXPECT_BITS      = 1156;
   localparam int          PREAMBLE_LINES   = 20;
   localparam int          SATURATE_REPEAT  = 70000;
+  localparam int          SATURATE_PERIOD  = 2;
   localparam int          REPORT_LIMIT     = 12;
   localparam int          MAX_LATENCY      = 40;
+  localparam string       CASE_DIR         = "build/eco1/src/tests/cases/";
 
   typedef logic [15:0] counter_set_t [BLOCKS];
 
@@ -258,9 +260,9 @@
     end
     for (int block = 0; block < BLOCKS; block++)
       count_pool[slot*BLOCKS + block] = 16'hDEAD;
-    $readmemh({"tests/cases/", name, ".stim.hex"},   stim_pool,   base);
-    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_pool, base);
-    $readmemh({"tests/cases/", name, ".counts.hex"}, count_pool,  slot*BLOCKS);
+    $readmemh({CASE_DIR, name, ".stim.hex"},   stim_pool,   base);
+    $readmemh({CASE_DIR, name, ".expect.hex"}, expect_pool, base);
+    $readmemh({CASE_DIR, name, ".counts.hex"}, count_pool,  slot*BLOCKS);
 
     length = 0;
     while (length < SLOT_LINES && !stim_pool[base + length][STIM_BITS-1])
@@ -350,12 +352,14 @@
   endfunction
 
   // Player request: lines first to last - 1 of one case, then its last
-  // line repeated, then optionally the splice into a second case.
+  // period lines repeated in turn, then optionally the splice into a
+  // second case.
   logic play_request = 1'b0;
   int   play_slot;
   int   play_first;
   int   play_last;
   int   play_repeat;
+  int   play_period;
   int   play_cut_slot;
 
   initial begin : player
@@ -367,7 +371,7 @@
         @(negedge clk);
 
       for (int line = play_first; line < play_last + play_repeat; line++) begin
-        source      = line < play_last ? line : play_last - 1;
+        source      = line < play_last ? line : play_last - play_period + (line - play_last) % play_period;
         player_line = line;
         drive_line(stim_pool[play_slot*SLOT_LINES + source]);
         @(negedge clk);
@@ -408,12 +412,14 @@
     end
   end
 
-  task automatic play_lines(int slot, int first, int last, int repeats = 0, int cut_slot = -1);
+  task automatic play_lines(int slot, int first, int last, int repeats = 0, int cut_slot = -1,
+                            int period = 1);
     spliced       = 1'b0;
     play_slot     = slot;
     play_first    = first;
     play_last     = last;
     play_repeat   = repeats;
+    play_period   = period;
     play_cut_slot = cut_slot;
     play_request  = 1'b1;
     wait (!play_request);
@@ -606,7 +612,7 @@
   task automatic run_saturate();
     int slot = load_case("saturate");
     start_up();
-    play_lines(slot, 0, slot_length[slot], SATURATE_REPEAT);
+    play_lines(slot, 0, slot_length[slot], SATURATE_REPEAT, -1, SATURATE_PERIOD);
     check_counters(case_counts(slot), "saturate counters");
   endtask
 
@@ -1221,6 +1227,8 @@
     if (test_name inside {"gaps", "extremes", "phase_ramp", "decision_carry", "reset_mid", "slips",
                           "random_traffic"}) begin
       run_data_case(test_name);
+      if (test_name == "slips")
+        run_data_case("slip_threshold");
       run_done = 1'b1;
     end
   end
