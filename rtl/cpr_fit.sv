module cpr_fit (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [15:0]  in_reference,
  input  logic [143:0] in_unwrapped,
  output logic         est_valid,
  output logic         est_first,
  output logic [15:0]  est_theta,
  output logic [15:0]  est_tau,
  output logic [19:0]  tau_fine
);

  localparam int WIDTH = 33;
  localparam int LOW_BITS = 13;
  localparam int HIGH_BITS = WIDTH - LOW_BITS;

  typedef logic [WIDTH-1:0] word_t;

  word_t              unwrapped [8];
  word_t              outer_sum_0;
  word_t              outer_sum_1;
  word_t              outer_carry_0;
  word_t              outer_carry_1;
  word_t              inner_sum_0;
  word_t              inner_sum_1;
  word_t              inner_carry_0;
  word_t              inner_carry_1;
  word_t              lower_sum_0;
  word_t              lower_sum_1;
  word_t              lower_sum_2;
  word_t              lower_carry_0;
  word_t              lower_carry_1;
  word_t              lower_carry_2;
  word_t              upper_sum_0;
  word_t              upper_sum_1;
  word_t              upper_carry_0;
  word_t              upper_carry_1;
  logic               pair_valid;
  logic               pair_first;
  logic [19:0]        outer_difference;
  logic [19:0]        inner_difference;
  logic [18:0]        theta_lower;
  logic [18:0]        theta_upper;
  word_t              one_sum;
  word_t              one_carry;
  logic [18:0]        theta_sum;
  logic               moment_valid;
  logic               moment_first;
  logic [15:0]        moment_theta;
  logic [21:0]        moment_one;
  word_t              term [7];
  word_t              level1_sum_0;
  word_t              level1_sum_1;
  word_t              level1_carry_0;
  word_t              level1_carry_1;
  word_t              level2_sum_0;
  word_t              level2_sum_1;
  word_t              level2_carry_0;
  word_t              level2_carry_1;
  word_t              level3_sum;
  word_t              level3_carry;
  word_t              product_sum;
  word_t              product_carry;
  logic [LOW_BITS:0]  low_total;
  logic               product_valid;
  logic               product_first;
  logic [15:0]        product_theta;
  logic [HIGH_BITS-1:0] high_sum;
  logic [HIGH_BITS-1:0] high_carry;
  logic               low_carry;
  word_t              round_sum;
  word_t              round_carry;
  logic [HIGH_BITS:0] tau_total;
  logic [HIGH_BITS:0] tau_rounded;

  // carry-save adder, with a spare carry-in at bit 0
  function automatic logic [2*WIDTH-1:0] compress(
    input word_t a,
    input word_t b,
    input word_t c,
    input logic  carry_in
  );
    word_t majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[WIDTH-2:0], carry_in, a ^ b ^ c};
  endfunction

  // operands are sign extended to 33 bits and every sum below is taken
  // modulo its register width, so the carry-save trees need no sign handling.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      unwrapped[i] = word_t'(signed'(in_unwrapped[18 * i +: 18]));
    end
  end

  // pair differences and partial S0
  // S1 = 3 * (A3 - A0) + (A2 - A1) with A the sum of both polarizations of a
  // subcarrier, and -x is formed as ~x + 1 with the ones on spare carry-ins.
  // theta = c + ((S0 + 4) >>> 3) is bits 18:3 of 8c + 4 + S0.
  assign {outer_carry_0, outer_sum_0} = compress(unwrapped[6], unwrapped[7], ~unwrapped[0], 1'b1);
  assign {outer_carry_1, outer_sum_1} = compress(outer_sum_0, outer_carry_0, ~unwrapped[1], 1'b1);
  assign {inner_carry_0, inner_sum_0} = compress(unwrapped[4], unwrapped[5], ~unwrapped[2], 1'b1);
  assign {inner_carry_1, inner_sum_1} = compress(inner_sum_0, inner_carry_0, ~unwrapped[3], 1'b1);

  assign {lower_carry_0, lower_sum_0} = compress(word_t'({in_reference, 3'd4}), unwrapped[0], unwrapped[1], 1'b0);
  assign {lower_carry_1, lower_sum_1} = compress(lower_sum_0, lower_carry_0, unwrapped[2], 1'b0);
  assign {lower_carry_2, lower_sum_2} = compress(lower_sum_1, lower_carry_1, unwrapped[3], 1'b0);
  assign {upper_carry_0, upper_sum_0} = compress(unwrapped[4], unwrapped[5], unwrapped[6], 1'b0);
  assign {upper_carry_1, upper_sum_1} = compress(upper_sum_0, upper_carry_0, unwrapped[7], 1'b0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= in_first;
    outer_difference <= outer_sum_1[19:0] + outer_carry_1[19:0];
    inner_difference <= inner_sum_1[19:0] + inner_carry_1[19:0];
    theta_lower <= lower_sum_2[18:0] + lower_carry_2[18:0];
    theta_upper <= upper_sum_1[18:0] + upper_carry_1[18:0];
  end

  // first moment S1 and theta
  assign {one_carry, one_sum} = compress(word_t'(signed'(outer_difference)) << 1, word_t'(signed'(outer_difference)),
                                         word_t'(signed'(inner_difference)), 1'b0);
  assign theta_sum = theta_lower + theta_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      moment_valid <= 1'b0;
    end else begin
      moment_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    moment_first <= pair_first;
    moment_theta <= theta_sum[18:3];
    moment_one <= one_sum[21:0] + one_carry[21:0];
  end

  // 3277 * S1 + 4096 in carry-save form
  // 3277 = 2^11 + 2^10 + 2^7 + 2^6 + 2^3 + 2^2 + 1. Only bits 32:13 of the
  // product are kept, so the low 13 bits are added here only for their carry.
  always_comb begin
    word_t extended;
    extended = word_t'(signed'(moment_one));
    term[0] = extended;
    term[1] = extended << 2;
    term[2] = extended << 3;
    term[3] = extended << 6;
    term[4] = extended << 7;
    term[5] = extended << 10;
    term[6] = extended << 11;
  end

  assign {level1_carry_0, level1_sum_0} = compress(term[0], term[1], term[2], 1'b0);
  assign {level1_carry_1, level1_sum_1} = compress(term[3], term[4], term[5], 1'b0);
  assign {level2_carry_0, level2_sum_0} = compress(level1_sum_0, level1_carry_0, level1_sum_1, 1'b0);
  assign {level2_carry_1, level2_sum_1} = compress(level1_carry_1, term[6], word_t'(4096), 1'b0);
  assign {level3_carry, level3_sum} = compress(level2_sum_0, level2_carry_0, level2_sum_1, 1'b0);
  assign {product_carry, product_sum} = compress(level3_sum, level3_carry, level2_carry_1, 1'b0);
  assign low_total = {1'b0, product_sum[LOW_BITS-1:0]} + {1'b0, product_carry[LOW_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= moment_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= moment_first;
    product_theta <= moment_theta;
    high_sum <= product_sum[WIDTH-1:LOW_BITS];
    high_carry <= product_carry[WIDTH-1:LOW_BITS];
    low_carry <= low_total[LOW_BITS];
  end

  // final carry-propagate adds and broadcast register
  // the low carry enters as the carry-in of a one-bit wider add.
  assign {round_carry, round_sum} = compress(word_t'(high_sum), word_t'(high_carry), word_t'(8), 1'b0);
  assign tau_total = {high_sum, 1'b1} + {high_carry, low_carry};
  assign tau_rounded = {round_sum[HIGH_BITS-1:0], 1'b1} + {round_carry[HIGH_BITS-1:0], low_carry};

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    est_first <= product_first;
    est_theta <= product_theta;
    est_tau <= tau_rounded[HIGH_BITS:5];
    tau_fine <= tau_total[HIGH_BITS:1];
  end

endmodule
