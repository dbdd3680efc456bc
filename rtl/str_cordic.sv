// Vectoring CORDIC for the coarse-timing estimate, two iterations per stage.
// The first stage folds the left half plane onto the right, then fourteen
// iterations drive y to zero. The angle is accumulated negated, so the output
// is the timing phase (65536 - a) mod 65536 without a final stage.
module str_cordic #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic signed [23:0]   in_x,
  input  logic signed [23:0]   in_y,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_phase,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int ITERATIONS = 14;
  localparam int STAGES = ITERATIONS / 2;
  localparam int WIDTH = 27;

  localparam logic [15:0] ATAN [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic                    valid [STAGES+1];
  logic signed [WIDTH-1:0] x [STAGES+1];
  logic signed [WIDTH-1:0] y [STAGES+1];
  logic [15:0]             phase [STAGES+1];
  logic [TAG_WIDTH-1:0]    tag [STAGES+1];

  // half-plane fold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
      x[0] <= '0;
      y[0] <= '0;
      phase[0] <= '0;
      tag[0] <= '0;
    end else begin
      valid[0] <= in_valid;
      if (in_valid) begin
        tag[0] <= in_tag;
        if (in_x < 0) begin
          x[0] <= -WIDTH'(in_x);
          y[0] <= -WIDTH'(in_y);
          phase[0] <= 16'd32768;
        end else begin
          x[0] <= WIDTH'(in_x);
          y[0] <= WIDTH'(in_y);
          phase[0] <= 16'd0;
        end
      end
    end
  end

  // iterations 2s and 2s+1
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    localparam int FIRST = 2 * stage;
    localparam int SECOND = 2 * stage + 1;

    logic signed [WIDTH-1:0] mid_x;
    logic signed [WIDTH-1:0] mid_y;
    logic [15:0]             mid_phase;
    logic signed [WIDTH-1:0] next_x;
    logic signed [WIDTH-1:0] next_y;
    logic [15:0]             next_phase;

    always_comb begin
      if (y[stage] >= 0) begin
        mid_x = x[stage] + (y[stage] >>> FIRST);
        mid_y = y[stage] - (x[stage] >>> FIRST);
        mid_phase = phase[stage] - ATAN[FIRST];
      end else begin
        mid_x = x[stage] - (y[stage] >>> FIRST);
        mid_y = y[stage] + (x[stage] >>> FIRST);
        mid_phase = phase[stage] + ATAN[FIRST];
      end
      if (mid_y >= 0) begin
        next_x = mid_x + (mid_y >>> SECOND);
        next_y = mid_y - (mid_x >>> SECOND);
        next_phase = mid_phase - ATAN[SECOND];
      end else begin
        next_x = mid_x - (mid_y >>> SECOND);
        next_y = mid_y + (mid_x >>> SECOND);
        next_phase = mid_phase + ATAN[SECOND];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[stage+1] <= 1'b0;
        x[stage+1] <= '0;
        y[stage+1] <= '0;
        phase[stage+1] <= '0;
        tag[stage+1] <= '0;
      end else begin
        valid[stage+1] <= valid[stage];
        if (valid[stage]) begin
          x[stage+1] <= next_x;
          y[stage+1] <= next_y;
          phase[stage+1] <= next_phase;
          tag[stage+1] <= tag[stage];
        end
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_phase = phase[STAGES];
  assign out_tag = tag[STAGES];

endmodule
