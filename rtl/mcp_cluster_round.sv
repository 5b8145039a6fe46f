// Rounding to FP32
module mcp_cluster_round (
  input  logic        clk,
  input  logic [25:0] window,
  input  logic        low_zero,
  input  logic        negative,
  input  logic [9:0]  position,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [22:0] fraction,
  output logic        infinite,
  output logic        zero
);

  logic [26:0]        magnitude;
  logic               all_zero;
  logic [1:0]         lead_shift;
  logic [26:0]        normalized;
  logic [26:0]        normalized_q;
  logic               all_zero_q;
  logic               low_zero_q;
  logic               negative_q;
  logic signed [11:0] base_q;
  logic [1:0]         lead_shift_q;
  logic [23:0]        significand;
  logic               round_bit;
  logic               sticky;
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [11:0] biased;

  // Take the magnitude of the window
  // A negative sum is the one's complement of the window, plus one when every bit below it is zero.
  assign magnitude = {1'b0, window ^ {26{negative}}} + 27'(negative & low_zero);
  assign all_zero = (magnitude == 27'd0) & low_zero;

  // Correct the anticipation by up to two places
  always_comb begin
    if (magnitude[26]) begin
      lead_shift = 2'd0;
    end else if (magnitude[25]) begin
      lead_shift = 2'd1;
    end else begin
      lead_shift = 2'd2;
    end
  end

  assign normalized = magnitude << lead_shift;

  // Bit 0 of the field weighs 2^-298, so a leading one at bit q gives the biased exponent q - 171
  always_ff @(posedge clk) begin
    normalized_q <= normalized;
    all_zero_q <= all_zero;
    low_zero_q <= low_zero;
    negative_q <= negative;
    lead_shift_q <= lead_shift;
    base_q <= 12'(position) - 12'sd170;
  end

  // Round to nearest, ties to even
  assign significand = normalized_q[26:3];
  assign round_bit = normalized_q[2];
  assign sticky = (|normalized_q[1:0]) | ~low_zero_q;
  assign round_up = round_bit & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + 25'(round_up);

  assign biased = base_q - 12'(lead_shift_q) + 12'(rounded[24]);

  always_ff @(posedge clk) begin
    sign <= negative_q;
    exponent <= biased[7:0];
    fraction <= rounded[24] ? 23'd0 : rounded[22:0];
    infinite <= ~all_zero_q & (biased >= 12'sd255);
    zero <= all_zero_q | (biased <= 12'sd0);
  end

endmodule
