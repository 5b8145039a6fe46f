// Reset synchronizer
module mcp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic synced_n;
  logic third_stage;
  logic fourth_stage;

  // Synchronize the reset input
  mcp_sync #(
    .WIDTH(1)
  ) sync (
    .clk(clk),
    .d(reset_n),
    .q(synced_n)
  );

  // Delay by two more cycles
  always_ff @(posedge clk) begin
    third_stage <= synced_n;
    fourth_stage <= third_stage;
  end

  // Hold the reset inactive in scan test
  assign reset = !fourth_stage && !test_mode;

endmodule
