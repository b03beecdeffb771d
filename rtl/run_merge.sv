// Per-destination merge of run lines into full send lines
//
// Each local destination keeps a partial line of up to seven lanes and its fill count.
// An incoming run line is rotated up by the fill and placed behind the held lanes, and
// once eight lanes are complete they leave as a full line while the rest stays held. A
// tail sends the partial line with its lane count and empties it, and a batch-end marker
// passes straight through.
module run_merge
  import jpe_pkg::DESTS_PER_SLICE, jpe_pkg::RANK_W, jpe_pkg::LANES, jpe_pkg::LANE_W,
         jpe_pkg::LINE_W, jpe_pkg::LANE_COUNT_W, jpe_pkg::KIND_RUN, jpe_pkg::KIND_TAIL,
         jpe_pkg::KIND_MARKER;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // captured item
  input  logic                    item_valid,
  input  logic [1:0]              item_kind,
  input  logic [RANK_W-1:0]       item_dest,
  input  logic [LANE_COUNT_W-1:0] item_lanes,
  input  logic [LINE_W-1:0]       item_data,

  // merged line, one line to write or one marker per cycle
  output logic                    line_valid,
  output logic                    line_marker,
  output logic [RANK_W-1:0]       line_dest,
  output logic [LANE_COUNT_W-1:0] line_lanes,
  output logic [LINE_W-1:0]       line_data
);

  localparam int FILL_W = $clog2(LANES);
  localparam int HELD = LANES - 1;

  logic                           is_run;
  logic                           is_tail;
  logic                           is_marker;
  logic [FILL_W-1:0]              fill [DESTS_PER_SLICE];
  logic [HELD-1:0][LANE_W-1:0]    partial [DESTS_PER_SLICE];
  logic [FILL_W-1:0]              dest_fill;
  logic [HELD-1:0][LANE_W-1:0]    dest_partial;
  logic [LINE_W-1:0]              rotated;
  logic [LANES-1:0][LANE_W-1:0]   rotated_lanes;
  logic [LANES-1:0][LANE_W-1:0]   merged;
  logic [LANE_COUNT_W:0]          total;
  logic                           overflow;
  logic [HELD-1:0][LANE_W-1:0]    partial_next;
  logic [DESTS_PER_SLICE-1:0]     partial_enable;
  logic [DESTS_PER_SLICE-1:0]     gated_clk;

  // item decode
  assign is_run = item_valid && item_kind == KIND_RUN;
  assign is_tail = item_valid && item_kind == KIND_TAIL;
  assign is_marker = item_valid && item_kind == KIND_MARKER;

  assign dest_fill = fill[item_dest];
  assign dest_partial = partial[item_dest];

  // rotate the run line up by the fill
  always_comb begin
    rotated = item_data;
    for (int s = 0; s < FILL_W; s++) begin
      if (dest_fill[s]) begin
        rotated = (rotated << (LANE_W << s)) | (rotated >> (LINE_W - (LANE_W << s)));
      end
    end
  end

  assign rotated_lanes = rotated;

  // held lanes first, then the new lanes
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (k < HELD && FILL_W'(k) < dest_fill) begin
        merged[k] = dest_partial[k];
      end else begin
        merged[k] = rotated_lanes[k];
      end
    end
  end

  assign total = (LANE_COUNT_W + 1)'(dest_fill) + (LANE_COUNT_W + 1)'(item_lanes);
  assign overflow = total >= (LANE_COUNT_W + 1)'(LANES);

  // After a full line the lanes beyond it sit at the bottom of the rotated line.
  always_comb begin
    for (int k = 0; k < HELD; k++) begin
      if (overflow) begin
        partial_next[k] = rotated_lanes[k];
      end else begin
        partial_next[k] = merged[k];
      end
    end
  end

  // fill counts, the low bits of the total are the new fill with or without a full line
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < DESTS_PER_SLICE; d++) begin
        fill[d] <= '0;
      end
    end else if (is_run) begin
      fill[item_dest] <= FILL_W'(total);
    end else if (is_tail) begin
      fill[item_dest] <= '0;
    end
  end

  // gated partial lines
  for (genvar d = 0; d < DESTS_PER_SLICE; d++) begin : g_dest
    logic [HELD-1:0][LANE_W-1:0] held_lanes;

    assign partial_enable[d] = is_run && item_dest == RANK_W'(d);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (partial_enable[d]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[d])
    );

    // lanes at or above the fill are don't-care, so no reset is needed
    always_ff @(posedge gated_clk[d]) begin
      held_lanes <= partial_next;
    end

    assign partial[d] = held_lanes;
  end

  // merged line register
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      line_marker <= 1'b0;
    end else begin
      line_valid <= (is_run && overflow) || is_tail;
      line_marker <= is_marker;
    end
  end

  always_ff @(posedge clk) begin
    line_dest <= item_dest;
    line_data <= merged;
    if (is_tail) begin
      line_lanes <= LANE_COUNT_W'(dest_fill);
    end else begin
      line_lanes <= LANE_COUNT_W'(LANES);
    end
  end

  // item checks
  always_ff @(posedge clk) begin
    if (!rst && is_run) begin
      assert (item_lanes != '0 && item_lanes <= LANE_COUNT_W'(LANES))
        else $error("run line with %0d lanes", item_lanes);
    end
    if (!rst && is_tail) begin
      assert (dest_fill != '0)
        else $error("tail for destination %0d with an empty partial line", item_dest);
    end
  end

endmodule
