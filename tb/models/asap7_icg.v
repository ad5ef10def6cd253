// behavioural model of the ASAP7 kit cell ICGx2_ASAP7_75t_L for the project's own simulations
module ICGx2_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
