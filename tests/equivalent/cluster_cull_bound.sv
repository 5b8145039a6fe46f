// Cone pass order and d pass positions of the cluster cull unit
module cluster_cull_bound (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic         req_valid,
  input logic [1:0]   req_slot,
  input logic         req_bank,
  input logic [255:0] req_descriptor,
  input logic [959:0] bank0,
  input logic [959:0] bank1
);

  logic       req_ready;
  logic       result_valid;
  logic [1:0] result_slot;
  logic       result_reject;
  logic       compare_d_valid;
  logic       compare_s_valid;
  logic [9:0] lza_position;
  logic       started;
  logic       previous_clk;
  logic       previous_d_valid;
  logic       previous_rst;
  logic [2:0] age;
  logic [9:0] position_history [1:4];
  logic       moved;
  logic       checked_pass;

  mcp_cluster_cull unit (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_slot        (req_slot),
    .req_bank        (req_bank),
    .req_descriptor  (req_descriptor),
    .bank0           (bank0),
    .bank1           (bank1),
    .result_valid    (result_valid),
    .result_slot     (result_slot),
    .result_reject   (result_reject),
    .compare_d_valid (compare_d_valid),
    .compare_s_valid (compare_s_valid),
    .lza_position    (lza_position)
  );

  // Count cycles from the start and keep the last four anticipations
  initial started = 1'b0;
  initial age = 3'd0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (age != 3'd4) begin
      age <= age + 3'd1;
    end
    previous_d_valid <= compare_d_valid;
    previous_rst <= rst;
    position_history[1] <= lza_position;
    position_history[2] <= position_history[1];
    position_history[3] <= position_history[2];
    position_history[4] <= position_history[3];
  end

  // Hold reset up to the first clock edge
  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

  // Toggle the clock at every step
  // With several clocks the solver may otherwise stall the clock, and k-induction then never closes.
  always @($global_clock) begin
    previous_clk <= clk;
  end

  always @* begin
    assume (clk != previous_clk);
  end

  // Mark the two anticipated positions that the mutant reads two places low
  // The compare stage sees a pass four cycles after its anticipation.
  assign moved = (position_history[4] == 10'd466) || (position_history[4] == 10'd467);

  // Check the d pass, or the s pass in the reach task
`ifdef CHECK_S_PASS
  assign checked_pass = compare_s_valid;
`else
  assign checked_pass = compare_d_valid;
`endif

  // Check the cone passes as the compare stage receives them
  always @* begin
    if (started) begin
      assert (!compare_d_valid || age == 3'd4);
      assert (age != 3'd4 || !previous_d_valid || previous_rst || compare_s_valid);
      assert (!checked_pass || !moved);
    end
  end

endmodule
