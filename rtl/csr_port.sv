// Register port on reg_clk. The host's request is registered at the pins, copied into a
// held bundle and passed to the core domain as a request level. The core's acknowledge
// level comes back through a synchronizer, and the response is captured into the csr_ack,
// csr_rdata and csr_err output registers. The internal handshake finishes on its own,
// while csr_ack stays high until the host lowers csr_req. A core reset drops a request
// that has not been acknowledged, and the request is raised again once the core is out
// of reset.
module csr_port (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        core_rst_n,

  // host side
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_err,
  output logic        csr_irq,

  // core side
  output logic        req_level,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err,
  input  logic        irq_level
);

  logic        req_in;
  logic        we_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;
  logic        ack_sync;
  logic        releasing;
  logic        core_reset_held;
  logic        core_reset_tree;
  logic        core_down;
  logic        start;
  logic        take;

  // pin registers
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      req_in <= 1'b0;
      we_in <= 1'b0;
      addr_in <= '0;
      wdata_in <= '0;
    end else begin
      req_in <= csr_req;
      we_in <= csr_we;
      addr_in <= csr_addr;
      wdata_in <= csr_wdata;
    end
  end

  // The acknowledge synchronizer has no reset, so that right after a reg_clk reset it
  // already shows an ack level still held by the core, and no new request starts over it.
  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // core reset as seen here
  // An acknowledge level that the core raised just before its reset can pass the
  // synchronizer after core_rst_n fell, with the response of an access the reset then
  // lost. The core reset therefore reaches this domain asynchronously, so that no
  // acknowledge is taken from the moment it falls. It is released two reg_clk edges
  // after the synchronizer, by when that level has long left u_ack_sync (the core
  // clears it five core cycles into the reset, which lasts at least eight).
  reset_sync #(
    .STAGES   (2),
    .BRANCHES (1)
  ) u_core_reset (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .held  (core_reset_held),
    .rst   (core_reset_tree)
  );

  assign core_down = core_reset_held || core_reset_tree;

  sync_2ff u_irq_sync (
    .clk (reg_clk),
    .rst (rst),
    .d   (irq_level),
    .q   (csr_irq)
  );

  // request level
  assign start = !req_level && !releasing && !ack_sync && req_in && !csr_ack && !core_down;
  assign take = req_level && ack_sync && !core_down;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      req_level <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end

      if (take) begin
        req_level <= 1'b0;
        releasing <= 1'b1;
      end

      if (core_down) begin
        req_level <= 1'b0;
      end

      if (releasing && !ack_sync) begin
        releasing <= 1'b0;
      end
    end
  end

  // The held bundle has no reset. The core may be copying it when a reg_clk reset
  // arrives, and clearing it then could turn the access into a write somewhere else.
  always_ff @(posedge reg_clk) begin
    if (!rst && start) begin
      req_we <= we_in;
      req_addr <= addr_in;
      req_wdata <= wdata_in;
    end
  end

  // response to the host
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      csr_err <= 1'b0;
    end else begin
      if (take) begin
        csr_ack <= 1'b1;
        csr_rdata <= rsp_rdata;
        csr_err <= rsp_err;
      end else if (csr_ack && !req_in) begin
        csr_ack <= 1'b0;
      end
    end
  end

endmodule
