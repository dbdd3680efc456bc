--- a/tb/str_tb.sv
+++ b/tb/str_tb.sv
@@ -28,6 +28,11 @@
   localparam logic [31:0] CTRL_RESET = 32'h0000_0500;
   localparam logic [31:0] STATUS_MASK = 32'h0000_7F0F;
   localparam logic [31:0] UNREAD_WORD = 32'hE000_0000;
+  localparam logic [31:0] SQUELCH_MASK = 32'h00FF_0FFF;
+  localparam int ACCESS_DEPTH = 64;
+  localparam int KIND_ACCESS = 0;
+  localparam int KIND_RST_REG = 1;
+  localparam int KIND_RST_N = 2;
 
   // Clocks and resets
   real clk_period = 8.68;
@@ -121,6 +126,15 @@
   int window_first = -1;
   int window_last = -1;
 
+  // Register accesses during traffic, from info.txt
+  int access_count = 0;
+  int access_kind [ACCESS_DEPTH];
+  int access_line [ACCESS_DEPTH];
+  int access_by [ACCESS_DEPTH];
+  bit access_write [ACCESS_DEPTH];
+  logic [9:0] access_addr [ACCESS_DEPTH];
+  logic [31:0] access_data [ACCESS_DEPTH];
+
   // Stimulus and symbol tracking
   int stim_mode = STIM_IDLE;
   int stim_line = 0;
@@ -222,15 +236,24 @@
       fail($sformatf("%s has no end marker", path));
   endtask
 
-  // The workload's info.txt names its window as "measure cycles_per_symbol over symbols [first, last): ..."
+  // The workload's info.txt names its window as "measure cycles_per_symbol over symbols [first, last): ...",
+  // and the squelch cases list their register accesses during traffic
   task automatic read_info(string path);
     int fd;
     string line;
     int first;
     int last;
     int position;
+    int line_number;
+    int by_line;
+    int addr;
+    logic [31:0] data;
+    string kind;
+    int code;
+    bit parsed;
     window_first = -1;
     window_last = -1;
+    access_count = 0;
     fd = $fopen(path, "r");
     if (fd == 0)
       return;
@@ -249,6 +272,37 @@
         window_first = first;
         window_last = last;
       end
+
+      // accesses during traffic, in line order
+      code = -1;
+      if (line.len() >= 17 && line.substr(0, 16) == "access in traffic") begin
+        code = KIND_ACCESS;
+        parsed = $sscanf(line, "access in traffic: line %d, acknowledged by line %d, %s word %d, data %h",
+                         line_number, by_line, kind, addr, data) == 5 && (kind == "read" || kind == "write");
+      end else if (line.len() >= 20 && line.substr(0, 19) == "rst_reg_n in traffic") begin
+        code = KIND_RST_REG;
+        kind = "read";
+        parsed = $sscanf(line, "rst_reg_n in traffic: line %d, acknowledged by line %d, read word %d, data %h",
+                         line_number, by_line, addr, data) == 4;
+      end else if (line.len() >= 16 && line.substr(0, 15) == "rst_n in traffic") begin
+        code = KIND_RST_N;
+        kind = "read";
+        parsed = $sscanf(line, "rst_n in traffic: line %d, asserted by line %d, read word %d, data %h",
+                         line_number, by_line, addr, data) == 4;
+      end
+      if (code >= 0) begin
+        if (!parsed)
+          fail($sformatf("info.txt: unparsed line: %s", line));
+        if (access_count >= ACCESS_DEPTH)
+          fail("info.txt: too many accesses in traffic");
+        access_kind[access_count] = code;
+        access_line[access_count] = line_number;
+        access_by[access_count] = by_line;
+        access_write[access_count] = kind == "write";
+        access_addr[access_count] = 10'(addr);
+        access_data[access_count] = data;
+        access_count++;
+      end
     end
     $fclose(fd);
   endtask
