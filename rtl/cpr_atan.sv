module cpr_atan (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_phase,
  output logic [7:0]  out_power
);

  localparam logic [3:0] LAST_ITERATION = 4'd14;

  // the counter rests one past the last iteration, so the increment from 14
  // parks it without a separate busy flag
  localparam logic [3:0] IDLE = 4'd15;

  // the output rounding (+8) and the 45 degree pilot offset (-8192 << 4) are
  // added to the starting angle instead of after the last iteration, which is
  // exact modulo 2^20 and leaves the output as plain bits of z.
  localparam logic [19:0] START_ANGLE = 20'd8 - 20'd131072;
  localparam logic [19:0] HALF_TURN = 20'h80000;

  logic [3:0]         iteration;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [19:0]        z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [19:0]        angle;
  logic               y_negative;
  logic               y_positive;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic [19:0]        z_next;

  assign start_x = {{3{in_i[12]}}, in_i, 4'b0000};
  assign start_y = {{3{in_q[12]}}, in_q, 4'b0000};

  // atan(2^-i) in units of 2^-20 turn, entry 0 last and the idle count's zero
  // first. It is kept as a flat vector because Yosys turns a constant case into
  // a ROM with 18 output flip-flops of its own, and Icarus takes no array
  // parameter.
  localparam logic [319:0] ANGLES = {
    20'd0, 20'd10, 20'd20, 20'd41, 20'd81, 20'd163,
    20'd326, 20'd652, 20'd1304, 20'd2607, 20'd5213, 20'd10417,
    20'd20753, 20'd40884, 20'd77376, 20'd131072
  };

  assign angle = ANGLES[20 * iteration +: 20];

  // shared iteration stage
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // each subtraction is an inverted operand plus a carry in, so every value
  // has a single adder
  assign y_negative = y[19];
  assign y_positive = ~y[19];
  assign x_next = x + (y_shifted ^ {20{y_negative}}) + {19'd0, y_negative};
  assign y_next = y + (x_shifted ^ {20{y_positive}}) + {19'd0, y_positive};
  assign z_next = z + (angle ^ {20{y_negative}}) + {19'd0, y_negative};

  // a vector that arrives during a run restarts the count, and the older one
  // is lost unless it is already in its last iteration
  always_ff @(posedge clk) begin
    if (rst) begin
      iteration <= IDLE;
      out_valid <= 1'b0;
    end else begin
      out_valid <= iteration == LAST_ITERATION;
      if (in_valid)
        iteration <= 4'd0;
      else if (iteration != IDLE)
        iteration <= iteration + 4'd1;
    end
  end

  // quadrant and iterations
  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (start_x < 0) begin
        x <= -start_x;
        y <= -start_y;
        z <= START_ANGLE + HALF_TURN;
      end else begin
        x <= start_x;
        y <= start_y;
        z <= START_ANGLE;
      end
    end else if (iteration != IDLE) begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // result, held until the next one
  always_ff @(posedge clk) begin
    if (iteration == LAST_ITERATION) begin
      out_phase <= z_next[19:4];
      out_power <= x_next[16:9];
    end
  end

endmodule
