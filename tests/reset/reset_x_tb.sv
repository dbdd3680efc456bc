`timescale 1ns / 1ps

// Control outputs of a netlist known from reset on, with idle inputs
module reset_x_tb;
  import netlist_level::*;

  localparam real CLK_PERIOD = 8.68;
  localparam real REG_PERIOD = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [CHAINS-1:0] scan_out;
  logic [CONTROLS-1:0] control;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.137;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  netlist_harness harness (
    .clk       (clk),
    .clk_reg   (clk_reg),
    .rst_n     (rst_n),
    .rst_reg_n (rst_reg_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .control   (control)
  );

  // Every control output is sampled on the falling edge of both clocks,
  // from a few cycles into the reset to the end of the run.
  logic armed = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];
  int high [CONTROLS];
  real first_unknown [CONTROLS];

  initial begin
    unknown = '{default: 0};
    high = '{default: 0};
  end

  function automatic void sample();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end else if (control[index]) begin
        high[index]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      sample();
    end
  end

  always @(negedge clk_reg) begin
    if (armed) begin
      sample();
    end
  end

  // reset, release, idle run
  initial begin
    real release_time;
    int failures;

    repeat (SETTLE_CYCLES) @(posedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_time = $realtime;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    armed = 1'b0;

    failures = 0;
    $display("reset x: %s, %0d control outputs, reset released at %0.2f ns, %0d cycles of %0.2f ns after it, %0d samples",
             LEVEL, CONTROLS, release_time, RUN_CYCLES, CLK_PERIOD, samples);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0) begin
        failures++;
        $display("%s: %0d samples unknown, first at %0.2f ns: FAIL",
                 CONTROL_NAMES[index], unknown[index], first_unknown[index]);
      end else begin
        $display("%s: known in every sample, 1 in %0d: PASS", CONTROL_NAMES[index], high[index]);
      end
    end

    if (failures > 0) begin
      $fatal(1, "reset x: FAIL, %0d of %0d control outputs unknown", failures, CONTROLS);
    end
    $display("reset x: PASS, %0d control outputs", CONTROLS);
    $finish;
  end

endmodule
