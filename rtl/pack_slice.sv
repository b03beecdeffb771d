// One pack slice: broadcast capture, per-destination line merge, the two-bank send
// buffer and its link on the send side, and the reorder buffer with its credit logic on
// the return side. All four slices are identical, the top adds the slice number to every
// device id.
module pack_slice
  import jpe_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [1:0]                            scan_in,
  output logic [1:0]                            scan_out,

  // broadcast
  input  logic                                  bc_valid,
  input  logic [1:0]                            bc_kind,
  input  logic [RANK_W-1:0]                     bc_dest,
  input  logic [LANE_COUNT_W-1:0]               bc_lanes,
  input  logic [LINE_W-1:0]                     bc_data,
  output logic                                  bc_bank_free,

  // settings
  input  logic                                  cfg_enable,
  input  logic [DESTS_PER_SLICE*RET_VECTORS_W-1:0] cfg_ret_vectors,

  // merged return stream
  output logic                                  mrg_valid,
  input  logic                                  mrg_ready,
  output logic [LINE_W-1:0]                     mrg_data,
  output logic [RANK_W-1:0]                     mrg_rank,
  output logic                                  mrg_last,
  output logic                                  mrg_end,

  // send link
  output logic                                  snd_valid,
  output logic [LINE_W-1:0]                     snd_data,
  output logic [RANK_W-1:0]                     snd_dest,
  output logic [LANE_COUNT_W-1:0]               snd_lanes,
  output logic                                  snd_last,
  output logic                                  snd_ready,
  input  logic                                  snd_credit,

  // return link
  input  logic                                  ret_valid,
  input  logic [LINE_W-1:0]                     ret_data,
  input  logic [RANK_W-1:0]                     ret_rank,
  output logic                                  ret_ready,
  output logic                                  ret_credit,
  output logic [RANK_W-1:0]                     ret_credit_rank
);

  localparam int REGION_VECTORS = REGION_BEATS / VEC_BEATS;
  localparam int STREAM_BEATS = 24;
  localparam int BEATS_W = $clog2(REGION_VECTORS * VEC_BEATS + 1);
  localparam int STREAM_W = $clog2(STREAM_BEATS + 1);
  localparam int NEED_W = 12 + $clog2(VEC_BEATS);

  logic [1:0]                      reset_stage;
  logic                            slice_rst;
  logic                            unused_scan;

  // captured broadcast item
  logic                            item_valid;
  logic [1:0]                      item_kind;
  logic [RANK_W-1:0]               item_dest;
  logic [LANE_COUNT_W-1:0]         item_lanes;
  logic [LINE_W-1:0]               item_data;

  // merged line
  logic                            line_valid;
  logic                            line_marker;
  logic [RANK_W-1:0]               line_dest;
  logic [LANE_COUNT_W-1:0]         line_lanes;
  logic [LINE_W-1:0]               line_data;

  // send buffer to send link
  logic                            read_enable;
  logic                            read_bank;
  logic [7:0]                      read_addr;
  logic [LINE_W-1:0]               read_data;
  logic [1:0]                      bank_closed;
  logic [1:0]                      bank_marker;
  logic [1:0][DESTS_PER_SLICE-1:0] dest_used;
  logic [1:0][DESTS_PER_SLICE-1:0][7:0] dest_lines_m1;
  logic [1:0][DESTS_PER_SLICE-1:0][LANE_COUNT_W-1:0] dest_last_lanes;
  logic [1:0]                      bank_drained;

  // return link to reorder
  logic                            link_valid;
  logic [LINE_W-1:0]               link_data;
  logic [RANK_W-1:0]               link_rank;
  logic                            link_up;
  logic [BEATS_W-1:0]              turn_outstanding;
  logic                            next_fits;
  logic                            vector_done;
  logic [RANK_W-1:0]               vector_rank;
  logic                            turn_active;
  logic [RANK_W-1:0]               turn_rank;
  logic [NEED_W-1:0]               turn_missing;
  logic [STREAM_W-1:0]             stream_count;
  logic                            refill_ok;
  logic                            stream_refill_ok;
  logic [RANK_W-1:0]               next_turn_rank;
  logic                            read_stopped;
  logic                            turn_standing;
  logic                            stand_credit;

  // Two more reset stages here register the rst pin and leave room for the fanout
  // inside the slice. The top delays its own reset by as much.
  always_ff @(posedge core_clk) begin
    reset_stage <= {reset_stage[0], rst};
  end

  assign slice_rst = reset_stage[1];

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // send side
  bc_capture u_bc_capture (
    .clk        (core_clk),
    .rst        (slice_rst),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_dest    (bc_dest),
    .bc_lanes   (bc_lanes),
    .bc_data    (bc_data),
    .item_valid (item_valid),
    .item_kind  (item_kind),
    .item_dest  (item_dest),
    .item_lanes (item_lanes),
    .item_data  (item_data)
  );

  run_merge u_run_merge (
    .clk         (core_clk),
    .rst         (slice_rst),
    .scan_en     (scan_en),
    .item_valid  (item_valid),
    .item_kind   (item_kind),
    .item_dest   (item_dest),
    .item_lanes  (item_lanes),
    .item_data   (item_data),
    .line_valid  (line_valid),
    .line_marker (line_marker),
    .line_dest   (line_dest),
    .line_lanes  (line_lanes),
    .line_data   (line_data)
  );

  send_buffer u_send_buffer (
    .clk             (core_clk),
    .rst             (slice_rst),
    .line_valid      (line_valid),
    .line_marker     (line_marker),
    .line_dest       (line_dest),
    .line_lanes      (line_lanes),
    .line_data       (line_data),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .bank_closed     (bank_closed),
    .bank_marker     (bank_marker),
    .dest_used       (dest_used),
    .dest_lines_m1   (dest_lines_m1),
    .dest_last_lanes (dest_last_lanes),
    .bank_drained    (bank_drained)
  );

  send_link u_send_link (
    .clk             (core_clk),
    .rst             (slice_rst),
    .snd_valid       (snd_valid),
    .snd_data        (snd_data),
    .snd_dest        (snd_dest),
    .snd_lanes       (snd_lanes),
    .snd_last        (snd_last),
    .snd_ready       (snd_ready),
    .snd_credit      (snd_credit),
    .bc_bank_free    (bc_bank_free),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .bank_closed     (bank_closed),
    .bank_marker     (bank_marker),
    .dest_used       (dest_used),
    .dest_lines_m1   (dest_lines_m1),
    .dest_last_lanes (dest_last_lanes),
    .bank_drained    (bank_drained)
  );

  // return side
  return_link #(
    .STREAM_BEATS (STREAM_BEATS)
  ) u_return_link (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .ret_rank         (ret_rank),
    .ret_ready        (ret_ready),
    .ret_credit       (ret_credit),
    .ret_credit_rank  (ret_credit_rank),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_rank        (link_rank),
    .vector_done      (vector_done),
    .vector_rank      (vector_rank),
    .turn_active      (turn_active),
    .turn_rank        (turn_rank),
    .turn_missing     (turn_missing),
    .stream_count     (stream_count),
    .refill_ok        (refill_ok),
    .stream_refill_ok (stream_refill_ok),
    .next_rank        (next_turn_rank),
    .read_stopped     (read_stopped),
    .turn_standing    (turn_standing),
    .stand_credit     (stand_credit),
    .turn_outstanding (turn_outstanding),
    .next_fits        (next_fits),
    .link_up          (link_up)
  );

  rank_reorder #(
    .STREAM_BEATS (STREAM_BEATS)
  ) u_rank_reorder (
    .core_clk         (core_clk),
    .rst              (slice_rst),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_ret_vectors  (cfg_ret_vectors),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_rank        (link_rank),
    .turn_outstanding (turn_outstanding),
    .next_fits        (next_fits),
    .link_up          (link_up),
    .vector_done      (vector_done),
    .vector_rank      (vector_rank),
    .turn_active      (turn_active),
    .turn_rank        (turn_rank),
    .turn_missing     (turn_missing),
    .stream_count     (stream_count),
    .refill_ok        (refill_ok),
    .stream_refill_ok (stream_refill_ok),
    .next_turn_rank   (next_turn_rank),
    .read_stopped     (read_stopped),
    .turn_standing    (turn_standing),
    .stand_credit     (stand_credit),
    .mrg_valid        (mrg_valid),
    .mrg_ready        (mrg_ready),
    .mrg_data         (mrg_data),
    .mrg_rank         (mrg_rank),
    .mrg_last         (mrg_last),
    .mrg_end          (mrg_end)
  );

  // Issue-to-write latency, slice half: a send-buffer macro write comes exactly three
  // cycles after a run or tail line on the broadcast port, and every tail line writes.
  // The top holds the other half (four cycles from the issue to this port).
  assert property (@(posedge core_clk) disable iff (rst)
    !(|(u_send_buffer.macro_ce & u_send_buffer.macro_we)
      && !$past(bc_valid && bc_kind != KIND_MARKER, 3)))
    else $error("send-buffer write without a line on the broadcast port three cycles earlier");

  assert property (@(posedge core_clk) disable iff (rst)
    !($past(bc_valid && bc_kind == KIND_TAIL, 3)
      && !(|(u_send_buffer.macro_ce & u_send_buffer.macro_we))))
    else $error("tail line not written three cycles after the broadcast port");

endmodule
