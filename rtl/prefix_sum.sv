// Prefix sum over the lengths of a batch, eight lengths per cycle. A three-stage adder
// tree forms each group sum, and a one-cycle accumulator keeps the running total of the
// current feature, both saturating at 4095 so that a total over 2048 is still seen. A
// feature's table word is read at its first group for the dest and written after its
// last group as {dest, next, offset, count-1}, which makes it the head of its list.
module prefix_sum
  import jpe_pkg::POD_SIZE, jpe_pkg::FEATURE_W, jpe_pkg::MAP_DEST_W, jpe_pkg::TABLE_W;
(
  input  logic                   clk,
  input  logic                   rst,

  // groups of eight lengths from ingest
  input  logic                   batch_start,
  input  logic                   group_valid,
  input  logic                   group_first,
  input  logic                   group_last,
  input  logic [FEATURE_W-1:0]   group_feature,
  input  logic [127:0]           group_lengths,

  // fill port of the feature table
  output logic                   fill_read,
  output logic                   fill_write,
  output logic [FEATURE_W-1:0]   fill_addr,
  output logic [TABLE_W-1:0]     fill_wdata,
  input  logic [TABLE_W-1:0]     fill_rdata,

  // batch results
  output logic                   sum_idle,
  output logic [11:0]            sum_total,
  output logic                   sum_overflow,
  output logic [POD_SIZE*12-1:0] batch_heads
);

  localparam logic [11:0] SUM_LIMIT = 12'd2048;

  logic                 p1_valid;
  logic                 p1_first;
  logic                 p1_last;
  logic [FEATURE_W-1:0] p1_feature;
  logic [16:0]          p1_pair [4];

  logic                 p2_valid;
  logic                 p2_first;
  logic                 p2_last;
  logic [FEATURE_W-1:0] p2_feature;
  logic [17:0]          p2_quad [2];

  logic                 p3_valid;
  logic                 p3_first;
  logic                 p3_last;
  logic [FEATURE_W-1:0] p3_feature;
  logic [11:0]          p3_sum;
  logic [18:0]          group_sum;

  logic                 p4_valid;
  logic                 p4_first;
  logic                 p4_last;
  logic [FEATURE_W-1:0] p4_feature;
  logic [11:0]          feature_total;
  logic [12:0]          feature_sum;

  logic [MAP_DEST_W-1:0] dest;
  logic [POD_SIZE-1:0]   dest_match;
  logic                  dest_mapped;
  logic [MAP_DEST_W-1:0] read_dest;
  logic                  unused_read_fields;

  logic [POD_SIZE-1:0]  head_valid;
  logic [FEATURE_W-1:0] head_id [POD_SIZE];
  logic                 prior_valid;
  logic [FEATURE_W-1:0] prior_id;
  logic [FEATURE_W-1:0] next;
  logic                 link;
  logic [FEATURE_W-1:0] count_m1;

  logic [11:0]          index_count;
  logic [12:0]          index_sum;

  logic                 write_pending;
  logic [FEATURE_W-1:0] write_addr;
  logic [TABLE_W-1:0]   write_data;

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p1_valid <= group_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  // adder tree
  assign group_sum = {1'b0, p2_quad[0]} + {1'b0, p2_quad[1]};

  always_ff @(posedge clk) begin
    p1_first <= group_first;
    p1_last <= group_last;
    p1_feature <= group_feature;
    for (int i = 0; i < 4; i++) begin
      p1_pair[i] <= {1'b0, group_lengths[32*i +: 16]} + {1'b0, group_lengths[32*i+16 +: 16]};
    end

    p2_first <= p1_first;
    p2_last <= p1_last;
    p2_feature <= p1_feature;
    p2_quad[0] <= {1'b0, p1_pair[0]} + {1'b0, p1_pair[1]};
    p2_quad[1] <= {1'b0, p1_pair[2]} + {1'b0, p1_pair[3]};

    p3_first <= p2_first;
    p3_last <= p2_last;
    p3_feature <= p2_feature;
    p3_sum <= |group_sum[18:12] ? 12'hFFF : group_sum[11:0];

    p4_first <= p3_first;
    p4_last <= p3_last;
    p4_feature <= p3_feature;
  end

  // running feature total, one-cycle loop
  assign feature_sum = {1'b0, p3_first ? 12'd0 : feature_total} + {1'b0, p3_sum};

  always_ff @(posedge clk) begin
    if (rst) begin
      feature_total <= '0;
    end else if (p3_valid) begin
      feature_total <= feature_sum[12] ? 12'hFFF : feature_sum[11:0];
    end
  end

  // dest of the feature, read at its first group
  assign read_dest = fill_rdata[TABLE_W-1 -: MAP_DEST_W];
  assign unused_read_fields = ^fill_rdata[TABLE_W-MAP_DEST_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      dest <= '0;
      dest_match <= '0;
      dest_mapped <= 1'b0;
    end else if (p4_valid && p4_first) begin
      dest <= read_dest;
      dest_mapped <= read_dest < MAP_DEST_W'(POD_SIZE);
      for (int d = 0; d < POD_SIZE; d++) begin
        dest_match[d] <= read_dest == MAP_DEST_W'(d);
      end
    end
  end

  // previous head of the dest
  always_comb begin
    prior_valid = |(dest_match & head_valid);
    prior_id = '0;
    for (int d = 0; d < POD_SIZE; d++) begin
      prior_id = prior_id | (dest_match[d] ? head_id[d] : '0);
    end
  end

  assign next = prior_valid ? prior_id : p4_feature;
  assign link = p4_valid && p4_last && dest_mapped && feature_total != 12'd0;
  assign count_m1 = FEATURE_W'(feature_total - 12'd1);

  // heads
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else if (batch_start) begin
      head_valid <= '0;
    end else if (link) begin
      head_valid <= head_valid | dest_match;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < POD_SIZE; d++) begin
        head_id[d] <= '0;
      end
    end else if (link) begin
      for (int d = 0; d < POD_SIZE; d++) begin
        if (dest_match[d]) begin
          head_id[d] <= p4_feature;
        end
      end
    end
  end

  for (genvar d = 0; d < POD_SIZE; d++) begin : g_head
    assign batch_heads[12*d +: 12] = {head_valid[d], head_id[d]};
  end

  // running index count, the offset of the next feature
  assign index_sum = {1'b0, index_count} + {1'b0, feature_total};

  always_ff @(posedge clk) begin
    if (rst) begin
      index_count <= '0;
    end else if (batch_start) begin
      index_count <= '0;
    end else if (p4_valid && p4_last) begin
      index_count <= index_sum[12] ? 12'hFFF : index_sum[11:0];
    end
  end

  assign sum_total = index_count;
  assign sum_overflow = index_count > SUM_LIMIT;

  // Reads take the port and a write waits one cycle behind a read. A feature spans at
  // least two groups, so reads are two cycles apart and one pending write is enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else if (link) begin
      write_pending <= 1'b1;
      write_addr <= p4_feature;
      write_data <= {dest, next, index_count[FEATURE_W-1:0], count_m1};
    end else if (fill_write) begin
      write_pending <= 1'b0;
    end
  end

  // table port
  assign fill_read = p3_valid && p3_first;
  assign fill_write = write_pending && !fill_read;
  assign fill_addr = fill_read ? p3_feature : write_addr;
  assign fill_wdata = write_data;

  assign sum_idle = !(p1_valid || p2_valid || p3_valid || p4_valid || write_pending);

  assert property (@(posedge clk) disable iff (rst) !link || !write_pending || fill_write);

endmodule
