module cpr_ring_node
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic [14:0] seed_x,
  output logic [14:0] seed_y,
  output logic [3:0]  freq_gain,
  output logic        config_toggle,
  output logic        ring_reset_flag,
  output logic [9:0]  fetch_addr,
  output logic        fetch_request,
  input  logic        fetch_acknowledge,
  input  logic [63:0] fetch_word,
  input  logic        core_reset
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PILOT_SEED = 8'h01;
  localparam logic [7:0] ADDR_FREQ_GAIN = 8'h02;
  localparam logic [7:0] ADDR_CONFIG_LOAD = 8'h03;
  localparam logic [7:0] ADDR_FETCH_ADDR = 8'h04;
  localparam logic [7:0] ADDR_FETCH_STATUS = 8'h05;
  localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h06;
  localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h07;

  logic        armed;
  logic [1:0]  word_index;
  logic        accepted;
  logic        header;
  logic        high_word;
  logic        low_word;
  logic        addressed;
  logic        answer;
  logic        write;
  logic [7:0]  address;
  logic [15:0] half;
  logic [31:0] read_value;
  logic [15:0] next_word;
  logic        register_write;
  logic        fetch_start;
  logic        pending;
  logic        acknowledge_event;
  logic        core_reset_seen;
  logic [63:0] fetch_data;

  // framing
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!ring_in_valid) begin
      armed <= 1'b1;
    end
  end

  // no word is taken while the registered reset is active, so that a write
  // whose last word meets the second ring edge after the reset falls moves
  // no register, and the toggles change only from a write outside the reset
  // or from the flag.
  assign accepted = armed & ring_in_valid & !rst;

  always_ff @(posedge clk) begin
    if (rst || !accepted || word_index == 2'd2) begin
      word_index <= 2'd0;
    end else begin
      word_index <= word_index + 2'd1;
    end
  end

  assign header = accepted & (word_index == 2'd0);
  assign high_word = accepted & (word_index == 2'd1);
  assign low_word = accepted & (word_index == 2'd2);
  assign addressed = header & !ring_in_data[14] & (ring_in_data[13:8] == 6'd0);

  // packet held from its header
  always_ff @(posedge clk) begin
    if (rst) begin
      answer <= 1'b0;
    end else if (header) begin
      answer <= addressed;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      write <= ring_in_data[15];
      address <= ring_in_data[7:0];
    end
  end

  // register read
  always_comb begin
    case (address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_PILOT_SEED: read_value = {1'b0, seed_y, 1'b0, seed_x};
      ADDR_FREQ_GAIN: read_value = {28'd0, freq_gain};
      ADDR_CONFIG_LOAD: read_value = {31'd0, config_toggle};
      ADDR_FETCH_ADDR: read_value = {22'd0, fetch_addr};
      ADDR_FETCH_STATUS: read_value = {30'd0, core_reset_seen, !pending};
      ADDR_FETCH_DATA_HI: read_value = fetch_data[63:32];
      ADDR_FETCH_DATA_LO: read_value = fetch_data[31:0];
      default: read_value = 32'd0;
    endcase
  end

  // a read keeps its low half from the same cycle as its high half, so a
  // fetch that completes between the two data words can't tear the value.
  // a write keeps its high half here until the low half arrives.
  always_ff @(posedge clk) begin
    if (high_word) begin
      half <= write ? ring_in_data : read_value[15:0];
    end
  end

  // forwarding
  always_comb begin
    next_word = ring_in_data;
    if (header && !ring_in_data[14]) begin
      if (addressed) begin
        next_word[14] = 1'b1;
      end else begin
        next_word[13:8] = ring_in_data[13:8] - 6'd1;
      end
    end
    if (high_word && answer && !write) begin
      next_word = read_value[31:16];
    end
    if (low_word && answer && !write) begin
      next_word = half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= next_word;
  end

  // register write
  assign register_write = low_word & answer & write;
  assign fetch_start = register_write & (address == ADDR_FETCH_ADDR) & !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_x <= SEED_X_DEFAULT;
      seed_y <= SEED_Y_DEFAULT;
    end else if (register_write && address == ADDR_PILOT_SEED) begin
      seed_x <= ring_in_data[14:0];
      seed_y <= half[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freq_gain <= FREQ_GAIN_DEFAULT;
    end else if (register_write && address == ADDR_FREQ_GAIN) begin
      freq_gain <= ring_in_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_addr <= 10'd0;
    end else if (fetch_start) begin
      fetch_addr <= ring_in_data[9:0];
    end
  end

  // reset flag
  always_ff @(posedge clk) begin
    ring_reset_flag <= rst;
  end

  // the two toggles clear on the flag, one cycle after the other registers,
  // so the core has seen the flag well before it sees either toggle move.
  always_ff @(posedge clk) begin
    if (ring_reset_flag) begin
      config_toggle <= 1'b0;
    end else if (register_write && address == ADDR_CONFIG_LOAD) begin
      config_toggle <= !config_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_reset_flag) begin
      fetch_request <= 1'b0;
    end else if (fetch_start) begin
      fetch_request <= !fetch_request;
    end
  end

  // neither toggle changes on the edge where the flag rises
  assert property (@(posedge clk)
                   !$past(rst && !ring_reset_flag) || $stable({config_toggle, fetch_request}))
    else $error("ring node: a toggle changed on the edge where the ring reset flag rose");

  // fetch completion
  cpr_handshake u_acknowledge (
    .clk     (clk),
    .toggle  (fetch_acknowledge),
    .take    (1'b1),
    .pending (acknowledge_event),
    .taken   ()
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (fetch_start) begin
      pending <= 1'b1;
    end else if (acknowledge_event) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_data <= 64'd0;
    end else if (acknowledge_event && pending) begin
      fetch_data <= fetch_word;
    end
  end

  cpr_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

endmodule
