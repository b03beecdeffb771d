// Ping-pong index buffer, two 256 x 256 banks
module index_store
  import jpe_pkg::INDEX_ADDR_W, jpe_pkg::LANES, jpe_pkg::LANE_W, jpe_pkg::LINE_W;
(
  input  logic                    clk,
  input  logic                    rst,

  // write port from ingest
  input  logic                    index_bank,
  input  logic                    index_write,
  input  logic [INDEX_ADDR_W-1:0] index_addr,
  input  logic [LINE_W-1:0]       index_wdata,

  // read port from key_reader
  input  logic                    read_bank,
  input  logic                    read_enable,
  input  logic [INDEX_ADDR_W-1:0] read_addr,
  output logic [LINE_W-1:0]       read_rdata
);

  logic [1:0]              bank_ce;
  logic [1:0]              bank_we;
  logic [1:0]              bank_read;
  logic [INDEX_ADDR_W-1:0] bank_addr [2];
  logic [LINE_W-1:0]       bank_rdata [2];

  // bank ports
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = read_enable && read_bank == 1'(b);
    assign bank_we[b] = index_write && index_bank == 1'(b) && !bank_read[b];
    assign bank_ce[b] = bank_read[b] || bank_we[b];
    assign bank_addr[b] = bank_read[b] ? read_addr : index_addr;

    sram_256x256 u_index (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (index_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // read data of the bank read last
  // The bank select is kept as one flop per lane, so each copy drives 32 multiplexers
  // beside the macro pins instead of one flop driving all 256 across the macro pair.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic last_read_bank;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        last_read_bank <= 1'b0;
      end else if (read_enable) begin
        last_read_bank <= read_bank;
      end
    end

    assign read_rdata[lane*LANE_W +: LANE_W] = last_read_bank ? bank_rdata[1][lane*LANE_W +: LANE_W]
                                                              : bank_rdata[0][lane*LANE_W +: LANE_W];
  end

endmodule
