// Shared sizes and formats of the time-of-arrival combiner.
package toa_pkg;

  // INTERPOLATOR
  localparam int INTERP_TAPS = 5;                    // N, 2 to 5
  localparam int INTERP_CENTER = (INTERP_TAPS - 1) / 2;  // K0

  // BUFFERS
  localparam int TAPS = 1024;                        // taps per segment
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

  // CALIBRATION
  localparam int COEFFICIENT_BITS = 16;                       // signed Q2.14
  localparam int SCALE_BITS = 16;                             // unsigned Q8.8
  localparam logic [COEFFICIENT_BITS-1:0] COEFFICIENT_UNITY = 16'h4000;
  localparam logic [SCALE_BITS-1:0] SCALE_RESET = 16'h0400;

  // REGISTER MAP
  // Word addresses, ahb_haddr[11:2].
  localparam int REGISTER_BITS = 10;
  localparam logic [REGISTER_BITS-1:0] REGISTER_CONTROL = 10'h000;
  localparam logic [REGISTER_BITS-1:0] REGISTER_STATUS = 10'h001;
  localparam logic [REGISTER_BITS-1:0] REGISTER_CONFIG = 10'h002;
  localparam logic [REGISTER_BITS-1:0] REGISTER_SCALE = 10'h003;
  localparam logic [REGISTER_BITS-1:0] REGISTER_CALIBRATION = 10'h040;   // chain k at + 8k

  // SEQUENCE
  localparam int SEQUENCE_BITS = 16;
  localparam int NOISE_FIRST = 768;                           // first tap of the noise sum
  localparam int NOISE_TAPS = 256;
  localparam int CHAIN_LATENCY = 12;                          // read command to pwr_data
  localparam int TOP_LATENCY = 5;                             // pwr_data to the detection step
  localparam int FIT_LATENCY = 12;                            // last step to the result record

  // DETECTION
  localparam int HISTORY = 48;                                // flags; powers hold one more
  localparam int AGE_BITS = 6;
  localparam int OFFSET_BITS = 9;                             // fit offset, signed, 1/256 tap
  localparam int ARRIVAL_BITS = 18;
  localparam int RESULT_BITS = 48;

endpackage
