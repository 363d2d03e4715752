// Sizes and field positions of the pool's top
package prs_pkg;

  // Partitions and columns
  parameter int NUM_ENG = 8;
  parameter int NUM_COL = 4;
  parameter int PARTITION_W = 3;

  // Tags and ports
  parameter int TAGS = 64;
  parameter int TAG_W = 6;
  parameter int PORTS = 16;
  parameter int PORT_W = 4;

  // Header and vector links
  parameter int BEATS = 4;
  parameter int BEAT_W = 256;
  parameter int HDR_W = BEATS * BEAT_W;
  parameter int META_W = 64;
  parameter int VEC_W = 384;
  parameter int KIND_W = 2;
  parameter int CFG_W = 128;

  // Metadata fields
  parameter int META_PORT_LSB = 0;
  parameter int META_CFG_BIT = 10;

  // Configuration packet fields
  parameter int CFG_OPERATION_LSB = 0;
  parameter int CFG_BANK_LSB = 2;
  parameter int CFG_ROW_LSB = 8;
  parameter int CFG_PARTITION_LSB = 16;
  parameter int CFG_DATA_LSB = 64;
  parameter int ENTRY_W = 64;
  parameter int ROW_W = 8;
  parameter logic [1:0] OPERATION_WRITE = 2'd1;
  parameter logic [1:0] OPERATION_READ = 2'd2;

  // Credits of one partition after reset
  parameter int THREADS = 4;
  parameter int LANDING = 2;
  parameter int CFG_QUEUE = 4;

  // Egress FIFO entries, head register included
  parameter int EGRESS_DEPTH = 10;

  // Free tags held by prs_dispatch: one per cycle of the refill loop, a power of two
  parameter int TAG_QUEUE = 4;

endpackage
