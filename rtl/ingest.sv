// AXI4-Stream receiver for batches. The boundary register doubles as a one-beat buffer:
// a lengths beat stays in it for two cycles while its two groups of eight lengths go to
// the prefix sum, and an index beat is written into the index bank in one cycle. At
// in_tlast the unit waits for the prefix sum to drain, checks the beat count against the
// batch total and hands the batch to the scheduler, empty if it was flagged.
module ingest
  import jpe_pkg::FEATURE_W, jpe_pkg::INDEX_ADDR_W, jpe_pkg::LINE_W;
(
  input  logic                    clk,
  input  logic                    rst,

  // stream port
  input  logic                    in_tvalid,
  output logic                    in_tready,
  input  logic [LINE_W-1:0]       in_tdata,
  input  logic                    in_tlast,
  input  logic                    in_tuser,

  // settings
  input  logic                    cfg_enable,
  input  logic [11:0]             cfg_batch_features,
  input  logic [15:0]             cfg_batch_samples,

  // groups to prefix_sum
  output logic                    batch_start,
  output logic                    group_valid,
  output logic                    group_first,
  output logic                    group_last,
  output logic [FEATURE_W-1:0]    group_feature,
  output logic [127:0]            group_lengths,
  input  logic                    sum_idle,
  input  logic [11:0]             sum_total,
  input  logic                    sum_overflow,

  // bank of the batch being filled
  output logic                    fill_bank,

  // index bank write
  output logic                    index_bank,
  output logic                    index_write,
  output logic [INDEX_ADDR_W-1:0] index_addr,
  output logic [LINE_W-1:0]       index_wdata,

  // hand-off to the scheduler
  output logic                    batch_valid,
  output logic                    batch_bank,
  output logic                    batch_flush,
  output logic                    batch_empty,
  input  logic                    batch_take,
  input  logic                    pack_done,

  // events and status
  output logic                    err_early_tlast,
  output logic                    err_late_tlast,
  output logic                    err_total_overflow,
  output logic                    batch_accepted,
  output logic                    batch_flagged,
  output logic                    ingest_busy
);

  typedef enum logic [2:0] {
    IDLE,
    LENGTHS,
    INDEX,
    CLOSE,
    CHECK
  } state_t;

  state_t state;
  state_t state_next;

  logic                 ready;
  logic                 ready_next;
  logic                 beat_valid;
  logic [LINE_W-1:0]    beat_data;
  logic                 beat_last;
  logic                 beat_user;
  logic                 consume;
  logic                 held_next;
  logic                 start;

  logic                 half;
  logic                 half_next;
  logic [11:0]          beat_in_feature;
  logic [FEATURE_W-1:0] feature;
  logic [11:0]          last_beat;
  logic [FEATURE_W-1:0] last_feature;
  logic                 unused_samples;
  logic                 feature_end;
  logic                 lengths_end;
  logic [9:0]           index_count;

  logic                 current_bank;
  logic                 next_bank;
  logic                 done_bank;
  logic [1:0]           bank_busy;

  logic                 ended_in_lengths;
  logic                 lengths_complete;
  logic                 flush;
  logic [9:0]           expected_beats;
  logic                 early;
  logic                 late;
  logic                 flagged;

  // beat positions from the batch shape
  always_ff @(posedge clk) begin
    if (rst) begin
      last_beat <= '0;
      last_feature <= '0;
    end else begin
      last_beat <= cfg_batch_samples[15:4] - 12'd1;
      last_feature <= FEATURE_W'(cfg_batch_features - 12'd1);
    end
  end

  assign unused_samples = ^cfg_batch_samples[3:0];
  assign feature_end = beat_in_feature == last_beat;
  assign lengths_end = feature_end && feature == last_feature;

  // sequence
  always_comb begin
    state_next = state;
    half_next = 1'b0;
    consume = 1'b0;
    case (state)
      IDLE: begin
        if (beat_valid && !batch_valid && !bank_busy[next_bank]) begin
          state_next = LENGTHS;
        end
      end
      LENGTHS: begin
        half_next = half ^ beat_valid;
        if (beat_valid && half) begin
          consume = 1'b1;
          if (beat_last) begin
            state_next = CLOSE;
          end else if (lengths_end) begin
            state_next = INDEX;
          end
        end
      end
      INDEX: begin
        if (beat_valid) begin
          consume = 1'b1;
          if (beat_last) begin
            state_next = CLOSE;
          end
        end
      end
      CLOSE: begin
        if (sum_idle) begin
          state_next = CHECK;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign start = state == IDLE && state_next == LENGTHS;

  // The ready decision is made a cycle ahead, before the port's valid of this cycle is
  // seen. It is raised only if the buffer will be empty next cycle or is sure to be
  // emptied in it, so a beat taken at the port always finds room.
  assign held_next = beat_valid && !consume;

  always_comb begin
    case (state_next)
      INDEX: ready_next = 1'b1;
      LENGTHS: ready_next = !ready && (!held_next || half_next);
      IDLE: ready_next = !ready && !held_next && state == IDLE && !batch_valid && !bank_busy[next_bank];
      default: ready_next = 1'b0;
    endcase
  end

  // boundary registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready <= ready_next && cfg_enable;
      if (ready) begin
        beat_valid <= in_tvalid;
      end else if (consume) begin
        beat_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      beat_data <= in_tdata;
      beat_last <= in_tlast;
      beat_user <= in_tuser;
    end
  end

  assign in_tready = ready;

  // state and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      half <= 1'b0;
      beat_in_feature <= '0;
      feature <= '0;
      index_count <= '0;
      batch_start <= 1'b0;
    end else begin
      state <= state_next;
      half <= half_next;
      batch_start <= start;
      if (start) begin
        beat_in_feature <= '0;
        feature <= '0;
        index_count <= '0;
      end else if (consume && state == LENGTHS) begin
        if (feature_end) begin
          beat_in_feature <= '0;
          feature <= feature + 1'b1;
        end else begin
          beat_in_feature <= beat_in_feature + 12'd1;
        end
      end else if (consume && state == INDEX && !index_count[9]) begin
        index_count <= index_count + 10'd1;
      end
    end
  end

  // lengths to the prefix sum
  assign group_valid = state == LENGTHS && beat_valid;
  assign group_first = !half && beat_in_feature == 12'd0;
  assign group_last = half && feature_end;
  assign group_feature = feature;
  assign group_lengths = half ? beat_data[255:128] : beat_data[127:0];

  // index lines, beats past line 255 dropped
  assign index_write = state == INDEX && beat_valid && index_count[9:8] == 2'b00;
  assign index_addr = index_count[INDEX_ADDR_W-1:0];
  assign index_wdata = beat_data;

  // Banks are filled strictly in turn, and the scheduler returns one pack_done per batch
  // in the same order, so a toggle tracks which bank each pack_done frees.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_bank <= 1'b0;
      next_bank <= 1'b0;
      done_bank <= 1'b0;
      bank_busy <= '0;
    end else begin
      if (pack_done) begin
        bank_busy[done_bank] <= 1'b0;
        done_bank <= !done_bank;
      end
      if (start) begin
        bank_busy[next_bank] <= 1'b1;
        current_bank <= next_bank;
        next_bank <= !next_bank;
      end
    end
  end

  assign fill_bank = current_bank;
  assign index_bank = current_bank;

  // batch end
  always_ff @(posedge clk) begin
    if (rst) begin
      ended_in_lengths <= 1'b0;
      lengths_complete <= 1'b0;
      flush <= 1'b0;
    end else if (consume && beat_last) begin
      ended_in_lengths <= state == LENGTHS;
      lengths_complete <= lengths_end;
      flush <= beat_user;
    end
  end

  // checks
  assign expected_beats = 10'((sum_total + 12'd7) >> 3);
  assign early = ended_in_lengths ? !lengths_complete || sum_total != 12'd0 : !sum_overflow && index_count < expected_beats;
  assign late = !ended_in_lengths && !sum_overflow && index_count > expected_beats;
  assign flagged = early || late || sum_overflow;

  // hand-off and events
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_valid <= 1'b0;
      batch_bank <= 1'b0;
      batch_flush <= 1'b0;
      batch_empty <= 1'b0;
      err_early_tlast <= 1'b0;
      err_late_tlast <= 1'b0;
      err_total_overflow <= 1'b0;
      batch_accepted <= 1'b0;
      batch_flagged <= 1'b0;
    end else begin
      err_early_tlast <= state == CHECK && early;
      err_late_tlast <= state == CHECK && late;
      err_total_overflow <= state == CHECK && sum_overflow;
      batch_accepted <= state == CHECK && !flagged;
      batch_flagged <= state == CHECK && flagged;
      if (state == CHECK) begin
        batch_valid <= 1'b1;
        batch_bank <= current_bank;
        batch_flush <= flush;
        batch_empty <= flagged;
      end else if (batch_take) begin
        batch_valid <= 1'b0;
      end
    end
  end

  assign ingest_busy = state != IDLE || beat_valid || batch_valid;

  assert property (@(posedge clk) disable iff (rst) !(ready && beat_valid) || consume);

endmodule
