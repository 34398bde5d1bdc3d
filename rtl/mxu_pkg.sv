// Sizes shared by the top and the partition.
package mxu_pkg;

  // PARTITIONS
  localparam int PARTITIONS = 8;
  localparam int COLUMNS = 8;               // output columns per partition
  localparam int PART_CHAINS = 16;          // scan chains per partition

  // TOP SCAN
  localparam int TOP_CHAINS = 20;           // core-domain chains of the top
  localparam int SCAN_PORTS = PARTITIONS * PART_CHAINS + TOP_CHAINS + 1;

  // BUFFERS
  localparam int WEIGHT_ROWS = 256;
  localparam int SCALE_GROUPS = 32;
  localparam int TILE_WEIGHT_BEATS = 1024;
  localparam int TILE_BEATS = 1280;

  // ARITHMETIC
  localparam int ACT_BITS = 12;
  localparam int EXP_BITS = 8;
  localparam int GSUM_BITS = 19;
  localparam int PARTIAL_BITS = 24;

endpackage
