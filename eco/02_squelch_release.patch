diff -ruN a/rtl/str_squelch.sv b/rtl/str_squelch.sv
--- a/rtl/str_squelch.sv
+++ b/rtl/str_squelch.sv
@@ -2,9 +2,9 @@
 // writes back compares the magnitude of its new rate with the carrier's
 // threshold and counts the consecutive symbols above it. The carrier is
 // squelched once the count reaches the programmed length, and released by the
-// first symbol at or below the threshold. A squelched carrier's send decisions
-// are dropped in J+11, and we decode the relay's held request here for the
-// settings and state words.
+// first symbol at or below half the threshold. A squelched carrier's send
+// decisions are dropped in J+11, and we decode the relay's held request here
+// for the settings and state words.
 module str_squelch
   import str_pkg::*;
 (
@@ -142,6 +142,7 @@
   logic signed [RATE_WIDTH-1:0] rate;
   logic [RATE_WIDTH-1:0]        folded;
   logic                         above;
+  logic                         above_half;
 
   str_saturate #(.IN_WIDTH(15), .OUT_WIDTH(RATE_WIDTH)) u_rate (
     .value  (rate_open),
@@ -153,6 +154,10 @@
   assign folded = rate ^ {RATE_WIDTH{rate[RATE_WIDTH-1]}};
   assign above = {folded, rate[RATE_WIDTH-1]} > {update_threshold, 1'b0};
 
+  // Release needs |rate| at or below the threshold shifted right by one, so
+  // a squelched carrier between the two levels stays squelched.
+  assign above_half = {folded, rate[RATE_WIDTH-1]} > {1'b0, update_threshold[RATE_WIDTH-1:1], 1'b0};
+
   // update rule
   logic       update;
   logic [7:0] run_count;
@@ -163,9 +168,12 @@
   assign run_count = (update_run == 8'hff) ? update_run : update_run + 8'd1;
 
   always_comb begin
-    if (update_length == '0 || !above) begin
+    if (update_length == '0) begin
       run_next = '0;
       squelched_next = 1'b0;
+    end else if (!above) begin
+      run_next = '0;
+      squelched_next = update_squelched && above_half;
     end else begin
       run_next = run_count;
       squelched_next = update_squelched || (run_count >= update_length);
