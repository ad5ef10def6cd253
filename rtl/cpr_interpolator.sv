module cpr_interpolator
  import cpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [1:0]                  sc_index,
  input  logic                        in_valid,
  input  logic                        in_block,
  input  logic                        in_block_estimated,
  input  logic                        est_valid,
  input  logic                        est_first,
  input  logic [15:0]                 est_theta,
  input  logic [15:0]                 est_tau,
  input  logic                        lead_valid,
  input  logic                        lead_block,
  output logic [LANES*COEF_WIDTH-1:0] coef_cos,
  output logic [LANES*COEF_WIDTH-1:0] coef_sin,
  output logic                        beat_valid,
  output logic                        beat_pilot
);

  localparam int PHASE_BITS = 25;

  typedef struct packed {
    logic        first;
    logic [7:0]  block;
    logic [15:0] phase;
  } estimate_t;

  // input-side block numbers
  logic [7:0] input_block;
  logic [1:0] pending_valid;
  logic [1:0][7:0] pending_block;
  logic [1:0] pending_valid_next;
  logic [1:0][7:0] pending_block_next;
  logic [1:0][7:0] pending_survivor;
  logic [1:0] pending_survivor_valid;
  logic       pending_take;

  // estimate path
  logic        estimate_valid;
  logic        estimate_first;
  logic [15:0] estimate_theta;
  logic [15:0] estimate_tau;
  logic [15:0] tau_scaled;
  logic [15:0] subcarrier_phase;
  logic        arrival_valid;
  estimate_t   arrival;

  // held estimates
  logic [1:0] held_valid;
  estimate_t [1:0] held;
  logic [1:0][7:0] held_behind;
  logic [1:0] held_stale;
  logic [1:0] held_next_block;
  logic [1:0] held_live;
  logic [1:0] held_keep;
  logic [1:0] survivor_valid;
  estimate_t [1:0] survivor;
  logic [1:0] held_valid_next;
  estimate_t [1:0] held_next;
  estimate_t  head;
  logic       head_valid;
  logic       head_next_block;
  logic       head_index;

  // data-side position and block
  logic       previous_valid;
  logic [6:0] position;
  logic [7:0] data_block;
  logic       marker;
  logic       first;
  logic       centroid;
  logic [6:0] beat_position;
  logic       take_first;
  logic       take_centroid;

  // current estimate and segment
  logic        current_valid;
  logic [7:0]  current_block;
  logic [15:0] current_phase;
  logic [15:0] segment_phase;
  logic [15:0] segment_delta;
  logic        segment_start;
  logic        valid_1;
  logic        pilot_1;
  logic        valid_2;
  logic        pilot_2;
  logic [LANES-1:0][PHASE_BITS-1:0] lane_phase;

  // input-side block numbering, the first block after reset is 0
  always_ff @(posedge clk) begin
    if (rst)
      input_block <= '1;
    else if (in_valid && in_block)
      input_block <= input_block + 8'd1;
  end

  // numbers of blocks that reached pos 120, oldest in slot 0
  // a third number pushes out the oldest, which only happens when estimates
  // stop coming for completed blocks
  assign pending_take = estimate_valid && pending_valid[0];

  always_comb begin
    pending_survivor[0] = pending_take ? pending_block[1] : pending_block[0];
    pending_survivor[1] = pending_block[1];
    pending_survivor_valid = pending_take ? {1'b0, pending_valid[1]} : pending_valid;
    pending_block_next = pending_survivor;
    pending_valid_next = pending_survivor_valid;
    if (in_block_estimated) begin
      if (!pending_survivor_valid[0]) begin
        pending_block_next[0] = input_block;
        pending_valid_next = 2'b01;
      end else if (!pending_survivor_valid[1]) begin
        pending_block_next[1] = input_block;
        pending_valid_next = 2'b11;
      end else begin
        pending_block_next[0] = pending_survivor[1];
        pending_block_next[1] = input_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= '0;
    else
      pending_valid <= pending_valid_next;
  end

  always_ff @(posedge clk) begin
    pending_block <= pending_block_next;
  end

  // partition estimate register
  always_ff @(posedge clk) begin
    if (rst)
      estimate_valid <= 1'b0;
    else
      estimate_valid <= est_valid;
  end

  always_ff @(posedge clk) begin
    estimate_first <= est_first;
    estimate_theta <= est_theta;
    estimate_tau <= est_tau;
  end

  // subcarrier phase, f = 2s - 3
  assign tau_scaled = (sc_index[1] ^ sc_index[0]) ? estimate_tau : estimate_tau + (estimate_tau << 1);
  assign subcarrier_phase = sc_index[1] ? estimate_theta + tau_scaled : estimate_theta - tau_scaled;

  // an estimate that finds no block number waiting is dropped
  always_ff @(posedge clk) begin
    if (rst)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= pending_take;
  end

  always_ff @(posedge clk) begin
    arrival.first <= estimate_first;
    arrival.block <= pending_block[0];
    arrival.phase <= subcarrier_phase;
  end

  // data-side position
  assign marker = lead_valid && lead_block;
  assign first = marker && (!previous_valid || position != 7'd127);
  assign centroid = lead_valid && !lead_block && position == 7'(CENTROID_POS - 1);
  assign beat_position = lead_block ? 7'd0 : position + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
      position <= '0;
      data_block <= '1;
    end else begin
      previous_valid <= lead_valid;
      if (lead_valid)
        position <= beat_position;
      if (marker)
        data_block <= data_block + 8'd1;
    end
  end

  // held estimates against the block at the interpolator
  for (genvar i = 0; i < 2; i++) begin : g_held
    assign held_behind[i] = data_block - held[i].block;
    assign held_stale[i] = marker && !held_behind[i][7];
    assign held_next_block[i] = held_behind[i] == 8'hFF;
  end

  assign held_live = held_valid & ~held_stale;
  assign head_index = !held_live[0];
  assign head = held[head_index];
  assign head_valid = held_live[0] || held_live[1];
  assign head_next_block = held_next_block[head_index];

  // segment decisions
  assign take_first = first && head_valid && head_next_block;
  assign take_centroid = centroid && current_valid && current_block == data_block
                      && held_valid[0] && held_next_block[0] && !held[0].first;

  assign held_keep[0] = held_live[0] && !((take_first || take_centroid) && !head_index);
  assign held_keep[1] = held_live[1] && !((take_first || take_centroid) && head_index);

  // held queue, oldest in slot 0
  // an arrival into a full queue pushes out the oldest, the one furthest
  // behind the data
  always_comb begin
    survivor[0] = held_keep[0] ? held[0] : held[1];
    survivor[1] = held[1];
    survivor_valid = {held_keep[0] && held_keep[1], held_keep[0] || held_keep[1]};
    held_next = survivor;
    held_valid_next = survivor_valid;
    if (arrival_valid) begin
      if (!survivor_valid[0]) begin
        held_next[0] = arrival;
        held_valid_next = 2'b01;
      end else if (!survivor_valid[1]) begin
        held_next[1] = arrival;
        held_valid_next = 2'b11;
      end else begin
        held_next[0] = survivor[1];
        held_next[1] = arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= '0;
    else
      held_valid <= held_valid_next;
  end

  always_ff @(posedge clk) begin
    held <= held_next;
  end

  // current estimate and segment start
  always_ff @(posedge clk) begin
    if (rst)
      current_valid <= 1'b0;
    else if (first)
      current_valid <= take_first;
  end

  always_ff @(posedge clk) begin
    segment_start <= first || centroid;
    if (first) begin
      current_block <= head.block;
      current_phase <= take_first ? head.phase : '0;
      segment_phase <= take_first ? head.phase : '0;
      segment_delta <= '0;
    end else if (centroid) begin
      segment_phase <= current_phase;
      segment_delta <= take_centroid ? held[0].phase - current_phase : '0;
      if (take_centroid) begin
        current_block <= held[0].block;
        current_phase <= held[0].phase;
      end
    end
  end

  // beat flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      pilot_1 <= 1'b0;
      valid_2 <= 1'b0;
      pilot_2 <= 1'b0;
      beat_valid <= 1'b0;
      beat_pilot <= 1'b0;
    end else begin
      valid_1 <= lead_valid;
      pilot_1 <= lead_valid && beat_position[2:0] == 3'd0;
      valid_2 <= valid_1;
      pilot_2 <= pilot_1;
      beat_valid <= valid_2;
      beat_pilot <= pilot_2;
    end
  end

  // each lane keeps 512*phi_a + 256 + t*delta and steps it by 4*delta a beat,
  // which is the interpolation formula without a multiplier
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [PHASE_BITS-1:0] delta;
    logic [PHASE_BITS-1:0]        start;

    assign delta = PHASE_BITS'(signed'(segment_delta));
    assign start = {segment_phase, 9'h100} + PHASE_BITS'(l) * delta;

    always_ff @(posedge clk) begin
      if (valid_1)
        lane_phase[l] <= segment_start ? start : lane_phase[l] + (delta <<< 2);
    end

    cpr_sincos u_sincos (
      .clk    (clk),
      .phase  (lane_phase[l][PHASE_BITS-1 -: 16]),
      .sine   (coef_sin[COEF_WIDTH*l +: COEF_WIDTH]),
      .cosine (coef_cos[COEF_WIDTH*l +: COEF_WIDTH])
    );
  end

endmodule
