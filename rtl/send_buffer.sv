// Two-bank send buffer of 256 lines per bank
//
// Merged lines are written in arrival order into the open bank. The bank is closed when
// it reaches 256 lines, or when a batch-end marker finds at least one line in it, and
// writing continues in the other bank. Because lines arrive in destination order, a line
// count and a last-line lane count per bank and destination tell the send link where each
// destination ends. A bank stays closed until the send link reports it drained.
module send_buffer
  import jpe_pkg::DESTS_PER_SLICE, jpe_pkg::RANK_W, jpe_pkg::LINE_W, jpe_pkg::LANE_COUNT_W;
(
  input  logic                                                 clk,
  input  logic                                                 rst,

  // merged line
  input  logic                                                 line_valid,
  input  logic                                                 line_marker,
  input  logic [RANK_W-1:0]                                    line_dest,
  input  logic [LANE_COUNT_W-1:0]                              line_lanes,
  input  logic [LINE_W-1:0]                                    line_data,

  // read port, data in the second cycle after the request
  input  logic                                                 read_enable,
  input  logic                                                 read_bank,
  input  logic [7:0]                                           read_addr,
  output logic [LINE_W-1:0]                                    read_data,

  // bank contents for the send link
  output logic [1:0]                                           bank_closed,
  output logic [1:0]                                           bank_marker,
  output logic [1:0][DESTS_PER_SLICE-1:0]                      dest_used,
  output logic [1:0][DESTS_PER_SLICE-1:0][7:0]                 dest_lines_m1,
  output logic [1:0][DESTS_PER_SLICE-1:0][LANE_COUNT_W-1:0]    dest_last_lanes,
  input  logic [1:0]                                           bank_drained
);

  localparam int HALF_W = LINE_W / 2;

  logic              open_bank;
  logic [7:0]        open_count;
  logic              full_close;
  logic              marker_close;
  logic              close_now;
  logic              close_pending;
  logic              close_bank;
  logic              close_by_marker;
  logic [1:0]        write_here;
  logic [1:0]        read_here;
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [7:0]        macro_addr [2];
  logic [LINE_W-1:0] write_data;
  logic [LINE_W-1:0] macro_rdata [2];
  logic              read_bank_pins;
  logic              read_bank_data;

  // open bank and its line count
  assign full_close = line_valid && open_count == '1;
  assign marker_close = line_marker && open_count != '0;
  assign close_now = full_close || marker_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_bank <= 1'b0;
      open_count <= '0;
    end else if (close_now) begin
      open_bank <= !open_bank;
      open_count <= '0;
    end else if (line_valid) begin
      open_count <= open_count + 1'b1;
    end
  end

  // The close is published one cycle late, together with the last write at the macro
  // pins, so the send link can never read a bank in the cycle of its final write.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
    end else begin
      close_pending <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    close_bank <= open_bank;
    close_by_marker <= marker_close;
  end

  always_ff @(posedge clk) begin
    write_data <= line_data;
    read_bank_pins <= read_bank;
    read_bank_data <= read_bank_pins;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write_here[b] = line_valid && open_bank == 1'(b);
    assign read_here[b] = read_enable && read_bank == 1'(b);

    // bank state
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_closed[b] <= 1'b0;
        bank_marker[b] <= 1'b0;
      end else if (close_pending && close_bank == 1'(b)) begin
        bank_closed[b] <= 1'b1;
        bank_marker[b] <= close_by_marker;
      end else if (bank_drained[b]) begin
        bank_closed[b] <= 1'b0;
      end
    end

    // per-destination line counts
    for (genvar d = 0; d < DESTS_PER_SLICE; d++) begin : g_dest
      logic count_line;

      assign count_line = write_here[b] && line_dest == RANK_W'(d);

      always_ff @(posedge clk) begin
        if (rst) begin
          dest_used[b][d] <= 1'b0;
        end else if (count_line) begin
          dest_used[b][d] <= 1'b1;
        end else if (bank_drained[b]) begin
          dest_used[b][d] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (count_line) begin
          if (dest_used[b][d]) begin
            dest_lines_m1[b][d] <= dest_lines_m1[b][d] + 1'b1;
          end else begin
            dest_lines_m1[b][d] <= '0;
          end
          dest_last_lanes[b][d] <= line_lanes;
        end
      end
    end

    // macro pin registers
    always_ff @(posedge clk) begin
      if (rst) begin
        macro_ce[b] <= 1'b0;
        macro_we[b] <= 1'b0;
      end else begin
        macro_ce[b] <= write_here[b] || read_here[b];
        macro_we[b] <= write_here[b];
      end
    end

    always_ff @(posedge clk) begin
      if (write_here[b]) begin
        macro_addr[b] <= open_count;
      end else begin
        macro_addr[b] <= read_addr;
      end
    end

    // low and high halves side by side
    sram_256x128 u_low (
      .clk   (clk),
      .ce    (macro_ce[b]),
      .we    (macro_we[b]),
      .addr  (macro_addr[b]),
      .wdata (write_data[HALF_W-1:0]),
      .rdata (macro_rdata[b][HALF_W-1:0])
    );

    sram_256x128 u_high (
      .clk   (clk),
      .ce    (macro_ce[b]),
      .we    (macro_we[b]),
      .addr  (macro_addr[b]),
      .wdata (write_data[LINE_W-1:HALF_W]),
      .rdata (macro_rdata[b][LINE_W-1:HALF_W])
    );
  end

  assign read_data = macro_rdata[read_bank_data];

  // port use checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((write_here & read_here) == '0)
        else $error("send bank read and written in one cycle");
      assert (!(line_valid && bank_closed[open_bank]))
        else $error("line written into send bank %0d before it was drained", open_bank);
    end
  end

endmodule
