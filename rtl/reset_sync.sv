// Reset synchronizer and registered reset tree for one clock domain.
// The two synchronizer flops are the only flops with an asynchronous reset in the
// design. The tree stages after them are plain flops, so reset reaches the rest of the
// domain STAGES cycles after the synchronizer, and each branch can be placed near its
// own loads.
module reset_sync #(
  parameter int STAGES = 3,
  parameter int BRANCHES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic [BRANCHES-1:0] rst
);

  logic [1:0] sync;
  logic [BRANCHES-1:0] tree [STAGES];

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 2'b11;
    end else begin
      sync <= {sync[0], 1'b0};
    end
  end

  // reset tree
  always_ff @(posedge clk) begin
    tree[0] <= {BRANCHES{sync[1]}};
    for (int stage = 1; stage < STAGES; stage++) begin
      tree[stage] <= tree[stage-1];
    end
  end

  assign rst = tree[STAGES-1];

endmodule
