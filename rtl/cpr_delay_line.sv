module cpr_delay_line (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_block,
  output logic [127:0] out_data,
  output logic         lead_valid,
  output logic         lead_block
);

  // a beat is written in the cycle it arrives and read back READ_DISTANCE
  // cycles later, then passes the macro's read register and the output
  // register (DELAY_CYCLES = READ_DISTANCE + 2). Banks follow the cycle
  // parity, so the read distance must be odd for a read never to meet the
  // write on one bank. This is why the output register is there.
  localparam int READ_DISTANCE = cpr_pkg::DELAY_CYCLES - 2;
  localparam int LEAD_DISTANCE = cpr_pkg::DELAY_CYCLES - 3;

  logic [8:0]               cycle;
  logic [8:0]               read_cycle;
  logic [READ_DISTANCE-1:0] valid_line;
  logic [LEAD_DISTANCE-1:0] block_line;
  logic                     read_valid;
  logic                     write_bank;
  logic                     read_bank;
  logic                     bank0_write;
  logic                     bank1_write;
  logic                     bank0_read;
  logic                     bank1_read;
  logic [7:0]               bank0_address;
  logic [7:0]               bank1_address;
  logic [127:0]             bank0_data;
  logic [127:0]             bank1_data;

  // sideband
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_line <= '0;
      block_line <= '0;
    end else begin
      valid_line <= {valid_line[READ_DISTANCE-2:0], in_valid};
      block_line <= {block_line[LEAD_DISTANCE-2:0], in_block};
    end
  end

  assign lead_valid = valid_line[LEAD_DISTANCE-1];
  assign lead_block = block_line[LEAD_DISTANCE-1];
  assign read_valid = valid_line[READ_DISTANCE-1];

  // bank and address
  always_ff @(posedge clk) begin
    if (rst)
      cycle <= '0;
    else
      cycle <= cycle + 9'd1;
  end

  assign read_cycle = cycle - 9'(READ_DISTANCE);
  assign write_bank = cycle[0];
  assign read_bank = read_cycle[0];

  assign bank0_write = in_valid && !write_bank;
  assign bank1_write = in_valid && write_bank;
  assign bank0_read = read_valid && !read_bank;
  assign bank1_read = read_valid && read_bank;
  assign bank0_address = write_bank ? read_cycle[8:1] : cycle[8:1];
  assign bank1_address = write_bank ? cycle[8:1] : read_cycle[8:1];

  // memories
  cpr_sram_256x128 u_bank0 (
    .clk          (clk),
    .enable       (bank0_write || bank0_read),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (in_data),
    .read_data    (bank0_data)
  );

  cpr_sram_256x128 u_bank1 (
    .clk          (clk),
    .enable       (bank1_write || bank1_read),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (in_data),
    .read_data    (bank1_data)
  );

  // the bank read in the previous cycle is the one that writes now. Data from
  // a cycle without a read is unknown and is dropped by valid downstream.
  always_ff @(posedge clk) begin
    out_data <= write_bank ? bank1_data : bank0_data;
  end

endmodule
