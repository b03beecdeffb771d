// Key reader. It issues one pipeline slot per cycle from the current descriptor (every
// line of a run, a tail or a marker) and reads the run's index lines from the index store,
// then rotates each pair of adjacent index lines right by the run's offset mod 8 lanes so
// that the run starts at lane 0. When a misaligned run's first line spans two index lines,
// the first index line is read one cycle before the first slot, either in a bubble or in
// the last slot of the previous item if that slot does not need the read port.
module key_reader
  import jpe_pkg::DEST_W, jpe_pkg::SLICE_W, jpe_pkg::FEATURE_W, jpe_pkg::INDEX_ADDR_W, jpe_pkg::LANES,
    jpe_pkg::LANE_W, jpe_pkg::LINE_W, jpe_pkg::LANE_COUNT_W, jpe_pkg::KIND_RUN, jpe_pkg::KIND_TAIL;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // descriptors from the run scheduler
  input  logic                          desc_valid,
  input  logic                          desc_present,
  output logic                          desc_ready,
  input  logic [1:0]                    desc_kind,
  input  logic [DEST_W-1:0]             desc_dest,
  input  logic [SLICE_W-1:0]            desc_slice,
  input  logic                          desc_bank,
  input  logic [FEATURE_W-1:0]          desc_offset,
  input  logic [FEATURE_W:0]            desc_count,
  input  logic                          desc_tail,
  input  logic                          desc_preread,

  // index store read port
  output logic                          read_bank,
  output logic                          read_enable,
  output logic [INDEX_ADDR_W-1:0]       read_addr,
  input  logic [LINE_W-1:0]             read_rdata,

  // slot issue, cycle 0 of the send-buffer latency
  output logic                          issue,
  output logic [SLICE_W-1:0]            issue_slice,
  output logic [1:0]                    issue_kind,

  // rotated line, three cycles after issue
  output logic                          line_valid,
  output logic [1:0]                    line_kind,
  output logic [DEST_W-1:0]             line_dest,
  output logic [LANE_COUNT_W-1:0]       line_lanes,
  output logic [LINE_W-1:0]             line_data
);

  localparam int LEFT_W = INDEX_ADDR_W;

  // current item
  logic                        item_valid;
  logic [1:0]                  item_kind;
  logic [DEST_W-1:0]           item_dest;
  logic [SLICE_W-1:0]          item_slice;
  logic                        item_bank;
  logic [INDEX_ADDR_W-1:0]     item_addr;
  logic [2:0]                  item_rotate;
  logic                        item_pair;
  logic                        item_bubble;
  logic                        item_tail;
  logic                        item_spare_read;
  logic [LEFT_W-1:0]           item_left;
  logic [LANE_COUNT_W-1:0]     item_last_lanes;

  logic                        slot_last;
  logic                        port_spare;
  logic                        accept;
  logic                        preread_now;
  logic [FEATURE_W-1:0]        count_m1;
  logic [LANE_COUNT_W-1:0]     slot_lanes;

  // pipeline after issue
  logic                        stage1_valid;
  logic [1:0]                  stage1_kind;
  logic [DEST_W-1:0]           stage1_dest;
  logic [LANE_COUNT_W-1:0]     stage1_lanes;
  logic [2:0]                  stage1_rotate;
  logic                        stage1_pair;
  logic                        stage1_shift;

  logic                        stage2_valid;
  logic [1:0]                  stage2_kind;
  logic [DEST_W-1:0]           stage2_dest;
  logic [LANE_COUNT_W-1:0]     stage2_lanes;
  logic                        stage2_load;
  logic                        data_clk;
  logic [LINE_W-1:0]           data_line;
  logic [LINE_W-1:0]           first_line;
  logic                        line_clk;

  logic [2*LINE_W-1:0]         line_pair;
  logic [LINE_W-1:0]           rotated;

  // slot control
  assign issue = item_valid && !item_bubble;
  assign issue_slice = item_slice;
  assign issue_kind = item_kind;
  assign slot_last = issue && (item_kind != KIND_RUN || (item_left == '0 && !item_tail));
  assign desc_ready = !item_valid || slot_last;
  assign accept = desc_valid && desc_ready;

  // The last line of a pair-rotated run gets nothing from the index line read in its slot
  // when the run ends inside the line already held, so the port is free for a pre-read.
  // The pre-read does not wait for bank gating, because a wasted read is harmless: the
  // next pair-rotated line always has its own read in the cycle before it.
  assign port_spare = !item_valid || item_kind != KIND_RUN || item_spare_read;
  assign preread_now = desc_present && desc_ready && desc_preread && port_spare;

  assign read_enable = preread_now || (item_valid && item_kind == KIND_RUN);
  assign read_addr = preread_now ? desc_offset[FEATURE_W-1:3] : item_addr;
  assign read_bank = preread_now ? desc_bank : item_bank;

  always_comb begin
    if (item_kind != KIND_RUN) begin
      slot_lanes = '0;
    end else if (item_left != '0) begin
      slot_lanes = LANE_COUNT_W'(LANES);
    end else begin
      slot_lanes = item_last_lanes;
    end
  end

  // current item
  assign count_m1 = FEATURE_W'(desc_count - 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
      item_kind <= KIND_RUN;
      item_bubble <= 1'b0;
      item_tail <= 1'b0;
      item_left <= '0;
    end else if (accept) begin
      item_valid <= 1'b1;
      item_kind <= desc_kind;
      item_bubble <= desc_preread && !preread_now;
      item_tail <= desc_kind == KIND_RUN && desc_tail;
      item_left <= count_m1[FEATURE_W-1:3];
    end else if (item_valid) begin
      if (item_bubble) begin
        item_bubble <= 1'b0;
      end else if (item_kind == KIND_RUN && item_left != '0) begin
        item_left <= item_left - 1'b1;
      end else if (item_kind == KIND_RUN && item_tail) begin
        item_kind <= KIND_TAIL;
        item_tail <= 1'b0;
      end else begin
        item_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_dest <= '0;
      item_slice <= '0;
      item_bank <= 1'b0;
      item_addr <= '0;
      item_rotate <= '0;
      item_pair <= 1'b0;
      item_spare_read <= 1'b0;
      item_last_lanes <= '0;
    end else if (accept) begin
      item_dest <= desc_dest;
      item_slice <= desc_slice;
      item_bank <= desc_bank;
      item_addr <= desc_offset[FEATURE_W-1:3] + INDEX_ADDR_W'(preread_now);
      item_rotate <= desc_offset[2:0];
      item_pair <= desc_preread;
      item_spare_read <= desc_preread && 4'(desc_offset[2:0]) + 4'(count_m1[2:0]) < 4'd8;
      item_last_lanes <= LANE_COUNT_W'(count_m1[2:0]) + 1'b1;
    end else if (read_enable) begin
      item_addr <= item_addr + 1'b1;
    end
  end

  // slot register, index line at the macro output
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_shift <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_shift <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_kind <= KIND_RUN;
      stage1_dest <= '0;
      stage1_lanes <= '0;
      stage1_rotate <= '0;
      stage1_pair <= 1'b0;
    end else if (issue) begin
      stage1_kind <= item_kind;
      stage1_dest <= item_dest;
      stage1_lanes <= slot_lanes;
      stage1_rotate <= item_rotate;
      stage1_pair <= item_pair;
    end
  end

  // read data registers
  // data_line takes every index line read. first_line is the low line of the rotated pair:
  // for a pair-rotated slot the index line read in the cycle before (the previous
  // data_line, since reads come in consecutive cycles within a pair-rotated run), else
  // the line just read. A run slot always reads, so both registers load in the cycle
  // that the slot's select registers load, and the pair choice is made ahead of the
  // registers rather than behind them. The registers are clock-gated, so the macro output
  // reaches data_line through the bank multiplexer alone and first_line through one
  // multiplexer more.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage1_shift),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_line <= read_rdata;
    first_line <= stage1_pair ? data_line : read_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_load <= 1'b0;
      stage2_kind <= KIND_RUN;
      stage2_dest <= '0;
      stage2_lanes <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_load <= stage1_valid && stage1_kind == KIND_RUN;
      if (stage1_valid) begin
        stage2_kind <= stage1_kind;
        stage2_dest <= stage1_dest;
        stage2_lanes <= stage1_lanes;
      end
    end
  end

  // rotation
  // Each lane keeps its own copy of the rotate select, so that no select flop drives more
  // than one lane of the multiplexer.
  assign line_pair = {data_line, first_line};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] rotate;

    (* keep *)
    always_ff @(posedge clk) begin
      if (stage1_valid) begin
        rotate <= stage1_rotate;
      end
    end

    assign rotated[lane*LANE_W +: LANE_W] = line_pair[(lane + 32'(rotate))*LANE_W +: LANE_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
      line_kind <= KIND_RUN;
      line_dest <= '0;
      line_lanes <= '0;
    end else begin
      line_valid <= stage2_valid;
      if (stage2_valid) begin
        line_kind <= stage2_kind;
        line_dest <= stage2_dest;
        line_lanes <= stage2_lanes;
      end
    end
  end

  // rotated line, loaded for run lines only
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= rotated;
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) line_valid == $past(issue, 3))
    else $error("rotated line not three cycles after its issue");

  assert property (@(posedge clk) disable iff (rst) !(line_valid && line_kind != $past(issue_kind, 3)))
    else $error("rotated line kind differs from its issue");

  assert property (@(posedge clk) disable iff (rst) !(item_valid && item_pair && !item_bubble && !$past(read_enable)))
    else $error("pair-rotated line without the index line before it");

endmodule
