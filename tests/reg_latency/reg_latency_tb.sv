`timescale 1ns / 1ps

// Register port latency under sample traffic (+case=NAME, +host_seed=N, +lower=CYCLES)
module reg_latency_tb;
  import reg_latency_pkg::*;

  localparam real CLK_PERIOD = 8.68;
  localparam real REG_PERIOD = 20.0;
  localparam real REG_OFFSET = 3.137;
  localparam real HOST_DELAY = 9.0;
  localparam real SAMPLE_POINT = 0.01;
  localparam int STIM_DEPTH = 1 << 16;
  localparam int LIST_DEPTH = 4096;
  localparam int ACK_TIMEOUT = 200;
  localparam int LEAST_ACCESSES = 50;
  localparam int TABLE_WORDS = 512;
  localparam logic [31:0] ID_VALUE = 32'h5354_5201;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0500;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0FF1;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_1020;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_137F;
  localparam logic [9:0] ADDRESS_ID = 10'd768;
  localparam logic [9:0] ADDRESS_CONTROL = 10'd769;
  localparam logic [9:0] ADDRESS_CONFIG = 10'd772;

  // Access kinds, by what carries them out: the top alone, one relay to the
  // partitions, or a relayed table access that may wait for the regenerator.
  localparam int KINDS = 4;
  localparam int REGISTER = 0;
  localparam int RELAYED = 1;
  localparam int TABLE_WRITE = 2;
  localparam int TABLE_READ = 3;

  function automatic string kind_name(int kind);
    case (kind)
      REGISTER: return "register";
      RELAYED: return "relayed";
      TABLE_WRITE: return "TABLE write";
      default: return "TABLE read";
    endcase
  endfunction

  // documented bounds, cycles of clk_reg and of clk
  localparam int BOUND_REG = 7;

  function automatic int bound_clk(int kind);
    case (kind)
      REGISTER: return 6;
      RELAYED: return 10;
      TABLE_WRITE: return 23;
      default: return 25;
    endcase
  endfunction

  function automatic real documented(int kind);
    return BOUND_REG * REG_PERIOD + bound_clk(kind) * CLK_PERIOD;
  endfunction

  // The documented bound allows one late cycle at each of the two
  // synchronizers, for an input that changes inside the capture window. RTL
  // simulation always captures at the first edge, so it is held one cycle of
  // each clock tighter, which also covers the documented bound. +lower
  // takes further clk cycles off it.
  int lower = 0;

  function automatic real simulated(int kind);
    return (BOUND_REG - 1) * REG_PERIOD + (bound_clk(kind) - 1 - lower) * CLK_PERIOD;
  endfunction

  string case_name = "";
  int host_seed = 0;
  string failures [$];

  function automatic void fail(string what);
    failures.push_back(what);
  endfunction

  // clocks
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // design
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_first = 1'b0;
  logic        smp_start = 1'b0;
  logic        smp_last = 1'b0;
  logic        sym_valid;
  logic        sym_ready = 1'b1;
  logic [4:0]  sym_carrier;
  logic [23:0] sym_soft;
  logic        sym_first;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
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
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // case files
  logic [31:0] stim [STIM_DEPTH];
  logic [47:0] setup [LIST_DEPTH];
  int stim_count = 0;
  int setup_count = 0;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int line = 0; line < STIM_DEPTH; line++) begin
      stim[line] = 'x;
    end
    for (int line = 0; line < LIST_DEPTH; line++) begin
      setup[line] = 'x;
    end
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "regs.hex"}, setup);
    while (stim_count < STIM_DEPTH && !$isunknown(stim[stim_count]) && stim[stim_count] !== 32'hFFFF_FFFF) begin
      stim_count++;
    end
    while (setup_count < LIST_DEPTH && !$isunknown(setup[setup_count]) && setup[setup_count] !== {48{1'b1}}) begin
      setup_count++;
    end
    if (stim_count == 0 || stim[stim_count] !== 32'hFFFF_FFFF || setup[setup_count] !== {48{1'b1}}) begin
      $display("reg latency %s: FAIL. %s holds no stimulus or register list with its end marker", case_name, folder);
      $fatal(1, "reg latency stopped");
    end
  endtask

  // samples from the first cycle of a slot round, as in the testbench
  localparam int STIM_WAITING = 0;
  localparam int STIM_ARMED = 1;
  localparam int STIM_RUNNING = 2;
  localparam int STIM_DONE = 3;

  int stim_state = STIM_WAITING;
  int stim_line = 0;
  int cycle = -1;

  always @(posedge clk) begin
    #(CLK_PERIOD / 4.0);
    if (cycle >= 0 || smp_ready === 1'b1) begin
      cycle++;
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_start = 1'b0;
    smp_last = 1'b0;
    sym_ready = 1'b1;
    if (stim_state == STIM_ARMED && cycle >= 0 && cycle % 16 == 0) begin
      stim_state = STIM_RUNNING;
    end
    if (stim_state == STIM_RUNNING) begin
      {sym_ready, smp_last, smp_start, smp_first, smp_valid, smp_q, smp_i} = stim[stim_line][28:0];
      stim_line++;
      if (stim_line >= stim_count) begin
        stim_state = STIM_DONE;
      end
    end
  end

  // what the registers hold
  int carriers = 0;
  logic [31:0] table_shadow [TABLE_WORDS];
  bit table_known [TABLE_WORDS];
  logic [31:0] ctrl_shadow [32];
  logic [31:0] control_shadow = CONTROL_RESET;

  function automatic int kind_of(bit write, logic [9:0] address);
    int carrier;
    if (!address[9]) begin
      return write ? TABLE_WRITE : TABLE_READ;
    end
    if (address[9:8] == 2'b10) begin
      carrier = int'(address[7:3]);
      return carrier < 4 * carriers ? RELAYED : REGISTER;
    end
    return (write && address == ADDRESS_CONTROL) ? RELAYED : REGISTER;
  endfunction

  function automatic void shadow_write(logic [9:0] address, logic [31:0] data);
    if (!address[9]) begin
      table_shadow[address[8:0]] = data;
      table_known[address[8:0]] = 1'b1;
    end else if (address[9:8] == 2'b10 && address[2:0] == 3'd0 && int'(address[7:3]) < 4 * carriers) begin
      ctrl_shadow[address[7:3]] = data & CTRL_MASK;
    end else if (address == ADDRESS_CONTROL) begin
      control_shadow = data & CONTROL_MASK;
    end
  endfunction

  // Latencies, from the moment reg_req rises to the clk_reg edge at which
  // reg_ack rises
  int count [KINDS];
  int in_traffic [KINDS];
  real longest [KINDS];
  string longest_access [KINDS];
  int over [KINDS];

  function automatic void measure(int kind, bit write, logic [9:0] address, realtime raised, realtime acknowledged);
    real latency;
    latency = acknowledged - raised;
    count[kind]++;
    in_traffic[kind] += stim_state == STIM_RUNNING;
    if (latency > longest[kind]) begin
      longest[kind] = latency;
      longest_access[kind] = $sformatf("%s of word %0d at %0.3f ns", write ? "write" : "read", address, raised);
    end
    if (latency > simulated(kind)) begin
      over[kind]++;
      if (over[kind] <= 3) begin
        fail($sformatf("%s %s of word %0d raised at %0.3f ns acknowledged after %0.3f ns", kind_name(kind),
                       write ? "write" : "read", address, raised, latency));
      end
    end
  endfunction

  // Host. It drives a new request at any moment up to the port's input
  // delay after a clk_reg edge, lowers reg_req just after the acknowledge
  // and starts the next access at once or a few cycles later.
  // Half the requests come within a nanosecond of the edge, where the
  // latency is longest.
  function automatic real host_delay();
    int span;
    span = $urandom_range(1) == 0 ? 1000 : int'(HOST_DELAY * 1000.0);
    return 0.001 * (20 + $urandom_range(span - 40));
  endfunction

  task automatic access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] rdata);
    realtime raised;
    realtime acknowledged;
    int waited;
    int gap;

    // next edge, or this cycle when reg_ack has just fallen
    gap = $urandom_range(3);
    if (gap == 0 && reg_ack === 1'b0) begin
      #(host_delay());
    end else begin
      repeat (gap + 1) @(posedge clk_reg);
      #(host_delay());
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    raised = $realtime;

    waited = 0;
    do begin
      @(posedge clk_reg);
      acknowledged = $realtime;
      #(SAMPLE_POINT);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $display("reg latency %s: FAIL. no reg_ack for word %0d after %0d clk_reg cycles", case_name, address,
                 ACK_TIMEOUT);
        $fatal(1, "reg latency stopped");
      end
    end while (reg_ack !== 1'b1);
    measure(kind_of(write, address), write, address, raised, acknowledged);
    rdata = reg_rdata;
    if ($isunknown(rdata)) begin
      fail($sformatf("word %0d read as %h", address, rdata));
    end

    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 10'($urandom);
    reg_wdata = $urandom;
    do begin
      @(posedge clk_reg);
      #(SAMPLE_POINT);
    end while (reg_ack !== 1'b0);
    if (write) begin
      shadow_write(address, data);
    end
  endtask

  task automatic check_read(logic [9:0] address, logic [31:0] want, logic [31:0] got);
    if (got !== want) begin
      fail($sformatf("word %0d reads %h, not %h", address, got, want));
    end
  endtask

  // one access of each kind in turn, at random words
  task automatic random_access(int kind);
    logic [31:0] rdata;
    logic [9:0] address;
    int carrier;
    case (kind)
      REGISTER: begin
        case ($urandom_range(3))
          0: begin
            access(1'b0, ADDRESS_ID, '0, rdata);
            check_read(ADDRESS_ID, ID_VALUE, rdata);
          end
          1: begin
            access(1'b0, ADDRESS_CONTROL, '0, rdata);
            check_read(ADDRESS_CONTROL, control_shadow, rdata);
          end
          2: begin
            address = 10'(770 + $urandom_range(253));
            access(1'($urandom), address, $urandom, rdata);
          end
          default: if (carriers < 8) begin
            carrier = 4 * carriers + $urandom_range(31 - 4 * carriers);
            address = 10'(512 + 8 * carrier + $urandom_range(7));
            access(1'($urandom), address, $urandom, rdata);
          end
        endcase
      end
      RELAYED: begin
        carrier = $urandom_range(4 * carriers - 1);
        case ($urandom_range(3))
          0: begin
            address = 10'(512 + 8 * carrier);
            access(1'b1, address, ctrl_shadow[carrier], rdata);
          end
          1: begin
            address = 10'(512 + 8 * carrier);
            access(1'b0, address, '0, rdata);
            check_read(address, ctrl_shadow[carrier], rdata);
          end
          2: begin
            access(1'b1, ADDRESS_CONTROL, (control_shadow & ~32'h300) | ($urandom_range(3) << 8), rdata);
          end
          default: begin
            address = 10'(512 + 8 * carrier + 1 + $urandom_range(6));
            access(1'(address[2:0] != 3'd4 && $urandom_range(1) == 1), address, $urandom, rdata);
          end
        endcase
      end
      TABLE_WRITE: begin
        address = 10'($urandom_range(TABLE_WORDS - 1));
        access(1'b1, address, table_shadow[address], rdata);
      end
      default: begin
        address = 10'($urandom_range(TABLE_WORDS - 1));
        access(1'b0, address, '0, rdata);
        check_read(address, table_shadow[address], rdata);
      end
    endcase
  endtask

  // run
  initial begin
    logic [31:0] rdata;
    int accesses;

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("reg latency: FAIL. +case= must name a folder of tests/cases");
      $fatal(1, "reg latency stopped");
    end
    if ($value$plusargs("host_seed=%d", host_seed)) begin
      void'($urandom(host_seed));
    end
    void'($value$plusargs("lower=%d", lower));
    if (lower < 0) begin
      $display("reg latency: FAIL. +lower= must not be negative");
      $fatal(1, "reg latency stopped");
    end
    load_case();
    for (int carrier = 0; carrier < 32; carrier++) begin
      ctrl_shadow[carrier] = CTRL_RESET;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      count[kind] = 0;
      in_traffic[kind] = 0;
      longest[kind] = 0.0;
      longest_access[kind] = "none";
      over[kind] = 0;
    end

    #100.5;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_reg);

    // setup as the case's register list gives it, every table word written
    access(1'b0, ADDRESS_CONFIG, '0, rdata);
    carriers = int'(rdata);
    if (carriers < 1 || carriers > 8) begin
      $display("reg latency %s: FAIL. CONFIG reads %h", case_name, rdata);
      $fatal(1, "reg latency stopped");
    end
    for (int line = 0; line < setup_count; line++) begin
      if (setup[line][44]) begin
        access(1'b1, setup[line][41:32], setup[line][31:0], rdata);
      end else begin
        access(1'b0, setup[line][41:32], '0, rdata);
        check_read(setup[line][41:32], setup[line][31:0], rdata);
      end
    end
    for (int word = 0; word < TABLE_WORDS; word++) begin
      if (!table_known[word]) begin
        access(1'b1, 10'(word), '0, rdata);
      end
    end

    // accesses of every kind while the case's samples run
    stim_state = STIM_ARMED;
    accesses = 0;
    while (stim_state != STIM_DONE) begin
      random_access($urandom_range(KINDS - 1));
      accesses++;
    end

    // verdict
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("reg latency %s: %-11s %4d accesses (%0d in traffic), longest %7.3f ns (%s), bound %7.3f ns in simulation, %7.3f ns documented (%0d clk_reg and %0d clk cycles)",
               case_name, kind_name(kind), count[kind], in_traffic[kind], longest[kind], longest_access[kind],
               simulated(kind), documented(kind), BOUND_REG, bound_clk(kind));
      if (in_traffic[kind] < LEAST_ACCESSES) begin
        fail($sformatf("%s: %0d accesses in traffic, fewer than %0d", kind_name(kind), in_traffic[kind],
                       LEAST_ACCESSES));
      end
      if (over[kind] > 0) begin
        fail($sformatf("%s: %0d accesses over the bound", kind_name(kind), over[kind]));
      end
    end
    $display("reg latency %s: host seed %0d, %0d accesses in traffic, longest table wait %0d clk cycles, longest run of regenerator reads %0d cycles",
             case_name, host_seed, accesses, longest_wait, longest_reads);
    foreach (waits[length]) begin
      $display("reg latency %s: table waits of %0d cycles: %0d", case_name, length, waits[length]);
    end

    // The TABLE bounds rest on the regenerator reading at most 2C cycles in a row.
    if (longest_reads > 2 * carriers) begin
      fail($sformatf("the regenerator reads the table %0d cycles in a row, more than %0d", longest_reads,
                     2 * carriers));
    end
    if (longest_wait == 0) begin
      fail("no table access waited for the regenerator");
    end

    foreach (failures[index]) begin
      $display("reg latency %s: FAIL. %s", case_name, failures[index]);
    end
    if (failures.size() > 0) begin
      $display("reg latency %s: FAIL. %0d findings", case_name, failures.size());
      $fatal(1, "reg latency failed");
    end
    $display("reg latency %s: PASS. %0d accesses", case_name, count[0] + count[1] + count[2] + count[3]);
    $finish;
  end

endmodule
