`timescale 1ns/1ps

// Self-checking testbench of barasat_jpe against the reference model
module barasat_jpe_tb;

  import jpe_pkg::*;
  import jpe_model_pkg::*;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_BATCH_FEATURES = 16'h0014;
  localparam logic [15:0] ADDR_BATCH_SAMPLES = 16'h0018;
  localparam logic [15:0] ADDR_BATCH_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_RET_VECTORS = 16'h0100;
  localparam logic [15:0] ADDR_FEATURE_MAP = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h4A50_0000 | (SLICES << 8) | DESTS_PER_SLICE;

  localparam int VECTOR_CREDITS = REGION_BEATS / VEC_BEATS;
  localparam int MAX_BATCHES = 256;
  localparam int CSR_TIMEOUT = 400;

  // tlast faults of a generated batch
  localparam int TLAST_GOOD = 0;
  localparam int TLAST_EARLY = 1;
  localparam int TLAST_LATE = 2;

  // check groups
  localparam int GROUP_SEND = 0;
  localparam int GROUP_CREDIT = 1;
  localparam int GROUP_RETURN = 2;
  localparam int GROUP_STREAM = 3;
  localparam int GROUP_REGISTER = 4;
  localparam int GROUP_IRQ = 5;
  localparam int GROUP_RESET = 6;
  localparam int GROUP_PROGRESS = 7;
  localparam int GROUP_FIGURE = 8;
  localparam int GROUPS = 9;

`define CHECK(group, condition, message) \
  if (condition) log.pass(group); else log.miss(group, $sformatf message);

  // ports
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  logic in_tvalid = 0;
  logic in_tready;
  logic [LINE_W-1:0] in_tdata = '0;
  logic in_tlast = 0;
  logic in_tuser = 0;

  logic snd_valid [SLICES];
  logic [LINE_W-1:0] snd_data [SLICES];
  logic [DEST_W-1:0] snd_dest [SLICES];
  logic [3:0] snd_lanes [SLICES];
  logic snd_last [SLICES];
  logic snd_ready [SLICES];
  logic snd_credit [SLICES] = '{default: 1'b0};

  logic ret_valid [SLICES] = '{default: 1'b0};
  logic [LINE_W-1:0] ret_data [SLICES] = '{default: '0};
  logic [RANK_W-1:0] ret_rank [SLICES] = '{default: '0};
  logic ret_ready [SLICES];
  logic ret_credit [SLICES];
  logic [RANK_W-1:0] ret_credit_rank [SLICES];

  logic out_tvalid;
  logic out_tready = 1;
  logic [LINE_W-1:0] out_tdata;
  logic out_tlast;
  logic [DEST_W-1:0] out_tuser;

  logic csr_req = 0;
  logic csr_we = 0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_err;
  logic csr_irq;

  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  barasat_jpe dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .in_tdata         (in_tdata),
    .in_tlast         (in_tlast),
    .in_tuser         (in_tuser),
    .snd0_valid       (snd_valid[0]),
    .snd0_data        (snd_data[0]),
    .snd0_dest        (snd_dest[0]),
    .snd0_lanes       (snd_lanes[0]),
    .snd0_last        (snd_last[0]),
    .snd0_ready       (snd_ready[0]),
    .snd0_credit      (snd_credit[0]),
    .snd1_valid       (snd_valid[1]),
    .snd1_data        (snd_data[1]),
    .snd1_dest        (snd_dest[1]),
    .snd1_lanes       (snd_lanes[1]),
    .snd1_last        (snd_last[1]),
    .snd1_ready       (snd_ready[1]),
    .snd1_credit      (snd_credit[1]),
    .snd2_valid       (snd_valid[2]),
    .snd2_data        (snd_data[2]),
    .snd2_dest        (snd_dest[2]),
    .snd2_lanes       (snd_lanes[2]),
    .snd2_last        (snd_last[2]),
    .snd2_ready       (snd_ready[2]),
    .snd2_credit      (snd_credit[2]),
    .snd3_valid       (snd_valid[3]),
    .snd3_data        (snd_data[3]),
    .snd3_dest        (snd_dest[3]),
    .snd3_lanes       (snd_lanes[3]),
    .snd3_last        (snd_last[3]),
    .snd3_ready       (snd_ready[3]),
    .snd3_credit      (snd_credit[3]),
    .ret0_valid       (ret_valid[0]),
    .ret0_data        (ret_data[0]),
    .ret0_rank        (ret_rank[0]),
    .ret0_ready       (ret_ready[0]),
    .ret0_credit      (ret_credit[0]),
    .ret0_credit_rank (ret_credit_rank[0]),
    .ret1_valid       (ret_valid[1]),
    .ret1_data        (ret_data[1]),
    .ret1_rank        (ret_rank[1]),
    .ret1_ready       (ret_ready[1]),
    .ret1_credit      (ret_credit[1]),
    .ret1_credit_rank (ret_credit_rank[1]),
    .ret2_valid       (ret_valid[2]),
    .ret2_data        (ret_data[2]),
    .ret2_rank        (ret_rank[2]),
    .ret2_ready       (ret_ready[2]),
    .ret2_credit      (ret_credit[2]),
    .ret2_credit_rank (ret_credit_rank[2]),
    .ret3_valid       (ret_valid[3]),
    .ret3_data        (ret_data[3]),
    .ret3_rank        (ret_rank[3]),
    .ret3_ready       (ret_ready[3]),
    .ret3_credit      (ret_credit[3]),
    .ret3_credit_rank (ret_credit_rank[3]),
    .out_tvalid       (out_tvalid),
    .out_tready       (out_tready),
    .out_tdata        (out_tdata),
    .out_tlast        (out_tlast),
    .out_tuser        (out_tuser),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .csr_err          (csr_err),
    .csr_irq          (csr_irq),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // reg_clk is 10.03 ns so that its edges drift across core_clk
  initial begin
    #3.3;
    forever #5.015 reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // check bookkeeping
  class check_log;
    string names [GROUPS];
    int checks [GROUPS];
    int misses [GROUPS];
    int printed;
    longint now;

    function new();
      names = '{"send lines", "send credits", "return beats", "return stream", "registers", "interrupt",
                "resets", "progress", "figures"};
      foreach (checks[g]) begin
        checks[g] = 0;
        misses[g] = 0;
      end
      printed = 0;
      now = 0;
    endfunction

    function void pass(int group);
      checks[group]++;
    endfunction

    function void miss(int group, string message);
      checks[group]++;
      misses[group]++;
      if (printed < 40) begin
        printed++;
        $display("ERROR %0s, cycle %0d: %0s", names[group], now, message);
      end
    endfunction

    function int total_misses();
      int count;
      count = 0;
      foreach (misses[g]) count += misses[g];
      return count;
    endfunction

    function void summary();
      for (int g = 0; g < GROUPS; g++) begin
        if (checks[g] > 0) begin
          $display("CHECK %0s: %0d checks, %0d misses", names[g], checks[g], misses[g]);
        end
      end
    endfunction
  endclass

  check_log log = new();

  always @(posedge core_clk) begin
    log.now = cycle;
  end

  // models and run state
  pack_model pm;
  return_model rm;
  string test_name = "workload";
  int seed = 1;
  bit checks_armed = 0;
  bit core_reset_window = 0;
  bit send_check_on = 0;
  bit return_check_on = 0;
  bit fresh_link = 1;
  int batch_features = 1;
  int batch_samples = 16;
  bit map_pending [FEATURES] = '{default: 1'b0};
  int rv_register [POD_SIZE] = '{default: 0};

  // ingest driver
  typedef struct {
    logic [LINE_W-1:0] data;
    bit last;
    bit user;
    int batch;
  } beat_t;

  beat_t ingest_queue [$];
  int ingest_gap_percent = 0;
  bit ingest_flush = 0;
  longint tlast_cycle [MAX_BATCHES] = '{default: -1};

  always @(posedge core_clk) begin
    if (in_tvalid && in_tready && ingest_queue.size() > 0) begin
      if (ingest_queue[0].last && ingest_queue[0].batch < MAX_BATCHES) begin
        tlast_cycle[ingest_queue[0].batch] = cycle;
      end
      void'(ingest_queue.pop_front());
    end
    if (ingest_flush) begin
      ingest_queue.delete();
      ingest_flush = 0;
      in_tvalid <= 0;
      in_tlast <= 0;
    end else if (!in_tvalid || in_tready) begin
      if (ingest_queue.size() > 0 && $urandom_range(99) >= ingest_gap_percent) begin
        in_tvalid <= 1;
        in_tdata <= ingest_queue[0].data;
        in_tlast <= ingest_queue[0].last;
        in_tuser <= ingest_queue[0].last ? ingest_queue[0].user : 1'($urandom_range(1));
      end else begin
        in_tvalid <= 0;
        in_tlast <= 1'($urandom_range(1));
        in_tuser <= 1'($urandom_range(1));
        in_tdata[31:0] <= $urandom();
      end
    end
  end

  // send-link partners and line scoreboard
  int nic_depth [SLICES] = '{default: 64};
  int nic_delay [SLICES] = '{default: 2};
  bit nic_hold [SLICES] = '{default: 1'b0};
  int nic_grant [SLICES] = '{default: 0};
  longint nic_due [SLICES][$];
  longint nic_granted [SLICES] = '{default: 0};
  longint nic_received [SLICES] = '{default: 0};
  longint lines_checked [SLICES] = '{default: 0};
  longint first_line [SLICES][MAX_BATCHES];
  longint last_line [SLICES][MAX_BATCHES];

  function automatic void check_line(int slice);
    send_line_t expected;
    logic [LINE_W-1:0] mask;
    if (pm.expected[slice].size() == 0) begin
      log.miss(GROUP_SEND, $sformatf("slice %0d: unexpected line dest %0d lanes %0d last %0b",
                                 slice, snd_dest[slice], snd_lanes[slice], snd_last[slice]));
      return;
    end
    expected = pm.expected[slice].pop_front();
    mask = (LINE_W'(1) << (LANE_W * expected.lanes)) - LINE_W'(1);
    if (snd_dest[slice] == DEST_W'(expected.dest) && snd_lanes[slice] == 4'(expected.lanes) &&
        snd_last[slice] == expected.last && ((snd_data[slice] ^ expected.data) & mask) == '0) begin
      log.pass(GROUP_SEND);
    end else begin
      log.miss(GROUP_SEND, {$sformatf("slice %0d line %0d of batch %0d: expected dest %0d lanes %0d last %0b data %h, ",
                                      slice, lines_checked[slice], expected.batch, expected.dest, expected.lanes,
                                      expected.last, expected.data & mask),
                            $sformatf("seen dest %0d lanes %0d last %0b data %h", snd_dest[slice], snd_lanes[slice],
                                      snd_last[slice], snd_data[slice] & mask)});
    end
    lines_checked[slice]++;
    if (expected.batch < MAX_BATCHES) begin
      if (first_line[slice][expected.batch] < 0) begin
        first_line[slice][expected.batch] = cycle;
      end
      last_line[slice][expected.batch] = cycle;
    end
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : nic
    always @(posedge core_clk) begin
      snd_credit[s] <= 0;
      if (!snd_ready[s]) begin
        if (checks_armed) begin
          `CHECK(GROUP_CREDIT, !snd_valid[s], ("slice %0d sends a line while snd_ready is low", s))
        end
        nic_due[s].delete();
        nic_granted[s] = 0;
        nic_received[s] = 0;
        nic_grant[s] = nic_depth[s];
      end else begin
        if (snd_valid[s] && checks_armed) begin
          nic_received[s]++;
          `CHECK(GROUP_CREDIT, nic_received[s] <= nic_granted[s],
                 ("slice %0d: line %0d arrives with only %0d credits granted", s, nic_received[s], nic_granted[s]))
          if (send_check_on) begin
            check_line(s);
          end
          nic_due[s].push_back(cycle + nic_delay[s]);
        end
        if (nic_grant[s] > 0) begin
          snd_credit[s] <= 1;
          nic_grant[s]--;
          nic_granted[s]++;
        end else if (!nic_hold[s] && nic_due[s].size() > 0 && nic_due[s][0] <= cycle) begin
          void'(nic_due[s].pop_front());
          snd_credit[s] <= 1;
          nic_granted[s]++;
        end
      end
    end
  end

  // return-link partners
  int ret_delay = 8;
  int ret_gap_percent = 0;
  bit ret_interleave = 0;
  bit ret_hold [SLICES] = '{default: 1'b0};
  bit ret_rank_hold [SLICES][DESTS_PER_SLICE] = '{default: '{default: 1'b0}};
  int ret_credits [SLICES][DESTS_PER_SLICE] = '{default: '{default: 0}};
  int ret_due_rank [SLICES][$];
  longint ret_due_cycle [SLICES][$];
  int ret_beat [SLICES][DESTS_PER_SLICE] = '{default: '{default: -1}};
  int ret_sequence [SLICES][DESTS_PER_SLICE] = '{default: '{default: 0}};
  int ret_turn [SLICES] = '{default: 0};
  int credits_seen [SLICES][DESTS_PER_SLICE] = '{default: '{default: 0}};
  int next_sequence [POD_SIZE] = '{default: 0};
  int sent_vectors [POD_SIZE][$];
  bit ret_plan_on = 0;
  int ret_plan [SLICES][$];
  int ret_started [SLICES][DESTS_PER_SLICE] = '{default: '{default: 0}};

  // In plan mode a partner sends whole vectors in the ranks listed in
  // ret_plan, and waits for a credit of the head's rank before starting it.
  function automatic int plan_rank(int slice);
    int rank;
    for (int r = 0; r < DESTS_PER_SLICE; r++) begin
      if (ret_beat[slice][r] >= 0) return r;
    end
    if (ret_hold[slice] || ret_plan[slice].size() == 0) return -1;
    rank = ret_plan[slice][0];
    if (ret_credits[slice][rank] == 0) return -1;
    void'(ret_plan[slice].pop_front());
    ret_credits[slice][rank]--;
    ret_started[slice][rank]++;
    ret_beat[slice][rank] = 0;
    ret_sequence[slice][rank] = next_sequence[device_of(slice, rank)];
    next_sequence[device_of(slice, rank)]++;
    sent_vectors[device_of(slice, rank)].push_back(ret_sequence[slice][rank]);
    return rank;
  endfunction

  // Pick the rank of the next beat: finish an open vector, else open one for
  // the next rank in turn that holds a credit. With interleaving, up to two
  // vectors of different ranks are open and their beats are mixed. While
  // the slice's ret_hold is set, open vectors are finished and no new one is
  // started. ret_rank_hold does the same for single ranks.
  function automatic int pick_rank(int slice);
    int open [$];
    int start;
    if (ret_plan_on) return plan_rank(slice);
    start = -1;
    for (int i = 0; i < DESTS_PER_SLICE; i++) begin
      int r;
      r = (ret_turn[slice] + i) % DESTS_PER_SLICE;
      if (ret_beat[slice][r] >= 0) begin
        open.push_back(r);
      end else if (start < 0 && !ret_hold[slice] && !ret_rank_hold[slice][r] && ret_credits[slice][r] > 0) begin
        start = r;
      end
    end
    if (open.size() > 0 && (!ret_interleave || open.size() >= 2 || start < 0 || $urandom_range(1) == 0)) begin
      return ret_interleave ? open[$urandom_range(open.size() - 1)] : open[0];
    end
    if (start >= 0) begin
      ret_turn[slice] = (start + 1) % DESTS_PER_SLICE;
      ret_credits[slice][start]--;
      ret_beat[slice][start] = 0;
      ret_sequence[slice][start] = next_sequence[device_of(slice, start)];
      next_sequence[device_of(slice, start)]++;
      sent_vectors[device_of(slice, start)].push_back(ret_sequence[slice][start]);
    end
    return start;
  endfunction

  for (genvar s = 0; s < SLICES; s++) begin : partner
    always @(posedge core_clk) begin
      int rank;
      ret_valid[s] <= 0;
      ret_rank[s] <= RANK_W'($urandom_range(DESTS_PER_SLICE - 1));
      ret_data[s][31:0] <= $urandom();
      if (!ret_ready[s]) begin
        if (checks_armed) begin
          `CHECK(GROUP_CREDIT, !ret_credit[s], ("slice %0d returns a credit while ret_ready is low", s))
        end
        for (int r = 0; r < DESTS_PER_SLICE; r++) begin
          ret_credits[s][r] = 0;
          ret_beat[s][r] = -1;
          credits_seen[s][r] = 0;
          ret_started[s][r] = 0;
          sent_vectors[device_of(s, r)].delete();
        end
        ret_due_rank[s].delete();
        ret_due_cycle[s].delete();
      end else begin
        if (ret_credit[s]) begin
          credits_seen[s][ret_credit_rank[s]]++;
          ret_due_rank[s].push_back(int'(ret_credit_rank[s]));
          ret_due_cycle[s].push_back(cycle + ret_delay);
        end
        while (ret_due_cycle[s].size() > 0 && ret_due_cycle[s][0] <= cycle) begin
          ret_credits[s][ret_due_rank[s][0]]++;
          void'(ret_due_rank[s].pop_front());
          void'(ret_due_cycle[s].pop_front());
        end
        if ($urandom_range(99) >= ret_gap_percent) begin
          rank = pick_rank(s);
          if (rank >= 0) begin
            ret_valid[s] <= 1;
            ret_rank[s] <= RANK_W'(rank);
            ret_data[s] <= return_beat(device_of(s, rank), ret_sequence[s][rank], ret_beat[s][rank]);
            ret_beat[s][rank]++;
            if (ret_beat[s][rank] == VEC_BEATS) begin
              ret_beat[s][rank] = -1;
            end
          end
        end
      end
    end
  end

  // return stream scoreboard
  int out_ready_percent = 100;
  int out_beat = 0;
  longint out_beats_checked = 0;
  longint vectors_checked = 0;
  longint window_first_beat = -1;
  longint window_last_beat = -1;
  longint window_first_cycle = -1;
  longint window_last_cycle = -1;
  logic held_valid = 0;
  logic [LINE_W-1:0] held_data;
  logic held_last;
  logic [DEST_W-1:0] held_user;

  always @(posedge core_clk) begin
    out_tready <= ($urandom_range(99) < out_ready_percent);
  end

  // cycles since out_tvalid was last 1, and whether the last beat taken
  // ended a vector
  int out_idle = 0;
  bit out_between = 1;
  real reg_edge_time = 0.0;
  real reg_period = 10.0;

  always @(posedge reg_clk) begin
    reg_period = $realtime - reg_edge_time;
    reg_edge_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (out_tvalid) begin
      out_idle = 0;
      if (out_tready) out_between = out_tlast;
    end else begin
      out_idle++;
    end
  end

  always @(posedge core_clk) begin
    int device;
    if (checks_armed && !core_reset_window && held_valid) begin
      `CHECK(GROUP_STREAM, out_tvalid && out_tdata == held_data && out_tlast == held_last && out_tuser == held_user,
             ("out beat changed while out_tready was low: valid %0b user %0d last %0b", out_tvalid, out_tuser, out_tlast))
    end
    held_valid = out_tvalid && !out_tready && core_rst_n;
    held_data = out_tdata;
    held_last = out_tlast;
    held_user = out_tuser;

    if (checks_armed && !core_reset_window && out_tvalid && out_tready) begin
      if (!return_check_on) begin
        log.miss(GROUP_RETURN, $sformatf("out beat for device %0d while the engine is disabled", out_tuser));
      end else begin
        device = rm.next_device();
        if (device < 0) begin
          log.miss(GROUP_RETURN, $sformatf("out beat for device %0d but every RET_VECTORS is zero", out_tuser));
        end else if (out_tuser != DEST_W'(device)) begin
          log.miss(GROUP_RETURN, $sformatf("sample %0d vector %0d beat %0d: expected device %0d, seen %0d",
                                       rm.sample, rm.position, out_beat, device, out_tuser));
        end else if (sent_vectors[device].size() == 0) begin
          log.miss(GROUP_RETURN, $sformatf("device %0d: out beat for a vector that was never sent", device));
        end else if (out_tdata != return_beat(device, sent_vectors[device][0], out_beat)) begin
          log.miss(GROUP_RETURN, $sformatf("device %0d vector %0d beat %0d: data %h, expected %h", device,
                                       sent_vectors[device][0], out_beat, out_tdata,
                                       return_beat(device, sent_vectors[device][0], out_beat)));
        end else begin
          log.pass(GROUP_RETURN);
        end
        `CHECK(GROUP_STREAM, out_tlast == (out_beat == VEC_BEATS - 1),
               ("device %0d beat %0d: out_tlast %0b", device, out_beat, out_tlast))
        if (out_beats_checked == window_first_beat) begin
          window_first_cycle = cycle;
        end
        if (out_beats_checked == window_last_beat) begin
          window_last_cycle = cycle;
        end
        out_beats_checked++;
        out_beat++;
        if (out_beat == VEC_BEATS) begin
          out_beat = 0;
          vectors_checked++;
          if (device >= 0) begin
            if (sent_vectors[device].size() > 0) begin
              void'(sent_vectors[device].pop_front());
            end
            rm.advance();
          end
        end
      end
    end
  end

  // register port host
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
  } csr_request_t;

  localparam int CSR_IDLE = 0;
  localparam int CSR_WAIT_ACK = 1;
  localparam int CSR_WAIT_RELEASE = 2;

  csr_request_t csr_queue [$];
  int csr_issued = 0;
  int csr_completed = 0;
  int csr_state = CSR_IDLE;
  int csr_waited = 0;

  // reg_clk edges since the register reset rose, for accesses placed on
  // exact edges of the reset release
  int reg_edge = 0;
  int csr_start_edge = 0;
  int csr_stray_edge = -1;
  csr_request_t csr_stray;
  logic [31:0] csr_result_data [64];
  bit csr_result_err [64];
  bit csr_result_done [64];

  function automatic void csr_complete(bit done);
    csr_result_done[csr_completed % 64] = done;
    csr_completed++;
    void'(csr_queue.pop_front());
    csr_state = CSR_IDLE;
  endfunction

  // The host shares the register reset, so an access in flight is dropped
  // together with csr_req when reg_rst_n falls.
  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_req <= 0;
      reg_edge = 0;
      if (csr_state != CSR_IDLE) begin
        csr_complete(0);
      end
    end else begin
      reg_edge++;
      if (csr_state != CSR_WAIT_ACK) begin
        csr_we <= 1'($urandom_range(1));
        csr_addr <= 16'($urandom());
        csr_wdata <= $urandom();
      end
      case (csr_state)
        CSR_IDLE: begin
          // A request held for one cycle only, dropped before any acknowledge
          if (reg_edge == csr_stray_edge) begin
            csr_we <= csr_stray.write;
            csr_addr <= csr_stray.address;
            csr_wdata <= csr_stray.wdata;
            csr_req <= 1;
          end else if (reg_edge == csr_stray_edge + 1) begin
            csr_req <= 0;
            csr_stray_edge = -1;
          end else if (csr_queue.size() > 0 && reg_edge >= csr_start_edge) begin
            csr_we <= csr_queue[0].write;
            csr_addr <= csr_queue[0].address;
            csr_wdata <= csr_queue[0].wdata;
            csr_req <= 1;
            csr_result_data[csr_completed % 64] = '0;
            csr_result_err[csr_completed % 64] = 0;
            csr_waited = 0;
            csr_state = CSR_WAIT_ACK;
          end
        end
        CSR_WAIT_ACK: begin
          csr_waited++;
          if (csr_ack) begin
            csr_result_data[csr_completed % 64] = csr_rdata;
            csr_result_err[csr_completed % 64] = csr_err;
            csr_req <= 0;
            csr_waited = 0;
            csr_state = CSR_WAIT_RELEASE;
          end else if (csr_waited > CSR_TIMEOUT) begin
            log.miss(GROUP_REGISTER, $sformatf("no csr_ack for the access to 0x%04h", csr_addr));
            csr_req <= 0;
            csr_complete(0);
          end
        end
        default: begin
          csr_waited++;
          if (!csr_ack) begin
            csr_complete(1);
          end else if (csr_waited > CSR_TIMEOUT) begin
            log.miss(GROUP_REGISTER, $sformatf("csr_ack stays high after the access to 0x%04h", csr_queue[0].address));
            csr_complete(0);
          end
        end
      endcase
    end
  end

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit done);
    int id;
    id = csr_issued;
    csr_issued++;
    csr_queue.push_back('{write, address, wdata});
    wait (csr_completed > id);
    rdata = csr_result_data[id % 64];
    err = csr_result_err[id % 64];
    done = csr_result_done[id % 64];
  endtask

  task automatic csr_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit err;
    bit done;
    csr_access(1, address, value, rdata, err, done);
    `CHECK(GROUP_REGISTER, done && !err && rdata == 0,
           ("write 0x%08h to 0x%04h: done %0b err %0b rdata 0x%08h", value, address, done, err, rdata))
  endtask

  task automatic csr_write_rejected(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit err;
    bit done;
    csr_access(1, address, value, rdata, err, done);
    `CHECK(GROUP_REGISTER, done && err && rdata == 0,
           ("write 0x%08h to 0x%04h should fail: done %0b err %0b rdata 0x%08h", value, address, done, err, rdata))
  endtask

  task automatic csr_read_rejected(logic [15:0] address);
    logic [31:0] rdata;
    bit err;
    bit done;
    csr_access(0, address, 0, rdata, err, done);
    `CHECK(GROUP_REGISTER, done && err && rdata == 0,
           ("read of 0x%04h should fail with data 0: done %0b err %0b rdata 0x%08h", address, done, err, rdata))
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] value);
    bit err;
    bit done;
    csr_access(0, address, 0, value, err, done);
    `CHECK(GROUP_REGISTER, done && !err, ("read of 0x%04h: done %0b err %0b", address, done, err))
  endtask

  task automatic csr_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    csr_read(address, value);
    `CHECK(GROUP_REGISTER, (value & mask) == (expected & mask),
           ("read of 0x%04h: expected 0x%08h, seen 0x%08h (mask 0x%08h)", address, expected, value, mask))
  endtask

  // engine set-up
  task automatic map_feature(int feature, int dest);
    pm.set_map(feature, dest);
    map_pending[feature] = 1;
  endtask

  function automatic void random_map(int features, int unsent_percent);
    for (int f = 0; f < features; f++) begin
      if ($urandom_range(99) < unsent_percent) begin
        pm.set_map(f, $urandom_range(2 ** MAP_DEST_W - 1, POD_SIZE));
      end else begin
        pm.set_map(f, $urandom_range(POD_SIZE - 1));
      end
      map_pending[f] = 1;
    end
  endfunction

  task automatic program_engine(int features, int samples);
    csr_write(ADDR_CTRL, 0);
    csr_write(ADDR_BATCH_FEATURES, features);
    csr_write(ADDR_BATCH_SAMPLES, samples);
    batch_features = features;
    batch_samples = samples;
    builder.features = features;
    builder.samples = samples;
    pm.features = features;
    pm.samples = samples;
    for (int f = 0; f < FEATURES; f++) begin
      if (map_pending[f]) begin
        csr_write(ADDR_FEATURE_MAP + 16'(4 * f), pm.feature_dest[f]);
        map_pending[f] = 0;
      end
    end
    for (int d = 0; d < POD_SIZE; d++) begin
      if (rm.ret_vectors[d] != rv_register[d]) begin
        csr_write(ADDR_RET_VECTORS + 16'(4 * d), rm.ret_vectors[d]);
        rv_register[d] = rm.ret_vectors[d];
      end
    end
  endtask

  // After a reset no vector has left a slice, so each rank must hold exactly
  // the credits of its region by the time the engine is enabled.
  task automatic enable_engine();
    if (fresh_link) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int r = 0; r < DESTS_PER_SLICE; r++) begin
          `CHECK(GROUP_CREDIT, credits_seen[s][r] == VECTOR_CREDITS,
                 ("slice %0d rank %0d: %0d initial vector credits, expected %0d", s, r, credits_seen[s][r], VECTOR_CREDITS))
        end
      end
      fresh_link = 0;
    end
    rm.restart();
    out_beat = 0;
    out_beats_checked = 0;
    return_check_on = 1;
    csr_write(ADDR_CTRL, 1);
  endtask

  // batch generation
  class batch_builder;
    int features;
    int samples;
    pack_model model;

    function new(pack_model model);
      this.model = model;
      features = 1;
      samples = 16;
    endfunction

    function void spread(ref int unsigned lengths [], input int feature, input int total);
      int base;
      int sample;
      base = feature * samples;
      case ($urandom_range(2))
        0: begin
          sample = $urandom_range(samples - 1);
          lengths[base + sample] += total;
        end
        1: begin
          if (total <= 256) begin
            for (int i = 0; i < total; i++) begin
              sample = $urandom_range(samples - 1);
              lengths[base + sample]++;
            end
          end else begin
            sample = $urandom_range(samples - 1);
            lengths[base + sample] += total;
          end
        end
        default: begin
          for (int s = 0; s < samples; s++) begin
            lengths[base + s] += total / samples;
          end
          for (int i = 0; i < total % samples; i++) begin
            sample = $urandom_range(samples - 1);
            lengths[base + sample]++;
          end
        end
      endcase
    endfunction

    // Build one batch's beats and add the batch to the model. An early tlast
    // keeps fault_beats beats, a late one appends fault_beats beats.
    function int build(int totals [], bit flush, int fault, int fault_beats, ref beat_t beats [$]);
      int unsigned lengths [];
      logic [LANE_W-1:0] indices [];
      beat_t beat;
      int total;
      int length_beats;
      int index_beats;
      int number;
      bit flagged;

      lengths = new[features * samples];
      foreach (lengths[i]) lengths[i] = 0;
      total = 0;
      for (int f = 0; f < features; f++) begin
        if (totals[f] > 0) begin
          spread(lengths, f, totals[f]);
        end
        total += totals[f];
      end
      indices = new[total];
      foreach (indices[i]) indices[i] = $urandom();

      beat.last = 0;
      beat.user = 0;
      beat.batch = 0;
      length_beats = features * samples / 16;
      for (int j = 0; j < length_beats; j++) begin
        for (int l = 0; l < 16; l++) begin
          beat.data[16 * l +: 16] = 16'(lengths[16 * j + l]);
        end
        beats.push_back(beat);
      end
      index_beats = (total + LANES - 1) / LANES;
      for (int j = 0; j < index_beats; j++) begin
        for (int k = 0; k < LANES; k++) begin
          beat.data[LANE_W * k +: LANE_W] = (LANES * j + k < total) ? indices[LANES * j + k] : $urandom();
        end
        beats.push_back(beat);
      end

      flagged = total > MAX_INDICES;
      if (fault == TLAST_EARLY) begin
        while (beats.size() > fault_beats) void'(beats.pop_back());
        flagged = 1;
      end else if (fault == TLAST_LATE) begin
        for (int j = 0; j < fault_beats; j++) begin
          for (int k = 0; k < LANES; k++) beat.data[LANE_W * k +: LANE_W] = $urandom();
          beats.push_back(beat);
        end
        flagged = 1;
      end
      beats[beats.size() - 1].last = 1;
      beats[beats.size() - 1].user = flush;

      number = model.add_batch(lengths, indices, flush, flagged);
      foreach (beats[j]) beats[j].batch = number;
      return number;
    endfunction

    // Random per-feature totals: zero_percent of the features stay empty and
    // the rest share total, each getting at least one index.
    function void random_totals(ref int totals [], input int total, input int zero_percent);
      int chosen [$];
      int remaining;
      totals = new[features];
      foreach (totals[f]) totals[f] = 0;
      for (int f = 0; f < features; f++) begin
        if ($urandom_range(99) >= zero_percent) chosen.push_back(f);
      end
      if (chosen.size() == 0) chosen.push_back($urandom_range(features - 1));
      while (chosen.size() > total && chosen.size() > 1) void'(chosen.pop_back());
      foreach (chosen[i]) totals[chosen[i]] = 1;
      remaining = total - chosen.size();
      while (remaining > 0) begin
        int chunk;
        int pick;
        chunk = $urandom_range(64, 1);
        if (chunk > remaining) chunk = remaining;
        pick = chosen[$urandom_range(chosen.size() - 1)];
        totals[pick] += chunk;
        remaining -= chunk;
      end
    endfunction

    // Mix of empty, one-index, short and longer runs at random offsets
    function void mixed_totals(ref int totals []);
      totals = new[features];
      foreach (totals[f]) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < 15) totals[f] = 0;
        else if (pick < 40) totals[f] = 1;
        else if (pick < 65) totals[f] = $urandom_range(7, 2);
        else totals[f] = $urandom_range(40, 8);
      end
    endfunction

    function void fixed_totals(ref int totals [], input int values [$]);
      totals = new[features];
      foreach (totals[f]) totals[f] = (f < values.size()) ? values[f] : 0;
    endfunction
  endclass

  batch_builder builder;

  function automatic int queue_batch(int totals [], bit flush, int fault = TLAST_GOOD, int fault_beats = 0);
    beat_t beats [$];
    int number;
    number = builder.build(totals, flush, fault, fault_beats, beats);
    foreach (beats[j]) ingest_queue.push_back(beats[j]);
    return number;
  endfunction

  // waiting
  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((pm.pending_lines() > 0 || ingest_queue.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    `CHECK(GROUP_PROGRESS, waited < limit,
           ("%0d beats not taken and lines still expected %0d/%0d/%0d/%0d after %0d cycles", ingest_queue.size(),
            pm.expected[0].size(), pm.expected[1].size(), pm.expected[2].size(), pm.expected[3].size(), limit))
  endtask

  task automatic wait_vectors(longint count, int limit);
    int waited;
    waited = 0;
    while (vectors_checked < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    `CHECK(GROUP_PROGRESS, waited < limit, ("%0d return vectors checked, %0d expected within %0d cycles",
                                            vectors_checked, count, limit))
  endtask

  // Ingest has taken every queued beat and the last batch has had time to
  // reach its check
  task automatic wait_settled();
    int waited;
    waited = 0;
    while (ingest_queue.size() > 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    `CHECK(GROUP_PROGRESS, waited < 20000, ("%0d beats not taken after %0d cycles", ingest_queue.size(), waited))
    repeat (100) @(posedge core_clk);
  endtask

  task automatic wait_beats(longint count, int limit);
    int waited;
    waited = 0;
    while (out_beats_checked < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    `CHECK(GROUP_PROGRESS, waited < limit, ("%0d return beats checked, %0d expected within %0d cycles",
                                            out_beats_checked, count, limit))
  endtask

  task automatic wait_irq_status(logic [31:0] expected);
    logic [31:0] value;
    int polls;
    polls = 0;
    value = '0;
    while (value == '0 && polls < 200) begin
      csr_read(ADDR_IRQ_STATUS, value);
      polls++;
    end
    `CHECK(GROUP_IRQ, value == expected, ("IRQ_STATUS 0x%08h, expected 0x%08h", value, expected))
  endtask

  // STATUS.busy clear, polled
  task automatic wait_idle(int limit);
    logic [31:0] value;
    int waited;
    waited = 0;
    value = 32'h1;
    while (value[0] && waited < limit) begin
      csr_read(ADDR_STATUS, value);
      waited++;
    end
    `CHECK(GROUP_PROGRESS, !value[0], ("STATUS.busy still 1 after %0d reads", limit))
  endtask

  // resets
  function automatic void check_core_reset_outputs();
    `CHECK(GROUP_RESET, in_tready == 0, ("in_tready %0b during core reset", in_tready))
    `CHECK(GROUP_RESET, out_tvalid == 0, ("out_tvalid %0b during core reset", out_tvalid))
    for (int s = 0; s < SLICES; s++) begin
      `CHECK(GROUP_RESET, snd_ready[s] == 0 && snd_valid[s] == 0 && ret_ready[s] == 0 && ret_credit[s] == 0,
             ("slice %0d link active during core reset: snd ready %0b valid %0b, ret ready %0b credit %0b",
              s, snd_ready[s], snd_valid[s], ret_ready[s], ret_credit[s]))
    end
  endfunction

  task automatic core_reset_assert();
    core_reset_window = 1;
    send_check_on = 0;
    return_check_on = 0;
    ingest_flush = 1;
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;

    // The reset reaches every flop within five cycles, so the outputs it
    // clears are low from the sixth edge on.
    for (int edge_count = 1; edge_count <= 16; edge_count++) begin
      @(posedge core_clk);
      #(period_ns * 0.25);
      if (edge_count >= 6) check_core_reset_outputs();
    end
    pm.core_reset();
    out_beat = 0;
    foreach (rv_register[d]) rv_register[d] = 0;
    check_core_reset_outputs();
  endtask

  // The core reset lets go seven edges after core_rst_n rises and every link
  // ready rises two edges later, so all eight are low after edges 1 to 8 and
  // high from edge 9 on.
  task automatic link_up_watch();
    for (int edge_count = 1; edge_count <= 12; edge_count++) begin
      @(posedge core_clk);
      #(period_ns * 0.25);
      for (int s = 0; s < SLICES; s++) begin
        `CHECK(GROUP_RESET, snd_ready[s] == (edge_count >= 9) && ret_ready[s] == (edge_count >= 9),
               ("slice %0d, edge %0d after core_rst_n rose: snd ready %0b ret ready %0b, expected %0b",
                s, edge_count, snd_ready[s], ret_ready[s], edge_count >= 9))
      end
      if (edge_count < 9) check_core_reset_outputs();
    end
  endtask

  // Release just ahead of a reg_clk edge, so that a register access started
  // at that edge reaches the core while its reset tree still lets go.
  task automatic core_reset_release();
    @(posedge reg_clk);
    #9.5;
    core_rst_n = 1;
    core_reset_window = 0;
    send_check_on = 1;
    fresh_link = 1;
    fork
      link_up_watch();
    join_none
  endtask

  task automatic start_up();
    pm = new();
    rm = new();
    builder = new(pm);
    foreach (first_line[s, b]) begin
      first_line[s][b] = -1;
      last_line[s][b] = -1;
    end
    // Until the power-on reset has passed each domain's synchronizer and reset tree, the
    // registers hold their power-up values (random in the netlist runs), which the
    // design's own assertions would judge; they are off while both resets are held.
    $assertoff;
    core_rst_n = 0;
    reg_rst_n = 0;
    repeat (100) @(posedge core_clk);
    $asserton;
    checks_armed = 1;
    core_reset_window = 1;
    check_core_reset_outputs();
    `CHECK(GROUP_RESET, csr_ack == 0, ("csr_ack %0b during register reset", csr_ack))
    @(posedge reg_clk);
    #2.0;
    reg_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    core_reset_window = 0;
    send_check_on = 1;
    link_up_watch();
    csr_expect(ADDR_ID, ID_VALUE);
  endtask

  // summary
  task automatic finish_run();
    repeat (400) @(posedge core_clk);
    `CHECK(GROUP_PROGRESS, pm.pending_lines() == 0, ("%0d send lines never arrived", pm.pending_lines()))
    `CHECK(GROUP_PROGRESS, ingest_queue.size() == 0, ("%0d ingest beats never taken", ingest_queue.size()))
    log.summary();
    $display("RUN %0s: %0d core cycles, %0d send lines, %0d return vectors", test_name, cycle,
             lines_checked[0] + lines_checked[1] + lines_checked[2] + lines_checked[3], vectors_checked);
    if (log.total_misses() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // About two and a half times each run's length
  int watchdog_cycles = 0;

  function automatic int watchdog_limit(string name);
    case (name)
      "workload": return 40000;
      "misaligned": return 25000;
      "full_bank": return 25000;
      "flush": return 10000;
      "many_features": return 200000;
      "errors": return 40000;
      "core_reset": return 40000;
      "reg_reset": return 15000;
      "backpressure": return 40000;
      "return_zero_slice": return 120000;
      "return_over_region": return 250000;
      "marker_hold": return 30000;
      default: return 10000;
    endcase
  endfunction

  initial begin
    wait (watchdog_cycles > 0);
    repeat (watchdog_cycles) @(posedge core_clk);
    log.miss(GROUP_PROGRESS, "watchdog expired");
    log.summary();
    $display("BENCH FAIL");
    $finish;
  end

  // figures

  // The broadcast inside the core is not visible at the ports, so the batch
  // span is taken on the send links. A bank drains one line per cycle with
  // ample credits from a fixed time after its batch-end marker, so the
  // spacing of two batches' first send lines on one slice equals the
  // scheduler's cycles for the later batch: its broadcast lines, tails, four
  // markers and the bubbles. Only batches that waited ready for the packer,
  // on a slice whose link was idle at both closes, are counted. The figure
  // also counts the idle cycles at the batch switch, so it is an upper bound.
  task automatic report_pack_figure();
    longint bubbles;
    longint runs;
    int measured;
    bubbles = 0;
    runs = 0;
    measured = 0;
    for (int k = 2; k < pm.stats.size() && k < MAX_BATCHES; k++) begin
      if (pm.stats[k].flagged || pm.stats[k].tails > 0 || pm.stats[k].runs == 0 || pm.stats[k - 1].flagged) continue;
      for (int s = 0; s < SLICES; s++) begin
        bit usable;
        usable = pm.stats[k - 1].lines[s] > 0 && pm.stats[k].lines[s] > 0 &&
                 pm.stats[k - 1].lines[s] < BANK_LINES && pm.stats[k].lines[s] < BANK_LINES &&
                 first_line[s][k - 1] >= 0 && first_line[s][k] >= 0 &&
                 first_line[s][k] > last_line[s][k - 1] + 1 &&
                 (pm.stats[k - 2].lines[s] == 0 || first_line[s][k - 1] > last_line[s][k - 2] + 1) &&
                 tlast_cycle[k] >= 0 && tlast_cycle[k] + 64 < first_line[s][k - 1];
        for (int t = 0; t < SLICES; t++) begin
          if (pm.stats[k - 2].lines[t] > 0 && last_line[t][k - 2] >= first_line[s][k - 1]) usable = 0;
        end
        if (usable) begin
          longint spent;
          spent = first_line[s][k] - first_line[s][k - 1] - pm.stats[k].broadcast_lines - pm.stats[k].tails - SLICES;
          $display("INFO batch %0d on slice %0d: %0d runs, %0d broadcast lines, %0d cycles between closes, %0d bubbles",
                   k, s, pm.stats[k].runs, pm.stats[k].broadcast_lines, first_line[s][k] - first_line[s][k - 1], spent);
          bubbles += spent;
          runs += pm.stats[k].runs;
          measured++;
          break;
        end
      end
    end
    `CHECK(GROUP_FIGURE, measured > 0, ("no batch fit the pack measurement"))
    if (measured > 0) begin
      $display("FIGURE pack_bubbles_per_100_runs %0.1f", 100.0 * real'(bubbles) / real'(runs));
    end
  endtask

  task automatic report_return_figure();
    `CHECK(GROUP_FIGURE, window_first_cycle >= 0 && window_last_cycle > window_first_cycle,
           ("return window beats %0d..%0d not seen", window_first_beat, window_last_beat))
    if (window_first_cycle >= 0 && window_last_cycle > window_first_cycle) begin
      $display("FIGURE return_beats_per_100_cycles %0.1f",
               100.0 * real'(window_last_beat - window_first_beat + 1) / real'(window_last_cycle - window_first_cycle + 1));
    end
  endtask

  // runs

  // Sustained traffic on both paths. Large and small batches alternate, so a
  // small one is ingested while the large one packs and then waits for the
  // packer, which gives clean pack measurements on the small ones.
  task automatic test_workload();
    int totals [];
    int vectors;
    for (int f = 0; f < 28; f++) map_feature(f, (f * 5 + 1) % POD_SIZE);
    map_feature(28, 3);
    map_feature(29, 10);
    map_feature(30, 40);
    map_feature(31, 17);
    // one vector per device and sample unless +vectors=N
    vectors = 1;
    void'($value$plusargs("vectors=%d", vectors));
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = vectors;
    program_engine(32, 16);
    window_first_beat = 16 * POD_SIZE * VEC_BEATS * vectors;
    window_last_beat = 2 * 16 * POD_SIZE * VEC_BEATS * vectors - 1;
    enable_engine();
    for (int b = 0; b < 12; b++) begin
      if (b % 2 == 0) begin
        builder.random_totals(totals, MAX_INDICES, 10);
      end else begin
        builder.random_totals(totals, 480, 10);
      end
      void'(queue_batch(totals, b == 11));
    end
    wait_drained(20000);
    wait_vectors(2 * 16 * POD_SIZE * vectors + 4, 30000 * vectors);
    report_pack_figure();
    report_return_figure();
  endtask

  task automatic test_misaligned();
    int totals [];
    ingest_gap_percent = 15;
    random_map(64, 10);
    for (int f = 0; f < 64; f += 2) map_feature(f, (f % 6 == 0) ? 7 : 30);
    rm.ret_vectors[0] = 1;
    rm.ret_vectors[9] = 1;
    rm.ret_vectors[18] = 1;
    rm.ret_vectors[27] = 1;
    program_engine(64, 16);
    enable_engine();
    for (int b = 0; b < 6; b++) begin
      builder.mixed_totals(totals);
      void'(queue_batch(totals, b == 2 || b == 5));
    end
    totals = new[64];
    foreach (totals[f]) totals[f] = 1;
    void'(queue_batch(totals, 0));
    void'(queue_batch(totals, 1));
    wait_drained(20000);
    wait_vectors(40, 5000);
  endtask

  // The largest batch to one destination fills a bank exactly, so its marker
  // finds an empty open bank. Slice 0 runs on short credits throughout.
  task automatic test_full_bank();
    int totals [];
    map_feature(0, 2);
    map_feature(1, 13);
    map_feature(2, 2);
    map_feature(3, 3);
    map_feature(4, 18);
    map_feature(5, 20);
    map_feature(6, 27);
    rm.ret_vectors[5] = 1;
    rm.ret_vectors[30] = 2;
    program_engine(7, 16);
    enable_engine();
    builder.fixed_totals(totals, '{2048, 0, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{5, 2043, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{2043, 5, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 2047, 1});
    void'(queue_batch(totals, 1));
    builder.fixed_totals(totals, '{0, 0, 13, 0});
    void'(queue_batch(totals, 1));
    builder.fixed_totals(totals, '{7, 0, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{2048, 0, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 0, 0});
    void'(queue_batch(totals, 1));

    // a tail as the 257th line of one batch goes into the other bank
    builder.fixed_totals(totals, '{0, 0, 0, 5});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{2048, 0, 0, 0});
    void'(queue_batch(totals, 1));
    builder.fixed_totals(totals, '{7, 0, 0, 2});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 2045, 0});
    void'(queue_batch(totals, 1));

    // an exact bank on each of the other slices, once with a carried partial line
    builder.fixed_totals(totals, '{0, 2048, 0, 0, 0, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 0, 0, 1000, 1048, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 0, 0, 0, 0, 4});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 0, 0, 0, 0, 2044});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 3, 0, 0, 2040, 0, 5});
    void'(queue_batch(totals, 1));
    wait_drained(30000);
    wait_vectors(20, 5000);
  endtask

  // Uneven batches leave partial lines (devices 3 and 5 with three lanes)
  // that the flush writes out behind full lines of the same batch.
  task automatic test_flush();
    int totals [];
    ingest_gap_percent = 10;
    map_feature(0, 3);
    map_feature(1, 5);
    map_feature(2, 3);
    map_feature(3, 12);
    map_feature(4, 5);
    map_feature(5, 50);
    map_feature(6, 0);
    map_feature(7, 31);
    rm.ret_vectors[1] = 1;
    rm.ret_vectors[12] = 1;
    program_engine(8, 16);
    enable_engine();
    builder.fixed_totals(totals, '{11, 3, 0, 20, 0, 9, 7, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 8, 0, 8, 4, 0, 13});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{8, 8, 0, 0, 0, 0, 1, 2});
    void'(queue_batch(totals, 1));
    builder.fixed_totals(totals, '{5, 0, 0, 0, 0, 0, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 0, 0, 0, 0, 0, 0});
    void'(queue_batch(totals, 0));
    void'(queue_batch(totals, 0));
    void'(queue_batch(totals, 1));
    builder.fixed_totals(totals, '{3, 3, 0, 0, 0, 0, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{1016, 1016, 0, 0, 0, 0, 0, 0});
    void'(queue_batch(totals, 1));
    builder.fixed_totals(totals, '{6, 0, 9, 14, 21, 3, 2, 1});
    void'(queue_batch(totals, 1));
    wait_drained(20000);
    wait_vectors(20, 5000);
  endtask

  // B = 16 with 2048 features, most of them empty and some unmapped. Only
  // features that carry indices are mapped; the rest keep whatever the table
  // holds, which must not matter.
  task automatic test_many_features();
    int totals [];
    int used [$];
    for (int f = 0; f < FEATURES; f++) begin
      if ($urandom_range(99) < 5 || f == FEATURES - 1 || f == 0) used.push_back(f);
    end
    foreach (used[i]) begin
      map_feature(used[i], ($urandom_range(99) < 15) ? $urandom_range(63, POD_SIZE) : $urandom_range(POD_SIZE - 1));
    end
    rm.ret_vectors[7] = 1;
    rm.ret_vectors[24] = 1;
    program_engine(FEATURES, 16);
    csr_expect(ADDR_BATCH_FEATURES, FEATURES, 32'h0FFF);
    enable_engine();
    for (int b = 0; b < 2; b++) begin
      totals = new[FEATURES];
      foreach (totals[f]) totals[f] = 0;
      foreach (used[i]) totals[used[i]] = (b == 1 && $urandom_range(3) == 0) ? 0 : $urandom_range(20, 1);
      void'(queue_batch(totals, b == 1));
    end

    // the first lengths phase alone takes 4096 cycles
    repeat (300) @(posedge core_clk);
    csr_expect(ADDR_STATUS, 32'h1, 32'h3);
    wait_drained(20000);
    wait_vectors(20, 5000);

    // one feature over the largest B, after a core reset that keeps the map
    core_reset_assert();
    repeat (20) @(posedge core_clk);
    core_reset_release();
    for (int i = 0; i < 6; i++) begin
      csr_expect(ADDR_FEATURE_MAP + 16'(4 * used[i]), pm.feature_dest[used[i]], 32'h3F);
    end
    rm.ret_vectors[7] = 1;
    rm.ret_vectors[24] = 1;
    program_engine(1, 65520);
    csr_expect(ADDR_BATCH_SAMPLES, 65520, 32'hFFFF);
    enable_engine();
    totals = new[1];
    totals[0] = MAX_INDICES - 3;
    void'(queue_batch(totals, 1));
    wait_drained(20000);
    check_map_read_walk(256, 4);
  endtask

  // F = 2048 with one index for each of a spread of mapped features. Once a
  // batch is taken, ENABLE is cleared and the map is read while the
  // scheduler walks the batch, in both banks by turns. A read gives the map,
  // or 0 while STATUS.busy is 1. The return stream is kept idle, because the
  // clears do not wait for it.
  task automatic check_map_read_walk(int mapped, int batches);
    int totals [];
    int features [$];
    int number;
    int reads;
    int busy_reads;
    logic [31:0] value;
    bit err;
    bit done;
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = 0;
    for (int i = 0; i < mapped; i++) begin
      features.push_back(i * (FEATURES / mapped) + $urandom_range(FEATURES / mapped - 1));
      map_feature(features[i], $urandom_range(POD_SIZE - 1, 1));
    end
    program_engine(FEATURES, 16);
    reads = 0;
    busy_reads = 0;
    for (int b = 0; b < batches; b++) begin
      enable_engine();
      totals = new[FEATURES];
      foreach (totals[f]) totals[f] = 0;
      foreach (features[i]) totals[features[i]] = 1;
      number = queue_batch(totals, b == batches - 1);
      wait (tlast_cycle[number] >= 0);
      csr_write(ADDR_CTRL, 0);
      return_check_on = 0;
      while (pm.pending_lines() > 0 && reads < 1000) begin
        int f;
        f = features[$urandom_range(mapped - 1)];
        csr_access(0, ADDR_FEATURE_MAP + 16'(4 * f), 0, value, err, done);
        reads++;
        if (value == 0) busy_reads++;
        `CHECK(GROUP_REGISTER, done && !err && (value == pm.feature_dest[f] || value == 0),
               ("FEATURE_MAP[%0d] read during the walk: done %0b err %0b data 0x%08h, map %0d", f, done, err, value,
                pm.feature_dest[f]))
      end
      wait_drained(10000);
    end
    $display("INFO %0d map reads while batches of %0d runs were packed, %0d answered busy", reads, mapped, busy_reads);
    `CHECK(GROUP_PROGRESS, reads >= batches && busy_reads > 0,
           ("%0d map reads during the walks, %0d of them answered busy", reads, busy_reads))
    wait_idle(50);
    foreach (features[i]) begin
      if (i % 16 == 0) csr_expect(ADDR_FEATURE_MAP + 16'(4 * features[i]), pm.feature_dest[features[i]]);
    end
  endtask

  // Each tlast fault and an oversized batch, each followed by a good batch,
  // and the register port's error responses.
  task automatic test_errors();
    int totals [];
    logic [31:0] value;
    logic [31:0] count;
    int good;
    good = 0;
    random_map(16, 10);
    rm.ret_vectors[3] = 1;
    rm.ret_vectors[21] = 1;
    program_engine(16, 32);

    // register responses while disabled
    csr_expect(ADDR_ID, ID_VALUE);
    csr_write_rejected(ADDR_ID, 32'h1234_5678);
    csr_expect(ADDR_ID, ID_VALUE);
    csr_write_rejected(ADDR_STATUS, 32'h7);
    csr_write_rejected(ADDR_BATCH_COUNT, 32'hFFFF_FFFF);
    csr_write_rejected(16'h0020, 32'h1);
    csr_write_rejected(16'h0180, 32'h1);
    csr_write_rejected(16'hA000, 32'h1);
    csr_read_rejected(16'hFFFC);
    csr_read_rejected(16'h0040);

    // addresses with bits 1:0 set change nothing and read as 0
    for (int offset = 1; offset < 4; offset++) begin
      csr_read_rejected(ADDR_RET_VECTORS + 16'(4 * 3 + offset));
      csr_read_rejected(ADDR_FEATURE_MAP + 16'(4 * 5 + offset));
    end
    csr_write_rejected(ADDR_CTRL + 16'd1, 32'h1);
    csr_write_rejected(ADDR_IRQ_ENABLE + 16'd2, 32'h5);
    csr_write_rejected(ADDR_BATCH_FEATURES + 16'd3, 32'h3);
    csr_write_rejected(ADDR_BATCH_SAMPLES + 16'd1, 32'h40);
    csr_write_rejected(ADDR_RET_VECTORS + 16'(4 * 3 + 2), 32'h9);
    csr_write_rejected(ADDR_FEATURE_MAP + 16'(4 * 5 + 1), (pm.feature_dest[5] + 1) % POD_SIZE);
    csr_expect(ADDR_IRQ_ENABLE, 32'h0);
    csr_expect(ADDR_CTRL, 0);
    csr_expect(ADDR_BATCH_FEATURES, 16, 32'h0FFF);
    csr_expect(ADDR_BATCH_SAMPLES, 32, 32'hFFFF);
    csr_expect(ADDR_RET_VECTORS + 16'(4 * 3), 1, 32'h0FFF);
    csr_expect(ADDR_FEATURE_MAP + 16'(4 * 5), pm.feature_dest[5], 32'h3F);
    csr_write(ADDR_IRQ_ENABLE, 32'h7);
    csr_expect(ADDR_IRQ_ENABLE, 32'h7, 32'h7);
    enable_engine();

    // settings are locked while enabled
    csr_write_rejected(ADDR_FEATURE_MAP + 16'(4 * 5), (pm.feature_dest[5] + 1) % POD_SIZE);
    csr_write_rejected(ADDR_BATCH_FEATURES, 3);
    csr_write_rejected(ADDR_BATCH_SAMPLES, 64);
    csr_write_rejected(ADDR_RET_VECTORS + 16'(4 * 3), 9);
    csr_expect(ADDR_BATCH_FEATURES, 16, 32'h0FFF);
    csr_expect(ADDR_RET_VECTORS + 16'(4 * 3), 1, 32'h0FFF);

    // every register at each unaligned address, with the engine enabled
    for (int index = 0; index < 8; index++) begin
      for (int offset = 1; offset < 4; offset++) begin
        csr_read_rejected(16'(4 * index + offset));
      end
    end
    csr_write_rejected(ADDR_CTRL + 16'd2, 32'h0);
    csr_write_rejected(ADDR_IRQ_ENABLE + 16'd3, 32'h0);
    csr_expect(ADDR_CTRL, 1);
    csr_expect(ADDR_IRQ_ENABLE, 32'h7);

    builder.random_totals(totals, 300, 20);
    void'(queue_batch(totals, 0));
    good++;

    // total over 2048
    builder.random_totals(totals, MAX_INDICES + 8, 0);
    void'(queue_batch(totals, 0));
    wait_irq_status(32'h4);
    `CHECK(GROUP_IRQ, csr_irq == 1, ("csr_irq %0b with IRQ_STATUS set and enabled", csr_irq))
    csr_write(ADDR_IRQ_STATUS, 32'h3);
    csr_expect(ADDR_IRQ_STATUS, 32'h4);
    csr_write(ADDR_IRQ_STATUS, 32'h4);
    csr_expect(ADDR_IRQ_STATUS, 0);
    repeat (4) @(posedge reg_clk);
    `CHECK(GROUP_IRQ, csr_irq == 0, ("csr_irq %0b after IRQ_STATUS cleared", csr_irq))
    builder.random_totals(totals, 250, 20);
    void'(queue_batch(totals, 0));
    good++;

    // early tlast in the lengths phase of a flush batch
    builder.random_totals(totals, 200, 20);
    void'(queue_batch(totals, 1, TLAST_EARLY, 5));
    wait_irq_status(32'h1);
    csr_write(ADDR_IRQ_STATUS, 32'h1);
    builder.random_totals(totals, 180, 20);
    void'(queue_batch(totals, 0));
    good++;

    // early tlast in the index phase, with the interrupt masked
    csr_write(ADDR_IRQ_ENABLE, 32'h0);
    builder.random_totals(totals, 400, 20);
    void'(queue_batch(totals, 0, TLAST_EARLY, batch_features * batch_samples / 16 + 7));
    wait_irq_status(32'h1);
    repeat (4) @(posedge reg_clk);
    `CHECK(GROUP_IRQ, csr_irq == 0, ("csr_irq %0b with IRQ_ENABLE clear", csr_irq))
    csr_write(ADDR_IRQ_ENABLE, 32'h7);
    repeat (4) @(posedge reg_clk);
    `CHECK(GROUP_IRQ, csr_irq == 1, ("csr_irq %0b after IRQ_ENABLE set", csr_irq))
    csr_write(ADDR_IRQ_STATUS, 32'h1);
    builder.random_totals(totals, 330, 20);
    void'(queue_batch(totals, 0));
    good++;

    // tlast on the very first beat
    builder.random_totals(totals, 90, 20);
    void'(queue_batch(totals, 0, TLAST_EARLY, 1));
    wait_irq_status(32'h1);
    csr_write(ADDR_IRQ_STATUS, 32'h1);
    builder.random_totals(totals, 60, 20);
    void'(queue_batch(totals, 0));
    good++;

    // late tlast on a flush batch
    builder.random_totals(totals, 120, 20);
    void'(queue_batch(totals, 1, TLAST_LATE, 3));
    wait_irq_status(32'h2);
    csr_write(ADDR_IRQ_STATUS, 32'h2);
    csr_expect(ADDR_IRQ_STATUS, 0);
    builder.random_totals(totals, 270, 20);
    void'(queue_batch(totals, 1));
    good++;
    wait_drained(20000);

    // faults back to back with good batches, no pause between them
    builder.random_totals(totals, 150, 20);
    void'(queue_batch(totals, 0, TLAST_EARLY, batch_features * batch_samples / 16 + 2));
    builder.random_totals(totals, 210, 20);
    void'(queue_batch(totals, 0));
    builder.random_totals(totals, 40, 20);
    void'(queue_batch(totals, 0, TLAST_LATE, 40));
    builder.random_totals(totals, MAX_INDICES + 100, 0);
    void'(queue_batch(totals, 1));
    builder.random_totals(totals, 170, 20);
    void'(queue_batch(totals, 1));
    good += 2;
    wait_drained(20000);
    csr_expect(ADDR_IRQ_STATUS, 32'h7);
    csr_write(ADDR_IRQ_STATUS, 32'h7);
    wait_vectors(20, 5000);

    // Flagged batches are counted in the upper half. Whether the lower half
    // also counts them is not settled, so both readings are accepted.
    csr_read(ADDR_BATCH_COUNT, count);
    $display("INFO BATCH_COUNT 0x%08h after %0d good batches", count, good);
    `CHECK(GROUP_REGISTER, count[31:16] == 8 && (count[15:0] == good || count[15:0] == good + 8),
           ("BATCH_COUNT 0x%08h after %0d good and 8 flagged batches", count, good))
    csr_expect(ADDR_STATUS, 32'h6, 32'h7);
    `CHECK(GROUP_IRQ, csr_irq == 0, ("csr_irq %0b with IRQ_STATUS clear", csr_irq))

    // A batch of zero total ends on its last lengths beat. The same tlast in
    // a batch with indices is early.
    totals = new[batch_features];
    foreach (totals[f]) totals[f] = 0;
    void'(queue_batch(totals, 0));
    wait_settled();
    csr_expect(ADDR_IRQ_STATUS, 0);
    builder.random_totals(totals, 120, 20);
    void'(queue_batch(totals, 0, TLAST_EARLY, batch_features * batch_samples / 16));
    wait_irq_status(32'h1);
    csr_write(ADDR_IRQ_STATUS, 32'h1);
    foreach (totals[f]) totals[f] = 0;
    void'(queue_batch(totals, 1));
    wait_settled();
    csr_expect(ADDR_IRQ_STATUS, 0);
    void'(queue_batch(totals, 0, TLAST_EARLY, 1));
    wait_irq_status(32'h1);
    csr_write(ADDR_IRQ_STATUS, 32'h1);
    void'(queue_batch(totals, 0, TLAST_LATE, 2));
    wait_irq_status(32'h2);
    csr_write(ADDR_IRQ_STATUS, 32'h2);
    builder.random_totals(totals, 90, 20);
    void'(queue_batch(totals, 1));
    wait_drained(5000);
    wait_settled();
    csr_expect(ADDR_IRQ_STATUS, 0);
    csr_read(ADDR_BATCH_COUNT, value);
    `CHECK(GROUP_REGISTER, value[31:16] == count[31:16] + 3,
           ("BATCH_COUNT 0x%08h after 3 more flagged batches, was 0x%08h", value, count))
    csr_write(ADDR_CTRL, 0);
    return_check_on = 0;
    csr_expect(ADDR_FEATURE_MAP + 16'(4 * 5), pm.feature_dest[5], 32'h3F);
    csr_expect(ADDR_FEATURE_MAP + 16'(4 * 15), pm.feature_dest[15], 32'h3F);
  endtask

  // Core reset alone in mid-traffic, twice: once with a register write
  // waiting through the reset, once with an access at the first reg_clk edge
  // after it ends.
  task automatic test_core_reset();
    int totals [];
    logic [31:0] value;
    bit err;
    bit done;
    longint ack_cycle;
    longint release_cycle;
    int keep_dest;
    random_map(24, 10);
    keep_dest = pm.feature_dest[6];
    out_ready_percent = 70;
    ret_interleave = 1;
    ret_gap_percent = 10;
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = (d % 4 == 1) ? 1 : 0;
    program_engine(24, 16);
    csr_write(ADDR_IRQ_ENABLE, 32'h1);
    enable_engine();

    // pending interrupt ahead of the reset
    builder.random_totals(totals, 100, 20);
    void'(queue_batch(totals, 0, TLAST_EARLY, 3));
    wait_irq_status(32'h1);
    `CHECK(GROUP_IRQ, csr_irq == 1, ("csr_irq %0b before the core reset", csr_irq))
    for (int b = 0; b < 6; b++) begin
      builder.random_totals(totals, 600, 20);
      void'(queue_batch(totals, 0));
    end
    while (nic_received[0] + nic_received[1] + nic_received[2] + nic_received[3] < 40) @(posedge core_clk);

    // reset A: a write arrives during the reset and must wait for its end
    core_reset_assert();
    ack_cycle = 0;
    release_cycle = 0;
    fork
      begin
        csr_access(1, ADDR_RET_VECTORS + 16'(4 * 4), 3, value, err, done);
        ack_cycle = cycle;
      end
      begin
        repeat (60) begin
          @(posedge core_clk);
          check_core_reset_outputs();
        end
        `CHECK(GROUP_IRQ, csr_irq == 0, ("csr_irq %0b during the core reset", csr_irq))
        core_reset_release();
        release_cycle = cycle;
      end
    join
    `CHECK(GROUP_RESET, done && !err && ack_cycle > release_cycle,
           ("write during core reset: done %0b err %0b, completed at cycle %0d, reset ended at %0d",
            done, err, ack_cycle, release_cycle))
    rv_register[4] = 3;
    rm.ret_vectors[4] = 3;
    csr_expect(ADDR_RET_VECTORS + 16'(4 * 4), 3, 32'h0FFF);
    csr_expect(ADDR_CTRL, 0);
    csr_expect(ADDR_IRQ_STATUS, 0);
    csr_expect(ADDR_BATCH_COUNT, 0);
    csr_expect(ADDR_RET_VECTORS + 16'(4 * 1), 0, 32'h0FFF);
    for (int f = 0; f < 24; f++) begin
      csr_expect(ADDR_FEATURE_MAP + 16'(4 * f), pm.feature_dest[f], 32'h3F);
    end
    program_engine(24, 16);
    enable_engine();
    for (int b = 0; b < 3; b++) begin
      builder.random_totals(totals, 500, 20);
      void'(queue_batch(totals, b == 2));
    end
    wait_drained(20000);
    wait_vectors(24, 5000);

    // reset B: the first access comes in the first reg_clk cycle after it
    for (int b = 0; b < 4; b++) begin
      builder.random_totals(totals, 700, 20);
      void'(queue_batch(totals, 0));
    end
    while (nic_received[0] + nic_received[1] + nic_received[2] + nic_received[3] < 30) @(posedge core_clk);
    core_reset_assert();
    repeat (40) begin
      @(posedge core_clk);
      check_core_reset_outputs();
    end
    core_reset_release();
    csr_access(1, ADDR_RET_VECTORS + 16'(4 * 3), 5, value, err, done);
    `CHECK(GROUP_RESET, done && !err, ("first access after the core reset: done %0b err %0b", done, err))
    rv_register[3] = 5;
    rm.ret_vectors[3] = 5;
    csr_expect(ADDR_RET_VECTORS + 16'(4 * 3), 5, 32'h0FFF);
    csr_expect(ADDR_RET_VECTORS + 16'(4 * 4), 0, 32'h0FFF);
    csr_expect(ADDR_CTRL, 0);
    program_engine(24, 16);
    enable_engine();
    for (int b = 0; b < 2; b++) begin
      builder.random_totals(totals, 800, 20);
      void'(queue_batch(totals, b == 1));
    end
    wait_drained(20000);
    wait_vectors(30, 5000);

    // a core reset clears ENABLE without cutting into a return vector
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    check_access_across_reset(12);
  endtask

  // With ENABLE clear, a write of BATCH_FEATURES or a read of IRQ_ENABLE
  // (holding 5) is raised before core_rst_n falls, and core_rst_n stays low
  // for 8 to 20 cycles. An access whose csr_ack was still 0 when the reset
  // fell must complete after the core has left reset (seven cycles after
  // core_rst_n rises), on the reset values. csr_ack comes about 50 core
  // cycles after csr_req, so half the accesses are raised 55 to 83 cycles
  // ahead and finish first, and half 24 to 50 cycles ahead, which puts the
  // fall inside the access.
  task automatic check_access_across_reset(int repeats);
    logic [31:0] value;
    bit err;
    bit done;
    bit write;
    bit acked;
    int lead;
    int low;
    int early;
    int overtaken;
    overtaken = 0;
    for (int i = 0; i < repeats; i++) begin
      write = i % 2 == 0;
      lead = (i % 4 < 2) ? $urandom_range(83, 55) : $urandom_range(50, 24);
      low = $urandom_range(20, 8);
      if (write) begin
        csr_write(ADDR_BATCH_FEATURES, 24);
      end else begin
        csr_write(ADDR_IRQ_ENABLE, 32'h5);
      end
      fork
        csr_access(write, write ? ADDR_BATCH_FEATURES : ADDR_IRQ_ENABLE, write ? 32'hE05 : 32'h0, value, err, done);
        begin
          wait (csr_req);
          acked = 0;
          for (int edge_count = 0; edge_count < lead; edge_count++) begin
            @(posedge core_clk);
            if (csr_ack) acked = 1;
          end
          #(period_ns * 0.3);
          if (csr_ack) acked = 1;
          core_reset_window = 1;
          send_check_on = 0;
          return_check_on = 0;
          core_rst_n = 0;
          early = 0;
          for (int edge_count = 1; edge_count <= low; edge_count++) begin
            @(posedge core_clk);
            #(period_ns * 0.25);
            if (edge_count >= 6) check_core_reset_outputs();
            if (!acked && csr_ack && early == 0) early = edge_count;
          end
          if (!acked) begin
            `CHECK(GROUP_RESET, early == 0, ("csr_ack rose %0d cycles into a core reset of %0d", early, low))
          end
          pm.core_reset();
          out_beat = 0;
          foreach (rv_register[d]) rv_register[d] = 0;
          core_rst_n = 1;
          core_reset_window = 0;
          send_check_on = 1;
          fresh_link = 1;
          fork
            link_up_watch();
          join_none
          for (int edge_count = 1; edge_count <= 7; edge_count++) begin
            @(posedge core_clk);
            #(period_ns * 0.25);
            if (!acked && csr_ack && early == 0) early = -edge_count;
          end
          if (!acked) begin
            `CHECK(GROUP_RESET, early >= 0, ("csr_ack rose %0d cycles after core_rst_n rose, before the core left reset",
                                             -early))
          end
        end
      join
      $display("INFO csr %0s raised %0d cycles before a core reset of %0d cycles: acknowledged before it %0b, data 0x%08h",
               write ? "write" : "read", lead, low, acked, value);
      if (!acked) begin
        overtaken++;
        `CHECK(GROUP_RESET, done && !err && value == 0,
               ("%0s across the core reset: done %0b err %0b data 0x%08h, expected the reset value 0",
                write ? "write" : "read", done, err, value))
        if (write) begin
          csr_expect(ADDR_BATCH_FEATURES, 32'hE05);
        end
      end else begin
        `CHECK(GROUP_RESET, done && !err && value == (write ? 0 : 5),
               ("%0s acknowledged ahead of the core reset: done %0b err %0b data 0x%08h", write ? "write" : "read",
                done, err, value))
        csr_expect(write ? ADDR_BATCH_FEATURES : ADDR_IRQ_ENABLE, 0);
      end
      csr_expect(ADDR_CTRL, 0);
    end
    `CHECK(GROUP_RESET, overtaken > 0, ("every access was acknowledged before its core reset"))
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 0;
  endtask

  // Release just ahead of a reg_clk edge, where the next access starts
  task automatic reg_reset_release();
    @(posedge reg_clk);
    #9.5;
    reg_rst_n = 1;
  endtask

  // Register reset alone while both paths carry traffic: once while a read
  // waits for its acknowledge, once in the acknowledge phase of a write.
  task automatic test_reg_reset();
    int totals [];
    logic [31:0] value;
    bit err;
    bit done;
    longint lines_before;
    random_map(16, 0);
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = (d % 4 == 2) ? 1 : 0;
    program_engine(16, 16);
    enable_engine();
    ingest_gap_percent = 40;
    for (int b = 0; b < 8; b++) begin
      builder.random_totals(totals, 300, 20);
      void'(queue_batch(totals, b == 3 || b == 7));
    end
    while (nic_received[0] + nic_received[1] + nic_received[2] + nic_received[3] < 20) @(posedge core_clk);
    lines_before = lines_checked[0] + lines_checked[1] + lines_checked[2] + lines_checked[3];

    // reset A: during a read that waits for its acknowledge
    fork
      csr_access(0, ADDR_BATCH_COUNT, 0, value, err, done);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #1.0;
        reg_reset_assert();
        repeat (6) @(posedge reg_clk);
        `CHECK(GROUP_RESET, csr_ack == 0, ("csr_ack %0b during register reset", csr_ack))
        @(posedge reg_clk);
        `CHECK(GROUP_RESET, csr_ack == 0, ("csr_ack %0b during register reset", csr_ack))
        reg_reset_release();
      end
    join
    csr_access(0, ADDR_BATCH_SAMPLES, 0, value, err, done);
    `CHECK(GROUP_RESET, done && !err && value[15:0] == 16,
           ("first read after register reset: done %0b err %0b BATCH_SAMPLES 0x%08h", done, err, value))
    csr_expect(ADDR_BATCH_FEATURES, 16, 32'h0FFF);

    // reset B: in the acknowledge phase of a write
    fork
      csr_access(1, ADDR_IRQ_ENABLE, 32'h5, value, err, done);
      begin
        wait (csr_state == CSR_WAIT_RELEASE);
        #1.0;
        reg_reset_assert();
        reg_reset_release();
      end
    join
    csr_access(1, ADDR_IRQ_ENABLE, 32'h2, value, err, done);
    `CHECK(GROUP_RESET, done && !err, ("first write after register reset: done %0b err %0b", done, err))
    csr_expect(ADDR_IRQ_ENABLE, 32'h2, 32'h7);
    csr_expect(ADDR_BATCH_FEATURES, 16, 32'h0FFF);
    csr_expect(ADDR_CTRL, 1);

    // Reset C: the reset lets go five edges after reg_rst_n rises. A request
    // raised at edge 4 and dropped at edge 5 lies wholly inside it and is
    // never seen.
    reg_reset_assert();
    repeat (10) @(posedge reg_clk);
    csr_stray = '{1, ADDR_IRQ_ENABLE, 32'h5};
    csr_stray_edge = 4;
    reg_reset_release();
    repeat (40) begin
      @(posedge reg_clk);
      `CHECK(GROUP_RESET, csr_ack == 0, ("csr_ack %0b for a request dropped inside the register reset", csr_ack))
    end
    csr_expect(ADDR_IRQ_ENABLE, 32'h2, 32'h7);

    // Reset D: a request raised at edge 5, in the first cycle after the reset
    csr_start_edge = 5;
    reg_reset_assert();
    repeat (10) @(posedge reg_clk);
    fork
      csr_access(1, ADDR_IRQ_ENABLE, 32'h4, value, err, done);
      reg_reset_release();
    join
    csr_start_edge = 0;
    `CHECK(GROUP_RESET, done && !err, ("write in the first cycle after the register reset: done %0b err %0b", done, err))
    csr_expect(ADDR_IRQ_ENABLE, 32'h4, 32'h7);

    // the core must not notice
    wait_drained(20000);
    `CHECK(GROUP_RESET, lines_checked[0] + lines_checked[1] + lines_checked[2] + lines_checked[3] > lines_before,
           ("send traffic stopped across the register resets"))
    wait_vectors(60, 8000);
  endtask

  // Send credits short and stalled by turns, random out_tready, gaps and
  // interleaved ranks on the return links.
  task automatic test_backpressure();
    int totals [];
    bit stop;
    random_map(24, 10);
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = $urandom_range(2);
    rm.ret_vectors[0] = 2;
    rm.ret_vectors[31] = 1;
    program_engine(24, 16);
    enable_engine();
    out_ready_percent = 55;
    ret_gap_percent = 25;
    ret_interleave = 1;
    ret_delay = 12;
    ingest_gap_percent = 10;
    stop = 0;
    fork
      while (!stop) begin
        int s;
        repeat ($urandom_range(400, 150)) @(posedge core_clk);
        s = $urandom_range(SLICES - 1);
        nic_hold[s] = 1;
        repeat ($urandom_range(300, 80)) @(posedge core_clk);
        nic_hold[s] = 0;
      end
    join_none
    for (int b = 0; b < 8; b++) begin
      builder.random_totals(totals, (b == 2) ? MAX_INDICES : 400, 20);
      void'(queue_batch(totals, b == 3 || b == 7));
    end
    wait_drained(60000);
    stop = 1;

    // a long stall of the return stream, then every send link held at once
    out_ready_percent = 0;
    repeat (1500) @(posedge core_clk);
    out_ready_percent = 55;
    foreach (nic_hold[s]) nic_hold[s] = 1;
    for (int b = 0; b < 4; b++) begin
      builder.random_totals(totals, 900, 20);
      void'(queue_batch(totals, b == 3));
    end
    repeat (2500) @(posedge core_clk);
    foreach (nic_hold[s]) nic_hold[s] = 0;
    wait_drained(30000);
    wait_vectors(vectors_checked + 60, 20000);
  endtask

  task automatic set_slice_vectors(int slice, int values [DESTS_PER_SLICE]);
    for (int r = 0; r < DESTS_PER_SLICE; r++) rm.ret_vectors[device_of(slice, r)] = values[r];
  endtask

  // Slice 1 returns nothing at all, other slices skip single ranks
  task automatic test_return_zero_slice();
    int totals [];
    random_map(8, 0);
    set_slice_vectors(0, '{2, 0, 1, 0, 3, 1, 0, 1});
    set_slice_vectors(1, '{0, 0, 0, 0, 0, 0, 0, 0});
    set_slice_vectors(2, '{0, 0, 0, 0, 0, 0, 0, 4});
    set_slice_vectors(3, '{1, 1, 1, 1, 1, 1, 1, 1});
    program_engine(8, 16);
    enable_engine();
    for (int b = 0; b < 2; b++) begin
      builder.random_totals(totals, 200, 10);
      void'(queue_batch(totals, b == 1));
    end
    wait_vectors(6 * 20, 8000);
    wait_drained(5000);

    // slice 0 stopped at its first rank, then at rank 4 inside a sample
    check_return_restart(-1);
    check_return_restart(4);

    // partners in the devices' own order, then in stream order, then in
    // stream order with four to six vectors on each slice's first rank
    check_credits_at_rest(1, 8);
    check_credits_at_rest(0, 6);
    check_credits_at_rest(0, $urandom_range(3, 1), 1);
    check_standing_turn();
  endtask

  // Plans of whole vectors for each partner. In stream order a sample runs
  // through the ranks upwards, shuffled each sample takes a random order of
  // the eight ranks, as the devices produce their vectors.
  function automatic void plan_samples(int samples, bit shuffled);
    int ranks [$];
    foreach (ret_plan[s]) begin
      for (int k = 0; k < samples; k++) begin
        ranks.delete();
        for (int r = 0; r < DESTS_PER_SLICE; r++) ranks.push_back(r);
        if (shuffled) ranks.shuffle();
        foreach (ranks[i]) begin
          repeat (rm.ret_vectors[device_of(s, ranks[i])]) ret_plan[s].push_back(ranks[i]);
        end
      end
    end
  endfunction

  // Every device returns 1 to 3 vectors per sample and each partner waits
  // for a credit of the next vector's rank. The stream must run to the end
  // of the plans, and once it has drained each rank must hold its four
  // credits again, counted at the credit ports. With long_first, the first
  // rank of each slice returns 4 to 6 vectors, more than the FIFO's credits
  // cover, so at rest that rank's turn is open and still needs all of its
  // beats.
  task automatic check_credits_at_rest(bit shuffled, int samples, bit long_first = 0);
    string order;
    longint start;
    order = shuffled ? "device order" : "stream order";
    if (long_first) order = {order, ", long first rank"};
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    foreach (rm.ret_vectors[d]) begin
      rm.ret_vectors[d] = (long_first && d % DESTS_PER_SLICE == 0) ? $urandom_range(6, 4) : $urandom_range(3, 1);
    end
    foreach (ret_plan[s]) ret_plan[s].delete();
    plan_samples(samples, shuffled);
    ret_plan_on = 1;
    program_engine(batch_features, batch_samples);
    start = vectors_checked;
    enable_engine();
    wait_vectors(start + samples * rm.order.size(), 1500 * samples);
    repeat (2000) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++) begin
      `CHECK(GROUP_PROGRESS, ret_plan[s].size() == 0,
             ("%0s: slice %0d's partner still holds %0d vectors", order, s, ret_plan[s].size()))
      for (int r = 0; r < DESTS_PER_SLICE; r++) begin
        `CHECK(GROUP_CREDIT, credits_seen[s][r] - ret_started[s][r] == VECTOR_CREDITS,
               ("%0s: slice %0d rank %0d holds %0d vector credits at rest, expected %0d", order, s, r,
                credits_seen[s][r] - ret_started[s][r], VECTOR_CREDITS))
      end
    end
    ret_plan_on = 0;
  endtask

  // Each slice in turn alone, rank 0 with six vectors per sample. Its
  // partner sends one sample at a time. out_tready falls k beats before each
  // sample ends, so that the next sample's turn may open with the output path
  // full, and the next sample is released d cycles later, while the output
  // still waits. Over the sweep a first beat arrives in the cycle in which the
  // open turn has stood long enough to take its owed credit; it must still
  // come out in order. At rest after the sweep every rank must hold its four
  // credits, which the open turn's rank gets back only as a standing turn.
  task automatic check_standing_turn();
    longint target;
    for (int slice = 0; slice < SLICES; slice++) begin
      core_reset_assert();
      repeat (10) @(posedge core_clk);
      core_reset_release();
      foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = 0;
      rm.ret_vectors[device_of(slice, 0)] = 6;
      foreach (ret_plan[s]) ret_plan[s].delete();
      ret_plan_on = 1;
      program_engine(batch_features, batch_samples);
      enable_engine();
      target = out_beats_checked;
      repeat (6) ret_plan[slice].push_back(0);
      for (int k = 4; k <= 12; k++) begin
        for (int d = 12; d <= 24; d++) begin
          target += 6 * VEC_BEATS;
          wait_beats(target - k, 2000);
          out_ready_percent = 0;
          repeat (d) @(posedge core_clk);
          repeat (6) ret_plan[slice].push_back(0);
          repeat (8) @(posedge core_clk);
          out_ready_percent = 100;
        end
      end
      wait_beats(target + 6 * VEC_BEATS, 2000);

      // at rest the next sample's turn is open and needs six vectors, and
      // every rank must hold its four credits
      repeat (2000) @(posedge core_clk);
      for (int r = 0; r < DESTS_PER_SLICE; r++) begin
        `CHECK(GROUP_CREDIT, credits_seen[slice][r] - ret_started[slice][r] == VECTOR_CREDITS,
               ("standing turn: slice %0d rank %0d holds %0d vector credits at rest, expected %0d", slice, r,
                credits_seen[slice][r] - ret_started[slice][r], VECTOR_CREDITS))
      end
    end
    ret_plan_on = 0;
  endtask

  task automatic wait_return_quiet(string holder);
    longint seen;
    int quiet;
    int waited;
    seen = out_beats_checked;
    quiet = 0;
    waited = 0;
    while (quiet < 200 && waited < 5000) begin
      @(posedge core_clk);
      quiet = (out_beats_checked == seen) ? quiet + 1 : 0;
      seen = out_beats_checked;
      waited++;
    end
    `CHECK(GROUP_PROGRESS, quiet >= 200, ("return stream still running while %0s", holder))
  endtask

  // ENABLE cleared while the read-out waits for vectors that slice 0's
  // partner holds back, and the other slices have theirs ready. After it is
  // set again the stream starts over at sample 0, device 0, with whole
  // vectors. With held_rank, that rank is held alone first, so the read-out
  // stops there after the earlier ranks of the sample.
  task automatic check_return_restart(int held_rank);
    if (held_rank >= 0) begin
      ret_rank_hold[0][held_rank] = 1;
      wait_return_quiet($sformatf("rank %0d of slice 0 is held", held_rank));
    end
    ret_hold[0] = 1;
    wait_return_quiet("slice 0's partner holds its vectors");
    csr_write(ADDR_CTRL, 0);
    return_check_on = 0;
    repeat (100) @(posedge core_clk);
    enable_engine();
    ret_hold[0] = 0;
    if (held_rank >= 0) begin
      ret_rank_hold[0][held_rank] = 0;
    end
    wait_vectors(vectors_checked + 3 * 20, 8000);
  endtask

  // Two ranks take 64 vectors per sample against a region of four
  task automatic test_return_over_region();
    int totals [];
    longint start_cycle;
    longint start_beats;
    int settings [$] = '{1, 2, 4, 16, 0};
    random_map(8, 0);
    rm.ret_vectors[2] = 64;
    rm.ret_vectors[11] = 64;
    rm.ret_vectors[20] = 6;
    rm.ret_vectors[31] = 1;
    program_engine(8, 16);
    enable_engine();
    builder.random_totals(totals, 200, 10);
    void'(queue_batch(totals, 1));
    wait_vectors(135, 8000);
    start_cycle = cycle;
    start_beats = out_beats_checked;
    wait_vectors(2 * 135, 8000);
    $display("INFO return over region: %0d beats in %0d cycles", out_beats_checked - start_beats, cycle - start_cycle);
    `CHECK(GROUP_RETURN, 100 * (out_beats_checked - start_beats) >= 99 * (cycle - start_cycle),
           ("return over region: %0d beats in %0d cycles, below 99 per 100", out_beats_checked - start_beats,
            cycle - start_cycle))
    out_ready_percent = 60;
    ret_interleave = 1;
    ret_gap_percent = 20;
    ret_delay = 14;
    wait_vectors(4 * 135, 16000);
    wait_drained(5000);

    // steady-state rate with every device at one setting from 1 to 16, then
    // with random settings, then with long turns on one slice alone
    out_ready_percent = 100;
    ret_interleave = 0;
    ret_gap_percent = 0;
    ret_delay = 8;
    foreach (settings[i]) begin
      int values [POD_SIZE];
      foreach (values[d]) values[d] = (settings[i] > 0) ? settings[i] : $urandom_range(16, 1);
      return_rate_phase(values, (settings[i] > 0) ? $sformatf("RET_VECTORS %0d", settings[i]) : "RET_VECTORS 1 to 16");
    end
    begin
      int values [POD_SIZE];
      foreach (values[d]) values[d] = 0;
      values[device_of(2, 1)] = 40;
      values[device_of(2, 6)] = 24;
      return_rate_phase(values, "long turns on slice 2");
    end
    check_long_turn();
    check_stored_turn();
    check_stalled_first_turn();
    check_quiet_restarts(24);
  endtask

  // ENABLE cleared as the return stream rule allows: out_tvalid has been 0
  // for at least 16 to 20 cycles (drawn per restart) after a beat with
  // out_tlast, and the partner of the slice being read is between vectors
  // and holds off until the clear has been acknowledged. The partners send
  // in stream order and the clear is raised in the first such gap, or, if
  // none comes within a random time, every partner finishes its vector and
  // stops first. out_tready is 1 on even
  // restarts and random (70%) on odd ones, which leaves refill bursts in
  // the slices. ENABLE is set again 0 to 200 cycles later, and each time
  // the stream must start at device 0 of a new sample, with every device's
  // vectors in order.
  //
  // After the clear the partners drop what is left of the interrupted sample
  // and resume at rank 0 of a new one. Carrying on with the old plan can
  // deadlock, because a rank of the old sample may hold all four credits
  // while the slice waits for rank 0.
  task automatic check_quiet_restarts(int repeats);
    int quiet;
    int limit;
    int waited;
    int slice;
    int stopped;
    longint target;
    bit found;
    bit cleared;
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    foreach (rm.ret_vectors[d]) begin
      case (d % DESTS_PER_SLICE)
        0: rm.ret_vectors[d] = 1;
        1: rm.ret_vectors[d] = 3;
        default: rm.ret_vectors[d] = $urandom_range(3, 1);
      endcase
    end
    foreach (ret_plan[s]) ret_plan[s].delete();
    plan_samples(8, 0);
    ret_plan_on = 1;
    program_engine(batch_features, batch_samples);
    enable_engine();
    stopped = 0;
    for (int i = 0; i < repeats; i++) begin
      out_ready_percent = (i % 2 == 0) ? 100 : 70;
      quiet = $urandom_range(20, 16);
      limit = $urandom_range(3000, 300);
      waited = 0;
      found = 0;
      cleared = 0;

      // The clear waits in the host's queue and is raised at the first
      // reg_clk edge at which the condition holds. The edge must come before
      // the next core_clk edge, so out_tvalid can't change in between.
      csr_start_edge = 32'h7FFF_FFFF;
      fork
        begin
          csr_write(ADDR_CTRL, 0);
          cleared = 1;
        end
      join_none
      while (!found && waited < limit + 4000) begin
        @(posedge core_clk);
        #(period_ns * 0.25);
        waited++;
        if (waited == limit) begin
          foreach (ret_hold[s]) ret_hold[s] = 1;
          stopped++;
        end
        slice = slice_of(rm.next_device());
        found = out_between && out_idle >= quiet && reg_edge_time + reg_period - $realtime < period_ns * 0.75;
        foreach (ret_beat[slice][r]) begin
          if (ret_beat[slice][r] >= 0) found = 0;
        end
      end
      `CHECK(GROUP_PROGRESS, found, ("restart %0d: the return stream never waited between vectors", i))
      ret_hold[slice] = 1;
      csr_start_edge = reg_edge + 1;
      wait (cleared);
      csr_start_edge = 0;
      return_check_on = 0;
      foreach (ret_plan[s]) ret_plan[s].delete();
      plan_samples(8, 0);
      foreach (ret_hold[s]) ret_hold[s] = 0;
      repeat ($urandom_range(200, 0)) @(posedge core_clk);
      target = vectors_checked + rm.order.size();
      enable_engine();
      wait_vectors(target, 4000);
      if (vectors_checked < target) break;
    end
    $display("INFO %0d restarts, %0d of them after the partners stopped", repeats, stopped);
    out_ready_percent = 100;
    ret_plan_on = 0;
  endtask

  // Turns of over 2048 and 4096 beats use the top bits of the reader's
  // counts. Slice 0's rank 1 returns 513 vectors (4104 beats) per sample.
  task automatic check_long_turn();
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = 0;
    rm.ret_vectors[device_of(0, 1)] = 513;
    rm.ret_vectors[device_of(0, 6)] = 2;
    rm.ret_vectors[device_of(3, 0)] = 1;
    program_engine(batch_features, batch_samples);
    enable_engine();
    wait_vectors(vectors_checked + 2 * rm.order.size() + 2, 25000);
  endtask

  // one rank's partner released for a number of vectors
  task automatic release_vectors(int slice, int rank, int count);
    int device;
    int target;
    int waited;
    device = device_of(slice, rank);
    target = next_sequence[device] + count;
    waited = 0;
    ret_rank_hold[slice][rank] = 0;
    while (next_sequence[device] < target && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    ret_rank_hold[slice][rank] = 1;
    `CHECK(GROUP_PROGRESS, waited < 2000, ("slice %0d rank %0d: %0d vectors not started", slice, rank,
                                           target - next_sequence[device]))
  endtask

  // Slice 0's ranks 0 and 1 return two vectors per sample. Rank 1's first
  // two are stored and rank 0's turn is stalled by out_tready with part of
  // its second vector in the FIFO. out_tready then rises as rank 1's
  // partner sends its next two vectors, so rank 1's turn opens, already
  // stored whole, while those beats arrive. They belong to the next sample
  // and must wait behind the stored ones.
  task automatic check_stored_turn();
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = 0;
    rm.ret_vectors[device_of(0, 0)] = 2;
    rm.ret_vectors[device_of(0, 1)] = 2;
    foreach (ret_rank_hold[0][r]) ret_rank_hold[0][r] = 1;
    program_engine(batch_features, batch_samples);
    out_ready_percent = 0;
    enable_engine();

    release_vectors(0, 1, 2);
    repeat (40) @(posedge core_clk);
    release_vectors(0, 0, 2);
    repeat (100) @(posedge core_clk);
    out_ready_percent = 100;
    release_vectors(0, 1, 2);
    repeat (100) @(posedge core_clk);

    foreach (ret_rank_hold[0][r]) ret_rank_hold[0][r] = 0;
    wait_vectors(vectors_checked + 4 * rm.order.size(), 5000);
  endtask

  // Rank 1's turn starts while all four of its credits are out. The
  // partners send only once the engine is enabled, rank 0's single vector
  // first, and out_tready is held low, so the path to the output is full by
  // the time rank 1's beats arrive. They must be stored, and none may be
  // lost.
  task automatic check_stalled_first_turn();
    core_reset_assert();
    foreach (ret_hold[s]) ret_hold[s] = 1;
    foreach (ret_turn[s]) ret_turn[s] = 0;
    repeat (10) @(posedge core_clk);
    core_reset_release();
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = (d % DESTS_PER_SLICE == 0) ? 1 : 2 + d % 3;
    program_engine(batch_features, batch_samples);
    out_ready_percent = 0;
    enable_engine();
    foreach (ret_hold[s]) ret_hold[s] = 0;
    repeat (400) @(posedge core_clk);
    out_ready_percent = 100;
    wait_vectors(vectors_checked + 3 * rm.order.size(), 10000);
  endtask

  // A core reset between settings leaves no beat of the last ones in the
  // engine, then the rate is measured after a settling period.
  task automatic return_rate_phase(int values [POD_SIZE], string name);
    int sample_beats;
    int settle;
    int window;
    longint start_cycle;
    longint start_beats;
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    foreach (values[d]) rm.ret_vectors[d] = values[d];
    program_engine(batch_features, batch_samples);
    enable_engine();

    sample_beats = rm.beats_per_sample();
    settle = (sample_beats < 1024) ? 1024 : sample_beats;
    window = 2048;
    wait_beats(settle, 20000);
    start_cycle = cycle;
    start_beats = out_beats_checked;
    wait_beats(settle + window, 20000);
    $display("INFO return rate, %0s: %0d beats in %0d cycles", name, out_beats_checked - start_beats,
             cycle - start_cycle);
    `CHECK(GROUP_RETURN, 100 * (out_beats_checked - start_beats) >= 99 * (cycle - start_cycle),
           ("return rate, %0s: %0d beats in %0d cycles, below 99 per 100", name, out_beats_checked - start_beats,
            cycle - start_cycle))
  endtask

  // Slice 0's partner holds every credit while three batches arrive, the
  // third with nothing for slice 0, so its marker meets two closed banks.
  task automatic test_marker_hold();
    int totals [];
    map_feature(0, 1);
    map_feature(1, 9);
    map_feature(2, 17);
    map_feature(3, 25);
    map_feature(4, 2);
    map_feature(5, 12);
    map_feature(6, 20);
    map_feature(7, 30);
    rm.ret_vectors[9] = 1;
    rm.ret_vectors[26] = 1;
    program_engine(8, 16);
    enable_engine();
    builder.fixed_totals(totals, '{20, 30, 40, 50, 13, 9, 7, 5});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{9, 17, 3, 60, 33, 0, 12, 8});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 25, 31, 17, 0, 40, 22, 6});
    void'(queue_batch(totals, 0));
    begin
      int waited;
      waited = 0;
      while ((pm.expected[1].size() > 0 || pm.expected[2].size() > 0 || pm.expected[3].size() > 0) && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      `CHECK(GROUP_PROGRESS, waited < 5000, ("slices 1 to 3 stall while slice 0 holds its credits"))
    end
    `CHECK(GROUP_CREDIT, nic_received[0] == 0, ("slice 0 sent %0d lines without credits", nic_received[0]))
    nic_depth[0] = 64;
    nic_grant[0] = 64;
    builder.fixed_totals(totals, '{2048, 0, 0, 0, 0, 0, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{3, 5, 7, 9, 11, 13, 15, 17});
    void'(queue_batch(totals, 1));
    wait_drained(10000);
    wait_vectors(20, 5000);
    check_map_write_held();
  endtask

  // Two taken batches wait because NIC 0 holds both of slice 0's banks
  // closed. ENABLE is cleared and FEATURE_MAP[0] to [11] are written with
  // the values they hold, and [11] once more with a new one, then read.
  // While STATUS.busy is 1 the writes are refused and the reads give 0. The
  // batches must come out as packed with the map, and afterwards the map
  // reads back unchanged and packs later batches.
  task automatic check_map_write_held();
    int totals [];
    int dests [12] = '{0, 1, 2, 3, 8, 9, 16, 17, 24, 25, 4, 5};
    int waited;
    int last_batch;
    logic [31:0] value;
    bit err;
    bit done;
    nic_depth[0] = 0;
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    core_reset_release();
    foreach (rm.ret_vectors[d]) rm.ret_vectors[d] = 0;
    foreach (dests[f]) map_feature(f, dests[f]);
    program_engine(12, 16);
    enable_engine();
    builder.fixed_totals(totals, '{9, 17, 8, 5, 3, 12, 6, 20, 7, 1, 15, 4});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{4, 2, 19, 8, 11, 3, 7, 9, 16, 5, 6, 13});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{0, 0, 13, 21, 8, 5, 17, 3, 9, 11, 0, 0});
    void'(queue_batch(totals, 0));
    builder.fixed_totals(totals, '{6, 10, 3, 7, 14, 9, 2, 18, 5, 12, 8, 1});
    last_batch = queue_batch(totals, 1);

    // slices 1 to 3 drain the first two batches, then the walk waits
    waited = 0;
    while (waited < 5000 && (ingest_queue.size() > 0 ||
           (pm.expected[1].size() > 0 && pm.expected[1][0].batch < last_batch - 1) ||
           (pm.expected[2].size() > 0 && pm.expected[2][0].batch < last_batch - 1) ||
           (pm.expected[3].size() > 0 && pm.expected[3][0].batch < last_batch - 1))) begin
      @(posedge core_clk);
      waited++;
    end
    `CHECK(GROUP_PROGRESS, waited < 5000, ("held map batches: %0d beats not taken", ingest_queue.size()))
    repeat (200) @(posedge core_clk);
    csr_expect(ADDR_STATUS, 32'h1, 32'h1);
    csr_write(ADDR_CTRL, 0);
    return_check_on = 0;

    for (int f = 0; f <= 12; f++) begin
      csr_access(1, ADDR_FEATURE_MAP + 16'(4 * (f % 12)), (f < 12) ? dests[f] : 6, value, err, done);
      `CHECK(GROUP_REGISTER, done && err && value == 0,
             ("FEATURE_MAP[%0d] written while a taken batch waits: done %0b err %0b data 0x%08h", f % 12, done, err,
              value))
    end
    foreach (dests[f]) begin
      csr_access(0, ADDR_FEATURE_MAP + 16'(4 * f), 0, value, err, done);
      `CHECK(GROUP_REGISTER, done && !err && value == 0,
             ("FEATURE_MAP[%0d] read while a taken batch waits: done %0b err %0b data 0x%08h", f, done, err, value))
    end
    `CHECK(GROUP_CREDIT, nic_received[0] == 0, ("slice 0 sent %0d lines without credits", nic_received[0]))
    nic_depth[0] = 64;
    nic_grant[0] = 64;
    wait_drained(10000);
    wait_idle(50);

    // the map as read back packs the next two batches, one from each bank
    foreach (dests[f]) begin
      csr_read(ADDR_FEATURE_MAP + 16'(4 * f), value);
      `CHECK(GROUP_REGISTER, value[5:0] == 6'(dests[f]),
             ("FEATURE_MAP[%0d] reads %0d after the held batches, expected %0d", f, value[5:0], dests[f]))
      pm.set_map(f, value[5:0]);
    end
    enable_engine();
    for (int b = 0; b < 2; b++) begin
      builder.random_totals(totals, 200, 10);
      void'(queue_batch(totals, b == 1));
    end
    wait_drained(10000);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "full_bank") begin
      nic_depth[0] = 4;
      nic_delay[0] = 6;
    end else if (test_name == "backpressure") begin
      nic_depth = '{1, 2, 3, 6};
      nic_delay = '{3, 9, 1, 15};
    end else if (test_name == "marker_hold") begin
      nic_depth[0] = 0;
    end
    begin
      int vectors;
      vectors = 1;
      void'($value$plusargs("vectors=%d", vectors));
      watchdog_cycles = watchdog_limit(test_name) * ((test_name == "workload" && vectors > 1) ? vectors : 1);
    end
    $display("RUN %0s seed %0d core_clk %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "misaligned": test_misaligned();
      "full_bank": test_full_bank();
      "flush": test_flush();
      "many_features": test_many_features();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "backpressure": test_backpressure();
      "return_zero_slice": test_return_zero_slice();
      "return_over_region": test_return_over_region();
      "marker_hold": test_marker_hold();
      default: log.miss(GROUP_PROGRESS, $sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

endmodule

`undef CHECK
