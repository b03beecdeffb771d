// Slice capture register for the broadcast items
module bc_capture
  import jpe_pkg::RANK_W, jpe_pkg::LANE_COUNT_W, jpe_pkg::LINE_W;
(
  input  logic                    clk,
  input  logic                    rst,

  // broadcast item at the slice pins
  input  logic                    bc_valid,
  input  logic [1:0]              bc_kind,
  input  logic [RANK_W-1:0]       bc_dest,
  input  logic [LANE_COUNT_W-1:0] bc_lanes,
  input  logic [LINE_W-1:0]       bc_data,

  // captured item
  output logic                    item_valid,
  output logic [1:0]              item_kind,
  output logic [RANK_W-1:0]       item_dest,
  output logic [LANE_COUNT_W-1:0] item_lanes,
  output logic [LINE_W-1:0]       item_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= bc_valid;
    end
  end

  // fields are qualified by item_valid
  always_ff @(posedge clk) begin
    item_kind <= bc_kind;
    item_dest <= bc_dest;
    item_lanes <= bc_lanes;
    item_data <= bc_data;
  end

endmodule
