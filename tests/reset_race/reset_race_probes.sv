// Internal names of the design that the reset race bench reads or forces.
// Every other part of the bench uses ports and the kit's macros only.
module reset_race_probes (
  input logic        clk,
  input logic        clk_reg,

  // edges of the scenarios
  input logic        launch,
  input logic        finish,

  // accesses carried out on the sample side
  input logic        access_valid,
  input logic        access_write,
  input logic [9:0]  access_addr,
  input logic [31:0] access_wdata,

  // the crossing's flops on clk_reg that rst_reg_n does not clear
  input logic        cross_request,
  input logic        held_write,
  input logic [9:0]  held_addr,
  input logic [31:0] held_wdata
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
      if (reset_race_pkg::armed == "finish" && finish === 1'b1) begin
        reset_race_pkg::triggers.push_back($realtime);
      end
    end
  end

  always @(posedge clk) begin
    if (access_valid === 1'b1) begin
      accesses.push_back(access_write !== 1'b0 ? $sformatf("write %0d 0x%h", access_addr, access_wdata)
                                               : $sformatf("read %0d", access_addr));
    end
  end

  function automatic string crossing();
    return $sformatf("cross_request %b held_write %b held_addr %0d held_wdata 0x%h", cross_request, held_write,
                     held_addr, held_wdata);
  endfunction

  // Reset groups that a lane's reset reaches ahead of the rest:
  //   1  the sample domain, str_reg_port's sample side (held_rdata) included
  //   2  the clk_reg copy of rst_n in str_reg_port (crossing request and
  //      acknowledge synchronizer)
  //   3  the register relay of every partition, seen by the response table
  //      as its access request, address and data
  //   4  the job pipeline of every partition, seen by the response table as
  //      the regenerator's read and its address
  // Groups 1 and 2 have reset nets of their own, which are forced. Inside a
  // partition one reset net serves both groups, and the simulator may join
  // a port with the net that drives it, so groups 3 and 4 force the nets
  // that their flops drive into the table to those flops' reset values.
  // Every net here must be one that an asynchronous reset assertion can
  // change at any moment, since a lane forces it 30 ps before the edge.
  function automatic string group_name(int group);
    case (group)
      1: return "the sample domain's reset";
      2: return "the clk_reg copy of rst_n";
      3: return "the partitions' register relay";
      4: return "the regenerator's table read";
      default: return "no group";
    endcase
  endfunction

  task automatic hold_group(int group);
    case (group)
      1: force str_top.rst_sync_n = 1'b0;
      2: force str_top.u_reg_port.sample_rst_n = 1'b0;
      3: begin
        force str_top.u_part0.u_response_table.access_request = 1'b0;
        force str_top.u_part0.u_response_table.access_write = 1'b0;
        force str_top.u_part0.u_response_table.access_word = '0;
        force str_top.u_part0.u_response_table.access_data = '0;
        force str_top.u_part1.u_response_table.access_request = 1'b0;
        force str_top.u_part1.u_response_table.access_write = 1'b0;
        force str_top.u_part1.u_response_table.access_word = '0;
        force str_top.u_part1.u_response_table.access_data = '0;
        force str_top.u_part2.u_response_table.access_request = 1'b0;
        force str_top.u_part2.u_response_table.access_write = 1'b0;
        force str_top.u_part2.u_response_table.access_word = '0;
        force str_top.u_part2.u_response_table.access_data = '0;
        force str_top.u_part3.u_response_table.access_request = 1'b0;
        force str_top.u_part3.u_response_table.access_write = 1'b0;
        force str_top.u_part3.u_response_table.access_word = '0;
        force str_top.u_part3.u_response_table.access_data = '0;
      end
      4: begin
        force str_top.u_part0.u_response_table.regen_read = 1'b0;
        force str_top.u_part0.u_response_table.regen_address = '0;
        force str_top.u_part1.u_response_table.regen_read = 1'b0;
        force str_top.u_part1.u_response_table.regen_address = '0;
        force str_top.u_part2.u_response_table.regen_read = 1'b0;
        force str_top.u_part2.u_response_table.regen_address = '0;
        force str_top.u_part3.u_response_table.regen_read = 1'b0;
        force str_top.u_part3.u_response_table.regen_address = '0;
      end
      default: ;
    endcase
  endtask

  task automatic release_group(int group);
    case (group)
      1: release str_top.rst_sync_n;
      2: release str_top.u_reg_port.sample_rst_n;
      3: begin
        release str_top.u_part0.u_response_table.access_request;
        release str_top.u_part0.u_response_table.access_write;
        release str_top.u_part0.u_response_table.access_word;
        release str_top.u_part0.u_response_table.access_data;
        release str_top.u_part1.u_response_table.access_request;
        release str_top.u_part1.u_response_table.access_write;
        release str_top.u_part1.u_response_table.access_word;
        release str_top.u_part1.u_response_table.access_data;
        release str_top.u_part2.u_response_table.access_request;
        release str_top.u_part2.u_response_table.access_write;
        release str_top.u_part2.u_response_table.access_word;
        release str_top.u_part2.u_response_table.access_data;
        release str_top.u_part3.u_response_table.access_request;
        release str_top.u_part3.u_response_table.access_write;
        release str_top.u_part3.u_response_table.access_word;
        release str_top.u_part3.u_response_table.access_data;
      end
      4: begin
        release str_top.u_part0.u_response_table.regen_read;
        release str_top.u_part0.u_response_table.regen_address;
        release str_top.u_part1.u_response_table.regen_read;
        release str_top.u_part1.u_response_table.regen_address;
        release str_top.u_part2.u_response_table.regen_read;
        release str_top.u_part2.u_response_table.regen_address;
        release str_top.u_part3.u_response_table.regen_read;
        release str_top.u_part3.u_response_table.regen_address;
      end
      default: ;
    endcase
  endtask

endmodule

// A relayed table write that waits in a partition because the regenerator
// reads the table in that cycle
module reset_race_table_probe (
  input logic clk,
  input logic waiting
);

  string path;
  int lane;

  initial begin
    path = $sformatf("%m");
    lane = reset_race_pkg::lane_of(path);
  end

  always @(negedge clk) begin
    if (lane == 0 && reset_race_pkg::armed == "table_write" && waiting === 1'b1) begin
      reset_race_pkg::triggers.push_back($realtime);
    end
  end

endmodule

bind str_top reset_race_probes u_race_probes (
  .clk           (clk),
  .clk_reg       (clk_reg),
  .launch        (u_reg_port.launch),
  .finish        (u_reg_port.finish),
  .access_valid  (access_valid),
  .access_write  (access_write),
  .access_addr   (access_addr),
  .access_wdata  (access_wdata),
  .cross_request (u_reg_port.cross_request),
  .held_write    (u_reg_port.held_write),
  .held_addr     (u_reg_port.held_addr),
  .held_wdata    (u_reg_port.held_wdata)
);

bind str_response_table reset_race_table_probe u_race_probe (
  .clk     (clk),
  .waiting (access_request && access_write && regen_read)
);
