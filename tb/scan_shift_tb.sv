module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef GROUP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 256;
  localparam int SLACK = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef GROUP
  cpr_group dut (
    .core_clk     (clk),
    .ring_clk     (clk),
    .core_rst_n   (1'b1),
    .ring_rst_n   (1'b1),
    .sym_in_data  ('0),
    .sym_in_valid (1'b0),
    .sym_in_block (1'b0),
    .sym_out_data (),
    .sym_out_valid(),
    .sym_out_pilot(),
    .fb_data      (),
    .fb_valid     (),
    .ring_in_data ('0),
    .ring_in_valid(1'b0),
    .ring_out_data(),
    .ring_out_valid(),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  cpr_subcarrier dut (
    .core_clk     (clk),
    .rst_n        (1'b1),
    .active       (1'b0),
    .sc_index     ('0),
    .pilot_seed_x ('0),
    .pilot_seed_y ('0),
    .sym_in_data  ('0),
    .sym_in_valid (1'b0),
    .sym_in_block (1'b0),
    .sym_out_data (),
    .sym_out_valid(),
    .sym_out_pilot(),
    .blk_valid    (),
    .blk_first    (),
    .blk_phase    (),
    .blk_power    (),
    .est_valid    (1'b0),
    .est_first    (1'b0),
    .est_theta    ('0),
    .est_tau      ('0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // chain lengths and inversions traced from the database
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string table_name;
    int file;
    int chain;
    int flops;
    int inversions;
    if (!$value$plusargs("chains=%s", table_name)) $fatal(1, "no +chains= table");
    file = $fopen(table_name, "r");
    if (file == 0) $fatal(1, "cannot read %s", table_name);
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, inversions) != 3 || chain != k)
        $fatal(1, "%s has no line for chain %0d", table_name, k);
      length[k] = flops;
      inverted[k] = inversions[0];
      if (flops > longest) longest = flops;
    end
    $fclose(file);
  end

  always #(HALF_PERIOD) clk = ~clk;

  // A new bit enters each chain at every falling edge, and scan_out is read
  // at the same falling edge, half a period after the last flop was loaded.
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles;

  initial begin
    #1;
    cycles = longest + SLACK + PATTERN;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops are longer than the bench holds", longest);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        sent[k][t] = 1'($urandom);
        scan_in[k] = sent[k][t];
      end
    end
    report();
    $finish;
  end

  function automatic string polarity_name(input bit inverting);
    return inverting ? "inverting" : "not inverting";
  endfunction

  // the delay and polarity at which a chain's output follows its input best
  task automatic measure(input int k, output int delay, output bit polarity, output int errors);
    errors = PATTERN + 1;
    delay = -1;
    polarity = 1'b0;
    for (int d = 1; d <= longest + SLACK; d++) begin
      for (int p = 0; p < 2; p++) begin
        int misses;
        misses = 0;
        for (int t = cycles - PATTERN; t < cycles; t++)
          if (seen[k][t] != (sent[k][t - d] ^ 1'(p))) misses++;
        if (misses < errors) begin
          errors = misses;
          delay = d;
          polarity = 1'(p);
        end
      end
    end
  endtask

  // the bit driven at falling edge t reaches the last flop at rising edge
  // t + length - 1 and is read at falling edge t + length
  task automatic report();
    int failed;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int misses;
      int delay;
      bit polarity;
      int best_misses;
      misses = 0;
      for (int t = length[k]; t < cycles; t++)
        if (seen[k][t] != (sent[k][t - length[k]] ^ inverted[k])) misses++;
      if (misses == 0) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits compared", k, length[k],
                 polarity_name(inverted[k]), cycles - length[k]);
      end else begin
        failed++;
        measure(k, delay, polarity, best_misses);
        $display("FAIL chain %0d: %0d of %0d bits differ from %0d flops %s; best fit %0d cycles %s with %0d of %0d differing",
                 k, misses, cycles - length[k], length[k], polarity_name(inverted[k]),
                 delay, polarity_name(polarity), best_misses, PATTERN);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
  endtask

endmodule
