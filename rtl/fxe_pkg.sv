// Sizes and configuration fields shared by the units of the engine.
package fxe_pkg;

  // TILE
  localparam int TILE_PIXELS = 256;

  // CONFIGURATION SEGMENT
  localparam int CONFIG_BITS = 47;
  localparam int PHASE_LSB = 0;
  localparam int THRESHOLD_LSB = 8;
  localparam int WIDTH_LSB = 20;
  localparam int HEIGHT_LSB = 28;
  localparam int BASE_X_LSB = 36;
  localparam int BASE_Y_LSB = 42;

  localparam logic [7:0] PHASE_DEFAULT = 8'd128;
  localparam logic [11:0] THRESHOLD_DEFAULT = 12'd16;
  localparam logic [7:0] WIDTH_DEFAULT = 8'd134;
  localparam logic [7:0] HEIGHT_DEFAULT = 8'd134;
  localparam logic [5:0] BASE_X_DEFAULT = 6'b110010;   // -14 samples
  localparam logic [4:0] BASE_Y_DEFAULT = 5'b11010;    // -6 samples

  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = {
    BASE_Y_DEFAULT,
    BASE_X_DEFAULT,
    HEIGHT_DEFAULT,
    WIDTH_DEFAULT,
    THRESHOLD_DEFAULT,
    PHASE_DEFAULT
  };

  // WINDOW BASE LIMITS
  localparam int BASE_X_LIMIT = 27;
  localparam int BASE_Y_LIMIT = 11;

endpackage
