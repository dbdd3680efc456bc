// What the register latency bench reads inside the partitions' response tables
package reg_latency_pkg;

  // longest runs over every partition, in clk cycles
  int longest_wait = 0;
  int longest_reads = 0;
  int waits [int];

endpackage

// A register access that waits for the regenerator, and the regenerator's
// runs of back-to-back reads. Both are taken before the edge, so they count
// the cycle that the edge ends.
module reg_latency_table_probe (
  input logic clk,
  input logic access_request,
  input logic regen_read
);

  int waiting = 0;
  int reading = 0;

  always @(posedge clk) begin
    if (access_request === 1'b1 && regen_read === 1'b1) begin
      waiting++;
    end else begin
      if (access_request === 1'b1 && waiting > 0) begin
        reg_latency_pkg::waits[waiting] = reg_latency_pkg::waits.exists(waiting)
                                          ? reg_latency_pkg::waits[waiting] + 1 : 1;
      end
      waiting = 0;
    end
    reading = regen_read === 1'b1 ? reading + 1 : 0;
    if (waiting > reg_latency_pkg::longest_wait) begin
      reg_latency_pkg::longest_wait = waiting;
    end
    if (reading > reg_latency_pkg::longest_reads) begin
      reg_latency_pkg::longest_reads = reading;
    end
  end

endmodule

bind str_response_table reg_latency_table_probe u_latency_probe (
  .clk            (clk),
  .access_request (access_request),
  .regen_read     (regen_read)
);
