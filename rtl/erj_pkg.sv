package erj_pkg;

  // lane sizing
  localparam int WINDOW_DEPTH = 64;

  // offsets from here up are behind the head; a live header can reach 2 * WINDOW_DEPTH + 20 under the sender rule
  localparam int BEHIND_OFFSET = 192;

  // longest time from a fetch request to its cell, in cycles
  localparam int RETURN_LATENCY = 32;

  // scan chains per level
  localparam int LANE_SCAN_CHAINS = 12;
  localparam int INTAKE_SCAN_CHAINS = 20;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_FABRIC_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = 4 * LANE_SCAN_CHAINS + INTAKE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;

endpackage
