package dcn_pkg;

  // output channels per pass (3 or 4)
  localparam int OUT_CHANNELS = 4;

  // slice geometry
  localparam int SLICES = 4;
  localparam int SLICE_CHANNELS = 8;
  localparam int WINDOW_ROWS = 8;
  localparam int WINDOW_SLOTS = 128;
  localparam int CACHE_ENTRIES = 16;

  // number widths
  localparam int MAC_WIDTH = 19;
  localparam int SLICE_SUM_WIDTH = 21;
  localparam int TAP_SUM_WIDTH = 25;
  localparam int PSUM_WIDTH = 32;

  // fixed latency from descriptor acceptance to result
  localparam int RESULT_LATENCY = 36;

endpackage
