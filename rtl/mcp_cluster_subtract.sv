// Cone vector subtract
module mcp_cluster_subtract (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_index,
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic        out_valid,
  output logic [1:0]  out_index,
  output logic        out_sign,
  output logic [7:0]  out_exponent,
  output logic [23:0] out_significand,
  output logic        out_infinite,
  output logic        out_special
);

  // Operand fields, with denormals taken as zero
  logic        minuend_zero;
  logic        subtrahend_zero;
  logic [23:0] minuend_significand;
  logic [23:0] subtrahend_significand;
  logic [30:0] minuend_magnitude;
  logic [30:0] subtrahend_magnitude;
  logic [7:0]  minuend_exponent;
  logic [7:0]  subtrahend_exponent;
  logic [8:0]  minuend_lead;
  logic [8:0]  subtrahend_lead;
  logic        swap;
  logic [8:0]  lead;

  // First stage registers
  logic        align_valid;
  logic [1:0]  align_index;
  logic        align_special;
  logic        align_sign;
  logic        align_subtract;
  logic [7:0]  align_exponent;
  logic [23:0] align_big;
  logic [23:0] align_small;
  logic [4:0]  align_distance;

  // Second stage
  logic [50:0] aligned;
  logic [27:0] big_operand;
  logic [27:0] small_operand;
  logic        add_valid;
  logic [1:0]  add_index;
  logic        add_special;
  logic        add_sign;
  logic [7:0]  add_exponent;
  logic [27:0] add_sum;

  // Third stage
  logic [4:0]  lead_position;
  logic [27:0] shifted;
  logic        norm_valid;
  logic [1:0]  norm_index;
  logic        norm_special;
  logic        norm_sign;
  logic        norm_zero;
  logic signed [9:0] norm_exponent;
  logic [24:0] norm_bits;
  logic        norm_sticky;

  // Fourth stage
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] final_exponent;

  // Unpack
  assign minuend_exponent = minuend[30:23];
  assign subtrahend_exponent = subtrahend[30:23];
  assign minuend_zero = (minuend_exponent == 8'd0);
  assign subtrahend_zero = (subtrahend_exponent == 8'd0);
  assign minuend_significand = minuend_zero ? 24'd0 : {1'b1, minuend[22:0]};
  assign subtrahend_significand = subtrahend_zero ? 24'd0 : {1'b1, subtrahend[22:0]};
  assign minuend_magnitude = minuend_zero ? 31'd0 : minuend[30:0];
  assign subtrahend_magnitude = subtrahend_zero ? 31'd0 : subtrahend[30:0];

  // Order by magnitude and measure the exponent distance both ways
  assign swap = subtrahend_magnitude > minuend_magnitude;
  assign minuend_lead = {1'b0, minuend_exponent} - {1'b0, subtrahend_exponent};
  assign subtrahend_lead = {1'b0, subtrahend_exponent} - {1'b0, minuend_exponent};
  assign lead = swap ? subtrahend_lead : minuend_lead;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_index <= in_index;
    align_special <= (&minuend_exponent) | (&subtrahend_exponent);
    align_sign <= swap ? ~subtrahend[31] : minuend[31];
    align_subtract <= ~(minuend[31] ^ subtrahend[31]);
    align_exponent <= swap ? subtrahend_exponent : minuend_exponent;
    align_big <= swap ? subtrahend_significand : minuend_significand;
    align_small <= swap ? minuend_significand : subtrahend_significand;
    align_distance <= (lead > 9'd27) ? 5'd27 : lead[4:0];
  end

  // Align the smaller operand, keeping guard, round and sticky bits
  assign aligned = {align_small, 27'd0} >> align_distance;
  assign big_operand = {1'b0, align_big, 3'd0};
  assign small_operand = {1'b0, aligned[50:25], |aligned[24:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_index <= align_index;
    add_special <= align_special;
    add_sign <= align_sign;
    add_exponent <= align_exponent;
    add_sum <= align_subtract ? (big_operand - small_operand) : (big_operand + small_operand);
  end

  // Find the leading one
  always_comb begin
    lead_position = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (add_sum[bit_index]) begin
        lead_position = 5'(bit_index);
      end
    end
  end

  assign shifted = add_sum << (5'd27 - lead_position);

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    norm_index <= add_index;
    norm_special <= add_special;
    norm_sign <= add_sign;
    norm_zero <= (add_sum == 28'd0);
    norm_exponent <= $signed({2'b00, add_exponent}) + $signed({5'b00000, lead_position}) - 10'sd26;
    norm_bits <= shifted[27:3];
    norm_sticky <= |shifted[2:0];
  end

  // Round to nearest, ties to even, then flush or saturate
  assign round_up = norm_bits[0] & (norm_sticky | norm_bits[1]);
  assign rounded = {1'b0, norm_bits[24:1]} + 25'(round_up);
  assign final_exponent = norm_exponent + 10'(rounded[24]);

  // The caller registers the result
  assign out_valid = norm_valid;
  assign out_index = norm_index;
  assign out_special = norm_special;
  assign out_sign = norm_sign;
  assign out_infinite = ~norm_zero & (final_exponent >= 10'sd255);

  always_comb begin
    if (norm_zero || final_exponent <= 10'sd0) begin
      out_exponent = 8'd0;
      out_significand = 24'd0;
    end else if (final_exponent >= 10'sd255) begin
      out_exponent = 8'd255;
      out_significand = 24'h800000;
    end else begin
      out_exponent = final_exponent[7:0];
      out_significand = rounded[24] ? 24'h800000 : rounded[23:0];
    end
  end

endmodule
