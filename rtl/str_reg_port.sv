// Register port: four-phase handshake on clk_reg and its crossing into clk.
// The clk_reg side holds the access in flops and raises a request level that
// is synchronized into clk; the sample side carries the access out, holds the
// read data and raises an acknowledge level that is synchronized back. The
// crossing on clk_reg is cleared by a clk_reg copy of rst_n, so an access
// caught by a sample-domain reset is launched again after it, never
// acknowledged with cleared data.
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

  // clk_reg resets
  logic reg_rst_n;
  logic sample_rst_n;

  str_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  str_reset_sync u_sample_reset (
    .clk        (clk_reg),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (sample_rst_n)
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

  str_sync u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (sample_rst_n),
    .data_in  (cross_ack),
    .data_out (ack_seen)
  );

  assign launch = pending && request_seen && !cross_request && !ack_seen;
  assign finish = owned && cross_request && ack_seen;

  // A register reset clears only the host side. An access already handed to
  // the crossing runs to the end of its handshake and its acknowledge is
  // dropped, so a request level never falls before its acknowledge and the
  // held data never change under the sample side.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
      owned <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_seen <= reg_req;
      if (reg_ack) begin
        if (!request_seen) begin
          reg_ack <= 1'b0;
        end
      end else if (pending) begin
        if (!request_seen) begin
          pending <= 1'b0;
          owned <= 1'b0;
        end else if (finish) begin
          pending <= 1'b0;
          owned <= 1'b0;
          reg_ack <= 1'b1;
          reg_rdata <= held_rdata;
        end else if (launch) begin
          owned <= 1'b1;
        end
      end else if (request_seen) begin
        pending <= 1'b1;
      end
    end
  end

  // A sample reset clears the crossing with the sample side. The access that
  // is still pending is then launched again with the host's held inputs.
  always_ff @(posedge clk_reg or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      cross_request <= 1'b0;
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else if (cross_request) begin
      if (ack_seen) begin
        cross_request <= 1'b0;
      end
    end else if (launch) begin
      cross_request <= 1'b1;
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
      held_rdata <= '0;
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
          held_rdata <= access_rdata;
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

endmodule
