// Significand multiplier
module mcp_cluster_multiplier (
  input  logic        clk,
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] product
);

  logic [47:0] partial [24];
  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];
  logic [47:0] level5 [4];
  logic [47:0] level6 [3];
  logic [47:0] sum_row;
  logic [47:0] carry_row;
  logic [47:0] sum_q;
  logic [47:0] carry_q;

  function automatic logic [47:0] row_sum(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [47:0] row_carry(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[46:0], 1'b0};
  endfunction

  // Form partial products
  always_comb begin
    for (int row = 0; row < 24; row++) begin
      partial[row] = multiplier[row] ? (48'(multiplicand) << row) : 48'd0;
    end
  end

  // Reduce 24 rows to 16
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      level1[2 * group] = row_sum(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
      level1[2 * group + 1] = row_carry(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
    end
  end

  // Reduce 16 rows to 11
  always_comb begin
    for (int group = 0; group < 5; group++) begin
      level2[2 * group] = row_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = row_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[10] = level1[15];
  end

  // Reduce 11 rows to 8
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level3[2 * group] = row_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group + 1] = row_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];
  end

  // Reduce 8 rows to 6
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      level4[2 * group] = row_sum(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
      level4[2 * group + 1] = row_carry(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
  end

  // Reduce 6 rows to 4
  always_comb begin
    for (int group = 0; group < 2; group++) begin
      level5[2 * group] = row_sum(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]);
      level5[2 * group + 1] = row_carry(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]);
    end
  end

  // Reduce 4 rows to 2
  always_comb begin
    level6[0] = row_sum(level5[0], level5[1], level5[2]);
    level6[1] = row_carry(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    sum_row = row_sum(level6[0], level6[1], level6[2]);
    carry_row = row_carry(level6[0], level6[1], level6[2]);
  end

  always_ff @(posedge clk) begin
    sum_q <= sum_row;
    carry_q <= carry_row;
  end

  // Add the two rows in the second cycle
  assign product = sum_q + carry_q;

endmodule
