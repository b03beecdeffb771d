// Register port on reg_clk. The host's request is registered at the pins, copied into a
// held bundle and passed to the core domain as a request level. The core's acknowledge
// level comes back through a synchronizer, and the response is captured into the csr_ack,
// csr_rdata and csr_err output registers. The internal handshake finishes on its own,
// while csr_ack stays high until the host lowers csr_req. A request starts only while the
// core shows its ready level, and a core reset during an access starts it again.
module csr_port (
  input  logic        reg_clk,
  input  logic        rst,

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
  input  logic        ready_level,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err,
  input  logic        irq_level
);

  logic        req_in;
  logic        we_in;
  logic [15:0] addr_in;
  logic [31:0] wdata_in;
  logic        ack_sync;
  logic        ready_sync;
  logic        releasing;
  logic        resend;
  logic        start;
  logic        restart;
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

  // The acknowledge and ready synchronizers have no reset, so that right after a reg_clk
  // reset they already show the core's levels, and no new request starts over an ack level
  // still held by the core.
  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (ack_level),
    .q   (ack_sync)
  );

  sync_2ff u_ready_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (ready_level),
    .q   (ready_sync)
  );

  sync_2ff u_irq_sync (
    .clk (reg_clk),
    .rst (rst),
    .d   (irq_level),
    .q   (csr_irq)
  );

  // request level
  assign start = !req_level && !releasing && !ack_sync && ready_sync && req_in && !csr_ack;
  assign restart = !req_level && resend && !ack_sync && ready_sync;
  assign take = req_level && ack_sync && ready_sync;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      req_level <= 1'b0;
      releasing <= 1'b0;
      resend <= 1'b0;
    end else begin
      if (start || restart) begin
        req_level <= 1'b1;
      end

      if (take) begin
        req_level <= 1'b0;
        releasing <= 1'b1;
        resend <= 1'b0;
      end

      // core reset
      // If ready falls before the acknowledge is taken, the request is dropped and started
      // again once the core is ready. If it falls after, but before the core has seen the
      // request end, the core was reset over the access, so a write acknowledged without
      // error is sent again from the held bundle and lands after the reset.
      if (req_level && !ready_sync) begin
        req_level <= 1'b0;
      end
      if (releasing && !req_level && !ready_sync && req_we && !csr_err) begin
        resend <= 1'b1;
      end

      if (releasing && !resend && !ack_sync && ready_sync) begin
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
      if (take && !resend) begin
        csr_ack <= 1'b1;
        csr_rdata <= rsp_rdata;
        csr_err <= rsp_err;
      end else if (csr_ack && !req_in) begin
        csr_ack <= 1'b0;
      end
    end
  end

endmodule
