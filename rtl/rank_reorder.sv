// Reorder buffer and reader for the return beats of one slice.
// Link beats land in their rank's region of the buffer, in a register FIFO when the rank is being read and the
// beat is needed in this turn, or go straight to the output. For each sample the reader sends RET_VECTORS[r]
// vectors of every rank r in rank order, taking the region first, then the FIFO, then the bypass. Once a turn
// has no region beats left the port is free, and the link may then refill the next turn's region.
// Every beat on mrg_* is taken by the merge, and a beat is sent only two cycles after mrg_ready was 1.
// While cfg_enable is 0 the reader starts no vector of its own, and a restart is passed to the merge as a
// token beat (mrg_end without mrg_last) behind the last beat of the stopped read-out.
module rank_reorder
  import jpe_pkg::*;
#(
  parameter  int STREAM_BEATS = 24,
  localparam int REGION_VECTORS = REGION_BEATS / VEC_BEATS,
  localparam int BEATS_W = $clog2(REGION_VECTORS * VEC_BEATS + 1),
  localparam int STREAM_W = $clog2(STREAM_BEATS + 1),
  localparam int NEED_W = RET_VECTORS_W + $clog2(VEC_BEATS)
) (
  input  logic                                     core_clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // settings
  input  logic                                     cfg_enable,
  input  logic [DESTS_PER_SLICE*RET_VECTORS_W-1:0] cfg_ret_vectors,

  // captured link beats
  input  logic                                     link_valid,
  input  logic [LINE_W-1:0]                        link_data,
  input  logic [RANK_W-1:0]                        link_rank,
  input  logic [BEATS_W-1:0]                       turn_outstanding,
  input  logic                                     next_fits,
  input  logic                                     link_up,

  // reader state for the credits
  output logic                                     vector_done,
  output logic [RANK_W-1:0]                        vector_rank,
  output logic                                     turn_active,
  output logic [RANK_W-1:0]                        turn_rank,
  output logic [NEED_W-1:0]                        turn_missing,
  output logic [STREAM_W-1:0]                      stream_count,
  output logic                                     refill_ok,
  output logic                                     stream_refill_ok,
  output logic [RANK_W-1:0]                        next_turn_rank,
  output logic                                     read_stopped,
  output logic                                     turn_standing,
  input  logic                                     stand_credit,

  // merged stream
  output logic                                     mrg_valid,
  input  logic                                     mrg_ready,
  output logic [LINE_W-1:0]                        mrg_data,
  output logic [RANK_W-1:0]                        mrg_rank,
  output logic                                     mrg_last,
  output logic                                     mrg_end
);

  localparam int RANKS = DESTS_PER_SLICE;
  localparam int REGION_SIZE = REGION_VECTORS * VEC_BEATS;
  localparam int PTR_W = $clog2(REGION_SIZE);
  localparam int ADDR_W = 8;
  localparam int VEC_W = $clog2(VEC_BEATS);
  localparam int SUM_W = BEATS_W + 1;
  localparam int BEAT_W = LINE_W + RANK_W + 2;
  localparam int QUEUE_BEATS = 2;
  localparam int QUEUE_W = $clog2(QUEUE_BEATS + 1);
  localparam int WAIT_CYCLES = 15;
  localparam int WAIT_W = $clog2(WAIT_CYCLES + 1);

  // settings
  logic [RANKS-1:0][RET_VECTORS_W-1:0] vectors_q;
  logic [1:0]                          enable_delay;
  logic                                enable_q;
  logic [RANKS-1:0]                    active_q;
  logic                                any_active_q;
  logic [RANK_W-1:0]                   first_rank;
  logic [RANK_W-1:0]                   last_rank;
  logic [RANK_W-1:0]                   first_rank_q;
  logic [RANK_W-1:0]                   last_rank_q;

  // turn
  logic [RANK_W-1:0]       next_rank;
  logic [RANK_W-1:0]       next_rank_q;
  logic [NEED_W-1:0]       need;
  logic [NEED_W-1:0]       need_less;
  logic [BEATS_W-1:0]      region_turn_more;
  logic [BEATS_W-1:0]      region_turn_less;
  logic [NEED_W-1:0]       missing_less;
  logic                    missing_any;
  logic [BEATS_W-1:0]      region_turn;
  logic                    stream_mode;
  logic                    turn_done;
  logic                    turn_start;
  logic                    vector_end;
  logic                    sample_vector;
  logic                    vector_open;
  logic                    read_on;
  logic                    part_done;
  logic                    restart;
  logic                    token;
  logic [RANK_W-1:0]       start_rank;
  logic [NEED_W-1:0]       start_need;
  logic [4:0][NEED_W:0]    start_need_step;
  logic [BEATS_W-1:0]      start_count;
  logic [4:0][BEATS_W-1:0] early_count;
  logic [4:0][NEED_W:0]    early_difference;
  logic [4:0][BEATS_W-1:0] early_turn_region;
  logic [4:0][NEED_W-1:0]  early_missing;
  logic [4:0][BEATS_W-1:0] early_turn_region_q;
  logic [4:0][NEED_W-1:0]  early_missing_q;
  logic [4:0]              early_missing_any;
  logic [4:0]              early_missing_any_q;
  logic [2:0]              start_missing_any;
  logic [1:0]              start_change_q;
  logic [RANK_W-1:0]       start_rank_q;
  logic [2:0][BEATS_W-1:0] start_turn_region;
  logic [2:0][NEED_W-1:0]  start_missing;
  logic                    start_write;
  logic                    start_read;
  logic [1:0]              start_pick;

  // regions
  logic [RANKS-1:0][BEATS_W-1:0] region_count;
  logic [RANKS-1:0][BEATS_W-1:0] region_count_more;
  logic [RANKS-1:0][BEATS_W-1:0] region_count_less;
  logic [RANKS-1:0]              region_write;
  logic [RANKS-1:0][PTR_W-1:0]   write_ptr;
  logic [RANKS-1:0][PTR_W-1:0]   read_ptr;
  logic [ADDR_W-1:0]             write_addr;
  logic [ADDR_W-1:0]             read_addr;
  logic                          ram_ce;
  logic                          ram_we;
  logic [ADDR_W-1:0]             ram_addr;
  logic [LINE_W-1:0]             ram_rdata;

  // routing and issue
  logic              link_current;
  logic              current_keep;
  logic              arrive_needed;
  logic              room_free;
  logic              room;
  logic              bypass;
  logic              to_stream;
  logic              to_region;
  logic              read_region;
  logic              pop_stream;
  logic              issue;
  logic [LINE_W-1:0] stream_head;
  logic              stream_empty;

  // output
  logic               pipe_valid;
  logic               pipe_from_ram;
  logic [LINE_W-1:0]  pipe_data;
  logic [RANK_W-1:0]  pipe_rank;
  logic               pipe_last;
  logic               pipe_end;
  logic               pipe_enable;
  logic               pipe_clk;
  logic               out_clk;
  logic [BEAT_W-1:0]  queue_head;
  logic [QUEUE_W-1:0] queue_count;
  logic               queue_empty;
  logic               queue_pop;
  logic [QUEUE_W:0]   queue_level;
  logic               ready_q;
  logic [WAIT_W-1:0]  wait_count;
  logic               link_turn;
  logic [WAIT_W-1:0]  stand_count;

  // settings capture
  always_ff @(posedge core_clk) begin
    if (rst) begin
      vectors_q <= '0;
      enable_delay <= '0;
      active_q <= '0;
      any_active_q <= 1'b0;
      first_rank_q <= '0;
      last_rank_q <= '0;
    end else begin
      vectors_q <= cfg_ret_vectors;
      enable_delay <= {enable_delay[0], cfg_enable};
      for (int r = 0; r < RANKS; r++) begin
        active_q[r] <= vectors_q[r] != '0;
      end
      any_active_q <= |active_q;
      first_rank_q <= first_rank;
      last_rank_q <= last_rank;
    end
  end

  // The enable follows the settings pipeline. Its first stage is the register in the merge that drives cfg_enable.
  assign enable_q = enable_delay[1];

  always_comb begin
    first_rank = '0;
    last_rank = '0;
    for (int r = RANKS - 1; r >= 0; r--) begin
      if (active_q[r]) begin
        first_rank = RANK_W'(r);
      end
    end
    for (int r = 0; r < RANKS; r++) begin
      if (active_q[r]) begin
        last_rank = RANK_W'(r);
      end
    end
  end

  // next active rank, wrapping to the next sample
  always_comb begin
    next_rank = first_rank_q;
    for (int r = RANKS - 1; r >= 0; r--) begin
      if (active_q[r] && RANK_W'(r) > turn_rank) begin
        next_rank = RANK_W'(r);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    next_rank_q <= next_rank;
  end

  // beat routing
  assign link_current = link_rank == turn_rank;
  assign arrive_needed = link_valid && turn_active && link_current && missing_any;
  assign queue_pop = ready_q && !queue_empty;
  assign queue_level = (QUEUE_W + 1)'(queue_count) + (QUEUE_W + 1)'(pipe_valid) - (QUEUE_W + 1)'(queue_pop);
  assign room_free = queue_level < (QUEUE_W + 1)'(QUEUE_BEATS);

  // Stopped read-out. A vector already started is finished, and so are the turn's beats up to the last one in
  // the FIFO, because a dropped turn can't leave FIFO beats behind for the next. At a boundary with the FIFO
  // empty the reader stands, and beats of its rank go to the region, which keeps the FIFO empty.
  assign vector_open = need[VEC_W-1:0] != '0;
  assign read_on = enable_q || vector_open || !stream_empty;
  assign room = room_free && read_on;
  assign bypass = arrive_needed && region_turn == '0 && stream_empty && room;
  assign to_stream = arrive_needed && !bypass && stream_mode && read_on;

  // Beats of the rank being read stay out of the region when they bypass or stream. The region write is
  // formed from this early term rather than from the bypass and FIFO decisions, which keeps it short.
  assign current_keep = turn_active
                     && read_on
                     && missing_any
                     && (stream_mode || (region_turn == '0 && stream_empty && room));
  assign to_region = link_valid && !(link_current && current_keep);

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      region_write[r] = link_valid && link_rank == RANK_W'(r) && !(turn_rank == RANK_W'(r) && current_keep);
    end
  end

  // Output issue takes the oldest source first. A region write wins the macro port, because the link can't
  // be stalled.
  assign read_region = turn_active && region_turn != '0 && room && !to_region;
  assign pop_stream = turn_active && region_turn == '0 && !stream_empty && room;
  assign issue = read_region || pop_stream || bypass;
  assign turn_done = issue && need == NEED_W'(1);
  assign vector_end = issue && need[VEC_W-1:0] == VEC_W'(1);

  // Turns wait for the initial grant, because a grant to the rank being read could overfill its FIFO.
  assign turn_start = enable_q && any_active_q && link_up && (!turn_active || turn_done);
  assign start_rank = turn_active ? next_rank_q : first_rank_q;
  assign start_write = to_region && link_rank == start_rank_q;
  assign start_read = read_region && turn_rank == start_rank_q;

  // The rank of the next turn is settled several cycles before the turn starts (a turn lasts at least one
  // vector), so its need and region split are worked out ahead from registers, the split for region counts
  // two lower up to two higher. The region events of the last cycle and of this cycle then pick the right
  // one, and no arithmetic sits behind the late routing signals.
  always_ff @(posedge core_clk) begin
    start_rank_q <= start_rank;
    start_need <= {vectors_q[start_rank_q], VEC_W'(0)};
    for (int k = 0; k < 5; k++) begin
      start_need_step[k] <= {1'b0, vectors_q[start_rank_q], VEC_W'(0)} + (NEED_W + 1)'(2) - (NEED_W + 1)'(k);
    end
  end

  // The offset of each split is folded into the registered need, so one subtraction follows the count.
  assign start_count = region_count[start_rank_q];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      early_count[k] = start_count + BEATS_W'(k) - BEATS_W'(2);
      early_difference[k] = start_need_step[k] - (NEED_W + 1)'(start_count);
      early_turn_region[k] = early_difference[k][NEED_W] ? start_need[BEATS_W-1:0] : early_count[k];
      early_missing[k] = early_difference[k][NEED_W] ? '0 : early_difference[k][NEED_W-1:0];
      early_missing_any[k] = start_need_step[k] > (NEED_W + 1)'(start_count);
    end
  end

  always_ff @(posedge core_clk) begin
    early_turn_region_q <= early_turn_region;
    early_missing_q <= early_missing;
    early_missing_any_q <= early_missing_any;
    start_change_q <= {start_write, start_read};
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      case (start_change_q)
        2'b10: begin
          start_turn_region[j] = early_turn_region_q[j + 2];
          start_missing[j] = early_missing_q[j + 2];
          start_missing_any[j] = early_missing_any_q[j + 2];
        end
        2'b01: begin
          start_turn_region[j] = early_turn_region_q[j];
          start_missing[j] = early_missing_q[j];
          start_missing_any[j] = early_missing_any_q[j];
        end
        default: begin
          start_turn_region[j] = early_turn_region_q[j + 1];
          start_missing[j] = early_missing_q[j + 1];
          start_missing_any[j] = early_missing_any_q[j + 1];
        end
      endcase
    end
  end

  assign start_pick = start_write ? 2'd2 : (start_read ? 2'd0 : 2'd1);
  assign next_turn_rank = start_rank_q;

  // Restart while disabled. A slice that the merge is not reading has issued less than one vector of its
  // sample (the skid queue and the merge's FIFO hold at most six beats), so it keeps its turn and those beats
  // open the new sample. The slice being read has a whole vector of the sample issued once its stopped read-out
  // ends. Its turn is dropped there, the next starts at the first rank, and the token tells the merge that
  // nothing more of the old sample follows. The merge keeps cfg_enable at 0 until it has taken the token. A
  // turn that ended at the last rank has closed its part with mrg_end, so it is dropped without a token.
  assign part_done = need == '0 && turn_rank == last_rank_q;
  assign restart = !enable_q && sample_vector && !vector_open && stream_empty && (part_done || room_free);
  assign token = restart && !part_done;
  assign read_stopped = !enable_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sample_vector <= 1'b0;
    end else if (restart || !any_active_q || (turn_start && start_rank_q == first_rank_q)) begin
      sample_vector <= 1'b0;
    end else if (vector_end) begin
      sample_vector <= 1'b1;
    end
  end

  // Counter steps are formed ahead, so the late issue and routing signals only pick a value.
  assign need_less = need - 1'b1;
  assign region_turn_more = region_turn + 1'b1;
  assign region_turn_less = region_turn - 1'b1;
  assign missing_less = turn_missing - 1'b1;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      turn_active <= 1'b0;
      turn_rank <= '0;
      need <= '0;
      region_turn <= '0;
      turn_missing <= '0;
      missing_any <= 1'b0;
      stream_mode <= 1'b0;
    end else if (restart || !any_active_q) begin
      turn_active <= 1'b0;
      turn_rank <= '0;
      need <= '0;
      region_turn <= '0;
      turn_missing <= '0;
      missing_any <= 1'b0;
      stream_mode <= 1'b0;
    end else if (turn_start) begin
      turn_active <= 1'b1;
      turn_rank <= start_rank_q;
      need <= start_need;
      region_turn <= start_turn_region[start_pick];
      turn_missing <= start_missing[start_pick];
      missing_any <= start_missing_any[start_pick];
      stream_mode <= next_fits;
    end else begin
      if (issue) begin
        need <= need_less;
      end
      if (arrive_needed && to_region) begin
        region_turn <= region_turn_more;
      end else if (read_region) begin
        region_turn <= region_turn_less;
      end
      if (arrive_needed) begin
        turn_missing <= missing_less;
        missing_any <= turn_missing != NEED_W'(1);
      end
      // Once the rank's open credits fit the FIFO they keep fitting, so the mode holds to the end of the turn
      // and no region write can follow a FIFO beat. A standing turn leaves the mode with its FIFO empty when
      // it takes a credit beyond the FIFO, and enters it again once the open credits fit.
      if (stand_credit) begin
        stream_mode <= 1'b0;
      end else if (SUM_W'(turn_outstanding) + SUM_W'(stream_count) <= SUM_W'(STREAM_BEATS)) begin
        stream_mode <= 1'b1;
      end
    end
  end

  // region pointers
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      region_count_more[r] = region_count[r] + 1'b1;
      region_count_less[r] = region_count[r] - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      region_count <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      for (int r = 0; r < RANKS; r++) begin
        if (region_write[r]) begin
          region_count[r] <= region_count_more[r];
        end else if (read_region && turn_rank == RANK_W'(r)) begin
          region_count[r] <= region_count_less[r];
        end
        if (region_write[r]) begin
          write_ptr[r] <= (write_ptr[r] == PTR_W'(REGION_SIZE - 1)) ? '0 : write_ptr[r] + 1'b1;
        end
        if (read_region && turn_rank == RANK_W'(r)) begin
          read_ptr[r] <= (read_ptr[r] == PTR_W'(REGION_SIZE - 1)) ? '0 : read_ptr[r] + 1'b1;
        end
      end
    end
  end

  // reorder buffer, two macros side by side
  assign write_addr = ADDR_W'(int'(link_rank) * REGION_SIZE) + ADDR_W'(write_ptr[link_rank]);
  assign read_addr = ADDR_W'(int'(turn_rank) * REGION_SIZE) + ADDR_W'(read_ptr[turn_rank]);
  assign ram_ce = to_region || read_region;
  assign ram_we = to_region;
  assign ram_addr = to_region ? write_addr : read_addr;

  sram_256x128 u_buffer_low (
    .clk   (core_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (link_data[127:0]),
    .rdata (ram_rdata[127:0])
  );

  sram_256x128 u_buffer_high (
    .clk   (core_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (link_data[255:128]),
    .rdata (ram_rdata[255:128])
  );

  // current-rank FIFO
  beat_fifo #(
    .WIDTH (LINE_W),
    .DEPTH (STREAM_BEATS)
  ) u_stream (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (to_stream),
    .push_data (link_data),
    .pop       (pop_stream),
    .head      (stream_head),
    .count     (stream_count),
    .empty     (stream_empty)
  );

  // issue register, one cycle for every source so the macro read lines up
  always_ff @(posedge core_clk) begin
    if (rst) begin
      pipe_valid <= 1'b0;
      pipe_from_ram <= 1'b0;
      vector_done <= 1'b0;
    end else begin
      pipe_valid <= issue || token;
      pipe_from_ram <= read_region;
      vector_done <= vector_end;
    end
  end

  // The issue register opens on every cycle that could issue, a superset of issue taken from registers, so the
  // gate enable stays off the late routing logic. The register is read only behind pipe_valid.
  assign pipe_enable = turn_active && room_free;

  clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pipe_data <= bypass ? link_data : stream_head;
    pipe_rank <= turn_rank;
    pipe_last <= need[VEC_W-1:0] == VEC_W'(1);
    pipe_end <= (need == NEED_W'(1) && turn_rank == last_rank_q) || token;
    vector_rank <= turn_rank;
  end

  // two-beat skid queue
  beat_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (QUEUE_BEATS)
  ) u_queue (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (pipe_valid),
    .push_data ({pipe_end, pipe_last, pipe_rank, pipe_from_ram ? ram_rdata : pipe_data}),
    .pop       (queue_pop),
    .head      (queue_head),
    .count     (queue_count),
    .empty     (queue_empty)
  );

  // Cycles in which the reader could issue but didn't. A turn that has waited this long for beats lets
  // refills go out, so a partner that sends other ranks first can't leave the turn waiting for good.
  always_ff @(posedge core_clk) begin
    if (rst || !turn_active || !room || pipe_valid) begin
      wait_count <= '0;
    end else if (wait_count != WAIT_W'(WAIT_CYCLES)) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Cycles in which a streaming turn had nothing stored and no beat of its rank arrived. A turn that has
  // stood this long may take a credit that its FIFO can't cover (stand_credit).
  assign link_turn = link_valid && link_current;

  always_ff @(posedge core_clk) begin
    if (rst || !turn_active || turn_start || !stream_mode || !stream_empty || region_turn != '0 || link_turn) begin
      stand_count <= '0;
    end else if (stand_count != WAIT_W'(WAIT_CYCLES)) begin
      stand_count <= stand_count + 1'b1;
    end
  end

  assign turn_standing = turn_active
                      && stream_mode
                      && stand_count == WAIT_W'(WAIT_CYCLES)
                      && stream_empty
                      && region_turn == '0
                      && !link_turn;

  // output registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      mrg_valid <= 1'b0;
      refill_ok <= 1'b0;
      stream_refill_ok <= 1'b0;
    end else begin
      ready_q <= mrg_ready;
      mrg_valid <= queue_pop;
      refill_ok <= !turn_active || !room || wait_count == WAIT_W'(WAIT_CYCLES);
      stream_refill_ok <= turn_active && stream_mode && region_turn == '0;
    end
  end

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {mrg_end, mrg_last, mrg_rank, mrg_data} <= queue_head;
  end

  // region and FIFO bounds
  always_ff @(posedge core_clk) begin
    if (!rst) begin
      assert (!(to_region && region_count[link_rank] == BEATS_W'(REGION_SIZE)))
        else $error("rank_reorder: region %0d overflow", link_rank);
      assert (!(read_region && region_count[turn_rank] == '0))
        else $error("rank_reorder: read of empty region %0d", turn_rank);
      assert (!(turn_start && start_rank_q != start_rank))
        else $error("rank_reorder: turn started before its rank settled");
      assert (missing_any == (turn_missing != '0))
        else $error("rank_reorder: missing flag disagrees with the count");
      assert (!(turn_done && stream_count != STREAM_W'(pop_stream)))
        else $error("rank_reorder: FIFO beats left at the end of a turn");
      assert (!(!enable_q && issue && !vector_open && stream_empty))
        else $error("rank_reorder: vector started while the read-out is stopped");
      assert (!(restart && (!turn_active || issue || to_stream || stream_count != '0)))
        else $error("rank_reorder: restart with beats of the turn in flight");
      assert (!(restart && need[VEC_W-1:0] != '0))
        else $error("rank_reorder: restart inside a vector");
      assert (!(stand_credit && (!stream_empty || to_stream || turn_start)))
        else $error("rank_reorder: stream mode left with FIFO beats of the turn");
    end
  end

endmodule
