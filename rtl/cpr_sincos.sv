module cpr_sincos
  import cpr_pkg::*;
  import cpr_sine_table_pkg::*;
(
  input  logic                         clk,
  input  logic [15:0]                  phase,
  output logic signed [COEF_WIDTH-1:0] sine,
  output logic signed [COEF_WIDTH-1:0] cosine
);

  localparam int W = COEF_WIDTH;

  logic [1:0]          quadrant;
  logic [W-2:0]        index;
  logic [W-2:0]        sine_index;
  logic [W-2:0]        cosine_index;
  logic signed [W-1:0] sine_value;
  logic signed [W-1:0] cosine_value;

  assign quadrant = phase[15:14];
  assign index = phase[13:15-W];

  // odd quadrants read the table backwards
  assign sine_index = quadrant[0] ? ~index : index;
  assign cosine_index = ~sine_index;

  assign sine_value = {1'b0, SINE_TABLE[sine_index*SINE_BITS +: SINE_BITS]};
  assign cosine_value = {1'b0, SINE_TABLE[cosine_index*SINE_BITS +: SINE_BITS]};

  // sign by quadrant
  always_ff @(posedge clk) begin
    sine <= quadrant[1] ? -sine_value : sine_value;
    cosine <= (quadrant[1] ^ quadrant[0]) ? -cosine_value : cosine_value;
  end

endmodule
