// Run scheduler. It takes a batch from the prefix sum, visits the destinations with a
// valid list head in order and walks each list through the pack port of the feature
// table, one feature per cycle and one more cycle at the end of each list, turning every
// feature into a run descriptor. In a flush
// batch a destination's last run carries a tail, and a destination without runs but with
// a partial line gets a tail of its own, and the batch ends with one marker per slice.
// Descriptors wait in a four-entry FIFO and leave it only when their send-buffer lines
// fit the slice's banks, which we track here with the same counting rule as the slice.
module run_scheduler
  import jpe_pkg::DESTS_PER_SLICE, jpe_pkg::SLICES, jpe_pkg::POD_SIZE, jpe_pkg::DEST_W, jpe_pkg::SLICE_W,
    jpe_pkg::FEATURE_W, jpe_pkg::TABLE_W, jpe_pkg::MAP_DEST_W, jpe_pkg::KIND_RUN, jpe_pkg::KIND_TAIL,
    jpe_pkg::KIND_MARKER;
(
  input  logic                          clk,
  input  logic                          rst,

  // batch hand-off
  input  logic                          batch_valid,
  input  logic                          batch_bank,
  input  logic                          batch_flush,
  input  logic                          batch_empty,
  input  logic [POD_SIZE*12-1:0]        batch_heads,
  output logic                          batch_take,
  output logic                          pack_done,

  // feature table pack port
  output logic                          pack_bank,
  output logic                          pack_read,
  output logic                          pack_follow,
  output logic [FEATURE_W-1:0]          pack_addr,
  input  logic [TABLE_W-1:0]            pack_rdata,

  // descriptors to the key reader
  output logic                          desc_valid,
  output logic                          desc_present,
  input  logic                          desc_ready,
  output logic [1:0]                    desc_kind,
  output logic [DEST_W-1:0]             desc_dest,
  output logic [SLICE_W-1:0]            desc_slice,
  output logic                          desc_bank,
  output logic [FEATURE_W-1:0]          desc_offset,
  output logic [FEATURE_W:0]            desc_count,
  output logic                          desc_tail,
  output logic                          desc_preread,

  // drained banks from the slices
  input  logic [SLICES-1:0]             bank_free
);

  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int LINES_W = 9;
  localparam int ROOM_W = 10;
  localparam int BANK_LINES = 256;

  // feature-table word fields
  localparam int COUNT_LSB = 0;
  localparam int OFFSET_LSB = FEATURE_W;
  localparam int NEXT_LSB = 2 * FEATURE_W;
  localparam int DEST_LSB = 3 * FEATURE_W;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_START,
    WALK_PRIME,
    WALK_LISTS,
    WALK_MARKERS
  } walk_state_t;

  // lowest set bit as a one-hot vector, through a log-depth prefix OR
  function automatic logic [POD_SIZE-1:0] lowest_bit(input logic [POD_SIZE-1:0] mask);
    logic [POD_SIZE-1:0] below;
    below = mask << 1;
    for (int span = 1; span < POD_SIZE; span = span * 2) begin
      below = below | (below << span);
    end
    lowest_bit = mask & ~below;
  endfunction

  function automatic logic [ROOM_W-1:0] room_for(input logic [1:0] closed, input logic [7:0] lines);
    case (closed)
      2'd0: room_for = ROOM_W'(2 * BANK_LINES) - ROOM_W'(lines);
      2'd1: room_for = ROOM_W'(BANK_LINES) - ROOM_W'(lines);
      default: room_for = '0;
    endcase
  endfunction

  function automatic logic [SLICE_W-1:0] slice_of(input logic [DEST_W-1:0] dest);
    slice_of = SLICE_W'(dest / DEST_W'(DESTS_PER_SLICE));
  endfunction

  walk_state_t                 state;
  logic                        batch_bank_q;
  logic                        batch_flush_q;
  logic [FEATURE_W-1:0]        head_id [POD_SIZE];
  logic [POD_SIZE-1:0]         head_runs;
  logic [2:0]                  fill [POD_SIZE];
  logic [POD_SIZE-1:0]         fill_nonzero;
  logic [POD_SIZE-1:0]         pending;
  logic [SLICE_W-1:0]          marker_slice;

  logic [POD_SIZE-1:0]         start_heads;
  logic [POD_SIZE-1:0]         start_mask;
  logic                        pick_fill;
  logic                        pick_valid;
  logic [POD_SIZE-1:0]         pick;
  logic [DEST_W-1:0]           pick_dest;
  logic [FEATURE_W-1:0]        pick_head;
  logic [1:0]                  pick_kind;

  logic                        ahead_used;
  logic                        ahead_take;
  logic                        ahead_fill;
  logic [1:0]                  ahead_valid;
  logic [1:0][DEST_W-1:0]      ahead_dest;
  logic [1:0][1:0]             ahead_kind;
  logic [1:0][FEATURE_W-1:0]   ahead_head;
  logic                        next_valid;
  logic [DEST_W-1:0]           next_dest;
  logic [1:0]                  next_kind;
  logic [FEATURE_W-1:0]        next_head;

  logic                        cursor_valid;
  logic [DEST_W-1:0]           cursor_dest;
  logic [FEATURE_W-1:0]        cursor_addr;

  logic                        read_valid;
  logic [1:0]                  read_kind;
  logic [DEST_W-1:0]           read_dest;
  logic [FEATURE_W-1:0]        read_addr;
  logic                        read_bank;
  logic                        read_flush;

  logic                        push_valid;
  logic [1:0]                  push_kind;
  logic [DEST_W-1:0]           push_dest;
  logic                        push_bank;
  logic                        push_flush;
  logic                        push_end;
  logic [FEATURE_W-1:0]        push_offset;
  logic [FEATURE_W-1:0]        push_count_m1;

  logic [FEATURE_W-1:0]        word_next;
  logic                        word_live;
  logic                        list_end;
  logic                        list_continue;
  logic                        take_next;
  logic                        take_marker;
  logic                        step_valid;
  logic [1:0]                  step_kind;
  logic [DEST_W-1:0]           step_dest;
  logic [FEATURE_W-1:0]        spare_addr;
  logic [2:0]                  reserved;
  logic                        step_room;
  logic                        step_go;

  logic [2:0]                  push_fill;
  logic [FEATURE_W+1:0]        push_total;
  logic                        push_tail;
  logic [LINES_W-1:0]          push_lines;
  logic                        push_misaligned;
  logic                        push_multi_line;
  logic                        push_first_cross;
  logic                        push_preread;
  logic [FEATURE_W:0]          push_count;

  logic [1:0]                  queue_kind [DEPTH];
  logic [DEST_W-1:0]           queue_dest [DEPTH];
  logic [SLICE_W-1:0]          queue_slice [DEPTH];
  logic                        queue_bank [DEPTH];
  logic [FEATURE_W-1:0]        queue_offset [DEPTH];
  logic [FEATURE_W:0]          queue_count [DEPTH];
  logic                        queue_tail [DEPTH];
  logic                        queue_preread [DEPTH];
  logic [LINES_W-1:0]          queue_lines [DEPTH];
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W:0]              queue_used;
  logic                        queue_empty;
  logic [LINES_W-1:0]          head_lines;
  logic                        head_fits;
  logic                        pop;

  logic [SLICES-1:0][7:0]              open_lines;
  logic [SLICES-1:0][1:0]              closed_banks;
  logic [SLICES-1:0][ROOM_W-1:0]       room;
  logic [SLICES-1:0]                   slice_pop;
  logic [SLICES-1:0][ROOM_W-1:0]       taken_total;
  logic [SLICES-1:0][7:0]              taken_lines;
  logic [SLICES-1:0]                   taken_close;
  logic [SLICES-1:0][1:0]              taken_closed;
  logic [SLICES-1:0][1:0]              kept_closed;
  logic [SLICES-1:0][ROOM_W-1:0]       taken_room;
  logic [SLICES-1:0][ROOM_W-1:0]       kept_room;

  // batch start
  always_comb begin
    for (int d = 0; d < POD_SIZE; d++) begin
      start_heads[d] = batch_heads[12*d+11] && !batch_empty;
      fill_nonzero[d] = fill[d] != 3'd0;
    end
  end

  assign start_mask = start_heads | (batch_flush ? fill_nonzero : '0);
  assign batch_take = state == WALK_IDLE && batch_valid;

  // list step
  // While a run's word is on the pack port, its next field is read at once, before the
  // compare has decided whether the list goes on. The feature table takes that address
  // from its own macro output (pack_follow), so the loop is one multiplexer long and no
  // read decision waits for the read data. At the end of a list the extra read repeats
  // the last feature and is dropped, which costs one cycle per destination.
  assign word_next = pack_rdata[NEXT_LSB +: FEATURE_W];
  assign word_live = read_valid && read_kind == KIND_RUN;
  assign list_end = word_next == read_addr;
  assign list_continue = word_live && !list_end;
  assign take_next = !word_live && !cursor_valid && state == WALK_LISTS;
  assign take_marker = (take_next && !next_valid) || state == WALK_MARKERS;
  assign spare_addr = cursor_valid ? cursor_addr : next_head;
  assign pack_addr = word_live ? word_next : spare_addr;
  assign pack_follow = word_live;

  always_comb begin
    step_valid = 1'b1;
    step_kind = KIND_RUN;
    step_dest = read_dest;
    if (word_live) begin
      step_kind = KIND_RUN;
      step_dest = read_dest;
    end else if (cursor_valid) begin
      step_kind = KIND_RUN;
      step_dest = cursor_dest;
    end else if (take_marker) begin
      step_kind = KIND_MARKER;
      step_dest = DEST_W'(marker_slice * DESTS_PER_SLICE);
    end else if (take_next) begin
      step_kind = next_kind;
      step_dest = next_dest;
    end else begin
      step_valid = 1'b0;
    end
  end

  // A step goes ahead only when the FIFO has room for it and for the two items still in
  // the read and push stages, so nothing after the pack read ever stalls.
  assign reserved = queue_used + 3'(read_valid) + 3'(push_valid);
  assign step_room = reserved < 3'(DEPTH);
  assign step_go = step_valid && step_room;
  assign pack_read = step_go && step_kind == KIND_RUN;
  assign pack_bank = batch_bank_q;

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_IDLE;
      marker_slice <= '0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (batch_valid) begin
            state <= WALK_START;
          end
        end
        WALK_START: begin
          state <= WALK_PRIME;
        end
        WALK_PRIME: begin
          state <= WALK_LISTS;
        end
        WALK_LISTS: begin
          if (step_go && take_marker) begin
            state <= WALK_MARKERS;
            marker_slice <= marker_slice + 1'b1;
          end
        end
        WALK_MARKERS: begin
          if (step_go) begin
            marker_slice <= marker_slice + 1'b1;
            if (marker_slice == SLICE_W'(SLICES - 1)) begin
              state <= WALK_IDLE;
              marker_slice <= '0;
            end
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  // batch copy
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_bank_q <= 1'b0;
      batch_flush_q <= 1'b0;
      head_runs <= '0;
    end else if (batch_take) begin
      batch_bank_q <= batch_bank;
      batch_flush_q <= batch_flush;
      head_runs <= start_heads;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < POD_SIZE; d++) begin
      if (batch_take) begin
        head_id[d] <= batch_heads[12*d +: FEATURE_W];
      end
    end
  end

  // next destinations to visit
  // The lowest pending destination is first picked as a one-hot vector, then its head is
  // selected into a two-entry look-ahead. Taking the front entry only sets ahead_used,
  // and the shift and refill happen one cycle later while next_* already points past the
  // taken entry.
  assign pick_fill = ahead_fill || !pick_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick <= '0;
      pending <= '0;
    end else if (batch_take) begin
      pick_valid <= 1'b0;
      pending <= start_mask;
    end else if (pick_fill) begin
      pick_valid <= pending != '0;
      pick <= lowest_bit(pending);
      pending <= pending & ~lowest_bit(pending);
    end
  end

  always_comb begin
    pick_dest = '0;
    pick_head = '0;
    for (int d = 0; d < POD_SIZE; d++) begin
      pick_dest = pick_dest | (pick[d] ? DEST_W'(d) : '0);
      pick_head = pick_head | (pick[d] ? head_id[d] : '0);
    end
  end

  assign pick_kind = (pick & head_runs) != '0 ? KIND_RUN : KIND_TAIL;
  assign ahead_take = step_go && take_next && next_valid;
  assign ahead_fill = ahead_used || !ahead_valid[0] || !ahead_valid[1];
  assign next_valid = ahead_used ? ahead_valid[1] : ahead_valid[0];
  assign next_dest = ahead_used ? ahead_dest[1] : ahead_dest[0];
  assign next_kind = ahead_used ? ahead_kind[1] : ahead_kind[0];
  assign next_head = ahead_used ? ahead_head[1] : ahead_head[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_used <= 1'b0;
      ahead_valid <= '0;
    end else if (batch_take) begin
      ahead_used <= 1'b0;
      ahead_valid <= '0;
    end else begin
      ahead_used <= ahead_take;
      if (ahead_used) begin
        ahead_valid <= {pick_valid, ahead_valid[1]};
      end else if (!ahead_valid[0]) begin
        ahead_valid[0] <= pick_valid;
      end else if (!ahead_valid[1]) begin
        ahead_valid[1] <= pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_used) begin
      ahead_dest <= {pick_dest, ahead_dest[1]};
      ahead_kind <= {pick_kind, ahead_kind[1]};
      ahead_head <= {pick_head, ahead_head[1]};
    end else if (!ahead_valid[0]) begin
      ahead_dest[0] <= pick_dest;
      ahead_kind[0] <= pick_kind;
      ahead_head[0] <= pick_head;
    end else if (!ahead_valid[1]) begin
      ahead_dest[1] <= pick_dest;
      ahead_kind[1] <= pick_kind;
      ahead_head[1] <= pick_head;
    end
  end

  // held list position while the FIFO is short of room
  always_ff @(posedge clk) begin
    if (rst) begin
      cursor_valid <= 1'b0;
      cursor_dest <= '0;
      cursor_addr <= '0;
    end else if (step_go) begin
      cursor_valid <= 1'b0;
    end else if (list_continue) begin
      cursor_valid <= 1'b1;
      cursor_dest <= read_dest;
      cursor_addr <= word_next;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_kind <= KIND_RUN;
      read_dest <= '0;
      read_addr <= '0;
      read_bank <= 1'b0;
      read_flush <= 1'b0;
    end else begin
      read_valid <= step_go && !(word_live && list_end);
      if (step_go) begin
        read_kind <= step_kind;
        read_dest <= step_dest;
        read_addr <= pack_addr;
        read_bank <= batch_bank_q;
        read_flush <= batch_flush_q;
      end
    end
  end

  // push stage
  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
      push_kind <= KIND_RUN;
      push_dest <= '0;
      push_bank <= 1'b0;
      push_flush <= 1'b0;
      push_end <= 1'b0;
      push_offset <= '0;
      push_count_m1 <= '0;
    end else begin
      push_valid <= read_valid;
      if (read_valid) begin
        push_kind <= read_kind;
        push_dest <= read_dest;
        push_bank <= read_bank;
        push_flush <= read_flush;
        push_end <= list_end;
        push_offset <= pack_rdata[OFFSET_LSB +: FEATURE_W];
        push_count_m1 <= pack_rdata[COUNT_LSB +: FEATURE_W];
      end
    end
  end

  // lines and fill of the pushed item
  assign push_fill = fill[push_dest];
  assign push_total = (FEATURE_W+2)'(push_fill) + (FEATURE_W+2)'(push_count_m1) + 1'b1;
  assign push_tail = push_flush && push_end && push_total[2:0] != 3'd0;
  assign push_count = (FEATURE_W+1)'(push_count_m1) + 1'b1;

  // The first line of a misaligned run needs two index lines whenever the run goes past
  // the end of its first index line, so the key reader reads that line before issue.
  assign push_misaligned = push_offset[2:0] != 3'd0;
  assign push_multi_line = push_count_m1[FEATURE_W-1:3] != '0;
  assign push_first_cross = 4'(push_offset[2:0]) + 4'(push_count_m1[2:0]) >= 4'd8;
  assign push_preread = push_misaligned && (push_multi_line || push_first_cross);

  always_comb begin
    case (push_kind)
      KIND_RUN: begin
        push_lines = LINES_W'(push_total[FEATURE_W+1:3]) + LINES_W'(push_tail);
      end
      KIND_TAIL: begin
        push_lines = LINES_W'(1);
      end
      default: begin
        push_lines = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < POD_SIZE; d++) begin
      if (rst) begin
        fill[d] <= 3'd0;
      end else if (push_valid && push_dest == DEST_W'(d)) begin
        if (push_kind == KIND_RUN && !push_tail) begin
          fill[d] <= push_total[2:0];
        end else if (push_kind != KIND_MARKER) begin
          fill[d] <= 3'd0;
        end
      end
    end
  end

  // descriptor FIFO
  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_kind[write_ptr] <= push_kind;
      queue_dest[write_ptr] <= push_dest;
      queue_slice[write_ptr] <= slice_of(push_dest);
      queue_bank[write_ptr] <= push_bank;
      queue_offset[write_ptr] <= push_offset;
      queue_count[write_ptr] <= push_count;
      queue_tail[write_ptr] <= push_kind == KIND_RUN && push_tail;
      queue_preread[write_ptr] <= push_kind == KIND_RUN && push_preread;
      queue_lines[write_ptr] <= push_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_used <= '0;
    end else begin
      if (push_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      queue_used <= queue_used + (PTR_W+1)'(push_valid) - (PTR_W+1)'(pop);
    end
  end

  assign queue_empty = queue_used == '0;
  assign desc_kind = queue_kind[read_ptr];
  assign desc_dest = queue_dest[read_ptr];
  assign desc_slice = queue_slice[read_ptr];
  assign desc_bank = queue_bank[read_ptr];
  assign desc_offset = queue_offset[read_ptr];
  assign desc_count = queue_count[read_ptr];
  assign desc_tail = queue_tail[read_ptr];
  assign desc_preread = queue_preread[read_ptr];
  assign head_lines = queue_lines[read_ptr];

  // bank gating
  assign head_fits = ROOM_W'(head_lines) <= room[desc_slice];
  assign desc_present = !queue_empty;
  assign desc_valid = desc_present && head_fits;
  assign pop = desc_valid && desc_ready;

  // Send-buffer accounting per slice, counted at issue. The open bank's line count wraps
  // at 256 lines, which closes it, and closed_banks counts closed banks not yet drained
  // (two when the slice has nowhere to write). Issue runs ahead of the slice's writes, so
  // a bank_free pulse always finds the bank already closed here. One item never closes
  // two banks, because markers empty the open bank at every batch end and a batch brings
  // at most 2048 indices, seven per destination carried over and one tail per destination.
  // Both outcomes are prepared per slice, so the late pop only selects between them.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_pop[s] = pop && desc_slice == SLICE_W'(s);
      taken_total[s] = ROOM_W'(open_lines[s]) + ROOM_W'(head_lines);
      taken_lines[s] = taken_total[s][7:0];
      taken_close[s] = taken_total[s][8];
      if (desc_kind == KIND_MARKER) begin
        taken_lines[s] = '0;
        taken_close[s] = open_lines[s] != '0;
      end
      kept_closed[s] = closed_banks[s] - 2'(bank_free[s]);
      taken_closed[s] = kept_closed[s] + 2'(taken_close[s]);
      kept_room[s] = room_for(kept_closed[s], open_lines[s]);
      taken_room[s] = room_for(taken_closed[s], taken_lines[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rst) begin
        open_lines[s] <= '0;
        closed_banks[s] <= '0;
        room[s] <= ROOM_W'(2 * BANK_LINES);
      end else if (slice_pop[s]) begin
        open_lines[s] <= taken_lines[s];
        closed_banks[s] <= taken_closed[s];
        room[s] <= taken_room[s];
      end else begin
        closed_banks[s] <= kept_closed[s];
        room[s] <= kept_room[s];
      end
    end
  end

  // end of the batch's index reads
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_done <= 1'b0;
    end else begin
      pack_done <= pop && desc_kind == KIND_MARKER && desc_slice == SLICE_W'(SLICES - 1);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst) !(push_valid && queue_used == (PTR_W+1)'(DEPTH) && !pop))
    else $error("descriptor FIFO overflow");

  assert property (@(posedge clk) disable iff (rst) !(push_valid && push_kind == KIND_TAIL && push_fill == 3'd0))
    else $error("tail for destination %0d without a partial line", push_dest);

  assert property (@(posedge clk) disable iff (rst) !(word_live && pack_rdata[DEST_LSB +: MAP_DEST_W] != MAP_DEST_W'(read_dest)))
    else $error("feature %0d does not belong to destination %0d", read_addr, read_dest);

  assert property (@(posedge clk) disable iff (rst) !(ahead_used && !ahead_valid[1] && pick_valid))
    else $error("destination look-ahead out of order");

  for (genvar s = 0; s < SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) !(bank_free[s] && closed_banks[s] == 2'd0))
      else $error("slice %0d freed a bank that was not closed", s);

    assert property (@(posedge clk) disable iff (rst) closed_banks[s] != 2'd3)
      else $error("slice %0d has more than two closed banks", s);

    assert property (@(posedge clk) disable iff (rst) !(slice_pop[s] && taken_total[s][9]))
      else $error("slice %0d item closes two banks at once", s);
  end

endmodule
