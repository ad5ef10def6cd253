module cpr_subcarrier
  import cpr_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         active,
  input  logic [1:0]   sc_index,
  input  logic [14:0]  pilot_seed_x,
  input  logic [14:0]  pilot_seed_y,
  input  logic [127:0] sym_in_data,
  input  logic         sym_in_valid,
  input  logic         sym_in_block,
  output logic [127:0] sym_out_data,
  output logic         sym_out_valid,
  output logic         sym_out_pilot,
  output logic         blk_valid,
  output logic         blk_first,
  output logic [31:0]  blk_phase,
  output logic [15:0]  blk_power,
  input  logic         est_valid,
  input  logic         est_first,
  input  logic [15:0]  est_theta,
  input  logic [15:0]  est_tau,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int W = COEF_WIDTH;

  logic             clk;
  logic             rst;
  logic             reset_hold;

  logic [127:0]     input_data;
  logic             input_valid;
  logic             input_block;
  logic [14:0]      seed_x;
  logic [14:0]      seed_y;
  logic [1:0]       subcarrier;

  logic             sum_valid;
  logic             sum_first;
  logic [12:0]      sum_x_i;
  logic [12:0]      sum_x_q;
  logic [12:0]      sum_y_i;
  logic [12:0]      sum_y_q;
  logic             angle_valid;
  logic [15:0]      phase_x;
  logic [15:0]      phase_y;
  logic [7:0]       power_x;
  logic [7:0]       power_y;

  logic [127:0]     delayed_data;
  logic             lead_valid;
  logic             lead_block;
  logic [4*W-1:0]   coef_cos;
  logic [4*W-1:0]   coef_sin;
  logic             beat_valid;
  logic             beat_pilot;
  logic [127:0]     rotated_data;
  logic             rotated_valid;
  logic             rotated_pilot;

  // reset and root clock gate
  // both flops run on the free clock. The gate stays open while the reset is
  // asserted and one cycle after, so that the reset reaches every flop behind
  // the gate and the registers loaded from reset ones (output data) settle.
  always_ff @(posedge core_clk) begin
    rst <= !rst_n;
    reset_hold <= rst;
  end

  cpr_clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (active || rst || reset_hold),
    .test_mode (test_mode),
    .gated_clk (clk)
  );

  // partition input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_block <= 1'b0;
    end else begin
      input_valid <= sym_in_valid;
      input_block <= sym_in_block;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= sym_in_data;
  end

  // configuration register
  // seeds and index are static between loads, so a register here takes their
  // long fan-out cones off the port budget
  always_ff @(posedge clk) begin
    seed_x <= pilot_seed_x;
    seed_y <= pilot_seed_y;
    subcarrier <= sc_index;
  end

  // block estimate
  cpr_pilot_correlator u_correlator (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (input_valid),
    .in_block  (input_block),
    .in_data   (input_data),
    .seed_x    (seed_x),
    .seed_y    (seed_y),
    .sum_valid (sum_valid),
    .sum_first (sum_first),
    .sum_x_i   (sum_x_i),
    .sum_x_q   (sum_x_q),
    .sum_y_i   (sum_y_i),
    .sum_y_q   (sum_y_q)
  );

  cpr_atan u_atan_x (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_valid),
    .in_i      (sum_x_i),
    .in_q      (sum_x_q),
    .out_valid (angle_valid),
    .out_phase (phase_x),
    .out_power (power_x)
  );

  // both arctangents run in step, so one valid serves both
  cpr_atan u_atan_y (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_valid),
    .in_i      (sum_y_i),
    .in_q      (sum_y_q),
    .out_valid (),
    .out_phase (phase_y),
    .out_power (power_y)
  );

  // block output register
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
      blk_first <= 1'b0;
    end else begin
      blk_valid <= angle_valid;
      blk_first <= sum_first;
    end
  end

  always_ff @(posedge clk) begin
    blk_phase <= {phase_y, phase_x};
    blk_power <= {power_y, power_x};
  end

  // symbol path
  cpr_delay_line u_delay_line (
    .clk        (clk),
    .rst        (rst),
    .in_data    (input_data),
    .in_valid   (input_valid),
    .in_block   (input_block),
    .out_data   (delayed_data),
    .lead_valid (lead_valid),
    .lead_block (lead_block)
  );

  cpr_interpolator u_interpolator (
    .clk                (clk),
    .rst                (rst),
    .sc_index           (subcarrier),
    .in_valid           (input_valid),
    .in_block           (input_block),
    .in_block_estimated (sum_valid),
    .est_valid          (est_valid),
    .est_first          (est_first),
    .est_theta          (est_theta),
    .est_tau            (est_tau),
    .lead_valid         (lead_valid),
    .lead_block         (lead_block),
    .coef_cos           (coef_cos),
    .coef_sin           (coef_sin),
    .beat_valid         (beat_valid),
    .beat_pilot         (beat_pilot)
  );

  cpr_derotator u_derotator (
    .clk        (clk),
    .rst        (rst),
    .coef_cos   (coef_cos),
    .coef_sin   (coef_sin),
    .beat_valid (beat_valid),
    .beat_pilot (beat_pilot),
    .in_data    (delayed_data),
    .out_data   (rotated_data),
    .out_valid  (rotated_valid),
    .out_pilot  (rotated_pilot)
  );

  // partition output register
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_out_valid <= 1'b0;
      sym_out_pilot <= 1'b0;
    end else begin
      sym_out_valid <= rotated_valid;
      sym_out_pilot <= rotated_valid && rotated_pilot;
    end
  end

  // data is also zeroed on reset edges, where valid falls with a beat in flight
  always_ff @(posedge clk) begin
    sym_out_data <= (rotated_valid && !rst) ? rotated_data : '0;
  end

  // scan is stitched by the flow
  assign scan_out = '0;

endmodule
