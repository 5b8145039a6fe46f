// Leading-digit anticipation
module mcp_cluster_lza (
  input  logic [559:0] sum_row,
  input  logic [559:0] carry_row,
  output logic [9:0]   position
);

  // The sum stays below field bit 556 in magnitude, so no leading digit lies higher
  localparam int TOP = 556;

  logic [559:0]  propagate;
  logic [1023:0] indicator;

  assign propagate = sum_row ^ carry_row;

  // Mark where the sum may leave its sign extension
  // This is the sign-agnostic indicator of "Parallel Correction Unit of Leading Digital's Design and
  // Simulation", section 3. With t = a ^ b, g = a & b and z = ~(a | b), the mark at bit i is
  // ~t(i) & (t(i+1) ^ g(i) ? ~g(i-1) : ~z(i-1)), which reduces to the form below.
  always_comb begin
    indicator = '0;
    indicator[0] = ~propagate[0] & (propagate[1] ^ sum_row[0]);
    for (int bit_index = 1; bit_index <= TOP; bit_index++) begin
      indicator[bit_index] = ~propagate[bit_index] &
                             (propagate[bit_index - 1] |
                              (propagate[bit_index + 1] ^ sum_row[bit_index] ^ sum_row[bit_index - 1]));
    end
  end

  // Find the highest mark
  for (genvar level = 1; level <= 10; level++) begin : tree
    localparam int NODES = 1024 >> level;
    logic [NODES-1:0] found;
    logic [level-1:0] index [NODES];
    for (genvar node = 0; node < NODES; node++) begin : merge
      if (level == 1) begin : leaf
        assign found[node] = indicator[2 * node + 1] | indicator[2 * node];
        assign index[node] = indicator[2 * node + 1];
      end else begin : inner
        assign found[node] = tree[level - 1].found[2 * node + 1] | tree[level - 1].found[2 * node];
        assign index[node] = tree[level - 1].found[2 * node + 1] ?
                             {1'b1, tree[level - 1].index[2 * node + 1]} :
                             {1'b0, tree[level - 1].index[2 * node]};
      end
    end
  end

  assign position = tree[10].index[0];

endmodule
