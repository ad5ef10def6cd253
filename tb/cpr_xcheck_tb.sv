`timescale 1ns / 1ps

module cpr_xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [511:0] sym_in_data = '0;
  logic sym_in_valid = 1'b0;
  logic sym_in_block = 1'b0;
  logic [511:0] sym_out_data;
  logic sym_out_valid;
  logic sym_out_pilot;
  logic [39:0] fb_data;
  logic fb_valid;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  cpr_group dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .sym_in_data(sym_in_data),
    .sym_in_valid(sym_in_valid),
    .sym_in_block(sym_in_block),
    .sym_out_data(sym_out_data),
    .sym_out_valid(sym_out_valid),
    .sym_out_pilot(sym_out_pilot),
    .fb_data(fb_data),
    .fb_valid(fb_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.444 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  integer unknown = 0;
  integer checked = 0;
  bit checking = 1'b0;

  // the group stays idle, both resets are held for 12 ring cycles
  initial begin
    #120.0;
    core_rst_n = 1'b1;
    #3.0;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    checking = 1'b1;
    repeat (400) @(posedge core_clk);
    checking = 1'b0;
    $display("XCHECK %0d core cycles checked after both resets, %0d with an unknown output", checked, unknown);
    if (unknown == 0 && checked > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  // each output is tested on its own, because iverilog misjudges $isunknown
  // of the 517-bit concatenation
  always @(negedge core_clk) begin
    if (checking) begin
      checked = checked + 1;
      if ($isunknown(sym_out_valid) || $isunknown(sym_out_pilot) || $isunknown(fb_valid)
          || $isunknown(ring_out_valid) || $isunknown(sym_out_data) || $isunknown(fb_data)) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK unknown at %0.3f ns: sym_out_valid %b sym_out_pilot %b fb_valid %b ring_out_valid %b sym_out_data %0s fb_data %0s",
                   $realtime, sym_out_valid, sym_out_pilot, fb_valid, ring_out_valid,
                   $isunknown(sym_out_data) ? "unknown" : "known", $isunknown(fb_data) ? "unknown" : "known");
      end
    end
  end

endmodule
