// Window at the leading digit
module mcp_cluster_normalize (
  input  logic         clk,
  input  logic [559:0] total,
  input  logic [9:0]   position,
  output logic [25:0]  window,
  output logic         low_zero,
  output logic         negative,
  output logic [9:0]   position_q
);

  localparam int SPAN = 585;

  logic [SPAN-1:0] level [11];
  logic [9:0]      dropped;

  // Shift right by the anticipated position, so that bits position down to position - 25 remain
  assign level[10] = {total, 25'd0};

  for (genvar step = 9; step >= 0; step--) begin : shift
    assign level[step] = position[step] ? (level[step + 1] >> (1 << step)) : level[step + 1];
    assign dropped[step] = position[step] & (|level[step + 1][(1 << step) - 1:0]);
  end

  always_ff @(posedge clk) begin
    window <= level[0][25:0];
    low_zero <= ~|dropped;
    negative <= total[559];
    position_q <= position;
  end

endmodule
