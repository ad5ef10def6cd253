module cpr_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        cap_valid,
  input  logic [63:0] cap_word_a,
  input  logic [63:0] cap_word_b,
  input  logic [15:0] fitted_blocks,
  input  logic [15:0] marker_errors,
  input  logic [15:0] assignments,
  input  logic        active,
  input  logic        assigned,
  input  logic [63:0] last_fit,
  input  logic        fetch_request,
  input  logic [9:0]  fetch_addr,
  input  logic        ring_reset_flag,
  output logic        fetch_acknowledge,
  output logic [63:0] fetch_word
);

  logic        ring_reset_seen;
  logic        request_pending;
  logic        follow;
  logic        start;
  logic        read_due;
  logic        read_blocked;
  logic        read_now;
  logic        word_due;
  logic        monitor_enable;
  logic        monitor_clk;
  logic [9:0]  fetch_index;
  logic [7:0]  sram_address;
  logic        enable_a;
  logic        enable_b;
  logic [63:0] read_a;
  logic [63:0] read_b;
  logic [63:0] status_word;
  logic [63:0] fetched;

  // crossings from the ring, on the ungated clock
  cpr_sync u_ring_reset_sync (
    .clk      (clk),
    .data_in  (ring_reset_flag),
    .data_out (ring_reset_seen)
  );

  // while the core is in reset or the ring flag is seen, the acknowledge
  // follows the request at once and nothing is read.
  assign follow = rst | ring_reset_seen;

  cpr_handshake u_request (
    .clk     (clk),
    .toggle  (fetch_request),
    .take    (follow | word_due),
    .pending (request_pending),
    .taken   (fetch_acknowledge)
  );

  // fetch sequence
  assign start = request_pending & !read_due & !word_due & !follow;
  assign read_blocked = cap_valid & !fetch_index[9];
  assign read_now = read_due & !read_blocked;

  always_ff @(posedge clk) begin
    if (follow) begin
      read_due <= 1'b0;
    end else if (start) begin
      read_due <= 1'b1;
    end else if (read_now) begin
      read_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (follow) begin
      word_due <= 1'b0;
    end else begin
      word_due <= read_now;
    end
  end

  // monitor clock gate
  assign monitor_enable = cap_valid | start | read_due | word_due | rst;

  cpr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (monitor_enable),
    .test_mode (test_mode),
    .gated_clk (monitor_clk)
  );

  always_ff @(posedge monitor_clk) begin
    if (start) begin
      fetch_index <= fetch_addr;
    end
  end

  // capture writes go first, so a read of the same cycle waits one cycle
  assign sram_address = cap_valid ? fitted_blocks[7:0] : fetch_index[7:0];
  assign enable_a = cap_valid | (read_now & (fetch_index[9:8] == 2'd0));
  assign enable_b = cap_valid | (read_now & (fetch_index[9:8] == 2'd1));

  cpr_sram_256x64 u_sram_a (
    .clk          (monitor_clk),
    .enable       (enable_a),
    .write_enable (cap_valid),
    .address      (sram_address),
    .write_data   (cap_word_a),
    .read_data    (read_a)
  );

  cpr_sram_256x64 u_sram_b (
    .clk          (monitor_clk),
    .enable       (enable_b),
    .write_enable (cap_valid),
    .address      (sram_address),
    .write_data   (cap_word_b),
    .read_data    (read_b)
  );

  // fetch sources
  always_comb begin
    case (fetch_index[7:0])
      8'd0: status_word = {fitted_blocks, marker_errors, assignments, 14'd0, active, assigned};
      8'd1: status_word = {last_fit[63:8], 8'd0};
      default: status_word = 64'd0;
    endcase
  end

  always_comb begin
    case (fetch_index[9:8])
      2'd0: fetched = read_a;
      2'd1: fetched = read_b;
      2'd2: fetched = status_word;
      default: fetched = 64'd0;
    endcase
  end

  // the macro output is good only in the cycle after the read, so the word
  // is held here and the acknowledge moves on the same edge. both resets
  // together clear it, so a fetch in core reset after power-up returns zero.
  always_ff @(posedge monitor_clk) begin
    if (rst && ring_reset_seen) begin
      fetch_word <= 64'd0;
    end else if (word_due && !follow) begin
      fetch_word <= fetched;
    end
  end

endmodule
