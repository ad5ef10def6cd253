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

  localparam int ITERATIONS = 15;

  // atan(2^-i) in units of 2^-20 turn
  function automatic logic [19:0] angle(int i);
    case (i)
      0: return 20'd131072;
      1: return 20'd77376;
      2: return 20'd40884;
      3: return 20'd20753;
      4: return 20'd10417;
      5: return 20'd5213;
      6: return 20'd2607;
      7: return 20'd1304;
      8: return 20'd652;
      9: return 20'd326;
      10: return 20'd163;
      11: return 20'd81;
      12: return 20'd41;
      13: return 20'd20;
      default: return 20'd10;
    endcase
  endfunction

  // the output rounding (+8) and the 45 degree pilot offset (-8192 << 4) are
  // added to the starting angle instead of after the last iteration, which is
  // exact modulo 2^20 and leaves the output as plain bits of z.
  localparam logic [19:0] START_ANGLE = 20'd8 - 20'd131072;
  localparam logic [19:0] HALF_TURN = 20'h80000;

  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [19:0] x [ITERATIONS + 1];
  logic signed [19:0] y [ITERATIONS + 1];
  logic [19:0]        z [ITERATIONS + 1];
  logic [ITERATIONS:0] valid;

  assign start_x = {{3{in_i[12]}}, in_i, 4'b0000};
  assign start_y = {{3{in_q[12]}}, in_q, 4'b0000};

  always_ff @(posedge clk) begin

    // quadrant, loaded once a block so that the iterations hold still between blocks
    if (in_valid) begin
      if (start_x < 0) begin
        x[0] <= -start_x;
        y[0] <= -start_y;
        z[0] <= START_ANGLE + HALF_TURN;
      end else begin
        x[0] <= start_x;
        y[0] <= start_y;
        z[0] <= START_ANGLE;
      end
    end

    // iterations
    for (int i = 0; i < ITERATIONS; i++) begin
      if (y[i] >= 0) begin
        x[i + 1] <= x[i] + (y[i] >>> i);
        y[i + 1] <= y[i] - (x[i] >>> i);
        z[i + 1] <= z[i] + angle(i);
      end else begin
        x[i + 1] <= x[i] - (y[i] >>> i);
        y[i + 1] <= y[i] + (x[i] >>> i);
        z[i + 1] <= z[i] - angle(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[ITERATIONS-1:0], in_valid};
  end

  assign out_valid = valid[ITERATIONS];
  assign out_phase = z[ITERATIONS][19:4];
  assign out_power = x[ITERATIONS][16:9];

endmodule
