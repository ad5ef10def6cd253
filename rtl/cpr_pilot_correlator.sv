module cpr_pilot_correlator (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_block,
  input  logic [127:0] in_data,
  input  logic [14:0]  seed_x,
  input  logic [14:0]  seed_y,
  output logic         sum_valid,
  output logic         sum_first,
  output logic [12:0]  sum_x_i,
  output logic [12:0]  sum_x_q,
  output logic [12:0]  sum_y_i,
  output logic [12:0]  sum_y_q
);

  logic [6:0] position;
  logic [6:0] next_position;
  logic       marker;
  logic       pilot;
  logic       complete;
  logic       previous_end;
  logic       block_first;
  logic [14:0] seed [2];
  logic [12:0] total_i [2];
  logic [12:0] total_q [2];

  // block position
  assign position = in_block ? 7'd0 : next_position;
  assign marker = in_valid && in_block;
  assign pilot = in_valid && position[2:0] == 3'd0;
  assign complete = in_valid && position == 7'd120;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_position <= '0;
      previous_end <= 1'b0;
    end else begin
      if (in_valid)
        next_position <= position + 7'd1;
      previous_end <= in_valid && position == 7'd127;
    end
  end

  // first tag
  always_ff @(posedge clk) begin
    if (rst) begin
      block_first <= 1'b0;
      sum_first <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (marker)
        block_first <= !previous_end;
      if (complete)
        sum_first <= block_first;
      sum_valid <= complete;
    end
  end

  // per polarization
  assign seed[0] = seed_x;
  assign seed[1] = seed_y;

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    logic [14:0]        state;
    logic [14:0]        current;
    logic               b1;
    logic               b0;
    logic signed [8:0]  rx_i;
    logic signed [8:0]  rx_q;
    logic signed [8:0]  product_i;
    logic signed [8:0]  product_q;
    logic signed [12:0] base_i;
    logic signed [12:0] base_q;
    logic signed [12:0] acc_i;
    logic signed [12:0] acc_q;

    // pilot sequence, two steps a pilot
    assign current = marker ? seed[p] : state;
    assign b1 = current[14] ^ current[13];
    assign b0 = current[13] ^ current[12];

    always_ff @(posedge clk) begin
      if (pilot)
        state <= {current[12:0], b1, b0};
    end

    // strip the pilot
    assign rx_i = 9'(signed'(in_data[64*p + 15 -: 8]));
    assign rx_q = 9'(signed'(in_data[64*p + 7 -: 8]));

    always_comb begin
      case ({b1, b0})
        2'b00: begin
          product_i = rx_i;
          product_q = rx_q;
        end
        2'b10: begin
          product_i = rx_q;
          product_q = -rx_i;
        end
        2'b11: begin
          product_i = -rx_i;
          product_q = -rx_q;
        end
        default: begin
          product_i = -rx_q;
          product_q = rx_i;
        end
      endcase
    end

    // accumulate
    assign base_i = marker ? 13'sd0 : acc_i;
    assign base_q = marker ? 13'sd0 : acc_q;

    always_ff @(posedge clk) begin
      if (pilot) begin
        acc_i <= base_i + 13'(product_i);
        acc_q <= base_q + 13'(product_q);
      end
    end

    assign total_i[p] = acc_i;
    assign total_q[p] = acc_q;
  end

  assign sum_x_i = total_i[0];
  assign sum_x_q = total_q[0];
  assign sum_y_i = total_i[1];
  assign sum_y_q = total_q[1];

endmodule
