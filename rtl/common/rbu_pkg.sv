// Sizing constants shared by the partition and the top.
package rbu_pkg;

  // DATAPATH SIZING
  localparam int LANES = 3;                                   // FP32 multipliers and adders per partition
  localparam int TEST_CYCLES = (31 + LANES - 1) / LANES;      // cycles per ray-triangle test
  localparam int FLUSH_IDLE_RESET = 2 * 16 * 25 * TEST_CYCLES;
  localparam int ISECT_LATENCY = (LANES == 3) ? 56 : (LANES == 4) ? 49 : (LANES == 5) ? 51 : 48;  // start to result of rbu_isect

  // PARTITIONS AND FLOW CONTROL
  localparam int PARTITIONS = 8;
  localparam int CMD_CREDITS = 8;
  localparam int HIT_CREDITS = 4;

  // SCAN
  localparam int PART_CHAINS = 40;                            // chains of one partition
  localparam int TOP_CHAINS = 36;                             // chains of the top's own flops
  localparam int SCAN_CHAINS = PARTITIONS * PART_CHAINS + TOP_CHAINS;

endpackage
