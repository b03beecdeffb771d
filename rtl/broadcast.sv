// Broadcast register stage, one set of item registers per slice
module broadcast
  import jpe_pkg::DESTS_PER_SLICE, jpe_pkg::SLICES, jpe_pkg::DEST_W, jpe_pkg::RANK_W, jpe_pkg::SLICE_W,
    jpe_pkg::LANE_COUNT_W, jpe_pkg::LINE_W;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // rotated line from the key reader
  input  logic                            line_valid,
  input  logic [1:0]                      line_kind,
  input  logic [DEST_W-1:0]               line_dest,
  input  logic [LANE_COUNT_W-1:0]         line_lanes,
  input  logic [LINE_W-1:0]               line_data,

  // broadcast items, slice s in field s
  output logic [SLICES-1:0]               bc_valid,
  output logic [SLICES-1:0][1:0]          bc_kind,
  output logic [SLICES-1:0][RANK_W-1:0]   bc_dest,
  output logic [SLICES-1:0][LANE_COUNT_W-1:0] bc_lanes,
  output logic [SLICES-1:0][LINE_W-1:0]   bc_data
);

  logic [SLICE_W-1:0] line_slice;
  logic [RANK_W-1:0]  line_rank;
  logic [SLICES-1:0]  select;

  // slice decode
  assign line_slice = SLICE_W'(line_dest / DEST_W'(DESTS_PER_SLICE));
  assign line_rank = RANK_W'(line_dest - DEST_W'(32'(line_slice) * DESTS_PER_SLICE));

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      select[s] = line_valid && line_slice == SLICE_W'(s);
    end
  end

  // slice registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= select;
    end
  end

  // One clock gate per slice register group, so the fields load without a hold mux and
  // the decoded select drives four gate enables instead of a thousand mux selects.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic slice_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select[s]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    // fields are qualified by bc_valid and hold while another slice is addressed
    always_ff @(posedge slice_clk) begin
      bc_kind[s] <= line_kind;
      bc_dest[s] <= line_rank;
      bc_lanes[s] <= line_lanes;
      bc_data[s] <= line_data;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) (bc_valid & (bc_valid - 1'b1)) == '0)
    else $error("broadcast to more than one slice");

  assert property (@(posedge clk) disable iff (rst) (bc_valid != '0) == $past(line_valid))
    else $error("broadcast item not one cycle after its rotated line");

endmodule
