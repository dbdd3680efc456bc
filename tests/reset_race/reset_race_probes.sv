// Internal names of the design that the reset race bench reads or forces.
// Every other part of the bench uses ports and the kit's macros only.
module reset_race_probes (
  input logic        clk,
  input logic        clk_reg,

  // edges of the scenarios
  input logic        launch,
  input logic        ack_first,
  input logic        ack_seen,

  // accesses carried out on the sample side
  input logic        access_valid,
  input logic        access_write,
  input logic [9:0]  access_addr,
  input logic [31:0] access_wdata,

  // the crossing's flops on clk_reg and the port's read data
  input logic        cross_request,
  input logic        held_write,
  input logic [9:0]  held_addr,
  input logic [31:0] held_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,

  // by partition, a relayed table write that waits because the regenerator
  // reads the table, and an on-time job in J+7 that sets the next read
  input logic [3:0]  table_waiting,
  input logic [3:0]  read_next
);

  string path;
  int lane;
  string accesses [$];

  initial begin
    path = $sformatf("%m");
    lane = reset_race_pkg::lane_of(path);
  end

  always @(negedge clk_reg) begin
    if (lane == 0) begin
      if (reset_race_pkg::armed == "launch" && launch === 1'b1) begin
        reset_race_pkg::triggers.push_back($realtime);
      end
      // The acknowledge is one edge from finishing the request, so that a
      // lane can assert its reset a cycle before the finish edge.
      if (reset_race_pkg::armed == "finish" && cross_request === 1'b1 && ack_first === 1'b1 && ack_seen === 1'b0) begin
        reset_race_pkg::triggers.push_back($realtime);
      end
    end
  end

  // The table case's edge also needs an on-time job in J+7, in any
  // partition, so that the reset meets the input of a read enable.
  always @(negedge clk) begin
    if (lane == 0 && reset_race_pkg::armed == "table_write" && |table_waiting === 1'b1 && |read_next === 1'b1) begin
      reset_race_pkg::triggers.push_back($realtime);
    end
  end

  always @(posedge clk) begin
    if (access_valid === 1'b1) begin
      accesses.push_back(access_write !== 1'b0 ? $sformatf("write %0d 0x%h", access_addr, access_wdata)
                                               : $sformatf("read %0d", access_addr));
    end
  end

  // Flops that the asserted reset does not clear asynchronously, just after
  // E. Each group of them must be equal in every lane.
  function automatic string whole(string test);
    case (test)
      "launch": return $sformatf({"held_write %b held_addr %0d held_wdata 0x%h, sample side access_valid %b ",
                                  "access_write %b access_addr %0d access_wdata 0x%h"}, held_write, held_addr,
                                 held_wdata, access_valid, access_write, access_addr, access_wdata);
      "finish": return $sformatf("cross_request %b held_write %b held_addr %0d held_wdata 0x%h reg_rdata 0x%h",
                                 cross_request, held_write, held_addr, held_wdata, reg_rdata);
      default: return "";
    endcase
  endfunction

  // Decisions. Each is a single flop that samples the asserted reset as
  // data, so it may take either value at E. The bench checks instead that
  // each lane's outcome is a legal one for the value it took.
  //   launch  cross_request samples reg_rst_n, and the held fields load on launch alone
  //   finish  reg_ack samples sample_rst_n, and reg_rdata loads on complete alone
  function automatic string decision_name(string test);
    case (test)
      "launch": return "cross_request";
      "finish": return "reg_ack";
      default: return "";
    endcase
  endfunction

  function automatic logic decision(string test);
    case (test)
      "launch": return cross_request;
      "finish": return reg_ack;
      default: return 1'bx;
    endcase
  endfunction

  // Reset groups that a lane's reset reaches ahead of the rest. Each is a
  // set of flops that one reset clears asynchronously, or the net of such a
  // reset, so it can change at any moment of the cycle:
  //   1  the sample domain's reset, str_reg_port's sample side included
  //   2  the asynchronously asserted clk_reg copy of rst_n in str_reg_port
  //   3  the register relay of the top and the request flop of every
  //      partition, which feed the held request and access_request
  //   4  the job pipeline's J+7 stage and the J+3 phases of every
  //      partition, which feed the regenerator's read enables and address
  // Groups 1 and 2 force their reset nets. Groups 3 and 4 force the flops
  // to their reset values, because inside a partition one reset net also
  // serves the flops that drive the table.
  function automatic string group_name(int group);
    case (group)
      1: return "the sample domain's reset";
      2: return "the clk_reg copy of rst_n";
      3: return "the register relay's request";
      4: return "the regenerator's job pipeline";
      default: return "no group";
    endcase
  endfunction

  // How many reset nets, or enables of the flops that the group feeds,
  // forcing the group changes, so that a lane which changes nothing shows
  function automatic int live_inputs(int group);
    case (group)
      1: return int'(str_top.rst_sync_n === 1'b1);
      2: return int'(str_top.u_reg_port.sample_rst_n === 1'b1);
      3: return $countones({str_top.u_reg_block.rr_valid, str_top.u_part0.u_partition_regs.request,
                            str_top.u_part1.u_partition_regs.request, str_top.u_part2.u_partition_regs.request,
                            str_top.u_part3.u_partition_regs.request});
      4: return read_enable_input(str_top.u_part0.job_pipe[7]) + read_enable_input(str_top.u_part1.job_pipe[7])
                + read_enable_input(str_top.u_part2.job_pipe[7]) + read_enable_input(str_top.u_part3.job_pipe[7]);
      default: return 0;
    endcase
  endfunction

  // the lower read enable's input and the phase's load enable
  function automatic int read_enable_input(str_pkg::job_t stage);
    return int'(stage.valid && stage.ontime) + int'(stage.valid && stage.ontime && stage.tracking);
  endfunction

  task automatic hold_group(int group);
    case (group)
      1: force str_top.rst_sync_n = 1'b0;
      2: force str_top.u_reg_port.sample_rst_n = 1'b0;
      3: begin
        force str_top.u_reg_block.rr_valid = '0;
        force str_top.u_reg_block.rr_write = 1'b0;
        force str_top.u_reg_block.rr_addr = '0;
        force str_top.u_reg_block.rr_wdata = '0;
        force str_top.u_part0.u_partition_regs.request = 1'b0;
        force str_top.u_part1.u_partition_regs.request = 1'b0;
        force str_top.u_part2.u_partition_regs.request = 1'b0;
        force str_top.u_part3.u_partition_regs.request = 1'b0;
      end
      4: begin
        force str_top.u_part0.job_pipe[7] = '0;
        force str_top.u_part0.u_regenerator.g_side[0].phase_4 = '0;
        force str_top.u_part0.u_regenerator.g_side[1].phase_4 = '0;
        force str_top.u_part1.job_pipe[7] = '0;
        force str_top.u_part1.u_regenerator.g_side[0].phase_4 = '0;
        force str_top.u_part1.u_regenerator.g_side[1].phase_4 = '0;
        force str_top.u_part2.job_pipe[7] = '0;
        force str_top.u_part2.u_regenerator.g_side[0].phase_4 = '0;
        force str_top.u_part2.u_regenerator.g_side[1].phase_4 = '0;
        force str_top.u_part3.job_pipe[7] = '0;
        force str_top.u_part3.u_regenerator.g_side[0].phase_4 = '0;
        force str_top.u_part3.u_regenerator.g_side[1].phase_4 = '0;
      end
      default: ;
    endcase
  endtask

  task automatic release_group(int group);
    case (group)
      1: release str_top.rst_sync_n;
      2: release str_top.u_reg_port.sample_rst_n;
      3: begin
        release str_top.u_reg_block.rr_valid;
        release str_top.u_reg_block.rr_write;
        release str_top.u_reg_block.rr_addr;
        release str_top.u_reg_block.rr_wdata;
        release str_top.u_part0.u_partition_regs.request;
        release str_top.u_part1.u_partition_regs.request;
        release str_top.u_part2.u_partition_regs.request;
        release str_top.u_part3.u_partition_regs.request;
      end
      4: begin
        release str_top.u_part0.job_pipe[7];
        release str_top.u_part0.u_regenerator.g_side[0].phase_4;
        release str_top.u_part0.u_regenerator.g_side[1].phase_4;
        release str_top.u_part1.job_pipe[7];
        release str_top.u_part1.u_regenerator.g_side[0].phase_4;
        release str_top.u_part1.u_regenerator.g_side[1].phase_4;
        release str_top.u_part2.job_pipe[7];
        release str_top.u_part2.u_regenerator.g_side[0].phase_4;
        release str_top.u_part2.u_regenerator.g_side[1].phase_4;
        release str_top.u_part3.job_pipe[7];
        release str_top.u_part3.u_regenerator.g_side[0].phase_4;
        release str_top.u_part3.u_regenerator.g_side[1].phase_4;
      end
      default: ;
    endcase
  endtask

endmodule

bind str_top reset_race_probes u_race_probes (
  .clk           (clk),
  .clk_reg       (clk_reg),
  .launch        (u_reg_port.launch),
  .ack_first     (u_reg_port.u_ack_sync.meta),
  .ack_seen      (u_reg_port.ack_seen),
  .access_valid  (access_valid),
  .access_write  (access_write),
  .access_addr   (access_addr),
  .access_wdata  (access_wdata),
  .cross_request (u_reg_port.cross_request),
  .held_write    (u_reg_port.held_write),
  .held_addr     (u_reg_port.held_addr),
  .held_wdata    (u_reg_port.held_wdata),
  .reg_ack       (reg_ack),
  .reg_rdata     (reg_rdata),
  .table_waiting ({u_part3.access_request && u_part3.access_write && u_part3.table_read,
                   u_part2.access_request && u_part2.access_write && u_part2.table_read,
                   u_part1.access_request && u_part1.access_write && u_part1.table_read,
                   u_part0.access_request && u_part0.access_write && u_part0.table_read}),
  .read_next     ({u_part3.job_pipe[7].valid && u_part3.job_pipe[7].ontime,
                   u_part2.job_pipe[7].valid && u_part2.job_pipe[7].ontime,
                   u_part1.job_pipe[7].valid && u_part1.job_pipe[7].ontime,
                   u_part0.job_pipe[7].valid && u_part0.job_pipe[7].ontime})
);
