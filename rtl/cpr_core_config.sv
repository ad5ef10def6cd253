module cpr_core_config
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_reset_flag,
  input  logic        config_toggle,
  input  logic [14:0] ring_seed_x,
  input  logic [14:0] ring_seed_y,
  input  logic [3:0]  ring_freq_gain,
  output logic [14:0] seed_x,
  output logic [14:0] seed_y,
  output logic [3:0]  freq_gain
);

  logic ring_reset_seen;
  logic load;

  cpr_sync u_ring_reset_sync (
    .clk      (clk),
    .data_in  (ring_reset_flag),
    .data_out (ring_reset_seen)
  );

  // the change of the toggle is taken every cycle, so it lasts one cycle
  cpr_handshake u_load (
    .clk     (clk),
    .toggle  (config_toggle),
    .take    (1'b1),
    .pending (load),
    .taken   ()
  );

  // a ring reset clears the toggle, which must not load the ring defaults into
  // a running core. only with the core in reset as well are they taken.
  always_ff @(posedge clk) begin
    if (rst && ring_reset_seen) begin
      seed_x <= SEED_X_DEFAULT;
      seed_y <= SEED_Y_DEFAULT;
      freq_gain <= FREQ_GAIN_DEFAULT;
    end else if (load && !ring_reset_seen) begin
      seed_x <= ring_seed_x;
      seed_y <= ring_seed_y;
      freq_gain <= ring_freq_gain;
    end
  end

endmodule
