// Barasat-JPE sizes and common encodings
package jpe_pkg;

  // pod and slice
  localparam int DESTS_PER_SLICE = 8;
  localparam int SLICES = 4;
  localparam int POD_SIZE = SLICES * DESTS_PER_SLICE;
  localparam int DEST_W = $clog2(POD_SIZE);
  localparam int RANK_W = $clog2(DESTS_PER_SLICE);
  localparam int SLICE_W = $clog2(SLICES);

  // line format
  localparam int LANES = 8;
  localparam int LANE_W = 32;
  localparam int LINE_W = LANES * LANE_W;
  localparam int LANE_COUNT_W = $clog2(LANES + 1);

  // batch buffers
  localparam int FEATURES = 2048;
  localparam int FEATURE_W = $clog2(FEATURES);
  localparam int MAX_INDICES = 2048;
  localparam int INDEX_LINES = MAX_INDICES / LANES;
  localparam int INDEX_ADDR_W = $clog2(INDEX_LINES);

  // return path
  localparam int REGION_BEATS = 256 / DESTS_PER_SLICE;
  localparam int VEC_BEATS = 8;
  localparam int RET_VECTORS_W = 12;

  // feature-table word {dest, next, offset, count_m1}
  localparam int MAP_DEST_W = 6;
  localparam int TABLE_W = MAP_DEST_W + 3 * FEATURE_W;

  // broadcast and descriptor kinds
  localparam logic [1:0] KIND_RUN = 2'd0;
  localparam logic [1:0] KIND_TAIL = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

endpackage
