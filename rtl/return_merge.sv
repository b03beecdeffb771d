// Merge of the four slices' return streams onto out_*.
// Each slice feeds a short FIFO whose registered mrg_ready reserves room for the beats already on their way.
// The selector takes slice 0, 1, 2 and 3 in turn for each sample, moves on after a beat with mrg_end and skips
// every slice whose RET_VECTORS are all zero. The selected beat goes into a stage register, and from there into
// the output register or the skid register behind it. All three are clock-gated, so out_tready only steers gate
// enables, and the slice select and the skid select fall into different cycles.
// When the enable falls after a beat of the selected slice's part has been taken, the selector goes on taking
// that slice's beats up to its token (or mrg_end), and holds the slices' enable at 0 until then.
module return_merge
  import jpe_pkg::*;
#(
  parameter int READY_DELAY = 2,
  parameter int INPUT_BEATS = READY_DELAY + 2
) (
  input  logic                              core_clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // settings
  input  logic                              cfg_enable,
  input  logic [POD_SIZE*RET_VECTORS_W-1:0] cfg_ret_vectors,
  output logic                              return_enable,

  // slice streams
  input  logic [SLICES-1:0]                 mrg_valid,
  output logic [SLICES-1:0]                 mrg_ready,
  input  logic [SLICES-1:0][LINE_W-1:0]     mrg_data,
  input  logic [SLICES-1:0][RANK_W-1:0]     mrg_rank,
  input  logic [SLICES-1:0]                 mrg_last,
  input  logic [SLICES-1:0]                 mrg_end,

  // merged stream
  output logic                              out_tvalid,
  input  logic                              out_tready,
  output logic [LINE_W-1:0]                 out_tdata,
  output logic                              out_tlast,
  output logic [DEST_W-1:0]                 out_tuser
);

  localparam int BEAT_W = LINE_W + RANK_W + 2;
  localparam int COUNT_W = $clog2(INPUT_BEATS + 1);
  localparam int LEVEL_W = $clog2(INPUT_BEATS + READY_DELAY + 3);
  localparam int SLICE_BITS = DESTS_PER_SLICE * RET_VECTORS_W;

  logic [1:0]                         enable_delay;
  logic                               enable_q;
  logic [SLICES-1:0]                  slice_active_q;
  logic [SLICES-1:0][BEAT_W-1:0]      head;
  logic [SLICES-1:0][COUNT_W-1:0]     count;
  logic [SLICES-1:0]                  empty;
  logic [SLICES-1:0]                  pop;
  logic [SLICES-1:0][READY_DELAY-1:0] ready_history;
  logic [SLICE_W-1:0]                 current;
  logic [SLICE_W-1:0]                 next_slice;
  logic                               part_started;
  logic                               stopping;
  logic                               take;
  logic                               take_token;
  logic [BEAT_W-1:0]                  take_beat;
  logic                               take_end;
  logic [LINE_W-1:0]                  take_data;
  logic [RANK_W-1:0]                  take_rank;
  logic                               take_last;

  // stage register
  logic              stage_valid;
  logic [LINE_W-1:0] stage_data;
  logic              stage_last;
  logic [DEST_W-1:0] stage_user;
  logic              stage_move;
  logic              stage_clk;

  // skid register
  logic              skid_valid;
  logic [LINE_W-1:0] skid_data;
  logic              skid_last;
  logic [DEST_W-1:0] skid_user;
  logic              skid_load;
  logic              skid_clk;
  logic              out_load;
  logic              out_clk;

  // settings
  always_ff @(posedge core_clk) begin
    if (rst) begin
      enable_delay <= '0;
      slice_active_q <= '0;
    end else begin
      enable_delay <= {enable_delay[0], cfg_enable};
      for (int s = 0; s < SLICES; s++) begin
        slice_active_q[s] <= cfg_ret_vectors[s * SLICE_BITS +: SLICE_BITS] != '0;
      end
    end
  end

  // The slices delay the enable by three cycles. The selector takes it a cycle earlier, because its beats pass
  // the stage register on the way out, so out_* stops and restarts in the same cycle as the slices' read-out.
  assign enable_q = enable_delay[1];

  // The slice being read finishes the vectors it has started, so the slices stay disabled until its token.
  // This register is the first of the slices' three enable stages.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      return_enable <= 1'b0;
    end else begin
      return_enable <= cfg_enable && !stopping;
    end
  end

  // input FIFOs
  for (genvar s = 0; s < SLICES; s++) begin : g_input
    logic [LEVEL_W-1:0] level;
    logic [LEVEL_W-1:0] promised;

    beat_fifo #(
      .WIDTH (BEAT_W),
      .DEPTH (INPUT_BEATS)
    ) u_fifo (
      .clk       (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (mrg_valid[s]),
      .push_data ({mrg_end[s], mrg_last[s], mrg_rank[s], mrg_data[s]}),
      .pop       (pop[s]),
      .head      (head[s]),
      .count     (count[s]),
      .empty     (empty[s])
    );

    // Each ready cycle lets one beat arrive READY_DELAY cycles later, so the recent ready cycles still hold
    // room in the FIFO.
    always_comb begin
      promised = '0;
      for (int i = 0; i < READY_DELAY; i++) begin
        promised = promised + LEVEL_W'(ready_history[s][i]);
      end
    end

    assign level = LEVEL_W'(count[s]) + LEVEL_W'(mrg_valid[s]) - LEVEL_W'(pop[s]) + promised + LEVEL_W'(1);

    always_ff @(posedge core_clk) begin
      if (rst) begin
        ready_history[s] <= '0;
      end else begin
        ready_history[s] <= READY_DELAY'({ready_history[s], level <= LEVEL_W'(INPUT_BEATS)});
      end
    end

    assign mrg_ready[s] = ready_history[s][0];
  end

  // next active slice after the current one
  always_comb begin
    int index;
    next_slice = current;
    for (int step = SLICES; step >= 1; step--) begin
      index = int'(current) + step;
      if (index >= SLICES) begin
        index = index - SLICES;
      end
      if (slice_active_q[index]) begin
        next_slice = SLICE_W'(index);
      end
    end
  end

  // selector, stopped while disabled so that the beats kept for the new sample wait in the FIFOs
  assign take = (enable_q || stopping) && !empty[current] && (!stage_valid || !skid_valid);
  assign take_beat = head[current];
  assign {take_end, take_last, take_rank, take_data} = take_beat;
  assign take_token = take_end && !take_last;

  always_comb begin
    pop = '0;
    pop[current] = take;
  end

  // A slice whose part has begun on out_* is the one being read. Once disabled, its stop ends at the token or
  // at the end of its part, and the selector then waits at slice 0.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      current <= '0;
      part_started <= 1'b0;
      stopping <= 1'b0;
    end else if (stopping) begin
      if (take && take_end) begin
        current <= '0;
        part_started <= 1'b0;
        stopping <= 1'b0;
      end
    end else if (!enable_q) begin
      if (part_started) begin
        stopping <= 1'b1;
      end else begin
        current <= '0;
      end
    end else if ((take && take_end) || !slice_active_q[current]) begin
      current <= next_slice;
      part_started <= 1'b0;
    end else if (take) begin
      part_started <= 1'b1;
    end
  end

  // stage register
  assign stage_move = stage_valid && !skid_valid;

  // A token leaves the stage empty. A take needs a free stage or skid, so a stage beat moves on in that cycle.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (take) begin
      stage_valid <= !take_token;
    end else if (stage_move) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= take_data;
    stage_last <= take_last;
    stage_user <= {current, take_rank};
  end

  // output register and skid register
  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_tvalid || out_tready) begin
      out_tvalid <= skid_valid || stage_move;
      skid_valid <= 1'b0;
    end else if (stage_move) begin
      skid_valid <= 1'b1;
    end
  end

  // gated output data
  assign out_load = (!out_tvalid || out_tready) && (skid_valid || stage_move);

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_tdata <= skid_data;
      out_tlast <= skid_last;
      out_tuser <= skid_user;
    end else begin
      out_tdata <= stage_data;
      out_tlast <= stage_last;
      out_tuser <= stage_user;
    end
  end

  // gated skid data
  assign skid_load = stage_move && out_tvalid && !out_tready;

  clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= stage_data;
    skid_last <= stage_last;
    skid_user <= stage_user;
  end

  // tokens
  always_ff @(posedge core_clk) begin
    if (!rst) begin
      assert (!(take && take_token && !stopping))
        else $error("return_merge: token from slice %0d outside a stop", current);
    end
  end

endmodule
