module cpr_derotator
  import cpr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic [LANES*COEF_WIDTH-1:0]  coef_cos,
  input  logic [LANES*COEF_WIDTH-1:0]  coef_sin,
  input  logic                         beat_valid,
  input  logic                         beat_pilot,
  input  logic [SUBCARRIER_BITS-1:0]   in_data,
  output logic [SUBCARRIER_BITS-1:0]   out_data,
  output logic                         out_valid,
  output logic                         out_pilot
);

  localparam int W = COEF_WIDTH;
  localparam int STAGES = 4;
  localparam logic signed [W+8:0] ROUNDING = 2 ** (W-2);

  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] pilot_pipe;

  // valid and pilot
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      pilot_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], beat_valid};
      pilot_pipe <= {pilot_pipe[STAGES-2:0], beat_pilot};
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_pilot = pilot_pipe[STAGES-1];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [W-1:0] cosine;
    logic signed [W-1:0] sine;

    assign cosine = coef_cos[W*l +: W];
    assign sine = coef_sin[W*l +: W];

    for (genvar p = 0; p < POLARIZATIONS; p++) begin : g_polarization
      localparam int BASE = 64*p + 16*l;

      logic signed [3:0]   i_high;
      logic signed [3:0]   q_high;
      logic signed [4:0]   i_low;
      logic signed [4:0]   q_low;
      logic signed [W+2:0] i_cos_high;
      logic signed [W+3:0] i_cos_low;
      logic signed [W+2:0] q_sin_high;
      logic signed [W+3:0] q_sin_low;
      logic signed [W+2:0] q_cos_high;
      logic signed [W+3:0] q_cos_low;
      logic signed [W+2:0] i_sin_high;
      logic signed [W+3:0] i_sin_low;
      logic signed [W+3:0] i_high_sum;
      logic signed [W+4:0] i_low_sum;
      logic signed [W+3:0] q_high_sum;
      logic signed [W+4:0] q_low_sum;
      logic signed [W+8:0] i_total;
      logic signed [W+8:0] q_total;
      logic signed [9:0]   i_rounded;
      logic signed [9:0]   q_rounded;
      logic [15:0]         symbol;

      // each 8-bit component is split into a signed high nibble and an
      // unsigned low nibble, so that the first stage holds only 4 by W
      // products and no later stage adds more than three terms
      assign i_high = in_data[BASE + 15 -: 4];
      assign q_high = in_data[BASE + 7 -: 4];
      assign i_low = {1'b0, in_data[BASE + 11 -: 4]};
      assign q_low = {1'b0, in_data[BASE + 3 -: 4]};

      // stage 1, nibble products
      // the widths hold coefficients up to 2^(W-1) - 1 in magnitude, which is
      // all cpr_sincos produces, so a coefficient of -2^(W-1) would wrap
      always_ff @(posedge clk) begin
        i_cos_high <= i_high * cosine;
        i_cos_low <= i_low * cosine;
        q_sin_high <= q_high * sine;
        q_sin_low <= q_low * sine;
        q_cos_high <= q_high * cosine;
        q_cos_low <= q_low * cosine;
        i_sin_high <= i_high * sine;
        i_sin_low <= i_low * sine;
      end

      // stage 2, sums of equal weight
      always_ff @(posedge clk) begin
        i_high_sum <= (W+4)'(i_cos_high) + (W+4)'(q_sin_high);
        i_low_sum <= (W+5)'(i_cos_low) + (W+5)'(q_sin_low);
        q_high_sum <= (W+4)'(q_cos_high) - (W+4)'(i_sin_high);
        q_low_sum <= (W+5)'(q_cos_low) - (W+5)'(i_sin_low);
      end

      // stage 3, combine and round
      assign i_total = ((W+9)'(i_high_sum) <<< 4) + (W+9)'(i_low_sum) + ROUNDING;
      assign q_total = ((W+9)'(q_high_sum) <<< 4) + (W+9)'(q_low_sum) + ROUNDING;

      always_ff @(posedge clk) begin
        i_rounded <= i_total[W+8:W-1];
        q_rounded <= q_total[W+8:W-1];
      end

      // stage 4, saturate to 8 bits
      always_ff @(posedge clk) begin
        symbol <= {saturate(i_rounded), saturate(q_rounded)};
      end

      assign out_data[BASE +: 16] = symbol;
    end
  end

  function automatic logic signed [7:0] saturate(logic signed [9:0] value);
    if (value > 10'sd127)
      return 8'sd127;
    if (value < -10'sd128)
      return -8'sd128;
    return value[7:0];
  endfunction

endmodule
