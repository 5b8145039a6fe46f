// Cluster cull unit
module mcp_cluster_cull
  import mcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_slot,
  input  logic         req_bank,
  input  logic [255:0] req_descriptor,
  input  view_t        bank0,
  input  view_t        bank1,
  output logic         result_valid,
  output logic [1:0]   result_slot,
  output logic         result_reject
);

  localparam logic [2:0] PASS_D = 3'd6;
  localparam logic [2:0] PASS_S = 3'd7;

  // The axis component q/128 enters a product as the significand |q| with biased exponent 143
  localparam logic [7:0] AXIS_EXPONENT = 8'd143;

  typedef struct packed {
    logic       valid;
    logic [2:0] pass;
    logic       usable;
    logic [1:0] slot;
    logic       plane_enable;
    logic       cone_enable;
    logic [7:0] cutoff;
    logic       plane_any;
  } tag_t;

  function automatic logic [23:0] significand_of(input logic [31:0] value);
    return (value[30:23] == 8'd0) ? 24'd0 : {1'b1, value[22:0]};
  endfunction

  function automatic logic special_of(input logic [31:0] value);
    return &value[30:23];
  endfunction

  // Request and active meshlet
  logic         accept;
  logic         start;
  logic         hold_valid;
  logic [255:0] hold_descriptor;
  logic [1:0]   hold_slot;
  logic         hold_bank;
  logic         hold_clk;
  logic         active_valid;
  logic [2:0]   active_pass;
  logic [255:0] active_descriptor;
  logic [1:0]   active_slot;
  logic         active_bank;
  logic         active_clk;

  // Bank of the active meshlet
  view_t        view;
  logic [3:0][31:0] plane_row;
  logic [2:0][31:0] center;
  logic [31:0]  radius;
  logic [2:0][31:0] apex;
  logic [2:0][7:0] axis;
  logic [7:0]   cutoff;
  logic [31:0]  apex_component;
  logic [31:0]  camera_component;

  // Cone vector
  logic         subtract_valid;
  logic [1:0]   subtract_index;
  logic         subtract_sign;
  logic [7:0]   subtract_exponent;
  logic [23:0]  subtract_significand;
  logic         subtract_infinite;
  logic         subtract_special;
  logic [2:0]   vector_sign;
  logic [2:0][7:0] vector_exponent;
  logic [2:0][23:0] vector_significand;
  logic [2:0]   vector_infinite;
  logic [2:0]   vector_special;

  // Issue operands
  logic [2:0][23:0] left_significand;
  logic [2:0][7:0] left_exponent;
  logic [2:0]   left_sign;
  logic [2:0][23:0] right_significand;
  logic [2:0][7:0] right_exponent;
  logic [2:0]   right_sign;
  logic [1:0][23:0] addend_significand;
  logic [1:0][7:0] addend_exponent;
  logic [1:0]   addend_sign;
  logic         any_special;
  tag_t         issue_tag;

  // Pipeline registers
  tag_t         tag [1:8];
  logic [2:0][23:0] left_q;
  logic [2:0][23:0] right_q;
  logic [2:0][8:0] product_shift_q;
  logic [2:0]   product_sign_q;
  logic [1:0][23:0] addend_significand_q;
  logic [1:0][8:0] addend_shift_q;
  logic [1:0]   addend_sign_q;
  logic [2:0][8:0] product_shift2;
  logic [2:0]   product_sign2;
  logic [1:0][24:0] addend_value2;
  logic [1:0][8:0] addend_shift2;
  logic [2:0][47:0] product;
  logic [2:0]   product_fill;
  logic [559:0] product_field [3];
  logic [559:0] addend_field [2];
  logic [559:0] sum_row;
  logic [559:0] carry_row;
  logic [559:0] total;
  logic [9:0]   anticipated;
  logic [559:0] total_q;
  logic [9:0]   anticipated_q;
  logic [25:0]  window;
  logic         low_zero;
  logic         negative;
  logic [9:0]   window_position;
  logic         round_sign;
  logic [7:0]   round_exponent;
  logic [22:0]  round_fraction;
  logic         round_infinite;
  logic         round_zero;
  logic         plane_reject;
  logic         plane_accumulated;

  // Hold one request while the active one issues
  assign req_ready = ~hold_valid;
  assign accept = req_valid & req_ready;
  assign start = hold_valid & (~active_valid | (active_pass == PASS_S));

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (accept) begin
      hold_valid <= 1'b1;
    end else if (start) begin
      hold_valid <= 1'b0;
    end
  end

  mcp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_descriptor <= req_descriptor;
    hold_slot <= req_slot;
    hold_bank <= req_bank;
  end

  mcp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_descriptor <= hold_descriptor;
    active_slot <= hold_slot;
    active_bank <= hold_bank;
  end

  // Count the eight passes of the active meshlet
  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_pass <= 3'd0;
    end else if (start) begin
      active_valid <= 1'b1;
      active_pass <= 3'd0;
    end else if (active_valid) begin
      active_pass <= active_pass + 3'd1;
      if (active_pass == PASS_S) begin
        active_valid <= 1'b0;
      end
    end
  end

  // Select the bank and the descriptor fields
  assign view = active_bank ? bank1 : bank0;
  assign plane_row = view.plane[(active_pass < PASS_D) ? active_pass : 3'd0];

  for (genvar component = 0; component < 3; component++) begin : fields
    assign center[component] = active_descriptor[32 * component +: 32];
    assign apex[component] = active_descriptor[128 + 32 * component +: 32];
    assign axis[component] = active_descriptor[224 + 8 * component +: 8];
  end

  assign radius = active_descriptor[127:96];
  assign cutoff = active_descriptor[255:248];

  // Subtract camera from apex, one component a cycle in the first three passes
  always_comb begin
    case (active_pass[1:0])
      2'd1: begin
        apex_component = apex[1];
        camera_component = view.camera[1];
      end
      2'd2: begin
        apex_component = apex[2];
        camera_component = view.camera[2];
      end
      default: begin
        apex_component = apex[0];
        camera_component = view.camera[0];
      end
    endcase
  end

  mcp_cluster_subtract u_subtract (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (active_valid & (active_pass < 3'd3)),
    .in_index        (active_pass[1:0]),
    .minuend         (apex_component),
    .subtrahend      (camera_component),
    .out_valid       (subtract_valid),
    .out_index       (subtract_index),
    .out_sign        (subtract_sign),
    .out_exponent    (subtract_exponent),
    .out_significand (subtract_significand),
    .out_infinite    (subtract_infinite),
    .out_special     (subtract_special)
  );

  always_ff @(posedge clk) begin
    if (subtract_valid) begin
      vector_sign[subtract_index] <= subtract_sign;
      vector_exponent[subtract_index] <= subtract_exponent;
      vector_significand[subtract_index] <= subtract_significand;
      vector_infinite[subtract_index] <= subtract_infinite;
      vector_special[subtract_index] <= subtract_special;
    end
  end

  // Choose the operands of this pass
  always_comb begin
    for (int term = 0; term < 3; term++) begin
      if (active_pass < PASS_D) begin
        left_significand[term] = significand_of(plane_row[term]);
        left_exponent[term] = plane_row[term][30:23];
        left_sign[term] = plane_row[term][31];
        right_significand[term] = significand_of(center[term]);
        right_exponent[term] = center[term][30:23];
        right_sign[term] = center[term][31];
      end else if (active_pass == PASS_D) begin
        left_significand[term] = {16'd0, axis[term][7] ? (8'd0 - axis[term]) : axis[term]};
        left_exponent[term] = AXIS_EXPONENT;
        left_sign[term] = axis[term][7];
        right_significand[term] = vector_significand[term];
        right_exponent[term] = vector_exponent[term];
        right_sign[term] = vector_sign[term];
      end else begin
        left_significand[term] = vector_significand[term];
        left_exponent[term] = vector_exponent[term];
        left_sign[term] = vector_sign[term];
        right_significand[term] = vector_significand[term];
        right_exponent[term] = vector_exponent[term];
        right_sign[term] = vector_sign[term];
      end
    end
    if (active_pass < PASS_D) begin
      addend_significand[0] = significand_of(plane_row[3]);
      addend_exponent[0] = plane_row[3][30:23];
      addend_sign[0] = plane_row[3][31];
      addend_significand[1] = significand_of(radius);
      addend_exponent[1] = radius[30:23];
      addend_sign[1] = radius[31];
    end else begin
      addend_significand = '0;
      addend_exponent = '0;
      addend_sign = '0;
    end
  end

  assign any_special = special_of(plane_row[0]) | special_of(plane_row[1]) | special_of(plane_row[2]) |
                       special_of(plane_row[3]) | special_of(center[0]) | special_of(center[1]) |
                       special_of(center[2]) | special_of(radius);

  always_comb begin
    issue_tag.valid = active_valid;
    issue_tag.pass = active_pass;
    issue_tag.usable = (active_pass < PASS_D) ? ~any_special : ~(|vector_special | |vector_infinite);
    issue_tag.slot = active_slot;
    issue_tag.plane_enable = view.control[CTRL_PLANE_ENABLE];
    issue_tag.cone_enable = view.control[CTRL_CONE_ENABLE];
    issue_tag.cutoff = cutoff;
    issue_tag.plane_any = 1'b0;
  end

  // Register the issued pass
  // A product of significands of weights 2^(ex-150) and 2^(ey-150) has its lsb at field bit ex + ey - 2.
  always_ff @(posedge clk) begin
    for (int term = 0; term < 3; term++) begin
      left_q[term] <= left_significand[term];
      right_q[term] <= right_significand[term];
      product_shift_q[term] <= {1'b0, left_exponent[term]} + {1'b0, right_exponent[term]} - 9'd2;
      product_sign_q[term] <= left_sign[term] ^ right_sign[term];
    end
    for (int term = 0; term < 2; term++) begin
      addend_significand_q[term] <= addend_significand[term];
      addend_shift_q[term] <= {1'b0, addend_exponent[term]} + 9'd20;
      addend_sign_q[term] <= addend_sign[term];
    end
  end

  // Multiply significands over two cycles
  for (genvar term = 0; term < 3; term++) begin : multiply
    mcp_cluster_multiplier u_multiplier (
      .clk          (clk),
      .multiplicand (left_q[term]),
      .multiplier   (right_q[term]),
      .product      (product[term])
    );
  end

  // Negate addends in two's complement while the products form
  always_ff @(posedge clk) begin
    product_shift2 <= product_shift_q;
    product_sign2 <= product_sign_q;
    addend_shift2 <= addend_shift_q;
    for (int term = 0; term < 2; term++) begin
      addend_value2[term] <= addend_sign_q[term] ? (25'd0 - {1'b0, addend_significand_q[term]}) :
                                                   {1'b0, addend_significand_q[term]};
    end
  end

  // Align products in one's complement and addends in two's complement
  for (genvar term = 0; term < 3; term++) begin : align_product
    mcp_cluster_align #(
      .WIDTH         (48),
      .LOW_FILL_SIGN (1'b1),
      .FIRST_BLOCK   (0),
      .BLOCKS        (8)
    ) u_align (
      .clk    (clk),
      .data   (product[term] ^ {48{product_sign2[term]}}),
      .sign   (product_sign2[term]),
      .shift  (product_shift2[term]),
      .sign_q (product_fill[term]),
      .field  (product_field[term])
    );
  end

  // Addend shifts count from field bit 128, since an addend's lsb lies at ex + 148
  for (genvar term = 0; term < 2; term++) begin : align_addend
    mcp_cluster_align #(
      .WIDTH         (25),
      .LOW_FILL_SIGN (1'b0),
      .FIRST_BLOCK   (2),
      .BLOCKS        (5)
    ) u_align (
      .clk    (clk),
      .data   (addend_value2[term]),
      .sign   (addend_value2[term][24]),
      .shift  (addend_shift2[term]),
      .sign_q (),
      .field  (addend_field[term])
    );
  end

  // Sum the five terms in carry-save form
  mcp_cluster_compress u_compress (
    .clk       (clk),
    .product0  (product_field[0]),
    .product1  (product_field[1]),
    .product2  (product_field[2]),
    .addend0   (addend_field[0]),
    .addend1   (addend_field[1]),
    .increment (product_fill),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  // Add and anticipate the leading digit
  assign total = sum_row + carry_row;

  mcp_cluster_lza u_lza (
    .sum_row   (sum_row),
    .carry_row (carry_row),
    .position  (anticipated)
  );

  always_ff @(posedge clk) begin
    total_q <= total;
    anticipated_q <= anticipated;
  end

  // Decide each plane on the sign of its sum
  assign plane_reject = total_q[559] & tag[5].usable;

  always_ff @(posedge clk) begin
    if (tag[5].valid && tag[5].pass < PASS_D) begin
      plane_accumulated <= ((tag[5].pass == 3'd0) ? 1'b0 : plane_accumulated) | plane_reject;
    end
  end

  // Normalize and round the cone passes
  mcp_cluster_normalize u_normalize (
    .clk        (clk),
    .total      (total_q),
    .position   (anticipated_q),
    .window     (window),
    .low_zero   (low_zero),
    .negative   (negative),
    .position_q (window_position)
  );

  mcp_cluster_round u_round (
    .clk      (clk),
    .window   (window),
    .low_zero (low_zero),
    .negative (negative),
    .position (window_position),
    .sign     (round_sign),
    .exponent (round_exponent),
    .fraction (round_fraction),
    .infinite (round_infinite),
    .zero     (round_zero)
  );

  // Carry each pass's tag along the pipeline
  always_ff @(posedge clk) begin
    tag[1] <= issue_tag;
    tag[2] <= tag[1];
    tag[3] <= tag[2];
    tag[4] <= tag[3];
    tag[5] <= tag[4];
    tag[6] <= tag[5];
    tag[6].plane_any <= plane_accumulated;
    tag[7] <= tag[6];
    tag[8] <= tag[7];
    if (rst) begin
      tag[1].valid <= 1'b0;
      tag[2].valid <= 1'b0;
      tag[3].valid <= 1'b0;
      tag[4].valid <= 1'b0;
      tag[5].valid <= 1'b0;
      tag[6].valid <= 1'b0;
      tag[7].valid <= 1'b0;
      tag[8].valid <= 1'b0;
    end
  end

  // Compare d with k sqrt(s) over the next meshlet's passes
  mcp_cluster_compare u_compare (
    .clk           (clk),
    .rst           (rst),
    .d_valid       (tag[8].valid & (tag[8].pass == PASS_D)),
    .s_valid       (tag[8].valid & (tag[8].pass == PASS_S)),
    .sign          (round_sign),
    .exponent      (round_exponent),
    .fraction      (round_fraction),
    .infinite      (round_infinite),
    .zero          (round_zero),
    .cone_ok       (tag[8].usable),
    .cutoff        (tag[8].cutoff),
    .plane_any     (tag[8].plane_any),
    .plane_enable  (tag[8].plane_enable),
    .cone_enable   (tag[8].cone_enable),
    .slot          (tag[8].slot),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_reject (result_reject)
  );

endmodule
