diff -ruN a/tb/str_tb.sv b/tb/str_tb.sv
--- a/tb/str_tb.sv
+++ b/tb/str_tb.sv
@@ -1264,6 +1264,23 @@
     end
   endtask
 
+  // Names in a comma-separated list, in order
+  typedef string name_list [$];
+
+  function automatic name_list split_names(string text);
+    name_list names;
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        if (i > start)
+          names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    return names;
+  endfunction
+
   task automatic run_squelch(string only);
     string names [3] = '{"squelch_levels", "squelch_edges", "squelch_reprogram"};
     bit found;
@@ -1279,10 +1296,27 @@
     squelch_registers();
   endtask
 
+  // The squelch cases of the release at half the threshold: the squelch run's traffic again, then the
+  // release cases. +case= narrows the run to a list of cases.
+  task automatic run_release(string only);
+    name_list names;
+    if (only == "")
+      names = '{"squelch_half_levels", "squelch_half_edges", "squelch_half_reprogram", "squelch_release_exact",
+                "squelch_release_hold", "squelch_release_odd", "squelch_release_small", "squelch_release_length",
+                "squelch_release_load", "squelch_release_write", "squelch_release_reset",
+                "squelch_release_extreme"};
+    else
+      names = split_names(only);
+    foreach (names[i])
+      squelch_case(names[i], KIND_ACCESS);
+    squelch_registers();
+  endtask
+
   // Main sequence
   initial begin : main
     string name;
     string squelch_name;
+    name_list squelch_names;
     for (int w = 0; w < 512; w++)
       table_known[w] = 1'b0;
     shadow_reset();
@@ -1291,9 +1325,10 @@
     name = test_name;
     void'($value$plusargs("case=%s", name));
 
-    // the reset runs take a squelch case for their reset in mid-squelch
+    // the reset runs take a list of squelch cases for their reset in mid-squelch
     squelch_name = "";
     void'($value$plusargs("squelch_case=%s", squelch_name));
+    squelch_names = split_names(squelch_name);
     $display("test %s, clk %0.3f ns, clk_reg %0.3f ns", test_name, clk_period, reg_period);
 
     // power-on reset of both domains
@@ -1311,18 +1346,20 @@
     case (test_name)
       "rst_n": begin
         run_rst_n();
-        if (squelch_name != "")
-          squelch_case(squelch_name, KIND_RST_N);
+        foreach (squelch_names[i])
+          squelch_case(squelch_names[i], KIND_RST_N);
       end
       "rst_reg": begin
         if (name == test_name)
           name = "neighbors";
         run_rst_reg(name);
-        if (squelch_name != "")
-          squelch_case(squelch_name, KIND_RST_REG);
+        foreach (squelch_names[i])
+          squelch_case(squelch_names[i], KIND_RST_REG);
       end
       "squelch":
         run_squelch(name == test_name ? "" : name);
+      "release":
+        run_release(name == test_name ? "" : name);
       default:
         run_case(name, test_name == "regmap");
     endcase
