// Register port: four-phase handshake on clk_reg and its crossing into clk.
// The clk_reg side holds the access and raises a request level that is
// synchronized into clk; the sample side carries the access out, holds the
// read data and raises an acknowledge level that is synchronized back. State
// that feeds the other domain is cleared by resets asserted at clock edges,
// so a reset never changes it inside a cycle; the request and acknowledge
// flops alone sample the other domain's asynchronous reset.
module str_reg_port
  import str_pkg::*;
(
  // register clock side
  input  logic                      clk_reg,
  input  logic                      rst_reg_n,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      reg_req,
  output logic                      reg_ack,
  input  logic                      reg_write,
  input  logic [REG_ADDR_WIDTH-1:0] reg_addr,
  input  logic [REG_DATA_WIDTH-1:0] reg_wdata,
  output logic [REG_DATA_WIDTH-1:0] reg_rdata,

  // sample clock side
  input  logic                      clk,
  input  logic                      clk_rst_n,
  output logic                      access_valid,
  output logic                      access_write,
  output logic [REG_ADDR_WIDTH-1:0] access_addr,
  output logic [REG_DATA_WIDTH-1:0] access_wdata,
  input  logic                      access_done,
  input  logic [REG_DATA_WIDTH-1:0] access_rdata
);

  // clk_reg resets, asserted asynchronously for the port outputs and the
  // acknowledge, and at clock edges for the state that crosses. The
  // asynchronous register reset is also sampled by cross_request.
  /* verilator lint_off SYNCASYNCNET */
  logic reg_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic host_rst_n;
  logic sample_rst_n;
  logic crossing_rst_n;

  str_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  str_sync u_host_reset (
    .clk      (clk_reg),
    .rst_n    (1'b1),
    .data_in  (rst_reg_n),
    .data_out (host_rst_n)
  );

  str_reset_sync u_sample_reset (
    .clk        (clk_reg),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (sample_rst_n)
  );

  str_sync u_crossing_reset (
    .clk      (clk_reg),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (crossing_rst_n)
  );

  // crossing levels and held data
  logic                      cross_request;
  logic                      cross_ack;
  logic                      ack_seen;
  logic                      held_write;
  logic [REG_ADDR_WIDTH-1:0] held_addr;
  logic [REG_DATA_WIDTH-1:0] held_wdata;
  logic [REG_DATA_WIDTH-1:0] held_rdata;

  // host side
  logic                      request_seen;
  logic                      pending;
  logic                      owned;
  logic                      launch;
  logic                      finish;
  logic                      complete;

  // The acknowledge synchronizer has no clear: cross_ack falls with rst_n,
  // and the copy follows it two edges later.
  str_sync u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (1'b1),
    .data_in  (cross_ack),
    .data_out (ack_seen)
  );

  assign launch = pending && request_seen && !cross_request && !ack_seen;
  assign finish = owned && cross_request && ack_seen;
  assign complete = !reg_ack && pending && request_seen && finish;

  // A register reset clears only the host side. An access already handed to
  // the crossing runs to the end of its handshake and its acknowledge is
  // dropped, so a request level never falls before its acknowledge and the
  // held data never change under the sample side. The access is closed in
  // the cycle after reg_ack rises, so one that a sample reset holds back
  // stays pending and is launched again.
  always_ff @(posedge clk_reg) begin
    if (!host_rst_n) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
      owned <= 1'b0;
    end else begin
      request_seen <= reg_req;
      if (reg_ack) begin
        pending <= 1'b0;
        owned <= 1'b0;
      end else if (pending) begin
        if (!request_seen) begin
          pending <= 1'b0;
          owned <= 1'b0;
        end else if (launch) begin
          owned <= 1'b1;
        end
      end else if (request_seen) begin
        pending <= 1'b1;
      end
    end
  end

  // Port outputs. reg_ack is the one flop that samples the asynchronous
  // sample reset: if that assertion meets the edge, the acknowledge rises or
  // not, and reg_rdata takes the whole held word either way.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (reg_ack) begin
        if (!request_seen) begin
          reg_ack <= 1'b0;
        end
      end else if (complete && sample_rst_n) begin
        reg_ack <= 1'b1;
      end
      if (complete) begin
        reg_rdata <= held_rdata;
      end
    end
  end

  // A sample reset drops the request level at a clk_reg edge. The access that
  // is still pending is then launched again with the host's held inputs.
  // cross_request is the one flop that samples the asynchronous register
  // reset, so no access starts once the host is in reset, where its inputs
  // can change. If that assertion meets the edge, the request rises or not,
  // and the held fields are loaded whole either way.
  always_ff @(posedge clk_reg) begin
    if (!crossing_rst_n) begin
      cross_request <= 1'b0;
    end else if (cross_request) begin
      if (ack_seen) begin
        cross_request <= 1'b0;
      end
    end else if (launch && reg_rst_n) begin
      cross_request <= 1'b1;
    end
  end

  // held access, no reset
  always_ff @(posedge clk_reg) begin
    if (launch) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // sample side
  logic request_sync;
  logic busy;

  str_sync u_request_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (cross_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      busy <= 1'b0;
      cross_ack <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= 1'b0;
      if (cross_ack) begin
        if (!request_sync) begin
          cross_ack <= 1'b0;
        end
      end else if (busy) begin
        if (access_done) begin
          busy <= 1'b0;
          cross_ack <= 1'b1;
        end
      end else if (request_sync) begin
        busy <= 1'b1;
        access_valid <= 1'b1;
        access_write <= held_write;
        access_addr <= held_addr;
        access_wdata <= held_wdata;
      end
    end
  end

  // Read data for the clk_reg side, no reset: a sample reset must not change
  // it while reg_rdata may be taking it.
  always_ff @(posedge clk) begin
    if (busy && !cross_ack && access_done) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
