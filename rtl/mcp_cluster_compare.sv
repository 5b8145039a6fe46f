// Cone compare
module mcp_cluster_compare (
  input  logic        clk,
  input  logic        rst,
  input  logic        d_valid,
  input  logic        s_valid,
  input  logic        sign,
  input  logic [7:0]  exponent,
  input  logic [22:0] fraction,
  input  logic        infinite,
  input  logic        zero,
  input  logic        cone_ok,
  input  logic [7:0]  cutoff,
  input  logic        plane_any,
  input  logic        plane_enable,
  input  logic        cone_enable,
  input  logic [1:0]  slot,
  output logic        result_valid,
  output logic [1:0]  result_slot,
  output logic        result_reject
);

  logic [23:0] significand;
  logic [7:0]  cutoff_magnitude;
  logic [14:0] cutoff_square;
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [47:0] product;

  // d and the meshlet's fields, held from the d cycle
  logic        d_sign;
  logic [7:0]  d_exponent;
  logic        d_infinite;
  logic        d_zero;
  logic        hold_cone_ok;
  logic        cutoff_negative;
  logic        cutoff_zero;
  logic [14:0] cutoff_square_q;
  logic        hold_plane;
  logic        hold_plane_enable;
  logic        hold_cone_enable;
  logic [1:0]  hold_slot;

  // s, held from the s cycle
  logic        s_infinite;
  logic        s_zero;

  // Products and the exponent distance
  logic        square_valid;
  logic        scaled_valid;
  logic [47:0] d_square;
  logic signed [10:0] distance;
  logic        far_above;
  logic        far_below;
  logic [5:0]  shift;
  logic        ready;
  logic        ready_far_above;
  logic        ready_far_below;
  logic        ready_plane;
  logic        ready_plane_enable;
  logic        ready_cone_enable;
  logic [1:0]  ready_slot;
  logic        ready_usable;
  logic        ready_d_negative;
  logic        ready_d_zero;
  logic        ready_cutoff_negative;
  logic        ready_cutoff_zero;

  // Final decision
  logic [47:0] square_scaled;
  logic        square_rest;
  logic [47:0] scaled_square;
  logic        square_inexact;
  logic [37:0] scaled_s;
  logic        square_greater;
  logic        square_equal;
  logic        at_least;
  logic        at_most;
  logic        cone_reject;

  assign significand = {1'b1, fraction};
  assign cutoff_magnitude = cutoff[7] ? (~cutoff + 8'd1) : cutoff;
  assign cutoff_square = 15'(cutoff_magnitude) * 15'(cutoff_magnitude);

  // Multiply d by d in the d cycle and k^2 by s in the s cycle
  assign multiplicand = d_valid ? significand : 24'(cutoff_square_q);
  assign multiplier = significand;

  mcp_cluster_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    if (d_valid) begin
      d_sign <= sign;
      d_exponent <= exponent;
      d_infinite <= infinite;
      d_zero <= zero;
      hold_cone_ok <= cone_ok;
      cutoff_negative <= cutoff[7];
      cutoff_zero <= (cutoff == 8'd0);
      cutoff_square_q <= cutoff_square;
      hold_plane <= plane_any;
      hold_plane_enable <= plane_enable;
      hold_cone_enable <= cone_enable;
      hold_slot <= slot;
    end
    if (s_valid) begin
      s_infinite <= infinite;
      s_zero <= zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      scaled_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      square_valid <= d_valid;
      scaled_valid <= square_valid;
      ready <= scaled_valid;
    end
  end

  // d^2 = d_square * 2^(2 Ed - 300) and k^2 s = scaled_s * 2^(Es - 164), so d^2 / k^2 s scales by 2^distance
  assign distance = 11'sd2 * $signed({3'b000, d_exponent}) - $signed({3'b000, exponent}) - 11'sd136;

  always_ff @(posedge clk) begin
    if (s_valid) begin
      far_above <= (distance >= 11'sd0);
      far_below <= (distance <= -11'sd48);
      shift <= 6'(-distance);
    end
    if (square_valid) begin
      d_square <= product;
    end
  end

  // Scale d^2 down by 2^shift while k^2 s is added up, keeping whether any bit was lost
  assign square_scaled = d_square >> shift;
  assign square_rest = |(d_square & ~(48'hFFFF_FFFF_FFFF << shift));

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      scaled_square <= square_scaled;
      square_inexact <= square_rest;
      scaled_s <= product[37:0];
      ready_far_above <= far_above;
      ready_far_below <= far_below;
      ready_plane <= hold_plane;
      ready_plane_enable <= hold_plane_enable;
      ready_cone_enable <= hold_cone_enable;
      ready_slot <= hold_slot;
      ready_usable <= hold_cone_ok & ~d_infinite & ~s_infinite & ~s_zero;
      ready_d_negative <= d_sign & ~d_zero;
      ready_d_zero <= d_zero;
      ready_cutoff_negative <= cutoff_negative;
      ready_cutoff_zero <= cutoff_zero;
    end
  end

  // Compare d^2 with k^2 s exactly
  assign square_greater = (scaled_square > 48'(scaled_s)) | ((scaled_square == 48'(scaled_s)) & square_inexact);
  assign square_equal = (scaled_square == 48'(scaled_s)) & ~square_inexact;
  assign at_least = ready_far_above | (~ready_far_below & (square_greater | square_equal));
  assign at_most = ready_far_below | (~ready_far_above & ~square_greater);

  // Reject when d >= k sqrt(s)
  always_comb begin
    cone_reject = 1'b0;
    if (ready_cutoff_negative || ready_cutoff_zero) begin
      cone_reject = ~ready_d_negative | (ready_cutoff_negative & at_most);
    end else begin
      cone_reject = ~ready_d_negative & ~ready_d_zero & at_least;
    end
    cone_reject = cone_reject & ready_usable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_slot <= 2'd0;
      result_reject <= 1'b0;
    end else begin
      result_valid <= ready;
      result_slot <= ready_slot;
      result_reject <= ready & ((ready_plane_enable & ready_plane) | (ready_cone_enable & cone_reject));
    end
  end

endmodule
