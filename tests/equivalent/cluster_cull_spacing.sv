// Cone pass spacing of the cluster cull unit
module cluster_cull_spacing (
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
  logic       started;
  logic       previous_d_valid;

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
    .compare_d_valid (compare_d_valid)
  );

  // Hold reset up to the first clock edge
  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    previous_d_valid <= compare_d_valid;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

  // Check that no d pass follows another in the next cycle
  always @* begin
    if (started) begin
      assert (!(previous_d_valid && compare_d_valid));
    end
  end

endmodule
