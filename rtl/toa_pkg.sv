// Shared sizes and formats of the time-of-arrival combiner.
package toa_pkg;

  // INTERPOLATOR
  localparam int INTERP_TAPS = 4;                    // N, 2 to 5
  localparam int INTERP_CENTER = (INTERP_TAPS - 1) / 2;  // K0

  // BUFFERS
  localparam int TAPS = 1024;                        // taps per segment
  localparam int BEATS = 1024;                       // beats per measurement
  localparam int TAP_BITS = 10;

  // SCAN
  localparam int CHAIN_SCAN_CHAINS = 4;
  localparam int CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 3;
  localparam int TOP_FABRIC_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = CHAINS * CHAIN_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;

  // WIDTHS
  localparam int CHAIN_POWER_BITS = 33;
  localparam int COMBINED_POWER_BITS = 36;
  localparam int NOISE_SUM_BITS = 44;
  localparam int THRESHOLD_BITS = 44;

endpackage
