// Register FIFO with a visible head entry and an occupancy count
module beat_fifo #(
  parameter  int WIDTH   = 256,
  parameter  int DEPTH   = 4,
  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,

  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  // storage, no reset needed
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  assign head = entry[read_ptr];

  // pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && count == '0))
        else $error("beat_fifo: pop while empty");
      assert (!(push && !pop && count == COUNT_W'(DEPTH)))
        else $error("beat_fifo: push while full");
    end
  end

endmodule
