// Cone compare mutant miter
module cluster_compare_miter (
  input logic        clk,
  input logic        rst,
  input logic        d_valid,
  input logic        s_valid,
  input logic        sign,
  input logic [7:0]  exponent,
  input logic [22:0] fraction,
  input logic        infinite,
  input logic        zero,
  input logic        cone_ok,
  input logic [7:0]  cutoff,
  input logic        plane_any,
  input logic        plane_enable,
  input logic        cone_enable,
  input logic [1:0]  slot
);

  logic       original_result_valid;
  logic [1:0] original_result_slot;
  logic       original_result_reject;
  logic       mutant_result_valid;
  logic [1:0] mutant_result_slot;
  logic       mutant_result_reject;
  logic       started;
  logic       previous_d_valid;

  mcp_cluster_compare original (
    .clk           (clk),
    .rst           (rst),
    .d_valid       (d_valid),
    .s_valid       (s_valid),
    .sign          (sign),
    .exponent      (exponent),
    .fraction      (fraction),
    .infinite      (infinite),
    .zero          (zero),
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

  mcp_cluster_compare_mutant mutant (
    .clk           (clk),
    .rst           (rst),
    .d_valid       (d_valid),
    .s_valid       (s_valid),
    .sign          (sign),
    .exponent      (exponent),
    .fraction      (fraction),
    .infinite      (infinite),
    .zero          (zero),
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

  // Hold reset at the first clock edge
  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    previous_d_valid <= d_valid;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

  // Space the d passes as the cluster cull unit does
  // The spacing task proves this of the unit, so the two copies see only inputs that the unit can give.
  always @* begin
    if (started) begin
      assume (!(previous_d_valid && d_valid));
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
