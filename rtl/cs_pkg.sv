// Shared sizes of the cell searcher
package cs_pkg;

  // Correlator lanes, set from the first synthesis (14 to 20)
  localparam int LANES = 14;

  localparam int ANT = 4;
  localparam int HYPS = 5;
  localparam int SEQS = 3;

  // Sample and count widths
  localparam int SAMPLE_W = 28;
  localparam int IQ_W = 14;
  localparam int SCOUNT_W = 24;

  // Correlator number formats
  localparam int QUANT_W = 4;
  localparam int SEG_W = 10;
  localparam int ACC_W = 13;
  localparam int METRIC_W = 16;
  localparam int CMETRIC_W = 18;

  // Scan chains: six in each partition, eight of the top's own
  localparam int PART_SCAN = 6;
  localparam int TOP_OWN_SCAN = 8;
  localparam int SCAN_W = TOP_OWN_SCAN + ANT * PART_SCAN;

endpackage
