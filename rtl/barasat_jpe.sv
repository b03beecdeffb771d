// Barasat-JPE top level. Ingest, prefix sum, the feature table and the index buffers
// turn each batch into run descriptors, and the key reader and broadcast stage feed the
// four pack slices. The slices' merged return streams are joined in rank order by the
// return merge. The link pins of every slice are registered once more here.
module barasat_jpe
  import jpe_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,

  // batch stream
  input  logic                    in_tvalid,
  output logic                    in_tready,
  input  logic [LINE_W-1:0]       in_tdata,
  input  logic                    in_tlast,
  input  logic                    in_tuser,

  // send link 0
  output logic                    snd0_valid,
  output logic [LINE_W-1:0]       snd0_data,
  output logic [DEST_W-1:0]       snd0_dest,
  output logic [LANE_COUNT_W-1:0] snd0_lanes,
  output logic                    snd0_last,
  output logic                    snd0_ready,
  input  logic                    snd0_credit,

  // send link 1
  output logic                    snd1_valid,
  output logic [LINE_W-1:0]       snd1_data,
  output logic [DEST_W-1:0]       snd1_dest,
  output logic [LANE_COUNT_W-1:0] snd1_lanes,
  output logic                    snd1_last,
  output logic                    snd1_ready,
  input  logic                    snd1_credit,

  // send link 2
  output logic                    snd2_valid,
  output logic [LINE_W-1:0]       snd2_data,
  output logic [DEST_W-1:0]       snd2_dest,
  output logic [LANE_COUNT_W-1:0] snd2_lanes,
  output logic                    snd2_last,
  output logic                    snd2_ready,
  input  logic                    snd2_credit,

  // send link 3
  output logic                    snd3_valid,
  output logic [LINE_W-1:0]       snd3_data,
  output logic [DEST_W-1:0]       snd3_dest,
  output logic [LANE_COUNT_W-1:0] snd3_lanes,
  output logic                    snd3_last,
  output logic                    snd3_ready,
  input  logic                    snd3_credit,

  // return link 0
  input  logic                    ret0_valid,
  input  logic [LINE_W-1:0]       ret0_data,
  input  logic [RANK_W-1:0]       ret0_rank,
  output logic                    ret0_ready,
  output logic                    ret0_credit,
  output logic [RANK_W-1:0]       ret0_credit_rank,

  // return link 1
  input  logic                    ret1_valid,
  input  logic [LINE_W-1:0]       ret1_data,
  input  logic [RANK_W-1:0]       ret1_rank,
  output logic                    ret1_ready,
  output logic                    ret1_credit,
  output logic [RANK_W-1:0]       ret1_credit_rank,

  // return link 2
  input  logic                    ret2_valid,
  input  logic [LINE_W-1:0]       ret2_data,
  input  logic [RANK_W-1:0]       ret2_rank,
  output logic                    ret2_ready,
  output logic                    ret2_credit,
  output logic [RANK_W-1:0]       ret2_credit_rank,

  // return link 3
  input  logic                    ret3_valid,
  input  logic [LINE_W-1:0]       ret3_data,
  input  logic [RANK_W-1:0]       ret3_rank,
  output logic                    ret3_ready,
  output logic                    ret3_credit,
  output logic [RANK_W-1:0]       ret3_credit_rank,

  // return stream
  output logic                    out_tvalid,
  input  logic                    out_tready,
  output logic [LINE_W-1:0]       out_tdata,
  output logic                    out_tlast,
  output logic [DEST_W-1:0]       out_tuser,

  // register port
  input  logic                    csr_req,
  input  logic                    csr_we,
  input  logic [15:0]             csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic                    csr_ack,
  output logic [31:0]             csr_rdata,
  output logic                    csr_err,
  output logic                    csr_irq,

  // scan
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  localparam int SLICE_VECTORS_W = DESTS_PER_SLICE * RET_VECTORS_W;

  // top reset branches
  localparam int RESET_INGEST = 0;
  localparam int RESET_TABLE = 1;
  localparam int RESET_PACK = 2;
  localparam int RESET_BROADCAST = 3;
  localparam int RESET_MERGE = 4;
  localparam int RESET_REGS = 5;
  localparam int RESET_LINKS = 6;
  localparam int LINK_GROUPS = 2;
  localparam int TOP_RESETS = RESET_LINKS + LINK_GROUPS;

  // resets
  logic [SLICES+TOP_RESETS-1:0]             core_rst_tree;
  logic [TOP_RESETS-1:0]                    top_rst;
  logic                                     ingest_rst;
  logic                                     table_rst;
  logic                                     pack_rst;
  logic                                     broadcast_rst;
  logic                                     merge_rst;
  logic                                     regs_rst;
  logic [SLICES-1:0]                        link_rst;
  logic                                     reg_rst;

  // register port
  logic                                     req_level;
  logic                                     req_we;
  logic [15:0]                              req_addr;
  logic [31:0]                              req_wdata;
  logic                                     ack_level;
  logic [31:0]                              rsp_rdata;
  logic                                     rsp_err;
  logic                                     irq_level;

  // settings and events
  logic                                     cfg_enable;
  logic [11:0]                              cfg_batch_features;
  logic [15:0]                              cfg_batch_samples;
  logic [POD_SIZE*RET_VECTORS_W-1:0]        cfg_ret_vectors;
  logic                                     err_early_tlast;
  logic                                     err_late_tlast;
  logic                                     err_total_overflow;
  logic                                     batch_accepted;
  logic                                     batch_flagged;
  logic                                     ingest_busy;
  logic                                     pack_busy;
  logic [1:0]                               batches_packing;

  // feature map
  logic                                     map_write;
  logic                                     map_read;
  logic [FEATURE_W-1:0]                     map_addr;
  logic [MAP_DEST_W-1:0]                    map_wdata;
  logic [MAP_DEST_W-1:0]                    map_rdata;
  logic                                     map_rvalid;

  // ingest to prefix sum
  logic                                     batch_start;
  logic                                     group_valid;
  logic                                     group_first;
  logic                                     group_last;
  logic [FEATURE_W-1:0]                     group_feature;
  logic [127:0]                             group_lengths;
  logic                                     sum_idle;
  logic [11:0]                              sum_total;
  logic                                     sum_overflow;

  // feature table fill and pack ports
  logic                                     fill_bank;
  logic                                     fill_read;
  logic                                     fill_write;
  logic [FEATURE_W-1:0]                     fill_addr;
  logic [TABLE_W-1:0]                       fill_wdata;
  logic [TABLE_W-1:0]                       fill_rdata;
  logic                                     pack_bank;
  logic                                     pack_read;
  logic                                     pack_follow;
  logic [FEATURE_W-1:0]                     pack_addr;
  logic [TABLE_W-1:0]                       pack_rdata;

  // index store
  logic                                     index_bank;
  logic                                     index_write;
  logic [INDEX_ADDR_W-1:0]                  index_addr;
  logic [LINE_W-1:0]                        index_wdata;
  logic                                     read_bank;
  logic                                     read_enable;
  logic [INDEX_ADDR_W-1:0]                  read_addr;
  logic [LINE_W-1:0]                        read_rdata;

  // batch hand-off
  logic                                     batch_valid;
  logic                                     batch_bank;
  logic                                     batch_flush;
  logic                                     batch_empty;
  logic [POD_SIZE*12-1:0]                   batch_heads;
  logic                                     batch_take;
  logic                                     pack_done;

  // descriptors
  logic                                     desc_valid;
  logic                                     desc_present;
  logic                                     desc_ready;
  logic [1:0]                               desc_kind;
  logic [DEST_W-1:0]                        desc_dest;
  logic [SLICE_W-1:0]                       desc_slice;
  logic                                     desc_bank;
  logic [FEATURE_W-1:0]                     desc_offset;
  logic [FEATURE_W:0]                       desc_count;
  logic                                     desc_tail;
  logic                                     desc_preread;

  // key reader issue and rotated line
  logic                                     issue;
  logic [SLICE_W-1:0]                       issue_slice;
  logic [1:0]                               issue_kind;
  logic                                     line_valid;
  logic [1:0]                               line_kind;
  logic [DEST_W-1:0]                        line_dest;
  logic [LANE_COUNT_W-1:0]                  line_lanes;
  logic [LINE_W-1:0]                        line_data;

  // broadcast
  logic [SLICES-1:0]                        bc_valid;
  logic [SLICES-1:0][1:0]                   bc_kind;
  logic [SLICES-1:0][RANK_W-1:0]            bc_dest;
  logic [SLICES-1:0][LANE_COUNT_W-1:0]      bc_lanes;
  logic [SLICES-1:0][LINE_W-1:0]            bc_data;
  logic [SLICES-1:0]                        bank_free;

  // merged return streams
  logic [SLICES-1:0]                        mrg_valid;
  logic [SLICES-1:0]                        mrg_ready;
  logic [SLICES-1:0][LINE_W-1:0]            mrg_data;
  logic [SLICES-1:0][RANK_W-1:0]            mrg_rank;
  logic [SLICES-1:0]                        mrg_last;
  logic [SLICES-1:0]                        mrg_end;
  logic                                     return_enable;

  // slice link ports
  logic [SLICES-1:0]                        slice_snd_valid;
  logic [SLICES-1:0][LINE_W-1:0]            slice_snd_data;
  logic [SLICES-1:0][RANK_W-1:0]            slice_snd_dest;
  logic [SLICES-1:0][LANE_COUNT_W-1:0]      slice_snd_lanes;
  logic [SLICES-1:0]                        slice_snd_last;
  logic [SLICES-1:0]                        slice_snd_ready;
  logic [SLICES-1:0]                        slice_snd_credit;
  logic [SLICES-1:0]                        slice_ret_valid;
  logic [SLICES-1:0][LINE_W-1:0]            slice_ret_data;
  logic [SLICES-1:0][RANK_W-1:0]            slice_ret_rank;
  logic [SLICES-1:0]                        slice_ret_ready;
  logic [SLICES-1:0]                        slice_ret_credit;
  logic [SLICES-1:0][RANK_W-1:0]            slice_ret_credit_rank;
  logic [SLICES-1:0][1:0]                   slice_scan_out;

  // link pin registers
  logic [SLICES-1:0]                        snd_valid_q;
  logic [SLICES-1:0][LINE_W-1:0]            snd_data_q;
  logic [SLICES-1:0][RANK_W-1:0]            snd_dest_q;
  logic [SLICES-1:0][LANE_COUNT_W-1:0]      snd_lanes_q;
  logic [SLICES-1:0]                        snd_last_q;
  logic [SLICES-1:0]                        snd_ready_q;
  logic [SLICES-1:0]                        snd_credit_in;
  logic [SLICES-1:0]                        snd_credit_pin;
  logic [SLICES-1:0]                        ret_valid_in;
  logic [SLICES-1:0]                        ret_valid_pin;
  logic [SLICES-1:0][LINE_W-1:0]            ret_data_pin;
  logic [SLICES-1:0][RANK_W-1:0]            ret_rank_pin;
  logic [SLICES-1:0]                        ret_ready_q;
  logic [SLICES-1:0]                        ret_credit_q;
  logic [SLICES-1:0][RANK_W-1:0]            ret_credit_rank_q;

  // reset trees
  reset_sync #(
    .STAGES   (3),
    .BRANCHES (SLICES + TOP_RESETS)
  ) u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .held  (),
    .rst   (core_rst_tree)
  );

  // Each slice registers its rst pin twice more, so every top branch gets the same two
  // stages and every core flop leaves reset in the same cycle. The branches serve one
  // region each and are kept apart in synthesis like those of reset_sync.
  for (genvar branch = 0; branch < TOP_RESETS; branch++) begin : g_top_reset
    logic [1:0] stage;

    (* keep *)
    always_ff @(posedge core_clk) begin
      stage <= {stage[0], core_rst_tree[SLICES + branch]};
    end

    assign top_rst[branch] = stage[1];
  end

  assign ingest_rst = top_rst[RESET_INGEST];
  assign table_rst = top_rst[RESET_TABLE];
  assign pack_rst = top_rst[RESET_PACK];
  assign broadcast_rst = top_rst[RESET_BROADCAST];
  assign merge_rst = top_rst[RESET_MERGE];
  assign regs_rst = top_rst[RESET_REGS];

  // slices 0 and 1 share one link branch, slices 2 and 3 the other
  for (genvar s = 0; s < SLICES; s++) begin : g_link_reset
    assign link_rst[s] = top_rst[RESET_LINKS + s * LINK_GROUPS / SLICES];
  end

  reset_sync #(
    .STAGES   (3),
    .BRANCHES (1)
  ) u_reg_reset (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .held  (),
    .rst   (reg_rst)
  );

  // register port
  csr_port u_csr_port (
    .reg_clk    (reg_clk),
    .rst        (reg_rst),
    .core_rst_n (core_rst_n),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .csr_err    (csr_err),
    .csr_irq    (csr_irq),
    .req_level  (req_level),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .rsp_rdata  (rsp_rdata),
    .rsp_err    (rsp_err),
    .irq_level  (irq_level)
  );

  csr_regs u_csr_regs (
    .clk                (core_clk),
    .rst                (regs_rst),
    .req_level          (req_level),
    .req_we             (req_we),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_level          (ack_level),
    .rsp_rdata          (rsp_rdata),
    .rsp_err            (rsp_err),
    .irq_level          (irq_level),
    .cfg_enable         (cfg_enable),
    .cfg_batch_features (cfg_batch_features),
    .cfg_batch_samples  (cfg_batch_samples),
    .cfg_ret_vectors    (cfg_ret_vectors),
    .err_early_tlast    (err_early_tlast),
    .err_late_tlast     (err_late_tlast),
    .err_total_overflow (err_total_overflow),
    .batch_accepted     (batch_accepted),
    .batch_flagged      (batch_flagged),
    .ingest_busy        (ingest_busy),
    .pack_busy          (pack_busy),
    .map_write          (map_write),
    .map_read           (map_read),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_rdata          (map_rdata),
    .map_rvalid         (map_rvalid)
  );

  // A batch counts as packing from its take until its last index read.
  always_ff @(posedge core_clk) begin
    if (pack_rst) begin
      batches_packing <= '0;
    end else begin
      batches_packing <= batches_packing + 2'(batch_take) - 2'(pack_done);
    end
  end

  assign pack_busy = batches_packing != '0;

  // batch intake
  ingest u_ingest (
    .clk                (core_clk),
    .rst                (ingest_rst),
    .in_tvalid          (in_tvalid),
    .in_tready          (in_tready),
    .in_tdata           (in_tdata),
    .in_tlast           (in_tlast),
    .in_tuser           (in_tuser),
    .cfg_enable         (cfg_enable),
    .cfg_batch_features (cfg_batch_features),
    .cfg_batch_samples  (cfg_batch_samples),
    .batch_start        (batch_start),
    .group_valid        (group_valid),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_feature      (group_feature),
    .group_lengths      (group_lengths),
    .sum_idle           (sum_idle),
    .sum_total          (sum_total),
    .sum_overflow       (sum_overflow),
    .fill_bank          (fill_bank),
    .index_bank         (index_bank),
    .index_write        (index_write),
    .index_addr         (index_addr),
    .index_wdata        (index_wdata),
    .batch_valid        (batch_valid),
    .batch_bank         (batch_bank),
    .batch_flush        (batch_flush),
    .batch_empty        (batch_empty),
    .batch_take         (batch_take),
    .pack_done          (pack_done),
    .err_early_tlast    (err_early_tlast),
    .err_late_tlast     (err_late_tlast),
    .err_total_overflow (err_total_overflow),
    .batch_accepted     (batch_accepted),
    .batch_flagged      (batch_flagged),
    .ingest_busy        (ingest_busy)
  );

  prefix_sum u_prefix_sum (
    .clk           (core_clk),
    .rst           (table_rst),
    .batch_start   (batch_start),
    .group_valid   (group_valid),
    .group_first   (group_first),
    .group_last    (group_last),
    .group_feature (group_feature),
    .group_lengths (group_lengths),
    .fill_read     (fill_read),
    .fill_write    (fill_write),
    .fill_addr     (fill_addr),
    .fill_wdata    (fill_wdata),
    .fill_rdata    (fill_rdata),
    .sum_idle      (sum_idle),
    .sum_total     (sum_total),
    .sum_overflow  (sum_overflow),
    .batch_heads   (batch_heads)
  );

  feature_table u_feature_table (
    .clk         (core_clk),
    .rst         (table_rst),
    .map_write   (map_write),
    .map_read    (map_read),
    .map_addr    (map_addr),
    .map_wdata   (map_wdata),
    .map_rdata   (map_rdata),
    .map_rvalid  (map_rvalid),
    .fill_bank   (fill_bank),
    .fill_read   (fill_read),
    .fill_write  (fill_write),
    .fill_addr   (fill_addr),
    .fill_wdata  (fill_wdata),
    .fill_rdata  (fill_rdata),
    .pack_bank   (pack_bank),
    .pack_read   (pack_read),
    .pack_follow (pack_follow),
    .pack_addr   (pack_addr),
    .pack_rdata  (pack_rdata)
  );

  index_store u_index_store (
    .clk         (core_clk),
    .rst         (pack_rst),
    .index_bank  (index_bank),
    .index_write (index_write),
    .index_addr  (index_addr),
    .index_wdata (index_wdata),
    .read_bank   (read_bank),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_rdata  (read_rdata)
  );

  // packing
  run_scheduler u_run_scheduler (
    .clk          (core_clk),
    .rst          (pack_rst),
    .batch_valid  (batch_valid),
    .batch_bank   (batch_bank),
    .batch_flush  (batch_flush),
    .batch_empty  (batch_empty),
    .batch_heads  (batch_heads),
    .batch_take   (batch_take),
    .pack_done    (pack_done),
    .pack_bank    (pack_bank),
    .pack_read    (pack_read),
    .pack_follow  (pack_follow),
    .pack_addr    (pack_addr),
    .pack_rdata   (pack_rdata),
    .desc_valid   (desc_valid),
    .desc_present (desc_present),
    .desc_ready   (desc_ready),
    .desc_kind    (desc_kind),
    .desc_dest    (desc_dest),
    .desc_slice   (desc_slice),
    .desc_bank    (desc_bank),
    .desc_offset  (desc_offset),
    .desc_count   (desc_count),
    .desc_tail    (desc_tail),
    .desc_preread (desc_preread),
    .bank_free    (bank_free)
  );

  key_reader u_key_reader (
    .clk          (core_clk),
    .rst          (pack_rst),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_present (desc_present),
    .desc_ready   (desc_ready),
    .desc_kind    (desc_kind),
    .desc_dest    (desc_dest),
    .desc_slice   (desc_slice),
    .desc_bank    (desc_bank),
    .desc_offset  (desc_offset),
    .desc_count   (desc_count),
    .desc_tail    (desc_tail),
    .desc_preread (desc_preread),
    .read_bank    (read_bank),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_rdata   (read_rdata),
    .issue        (issue),
    .issue_slice  (issue_slice),
    .issue_kind   (issue_kind),
    .line_valid   (line_valid),
    .line_kind    (line_kind),
    .line_dest    (line_dest),
    .line_lanes   (line_lanes),
    .line_data    (line_data)
  );

  broadcast u_broadcast (
    .clk        (core_clk),
    .rst        (broadcast_rst),
    .scan_en    (scan_en),
    .line_valid (line_valid),
    .line_kind  (line_kind),
    .line_dest  (line_dest),
    .line_lanes (line_lanes),
    .line_data  (line_data),
    .bc_valid   (bc_valid),
    .bc_kind    (bc_kind),
    .bc_dest    (bc_dest),
    .bc_lanes   (bc_lanes),
    .bc_data    (bc_data)
  );

  // slices
  pack_slice u_slice_0 (
    .core_clk        (core_clk),
    .rst             (core_rst_tree[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (slice_scan_out[0]),
    .bc_valid        (bc_valid[0]),
    .bc_kind         (bc_kind[0]),
    .bc_dest         (bc_dest[0]),
    .bc_lanes        (bc_lanes[0]),
    .bc_data         (bc_data[0]),
    .bc_bank_free    (bank_free[0]),
    .cfg_enable      (return_enable),
    .cfg_ret_vectors (cfg_ret_vectors[0*SLICE_VECTORS_W +: SLICE_VECTORS_W]),
    .mrg_valid       (mrg_valid[0]),
    .mrg_ready       (mrg_ready[0]),
    .mrg_data        (mrg_data[0]),
    .mrg_rank        (mrg_rank[0]),
    .mrg_last        (mrg_last[0]),
    .mrg_end         (mrg_end[0]),
    .snd_valid       (slice_snd_valid[0]),
    .snd_data        (slice_snd_data[0]),
    .snd_dest        (slice_snd_dest[0]),
    .snd_lanes       (slice_snd_lanes[0]),
    .snd_last        (slice_snd_last[0]),
    .snd_ready       (slice_snd_ready[0]),
    .snd_credit      (slice_snd_credit[0]),
    .ret_valid       (slice_ret_valid[0]),
    .ret_data        (slice_ret_data[0]),
    .ret_rank        (slice_ret_rank[0]),
    .ret_ready       (slice_ret_ready[0]),
    .ret_credit      (slice_ret_credit[0]),
    .ret_credit_rank (slice_ret_credit_rank[0])
  );

  pack_slice u_slice_1 (
    .core_clk        (core_clk),
    .rst             (core_rst_tree[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (slice_scan_out[1]),
    .bc_valid        (bc_valid[1]),
    .bc_kind         (bc_kind[1]),
    .bc_dest         (bc_dest[1]),
    .bc_lanes        (bc_lanes[1]),
    .bc_data         (bc_data[1]),
    .bc_bank_free    (bank_free[1]),
    .cfg_enable      (return_enable),
    .cfg_ret_vectors (cfg_ret_vectors[1*SLICE_VECTORS_W +: SLICE_VECTORS_W]),
    .mrg_valid       (mrg_valid[1]),
    .mrg_ready       (mrg_ready[1]),
    .mrg_data        (mrg_data[1]),
    .mrg_rank        (mrg_rank[1]),
    .mrg_last        (mrg_last[1]),
    .mrg_end         (mrg_end[1]),
    .snd_valid       (slice_snd_valid[1]),
    .snd_data        (slice_snd_data[1]),
    .snd_dest        (slice_snd_dest[1]),
    .snd_lanes       (slice_snd_lanes[1]),
    .snd_last        (slice_snd_last[1]),
    .snd_ready       (slice_snd_ready[1]),
    .snd_credit      (slice_snd_credit[1]),
    .ret_valid       (slice_ret_valid[1]),
    .ret_data        (slice_ret_data[1]),
    .ret_rank        (slice_ret_rank[1]),
    .ret_ready       (slice_ret_ready[1]),
    .ret_credit      (slice_ret_credit[1]),
    .ret_credit_rank (slice_ret_credit_rank[1])
  );

  pack_slice u_slice_2 (
    .core_clk        (core_clk),
    .rst             (core_rst_tree[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (slice_scan_out[2]),
    .bc_valid        (bc_valid[2]),
    .bc_kind         (bc_kind[2]),
    .bc_dest         (bc_dest[2]),
    .bc_lanes        (bc_lanes[2]),
    .bc_data         (bc_data[2]),
    .bc_bank_free    (bank_free[2]),
    .cfg_enable      (return_enable),
    .cfg_ret_vectors (cfg_ret_vectors[2*SLICE_VECTORS_W +: SLICE_VECTORS_W]),
    .mrg_valid       (mrg_valid[2]),
    .mrg_ready       (mrg_ready[2]),
    .mrg_data        (mrg_data[2]),
    .mrg_rank        (mrg_rank[2]),
    .mrg_last        (mrg_last[2]),
    .mrg_end         (mrg_end[2]),
    .snd_valid       (slice_snd_valid[2]),
    .snd_data        (slice_snd_data[2]),
    .snd_dest        (slice_snd_dest[2]),
    .snd_lanes       (slice_snd_lanes[2]),
    .snd_last        (slice_snd_last[2]),
    .snd_ready       (slice_snd_ready[2]),
    .snd_credit      (slice_snd_credit[2]),
    .ret_valid       (slice_ret_valid[2]),
    .ret_data        (slice_ret_data[2]),
    .ret_rank        (slice_ret_rank[2]),
    .ret_ready       (slice_ret_ready[2]),
    .ret_credit      (slice_ret_credit[2]),
    .ret_credit_rank (slice_ret_credit_rank[2])
  );

  pack_slice u_slice_3 (
    .core_clk        (core_clk),
    .rst             (core_rst_tree[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (slice_scan_out[3]),
    .bc_valid        (bc_valid[3]),
    .bc_kind         (bc_kind[3]),
    .bc_dest         (bc_dest[3]),
    .bc_lanes        (bc_lanes[3]),
    .bc_data         (bc_data[3]),
    .bc_bank_free    (bank_free[3]),
    .cfg_enable      (return_enable),
    .cfg_ret_vectors (cfg_ret_vectors[3*SLICE_VECTORS_W +: SLICE_VECTORS_W]),
    .mrg_valid       (mrg_valid[3]),
    .mrg_ready       (mrg_ready[3]),
    .mrg_data        (mrg_data[3]),
    .mrg_rank        (mrg_rank[3]),
    .mrg_last        (mrg_last[3]),
    .mrg_end         (mrg_end[3]),
    .snd_valid       (slice_snd_valid[3]),
    .snd_data        (slice_snd_data[3]),
    .snd_dest        (slice_snd_dest[3]),
    .snd_lanes       (slice_snd_lanes[3]),
    .snd_last        (slice_snd_last[3]),
    .snd_ready       (slice_snd_ready[3]),
    .snd_credit      (slice_snd_credit[3]),
    .ret_valid       (slice_ret_valid[3]),
    .ret_data        (slice_ret_data[3]),
    .ret_rank        (slice_ret_rank[3]),
    .ret_ready       (slice_ret_ready[3]),
    .ret_credit      (slice_ret_credit[3]),
    .ret_credit_rank (slice_ret_credit_rank[3])
  );

  // return merge
  return_merge u_return_merge (
    .core_clk        (core_clk),
    .rst             (merge_rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_ret_vectors (cfg_ret_vectors),
    .return_enable   (return_enable),
    .mrg_valid       (mrg_valid),
    .mrg_ready       (mrg_ready),
    .mrg_data        (mrg_data),
    .mrg_rank        (mrg_rank),
    .mrg_last        (mrg_last),
    .mrg_end         (mrg_end),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .out_tdata       (out_tdata),
    .out_tlast       (out_tlast),
    .out_tuser       (out_tuser)
  );

  // Link pins get their own registers at the top edge, besides those in the slice.
  // Credits and beats that arrive while the pin's ready is low are dropped here.
  assign snd_credit_in = {snd3_credit, snd2_credit, snd1_credit, snd0_credit};
  assign ret_valid_in = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (link_rst[s]) begin
        snd_valid_q[s] <= 1'b0;
        snd_ready_q[s] <= 1'b0;
        snd_credit_pin[s] <= 1'b0;
        ret_valid_pin[s] <= 1'b0;
        ret_ready_q[s] <= 1'b0;
        ret_credit_q[s] <= 1'b0;
      end else begin
        snd_valid_q[s] <= slice_snd_valid[s];
        snd_ready_q[s] <= slice_snd_ready[s];
        snd_credit_pin[s] <= snd_credit_in[s] && snd_ready_q[s];
        ret_valid_pin[s] <= ret_valid_in[s] && ret_ready_q[s];
        ret_ready_q[s] <= slice_ret_ready[s];
        ret_credit_q[s] <= slice_ret_credit[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    snd_data_q <= slice_snd_data;
    snd_dest_q <= slice_snd_dest;
    snd_lanes_q <= slice_snd_lanes;
    snd_last_q <= slice_snd_last;
    ret_data_pin <= {ret3_data, ret2_data, ret1_data, ret0_data};
    ret_rank_pin <= {ret3_rank, ret2_rank, ret1_rank, ret0_rank};
    ret_credit_rank_q <= slice_ret_credit_rank;
  end

  assign slice_snd_credit = snd_credit_pin;
  assign slice_ret_valid = ret_valid_pin;
  assign slice_ret_data = ret_data_pin;
  assign slice_ret_rank = ret_rank_pin;

  // link 0 pins
  assign snd0_valid = snd_valid_q[0];
  assign snd0_data = snd_data_q[0];
  assign snd0_dest = {SLICE_W'(0), snd_dest_q[0]};
  assign snd0_lanes = snd_lanes_q[0];
  assign snd0_last = snd_last_q[0];
  assign snd0_ready = snd_ready_q[0];
  assign ret0_ready = ret_ready_q[0];
  assign ret0_credit = ret_credit_q[0];
  assign ret0_credit_rank = ret_credit_rank_q[0];

  // link 1 pins
  assign snd1_valid = snd_valid_q[1];
  assign snd1_data = snd_data_q[1];
  assign snd1_dest = {SLICE_W'(1), snd_dest_q[1]};
  assign snd1_lanes = snd_lanes_q[1];
  assign snd1_last = snd_last_q[1];
  assign snd1_ready = snd_ready_q[1];
  assign ret1_ready = ret_ready_q[1];
  assign ret1_credit = ret_credit_q[1];
  assign ret1_credit_rank = ret_credit_rank_q[1];

  // link 2 pins
  assign snd2_valid = snd_valid_q[2];
  assign snd2_data = snd_data_q[2];
  assign snd2_dest = {SLICE_W'(2), snd_dest_q[2]};
  assign snd2_lanes = snd_lanes_q[2];
  assign snd2_last = snd_last_q[2];
  assign snd2_ready = snd_ready_q[2];
  assign ret2_ready = ret_ready_q[2];
  assign ret2_credit = ret_credit_q[2];
  assign ret2_credit_rank = ret_credit_rank_q[2];

  // link 3 pins
  assign snd3_valid = snd_valid_q[3];
  assign snd3_data = snd_data_q[3];
  assign snd3_dest = {SLICE_W'(3), snd_dest_q[3]};
  assign snd3_lanes = snd_lanes_q[3];
  assign snd3_last = snd_last_q[3];
  assign snd3_ready = snd_ready_q[3];
  assign ret3_ready = ret_ready_q[3];
  assign ret3_credit = ret_credit_q[3];
  assign ret3_credit_rank = ret_credit_rank_q[3];

  // scan outputs
  // Chain 2s+k leaves slice s on its scan_out[k] and is stitched through the top's own
  // flops after synthesis. The pin is gated with scan_en, so it reads 0 in functional
  // mode whatever the chain's last flop holds after reset.
  assign scan_out = slice_scan_out & {2 * SLICES{scan_en}};

  // Issue-to-write latency, top half: a line for slice s reaches its broadcast port
  // exactly four cycles after the key reader issued its slot, and every tail does. Each
  // slice holds the other half (three cycles from its broadcast port to the send-buffer
  // macro write), so every line is written seven cycles after its issue.
  for (genvar s = 0; s < SLICES; s++) begin : g_latency
    assert property (@(posedge core_clk) disable iff (pack_rst)
      !(bc_valid[s] && bc_kind[s] != KIND_MARKER
        && !$past(issue && issue_slice == SLICE_W'(s) && issue_kind != KIND_MARKER, 4)))
      else $error("slice %0d broadcast line without an issue four cycles earlier", s);

    assert property (@(posedge core_clk) disable iff (pack_rst)
      !($past(issue && issue_slice == SLICE_W'(s) && issue_kind != KIND_MARKER, 4)
        && !(bc_valid[s] && bc_kind[s] == $past(issue_kind, 4))))
      else $error("slice %0d issue not broadcast four cycles later with its kind", s);
  end

endmodule
