// Register addresses and header word of the register ring, as the Interface
// document gives them in "Register ring" and "Registers", for the testbenches
// that drive the ring.
package cpr_ring_map_pkg;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PILOT_SEED = 8'h01;
  localparam logic [7:0] ADDR_FREQ_GAIN = 8'h02;
  localparam logic [7:0] ADDR_CONFIG_LOAD = 8'h03;
  localparam logic [7:0] ADDR_FETCH_ADDR = 8'h04;
  localparam logic [7:0] ADDR_FETCH_STATUS = 8'h05;
  localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h06;
  localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h07;

  // DONE, set in the header by the node that answered
  localparam logic [15:0] HEADER_DONE = 16'h4000;

  function automatic logic [15:0] header_of(input bit write, input int hop, input logic [7:0] address);
    return {write, 1'b0, 6'(hop), address};
  endfunction

endpackage
