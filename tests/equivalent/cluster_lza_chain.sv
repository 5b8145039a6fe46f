// Anticipation to rounding chain with its mutant copy
module cluster_lza_chain (
  input logic         clk,
  input logic [559:0] sum_row,
  input logic [559:0] carry_row,
  input logic [559:0] total
);

  logic [9:0]  original_position;
  logic [9:0]  original_position_q;
  logic [25:0] original_window;
  logic        original_low_zero;
  logic        original_negative;
  logic [9:0]  original_window_position;
  logic        original_sign;
  logic [7:0]  original_exponent;
  logic [22:0] original_fraction;
  logic        original_infinite;
  logic        original_zero;
  logic [9:0]  mutant_position;
  logic [9:0]  mutant_position_q;
  logic [25:0] mutant_window;
  logic        mutant_low_zero;
  logic        mutant_negative;
  logic [9:0]  mutant_window_position;
  logic        mutant_sign;
  logic [7:0]  mutant_exponent;
  logic [22:0] mutant_fraction;
  logic        mutant_infinite;
  logic        mutant_zero;
  logic [2:0]  age;
  logic [9:0]  position_history [1:4];
  logic        moved;

  // Anticipate from the same carry-save rows
  mcp_cluster_lza original_lza (
    .sum_row   (sum_row),
    .carry_row (carry_row),
    .position  (original_position)
  );

  mcp_cluster_lza_mutant mutant_lza (
    .sum_row   (sum_row),
    .carry_row (carry_row),
    .mutant_on (1'b1),
    .position  (mutant_position)
  );

  // Register the position as the unit's anticipated_q does
  // The sum field is a free input, since the argument below does not need it to match the rows.
  always @(posedge clk) begin
    original_position_q <= original_position;
    mutant_position_q <= mutant_position;
  end

  mcp_cluster_normalize original_normalize (
    .clk        (clk),
    .total      (total),
    .position   (original_position_q),
    .window     (original_window),
    .low_zero   (original_low_zero),
    .negative   (original_negative),
    .position_q (original_window_position)
  );

  mcp_cluster_normalize mutant_normalize (
    .clk        (clk),
    .total      (total),
    .position   (mutant_position_q),
    .window     (mutant_window),
    .low_zero   (mutant_low_zero),
    .negative   (mutant_negative),
    .position_q (mutant_window_position)
  );

  mcp_cluster_round original_round (
    .clk      (clk),
    .window   (original_window),
    .low_zero (original_low_zero),
    .negative (original_negative),
    .position (original_window_position),
    .sign     (original_sign),
    .exponent (original_exponent),
    .fraction (original_fraction),
    .infinite (original_infinite),
    .zero     (original_zero)
  );

  mcp_cluster_round mutant_round (
    .clk      (clk),
    .window   (mutant_window),
    .low_zero (mutant_low_zero),
    .negative (mutant_negative),
    .position (mutant_window_position),
    .sign     (mutant_sign),
    .exponent (mutant_exponent),
    .fraction (mutant_fraction),
    .infinite (mutant_infinite),
    .zero     (mutant_zero)
  );

  // Count four cycles and keep the anticipations of that span
  initial age = 3'd0;

  always @(posedge clk) begin
    if (age != 3'd4) begin
      age <= age + 3'd1;
    end
    position_history[1] <= original_position;
    position_history[2] <= position_history[1];
    position_history[3] <= position_history[2];
    position_history[4] <= position_history[3];
  end

  assign moved = (position_history[4] == 10'd466) || (position_history[4] == 10'd467);

  // Compare the rounded results of each anticipation
  // Both copies must agree unless the original anticipated bit 466 or 467, and then both must be infinite or zero.
  always @* begin
    if (age == 3'd4) begin
      if (moved) begin
        assert (original_infinite || original_zero);
        assert (mutant_infinite || mutant_zero);
      end else begin
        assert (original_sign == mutant_sign);
        assert (original_exponent == mutant_exponent);
        assert (original_fraction == mutant_fraction);
        assert (original_infinite == mutant_infinite);
        assert (original_zero == mutant_zero);
      end
    end
  end

endmodule
