module cpr_input_stage (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst,
  input  logic         reset_hold,
  input  logic [511:0] sym_in_data,
  input  logic         sym_in_valid,
  input  logic         sym_in_block,
  output logic         data_gate_enable,
  output logic [511:0] beat_data,
  output logic         beat_valid,
  output logic         beat_block,
  output logic [3:0]   active,
  output logic         datapath_active,
  output logic         assigned,
  output logic [15:0]  marker_errors,
  output logic [15:0]  assignments
);

  localparam logic [7:0] ACTIVE_CYCLES = 8'd255;

  logic       valid_q;
  logic       block_q;
  logic [6:0] position;
  logic       next_is_marker;
  logic       accepted;
  logic       marker_error;
  logic       assignment_start;
  logic       continuing;
  logic       predicted;
  logic [7:0] active_count;
  logic       active_next;

  // pin register
  always_ff @(posedge data_clk) begin
    beat_data <= sym_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= sym_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_q <= sym_in_block;
  end

  assign data_gate_enable = sym_in_valid | reset_hold;

  // acceptance
  assign next_is_marker = ~assigned | (position == 7'd0);
  assign accepted = valid_q & ~rst & (block_q | ~next_is_marker);
  assign marker_error = valid_q & ~rst & assigned & (block_q ^ (position == 7'd0));
  assign assignment_start = accepted & block_q & ~(assigned & (position == 7'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      assigned <= 1'b0;
      position <= 7'd0;
    end else begin
      assigned <= accepted;
      if (!accepted) begin
        position <= 7'd0;
      end else if (block_q) begin
        position <= 7'd1;
      end else begin
        position <= position + 7'd1;
      end
    end
  end

  assign beat_valid = accepted;
  assign beat_block = accepted & block_q;

  // status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_errors <= 16'd0;
    end else if (marker_error && marker_errors != 16'hFFFF) begin
      marker_errors <= marker_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assignments <= 16'd0;
    end else if (assignment_start) begin
      assignments <= assignments + 16'd1;
    end
  end

  // partition activity
  // the beat at the pins is predicted to be accepted, so that each partition
  // gate opens in time for the edge that loads that beat into the partition.
  assign continuing = accepted & (block_q | (position != 7'd127));
  assign predicted = sym_in_valid & (sym_in_block | continuing);
  assign active_next = reset_hold | predicted | accepted | (active_count != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_count <= 8'd0;
    end else if (accepted) begin
      active_count <= ACTIVE_CYCLES;
    end else if (active_count != 8'd0) begin
      active_count <= active_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    active <= {4{active_next}};
    datapath_active <= active_next;
  end

endmodule
