// Cone compare with an infinite or zero s replaced
module cluster_compare_masking (
  input logic        clk,
  input logic        rst,
  input logic        d_valid,
  input logic        s_valid,
  input logic        original_sign,
  input logic [7:0]  original_exponent,
  input logic [22:0] original_fraction,
  input logic        original_infinite,
  input logic        original_zero,
  input logic        mutant_sign,
  input logic [7:0]  mutant_exponent,
  input logic [22:0] mutant_fraction,
  input logic        mutant_infinite,
  input logic        mutant_zero,
  input logic        differ,
  input logic        cone_ok,
  input logic [7:0]  cutoff,
  input logic        plane_any,
  input logic        plane_enable,
  input logic        cone_enable,
  input logic [1:0]  slot,
  input logic [47:0] original_product,
  input logic [47:0] mutant_product
);

  logic        original_result_valid;
  logic [1:0]  original_result_slot;
  logic        original_result_reject;
  logic        mutant_result_valid;
  logic [1:0]  mutant_result_slot;
  logic        mutant_result_reject;
  logic        started;
  logic        previous_d_valid;
  logic        previous_rst;
  logic [2:0]  age;
  logic        both_masked;
  logic [23:0] original_multiplicand;
  logic [23:0] original_multiplier;
  logic [23:0] mutant_multiplicand;
  logic [23:0] mutant_multiplier;
  logic [47:0] previous_original_operands;
  logic [47:0] previous_mutant_operands;

  mcp_cluster_compare original (
    .clk           (clk),
    .rst           (rst),
    .d_valid       (d_valid),
    .s_valid       (s_valid),
    .sign          (original_sign),
    .exponent      (original_exponent),
    .fraction      (original_fraction),
    .infinite      (original_infinite),
    .zero          (original_zero),
    .cone_ok       (cone_ok),
    .cutoff        (cutoff),
    .plane_any     (plane_any),
    .plane_enable  (plane_enable),
    .cone_enable   (cone_enable),
    .slot          (slot),
    .result_valid  (original_result_valid),
    .result_slot   (original_result_slot),
    .result_reject (original_result_reject)
  );

  // Feed the second copy the mutant's rounded result where the two may differ
  mcp_cluster_compare mutant (
    .clk           (clk),
    .rst           (rst),
    .d_valid       (d_valid),
    .s_valid       (s_valid),
    .sign          (differ ? mutant_sign : original_sign),
    .exponent      (differ ? mutant_exponent : original_exponent),
    .fraction      (differ ? mutant_fraction : original_fraction),
    .infinite      (differ ? mutant_infinite : original_infinite),
    .zero          (differ ? mutant_zero : original_zero),
    .cone_ok       (cone_ok),
    .cutoff        (cutoff),
    .plane_any     (plane_any),
    .plane_enable  (plane_enable),
    .cone_enable   (cone_enable),
    .slot          (slot),
    .result_valid  (mutant_result_valid),
    .result_slot   (mutant_result_slot),
    .result_reject (mutant_result_reject)
  );

  // Count cycles from the start and keep the operands of each multiplier
  initial started = 1'b0;
  initial age = 3'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (age != 3'd4) begin
      age <= age + 3'd1;
    end
    previous_d_valid <= d_valid;
    previous_rst <= rst;
    previous_original_operands <= {original_multiplicand, original_multiplier};
    previous_mutant_operands <= {mutant_multiplicand, mutant_multiplier};
  end

  // Hold reset at the first clock edge
  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

  // Order the cone passes as the cluster cull unit does
  // The bound task proves both of these of the unit.
  always @* begin
    if (started) begin
      assume (!d_valid || age == 3'd4);
      assume (age != 3'd4 || !previous_d_valid || previous_rst || s_valid);
    end
  end

  // Let the rounded results differ only where the chain and bound tasks allow it
  // Before the fourth cycle the results come from the chain's first state and may be anything.
  // The control task lets a d pass differ as well.
  assign both_masked = (original_infinite || original_zero) && (mutant_infinite || mutant_zero);

  always @* begin
    if (started && age == 3'd4) begin
`ifdef DIFFER_IN_D_PASS
      assume (!differ || both_masked);
`else
      assume (!differ || (!d_valid && both_masked));
`endif
    end
  end

  // Give each copy's multiplier a free product, equal to the other's after equal operands
  // A real multiplier obeys this, and the proof then needs no arithmetic of its own.
  always @* begin
    if (started) begin
      assume (previous_original_operands != previous_mutant_operands || original_product == mutant_product);
    end
  end

  // Compare every output in every cycle after the first edge
  always @* begin
    if (started) begin
      assert (original_result_valid == mutant_result_valid);
      assert (original_result_slot == mutant_result_slot);
      assert (original_result_reject == mutant_result_reject);
    end
  end

endmodule
