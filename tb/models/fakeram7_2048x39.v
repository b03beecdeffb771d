// Simulation model of fakeram7_2048x39 with plain writes and a read output that holds while idle
module fakeram7_2048x39 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire [10:0]   addr_in,
  input  wire [38:0]   wd_in,
  output reg  [38:0]   rd_out
);

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
