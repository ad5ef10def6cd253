module cpr_freq_track (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_theta,
  input  logic [19:0] in_tau_fine,
  input  logic [3:0]  freq_gain,
  output logic        fb_valid,
  output logic [39:0] fb_data,
  output logic        fit_first,
  output logic [15:0] fit_theta,
  output logic [19:0] fit_tau,
  output logic [19:0] fit_frequency
);

  logic [19:0]        tau_error;
  logic               tau_slip;
  logic               flip;
  logic [15:0]        theta_next;
  logic [19:0]        tau_next;
  logic [15:0]        raw_step;
  logic [15:0]        previous_theta;
  logic [19:0]        previous_tau;
  logic               branch_valid;
  logic               branch_first;
  logic [15:0]        branch_theta;
  logic [19:0]        branch_tau;
  logic [20:0]        rounding;
  logic [3:0]         branch_gain;
  logic [20:0]        bias;
  logic [15:0]        step;
  logic [20:0]        delta;
  logic               error_valid;
  logic               error_first;
  logic [15:0]        error_theta;
  logic [19:0]        error_tau;
  logic [3:0]         error_gain;
  logic signed [20:0] error;
  logic [19:0]        scaled_error;
  logic               scaled_valid;
  logic               scaled_first;
  logic [15:0]        scaled_theta;
  logic [19:0]        scaled_tau;
  logic [19:0]        correction;
  logic [19:0]        frequency;
  logic [19:0]        frequency_next;

  // branch of theta and tau
  // a slip is |e| > 2^18 for the 20-bit e, that is e[19:18] = 10, or 01 with
  // any lower bit set.
  assign tau_error = in_tau_fine - previous_tau;
  assign tau_slip = (tau_error[19] ^ tau_error[18]) & (tau_error[19] | (|tau_error[17:0]));
  assign flip = tau_slip & !in_first;
  assign theta_next = {in_theta[15] ^ flip, in_theta[14:0]};
  assign tau_next = {in_tau_fine[19] ^ flip, in_tau_fine[18:0]};

  // the half turn is added to the theta step after the subtract, which is the
  // same modulo 2^16 and keeps it off the carry path of the subtract.
  assign raw_step = in_theta - previous_theta;

  always_ff @(posedge clk) begin
    if (rst) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= in_valid;
    end
  end

  // r - nu is formed beside the branch compare, so the error stage keeps one
  // add. This reads nu no earlier than 4 cycles after the previous block's
  // in_valid, which holds because fitted blocks are at least 121 cycles apart.
  // The gain is taken once here, so a copy arriving mid-update never mixes two.
  assign rounding = (21'd1 << freq_gain) >> 1;

  always_ff @(posedge clk) begin
    branch_first <= in_first;
    branch_theta <= theta_next;
    branch_tau <= tau_next;
    branch_gain <= freq_gain;
    bias <= rounding - 21'(signed'(frequency));
    step <= {raw_step[15] ^ flip, raw_step[14:0]};
    if (in_valid) begin
      previous_theta <= theta_next;
      previous_tau <= tau_next;
    end
  end

  // loop error delta - nu + r
  assign delta = 21'(signed'({step, 4'd0}));

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= branch_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_first <= branch_first;
    error_theta <= branch_theta;
    error_tau <= branch_tau;
    error_gain <= branch_gain;
    error <= delta + bias;
  end

  // loop gain
  assign scaled_error = 20'(error >>> error_gain);

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_first <= error_first;
    scaled_theta <= error_theta;
    scaled_tau <= error_tau;
    correction <= scaled_error;
  end

  // frequency update and feedback register
  assign frequency_next = scaled_first ? 20'd0 : frequency + correction;

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      frequency <= frequency_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_valid <= 1'b0;
    end else begin
      fb_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      fit_first <= scaled_first;
      fit_theta <= scaled_theta;
      fit_tau <= scaled_tau;
    end
  end

  // the loop state is the last nu', so it doubles as the held word
  assign fit_frequency = frequency;

  // zero between words, so the bus is known from the first cycle after reset
  assign fb_data = fb_valid ? {fit_tau, frequency} : 40'd0;

endmodule
