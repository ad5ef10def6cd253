module cpr_output_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] beat_data,
  input  logic [3:0]   beat_valid,
  input  logic [3:0]   beat_pilot,
  output logic [511:0] sym_out_data,
  output logic         sym_out_valid,
  output logic         sym_out_pilot
);

  // pin register
  // the four partitions run in step, so their flags are equal. They are
  // combined with OR because each partition already zeroes its data and pilot
  // on a beat that is not valid, which keeps the output zero when valid is low.
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_out_valid <= 1'b0;
      sym_out_pilot <= 1'b0;
    end else begin
      sym_out_valid <= |beat_valid;
      sym_out_pilot <= |beat_pilot;
    end
  end

  // data is zeroed on reset edges, where a partition still has a beat in flight
  always_ff @(posedge clk) begin
    sym_out_data <= rst ? '0 : beat_data;
  end

endmodule
