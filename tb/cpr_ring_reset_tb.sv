module cpr_ring_reset_tb #(
  parameter int FLAG_DELAY_PS = 0
);
  timeunit 1ns;
  timeprecision 1ps;

  import cpr_ring_map_pkg::*;

  localparam int CORE_PERIOD_PS = 888;

  // configurations as {gain, seed y, seed x}
  localparam logic [33:0] CONFIG_DEFAULT = {4'd3, 15'h6B35, 15'h1ACE};
  localparam logic [33:0] CONFIG_A = {4'd7, 15'h1111, 15'h2222};
  localparam logic [33:0] CONFIG_B = {CONFIG_A[33:30], 15'h4444, 15'h3333};

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;

  logic core_sync_rst_n;
  logic core_rst;
  logic ring_sync_rst_n;
  logic ring_rst;
  logic [14:0] ring_seed_x;
  logic [14:0] ring_seed_y;
  logic [3:0] ring_freq_gain;
  logic config_toggle;
  logic ring_reset_flag;
  logic [9:0] fetch_addr;
  logic fetch_request;
  logic fetch_acknowledge;
  logic flag_at_core = 1'b0;
  logic [14:0] seed_x;
  logic [14:0] seed_y;
  logic [3:0] freq_gain;
  logic fetch_reset_seen;
  logic request_pending;
  logic fetch_start;

  always #0.444 core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // resets
  cpr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (core_sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_sync_rst_n;
  end

  cpr_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (1'b0),
    .sync_rst_n  (ring_sync_rst_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_sync_rst_n;
  end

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
    .fetch_word        (64'd0),
    .core_reset        (core_rst)
  );

  // the flag reaches both core synchronizers later than the toggles, as a
  // slower route would bring it. the delay is a transport delay, so the flag
  // keeps its width.
  always @(ring_reset_flag) begin
    flag_at_core <= #(FLAG_DELAY_PS / 1000.0) ring_reset_flag;
  end

  cpr_core_config u_core_config (
    .clk             (core_clk),
    .rst             (core_rst),
    .ring_reset_flag (flag_at_core),
    .config_toggle   (config_toggle),
    .ring_seed_x     (ring_seed_x),
    .ring_seed_y     (ring_seed_y),
    .ring_freq_gain  (ring_freq_gain),
    .seed_x          (seed_x),
    .seed_y          (seed_y),
    .freq_gain       (freq_gain)
  );

  // the fetch request enters the core as in the monitor, which starts a
  // fetch on a change that it sees while neither reset is seen. the
  // acknowledge follows the request at once, because only the start matters
  // here.
  cpr_sync u_fetch_reset_sync (
    .clk      (core_clk),
    .data_in  (flag_at_core),
    .data_out (fetch_reset_seen)
  );

  cpr_handshake u_request (
    .clk     (core_clk),
    .toggle  (fetch_request),
    .take    (1'b1),
    .pending (request_pending),
    .taken   (fetch_acknowledge)
  );

  assign fetch_start = request_pending & !core_rst & !fetch_reset_seen;

  // observation
  logic [33:0] core_config;
  int fetches_started = 0;
  int copy_changes = 0;
  bit watching = 1'b0;
  string trace [$];
  longint last_core_edge_ps = 0;
  int errors = 0;
  string reason;

  assign core_config = {freq_gain, seed_y, seed_x};

  function automatic string show(input logic [33:0] value);
    return $sformatf("X %h Y %h gain %0d", value[14:0], value[29:15], value[33:30]);
  endfunction

  function automatic void note(input string text);
    if (watching) trace.push_back($sformatf("%10.3f ns  %s", $realtime, text));
  endfunction

  always @(posedge core_clk) begin
    last_core_edge_ps = longint'($realtime * 1000.0);
    if (fetch_start === 1'b1) begin
      fetches_started++;
      note("core starts a fetch");
    end
  end

  always @(core_config) begin
    if (watching) begin
      copy_changes++;
      note($sformatf("core copy becomes %s", show(core_config)));
    end
  end

  always @(flag_at_core) note($sformatf("flag at the core synchronizers %b", flag_at_core));
  always @(u_core_config.ring_reset_seen) note($sformatf("core configuration sees the flag %b", u_core_config.ring_reset_seen));
  always @(posedge u_core_config.load) note("core configuration takes a toggle change");
  always @(config_toggle) note($sformatf("config_toggle %b", config_toggle));
  always @(fetch_request) note($sformatf("fetch_request %b", fetch_request));
  always @(ring_rst) note($sformatf("registered ring reset %b", ring_rst));

  function automatic void error(input string text);
    if (errors == 0) reason = text;
    errors++;
  endfunction

  // ring access
  task automatic ring_packet(input logic [15:0] header, input logic [31:0] value, output logic [47:0] reply);
    logic [15:0] words [3];
    words[0] = header;
    words[1] = value[31:16];
    words[2] = value[15:0];
    reply = 'x;
    for (int k = 0; k <= 3; k++) begin
      @(posedge ring_clk);
      #0.5;
      if (k > 0) reply = {reply[31:0], ring_out_valid === 1'b1 ? ring_out_data : 16'hxxxx};
      #1.0;
      ring_in_valid = k < 3;
      ring_in_data = k < 3 ? words[k] : 16'h0000;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [15:0] header;
    logic [47:0] reply;
    header = header_of(1'b1, 0, address);
    ring_packet(header, value, reply);
    if (reply !== {header | HEADER_DONE, value})
      error($sformatf("write of %h to %h answered with %h", value, address, reply));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [15:0] header;
    logic [47:0] reply;
    header = header_of(1'b0, 0, address);
    ring_packet(header, 32'd0, reply);
    if (reply[47:32] !== (header | HEADER_DONE))
      error($sformatf("read of %h answered with header %h", address, reply[47:32]));
    value = reply[31:0];
  endtask

  // both resets together, as at power-up
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    #2.0;
    core_rst_n = 1'b1;
    #1.0;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    if (core_config !== CONFIG_DEFAULT)
      error($sformatf("core copy after power-up is %s", show(core_config)));
  endtask

  task automatic expect_copy(input logic [33:0] expected, input string what);
    repeat (2) @(posedge ring_clk);
    if (core_config !== expected)
      error($sformatf("%s: core copy %s, expected %s", what, show(core_config), show(expected)));
  endtask

  // configuration A loaded, then seeds B held without a load
  task automatic configure();
    ring_write(ADDR_PILOT_SEED, {1'b0, CONFIG_A[29:15], 1'b0, CONFIG_A[14:0]});
    ring_write(ADDR_FREQ_GAIN, {28'd0, CONFIG_A[33:30]});
    ring_write(ADDR_CONFIG_LOAD, 32'd1);
    expect_copy(CONFIG_A, "after CONFIG_LOAD of A");
    ring_write(ADDR_PILOT_SEED, {1'b0, CONFIG_B[29:15], 1'b0, CONFIG_B[14:0]});
    expect_copy(CONFIG_A, "after PILOT_SEED of B");
  endtask

  function automatic int core_lag_ps(input realtime at);
    longint since;
    since = (longint'(at * 1000.0) - last_core_edge_ps) % CORE_PERIOD_PS;
    return since == 0 ? 0 : CORE_PERIOD_PS - since;
  endfunction

  // a write whose last word is sampled at E2 (late) or E1, with ring_rst_n
  // falling 4.5 ns after E0 and low for 30 ns. the write waits for a ring
  // edge from which the next core edge follows E2 by 20 to 90 ps, so a flag
  // delayed by 100 ps reaches the core one edge after a toggle moved at E2.
  task automatic reset_write(input logic [7:0] address, input logic [31:0] value, input bit late);
    realtime e2_time;
    int lag;
    do begin
      @(posedge ring_clk);
      e2_time = $realtime + (late ? 30.0 : 40.0);
      lag = core_lag_ps(e2_time);
    end while (lag < 20 || lag > 90);
    watching = 1'b1;
    note($sformatf("E2 will be at %0.3f ns, the next core edge %0d ps later", e2_time, lag));

    #1.5;
    ring_in_valid = 1'b1;
    ring_in_data = header_of(1'b1, 0, address);
    if (!late) begin
      @(posedge ring_clk);
      #1.5;
      ring_in_data = value[31:16];
    end

    @(posedge ring_clk);
    note("E0");
    #1.5;
    ring_in_data = late ? value[31:16] : value[15:0];
    #3.0;
    ring_rst_n = 1'b0;
    note("ring_rst_n falls");

    @(posedge ring_clk);
    note("E1");
    #1.5;
    if (late) begin
      ring_in_data = value[15:0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end

    @(posedge ring_clk);
    note("E2");
    if ($realtime > e2_time + 0.001 || $realtime < e2_time - 0.001) error("E2 came at the wrong time");
    #1.5;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    @(posedge ring_clk);
    #4.5;
    ring_rst_n = 1'b1;
    note("ring_rst_n rises");

    // flag release and its crossing
    repeat (12) @(posedge ring_clk);
    watching = 1'b0;
  endtask

  task automatic finish_case(input string name, input string outcome);
    if (errors == 0) begin
      $display("PASS %s flag delay %0d ps: %s", name, FLAG_DELAY_PS, outcome);
    end else begin
      $display("FAIL %s flag delay %0d ps: %s", name, FLAG_DELAY_PS, reason);
      foreach (trace[k]) $display("  %s", trace[k]);
    end
    errors = 0;
    copy_changes = 0;
    fetches_started = 0;
    trace.delete();
  endtask

  initial begin
    logic [31:0] status;

    // CONFIG_LOAD with its last word at E2 is dropped
    power_up();
    configure();
    copy_changes = 0;
    reset_write(ADDR_CONFIG_LOAD, 32'd1, 1'b1);
    if (core_config !== CONFIG_A || copy_changes != 0)
      error($sformatf("core copy %s after %0d changes, expected A (%s)", show(core_config), copy_changes, show(CONFIG_A)));
    finish_case("load_e2", $sformatf("core keeps A (%s)", show(CONFIG_A)));

    // CONFIG_LOAD with its last word at E1 is taken
    power_up();
    configure();
    copy_changes = 0;
    reset_write(ADDR_CONFIG_LOAD, 32'd1, 1'b0);
    if (core_config !== CONFIG_B || copy_changes != 1)
      error($sformatf("core copy %s after %0d changes, expected B (%s)", show(core_config), copy_changes, show(CONFIG_B)));
    finish_case("load_e1", $sformatf("core loads B (%s)", show(CONFIG_B)));

    // FETCH_ADDR with its last word at E2 starts no fetch
    power_up();
    configure();
    fetches_started = 0;
    ring_write(ADDR_FETCH_ADDR, {22'd0, 10'h200});
    repeat (6) @(posedge ring_clk);
    ring_read(ADDR_FETCH_STATUS, status);
    if (fetches_started != 1 || status !== 32'd1)
      error($sformatf("a fetch outside the reset started %0d fetches, FETCH_STATUS %h", fetches_started, status));
    fetches_started = 0;
    copy_changes = 0;
    reset_write(ADDR_FETCH_ADDR, {22'd0, 10'h201}, 1'b1);
    if (fetches_started != 0)
      error($sformatf("the core started %0d fetches", fetches_started));
    if (core_config !== CONFIG_A || copy_changes != 0)
      error($sformatf("core copy %s after %0d changes, expected A (%s)", show(core_config), copy_changes, show(CONFIG_A)));
    finish_case("fetch_e2", "core starts no fetch and keeps A");

    $finish;
  end

endmodule
