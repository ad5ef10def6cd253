module cpr_group_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cpr_ring_map_pkg::*;

  localparam int MAX_RECORDS = 16384;
  localparam int MAX_AUX = 1024;
  localparam int LATENCY = 240;
  localparam int POWER_UP_MASK = 8;

  // ring register values
  localparam logic [31:0] ID_VALUE = 32'h4350_5231;
  localparam logic [31:0] SEED_DEFAULT = 32'h6B35_1ACE;

  // actions written by the case generator
  localparam int ACT_CONFIG = 1;
  localparam int ACT_RING_RESET = 2;
  localparam int ACT_RING_RESET_PACKET = 3;
  localparam int ACT_FETCH = 4;
  localparam int ACT_COLLIDE = 5;
  localparam int ACT_FETCH_IN_RESET = 6;
  localparam int ACT_REGISTERS = 7;
  localparam int ACT_RELOAD = 8;
  localparam int ACT_READ_DEFAULTS = 9;
  localparam int ACT_CONFIG_LIVE = 10;
  localparam int ACT_RING_RESET_WRITE = 11;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [511:0] sym_in_data = '0;
  logic sym_in_valid = 1'b0;
  logic sym_in_block = 1'b0;
  logic [511:0] sym_out_data;
  logic sym_out_valid;
  logic sym_out_pilot;
  logic [39:0] fb_data;
  logic fb_valid;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  cpr_group dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .sym_in_data(sym_in_data),
    .sym_in_valid(sym_in_valid),
    .sym_in_block(sym_in_block),
    .sym_out_data(sym_out_data),
    .sym_out_valid(sym_out_valid),
    .sym_out_pilot(sym_out_pilot),
    .fb_data(fb_data),
    .fb_valid(fb_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  string test_name;
  logic [527:0] stim_file [MAX_RECORDS];
  logic [527:0] expect_file [MAX_RECORDS];
  logic [255:0] aux_file [MAX_AUX];

  int total_cycles;
  int case_width;
  int accepted_beats;
  int first_marker;
  logic [2:0] in_flags [];
  logic [511:0] in_data [];
  logic [3:0] out_flags [];
  logic [511:0] out_data [];
  logic [39:0] fb_expected [$];
  int fb_pilot_cycle [$];
  logic [255:0] actions [$];

  int errors = 0;
  int mismatches_shown = 0;

  task automatic fail(input string message);
    errors++;
    if (mismatches_shown < 25) $display("MISMATCH %s", message);
    mismatches_shown++;
  endtask

  task automatic load_case();
    int index;
    int cycle;
    int count;
    logic [527:0] record;
    logic [255:0] word;

    $readmemh({"tests/cases/", test_name, ".aux.hex"}, aux_file);
    word = aux_file[0];
    total_cycles = int'(word[247:216]);
    case_width = int'(word[215:184]);
    accepted_beats = int'(word[151:120]);
    first_marker = int'(word[119:88]);
    for (index = 1; index < MAX_AUX; index++) begin
      word = aux_file[index];
      if (word[255:248] == 8'hFF) break;
      if (word[255:248] == 8'd1) begin
        fb_expected.push_back(word[103:64]);
        fb_pilot_cycle.push_back(int'(word[247:216]));
      end
      if (word[255:248] == 8'd2) actions.push_back(word);
    end

    in_flags = new[total_cycles];
    in_data = new[total_cycles];
    out_flags = new[total_cycles];
    out_data = new[total_cycles];

    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim_file);
    cycle = 0;
    for (index = 0; index < MAX_RECORDS; index++) begin
      record = stim_file[index];
      count = int'(record[15:4]);
      if (count == 0) break;
      repeat (count) begin
        in_flags[cycle] = record[2:0];
        in_data[cycle] = record[527:16];
        cycle++;
      end
    end
    if (cycle != total_cycles) fail($sformatf("stimulus holds %0d cycles, header says %0d", cycle, total_cycles));

    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_file);
    cycle = 0;
    for (index = 0; index < MAX_RECORDS; index++) begin
      record = expect_file[index];
      count = int'(record[15:4]);
      if (count == 0) break;
      repeat (count) begin
        out_flags[cycle] = record[3:0];
        out_data[cycle] = record[527:16];
        cycle++;
      end
    end
    if (cycle != total_cycles) fail($sformatf("expected outputs hold %0d cycles, header says %0d", cycle, total_cycles));
  endtask

  // clocks
  real core_half = 0.444;
  bit core_hold = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    forever begin
      #(core_half) core_clk = 1'b1;
      #(core_half) core_clk = 1'b0;
      while (core_hold) #(core_half);
    end
  end

  // the ring clock starts at an arbitrary phase to the core clock
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // symbol stream and output checks
  int compared = 0;
  int valid_beats = 0;
  int masked_valid = 0;
  int first_out_valid = -1;
  int last_out_valid = -1;
  int fb_seen = 0;
  int fb_latency = -1;
  int fb_idle_checked = 0;
  int fb_nonzero = 0;
  real first_out_ns = 0.0;
  real last_out_ns = 0.0;
  bit stream_done = 1'b0;

  function automatic string symbol_diff(input logic [511:0] expected, input logic [511:0] got);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 4; l++) begin
          logic [15:0] e;
          logic [15:0] g;
          e = expected[128 * s + 64 * p + 16 * l +: 16];
          g = got[128 * s + 64 * p + 16 * l +: 16];
          if (e !== g)
            return $sformatf("subcarrier %0d pol %0d lane %0d expected I %0d Q %0d got I %0d Q %0d",
                             s, p, l, $signed(e[15:8]), $signed(e[7:0]), $signed(g[15:8]), $signed(g[7:0]));
        end
    return "equal";
  endfunction

  function automatic logic core_pin(input int c);
    // low for edge c when the reset run goes on three more edges, so that the
    // edge after the last reset cycle is edge 4 after the pin rises
    if (c >= total_cycles) return 1'b1;
    if (!in_flags[c][2]) return 1'b1;
    if (c + 3 >= total_cycles) return 1'b0;
    return !in_flags[c + 3][2];
  endfunction

  task automatic drive_beat(input int c);
    if (c < total_cycles) begin
      sym_in_valid = in_flags[c][0];
      sym_in_block = in_flags[c][1];
      sym_in_data = in_data[c];
      core_rst_n = core_pin(c);
    end else begin
      sym_in_valid = 1'b0;
      sym_in_block = 1'b0;
      sym_in_data = '0;
      core_rst_n = 1'b1;
    end
  endtask

  task automatic check_outputs(input int c);
    logic masked;
    masked = out_flags[c][3] || (c < POWER_UP_MASK);
    if (!masked) begin
      compared++;
      if (sym_out_valid !== out_flags[c][0])
        fail($sformatf("cycle %0d sym_out_valid expected %0b got %0b (input cycle %0d)",
                       c, out_flags[c][0], sym_out_valid, c - LATENCY));
      if (sym_out_pilot !== out_flags[c][1])
        fail($sformatf("cycle %0d sym_out_pilot expected %0b got %0b", c, out_flags[c][1], sym_out_pilot));
      if (sym_out_data !== out_data[c])
        fail($sformatf("cycle %0d sym_out_data (valid %0b) %s", c, out_flags[c][0],
                       symbol_diff(out_data[c], sym_out_data)));
    end
    if (masked && c >= POWER_UP_MASK && sym_out_valid === 1'b1) begin
      masked_valid++;
      $display("NOTE cycle %0d sym_out_valid 1 inside the cycles after a core reset pin falls", c);
    end
    if (sym_out_valid === 1'b1 && !masked) begin
      valid_beats++;
      if (first_out_valid < 0) begin
        first_out_valid = c;
        first_out_ns = $realtime;
      end
      last_out_valid = c;
      last_out_ns = $realtime;
    end
    if (c >= POWER_UP_MASK) begin
      if (fb_valid !== 1'b0 && fb_valid !== 1'b1)
        fail($sformatf("cycle %0d fb_valid is %b", c, fb_valid));
      if (fb_valid !== 1'b1 && fb_data !== '0) begin
        fb_nonzero++;
        fail($sformatf("cycle %0d fb_data %h while fb_valid is low", c, fb_data));
      end
      if (fb_valid === 1'b0) fb_idle_checked++;
    end
    if (fb_valid === 1'b1 && !masked) begin
      if (fb_seen >= fb_expected.size()) begin
        fail($sformatf("cycle %0d fb_data %h beyond the %0d expected words", c, fb_data, fb_expected.size()));
      end else begin
        if (fb_data !== fb_expected[fb_seen])
          fail($sformatf("cycle %0d fb word %0d expected tau %h nu %h got tau %h nu %h", c, fb_seen,
                         fb_expected[fb_seen][39:20], fb_expected[fb_seen][19:0], fb_data[39:20], fb_data[19:0]));
        if (fb_latency < 0) fb_latency = c - fb_pilot_cycle[fb_seen];
        if (c <= fb_pilot_cycle[fb_seen] || c > fb_pilot_cycle[fb_seen] + 60)
          fail($sformatf("cycle %0d fb word %0d more than 60 cycles after its pilot 120 at %0d",
                         c, fb_seen, fb_pilot_cycle[fb_seen]));
      end
      fb_seen++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    load_case();
    if (case_width != cpr_pkg::COEF_WIDTH)
      fail($sformatf("cases were generated for COEF_WIDTH %0d, cpr_pkg has %0d: run make vectors",
                     case_width, cpr_pkg::COEF_WIDTH));
    drive_beat(0);
    while (cycle < total_cycles) begin
      @(posedge core_clk);
      #0.1;
      check_outputs(cycle);
      drive_beat(cycle + 1);
      cycle++;
    end
    stream_done = 1'b1;
  end

  // ring traffic
  int ring_words_seen = 0;
  logic [15:0] ring_out_queue [$];
  int ring_out_cycle [$];

  int ring_core_cycle [int];

  always @(posedge ring_clk) begin
    #0.5;
    ring_core_cycle[ring_cycle] = cycle;
    if (ring_out_valid === 1'b1) begin
      ring_out_queue.push_back(ring_out_data);
      ring_out_cycle.push_back(ring_cycle);
      ring_words_seen++;
    end
  end

  // ring words go out one per ring cycle from a queue, driven 1 ns after the edge;
  // sequences that need exact timing take the pins at 1.5 ns instead
  logic [15:0] ring_tx_queue [$];
  int ring_tx_sampled [$];
  bit ring_manual = 1'b0;

  always @(posedge ring_clk) begin
    #1.0;
    if (!ring_manual) begin
      if (ring_tx_queue.size() > 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_tx_queue.pop_front();
        ring_tx_sampled.push_back(ring_cycle + 1);
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
  end

  task automatic ring_flush();
    while (ring_tx_queue.size() != 0) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    #0.8;
    ring_out_queue.delete();
    ring_out_cycle.delete();
    ring_tx_sampled.delete();
  endtask

  task automatic ring_send(input logic [15:0] words []);
    foreach (words[k]) ring_tx_queue.push_back(words[k]);
  endtask

  int last_sampled = 0;

  task automatic ring_receive(input int count, output logic [15:0] words []);
    words = new[count];
    for (int k = 0; k < count; k++) begin
      int waited;
      int seen;
      int sampled;
      waited = 0;
      while (ring_out_queue.size() == 0 && waited < count + 12) begin
        @(posedge ring_clk);
        #0.8;
        waited++;
      end
      if (ring_out_queue.size() == 0 || ring_tx_sampled.size() == 0) begin
        fail($sformatf("ring word %0d of %0d never came out", k, count));
        words[k] = '0;
      end else begin
        words[k] = ring_out_queue.pop_front();
        seen = ring_out_cycle.pop_front();
        sampled = ring_tx_sampled.pop_front();
        last_sampled = sampled;
        if (seen != sampled)
          fail($sformatf("ring word %0d sampled at ring cycle %0d came out at %0d, not one stage later",
                         k, sampled, seen));
      end
    end
  endtask

  task automatic ring_packet(input logic [15:0] header, input logic [31:0] value,
                             output logic [15:0] reply []);
    logic [15:0] words [];
    if (ring_out_queue.size() != 0) begin
      fail($sformatf("%0d unexpected ring words before header %h, first %h",
                     ring_out_queue.size(), header, ring_out_queue[0]));
      ring_out_queue.delete();
      ring_out_cycle.delete();
    end
    ring_tx_sampled.delete();
    words = new[3];
    words[0] = header;
    words[1] = value[31:16];
    words[2] = value[15:0];
    ring_send(words);
    ring_receive(3, reply);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [15:0] reply [];
    logic [15:0] header;
    header = header_of(1'b0, 0, address);
    ring_packet(header, 32'h0, reply);
    if (reply[0] !== (header | HEADER_DONE))
      fail($sformatf("read of %h answered with header %h", address, reply[0]));
    value = {reply[1], reply[2]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [15:0] reply [];
    logic [15:0] header;
    header = header_of(1'b1, 0, address);
    ring_packet(header, value, reply);
    if (reply[0] !== (header | HEADER_DONE) || {reply[1], reply[2]} !== value)
      fail($sformatf("write of %h to %h answered with %h %h %h", value, address, reply[0], reply[1], reply[2]));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h expected %h got %h", what, address, expected, value));
  endtask

  int fetches = 0;

  task automatic wait_ready(input bit core_in_reset, output bit ready);
    logic [31:0] status;
    ready = 1'b0;
    for (int poll = 0; poll < 20 && !ready; poll++) begin
      ring_read(ADDR_FETCH_STATUS, status);
      ready = status[0];
      if (status[31:2] != 0) fail($sformatf("FETCH_STATUS reserved bits set: %h", status));
      if (status[1] !== core_in_reset)
        fail($sformatf("FETCH_STATUS CORE_RESET expected %0b got %0b", core_in_reset, status[1]));
    end
    if (!ready) fail("fetch never became ready");
  endtask

  task automatic fetch(input int source, input int address, input bit core_in_reset,
                       output logic [63:0] word, output int request_cycle);
    logic [31:0] high;
    logic [31:0] low;
    bit ready;
    ring_write(ADDR_FETCH_ADDR, {22'h0, 2'(source), 8'(address)});
    request_cycle = ring_core_cycle.exists(last_sampled) ? ring_core_cycle[last_sampled] : cycle;
    wait_ready(core_in_reset, ready);
    ring_read(ADDR_FETCH_DATA_HI, high);
    ring_read(ADDR_FETCH_DATA_LO, low);
    word = {high, low};
    fetches++;
  endtask

  // ring reset alone, asserted at a phase inside a ring cycle and held over some
  // edges; junk words go in while it lasts and at edges 1 to 3 after it
  int ring_resets = 0;

  task automatic ring_reset_alone(input int hold_cycles, input real phase_ns, input bit mid_packet);
    int release_cycle;
    while (ring_tx_queue.size() != 0) @(posedge ring_clk);
    @(posedge ring_clk);
    #1.5;
    ring_manual = 1'b1;
    if (mid_packet) begin
      ring_in_valid = 1'b1;
      ring_in_data = header_of(1'b1, 0, ADDR_FREQ_GAIN);
      @(posedge ring_clk);
      #1.5;
      ring_in_data = 16'h0000;
    end
    @(posedge ring_clk);
    #(phase_ns);
    ring_rst_n = 1'b0;
    repeat (hold_cycles) begin
      @(posedge ring_clk);
      #1.5;
      ring_in_valid = 1'b1;
      ring_in_data = 16'h0009;
    end
    #(phase_ns - 1.5);
    ring_rst_n = 1'b1;
    release_cycle = ring_cycle;

    // words forwarded before the registered reset acts are let go
    ring_out_queue.delete();
    ring_out_cycle.delete();
    repeat (2) begin
      @(posedge ring_clk);
      #1.5;
      ring_in_valid = 1'b1;
      ring_in_data = header_of(1'b0, 0, ADDR_ID);
    end
    @(posedge ring_clk);
    #1.5;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_manual = 1'b0;
    if (ring_cycle != release_cycle + 3) fail("ring reset release sequence lost a ring cycle");
    if (ring_out_queue.size() != 0)
      fail($sformatf("%0d ring words came out during or just after a ring reset", ring_out_queue.size()));
    ring_out_queue.delete();
    ring_out_cycle.delete();
    ring_resets++;
  endtask

  // a write whose last word is sampled at the first (late = 0) or the second
  // (late = 1) ring edge after ring_rst_n falls; ring_rst_n falls 4.5 ns after
  // the edge before those two and stays low over three edges
  task automatic ring_reset_write(input logic [7:0] address, input logic [31:0] value, input bit late);
    while (ring_tx_queue.size() != 0) @(posedge ring_clk);
    @(posedge ring_clk);
    #1.5;
    ring_manual = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = header_of(1'b1, 0, address);
    @(posedge ring_clk);
    #1.5;
    ring_in_data = value[31:16];
    if (!late) begin
      @(posedge ring_clk);
      #1.5;
      ring_in_data = value[15:0];
    end
    #3.0;
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #1.5;
    if (late) begin
      ring_in_data = value[15:0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
    @(posedge ring_clk);
    #1.5;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    #1.5;
    ring_manual = 1'b0;
    ring_out_queue.delete();
    ring_out_cycle.delete();
    ring_tx_sampled.delete();
    ring_resets++;
  endtask

  task automatic first_header_after_reset();
    logic [31:0] value;
    // called with edge 4 sampling valid low, so this header is sampled at edge 5
    ring_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("first header after ring reset read ID %h", value));
  endtask

  task automatic check_defaults(input string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_PILOT_SEED, SEED_DEFAULT, what);
    expect_register(ADDR_FREQ_GAIN, 32'd3, what);
    expect_register(ADDR_CONFIG_LOAD, 32'd0, what);
    expect_register(ADDR_FETCH_ADDR, 32'd0, what);
    expect_register(ADDR_FETCH_STATUS, 32'd1, what);
    expect_register(ADDR_FETCH_DATA_HI, 32'd0, what);
    expect_register(ADDR_FETCH_DATA_LO, 32'd0, what);
  endtask

  task automatic configure(input logic [63:0] word, input int deadline);
    logic [31:0] seeds;
    logic [31:0] load;
    seeds = {1'b0, word[30:16], 1'b0, word[14:0]};
    ring_write(ADDR_PILOT_SEED, seeds);
    ring_write(ADDR_FREQ_GAIN, {28'h0, word[35:32]});
    ring_read(ADDR_CONFIG_LOAD, load);
    ring_write(ADDR_CONFIG_LOAD, 32'h1);
    expect_register(ADDR_CONFIG_LOAD, {31'h0, ~load[0]}, "CONFIG_LOAD toggle");
    expect_register(ADDR_PILOT_SEED, seeds, "PILOT_SEED read back");
    expect_register(ADDR_FREQ_GAIN, {28'h0, word[35:32]}, "FREQ_GAIN read back");
    if (cycle > deadline)
      fail($sformatf("configuration finished at cycle %0d, after the case's load window %0d", cycle, deadline));
  endtask

  // CONFIG_LOAD during traffic is aimed so that its last word is sampled 2 to 16
  // core cycles before the aimed cycle, which the case keeps clear of markers and fits
  task automatic configure_live(input logic [63:0] word, input int aim);
    logic [31:0] seeds;
    logic [31:0] load;
    int sampled;
    seeds = {1'b0, word[30:16], 1'b0, word[14:0]};
    ring_write(ADDR_PILOT_SEED, seeds);
    ring_write(ADDR_FREQ_GAIN, {28'h0, word[35:32]});
    expect_register(ADDR_PILOT_SEED, seeds, "PILOT_SEED held before CONFIG_LOAD");
    expect_register(ADDR_FREQ_GAIN, {28'h0, word[35:32]}, "FREQ_GAIN held before CONFIG_LOAD");
    ring_read(ADDR_CONFIG_LOAD, load);
    if (cycle > aim - 60) fail($sformatf("CONFIG_LOAD aimed at cycle %0d could not start before cycle %0d", aim, cycle));
    forever begin
      @(posedge ring_clk);
      #0.9;
      if (real'(cycle) + 30.0 / (2.0 * core_half) >= real'(aim - 15)) break;
    end
    ring_write(ADDR_CONFIG_LOAD, 32'h1);
    sampled = ring_core_cycle.exists(last_sampled) ? ring_core_cycle[last_sampled] : cycle;
    if (sampled < aim - 16 || sampled > aim - 2)
      fail($sformatf("CONFIG_LOAD sampled at cycle %0d, outside 2 to 16 cycles before %0d", sampled, aim));
    expect_register(ADDR_CONFIG_LOAD, {31'h0, ~load[0]}, "CONFIG_LOAD toggle during traffic");
    $display("CHECK configuration seeds X %h Y %h gain %0d loaded during traffic, CONFIG_LOAD sampled at cycle %0d",
             word[14:0], word[30:16], word[35:32], sampled);
  endtask

  // register accesses with the group idle
  task automatic register_checks();
    logic [15:0] reply [];
    logic [15:0] words [];
    logic [31:0] value;
    logic [63:0] word;
    int first_cycle;
    int request_cycle;
    bit ready;

    check_defaults("after power-up");

    ring_write(ADDR_PILOT_SEED, 32'hFFFF_FFFF);
    expect_register(ADDR_PILOT_SEED, 32'h7FFF_7FFF, "PILOT_SEED reserved bits");
    ring_write(ADDR_FREQ_GAIN, 32'hFFFF_FFFF);
    expect_register(ADDR_FREQ_GAIN, 32'h0000_000F, "FREQ_GAIN reserved bits");
    ring_write(ADDR_CONFIG_LOAD, 32'h0000_0000);
    expect_register(ADDR_CONFIG_LOAD, 32'h1, "CONFIG_LOAD first toggle");
    ring_write(ADDR_CONFIG_LOAD, 32'hFFFF_FFFF);
    expect_register(ADDR_CONFIG_LOAD, 32'h0, "CONFIG_LOAD second toggle");
    ring_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID ignores writes");
    ring_write(ADDR_FETCH_STATUS, 32'h0);
    expect_register(ADDR_FETCH_STATUS, 32'h1, "FETCH_STATUS ignores writes");
    ring_write(8'h08, 32'hFFFF_FFFF);
    expect_register(8'h08, 32'h0, "unlisted address 08");
    ring_write(8'hFF, 32'h1234_5678);
    expect_register(8'hFF, 32'h0, "unlisted address FF");
    expect_register(8'h3F, 32'h0, "unlisted address 3F");
    $display("CHECK register defaults, read-only, reserved bits and unlisted addresses");

    // packets for other nodes pass with HOP decremented and data unchanged
    ring_packet(header_of(1'b0, 1, ADDR_ID), 32'h1234_5678, reply);
    if (reply[0] !== header_of(1'b0, 0, ADDR_ID) || {reply[1], reply[2]} !== 32'h1234_5678)
      fail($sformatf("HOP 1 read forwarded as %h %h %h", reply[0], reply[1], reply[2]));
    ring_packet(header_of(1'b1, 63, ADDR_FREQ_GAIN), 32'h0000_0005, reply);
    if (reply[0] !== header_of(1'b1, 62, ADDR_FREQ_GAIN) || {reply[1], reply[2]} !== 32'h5)
      fail($sformatf("HOP 63 write forwarded as %h %h %h", reply[0], reply[1], reply[2]));
    ring_packet(header_of(1'b1, 0, ADDR_FREQ_GAIN) | HEADER_DONE, 32'h0000_0007, reply);
    if (reply[0] !== (header_of(1'b1, 0, ADDR_FREQ_GAIN) | HEADER_DONE) || {reply[1], reply[2]} !== 32'h7)
      fail($sformatf("answered write forwarded as %h %h %h", reply[0], reply[1], reply[2]));
    expect_register(ADDR_FREQ_GAIN, 32'h0000_000F, "packets for other nodes change nothing");
    $display("CHECK HOP forwarding and answered packets pass unchanged");

    // cut packets are dropped and the next packet is framed
    words = new[2];
    words[0] = header_of(1'b1, 0, ADDR_FREQ_GAIN);
    words[1] = 16'h0000;
    ring_send(words);
    ring_flush();
    words = new[1];
    words[0] = header_of(1'b1, 0, ADDR_PILOT_SEED);
    ring_send(words);
    ring_flush();
    expect_register(ADDR_FREQ_GAIN, 32'h0000_000F, "cut write of FREQ_GAIN");
    expect_register(ADDR_PILOT_SEED, 32'h7FFF_7FFF, "cut write of PILOT_SEED");
    $display("CHECK cut packets change nothing and the ring re-frames");

    // back-to-back packets
    words = new[9];
    words[0] = header_of(1'b0, 0, ADDR_ID);
    words[1] = 16'h0;
    words[2] = 16'h0;
    words[3] = header_of(1'b1, 0, ADDR_FREQ_GAIN);
    words[4] = 16'h0;
    words[5] = 16'h0002;
    words[6] = header_of(1'b0, 0, ADDR_FREQ_GAIN);
    words[7] = 16'h0;
    words[8] = 16'h0;
    ring_tx_sampled.delete();
    ring_send(words);
    ring_receive(9, reply);
    if ({reply[0], reply[1], reply[2]} !== {header_of(1'b0, 0, ADDR_ID) | HEADER_DONE, ID_VALUE}
        || {reply[3], reply[4], reply[5]} !== {header_of(1'b1, 0, ADDR_FREQ_GAIN) | HEADER_DONE, 32'h2}
        || {reply[6], reply[7], reply[8]} !== {header_of(1'b0, 0, ADDR_FREQ_GAIN) | HEADER_DONE, 32'h2})
      fail("three back-to-back packets were not answered in frame");
    $display("CHECK three packets back to back");

    // a fetch of source 3 returns zero and FETCH_ADDR keeps its source and address
    fetch(3, 8'hFF, 1'b0, word, request_cycle);
    if (word !== 64'h0) fail($sformatf("fetch of source 3 returned %h", word));
    expect_register(ADDR_FETCH_ADDR, 32'h0000_03FF, "FETCH_ADDR read back");

    // with the core clock held, READY stays 0 and a second FETCH_ADDR write is ignored
    @(negedge core_clk);
    core_hold = 1'b1;
    ring_write(ADDR_FETCH_ADDR, 32'h0000_0201);
    ring_read(ADDR_FETCH_STATUS, value);
    if (value !== 32'h0) fail($sformatf("FETCH_STATUS with a fetch pending read %h", value));
    ring_write(ADDR_FETCH_ADDR, 32'h0000_0000);
    expect_register(ADDR_FETCH_ADDR, 32'h0000_0201, "FETCH_ADDR write while READY is 0");
    core_hold = 1'b0;
    wait_ready(1'b0, ready);
    ring_read(ADDR_FETCH_DATA_HI, value);
    ring_read(ADDR_FETCH_DATA_LO, value);
    ring_write(ADDR_FETCH_ADDR, 32'h0000_0200);
    wait_ready(1'b0, ready);
    ring_read(ADDR_FETCH_DATA_HI, value);
    if (value[31:16] !== 16'h0) fail($sformatf("fitted count before traffic %h", value[31:16]));
    ring_read(ADDR_FETCH_DATA_LO, value);
    if (value !== 32'h0) fail($sformatf("counter word low half before traffic %h", value));
    $display("CHECK FETCH_ADDR ignored while READY is 0, idle counters zero");
  endtask

  // monitor fetch against the model, with a quiet core
  int collisions_same = 0;
  int collisions_new = 0;

  // the FETCH_ADDR write is started at the ring edge whose third successor, which
  // samples its last word, is the first at or after the aimed core cycle
  task automatic collide(input logic [255:0] action);
    int source;
    int address;
    int pilot;
    int aim;
    int request_cycle;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [63:0] old_word;
    logic [63:0] word;
    bit same;
    source = int'(action[174:168]);
    address = int'(action[167:160]);
    pilot = int'(action[215:184]);
    expected = action[127:64];
    mask = action[63:0];
    same = action[175];
    if (same) fetch(source, address, 1'b0, old_word, request_cycle);
    while (fb_latency < 0) @(posedge ring_clk);
    aim = pilot + fb_latency + $signed(action[159:128]);
    if (cycle > aim - 40) fail($sformatf("fetch aimed at cycle %0d could not start before cycle %0d", aim, cycle));
    forever begin
      @(posedge ring_clk);
      #0.9;
      if (real'(cycle) + 30.0 / (2.0 * core_half) >= real'(aim)) break;
    end
    fetch(source, address, 1'b0, word, request_cycle);
    if (same) begin
      collisions_same++;
      if ((word & mask) === (expected & mask)) collisions_new++;
      else if (word !== old_word)
        fail($sformatf("fetch of capture address %0d source %0d sampled at cycle %0d returned %h, neither old %h nor new %h",
                       address, source, request_cycle, word, old_word, expected));
      $display("CHECK fetch of capture address %0d source %0d, FETCH_ADDR sampled %0d cycles from its fb word: %s word",
               address, source, request_cycle - pilot - fb_latency,
               (word & mask) === (expected & mask) ? "new" : "old");
    end else begin
      if ((word & mask) !== (expected & mask))
        fail($sformatf("fetch of address %0d source %0d beside a capture, sampled at cycle %0d, expected %h got %h",
                       address, source, request_cycle, expected, word));
      $display("CHECK fetch of address %0d source %0d, FETCH_ADDR sampled %0d cycles from the fb word of the next capture",
               address, source, request_cycle - pilot - fb_latency);
    end
  endtask

  bit ring_done = 1'b0;
  int fetch_checks = 0;
  logic [63:0] last_fetched = '0;

  task automatic run_actions();
    logic [63:0] word;
    logic [63:0] expected;
    logic [63:0] mask;
    int request_cycle;
    int kind;
    int at;
    foreach (actions[k]) begin
      kind = int'(actions[k][183:176]);
      at = int'(actions[k][247:216]);
      while (cycle < at) @(posedge ring_clk);
      if (cycle > at + 150 && kind != ACT_COLLIDE)
        fail($sformatf("ring action %0d started at cycle %0d, late for cycle %0d", kind, cycle, at));
      expected = actions[k][127:64];
      mask = actions[k][63:0];
      case (kind)
        ACT_CONFIG: begin
          configure(expected, at + 380);
          $display("CHECK configuration seeds X %h Y %h gain %0d loaded at cycle %0d",
                   expected[14:0], expected[30:16], expected[35:32], at);
        end
        ACT_RELOAD: begin
          configure(expected, at + 1000);
          $display("CHECK configuration reloaded with unchanged values at cycle %0d", at);
        end
        ACT_CONFIG_LIVE: configure_live(expected, int'(actions[k][215:184]));
        ACT_REGISTERS: register_checks();
        ACT_READ_DEFAULTS: begin
          check_defaults("ring registers");
          $display("CHECK ring registers at their defaults at cycle %0d", cycle);
        end
        ACT_RING_RESET, ACT_RING_RESET_PACKET: begin
          int hold;
          real phase;
          hold = kind == ACT_RING_RESET_PACKET ? 3 : int'(actions[k][175:168]);
          phase = kind == ACT_RING_RESET_PACKET ? 6.1 : real'(int'(actions[k][167:160])) / 10.0;
          ring_reset_alone(hold, phase, kind == ACT_RING_RESET_PACKET);
          first_header_after_reset();
          if (kind == ACT_RING_RESET_PACKET) begin
            expect_register(ADDR_FREQ_GAIN, 32'd3, "write cut by the ring reset");
            ring_write(ADDR_FREQ_GAIN, 32'd11);
            expect_register(ADDR_FREQ_GAIN, 32'd11, "write after ring reset");
            ring_write(ADDR_PILOT_SEED, 32'h0123_4567);
            expect_register(ADDR_PILOT_SEED, 32'h0123_4567, "write after ring reset");
            $display("CHECK ring reset inside a packet at cycle %0d, first header at edge 5, then writes and reads",
                     at);
          end else begin
            $display("CHECK ring reset alone for %0d ring cycles at phase %0.1f ns at cycle %0d, first header at edge 5",
                     hold, phase, at);
          end
        end
        ACT_FETCH: begin
          fetch(int'(actions[k][175:168]), int'(actions[k][167:160]), 1'b0, word, request_cycle);
          fetch_checks++;
          last_fetched = word;
          if ((word & mask) !== (expected & mask))
            fail($sformatf("fetch of source %0d address %0d at cycle %0d expected %h got %h (mask %h)",
                           actions[k][175:168], actions[k][167:160], request_cycle, expected, word, mask));
        end
        ACT_FETCH_IN_RESET: begin
          logic [31:0] status;
          ring_read(ADDR_FETCH_STATUS, status);
          if (status !== 32'h3) fail($sformatf("FETCH_STATUS during core reset read %h", status));
          fetch(0, 5, 1'b1, word, request_cycle);
          if (word !== last_fetched)
            fail($sformatf("fetch during core reset changed the word from %h to %h", last_fetched, word));
          $display("CHECK fetch during core reset at cycle %0d answered at once with the held word", request_cycle);
        end
        ACT_RING_RESET_WRITE: begin
          bit late;
          string register_name;
          string verdict;
          late = actions[k][160];
          register_name = actions[k][168] ? "FETCH_ADDR" : "CONFIG_LOAD";
          verdict = late ? "dropped" : "taken";
          if (actions[k][168]) begin
            ring_reset_write(ADDR_FETCH_ADDR, {22'h0, 2'd2, 8'd1}, late);
          end else begin
            ring_write(ADDR_PILOT_SEED, {1'b0, expected[30:16], 1'b0, expected[14:0]});
            ring_write(ADDR_FREQ_GAIN, {28'h0, expected[35:32]});
            ring_reset_write(ADDR_CONFIG_LOAD, 32'h1, late);
          end
          check_defaults("after a write that met a ring reset");
          $display("CHECK %s write with its last word at ring edge %0d after ring_rst_n fell, at cycle %0d: %s",
                   register_name, late ? 2 : 1, at, verdict);
        end
        ACT_COLLIDE: collide(actions[k]);
        default: fail($sformatf("unknown action %0d", kind));
      endcase
    end
  endtask

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (12) @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    run_actions();
    ring_done = 1'b1;
  end

  // watchdog and end of run
  initial begin
    real limit;
    #1.0;
    limit = (real'(total_cycles) + 2000.0) * 2.0 * core_half + 20000.0;
    #(limit);
    fail($sformatf("watchdog at %0.0f ns: stream at cycle %0d, ring actions done %0b", limit, cycle, ring_done));
    report();
    $finish;
  end

  initial begin
    wait (stream_done && ring_done);
    report();
    $finish;
  end

  task automatic report();
    if (fb_seen != fb_expected.size())
      fail($sformatf("%0d fb words seen, %0d expected", fb_seen, fb_expected.size()));
    $display("CHECK %0d cycles of sym_out compared with the model, %0d valid beats, %0d of %0d accepted beats out",
             compared, valid_beats, valid_beats, accepted_beats);
    $display("CHECK %0d fb words in order, %0d monitor fetches compared, %0d ring resets, %0d ring words out",
             fb_seen, fetch_checks, ring_resets, ring_words_seen);
    $display("CHECK fb_data zero in %0d cycles with fb_valid low, nonzero in %0d", fb_idle_checked, fb_nonzero);
    if (collisions_same > 0)
      $display("CHECK %0d fetches at a capture address, %0d returned the new word", collisions_same, collisions_new);
    if (first_out_valid >= 0) begin
      $display("FIGURE latency_cycles %0d", first_out_valid - first_marker);
      if (first_out_valid - first_marker != LATENCY)
        fail($sformatf("latency %0d cycles, specified %0d", first_out_valid - first_marker, LATENCY));
    end
    if (test_name == "workload" && first_out_valid >= 0) begin
      int window;
      window = last_out_valid - first_out_valid + 1;
      if (valid_beats * 16 % window == 0)
        $display("FIGURE symbols_per_cycle %0d", valid_beats * 16 / window);
      else
        $display("FIGURE symbols_per_cycle %0.3f", real'(valid_beats * 16) / real'(window));
      $display("FIGURE load_start_ns %0.0f", first_out_ns);
      $display("FIGURE load_end_ns %0.0f", last_out_ns);
    end
    if (errors == 0 && accepted_beats != valid_beats)
      fail($sformatf("%0d valid output beats for %0d accepted beats", valid_beats, accepted_beats));
    if (errors != 0) begin
      $display("%0d mismatches in run %s", errors, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  endtask

endmodule
