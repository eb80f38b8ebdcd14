package bhs_pkg;

  // lane count, set from the first synthesis
  localparam int LANES = 3;

  localparam int HEADER_SYMBOLS = 90;
  localparam int SOF_SYMBOLS = 26;
  localparam logic [25:0] SOF_PATTERN = 26'h18D2E82;

  // fixed delay from in_data to out_data, in core cycles
  localparam int STREAM_DELAY = 6;

  // datapath enable stays high this long after the last open cycle
  localparam int DRAIN_CYCLES = 8;

  localparam int MIN_DWELL_CYCLES = 96;

  // cycles from the core's reset request to its registers' reset
  localparam int CORE_RESET_ENTRY_DELAY = 10;

endpackage
