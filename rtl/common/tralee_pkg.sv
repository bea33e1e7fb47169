// ---------------------------------------------------------------------------
// tralee_pkg.sv : sizes and widths shared by every unit
// ---------------------------------------------------------------------------
package tralee_pkg;

  // slots and partitions
  localparam int PARTITIONS    = 4;
  localparam int SLOTS         = 16;
  localparam int R2_CHANNELS   = 10;
  localparam int N_CHANNELS    = 6;

  // samples
  localparam int SAMPLE_BITS   = 12;
  localparam int INDEX_BITS    = 16;
  localparam int SMP_SPACING   = 16;

  // correlator
  localparam int HYPOTHESES    = 96;

  // page pool
  localparam int SOFT_BITS     = 4;
  localparam int WORD_BITS     = 64;
  localparam int PAGE_WORDS    = 16;
  localparam int POOL_PAGES    = 96;
  localparam int PAGE_BITS     = 7;
  localparam int FRAME_WORDS   = 256;

  // hit record
  localparam int METRIC_BITS   = 16;
  localparam int OFFSET_BITS   = 8;
  localparam int RSSI_BITS     = 8;

  // scan chains
  localparam int DET_CHAINS    = 20;
  localparam int TOP_CHAINS    = 20;
  localparam int SCAN_CHAINS   = TOP_CHAINS + PARTITIONS * DET_CHAINS;

endpackage
