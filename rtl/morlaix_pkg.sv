package morlaix_pkg;

  // sizing
  localparam int GAIN_BITS = 14;
  localparam int SCAN_CHAINS = 16;

  // widths
  localparam int CODE_BITS = 10;
  localparam int CURRENT_BITS = 16;
  localparam int PIXEL_LOAD_BITS = 18;
  localparam int PAIR_LOAD_BITS = 19;
  localparam int RUNNING_LOAD_BITS = PAIR_LOAD_BITS + GAIN_BITS + 21;
  localparam int SUM_BITS = 32;
  localparam int ROW_BITS = 11;
  localparam int PAIR_BITS = 10;
  localparam int BAND_BITS = 8;
  localparam int PITCH_BITS = 8;

  // raster bounds
  localparam int MAX_PAIRS = 960;
  localparam int MAX_ROWS = 1080;
  localparam int BANDS = 135;
  localparam int ZONE_COLUMNS = 16;
  localparam int ZONE_ROWS = 9;
  localparam int ZONES = 144;
  localparam int MAX_ZONE_PAIRS = 8192;

  // ring status codes
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_RETRY = 8'h02;
  localparam logic [7:0] STATUS_NOT_READY = 8'h03;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_REFUSED = 8'h05;

endpackage
