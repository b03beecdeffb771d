// Core-domain register file. A request level from csr_port is synchronized, the held
// request bundle is copied into core flops, decoded in the next cycle and executed in the
// one after, and the acknowledge level is raised with the response held stable until the
// request level falls. The RET_VECTORS read multiplexer works in the decode cycle, so the
// read data is built in two register stages. Feature-map accesses go to the feature table
// over the map port, and only while no batch is in the engine.
module csr_regs
  import jpe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // request from csr_port (reg_clk bundle, held while req_level is high)
  input  logic                             req_level,
  input  logic                             req_we,
  input  logic [15:0]                      req_addr,
  input  logic [31:0]                      req_wdata,
  output logic                             ack_level,
  output logic [31:0]                      rsp_rdata,
  output logic                             rsp_err,
  output logic                             irq_level,

  // settings
  output logic                             cfg_enable,
  output logic [11:0]                      cfg_batch_features,
  output logic [15:0]                      cfg_batch_samples,
  output logic [POD_SIZE*RET_VECTORS_W-1:0] cfg_ret_vectors,

  // events and status
  input  logic                             err_early_tlast,
  input  logic                             err_late_tlast,
  input  logic                             err_total_overflow,
  input  logic                             batch_accepted,
  input  logic                             batch_flagged,
  input  logic                             ingest_busy,
  input  logic                             pack_busy,

  // feature map
  output logic                             map_write,
  output logic                             map_read,
  output logic [FEATURE_W-1:0]             map_addr,
  output logic [MAP_DEST_W-1:0]            map_wdata,
  input  logic [MAP_DEST_W-1:0]            map_rdata,
  input  logic                             map_rvalid
);

  localparam logic [31:0] ID_VALUE = 32'h4A50_0000 | (32'(SLICES) << 8) | 32'(DESTS_PER_SLICE);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    MAP_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic        req_sync;
  logic        access_we;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic        unused_wdata;

  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_irq_status;
  logic        sel_irq_enable;
  logic        sel_features;
  logic        sel_samples;
  logic        sel_count;
  logic        sel_ret;
  logic        sel_map;
  logic        access_err;
  logic        engine_busy;
  logic        map_open;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] accepted_count;
  logic [15:0] flagged_count;
  logic [2:0]  irq_events;
  logic [2:0]  irq_clear;

  logic [RET_VECTORS_W-1:0] ret_vectors [POD_SIZE];
  logic [RET_VECTORS_W-1:0] ret_read;
  logic [31:0] read_value;

  logic [2:0]  base_index;
  logic        base_range;
  logic        ret_range;
  logic        map_range;
  logic        aligned;
  logic        read_only;
  logic        locked;

  // Fields never reach above bit 15.
  assign unused_wdata = ^req_wdata[31:16];

  sync_2ff u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_level),
    .q   (req_sync)
  );

  // STATUS.busy for the map decision
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
    end else begin
      engine_busy <= ingest_busy || pack_busy;
    end
  end

  // address decode
  assign aligned = access_addr[1:0] == 2'b00;
  assign base_index = access_addr[4:2];
  assign base_range = access_addr[15:5] == 11'h000;
  assign ret_range = access_addr[15:7] == 9'h002;
  assign map_range = access_addr[15:13] == 3'b100;

  always_comb begin
    read_only = 1'b0;
    locked = 1'b0;
    if (base_range) begin
      read_only = base_index == 3'd0 || base_index == 3'd2 || base_index == 3'd7;
      locked = base_index == 3'd5 || base_index == 3'd6;
    end
    if (ret_range || map_range) begin
      locked = 1'b1;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack_level <= 1'b0;
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      sel_id <= 1'b0;
      sel_ctrl <= 1'b0;
      sel_status <= 1'b0;
      sel_irq_status <= 1'b0;
      sel_irq_enable <= 1'b0;
      sel_features <= 1'b0;
      sel_samples <= 1'b0;
      sel_count <= 1'b0;
      sel_ret <= 1'b0;
      sel_map <= 1'b0;
      access_err <= 1'b0;
      map_open <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync && !ack_level) begin
            access_we <= req_we;
            access_addr <= req_addr;
            access_wdata <= req_wdata[15:0];
            state <= DECODE;
          end
        end

        DECODE: begin
          sel_id <= aligned && base_range && base_index == 3'd0;
          sel_ctrl <= aligned && base_range && base_index == 3'd1;
          sel_status <= aligned && base_range && base_index == 3'd2;
          sel_irq_status <= aligned && base_range && base_index == 3'd3;
          sel_irq_enable <= aligned && base_range && base_index == 3'd4;
          sel_features <= aligned && base_range && base_index == 3'd5;
          sel_samples <= aligned && base_range && base_index == 3'd6;
          sel_count <= aligned && base_range && base_index == 3'd7;
          sel_ret <= aligned && ret_range;
          sel_map <= aligned && map_range;
          access_err <= !aligned || !(base_range || ret_range || map_range)
                        || (access_we && (read_only || (locked && cfg_enable) || (map_range && engine_busy)));
          map_open <= !cfg_enable && !engine_busy;
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (sel_map && !access_we && !access_err && map_open) begin
            state <= MAP_WAIT;
          end else begin
            ack_level <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        MAP_WAIT: begin
          if (map_rvalid) begin
            ack_level <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!req_sync) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The response has no reset. csr_port may still be capturing it when a core reset
  // clears the ack level, and it must not change under that capture.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      rsp_rdata <= read_value;
      rsp_err <= access_err;
    end else if (state == MAP_WAIT && map_rvalid) begin
      rsp_rdata <= {{(32-MAP_DEST_W){1'b0}}, map_rdata};
    end
  end

  // read data
  // RET_VECTORS only change in the execute cycle of a write, so the entry picked during
  // decode is still current when the read completes.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      ret_read <= ret_vectors[access_addr[6:2]];
    end
  end

  always_comb begin
    read_value = '0;
    if (!access_we) begin
      if (sel_id) begin
        read_value = ID_VALUE;
      end
      if (sel_ctrl) begin
        read_value[0] = cfg_enable;
      end
      if (sel_status) begin
        read_value[2:0] = {!pack_busy, !ingest_busy, ingest_busy || pack_busy};
      end
      if (sel_irq_status) begin
        read_value[2:0] = irq_status;
      end
      if (sel_irq_enable) begin
        read_value[2:0] = irq_enable;
      end
      if (sel_features) begin
        read_value[11:0] = cfg_batch_features;
      end
      if (sel_samples) begin
        read_value[15:0] = cfg_batch_samples;
      end
      if (sel_count) begin
        read_value = {flagged_count, accepted_count};
      end
      if (sel_ret) begin
        read_value[RET_VECTORS_W-1:0] = ret_read;
      end
    end
  end

  // register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      irq_enable <= '0;
      cfg_batch_features <= '0;
      cfg_batch_samples <= '0;
      for (int d = 0; d < POD_SIZE; d++) begin
        ret_vectors[d] <= '0;
      end
    end else if (state == EXECUTE && access_we && !access_err) begin
      if (sel_ctrl) begin
        cfg_enable <= access_wdata[0];
      end
      if (sel_irq_enable) begin
        irq_enable <= access_wdata[2:0];
      end
      if (sel_features) begin
        cfg_batch_features <= access_wdata[11:0];
      end
      if (sel_samples) begin
        cfg_batch_samples <= access_wdata[15:0];
      end
      if (sel_ret) begin
        ret_vectors[access_addr[6:2]] <= access_wdata[RET_VECTORS_W-1:0];
      end
    end
  end

  always_comb begin
    for (int d = 0; d < POD_SIZE; d++) begin
      cfg_ret_vectors[d*RET_VECTORS_W +: RET_VECTORS_W] = ret_vectors[d];
    end
  end

  // feature map port
  always_ff @(posedge clk) begin
    if (rst) begin
      map_write <= 1'b0;
      map_read <= 1'b0;
      map_addr <= '0;
      map_wdata <= '0;
    end else begin
      map_write <= state == EXECUTE && sel_map && access_we && !access_err;
      map_read <= state == EXECUTE && sel_map && !access_we && !access_err && map_open;
      if (state == EXECUTE) begin
        map_addr <= access_addr[FEATURE_W+1:2];
        map_wdata <= access_wdata[MAP_DEST_W-1:0];
      end
    end
  end

  // interrupt status and batch counters
  assign irq_events = {err_total_overflow, err_late_tlast, err_early_tlast};
  assign irq_clear = (state == EXECUTE && access_we && sel_irq_status) ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_level <= 1'b0;
      accepted_count <= '0;
      flagged_count <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
      if (batch_accepted) begin
        accepted_count <= accepted_count + 16'd1;
      end
      if (batch_flagged) begin
        flagged_count <= flagged_count + 16'd1;
      end
    end
  end

endmodule
