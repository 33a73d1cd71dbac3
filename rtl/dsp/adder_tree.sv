// Pipelined adder tree, one register level per pair-wise addition
module adder_tree #(
  parameter int WIDTH = 40,
  parameter int INPUTS = 2
) (
  input  logic                         clk,
  input  logic [INPUTS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]             sum
);

  localparam int LEVELS = $clog2(INPUTS);
  localparam int LEAVES = 1 << LEVELS;

  // heap order: node i adds nodes 2i and 2i+1, leaves follow the inner nodes
  logic [LEAVES-1:0][WIDTH-1:0] leaf;
  logic [LEAVES-1:0][WIDTH-1:0] inner;

  always_comb begin
    for (int i = 0; i < LEAVES; i++)
      leaf[i] = (i < INPUTS) ? terms[i] : '0;
  end

  if (LEVELS == 0) begin : g_single
    assign sum = leaf[0];
  end else begin : g_tree
    always_ff @(posedge clk) begin
      for (int i = 1; i < LEAVES; i++) begin
        if (2 * i >= LEAVES)
          inner[i] <= leaf[2*i - LEAVES] + leaf[2*i + 1 - LEAVES];
        else
          inner[i] <= inner[2*i] + inner[2*i + 1];
      end
    end
    assign sum = inner[1];
  end

endmodule
