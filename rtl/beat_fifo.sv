// Register FIFO with a visible head entry and an occupancy count.
// Every entry has its own clock gate, opened only by a push to that entry, so the storage flops take the push
// data directly and need no hold mux. The storage has no reset, and the count says which entries hold data.
module beat_fifo #(
  parameter  int WIDTH   = 256,
  parameter  int DEPTH   = 4,
  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,

  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count,
  output logic               empty
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_enable;
  logic [DEPTH-1:0]            entry_clk;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic                        filled;

  // gated storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    assign entry_enable[i] = push && write_ptr == PTR_W'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_ptr];
  assign empty = !filled;

  // pointers and count, with a registered empty flag for the late users
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      filled <= 1'b0;
    end else begin
      filled <= push || (count != '0 && !(count == COUNT_W'(1) && pop));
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
      assert (empty == (count == '0))
        else $error("beat_fifo: empty flag disagrees with the count");
    end
  end

endmodule
