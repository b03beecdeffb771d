// Feature table: two 2048 x 39 banks used in turn by batch. The prefix sum fills one bank
// while the run scheduler walks the other, and the register port writes the map into both
// banks while the engine is disabled and holds no batch. The pack port takes its read
// data straight from the macro output, and with pack_follow set the bank reads the next
// field of its own output, so the scheduler can follow a list one feature per cycle.
module feature_table
  import jpe_pkg::FEATURE_W, jpe_pkg::MAP_DEST_W, jpe_pkg::TABLE_W;
(
  input  logic                  clk,
  input  logic                  rst,

  // map port from csr_regs
  input  logic                  map_write,
  input  logic                  map_read,
  input  logic [FEATURE_W-1:0]  map_addr,
  input  logic [MAP_DEST_W-1:0] map_wdata,
  output logic [MAP_DEST_W-1:0] map_rdata,
  output logic                  map_rvalid,

  // fill port from prefix_sum
  input  logic                  fill_bank,
  input  logic                  fill_read,
  input  logic                  fill_write,
  input  logic [FEATURE_W-1:0]  fill_addr,
  input  logic [TABLE_W-1:0]    fill_wdata,
  output logic [TABLE_W-1:0]    fill_rdata,

  // pack port from run_scheduler
  input  logic                  pack_bank,
  input  logic                  pack_read,
  input  logic                  pack_follow,
  input  logic [FEATURE_W-1:0]  pack_addr,
  output logic [TABLE_W-1:0]    pack_rdata
);

  localparam int NEXT_LSB = 2 * FEATURE_W;

  logic                 map_active;
  logic [TABLE_W-1:0]   map_word;
  logic [FEATURE_W-1:0] shared_addr;
  logic [TABLE_W-1:0]   shared_wdata;

  logic [1:0]           pack_use;
  logic [1:0]           follow_use;
  logic [1:0]           map_use;
  logic [1:0]           fill_use;
  logic [1:0]           bank_ce;
  logic [1:0]           bank_we;
  logic [FEATURE_W-1:0] bank_addr [2];
  logic [TABLE_W-1:0]   bank_rdata [2];

  logic                 last_pack_bank;
  logic                 last_fill_bank;
  logic                 map_read_done;

  // map and fill share one address path
  assign map_active = map_write || map_read;
  assign map_word = {map_wdata, {(TABLE_W - MAP_DEST_W){1'b0}}};
  assign shared_addr = map_active ? map_addr : fill_addr;
  assign shared_wdata = map_active ? map_word : fill_wdata;

  // bank ports, pack first
  // A followed list reads the next field of the bank's own read data, so the macro output
  // reaches its address pins through one multiplexer and never crosses to the other bank.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign pack_use[b] = pack_read && pack_bank == 1'(b);
    assign follow_use[b] = pack_use[b] && pack_follow;
    assign map_use[b] = map_write || (map_read && b == 0);
    assign fill_use[b] = (fill_read || fill_write) && fill_bank == 1'(b);
    assign bank_ce[b] = pack_use[b] || map_use[b] || fill_use[b];
    assign bank_we[b] = !pack_use[b] && (map_active ? map_write : fill_write && fill_bank == 1'(b));
    assign bank_addr[b] = follow_use[b] ? bank_rdata[b][NEXT_LSB +: FEATURE_W]
                        : pack_use[b] ? pack_addr : shared_addr;

    sram_2048x39 u_table (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (shared_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // read data by the bank each port read last
  always_ff @(posedge clk) begin
    if (rst) begin
      last_pack_bank <= 1'b0;
      last_fill_bank <= 1'b0;
    end else begin
      if (pack_read) begin
        last_pack_bank <= pack_bank;
      end
      if (fill_read) begin
        last_fill_bank <= fill_bank;
      end
    end
  end

  assign pack_rdata = last_pack_bank ? bank_rdata[1] : bank_rdata[0];
  assign fill_rdata = last_fill_bank ? bank_rdata[1] : bank_rdata[0];

  // map read returns bank 0's dest field
  always_ff @(posedge clk) begin
    if (rst) begin
      map_read_done <= 1'b0;
      map_rvalid <= 1'b0;
      map_rdata <= '0;
    end else begin
      map_read_done <= map_read;
      map_rvalid <= map_read_done;
      if (map_read_done) begin
        map_rdata <= bank_rdata[0][TABLE_W-1 -: MAP_DEST_W];
      end
    end
  end

  // A map write replaces the whole word, lists included, and the pack port wins the bank
  // over it. csr_regs therefore opens the map port only while STATUS.busy is 0, when
  // neither the prefix sum nor the scheduler uses the table.
  assert property (@(posedge clk) disable iff (rst)
    !(map_active && (pack_read || fill_read || fill_write)))
    else $error("feature map access while a batch uses the table");

endmodule
