// Active view banks
module mcp_view_banks
  import mcp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic commit_request,
  input  logic commit_abort,
  input  view_t shadow,
  output logic commit_ack,
  input  logic [1:0] bank_busy,
  output logic current_bank,
  output view_t bank0,
  output view_t bank1
);

  // Synchronize the request and the abort
  logic request_seen;
  logic abort_seen;

  mcp_sync #(
    .WIDTH(1)
  ) request_sync (
    .clk(clk),
    .d(commit_request),
    .q(request_seen)
  );

  mcp_sync #(
    .WIDTH(1)
  ) abort_sync (
    .clk(clk),
    .d(commit_abort),
    .q(abort_seen)
  );

  // Decide when to copy
  // A core reset after the copy clears both banks while the request may still read as pending,
  // so the copy is made again before the acknowledge is withdrawn.
  logic idle_bank;
  logic banks_stale;
  logic copy_wanted;
  logic copy;

  assign idle_bank = !current_bank;
  assign copy_wanted = (request_seen && !commit_ack) || (commit_ack && banks_stale);
  assign copy = copy_wanted && !rst && !abort_seen && !bank_busy[idle_bank];

  // Acknowledge the request
  always_ff @(posedge clk) begin
    if (abort_seen)
      commit_ack <= 1'b0;
    else if (copy)
      commit_ack <= 1'b1;
    else if (!request_seen && !banks_stale && !rst)
      commit_ack <= 1'b0;
  end

  // Track banks cleared since the last copy
  always_ff @(posedge clk) begin
    if (rst)
      banks_stale <= 1'b1;
    else if (copy)
      banks_stale <= 1'b0;
  end

  // Swap the current bank
  always_ff @(posedge clk) begin
    if (rst)
      current_bank <= 1'b0;
    else if (copy)
      current_bank <= idle_bank;
  end

  // Load or clear each bank
  // The shadow bank crosses from pclk unsynchronized. It holds still from the request until the acknowledge returns.
  for (genvar b = 0; b < 2; b++) begin : bank
    logic load;
    logic gated_clk;
    view_t stored;

    assign load = copy && (idle_bank == 1'(b));

    mcp_clock_gate gate (
      .clk(clk),
      .enable(rst || load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst)
        stored <= '0;
      else
        stored <= shadow;
    end
  end

  assign bank0 = bank[0].stored;
  assign bank1 = bank[1].stored;

endmodule
