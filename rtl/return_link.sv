// Return link port of a slice and its vector-credit accounting.
// After reset each rank is granted its region's vector credits, one pulse per cycle with the ranks in turn.
// Later, every vector that leaves the slice owes its rank one credit. Credits of the rank being read go back
// as soon as their beats are needed in this turn and fit the stream FIFO, but not while the read-out is
// stopped, which leaves a stopped read-out only vectors already credited to finish. A credit that the FIFO
// can't take goes back once the turn stands (nothing stored, no beat of its rank for a while), and the turn
// then leaves stream mode, so the beats it brings are stored. The next turn's rank may take a few early
// while the rank being read streams with all its remaining beats credited. All other owed credits go back
// while the reader's output is stalled or the reader has waited for beats, at most one every
// REFILL_SPACING cycles, so that the refill writes they bring never hold the buffer port for long.
module return_link
  import jpe_pkg::*;
#(
  parameter  int STREAM_BEATS = 24,
  localparam int REGION_VECTORS = REGION_BEATS / VEC_BEATS,
  localparam int BEATS_W = $clog2(REGION_VECTORS * VEC_BEATS + 1),
  localparam int STREAM_W = $clog2(STREAM_BEATS + 1),
  localparam int NEED_W = RET_VECTORS_W + $clog2(VEC_BEATS)
) (
  input  logic                core_clk,
  input  logic                rst,

  // link port
  input  logic                ret_valid,
  input  logic [LINE_W-1:0]   ret_data,
  input  logic [RANK_W-1:0]   ret_rank,
  output logic                ret_ready,
  output logic                ret_credit,
  output logic [RANK_W-1:0]   ret_credit_rank,

  // captured beats
  output logic                link_valid,
  output logic [LINE_W-1:0]   link_data,
  output logic [RANK_W-1:0]   link_rank,

  // reader state
  input  logic                vector_done,
  input  logic [RANK_W-1:0]   vector_rank,
  input  logic                turn_active,
  input  logic [RANK_W-1:0]   turn_rank,
  input  logic [NEED_W-1:0]   turn_missing,
  input  logic [STREAM_W-1:0] stream_count,
  input  logic                refill_ok,
  input  logic                stream_refill_ok,
  input  logic [RANK_W-1:0]   next_rank,
  input  logic                read_stopped,
  input  logic                turn_standing,
  output logic                stand_credit,
  output logic [BEATS_W-1:0]  turn_outstanding,
  output logic                next_fits,
  output logic                link_up
);

  localparam int RANKS = DESTS_PER_SLICE;
  localparam int GRANTS = RANKS * REGION_VECTORS;
  localparam int GRANT_W = $clog2(GRANTS + 1);
  localparam int OWED_W = $clog2(REGION_VECTORS + 1);
  localparam int SUM_W = NEED_W + 1;
  localparam int KEEP_VECTORS = (REGION_VECTORS * VEC_BEATS > STREAM_BEATS)
                              ? REGION_VECTORS - STREAM_BEATS / VEC_BEATS : 0;
  localparam int REFILL_SPACING = 2 * VEC_BEATS;
  localparam int SPACING_W = $clog2(REFILL_SPACING);

  logic [GRANT_W-1:0]            grants_left;
  logic [RANK_W-1:0]             grant_rank;
  logic [RANKS-1:0][OWED_W-1:0]  owed;
  logic [RANKS-1:0][BEATS_W-1:0] outstanding;

  logic              granting;
  logic              turn_ok;
  logic              turn_covered;
  logic              stand_ok;
  logic              early_ok;
  logic [SUM_W-1:0]  next_sum;
  logic [SUM_W-1:0]  next_bound;
  logic [SUM_W-1:0]  stream_sum;
  logic [SUM_W-1:0]  turn_sum;
  logic [RANKS-1:0]  refill_want;
  logic              refill_any;
  logic              refill_chosen;
  logic [SPACING_W-1:0] refill_gap;
  logic [RANK_W-1:0] refill_rank;
  logic              credit_next;
  logic [RANKS-1:0]  credit_pending;
  logic              credit_granted;
  logic [RANK_W-1:0] credit_rank_next;

  // link boundary registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ret_ready <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      ret_ready <= 1'b1;
      link_valid <= ret_valid && ret_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    link_data <= ret_data;
    link_rank <= ret_rank;
  end

  // credit of the rank being read
  // The counters see a credit one cycle after its pulse, so a rank credited in the last cycle sits out one
  // cycle, and the reader is given the outstanding beats including that credit.
  assign credit_pending = {RANKS{ret_credit}} & (RANKS'(1) << ret_credit_rank);
  assign turn_outstanding = outstanding[turn_rank] + (credit_pending[turn_rank] ? BEATS_W'(VEC_BEATS) : '0);
  assign stream_sum = SUM_W'(outstanding[turn_rank]) + SUM_W'(stream_count) + SUM_W'(VEC_BEATS);
  assign turn_sum = SUM_W'(outstanding[turn_rank]) + SUM_W'(VEC_BEATS);
  assign turn_ok = turn_active
                && !read_stopped
                && owed[turn_rank] != '0
                && !credit_pending[turn_rank]
                && stream_sum <= SUM_W'(STREAM_BEATS)
                && turn_sum <= SUM_W'(turn_missing);
  assign turn_covered = SUM_W'(turn_outstanding) + SUM_W'(VEC_BEATS) > SUM_W'(turn_missing);

  // Credit of a standing turn. At rest the next sample's first turn is open and may need more beats than
  // the FIFO's credits cover, and the partner has nothing of that rank to send. The owed credit goes back
  // all the same, and the turn leaves stream mode in the same cycle (stand_credit), so the beats it brings
  // go to the rank's region, which always has room for them. The FIFO is empty and no beat of the rank
  // arrives in that cycle, so no stored beat can follow a FIFO beat.
  assign stand_ok = turn_standing
                 && owed[turn_rank] != '0
                 && !credit_pending[turn_rank]
                 && !turn_covered;

  // Early refill of the next turn's rank while this turn streams. Its beats queue behind the last ones of
  // this turn on the link, so the next turn starts without a gap. It stops one vector short of the stream
  // FIFO, so that the next turn can stream from its first cycle, and keeps one owed vector back besides.
  assign next_sum = SUM_W'(outstanding[next_rank]) + (credit_pending[next_rank] ? SUM_W'(VEC_BEATS) : '0);
  assign early_ok = stream_refill_ok
                 && turn_covered
                 && next_rank != turn_rank
                 && owed[next_rank] > OWED_W'(KEEP_VECTORS)
                 && !credit_pending[next_rank]
                 && next_sum + SUM_W'(2 * VEC_BEATS) <= SUM_W'(STREAM_BEATS);

  // Refill credits, ranks after the current one first. The rank being read takes part once every beat its
  // turn still needs is credited, so its spare credits come back too. A refill vector is followed by at
  // least one vector's worth of free port cycles, which keeps a stored turn readable.
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      refill_want[r] = refill_ok
                    && refill_gap == '0
                    && owed[r] != '0
                    && !credit_pending[r]
                    && !(turn_active && turn_rank == RANK_W'(r) && !turn_covered);
    end
  end

  always_comb begin
    int index;
    refill_any = 1'b0;
    refill_rank = '0;
    for (int step = RANKS; step >= 1; step--) begin
      index = int'(turn_rank) + step;
      if (index >= RANKS) begin
        index = index - RANKS;
      end
      if (refill_want[index]) begin
        refill_any = 1'b1;
        refill_rank = RANK_W'(index);
      end
    end
  end

  // credit choice
  assign granting = grants_left != '0;
  assign link_up = !granting;
  assign credit_next = ret_ready && (granting || turn_ok || stand_ok || refill_any || early_ok);
  assign stand_credit = ret_ready && !granting && !turn_ok && stand_ok;
  assign refill_chosen = ret_ready && !granting && !turn_ok && !stand_ok && refill_any;

  always_comb begin
    if (granting) begin
      credit_rank_next = grant_rank;
    end else if (turn_ok || stand_ok) begin
      credit_rank_next = turn_rank;
    end else if (refill_any) begin
      credit_rank_next = refill_rank;
    end else begin
      credit_rank_next = next_rank;
    end
  end

  // The next turn may stream from its first cycle if its open credits fit the FIFO. The bound counts one
  // more credit that may be chosen in the cycle the turn starts.
  assign next_bound = next_sum + SUM_W'(VEC_BEATS);
  assign next_fits = next_bound <= SUM_W'(STREAM_BEATS);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      ret_credit <= 1'b0;
      ret_credit_rank <= '0;
      credit_granted <= 1'b0;
      grants_left <= GRANT_W'(GRANTS);
      grant_rank <= '0;
      refill_gap <= '0;
    end else begin
      ret_credit <= credit_next;
      ret_credit_rank <= credit_rank_next;
      credit_granted <= granting;
      if (refill_chosen) begin
        refill_gap <= SPACING_W'(REFILL_SPACING - 1);
      end else if (refill_gap != '0) begin
        refill_gap <= refill_gap - 1'b1;
      end
      if (ret_ready && granting) begin
        grants_left <= grants_left - 1'b1;
        grant_rank <= (grant_rank == RANK_W'(RANKS - 1)) ? '0 : grant_rank + 1'b1;
      end
    end
  end

  // per-rank owed vectors and beats not yet arrived
  always_ff @(posedge core_clk) begin
    if (rst) begin
      owed <= '0;
      outstanding <= '0;
    end else begin
      for (int r = 0; r < RANKS; r++) begin
        owed[r] <= owed[r]
                 + OWED_W'(vector_done && vector_rank == RANK_W'(r))
                 - OWED_W'(credit_pending[r] && !credit_granted);
        outstanding[r] <= outstanding[r]
                        + (credit_pending[r] ? BEATS_W'(VEC_BEATS) : '0)
                        - BEATS_W'(link_valid && link_rank == RANK_W'(r));
      end
    end
  end

  // credit bounds
  always_ff @(posedge core_clk) begin
    if (!rst) begin
      for (int r = 0; r < RANKS; r++) begin
        assert (!(credit_pending[r] && outstanding[r] > BEATS_W'(REGION_VECTORS * VEC_BEATS - VEC_BEATS)))
          else $error("return_link: credit beyond region for rank %0d", r);
        assert (!(link_valid && link_rank == RANK_W'(r) && outstanding[r] == '0))
          else $error("return_link: beat without credit for rank %0d", r);
      end
    end
  end

endmodule
