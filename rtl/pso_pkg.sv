// Aomori-PSO shared parameters
package pso_pkg;

  // horizontal filter taps, 3 to 6
  localparam int H_TAPS = 6;

  // pixel and frame geometry
  localparam int PIX_W = 30;
  localparam int COLOUR_W = 10;
  localparam int WIDTH_W = 11;
  localparam int HEIGHT_W = 13;
  localparam int GUARD = 4;

  // coefficients and orbit
  localparam int COEF_W = 8;
  localparam int V_TAPS = 4;
  localparam int TAG_W = 8;

  // register ring
  localparam int FLIT_W = 50;
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;
  localparam logic [3:0] RING_WINDOW = 4'h4;

  // AXI4 master
  localparam int AXI_ADDR_W = 32;
  localparam int AXI_DATA_W = 128;
  localparam int AXI_ID_W = 4;

  // scan chains per partition
  localparam int SCAN_CHAINS = 4;

endpackage
