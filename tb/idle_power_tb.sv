module idle_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic sym_in_valid = 1'b0;

  cpr_group dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .sym_in_data   ('0),
    .sym_in_valid  (sym_in_valid),
    .sym_in_block  (1'b0),
    .sym_out_data  (),
    .sym_out_valid (),
    .sym_out_pilot (),
    .fb_data       (),
    .fb_valid      (),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // clocks as in the workload run, the ring at an arbitrary phase
  always #0.444 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // both resets together for 12 ring cycles, as at power-up
  initial begin
    #120.1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // +valid_high raises the input valid after reset, with no marker or data
  initial begin
    if ($test$plusargs("valid_high")) begin
      @(posedge core_rst_n);
      sym_in_valid = 1'b1;
    end
  end

endmodule
