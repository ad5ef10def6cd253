package cpr_pkg;

  // derotator coefficient width, 8 to 12, set from the first synthesis
  localparam int COEF_WIDTH = 8;

  // symbol formats
  localparam int SYMBOL_BITS = 16;
  localparam int LANES = 4;
  localparam int POLARIZATIONS = 2;
  localparam int SUBCARRIERS = 4;
  localparam int SUBCARRIER_BITS = SYMBOL_BITS * LANES * POLARIZATIONS;
  localparam int GROUP_BITS = SUBCARRIER_BITS * SUBCARRIERS;

  // block structure
  localparam int BLOCK_CYCLES = 128;
  localparam int PILOT_SPACING = 8;
  localparam int CENTROID_POS = 60;

  // latency count
  localparam int LATENCY = 240;
  localparam int DELAY_CYCLES = LATENCY - 7;

  // ring register defaults
  localparam logic [31:0] BLOCK_ID = 32'h4350_5231;
  localparam logic [14:0] SEED_X_DEFAULT = 15'h1ACE;
  localparam logic [14:0] SEED_Y_DEFAULT = 15'h6B35;
  localparam logic [3:0] FREQ_GAIN_DEFAULT = 4'd3;

endpackage
