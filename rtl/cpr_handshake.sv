module cpr_handshake (
  input  logic clk,
  input  logic toggle,
  input  logic take,
  output logic pending,
  output logic taken
);

  logic level;

  cpr_sync u_sync (
    .clk      (clk),
    .data_in  (toggle),
    .data_out (level)
  );

  always_ff @(posedge clk) begin
    if (take) begin
      taken <= level;
    end
  end

  assign pending = level != taken;

endmodule
