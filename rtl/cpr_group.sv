module cpr_group (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [511:0] sym_in_data,
  input  logic         sym_in_valid,
  input  logic         sym_in_block,
  output logic [511:0] sym_out_data,
  output logic         sym_out_valid,
  output logic         sym_out_pilot,
  output logic [39:0]  fb_data,
  output logic         fb_valid,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic         core_sync_rst_n;
  logic         core_rst;
  logic         core_reset_hold;
  logic         ring_sync_rst_n;
  logic         ring_rst;

  logic         input_gate_enable;
  logic         input_clk;
  logic         datapath_active;
  logic         datapath_clk;

  logic [511:0] beat_data;
  logic         beat_valid;
  logic         beat_block;
  logic [3:0]   active;
  logic         assigned;
  logic [15:0]  marker_errors;
  logic [15:0]  assignments;

  logic [14:0]  ring_seed_x;
  logic [14:0]  ring_seed_y;
  logic [3:0]   ring_freq_gain;
  logic         config_toggle;
  logic         ring_reset_flag;
  logic [9:0]   fetch_addr;
  logic         fetch_request;
  logic         fetch_acknowledge;
  logic [63:0]  fetch_word;
  logic [14:0]  seed_x;
  logic [14:0]  seed_y;
  logic [3:0]   freq_gain;

  logic [511:0] out_data;
  logic [3:0]   out_valid;
  logic [3:0]   out_pilot;
  logic [3:0]   blk_valid;
  logic [3:0]   blk_first;
  logic [127:0] blk_phase;
  logic [63:0]  blk_power;

  logic         collect_valid;
  logic         collect_first;
  logic [127:0] collect_phase;
  logic [63:0]  collect_power;
  logic         unwrap_valid;
  logic         unwrap_first;
  logic [15:0]  unwrap_reference;
  logic [143:0] unwrap_phase;
  logic         est_valid;
  logic         est_first;
  logic [15:0]  est_theta;
  logic [15:0]  est_tau;
  logic [19:0]  tau_fine;
  logic         fit_first;
  logic [15:0]  fit_theta;
  logic [19:0]  fit_tau;
  logic [19:0]  fit_frequency;

  logic [15:0]  fitted_blocks;
  logic [63:0]  last_fit;
  logic [63:0]  cap_word_a;

  // core reset
  cpr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  // The top logic takes core_rst directly, so the gates stay open for one
  // cycle past its release, long enough for every gated register to settle:
  // core_reset_hold is core_rst or'ed with core_rst one cycle late. It has a
  // register of its own, because the gate enables it drives are timed
  // against the gates' early clocks, and core_rst, which fans out to every
  // top register, arrived 54 ps late at the datapath gate at SS.
  always_ff @(posedge core_clk) begin
    core_rst <= ~core_sync_rst_n;
    core_reset_hold <= ~core_sync_rst_n | core_rst;
  end

  // ring reset
  cpr_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_sync_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_sync_rst_n;
  end

  // top clock gates
  cpr_clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (input_gate_enable),
    .test_mode (test_mode),
    .gated_clk (input_clk)
  );

  cpr_clock_gate u_datapath_gate (
    .clk       (core_clk),
    .enable    (datapath_active | core_reset_hold),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // input stage
  cpr_input_stage u_input_stage (
    .clk              (core_clk),
    .data_clk         (input_clk),
    .rst              (core_rst),
    .reset_hold       (core_reset_hold),
    .sym_in_data      (sym_in_data),
    .sym_in_valid     (sym_in_valid),
    .sym_in_block     (sym_in_block),
    .data_gate_enable (input_gate_enable),
    .beat_data        (beat_data),
    .beat_valid       (beat_valid),
    .beat_block       (beat_block),
    .active           (active),
    .datapath_active  (datapath_active),
    .assigned         (assigned),
    .marker_errors    (marker_errors),
    .assignments      (assignments)
  );

  // partitions
  cpr_subcarrier u_subcarrier0 (
    .core_clk      (core_clk),
    .rst_n         (~core_rst),
    .active        (active[0]),
    .sc_index      (2'd0),
    .pilot_seed_x  (seed_x),
    .pilot_seed_y  (seed_y),
    .sym_in_data   (beat_data[127:0]),
    .sym_in_valid  (beat_valid),
    .sym_in_block  (beat_block),
    .sym_out_data  (out_data[127:0]),
    .sym_out_valid (out_valid[0]),
    .sym_out_pilot (out_pilot[0]),
    .blk_valid     (blk_valid[0]),
    .blk_first     (blk_first[0]),
    .blk_phase     (blk_phase[31:0]),
    .blk_power     (blk_power[15:0]),
    .est_valid     (est_valid),
    .est_first     (est_first),
    .est_theta     (est_theta),
    .est_tau       (est_tau),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      ()
  );

  cpr_subcarrier u_subcarrier1 (
    .core_clk      (core_clk),
    .rst_n         (~core_rst),
    .active        (active[1]),
    .sc_index      (2'd1),
    .pilot_seed_x  (seed_x),
    .pilot_seed_y  (seed_y),
    .sym_in_data   (beat_data[255:128]),
    .sym_in_valid  (beat_valid),
    .sym_in_block  (beat_block),
    .sym_out_data  (out_data[255:128]),
    .sym_out_valid (out_valid[1]),
    .sym_out_pilot (out_pilot[1]),
    .blk_valid     (blk_valid[1]),
    .blk_first     (blk_first[1]),
    .blk_phase     (blk_phase[63:32]),
    .blk_power     (blk_power[31:16]),
    .est_valid     (est_valid),
    .est_first     (est_first),
    .est_theta     (est_theta),
    .est_tau       (est_tau),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      ()
  );

  cpr_subcarrier u_subcarrier2 (
    .core_clk      (core_clk),
    .rst_n         (~core_rst),
    .active        (active[2]),
    .sc_index      (2'd2),
    .pilot_seed_x  (seed_x),
    .pilot_seed_y  (seed_y),
    .sym_in_data   (beat_data[383:256]),
    .sym_in_valid  (beat_valid),
    .sym_in_block  (beat_block),
    .sym_out_data  (out_data[383:256]),
    .sym_out_valid (out_valid[2]),
    .sym_out_pilot (out_pilot[2]),
    .blk_valid     (blk_valid[2]),
    .blk_first     (blk_first[2]),
    .blk_phase     (blk_phase[95:64]),
    .blk_power     (blk_power[47:32]),
    .est_valid     (est_valid),
    .est_first     (est_first),
    .est_theta     (est_theta),
    .est_tau       (est_tau),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      ()
  );

  cpr_subcarrier u_subcarrier3 (
    .core_clk      (core_clk),
    .rst_n         (~core_rst),
    .active        (active[3]),
    .sc_index      (2'd3),
    .pilot_seed_x  (seed_x),
    .pilot_seed_y  (seed_y),
    .sym_in_data   (beat_data[511:384]),
    .sym_in_valid  (beat_valid),
    .sym_in_block  (beat_block),
    .sym_out_data  (out_data[511:384]),
    .sym_out_valid (out_valid[3]),
    .sym_out_pilot (out_pilot[3]),
    .blk_valid     (blk_valid[3]),
    .blk_first     (blk_first[3]),
    .blk_phase     (blk_phase[127:96]),
    .blk_power     (blk_power[63:48]),
    .est_valid     (est_valid),
    .est_first     (est_first),
    .est_theta     (est_theta),
    .est_tau       (est_tau),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      ()
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // collection register
  // all four partitions pulse blk_valid in the same cycle. The first tags are
  // equal as well and are combined with OR.
  always_ff @(posedge datapath_clk) begin
    if (core_rst) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= &blk_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (&blk_valid) begin
      collect_first <= |blk_first;
      collect_phase <= blk_phase;
      collect_power <= blk_power;
    end
  end

  // estimation chain
  cpr_unwrap u_unwrap (
    .clk           (datapath_clk),
    .rst           (core_rst),
    .in_valid      (collect_valid),
    .in_first      (collect_first),
    .in_phase      (collect_phase),
    .out_valid     (unwrap_valid),
    .out_first     (unwrap_first),
    .out_reference (unwrap_reference),
    .out_unwrapped (unwrap_phase)
  );

  cpr_fit u_fit (
    .clk           (datapath_clk),
    .rst           (core_rst),
    .in_valid      (unwrap_valid),
    .in_first      (unwrap_first),
    .in_reference  (unwrap_reference),
    .in_unwrapped  (unwrap_phase),
    .est_valid     (est_valid),
    .est_first     (est_first),
    .est_theta     (est_theta),
    .est_tau       (est_tau),
    .tau_fine      (tau_fine)
  );

  cpr_freq_track u_freq_track (
    .clk           (datapath_clk),
    .rst           (core_rst),
    .in_valid      (est_valid),
    .in_first      (est_first),
    .in_theta      (est_theta),
    .in_tau_fine   (tau_fine),
    .freq_gain     (freq_gain),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .fit_first     (fit_first),
    .fit_theta     (fit_theta),
    .fit_tau       (fit_tau),
    .fit_frequency (fit_frequency)
  );

  // output stage
  cpr_output_stage u_output_stage (
    .clk           (datapath_clk),
    .rst           (core_rst),
    .beat_data     (out_data),
    .beat_valid    (out_valid),
    .beat_pilot    (out_pilot),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_pilot (sym_out_pilot)
  );

  // status and capture words
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fitted_blocks <= 16'd0;
    end else if (fb_valid) begin
      fitted_blocks <= fitted_blocks + 16'd1;
    end
  end

  // both words carry the tracked branch, not the broadcast theta and tau
  assign last_fit = {fit_theta, fit_tau, fit_frequency, 8'd0};
  assign cap_word_a = {fit_theta, fit_tau, fit_frequency, marker_errors[6:0], fit_first};

  // configuration and monitor
  cpr_ring_node u_ring_node (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .seed_x            (ring_seed_x),
    .seed_y            (ring_seed_y),
    .freq_gain         (ring_freq_gain),
    .config_toggle     (config_toggle),
    .ring_reset_flag   (ring_reset_flag),
    .fetch_addr        (fetch_addr),
    .fetch_request     (fetch_request),
    .fetch_acknowledge (fetch_acknowledge),
    .fetch_word        (fetch_word),
    .core_reset        (core_rst)
  );

  cpr_core_config u_core_config (
    .clk             (core_clk),
    .rst             (core_rst),
    .ring_reset_flag (ring_reset_flag),
    .config_toggle   (config_toggle),
    .ring_seed_x     (ring_seed_x),
    .ring_seed_y     (ring_seed_y),
    .ring_freq_gain  (ring_freq_gain),
    .seed_x          (seed_x),
    .seed_y          (seed_y),
    .freq_gain       (freq_gain)
  );

  cpr_monitor u_monitor (
    .clk               (core_clk),
    .rst               (core_rst),
    .test_mode         (test_mode),
    .cap_valid         (fb_valid),
    .cap_word_a        (cap_word_a),
    .cap_word_b        (collect_power),
    .fitted_blocks     (fitted_blocks),
    .marker_errors     (marker_errors),
    .assignments       (assignments),
    .active            (datapath_active),
    .assigned          (assigned),
    .last_fit          (last_fit),
    .fetch_request     (fetch_request),
    .fetch_addr        (fetch_addr),
    .ring_reset_flag   (ring_reset_flag),
    .fetch_acknowledge (fetch_acknowledge),
    .fetch_word        (fetch_word)
  );

endmodule
