// Reset synchronizer and registered reset tree for one clock domain.
// The two synchronizer flops are the only flops with an asynchronous reset in the
// design. Every branch of the tree is its own chain of STAGES plain flops, so reset
// reaches the rest of the domain STAGES cycles after the synchronizer, and each branch
// can be placed near its own loads. held is the synchronizer's output, high from the
// moment rst_n falls.
module reset_sync #(
  parameter int STAGES = 3,
  parameter int BRANCHES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                held,
  output logic [BRANCHES-1:0] rst
);

  logic [1:0] sync;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 2'b11;
    end else begin
      sync <= {sync[0], 1'b0};
    end
  end

  assign held = sync[1];

  // Synthesis would merge the identical branches into one chain, which then drives the
  // whole domain. The keep attribute on each branch's flops holds them apart.
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    logic [STAGES-1:0] chain;

    (* keep *)
    always_ff @(posedge clk) begin
      chain <= {chain[STAGES-2:0], sync[1]};
    end

    assign rst[branch] = chain[STAGES-1];
  end

endmodule
