// Send link, draining closed send banks under line credits
//
// Banks close alternately, so we drain bank 0, then bank 1, and so on, each from line 0
// upwards. We find the destination of each line by walking the bank's used destinations
// in order against their line counts, and the last line of each destination takes its
// stored lane count. A line is read only against a credit, and the macro read is
// pipelined so that one line can leave per cycle, also across a change of bank.
module send_link
  import jpe_pkg::DESTS_PER_SLICE, jpe_pkg::RANK_W, jpe_pkg::LANES, jpe_pkg::LINE_W,
         jpe_pkg::LANE_COUNT_W;
#(
  parameter int CREDIT_W = 10
) (
  input  logic                                              clk,
  input  logic                                              rst,

  // send link pins, snd_credit is registered here
  output logic                                              snd_valid,
  output logic [LINE_W-1:0]                                 snd_data,
  output logic [RANK_W-1:0]                                 snd_dest,
  output logic [LANE_COUNT_W-1:0]                           snd_lanes,
  output logic                                              snd_last,
  output logic                                              snd_ready,
  input  logic                                              snd_credit,

  // one pulse per drained bank
  output logic                                              bc_bank_free,

  // send buffer read port
  output logic                                              read_enable,
  output logic                                              read_bank,
  output logic [7:0]                                        read_addr,
  input  logic [LINE_W-1:0]                                 read_data,

  // send buffer bank contents
  input  logic [1:0]                                        bank_closed,
  input  logic [1:0]                                        bank_marker,
  input  logic [1:0][DESTS_PER_SLICE-1:0]                   dest_used,
  input  logic [1:0][DESTS_PER_SLICE-1:0][7:0]              dest_lines_m1,
  input  logic [1:0][DESTS_PER_SLICE-1:0][LANE_COUNT_W-1:0] dest_last_lanes,
  output logic [1:0]                                        bank_drained
);

  typedef logic [DESTS_PER_SLICE-1:0] dest_mask_t;

  localparam dest_mask_t FIRST_DEST = 1;

  // position in a bank: one destination and the used destinations after it
  typedef struct packed {
    logic [RANK_W-1:0]       dest;
    logic [7:0]              lines_m1;
    logic [LANE_COUNT_W-1:0] last_lanes;
    dest_mask_t              later;
  } position_t;

  logic                                         credit_pulse;
  logic [CREDIT_W-1:0]                          credits;
  logic                                         drain_bank;
  logic                                         fresh;
  position_t [1:0]                              head;
  position_t                                    held;
  position_t                                    walk;
  position_t                                    next;
  logic [DESTS_PER_SLICE-1:0][7:0]              bank_lines_m1;
  logic [DESTS_PER_SLICE-1:0][LANE_COUNT_W-1:0] bank_last_lanes;
  logic [7:0]                                   dest_sent;
  logic [7:0]                                   read_line;
  logic                                         dest_end;
  logic                                         bank_end;
  logic                                         issue;
  logic [LANE_COUNT_W-1:0]                      issue_lanes;
  logic                                         fetch_valid;
  logic [RANK_W-1:0]                            fetch_dest;
  logic [LANE_COUNT_W-1:0]                      fetch_lanes;
  logic                                         fetch_last;
  logic                                         fetch_end;
  logic                                         data_valid;
  logic [RANK_W-1:0]                            data_dest;
  logic [LANE_COUNT_W-1:0]                      data_lanes;
  logic                                         data_last;
  logic                                         data_end;

  function automatic logic [RANK_W-1:0] lowest(dest_mask_t mask);
    lowest = '0;
    for (int d = DESTS_PER_SLICE - 1; d >= 0; d--) begin
      if (mask[d]) begin
        lowest = RANK_W'(d);
      end
    end
  endfunction

  // link up and credit input
  always_ff @(posedge clk) begin
    if (rst) begin
      snd_ready <= 1'b0;
      credit_pulse <= 1'b0;
    end else begin
      snd_ready <= 1'b1;
      credit_pulse <= snd_credit && snd_ready;
    end
  end

  // credit count
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else if (credit_pulse && !issue) begin
      credits <= credits + 1'b1;
    end else if (!credit_pulse && issue) begin
      credits <= credits - 1'b1;
    end
  end

  // First destination of each bank, registered from the counts. A bank's counts settle
  // one cycle before it is seen closed, so the head is valid once the bank can be drained.
  for (genvar b = 0; b < 2; b++) begin : g_head
    logic [DESTS_PER_SLICE-1:0][7:0]              lines_m1;
    logic [DESTS_PER_SLICE-1:0][LANE_COUNT_W-1:0] last_lanes;
    logic [RANK_W-1:0]                            first;
    position_t                                    first_position;

    assign lines_m1 = dest_lines_m1[b];
    assign last_lanes = dest_last_lanes[b];
    assign first = lowest(dest_used[b]);
    assign first_position.dest = first;
    assign first_position.lines_m1 = lines_m1[first];
    assign first_position.last_lanes = last_lanes[first];
    assign first_position.later = dest_used[b] & ~(FIRST_DEST << first);

    always_ff @(posedge clk) begin
      head[b] <= first_position;
    end
  end

  // current position, the bank head before the bank's first line
  always_comb begin
    if (fresh) begin
      walk = head[drain_bank];
    end else begin
      walk = held;
    end
  end

  assign dest_end = dest_sent == walk.lines_m1;
  assign bank_end = dest_end && walk.later == '0;

  always_comb begin
    if (dest_end) begin
      issue_lanes = walk.last_lanes;
    end else begin
      issue_lanes = LANE_COUNT_W'(LANES);
    end
  end

  // next used destination of the bank
  assign bank_lines_m1 = drain_bank ? dest_lines_m1[1] : dest_lines_m1[0];
  assign bank_last_lanes = drain_bank ? dest_last_lanes[1] : dest_last_lanes[0];

  always_comb begin
    next.dest = lowest(walk.later);
    next.lines_m1 = bank_lines_m1[next.dest];
    next.last_lanes = bank_last_lanes[next.dest];
    next.later = walk.later & ~(FIRST_DEST << next.dest);
  end

  // read issue
  assign issue = bank_closed[drain_bank] && credits != '0;
  assign read_enable = issue;
  assign read_bank = drain_bank;
  assign read_addr = read_line;

  // walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_bank <= 1'b0;
      fresh <= 1'b1;
      dest_sent <= '0;
      read_line <= '0;
    end else if (issue) begin
      if (bank_end) begin
        drain_bank <= !drain_bank;
        fresh <= 1'b1;
        dest_sent <= '0;
        read_line <= '0;
      end else begin
        fresh <= 1'b0;
        read_line <= read_line + 1'b1;
        if (dest_end) begin
          dest_sent <= '0;
        end else begin
          dest_sent <= dest_sent + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && dest_end) begin
      held <= next;
    end else if (issue) begin
      held <= walk;
    end
  end

  // The drained bank is released one cycle after its last read, when the link has
  // already moved on to the other bank.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_drained[b] <= 1'b0;
      end else begin
        bank_drained[b] <= issue && bank_end && drain_bank == 1'(b);
      end
    end
  end

  // line fields along the read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_dest <= walk.dest;
    fetch_lanes <= issue_lanes;
    fetch_last <= bank_end && bank_marker[drain_bank];
    fetch_end <= bank_end;
    data_dest <= fetch_dest;
    data_lanes <= fetch_lanes;
    data_last <= fetch_last;
    data_end <= fetch_end;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      snd_valid <= 1'b0;
      snd_last <= 1'b0;
      bc_bank_free <= 1'b0;
    end else begin
      snd_valid <= data_valid;
      snd_last <= data_valid && data_last;
      bc_bank_free <= data_valid && data_end;
    end
  end

  always_ff @(posedge clk) begin
    snd_data <= read_data;
    snd_dest <= data_dest;
    snd_lanes <= data_lanes;
  end

  // link checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(credit_pulse && !issue && credits == '1))
        else $error("send credit count overflow");
      assert (!(bank_closed[drain_bank] && fresh && dest_used[drain_bank] == '0))
        else $error("closed send bank %0d holds no lines", drain_bank);
    end
  end

endmodule
