// Four-state reset and idle testbench for barasat_jpe (RTL or gate netlist)
`timescale 1ns/1ps

module four_state_tb;

  // Both resets are released off the clock edges and at different times.
  localparam realtime CORE_RELEASE = 200.4;
  localparam realtime REG_RELEASE = 253.1;
  localparam realtime REG_PHASE = 3.27;
  localparam int CORE_SETTLE = 16;
  localparam int REG_SETTLE = 8;
  localparam int IDLE_CYCLES = 300;
  localparam realtime TIME_LIMIT = 5000.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;
  initial begin
    #(REG_PHASE);
    forever #5 reg_clk = !reg_clk;
  end

  // idle inputs
  logic [255:0] zero_line = '0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;

  wire in_tready;
  wire [3:0] snd_valid, snd_last, snd_ready;
  wire [255:0] snd_data [4];
  wire [4:0] snd_dest [4];
  wire [3:0] snd_lanes [4];
  wire [3:0] ret_ready, ret_credit;
  wire [2:0] ret_credit_rank [4];
  wire out_tvalid, out_tlast;
  wire [255:0] out_tdata;
  wire [4:0] out_tuser;
  wire csr_ack, csr_err, csr_irq;
  wire [31:0] csr_rdata;
  wire [7:0] scan_out;

  barasat_jpe dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .in_tvalid        (1'b0),
    .in_tready        (in_tready),
    .in_tdata         (zero_line),
    .in_tlast         (1'b0),
    .in_tuser         (1'b0),
    .snd0_valid       (snd_valid[0]),
    .snd0_data        (snd_data[0]),
    .snd0_dest        (snd_dest[0]),
    .snd0_lanes       (snd_lanes[0]),
    .snd0_last        (snd_last[0]),
    .snd0_ready       (snd_ready[0]),
    .snd0_credit      (1'b0),
    .snd1_valid       (snd_valid[1]),
    .snd1_data        (snd_data[1]),
    .snd1_dest        (snd_dest[1]),
    .snd1_lanes       (snd_lanes[1]),
    .snd1_last        (snd_last[1]),
    .snd1_ready       (snd_ready[1]),
    .snd1_credit      (1'b0),
    .snd2_valid       (snd_valid[2]),
    .snd2_data        (snd_data[2]),
    .snd2_dest        (snd_dest[2]),
    .snd2_lanes       (snd_lanes[2]),
    .snd2_last        (snd_last[2]),
    .snd2_ready       (snd_ready[2]),
    .snd2_credit      (1'b0),
    .snd3_valid       (snd_valid[3]),
    .snd3_data        (snd_data[3]),
    .snd3_dest        (snd_dest[3]),
    .snd3_lanes       (snd_lanes[3]),
    .snd3_last        (snd_last[3]),
    .snd3_ready       (snd_ready[3]),
    .snd3_credit      (1'b0),
    .ret0_valid       (1'b0),
    .ret0_data        (zero_line),
    .ret0_rank        (3'd0),
    .ret0_ready       (ret_ready[0]),
    .ret0_credit      (ret_credit[0]),
    .ret0_credit_rank (ret_credit_rank[0]),
    .ret1_valid       (1'b0),
    .ret1_data        (zero_line),
    .ret1_rank        (3'd0),
    .ret1_ready       (ret_ready[1]),
    .ret1_credit      (ret_credit[1]),
    .ret1_credit_rank (ret_credit_rank[1]),
    .ret2_valid       (1'b0),
    .ret2_data        (zero_line),
    .ret2_rank        (3'd0),
    .ret2_ready       (ret_ready[2]),
    .ret2_credit      (ret_credit[2]),
    .ret2_credit_rank (ret_credit_rank[2]),
    .ret3_valid       (1'b0),
    .ret3_data        (zero_line),
    .ret3_rank        (3'd0),
    .ret3_ready       (ret_ready[3]),
    .ret3_credit      (ret_credit[3]),
    .ret3_credit_rank (ret_credit_rank[3]),
    .out_tvalid       (out_tvalid),
    .out_tready       (1'b1),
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
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // unknown value reports
  localparam int SIGNALS = 64;
  int failures [SIGNALS];
  int total_failures = 0;
  int core_cycle = 0;
  int reg_cycle = 0;

  function automatic string bits(input logic [255:0] value, input int width);
    string text;
    if (width > 32) begin
      return "(bus)";
    end
    text = "";
    for (int i = width - 1; i >= 0; i--) begin
      case (value[i])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  task automatic check(input int id, input string name, input logic [255:0] value, input int width,
                       input string clock, input int cycle);
    if ((^value) !== 1'b0 && (^value) !== 1'b1) begin
      failures[id]++;
      total_failures++;
      if (failures[id] <= 2) begin
        $display("%0.1f ns: %0s is unknown, %0s cycle %0d: %0s", $realtime, name, clock, cycle,
                 bits(value, width));
      end
    end
  endtask

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      failures[i] = 0;
    end
  end

  // core_clk outputs
  // Data buses and their sideband (dest, lanes, tlast, tuser) come from registers without
  // a reset, so they are checked only while their valid is high.
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_cycle > CORE_SETTLE) begin
      check(0, "in_tready", in_tready, 1, "core", core_cycle);
      for (int s = 0; s < 4; s++) begin
        check(1 + 10 * s, $sformatf("snd%0d_valid", s), snd_valid[s], 1, "core", core_cycle);
        check(2 + 10 * s, $sformatf("snd%0d_last", s), snd_last[s], 1, "core", core_cycle);
        check(3 + 10 * s, $sformatf("snd%0d_ready", s), snd_ready[s], 1, "core", core_cycle);
        check(4 + 10 * s, $sformatf("ret%0d_ready", s), ret_ready[s], 1, "core", core_cycle);
        check(5 + 10 * s, $sformatf("ret%0d_credit", s), ret_credit[s], 1, "core", core_cycle);
        check(6 + 10 * s, $sformatf("ret%0d_credit_rank", s), ret_credit_rank[s], 3, "core", core_cycle);
        if (snd_valid[s] === 1'b1) begin
          check(7 + 10 * s, $sformatf("snd%0d_dest", s), snd_dest[s], 5, "core", core_cycle);
          check(8 + 10 * s, $sformatf("snd%0d_lanes", s), snd_lanes[s], 4, "core", core_cycle);
          check(9 + 10 * s, $sformatf("snd%0d_data", s), snd_data[s], 256, "core", core_cycle);
        end
      end
      check(41, "out_tvalid", out_tvalid, 1, "core", core_cycle);
      check(42, "scan_out", scan_out, 8, "core", core_cycle);
      if (out_tvalid === 1'b1) begin
        check(43, "out_tlast", out_tlast, 1, "core", core_cycle);
        check(44, "out_tuser", out_tuser, 5, "core", core_cycle);
        check(45, "out_tdata", out_tdata, 256, "core", core_cycle);
      end
    end
  end

  // reg_clk outputs
  always @(negedge reg_clk) begin
    reg_cycle++;
    if (reg_cycle > REG_SETTLE) begin
      check(50, "csr_ack", csr_ack, 1, "reg", reg_cycle);
      check(51, "csr_err", csr_err, 1, "reg", reg_cycle);
      check(52, "csr_irq", csr_irq, 1, "reg", reg_cycle);
      if (csr_ack === 1'b1) begin
        check(53, "csr_rdata", csr_rdata, 32, "reg", reg_cycle);
      end
    end
  end

  // one four-phase register access on reg_clk
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    @(negedge reg_clk);
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    while (csr_ack !== 1'b1) begin
      @(negedge reg_clk);
    end
    read_data = csr_rdata;
    error = csr_err;
    csr_req = 1'b0;
    while (csr_ack !== 1'b0) begin
      @(negedge reg_clk);
    end
  endtask

  logic [31:0] read_data;
  logic error;
  int access_failures = 0;

  initial begin
    #(CORE_RELEASE);
    core_rst_n = 1'b1;
  end

  initial begin
    #(REG_RELEASE);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    // ID, then IRQ_ENABLE written and read back
    access(1'b0, 16'h0000, 32'h0, read_data, error);
    if (read_data !== 32'h4A50_0408 || error !== 1'b0) begin
      $display("ID read returned %h, error %b", read_data, error);
      access_failures++;
    end
    access(1'b1, 16'h0010, 32'h7, read_data, error);
    if (error !== 1'b0) begin
      $display("IRQ_ENABLE write returned error %b", error);
      access_failures++;
    end
    access(1'b0, 16'h0010, 32'h0, read_data, error);
    if (read_data !== 32'h7 || error !== 1'b0) begin
      $display("IRQ_ENABLE read returned %h, error %b", read_data, error);
      access_failures++;
    end

    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("four-state: %0d core and %0d reg cycles, %0d unknown output samples, %0d failed accesses",
             core_cycle, reg_cycle, total_failures, access_failures);
    if (total_failures != 0 || access_failures != 0) begin
      $fatal(1, "four-state: fail");
    end
    $display("four-state: pass");
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "four-state: time limit reached at %0.1f ns", $realtime);
  end

endmodule
