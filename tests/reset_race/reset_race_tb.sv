`timescale 1ns / 1ps

// Cross-domain reset races at one clock edge (+case=launch, finish or table_write)
module reset_race_tb;
  import reset_race_pkg::*;

  localparam real CLK_PERIOD = 8.68;
  localparam real REG_PERIOD = 20.0;
  localparam real REG_OFFSET = 3.137;
  localparam real MARGIN = 0.030;
  localparam real SNAPSHOT = 0.010;
  localparam real RESET_LENGTH = 200.311;
  localparam real WATCHDOG = 200000.0;
  localparam int LANES = 5;
  localparam int ACK_TIMEOUT = 1000;
  localparam int STIM_DEPTH = 1 << 16;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int WRITE_ATTEMPTS = 200;

  localparam logic [9:0] ADDR_CTRL0 = 10'd512;
  localparam logic [9:0] ADDR_SQUELCH0 = 10'd516;
  localparam logic [9:0] ADDR_CONTROL = 10'd769;
  localparam logic [9:0] ADDR_ORDER_ERRORS = 10'd770;
  localparam logic [9:0] TABLE_ADDRESS = 10'd21;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0500;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_1020;
  localparam logic [31:0] SQUELCH_DATA = 32'h0003_0064;
  localparam logic [31:0] TABLE_DATA = 32'h1234_5678;

  string test = "";
  string failures [$];
  int checks = 0;

  function automatic void check(bit good, string what);
    checks++;
    if (!good) begin
      failures.push_back(what);
    end
  endfunction

  function automatic string joined(string items [$]);
    string text;
    text = "";
    foreach (items[index]) begin
      text = {text, index == 0 ? "" : ", ", items[index]};
    end
    return items.size() == 0 ? "nothing" : text;
  endfunction

  // clocks
  logic clk = 1'b0;
  logic clk_reg = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // the scenario's edge E
  bit edge_found = 1'b0;
  realtime release_time;

  // what each lane shows
  string lane_name [LANES];
  string captured [LANES];
  logic decided [LANES];
  int live [LANES];
  string host_log [LANES][$];
  string sample_log [LANES][$];
  string violations [LANES][$];
  logic [31:0] readback [LANES][3];
  int acks_after [LANES];
  logic [31:0] table_data;
  bit done [LANES];

  // Lanes. RTL simulation orders an asynchronous reset against a clock edge
  // exactly, so a race between them cannot show in one run. Each lane is its
  // own copy of the top with the same inputs, and the lanes differ only in
  // where the reset lands against the edge E:
  //   lane 0  the port's reset 30 ps after E
  //   lane 1  the port's reset 30 ps before E
  //   lane 2  one reset group (reset_race_probes) 30 ps before E, the rest
  //           30 ps after it
  //   lane 3  the same with another group
  //   lane 4  (finish only) the port's reset a clk_reg cycle and 30 ps
  //           before E, so that the handshake completes in the reset
  // In silicon the reset reaches each flop and memory pin at any of these
  // moments, so a group of flops whose inputs differ between lanes at E can
  // be captured as any mix of them. The flops that the asserted reset does
  // not clear, and every response table's pins, must therefore take the
  // same values at E in every lane. The one exception in each case is a
  // single decision flop (reset_race_probes), which may differ, and each
  // lane's outcome must then be a legal one for the value it took.
  function automatic bit lane_active(int lane);
    return lane < 2 || (lane < 4 && test != "launch") || test == "finish";
  endfunction

  function automatic int lane_group(int lane);
    if (lane < 2 || lane > 3) begin
      return 0;
    end
    return test == "finish" ? lane - 1 : lane + 1;
  endfunction

  function automatic real reset_offset(int lane);
    case (lane)
      1: return -MARGIN;
      4: return -REG_PERIOD - MARGIN;
      default: return MARGIN;
    endcase
  endfunction

  function automatic bit all_done();
    foreach (done[lane]) begin
      if (!done[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit reset_is_register();
    return test == "launch";
  endfunction

  // sample input, the same for every lane
  logic        smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_first = 1'b0;
  logic        smp_start = 1'b0;
  logic        smp_last = 1'b0;
  logic        sym_ready = 1'b1;
  logic [31:0] stim [STIM_DEPTH];
  int          stim_count = 0;
  int          stim_line = 0;

  // The table case replays the workload's samples until the edge, so that
  // the regenerator reads the table. The ORDER_ERRORS case sends six
  // samples that all claim carrier 0, five of them out of order.
  always @(negedge clk) begin
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_start = 1'b0;
    smp_last = 1'b0;
    sym_ready = 1'b1;
    if (lanes[0].smp_ready === 1'b1 && !edge_found) begin
      if (test == "table_write" && stim_line < stim_count) begin
        {sym_ready, smp_last, smp_start, smp_first, smp_valid, smp_q, smp_i} = stim[stim_line][28:0];
        stim_line++;
      end else if (test == "finish" && stim_line < 6) begin
        smp_valid = 1'b1;
        smp_first = 1'b1;
        stim_line++;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    bit active;
    logic lane_clk;
    logic lane_clk_reg;
    logic rst_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [9:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic smp_ready;
    logic sym_valid;
    logic [4:0] sym_carrier;
    logic [23:0] sym_soft;
    logic sym_first;
    logic [19:0] scan_out;

    // a lane that the case does not use gets no clock
    assign lane_clk = active && clk;
    assign lane_clk_reg = active && clk_reg;

    str_top dut (
      .clk         (lane_clk),
      .rst_n       (rst_n),
      .clk_reg     (lane_clk_reg),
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

    // Every rising acknowledge, with the edge it rose at. One that rises at
    // E itself counts as before the reset, because the reset lands inside
    // that edge's capture window.
    logic ack_before = 1'b0;
    realtime reset_fall = WATCHDOG * 10.0;
    realtime ack_edge;
    bit after_edge;
    logic [31:0] value_before = 'x;

    always @(negedge clk_reg) begin
      if (active) begin
        if (reset_is_register() && edge_found && $realtime < release_time && $realtime + REG_PERIOD > release_time
            && (reg_ack !== 1'b0 || reg_rdata !== '0)) begin
          violations[lane].push_back($sformatf("reg_ack %b and reg_rdata 0x%h at the end of rst_reg_n", reg_ack,
                                               reg_rdata));
        end
        if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
          ack_edge = $realtime - REG_PERIOD / 2.0;
          after_edge = edge_found && ack_edge > reset_race_pkg::edge_time;
          acks_after[lane] += after_edge;
          host_log[lane].push_back($sformatf("word %0d 0x%h%s", reg_addr, reg_rdata, after_edge ? " after E" : ""));
          if ((reset_is_register() ? rst_reg_n : rst_n) !== 1'b1 && ack_edge - reset_fall > MARGIN + 0.001) begin
            violations[lane].push_back($sformatf("reg_ack rises at %0.3f ns during %s, asserted at %0.3f ns",
                                                 ack_edge, reset_is_register() ? "rst_reg_n" : "rst_n", reset_fall));
          end
          if (test == "finish" && edge_found && !after_edge && reg_rdata !== value_before) begin
            violations[lane].push_back($sformatf("reg_ack at %0.3f ns with ORDER_ERRORS 0x%h, which is 0x%h until the reset",
                                                 ack_edge, reg_rdata, value_before));
          end
          if (test == "finish" && after_edge && reg_rdata !== '0) begin
            violations[lane].push_back($sformatf("reg_ack at %0.3f ns with ORDER_ERRORS 0x%h, which is 0 after the reset",
                                                 ack_edge, reg_rdata));
          end
        end
        ack_before = reg_ack;
      end
    end

    // host
    task automatic wait_reg(int cycles);
      repeat (cycles) @(negedge clk_reg);
    endtask

    task automatic raise(bit write, logic [9:0] address, logic [31:0] data);
      @(negedge clk_reg);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
    endtask

    task automatic complete(output logic [31:0] rdata);
      int waited;
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(negedge clk_reg);
        waited++;
        if (waited > ACK_TIMEOUT) begin
          $display("reset race %s: FAIL. %s: no reg_ack for word %0d", test, lane_name[lane], reg_addr);
          $fatal(1, "reset race %s stopped", test);
        end
      end
      rdata = reg_rdata;
      reg_req = 1'b0;
      while (reg_ack !== 1'b0) begin
        @(negedge clk_reg);
      end
    endtask

    task automatic access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] rdata);
      raise(write, address, data);
      complete(rdata);
    endtask

    task automatic wait_release();
      wait (edge_found);
      while ($realtime < release_time) begin
        @(negedge clk_reg);
      end
      wait_reg(4);
    endtask

    // rst_reg_n while a read of CONTROL is launched, after a write of
    // SQUELCH of carrier 0. The held access and the sample side's access
    // fields must take the same values at E in both lanes. The sample side
    // carries out the host's accesses whole, the read of CONTROL once more
    // if cross_request rose at E, and neither register nor CTRL of carrier 0
    // may change. The host drops its request in its own reset.
    task automatic launch_case();
      logic [31:0] rdata;
      access(1'b1, ADDR_SQUELCH0, SQUELCH_DATA, rdata);
      raise(1'b0, ADDR_CONTROL, '0);
      if (lane == 0) begin
        armed = "launch";
      end
      wait (edge_found);
      #(reset_race_pkg::edge_time + 5.0 - $realtime);
      reg_req = 1'b0;
      wait_release();
      access(1'b0, ADDR_CONTROL, '0, readback[lane][0]);
      access(1'b0, ADDR_SQUELCH0, '0, readback[lane][1]);
      access(1'b0, ADDR_CTRL0, '0, readback[lane][2]);
    endtask

    // rst_n while a read of ORDER_ERRORS finishes. The held access, the
    // request and reg_rdata must take the same values at E in every lane.
    // The read is acknowledged exactly once: at E with the register's value
    // before the reset, or after the reset with its value then (0), once the
    // sample side has carried it out again. No acknowledge rises during the
    // reset.
    task automatic finish_case();
      logic [31:0] rdata;
      wait_reg(41);
      access(1'b0, ADDR_ORDER_ERRORS, '0, value_before);
      raise(1'b0, ADDR_ORDER_ERRORS, '0);
      if (lane == 0) begin
        armed = "finish";
      end
      complete(rdata);
      wait_release();
    endtask

    // rst_n while a TABLE write waits for the regenerator's read. Every
    // response table must take the same access at E in every lane and keep
    // every word. It may take the waiting write once in the reset and must
    // take it once after, and the write is acknowledged once, after the
    // reset.
    // Word 21 is written until one write meets such a read, each time with
    // other data, so that the table shows which write was carried out last.
    task automatic table_case();
      logic [31:0] rdata;
      repeat (TRAFFIC_CYCLES) @(negedge clk);
      if (lane == 0) begin
        armed = "table_write";
      end
      for (int attempt = 0; attempt < WRITE_ATTEMPTS && !edge_found; attempt++) begin
        if (lane == 0) begin
          table_data = TABLE_DATA + attempt;
        end
        access(1'b1, TABLE_ADDRESS, TABLE_DATA + attempt, rdata);
        wait_reg(attempt % 3);
      end
      if (edge_found) begin
        wait_release();
      end
    endtask

    initial begin
      wait (test != "");
      active = lane_active(lane);
      case (lane)
        0: lane_name[lane] = "lane 0 (reset after E)";
        1: lane_name[lane] = "lane 1 (reset before E)";
        4: lane_name[lane] = "lane 4 (reset a cycle before E)";
        default: lane_name[lane] = $sformatf("lane %0d (%s before E)", lane,
                                             dut.u_race_probes.group_name(lane_group(lane)));
      endcase
      if (active) begin
        #100.5;
        rst_n = 1'b1;
        rst_reg_n = 1'b1;
        wait_reg(8);
        case (test)
          "launch": launch_case();
          "finish": finish_case();
          "table_write": table_case();
          default: ;
        endcase
        sample_log[lane] = dut.u_race_probes.accesses;
      end
      done[lane] = 1'b1;
    end

    // The lane's reset, or the group that it forces first, lands on its side
    // of E. The port's reset ends at the same moment in every lane.
    initial begin
      wait (edge_found);
      if (active) begin
        fork
          begin
            #(reset_race_pkg::edge_time + reset_offset(lane) - $realtime);
            reset_fall = $realtime;
            if (reset_is_register()) begin
              rst_reg_n = 1'b0;
            end else begin
              rst_n = 1'b0;
            end
            #(release_time - $realtime);
            rst_reg_n = 1'b1;
            rst_n = 1'b1;
          end
          if (lane_group(lane) != 0) begin
            #(reset_race_pkg::edge_time - MARGIN - $realtime);
            live[lane] = dut.u_race_probes.live_inputs(lane_group(lane));
            dut.u_race_probes.hold_group(lane_group(lane));
            #(2.0 * MARGIN + 1.0);
            dut.u_race_probes.release_group(lane_group(lane));
          end
        join
      end
    end

    // flops outside the asserted reset, just after E
    initial begin
      wait (edge_found);
      #(reset_race_pkg::edge_time + SNAPSHOT - $realtime);
      captured[lane] = dut.u_race_probes.whole(test);
      decided[lane] = dut.u_race_probes.decision(test);
    end
  end

  // what the macros of one kind do at E in every lane against lane 0
  function automatic string within_top(string path);
    for (int index = 0; index + 4 <= path.len(); index++) begin
      if (path.substr(index, index + 3) == "dut.") begin
        return path.substr(index + 4, path.len() - 1);
      end
    end
    return path;
  endfunction

  function automatic string within_lane(string path);
    return $sformatf("%s: %s", lane_name[lane_of(path)], within_top(path));
  endfunction

  function automatic string dut_decision_name();
    return lanes[0].dut.u_race_probes.decision_name(test);
  endfunction

  function automatic int compare_edge(string kind, bit counted);
    string other;
    int differing;
    differing = 0;
    foreach (kinds[path]) begin
      if (kinds[path] != kind || lane_of(path) != 0) begin
        continue;
      end
      for (int lane = 1; lane < LANES; lane++) begin
        if (!lane_active(lane)) begin
          continue;
        end
        other = in_lane(path, lane);
        if (counted) begin
          check(at_edge[other] == at_edge[path],
                $sformatf("%s: %s takes %s at E, against %s in lane 0", lane_name[lane], within_top(other),
                          at_edge[other], at_edge[path]));
        end
        differing += at_edge[other] != at_edge[path];
      end
    end
    return differing;
  endfunction

  function automatic real other_clock_distance(realtime moment);
    real period;
    real phase;
    real offset;
    period = test == "table_write" ? REG_PERIOD : CLK_PERIOD;
    phase = test == "table_write" ? REG_OFFSET + REG_PERIOD / 2.0 : CLK_PERIOD / 2.0;
    offset = moment - phase - period * $floor((moment - phase) / period);
    return offset < period / 2.0 ? offset : period - offset;
  endfunction

  // verdict
  initial begin
    string name;
    int differing;
    string waiting_write;
    string changed [$];
    string decisions;
    string forced;
    string summary;
    if (!$value$plusargs("case=%s", name) || !(name inside {"launch", "finish", "table_write"})) begin
      $display("reset race: FAIL. +case= must name launch, finish or table_write");
      $fatal(1, "reset race stopped");
    end
    if (name == "table_write") begin
      $readmemh("tests/cases/workload/stim.hex", stim);
      while (stim_count < STIM_DEPTH && !$isunknown(stim[stim_count]) && stim[stim_count] !== 32'hFFFF_FFFF) begin
        stim_count++;
      end
      if (stim_count < TRAFFIC_CYCLES) begin
        $display("reset race %s: FAIL. tests/cases/workload/stim.hex holds %0d samples", name, stim_count);
        $fatal(1, "reset race stopped");
      end
    end
    test = name;

    fork
      wait (triggers.size() > 0);
      wait (all_done());
      #(WATCHDOG);
    join_any
    disable fork;
    if (triggers.size() == 0) begin
      $display("reset race %s: FAIL. the scenario's edge did not come", test);
      $fatal(1, "reset race stopped");
    end
    case (test)
      "table_write": reset_race_pkg::edge_time = triggers[0] + CLK_PERIOD / 2.0;
      "finish": reset_race_pkg::edge_time = triggers[0] + 1.5 * REG_PERIOD;
      default: reset_race_pkg::edge_time = triggers[0] + REG_PERIOD / 2.0;
    endcase
    release_time = reset_race_pkg::edge_time + RESET_LENGTH;
    armed = "";
    edge_found = 1'b1;
    $display("reset race %s: E at %0.3f ns (%0.3f ns from the other clock's nearest rising edge), resets %0.3f ns either side of it until %0.3f ns",
             test, reset_race_pkg::edge_time, other_clock_distance(reset_race_pkg::edge_time), MARGIN, release_time);

    fork
      wait (all_done());
      #(WATCHDOG);
    join_any
    disable fork;
    if (!all_done()) begin
      $display("reset race %s: FAIL. the lanes did not finish", test);
      $fatal(1, "reset race stopped");
    end

    // the same values at E in every lane, but for the decision flop
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_active(lane) && test != "table_write") begin
        check(captured[lane] == captured[0],
              $sformatf("%s: %s at E, against %s in lane 0", lane_name[lane], captured[lane], captured[0]));
      end
    end
    if (test == "table_write") begin
      void'(compare_edge("single port", 1'b1));
    end

    // what the interface requires of each lane, for the decision it took
    for (int lane = 0; lane < LANES; lane++) begin
      string expected [$];
      int reads;
      if (!lane_active(lane)) begin
        continue;
      end
      expected = {};
      check(violations[lane].size() == 0, $sformatf("%s: %s", lane_name[lane], joined(violations[lane])));
      if (test != "table_write") begin
        check(!$isunknown(decided[lane]), $sformatf("%s: %s is %b at E", lane_name[lane],
                                                    dut_decision_name(), decided[lane]));
      end
      case (test)
        "launch": begin
          expected = '{$sformatf("write %0d 0x%h", ADDR_SQUELCH0, SQUELCH_DATA), $sformatf("read %0d", ADDR_CONTROL),
                       $sformatf("read %0d", ADDR_SQUELCH0), $sformatf("read %0d", ADDR_CTRL0)};
          if (decided[lane] === 1'b1) begin
            expected.insert(1, $sformatf("read %0d", ADDR_CONTROL));
          end
          check(sample_log[lane] == expected,
                $sformatf("%s: the sample side carries out %s, where cross_request %b at E allows only %s",
                          lane_name[lane], joined(sample_log[lane]), decided[lane], joined(expected)));
          check(readback[lane][0] === CONTROL_RESET,
                $sformatf("%s: CONTROL reads 0x%h after the reset, not 0x%h", lane_name[lane], readback[lane][0],
                          CONTROL_RESET));
          check(readback[lane][1] === SQUELCH_DATA,
                $sformatf("%s: SQUELCH of carrier 0 reads 0x%h after the reset, not 0x%h", lane_name[lane],
                          readback[lane][1], SQUELCH_DATA));
          check(readback[lane][2] === CTRL_RESET,
                $sformatf("%s: CTRL of carrier 0 reads 0x%h after the reset, not 0x%h", lane_name[lane],
                          readback[lane][2], CTRL_RESET));
        end
        "finish": begin
          reads = decided[lane] === 1'b1 ? 2 : 3;
          for (int index = 0; index < reads; index++) begin
            expected.push_back($sformatf("read %0d", ADDR_ORDER_ERRORS));
          end
          check(sample_log[lane] == expected,
                $sformatf("%s: the sample side carries out %s, where reg_ack %b at E allows only %s",
                          lane_name[lane], joined(sample_log[lane]), decided[lane], joined(expected)));
          check(acks_after[lane] == (decided[lane] === 1'b1 ? 0 : 1),
                $sformatf("%s: %0d acknowledges after E with reg_ack %b at E, where the read must be acknowledged once, at E or after the reset",
                          lane_name[lane], acks_after[lane], decided[lane]));
        end
        "table_write": begin
          check(acks_after[lane] == 1,
                $sformatf("%s: %0d acknowledges after E, where the waiting write must be acknowledged once after the reset",
                          lane_name[lane], acks_after[lane]));
        end
        default: ;
      endcase
    end
    if (test == "finish") begin
      check(lanes[0].value_before !== '0 && !$isunknown(lanes[0].value_before),
            "ORDER_ERRORS reads 0 before the reset, so cleared data would not show");
    end

    // Every table word kept, and the waiting write carried out whole: at
    // most once in the reset and once after it, in every partition
    if (test == "table_write") begin
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane_active(lane)) begin
          check(host_log[lane] == host_log[0],
                $sformatf("%s: acknowledges %s, against %s in lane 0", lane_name[lane], joined(host_log[lane]),
                          joined(host_log[0])));
          check(sample_log[lane] == sample_log[0],
                $sformatf("%s: the sample side carries out %s, against %s in lane 0", lane_name[lane],
                          joined(sample_log[lane]), joined(sample_log[0])));
        end
      end
      waiting_write = $sformatf("write at 0x%h, mask 0x%h, data 0x%h", TABLE_ADDRESS[8:1],
                                TABLE_ADDRESS[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}},
                                TABLE_ADDRESS[0] ? {table_data, 32'd0} : {32'd0, table_data});
      foreach (kinds[path]) begin
        int during;
        int after;
        if (kinds[path] != "single port" || !lane_active(lane_of(path))) begin
          continue;
        end
        during = 0;
        after = 0;
        foreach (table_writes[index]) begin
          if (table_writes[index].path == path) begin
            check(table_writes[index].action == waiting_write,
                  $sformatf("%s takes %s at %0.3f ns, where only the waiting %s may come", within_lane(path),
                            table_writes[index].action, table_writes[index].moment, waiting_write));
            during += table_writes[index].moment < release_time;
            after += table_writes[index].moment >= release_time;
          end
        end
        check(during <= 1 && after == 1,
              $sformatf("%s takes the waiting write %0d times in the reset and %0d times after it", within_lane(path),
                        during, after));
      end
      overrides[TABLE_ADDRESS] = table_data;
      -> check_contents;
      #0.001;
      changed = content_errors.find(error) with (lane_active(lane_of(error)));
      check(changed.size() == 0, $sformatf("%0d table entries changed: %s", changed.size(), joined(changed)));
      differing = compare_edge("two port", 1'b0);
      $display("reset race %s: %0d sample bank and skirt buffer ports act otherwise at E than in lane 0 (not checked, their contents are not used after a reset)",
               test, differing);
    end

    // what each lane decided and how much its forced group changed
    decisions = "";
    forced = "";
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_active(lane)) begin
        decisions = {decisions, $sformatf(" %b", decided[lane])};
        forced = {forced, lane_group(lane) != 0 ? $sformatf(" %0d", live[lane]) : ""};
      end
    end
    if (test != "table_write") begin
      summary = {summary, $sformatf(", %s at E by lane:%s", dut_decision_name(), decisions)};
    end
    if (forced != "") begin
      summary = {summary, $sformatf(", inputs changed by the forced groups of lanes 2 and 3:%s", forced)};
    end

    foreach (failures[index]) begin
      $display("reset race %s: FAIL. %s", test, failures[index]);
    end
    if (failures.size() > 0) begin
      $display("reset race %s: FAIL. %0d of %0d checks", test, failures.size(), checks);
      $fatal(1, "reset race %s failed", test);
    end
    $display("reset race %s: PASS. %0d checks%s", test, checks, summary);
    $finish;
  end
endmodule