@@ -782,6 +836,7 @@
     reg_get(base + 10'd3, value);
   endtask
 
+  // SQUELCH and SQUELCH_STATE of existing carriers are left to the squelch run
   task automatic reserved_words();
     logic [9:0] base;
     for (int a = 773; a < 1024; a++) begin
@@ -790,7 +845,7 @@
     end
     for (int c = 0; c < 32; c++) begin
       base = 10'(512 + 8 * c);
-      for (int w = c < 4 * carriers ? 4 : 0; w < 8; w++) begin
+      for (int w = c < 4 * carriers ? 6 : 0; w < 8; w++) begin
         reg_set(base + 10'(w), 32'hFFFF_FFFF);
         reg_check(base + 10'(w), 32'h0, $sformatf("word %0d of carrier %0d", w, c));
       end
@@ -1062,9 +1117,172 @@
     reg_check(ADDR_CONTROL, CONTROL_RESET, "CONTROL after an acknowledged read and rst_n");
   endtask
 
+  // Squelch accesses during traffic. Each must be acknowledged by its second line, inside the window that
+  // the model keeps free of squelch updates of its carrier, so the crossing cannot change the outcome.
+  task automatic wait_stimulus_cycle(int line);
+    while (!(stim_mode >= STIM_RUNNING && cycle - stim_start_cycle >= line))
+      @(posedge clk);
+  endtask
+
+  task automatic check_in_traffic(int index, logic [31:0] rdata, string what);
+    int position;
+    string done;
+    position = cycle - stim_start_cycle;
+    done = access_write[index] ? "written" : "read";
+    if (position > access_by[index])
+      fail($sformatf("%s: word %0d acknowledged at stimulus line %0d, after line %0d, outside the window of the model",
+                     what, access_addr[index], position, access_by[index]));
+    if (!access_write[index] && rdata !== access_data[index])
+      fail($sformatf("%s: word %0d read %08h, expected %08h", what, access_addr[index], rdata, access_data[index]));
+    $display("%s: word %0d %s %08h at line %0d, acknowledged at line %0d", what, access_addr[index], done,
+             access_write[index] ? access_data[index] : rdata, access_line[index], position);
+  endtask
+
+  task automatic access_in_traffic(int index);
+    logic [31:0] rdata;
+    wait_stimulus_cycle(access_line[index]);
+    reg_raise(access_write[index], access_addr[index], access_data[index]);
+    reg_wait_ack(rdata);
+    check_in_traffic(index, rdata, $sformatf("%s in traffic", access_name(access_write[index])));
+    reg_drop();
+  endtask
+
+  // rst_reg_n alone, then a read in the first clk_reg cycle after it
+  task automatic rst_reg_in_traffic(int index);
+    logic [31:0] rdata;
+    wait_stimulus_cycle(access_line[index]);
+    reg_point();
+    rst_reg_n = 1'b0;
+    reg_idle_inputs();
+    repeat (3) reg_point();
+    #(reg_period * 0.33);
+    rst_reg_n = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = access_addr[index];
+    reg_wdata = 32'h0;
+    reg_req = 1'b1;
+    reg_wait_ack(rdata);
+    check_in_traffic(index, rdata, "read right after rst_reg_n");
+    reg_drop();
+  endtask
+
+  // rst_n alone, a read in the first cycle after it, then every squelch word at its reset value
+  task automatic rst_n_in_traffic(int index);
+    logic [31:0] rdata;
+    wait_stimulus_cycle(access_line[index]);
+    reg_point();
+    if (cycle - stim_start_cycle > access_by[index])
+      fail($sformatf("rst_n at stimulus line %0d, after line %0d, outside the window of the model",
+                     cycle - stim_start_cycle, access_by[index]));
+    truncate_expectations();
+    $display("rst_n asserted in mid-squelch at stimulus line %0d, after %0d symbols", cycle - stim_start_cycle,
+             sym_index);
+    rst_n = 1'b0;
+    clk_wait(12);
+    #(clk_period * 0.41);
+    rst_n = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = access_addr[index];
+    reg_wdata = 32'h0;
+    reg_req = 1'b1;
+    shadow_reset();
+    reg_wait_ack(rdata);
+    reg_drop();
+    if (rdata !== access_data[index])
+      fail($sformatf("word %0d read in the first cycle after rst_n returned %08h, expected %08h",
+                     access_addr[index], rdata, access_data[index]));
+    wait_live();
+    for (int c = 0; c < 4 * carriers; c++) begin
+      reg_check(10'(512 + 8 * c + 4), 32'h0, $sformatf("SQUELCH of carrier %0d after rst_n", c));
+      reg_check(10'(512 + 8 * c + 5), 32'h0, $sformatf("SQUELCH_STATE of carrier %0d after rst_n", c));
+    end
+  endtask
+
+  // Accesses of the case in order; a reset entry is carried out only in its own run
+  task automatic accesses_in_traffic(int reset_kind);
+    int done;
+    string reset_name;
+    done = 0;
+    for (int i = 0; i < access_count; i++) begin
+      if (access_kind[i] == KIND_ACCESS) begin
+        access_in_traffic(i);
+      end else if (access_kind[i] != reset_kind) begin
+        reset_name = access_kind[i] == KIND_RST_N ? "rst_n" : "rst_reg_n";
+        $display("%s at line %0d left out in this run", reset_name, access_line[i]);
+      end else begin
+        if (reset_kind == KIND_RST_N)
+          rst_n_in_traffic(i);
+        else
+          rst_reg_in_traffic(i);
+        done++;
+      end
+    end
+    if (reset_kind != KIND_ACCESS && done == 0)
+      fail("the case has no reset in traffic for this run");
+  endtask
+
+  task automatic squelch_case(string name, int reset_kind);
+    pulse_rst_n(20);
+    shadow_reset();
+    wait_live();
+    load_case(name);
+    apply_list(1'b0);
+    arm_stimulus();
+    accesses_in_traffic(reset_kind);
+    if (reset_kind != KIND_RST_N) begin
+      wait_symbols();
+      apply_list(1'b1);
+    end
+  endtask
+
+  // After traffic the state is static: it ignores writes, and SQUELCH writes leave it alone
+  task automatic squelch_registers();
+    logic [31:0] state;
+    logic [9:0] base;
+    set_deadline(0, 40000);
+    for (int c = 0; c < 4 * carriers; c++) begin
+      base = 10'(512 + 8 * c);
+      reg_get(base + 10'd5, state);
+      check_read_only(base + 10'd5, state, $sformatf("SQUELCH_STATE of carrier %0d", c));
+      reg_set(base + 10'd4, 32'hFFFF_FFFF);
+      reg_check(base + 10'd4, SQUELCH_MASK, $sformatf("SQUELCH of carrier %0d all ones", c));
+
+      // neighboring words neither see nor reach SQUELCH
+      reg_check(base, ctrl_shadow[c], $sformatf("CTRL of carrier %0d beside SQUELCH", c));
+      for (int w = 6; w < 8; w++) begin
+        reg_set(base + 10'(w), 32'h0);
+        reg_check(base + 10'(w), 32'h0, $sformatf("word %0d of carrier %0d beside SQUELCH", w, c));
+      end
+      reg_check(base + 10'd4, SQUELCH_MASK, $sformatf("SQUELCH of carrier %0d after writes beside it", c));
+
+      reg_set(base + 10'd4, 32'h0);
+      reg_check(base + 10'd4, 32'h0, $sformatf("SQUELCH of carrier %0d all zeros", c));
+      for (int w = 5; w < 8; w++)
+        reg_set(base + 10'(w), 32'hFFFF_FFFF);
+      reg_check(base + 10'd4, 32'h0, $sformatf("SQUELCH of carrier %0d after writes beside it", c));
+      reg_check(base + 10'd5, state, $sformatf("SQUELCH_STATE of carrier %0d after SQUELCH writes", c));
+    end
+  endtask
+
+  task automatic run_squelch(string only);
+    string names [3] = '{"squelch_levels", "squelch_edges", "squelch_reprogram"};
+    bit found;
+    found = 1'b0;
+    foreach (names[i]) begin
+      if (only == "" || only == names[i]) begin
+        squelch_case(names[i], KIND_ACCESS);
+        found = 1'b1;
+      end
+    end
+    if (!found)
+      squelch_case(only, KIND_ACCESS);
+    squelch_registers();
+  endtask
+
   // Main sequence
   initial begin : main
     string name;
+    string squelch_name;
     for (int w = 0; w < 512; w++)
       table_known[w] = 1'b0;
     shadow_reset();
@@ -1072,6 +1290,10 @@
       test_name = "workload";
     name = test_name;
     void'($value$plusargs("case=%s", name));
+
+    // the reset runs take a squelch case for their reset in mid-squelch
+    squelch_name = "";
+    void'($value$plusargs("squelch_case=%s", squelch_name));
     $display("test %s, clk %0.3f ns, clk_reg %0.3f ns", test_name, clk_period, reg_period);
 
     // power-on reset of both domains
@@ -1087,13 +1309,20 @@
     read_config();
 
     case (test_name)
-      "rst_n":
+      "rst_n": begin
         run_rst_n();
+        if (squelch_name != "")
+          squelch_case(squelch_name, KIND_RST_N);
+      end
       "rst_reg": begin
         if (name == test_name)
           name = "neighbors";
         run_rst_reg(name);
+        if (squelch_name != "")
+          squelch_case(squelch_name, KIND_RST_REG);
       end
+      "squelch":
+        run_squelch(name == test_name ? "" : name);
       default:
         run_case(name, test_name == "regmap");
     endcase
