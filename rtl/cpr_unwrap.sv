module cpr_unwrap (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_phase,
  output logic         out_valid,
  output logic         out_first,
  output logic [15:0]  out_reference,
  output logic [143:0] out_unwrapped
);

  logic               step_valid;
  logic               step_first;
  logic [15:0]        reference;
  logic signed [15:0] step [1:7];
  logic [17:0]        extended [1:7];
  logic [17:0]        five_sum;
  logic [17:0]        five_carry;
  logic [17:0]        six_sum;
  logic [17:0]        six_carry;
  logic [17:0]        seven_sum;
  logic [17:0]        seven_carry;
  logic signed [17:0] running [1:7];

  function automatic logic [35:0] compress(
    input logic [17:0] a,
    input logic [17:0] b,
    input logic [17:0] c
  );
    logic [17:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[16:0], 1'b0, a ^ b ^ c};
  endfunction
  logic signed [17:0] unwrapped [1:7];

  // phase steps
  // index 2*s + p is subcarrier s, polarization p. Subcarrier 0 X is the
  // reference, so its own step and unwrapped phase are zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= in_first;
    reference <= in_phase[15:0];
    step[1] <= in_phase[31:16] - in_phase[15:0];
    for (int i = 2; i < 8; i++) begin
      step[i] <= in_phase[16 * i +: 16] - in_phase[16 * (i - 2) +: 16];
    end
  end

  // running sums in subcarrier order
  // the sums of three and four steps go through carry-save adders, so that
  // each running sum has a single carry-propagate add.
  always_comb begin
    for (int i = 1; i < 8; i++) begin
      extended[i] = 18'(step[i]);
    end
  end

  assign {five_carry, five_sum} = compress(extended[1], extended[3], extended[5]);
  assign {six_carry, six_sum} = compress(extended[2], extended[4], extended[6]);
  assign {seven_carry, seven_sum} = compress(five_sum, five_carry, extended[7]);

  assign running[1] = extended[1];
  assign running[2] = extended[2];
  assign running[3] = extended[1] + extended[3];
  assign running[4] = extended[2] + extended[4];
  assign running[5] = five_sum + five_carry;
  assign running[6] = six_sum + six_carry;
  assign running[7] = seven_sum + seven_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= step_first;
    out_reference <= reference;
    for (int i = 1; i < 8; i++) begin
      unwrapped[i] <= running[i];
    end
  end

  always_comb begin
    out_unwrapped[17:0] = 18'd0;
    for (int i = 1; i < 8; i++) begin
      out_unwrapped[18 * i +: 18] = unwrapped[i];
    end
  end

endmodule
