`timescale 1ns / 1ps

// Self-checking top-level testbench of str_top
module str_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int LIST_DEPTH = 1 << 13;
  localparam int REG_TIMEOUT = 4000;
  localparam int DRAIN_TIMEOUT = 8192;
  localparam int QUIET_CYCLES = 600;

  localparam int STIM_IDLE = 0;
  localparam int STIM_ARMED = 1;
  localparam int STIM_RUNNING = 2;
  localparam int STIM_DONE = 3;

  localparam logic [9:0] ADDR_ID = 10'd768;
  localparam logic [9:0] ADDR_CONTROL = 10'd769;
  localparam logic [9:0] ADDR_ORDER_ERRORS = 10'd770;
  localparam logic [9:0] ADDR_SYMBOLS = 10'd771;
  localparam logic [9:0] ADDR_CONFIG = 10'd772;

  localparam logic [31:0] ID_VALUE = 32'h5354_5201;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_137F;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_1020;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0FF1;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0500;
  localparam logic [31:0] STATUS_MASK = 32'h0000_7F0F;
  localparam logic [31:0] UNREAD_WORD = 32'hE000_0000;

  // Clocks and resets
  real clk_period = 8.68;
  real reg_period = 20.0;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts at an odd offset so that its edges drift across the sample clock
  initial begin
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    #(3.137);
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // Design under test
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic smp_first = 1'b0;
  logic smp_start = 1'b0;
  logic smp_last = 1'b0;
  logic sym_valid;
  logic sym_ready = 1'b1;
  logic [4:0] sym_carrier;
  logic [23:0] sym_soft;
  logic sym_first;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  str_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_first   (smp_first),
    .smp_start   (smp_start),
    .smp_last    (smp_last),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_carrier (sym_carrier),
    .sym_soft    (sym_soft),
    .sym_first   (sym_first),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name = "";
  string case_name = "";
  bit failed = 1'b0;
  real deadline_ns = 0.0;

  int cycle = -1;
  bit live = 1'b0;
  bit reset_seen = 1'b0;

  // Case data
  logic [31:0] stim [STIM_DEPTH];
  logic [31:0] expected [EXPECT_DEPTH];
  logic [47:0] setup_list [LIST_DEPTH];
  logic [47:0] post_list [LIST_DEPTH];
  int stim_count = 0;
  int expect_count = 0;
  int setup_count = 0;
  int post_count = 0;
  int window_first = -1;
  int window_last = -1;

  // Stimulus and symbol tracking
  int stim_mode = STIM_IDLE;
  int stim_line = 0;
  int stim_start_cycle = 0;
  int sym_index = 0;
  int sym_cycle [EXPECT_DEPTH];
  int last_symbol_cycle = 0;
  bit offered = 1'b0;
  logic [29:0] offered_fields;
  longint symbols_sent = 0;
  int order_errors = 0;
  int next_carrier = 0;
  int carriers = 8;

  // Register shadow
  logic [31:0] table_shadow [512];
  bit table_known [512];
  logic [31:0] ctrl_shadow [32];
  logic [31:0] control_shadow = CONTROL_RESET;

  // Register port monitor state
  bit reg_reset_seen = 1'b0;
  bit reg_reset_active = 1'b0;
  bit ack_previous = 1'b0;
  bit req_previous = 1'b0;
  bit outstanding = 1'b0;
  logic [31:0] rdata_previous = '0;
  logic rst_n_at_reg_edge = 1'b1;
  real reg_idle_time = -1.0;
  int reg_latency = 0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s [test %s, case %s, cycle %0d, stimulus line %0d, symbol %0d, %0.1f ns]",
               reason, test_name, case_name, cycle, stim_mode >= STIM_RUNNING ? cycle - stim_start_cycle : -1,
               sym_index, $realtime);
      $finish;
    end
    forever @(posedge clk);
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 60.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    forever begin
      #(1000.0);
      if ($realtime > limit_ns)
        fail("watchdog: run exceeded its simulated-time limit");
      if (deadline_ns > 0.0 && $realtime > deadline_ns)
        fail("watchdog: phase did not finish in time");
    end
  end

  task automatic set_deadline(int clk_cycles, int reg_cycles);
    deadline_ns = $realtime + clk_cycles * clk_period + reg_cycles * reg_period;
  endtask

  // Case loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic require_file(string path);
    if (!file_exists(path))
      fail($sformatf("cannot open %s", path));
  endtask

  task automatic load_list(string path, bit post, output int count);
    logic [47:0] word;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      if (post)
        post_list[i] = {16'h0, UNREAD_WORD};
      else
        setup_list[i] = {16'h0, UNREAD_WORD};
    end
    if (post)
      $readmemh(path, post_list);
    else
      $readmemh(path, setup_list);
    count = -1;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      word = post ? post_list[i] : setup_list[i];
      if (word == {48{1'b1}}) begin
        count = i;
        break;
      end
      if (word == {16'h0, UNREAD_WORD})
        break;
    end
    if (count < 0)
      fail($sformatf("%s has no end marker", path));
  endtask

  // The workload's info.txt names its window as "measure cycles_per_symbol over symbols [first, last): ..."
  task automatic read_info(string path);
    int fd;
    string line;
    int first;
    int last;
    int position;
    window_first = -1;
    window_last = -1;
    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      position = -1;
      for (int i = 0; i + 8 <= line.len(); i++) begin
        if (line.substr(i, i + 7) == "symbols[" || line.substr(i, i + 8) == "symbols [") begin
          position = line.substr(i, i + 7) == "symbols[" ? i + 8 : i + 9;
          break;
        end
      end
      if (line.len() > 25 && line.substr(0, 24) == "measure cycles_per_symbol" && position > 0
          && $sscanf(line.substr(position, line.len() - 1), "%d, %d", first, last) == 2) begin
        window_first = first;
        window_last = last;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_case(string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    require_file({dir, "regs.hex"});
    require_file({dir, "stim.hex"});
    require_file({dir, "expect.hex"});
    require_file({dir, "post.hex"});

    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = UNREAD_WORD;
    $readmemh({dir, "stim.hex"}, stim);
    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim[i] == 32'hFFFF_FFFF) begin
        stim_count = i;
        break;
      end
      if (stim[i] == UNREAD_WORD)
        break;
    end
    if (stim_count < 0)
      fail("stim.hex has no end marker");

    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = UNREAD_WORD;
    $readmemh({dir, "expect.hex"}, expected);
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expected[i] == 32'hFFFF_FFFF) begin
        expect_count = i;
        break;
      end
      if (expected[i] == UNREAD_WORD)
        break;
    end
    if (expect_count < 0)
      fail("expect.hex has no end marker");

    load_list({dir, "regs.hex"}, 1'b0, setup_count);
    load_list({dir, "post.hex"}, 1'b1, post_count);
    read_info({dir, "info.txt"});
    $display("case %s: %0d register words, %0d stimulus cycles, %0d symbols, %0d post words",
             name, setup_count, stim_count, expect_count, post_count);
  endtask

  // Sample-clock side: one call per clk cycle, a quarter period after the edge
  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_i = 12'($urandom);
    smp_q = 12'($urandom);
    smp_first = 1'($urandom);
    smp_start = 1'($urandom);
    smp_last = 1'($urandom);
    sym_ready = 1'b1;
  endtask

  task automatic take_symbol();
    logic [29:0] got;
    logic [29:0] want;
    got = {sym_first, sym_carrier, sym_soft};
    if (sym_index >= expect_count)
      fail($sformatf("extra symbol: carrier %0d soft %06h first %0d after all %0d expected",
                     sym_carrier, sym_soft, sym_first, expect_count));
    want = expected[sym_index][29:0];
    if (got !== want)
      fail($sformatf("symbol mismatch: got carrier %0d soft %06h first %0d, expected carrier %0d soft %06h first %0d",
                     got[28:24], got[23:0], got[29], want[28:24], want[23:0], want[29]));
    sym_cycle[sym_index] = cycle;
    sym_index++;
    last_symbol_cycle = cycle;
    symbols_sent++;
  endtask

  task automatic take_sample();
    int carrier;
    carrier = smp_first ? 0 : next_carrier;
    if (smp_first != (next_carrier == 0) && order_errors < 65535)
      order_errors++;
    next_carrier = (carrier + 1) % (4 * carriers);
  endtask

  task automatic clock_step();
    logic [31:0] word;

    // in reset
    if (!rst_n) begin
      if (reset_seen) begin
        if (smp_ready !== 1'b0)
          fail("smp_ready is not 0 during rst_n");
        if (sym_valid !== 1'b0)
          fail("sym_valid is not 0 during rst_n");
      end
      live = 1'b0;
      cycle = -1;
      offered = 1'b0;
      drive_idle();
      return;
    end

    // waiting for cycle 0
    if (!live) begin
      if (!reset_seen)
        return;
      if (sym_valid !== 1'b0)
        fail("sym_valid is not 0 before cycle 0");
      if (smp_ready === 1'b1) begin
        live = 1'b1;
        cycle = 0;
        symbols_sent = 0;
        order_errors = 0;
        next_carrier = 0;
      end else begin
        if (smp_ready !== 1'b0)
          fail("smp_ready is unknown after rst_n");
        drive_idle();
        return;
      end
    end else begin
      cycle++;
    end

    // outputs
    if ($isunknown({smp_ready, sym_valid}))
      fail("smp_ready or sym_valid is unknown");
    if (smp_ready !== 1'b1)
      fail("smp_ready fell after cycle 0");
    if (sym_valid && $isunknown({sym_carrier, sym_soft, sym_first}))
      fail("offered symbol has unknown bits");
    if ($isunknown(scan_out))
      fail("scan_out is unknown");
    if (offered && (sym_valid !== 1'b1 || {sym_first, sym_carrier, sym_soft} !== offered_fields))
      fail("offered symbol changed or withdrawn before it was taken");

    // inputs for this cycle
    if (stim_mode == STIM_ARMED && cycle % 16 == 0) begin
      stim_line = 0;
      stim_start_cycle = cycle;
      stim_mode = stim_count > 0 ? STIM_RUNNING : STIM_DONE;
    end
    if (stim_mode == STIM_RUNNING) begin
      word = stim[stim_line];
      smp_i = word[11:0];
      smp_q = word[23:12];
      smp_valid = word[24];
      smp_first = word[25];
      smp_start = word[26];
      smp_last = word[27];
      sym_ready = word[28];
      stim_line++;
      if (stim_line >= stim_count)
        stim_mode = STIM_DONE;
    end else begin
      drive_idle();
    end

    // transfers at the end of this cycle
    if (smp_valid)
      take_sample();
    if (sym_valid && sym_ready)
      take_symbol();
    offered = sym_valid && !sym_ready;
    offered_fields = {sym_first, sym_carrier, sym_soft};
  endtask

  initial begin
    @(posedge clk);
    forever begin
      #(clk_period / 4.0);
      clock_step();
      @(posedge clk);
    end
  end

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // Register port monitor, a tenth of a period after each clk_reg edge
  always @(negedge rst_reg_n) begin
    reg_reset_seen = 1'b1;
    reg_reset_active = 1'b1;
  end

  always @(posedge clk_reg)
    rst_n_at_reg_edge = rst_n;

  task automatic reg_monitor_step();
    if (!reg_reset_seen)
      return;
    if (!rst_reg_n || reg_reset_active) begin
      if (!rst_reg_n && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
        fail("reg_ack or reg_rdata is not 0 during rst_reg_n");
      reg_reset_active = !rst_reg_n;
      outstanding = 1'b0;
      ack_previous = 1'b0;
      req_previous = 1'b0;
      rdata_previous = reg_rdata;
      return;
    end
    if ($isunknown({reg_ack, reg_rdata}))
      fail("reg_ack or reg_rdata is unknown");
    if (reg_req && !req_previous)
      outstanding = 1'b1;
    if (reg_ack && !ack_previous) begin
      if (!outstanding)
        fail("reg_ack rose without a new request");
      if (!rst_n_at_reg_edge)
        fail("reg_ack rose while rst_n was asserted");
      outstanding = 1'b0;
    end
    if (ack_previous && reg_ack && reg_rdata !== rdata_previous)
      fail("reg_rdata changed while reg_ack was 1");
    if (ack_previous && !reg_ack && reg_req)
      fail("reg_ack fell while reg_req was still 1");
    ack_previous = reg_ack;
    req_previous = reg_req;
    rdata_previous = reg_rdata;
  endtask

  initial begin
    forever begin
      @(posedge clk_reg);
      #(reg_period / 10.0);
      reg_monitor_step();
    end
  end

  // Register port driver, a quarter period after each clk_reg edge
  task automatic reg_point();
    @(posedge clk_reg);
    #(reg_period / 4.0);
  endtask

  task automatic reg_idle_inputs();
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 10'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_raise(bit write, logic [9:0] addr, logic [31:0] wdata);
    int waited;
    if ($realtime != reg_idle_time)
      reg_point();
    waited = 0;
    while (reg_ack !== 1'b0) begin
      reg_point();
      waited++;
      if (waited > REG_TIMEOUT)
        fail("reg_ack stays high before a new request");
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  function automatic string access_name(logic write);
    return write ? "write" : "read";
  endfunction

  task automatic reg_wait_ack(output logic [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      reg_point();
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no reg_ack for %s of word %0d", access_name(reg_write), reg_addr));
    end while (reg_ack !== 1'b1);
    reg_latency = waited;
    rdata = reg_rdata;
    if (reg_write && rdata !== 32'h0)
      fail($sformatf("write of word %0d acknowledged with reg_rdata %08h", reg_addr, rdata));
  endtask

  task automatic reg_drop();
    int waited;
    reg_idle_inputs();
    waited = 0;
    do begin
      reg_point();
      waited++;
      if (waited > REG_TIMEOUT)
        fail("reg_ack does not fall after reg_req fell");
    end while (reg_ack !== 1'b0);
    reg_idle_time = $realtime;
  endtask

  task automatic shadow_write(logic [9:0] addr, logic [31:0] data);
    int carrier;
    if (addr < 10'd512) begin
      table_shadow[addr[8:0]] = data;
      table_known[addr[8:0]] = 1'b1;
    end else if (addr < 10'd768) begin
      carrier = (int'(addr) - 512) / 8;
      if (addr[2:0] == 3'd0 && carrier < 4 * carriers)
        ctrl_shadow[carrier] = data & CTRL_MASK;
    end else if (addr == ADDR_CONTROL) begin
      control_shadow = data & CONTROL_MASK;
    end
  endtask

  task automatic shadow_reset();
    for (int c = 0; c < 32; c++)
      ctrl_shadow[c] = c < 4 * carriers ? CTRL_RESET : 32'h0;
    control_shadow = CONTROL_RESET;
  endtask

  task automatic reg_access(bit write, logic [9:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    reg_raise(write, addr, wdata);
    reg_wait_ack(rdata);
    reg_drop();
    if (write)
      shadow_write(addr, wdata);
  endtask

  task automatic reg_set(logic [9:0] addr, logic [31:0] data);
    logic [31:0] unused_rdata;
    reg_access(1'b1, addr, data, unused_rdata);
  endtask

  task automatic reg_get(logic [9:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_check(logic [9:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    reg_get(addr, got);
    if (got !== want)
      fail($sformatf("%s: word %0d read %08h, expected %08h", what, addr, got, want));
  endtask

  task automatic apply_list(bit post);
    logic [47:0] word;
    int count;
    string name;
    count = post ? post_count : setup_count;
    name = post ? "post.hex" : "regs.hex";
    set_deadline(0, 40 * count + 2000);
    for (int i = 0; i < count; i++) begin
      word = post ? post_list[i] : setup_list[i];
      if (word[44])
        reg_set(word[41:32], word[31:0]);
      else
        reg_check(word[41:32], word[31:0], $sformatf("%s entry %0d", name, i));
    end
  endtask

  // Sequencing helpers
  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_live();
    int waited;
    waited = 0;
    while (!live) begin
      @(posedge clk);
      waited++;
      if (waited > 200)
        fail("smp_ready does not rise after rst_n");
    end
  endtask

  task automatic arm_stimulus();
    sym_index = 0;
    stim_mode = STIM_ARMED;
    set_deadline(stim_count + 16 * DRAIN_TIMEOUT, 40000);
  endtask

  task automatic wait_stimulus_line(int line);
    while (stim_mode != STIM_DONE && !(stim_mode == STIM_RUNNING && stim_line >= line))
      @(posedge clk);
  endtask

  // Waits for the stimulus to end and every expected symbol, then watches for extra ones
  task automatic wait_symbols();
    int quiet;
    int seen;
    wait_stimulus_line(stim_count);
    while (stim_mode != STIM_DONE)
      @(posedge clk);
    quiet = 0;
    seen = sym_index;
    while (sym_index < expect_count) begin
      @(posedge clk);
      quiet = sym_index == seen ? quiet + 1 : 0;
      seen = sym_index;
      if (quiet > DRAIN_TIMEOUT)
        fail($sformatf("missing symbols: %0d of %0d arrived", sym_index, expect_count));
    end
    clk_wait(QUIET_CYCLES);
    $display("case %s: %0d symbols matched, stimulus from cycle %0d, last symbol in cycle %0d",
             case_name, sym_index, stim_start_cycle, last_symbol_cycle);
  endtask

  // After a mid-traffic reset the remaining expected symbols are dropped, and any later one is extra
  task automatic truncate_expectations();
    stim_mode = STIM_IDLE;
    expect_count = sym_index;
  endtask

  task automatic pulse_rst_n(int clk_cycles);
    rst_n = 1'b0;
    clk_wait(clk_cycles);
    #(clk_period * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic read_config();
    logic [31:0] value;
    reg_get(ADDR_CONFIG, value);
    if (value[31:4] !== 28'h0 || value[3:0] < 4'd6 || value[3:0] > 4'd8)
      fail($sformatf("CONFIG reads %08h, expected carriers per partition 6 to 8", value));
    carriers = int'(value[3:0]);
    shadow_reset();
  endtask

  task automatic report_figure();
    int first;
    int last;
    real figure;
    first = window_first;
    last = window_last;
    if (first < 0 || last <= first || last >= expect_count) begin
      first = expect_count / 4;
      last = expect_count - expect_count / 4 - 1;
      $display("info.txt gives no usable window, measuring the middle half");
    end
    if (last <= first)
      fail("workload has too few symbols to measure");
    figure = real'(sym_cycle[last] - sym_cycle[first]) / real'(last - first);
    $display("workload window: symbols %0d to %0d, cycles %0d to %0d", first, last, sym_cycle[first], sym_cycle[last]);
    $display("FIGURE cycles_per_symbol %0.4f", figure);
  endtask

  // A normal case: setup, traffic with every symbol checked, post reads
  task automatic run_case(string name, bit regmap);
    load_case(name);
    apply_list(1'b0);
    arm_stimulus();
    if (regmap)
      regmap_in_traffic();
    wait_symbols();
    if (regmap)
      regmap_after_traffic();
    apply_list(1'b1);
    if (name == "workload")
      report_figure();
  endtask

  // Register map
  task automatic bounded_counter(logic [9:0] addr, string what, bit symbols);
    longint lower;
    longint upper;
    logic [31:0] got;
    longint value;
    lower = symbols ? symbols_sent : longint'(order_errors);
    reg_get(addr, got);
    upper = symbols ? symbols_sent : longint'(order_errors);
    value = longint'(got);
    if (!symbols && got[31:16] !== 16'h0)
      fail($sformatf("%s has bits set above 15: %08h", what, got));
    if (value < (lower & 64'hFFFF_FFFF) || value > (upper & 64'hFFFF_FFFF))
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, lower, upper));
  endtask

  task automatic check_read_only(logic [9:0] addr, logic [31:0] want, string what);
    reg_set(addr, ~want);
    reg_check(addr, want, what);
  endtask

  // One block of 16 table entries: complement both halves, then restore the low halves and check that
  // the high halves kept their value. Reads come from two partitions chosen by the block number.
  task automatic table_block(int block);
    logic [31:0] original [32];
    logic [31:0] readback;
    logic [31:0] want;
    int base;
    int first_partition;
    int second_partition;
    base = 32 * block;
    first_partition = block % 4;
    second_partition = (block + 2) % 4;
    readback = control_shadow;
    for (int i = 0; i < 32; i++)
      original[i] = table_known[base + i] ? table_shadow[base + i] : (32'h5A5A_0000 ^ ((base + i) * 32'h9E37_79B1));

    // complement, low half before high half
    for (int i = 0; i < 32; i++)
      reg_set(10'(base + i), ~original[i]);
    reg_set(ADDR_CONTROL, (readback & ~32'h300) | (first_partition << 8));
    for (int i = 0; i < 32; i++)
      reg_check(10'(base + i), ~original[i], $sformatf("table readback from partition %0d", first_partition));

    // low halves back
    for (int i = 0; i < 32; i += 2)
      reg_set(10'(base + i), original[i]);
    reg_set(ADDR_CONTROL, (readback & ~32'h300) | (second_partition << 8));
    for (int i = 0; i < 32; i++) begin
      want = i % 2 == 0 ? original[i] : ~original[i];
      reg_check(10'(base + i), want, $sformatf("table half write, readback from partition %0d", second_partition));
    end

    // high halves back
    for (int i = 1; i < 32; i += 2)
      reg_set(10'(base + i), original[i]);
    reg_set(ADDR_CONTROL, readback);
  endtask

  task automatic carrier_registers(int carrier);
    logic [31:0] value;
    logic [9:0] base;
    base = 10'(512 + 8 * carrier);
    if (carrier >= 4 * carriers)
      return;
    reg_check(base, ctrl_shadow[carrier], $sformatf("CTRL of carrier %0d", carrier));
    reg_set(base, ctrl_shadow[carrier] | ~CTRL_MASK);
    reg_check(base, ctrl_shadow[carrier], $sformatf("CTRL unlisted bits of carrier %0d", carrier));
    reg_get(base + 10'd1, value);
    if ((value & ~STATUS_MASK) !== 32'h0)
      fail($sformatf("STATUS of carrier %0d has unlisted bits set: %08h", carrier, value));
    reg_get(base + 10'd2, value);
    if (value[31:11] !== {21{value[11]}})
      fail($sformatf("RATE of carrier %0d is not a sign-extended 12-bit value: %08h", carrier, value));
    reg_get(base + 10'd3, value);
  endtask

  task automatic reserved_words();
    logic [9:0] base;
    for (int a = 773; a < 1024; a++) begin
      reg_set(10'(a), 32'hFFFF_FFFF);
      reg_check(10'(a), 32'h0, "reserved global word");
    end
    for (int c = 0; c < 32; c++) begin
      base = 10'(512 + 8 * c);
      for (int w = c < 4 * carriers ? 4 : 0; w < 8; w++) begin
        reg_set(base + 10'(w), 32'hFFFF_FFFF);
        reg_check(base + 10'(w), 32'h0, $sformatf("word %0d of carrier %0d", w, c));
      end
    end
  endtask

  task automatic regmap_in_traffic();
    set_deadline(stim_count + 16 * DRAIN_TIMEOUT, 80000);
    wait_stimulus_line(1);
    $display("register map during traffic");

    // global registers
    reg_check(ADDR_ID, ID_VALUE, "ID");
    check_read_only(ADDR_ID, ID_VALUE, "ID after write");
    reg_check(ADDR_CONFIG, 32'(carriers), "CONFIG");
    check_read_only(ADDR_CONFIG, 32'(carriers), "CONFIG after write");
    reg_check(ADDR_CONTROL, control_shadow, "CONTROL");
    reg_set(ADDR_CONTROL, control_shadow | ~CONTROL_MASK);
    reg_check(ADDR_CONTROL, control_shadow, "CONTROL unlisted bits");
    bounded_counter(ADDR_ORDER_ERRORS, "ORDER_ERRORS", 1'b0);
    reg_set(ADDR_ORDER_ERRORS, 32'hFFFF_FFFF);
    bounded_counter(ADDR_ORDER_ERRORS, "ORDER_ERRORS after write", 1'b0);
    bounded_counter(ADDR_SYMBOLS, "SYMBOLS", 1'b1);
    reg_set(ADDR_SYMBOLS, 32'h7FFF_FFFF);
    bounded_counter(ADDR_SYMBOLS, "SYMBOLS after write", 1'b1);

    // A table write with skirts on changes soft values, so the table then waits for the traffic to end
    if (control_shadow[12])
      $display("table test deferred: CONTROL.skirts is 1 during this traffic");
    for (int block = 0; block < 16; block++) begin
      if (!control_shadow[12])
        table_block(block);
      carrier_registers(2 * block);
      carrier_registers(2 * block + 1);
      if (block == 0 || stim_mode == STIM_RUNNING)
        $display("register map: table block %0d and carriers to %0d done at stimulus line %0d of %0d",
                 block, 2 * block + 1, stim_line, stim_count);
    end
    reserved_words();
  endtask

  task automatic regmap_after_traffic();
    logic [31:0] value;
    logic [31:0] saved;
    logic [9:0] base;
    set_deadline(0, 80000);
    $display("register map after traffic");

    // read-only status is static now and ignores writes
    for (int c = 0; c < 4 * carriers; c++) begin
      base = 10'(512 + 8 * c);
      for (int w = 1; w < 4; w++) begin
        reg_get(base + 10'(w), value);
        check_read_only(base + 10'(w), value, $sformatf("read-only word %0d of carrier %0d", w, c));
      end
    end
    reg_get(ADDR_ORDER_ERRORS, value);
    if (value !== 32'(order_errors))
      fail($sformatf("ORDER_ERRORS reads %0d, expected %0d", value, order_errors));
    check_read_only(ADDR_ORDER_ERRORS, value, "ORDER_ERRORS after write");
    reg_get(ADDR_SYMBOLS, value);
    if (value !== 32'(symbols_sent))
      fail($sformatf("SYMBOLS reads %0d, expected %0d", value, symbols_sent));
    check_read_only(ADDR_SYMBOLS, value, "SYMBOLS after write");

    // every settings bit, then the case's values again
    for (int c = 0; c < 4 * carriers; c++) begin
      base = 10'(512 + 8 * c);
      saved = ctrl_shadow[c];
      reg_set(base, 32'hFFFF_FFFF);
      reg_check(base, CTRL_MASK, $sformatf("CTRL of carrier %0d all ones", c));
      reg_set(base, 32'h0);
      reg_check(base, 32'h0, $sformatf("CTRL of carrier %0d all zeros", c));
      reg_set(base, saved);
    end
    saved = control_shadow;
    reg_set(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDR_CONTROL, CONTROL_MASK, "CONTROL all ones");
    reg_set(ADDR_CONTROL, 32'h0);
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL all zeros");
    reg_set(ADDR_CONTROL, saved);

    if (saved[12])
      for (int block = 0; block < 16; block++)
        table_block(block);
  endtask

  // rst_n in mid-traffic with an access waiting, then an access right after a reset
  task automatic caught_by_rst_n(bit write);
    logic [31:0] rdata;
    logic [31:0] written;
    int wait_delay;
    wait_stimulus_line(stim_count / 2);
    if (stim_mode != STIM_RUNNING)
      fail("traffic ended before the reset point");
    written = (control_shadow & ~32'h300) | 32'h200;

    // The read is caught one clk_reg cycle before its acknowledge would rise, after the sample
    // domain has served it, and the write just after its request.
    bounded_counter(ADDR_SYMBOLS, "SYMBOLS", 1'b1);
    wait_delay = write ? 1 : reg_latency - 1;
    reg_raise(write, write ? ADDR_CONTROL : ADDR_SYMBOLS, written);
    repeat (wait_delay > 1 ? wait_delay : 1) reg_point();
    #(reg_period * 0.13);
    truncate_expectations();
    $display("rst_n asserted in cycle %0d with a %s waiting for %0d clk_reg cycles, after %0d symbols",
             cycle, access_name(write), wait_delay, sym_index);
    pulse_rst_n(24);
    shadow_reset();
    reg_wait_ack(rdata);
    reg_drop();
    if (write) begin
      shadow_write(ADDR_CONTROL, written);
      reg_check(ADDR_CONTROL, written, "CONTROL after a write caught by rst_n");
    end else if (rdata !== 32'h0) begin
      fail($sformatf("read of SYMBOLS caught by rst_n returned %0d, expected 0 after the reset", rdata));
    end
    wait_live();

    // the case's post reads cover only what the reset keeps or restores
    if (!write)
      apply_list(1'b1);
  endtask

  task automatic run_rst_n();
    logic [31:0] rdata;
    logic [31:0] written;
    load_case("reset_a");
    apply_list(1'b0);
    arm_stimulus();
    caught_by_rst_n(1'b0);

    load_case("reset_a");
    apply_list(1'b0);
    arm_stimulus();
    caught_by_rst_n(1'b1);

    // write issued in the first clk_reg cycle after the reset ends
    set_deadline(0, 2000);
    reg_point();
    rst_n = 1'b0;
    clk_wait(12);
    #(clk_period * 0.41);
    written = CONTROL_RESET | 32'h100;
    rst_n = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = written;
    reg_req = 1'b1;
    shadow_reset();
    reg_wait_ack(rdata);
    reg_drop();
    shadow_write(ADDR_CONTROL, written);
    reg_check(ADDR_CONTROL, written, "CONTROL written in the first cycle after rst_n");
    reg_set(ADDR_CONTROL, CONTROL_RESET);
    wait_live();

    run_case("reset_b", 1'b0);
  endtask

  // rst_reg_n alone in mid-access during traffic, then an acknowledge held across rst_n
  task automatic run_rst_reg(string name);
    logic [31:0] rdata;
    logic [31:0] written;
    int wait_delay;
    load_case(name);
    apply_list(1'b0);
    arm_stimulus();
    wait_stimulus_line(stim_count / 3);
    if (stim_mode != STIM_RUNNING)
      fail("traffic ended before the register reset point");
    $display("rst_reg_n tests from cycle %0d", cycle);

    // request dropped with the reset, new one in the first cycle after it
    reg_raise(1'b0, ADDR_ID, 32'h0);
    reg_point();
    reg_point();
    #(reg_period * 0.21);
    rst_reg_n = 1'b0;
    reg_idle_inputs();
    repeat (4) reg_point();
    #(reg_period * 0.33);
    rst_reg_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    reg_wait_ack(rdata);
    reg_drop();
    if (rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after rst_reg_n returned %08h", rdata));

    // request held through the reset is a new access
    reg_raise(1'b1, ADDR_CONTROL, control_shadow);
    reg_point();
    #(reg_period * 0.29);
    rst_reg_n = 1'b0;
    repeat (3) reg_point();
    #(reg_period * 0.47);
    rst_reg_n = 1'b1;
    reg_wait_ack(rdata);
    reg_drop();
    reg_check(ADDR_CONTROL, control_shadow, "CONTROL after a write held through rst_reg_n");

    // reset while acknowledged, request still held
    reg_raise(1'b0, ADDR_ID, 32'h0);
    reg_wait_ack(rdata);
    #(reg_period * 0.17);
    rst_reg_n = 1'b0;
    repeat (3) reg_point();
    #(reg_period * 0.51);
    rst_reg_n = 1'b1;
    reg_wait_ack(rdata);
    reg_drop();
    if (rdata !== ID_VALUE)
      fail($sformatf("ID read held through rst_reg_n returned %08h", rdata));

    // reset one cycle before the acknowledge: the write is done but never acknowledged
    reg_set(ADDR_CONTROL, control_shadow);
    written = control_shadow ^ 32'h100;
    wait_delay = reg_latency - 1;
    reg_raise(1'b1, ADDR_CONTROL, written);
    repeat (wait_delay > 1 ? wait_delay : 1) reg_point();
    #(reg_period * 0.23);
    rst_reg_n = 1'b0;
    reg_idle_inputs();
    repeat (3) reg_point();
    #(reg_period * 0.41);
    rst_reg_n = 1'b1;
    repeat (8) reg_point();
    shadow_write(ADDR_CONTROL, written);
    reg_check(ADDR_CONTROL, written, "CONTROL after a write caught late by rst_reg_n");
    reg_set(ADDR_CONTROL, written ^ 32'h100);
    $display("rst_reg_n tests done at stimulus line %0d of %0d", stim_line, stim_count);

    wait_symbols();
    apply_list(1'b1);

    // acknowledged write held across rst_n: not repeated after the reset
    set_deadline(0, 4000);
    truncate_expectations();
    written = 32'h0000_0311;
    reg_raise(1'b1, ADDR_CONTROL, written);
    reg_wait_ack(rdata);
    pulse_rst_n(20);
    repeat (12) reg_point();
    if (reg_ack !== 1'b1)
      fail("reg_ack of a write did not hold across rst_n");
    reg_drop();
    repeat (12) reg_point();
    shadow_reset();
    wait_live();
    reg_check(ADDR_CONTROL, CONTROL_RESET, "CONTROL after an acknowledged write and rst_n");

    // acknowledged read held across rst_n
    reg_set(ADDR_CONTROL, written);
    reg_raise(1'b0, ADDR_CONTROL, 32'h0);
    reg_wait_ack(rdata);
    if (rdata !== written)
      fail($sformatf("CONTROL read %08h, expected %08h", rdata, written));
    pulse_rst_n(20);
    repeat (12) reg_point();
    if (reg_ack !== 1'b1 || reg_rdata !== written)
      fail("reg_ack and reg_rdata of a read did not hold across rst_n");
    reg_drop();
    repeat (12) reg_point();
    shadow_reset();
    wait_live();
    reg_check(ADDR_CONTROL, CONTROL_RESET, "CONTROL after an acknowledged read and rst_n");
  endtask

  // Main sequence
  initial begin : main
    string name;
    for (int w = 0; w < 512; w++)
      table_known[w] = 1'b0;
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    name = test_name;
    void'($value$plusargs("case=%s", name));
    $display("test %s, clk %0.3f ns, clk_reg %0.3f ns", test_name, clk_period, reg_period);

    // power-on reset of both domains
    set_deadline(2000, 200);
    #(1.0);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(6.0 * reg_period + 1.9);
    rst_reg_n = 1'b1;
    #(3.0 * clk_period + 0.7);
    rst_n = 1'b1;
    wait_live();
    read_config();

    case (test_name)
      "rst_n":
        run_rst_n();
      "rst_reg": begin
        if (name == test_name)
          name = "neighbors";
        run_rst_reg(name);
      end
      default:
        run_case(name, test_name == "regmap");
    endcase

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
