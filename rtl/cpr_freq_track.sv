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
  output logic [39:0] fit_word,
  output logic [15:0] fit_theta,
  output logic        fit_first
);

  logic               step_valid;
  logic               step_first;
  logic [15:0]        step_theta;
  logic [19:0]        step_tau;
  logic signed [15:0] step;
  logic [15:0]        previous_theta;
  logic signed [19:0] delta;
  logic signed [20:0] error;
  logic               error_valid;
  logic               error_first;
  logic [15:0]        error_theta;
  logic [19:0]        error_tau;
  logic signed [20:0] scaled_error;
  logic               scaled_valid;
  logic               scaled_first;
  logic [15:0]        scaled_theta;
  logic [19:0]        scaled_tau;
  logic [19:0]        correction;
  logic [19:0]        frequency;
  logic [19:0]        frequency_next;

  // phase step per block
  // a first block only sets the previous theta, and its step is never used.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= in_first;
    step_theta <= in_theta;
    step_tau <= in_tau_fine;
    step <= in_theta - previous_theta;
    if (in_valid) begin
      previous_theta <= in_theta;
    end
  end

  // loop error 16 * step - nu
  assign delta = {step, 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_first <= step_first;
    error_theta <= step_theta;
    error_tau <= step_tau;
    error <= 21'(delta) - 21'(signed'(frequency));
  end

  // loop gain
  assign scaled_error = error >>> freq_gain;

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
    correction <= scaled_error[19:0];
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
      fit_word <= {scaled_tau, frequency_next};
      fit_theta <= scaled_theta;
      fit_first <= scaled_first;
    end
  end

  // zero between words, so the bus is known from the first cycle after reset
  assign fb_data = fb_valid ? fit_word : 40'd0;

endmodule
