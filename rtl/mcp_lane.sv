// Triangle cull lane
module mcp_lane
  import mcp_pkg::*;
#(
  parameter int TAG_BITS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [2:0][63:0] in_vertex,
  input  logic in_drop,
  input  lane_view_t in_view,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic out_valid,
  output logic out_survive,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int DELTA_BITS = COORD_BITS + 1;
  localparam int LOW_BITS = 12;
  localparam int HIGH_BITS = DELTA_BITS - LOW_BITS;
  localparam int LOW_PRODUCT_BITS = DELTA_BITS + LOW_BITS + 1;
  localparam int HIGH_PRODUCT_BITS = DELTA_BITS + HIGH_BITS;
  localparam int AREA_BITS = 2 * DELTA_BITS + 1;

  // Check the pipeline depth
  if (LANE_LATENCY != 3) begin : latency_check
    $error("mcp_lane has three stages but LANE_LATENCY is %0d", LANE_LATENCY);
  end

  // Edge vectors, bounding box and screen edges

  // Unpack the vertices
  logic signed [COORD_BITS-1:0] x [3];
  logic signed [COORD_BITS-1:0] y [3];
  logic [2:0] behind;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      x[i] = in_vertex[i][COORD_BITS-1:0];
      y[i] = in_vertex[i][2*COORD_BITS-1:COORD_BITS];
      behind[i] = in_vertex[i][FLAG_BEHIND_EYE];
    end
  end

  // Form the two edge vectors from vertex 0
  logic signed [DELTA_BITS-1:0] delta_x1;
  logic signed [DELTA_BITS-1:0] delta_y1;
  logic signed [DELTA_BITS-1:0] delta_x2;
  logic signed [DELTA_BITS-1:0] delta_y2;

  assign delta_x1 = x[1] - x[0];
  assign delta_y1 = y[1] - y[0];
  assign delta_x2 = x[2] - x[0];
  assign delta_y2 = y[2] - y[0];

  // Order the vertices in x and in y
  logic x0_below_x1;
  logic x0_below_x2;
  logic x1_below_x2;
  logic y0_below_y1;
  logic y0_below_y2;
  logic y1_below_y2;

  assign x0_below_x1 = x[0] < x[1];
  assign x0_below_x2 = x[0] < x[2];
  assign x1_below_x2 = x[1] < x[2];
  assign y0_below_y1 = y[0] < y[1];
  assign y0_below_y2 = y[0] < y[2];
  assign y1_below_y2 = y[1] < y[2];

  // Select the bounding box
  logic signed [COORD_BITS-1:0] lowest_x;
  logic signed [COORD_BITS-1:0] highest_x;
  logic signed [COORD_BITS-1:0] lowest_y;
  logic signed [COORD_BITS-1:0] highest_y;

  always_comb begin
    if (x0_below_x1 && x0_below_x2)
      lowest_x = x[0];
    else if (!x0_below_x1 && x1_below_x2)
      lowest_x = x[1];
    else
      lowest_x = x[2];

    if (!x0_below_x1 && !x0_below_x2)
      highest_x = x[0];
    else if (x0_below_x1 && !x1_below_x2)
      highest_x = x[1];
    else
      highest_x = x[2];

    if (y0_below_y1 && y0_below_y2)
      lowest_y = y[0];
    else if (!y0_below_y1 && y1_below_y2)
      lowest_y = y[1];
    else
      lowest_y = y[2];

    if (!y0_below_y1 && !y0_below_y2)
      highest_y = y[0];
    else if (y0_below_y1 && !y1_below_y2)
      highest_y = y[1];
    else
      highest_y = y[2];
  end

  // Test each vertex against the screen edges
  logic [2:0] left_of_screen;
  logic [2:0] right_of_screen;
  logic [2:0] below_screen;
  logic [2:0] above_screen;
  logic off_screen;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      left_of_screen[i] = x[i] < in_view.x_min;
      right_of_screen[i] = x[i] > in_view.x_max;
      below_screen[i] = y[i] < in_view.y_min;
      above_screen[i] = y[i] > in_view.y_max;
    end
  end

  assign off_screen = &left_of_screen || &right_of_screen || &below_screen || &above_screen;

  // Register stage 1
  logic s1_valid;
  logic s1_drop;
  logic s1_behind;
  logic s1_edge_cull;
  logic s1_small_enable;
  logic s1_zero_area_enable;
  logic s1_cull_front;
  logic s1_cull_back;
  logic s1_front_ccw;
  logic signed [DELTA_BITS-1:0] s1_delta_x1;
  logic signed [DELTA_BITS-1:0] s1_delta_y1;
  logic signed [DELTA_BITS-1:0] s1_delta_x2;
  logic signed [DELTA_BITS-1:0] s1_delta_y2;
  logic signed [COORD_BITS-1:0] s1_lowest_x;
  logic signed [COORD_BITS-1:0] s1_highest_x;
  logic signed [COORD_BITS-1:0] s1_lowest_y;
  logic signed [COORD_BITS-1:0] s1_highest_y;
  logic [TAG_BITS-1:0] s1_tag;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    s1_drop <= in_drop;
    s1_behind <= |behind;
    s1_edge_cull <= in_view.control[CTRL_EDGE_ENABLE] && off_screen;
    s1_small_enable <= in_view.control[CTRL_SMALL_ENABLE];
    s1_zero_area_enable <= in_view.control[CTRL_ZERO_AREA_ENABLE];
    s1_cull_front <= in_view.control[CTRL_CULL_FRONT];
    s1_cull_back <= in_view.control[CTRL_CULL_BACK];
    s1_front_ccw <= in_view.control[CTRL_FRONT_CCW];
    s1_delta_x1 <= delta_x1;
    s1_delta_y1 <= delta_y1;
    s1_delta_x2 <= delta_x2;
    s1_delta_y2 <= delta_y2;
    s1_lowest_x <= lowest_x;
    s1_highest_x <= highest_x;
    s1_lowest_y <= lowest_y;
    s1_highest_y <= highest_y;
    s1_tag <= in_tag;
  end

  // Edge products and pixel centers

  // Split the second factor of each product
  logic signed [LOW_BITS:0] y2_low;
  logic signed [HIGH_BITS-1:0] y2_high;
  logic signed [LOW_BITS:0] x2_low;
  logic signed [HIGH_BITS-1:0] x2_high;

  assign y2_low = {1'b0, s1_delta_y2[LOW_BITS-1:0]};
  assign y2_high = s1_delta_y2[DELTA_BITS-1:LOW_BITS];
  assign x2_low = {1'b0, s1_delta_x2[LOW_BITS-1:0]};
  assign x2_high = s1_delta_x2[DELTA_BITS-1:LOW_BITS];

  // Multiply the edge vectors crosswise in halves
  // The halves are summed in the last stage, because a full 23-bit product leaves too little margin here at SS.
  logic signed [LOW_PRODUCT_BITS-1:0] product_x1_y2_low;
  logic signed [HIGH_PRODUCT_BITS-1:0] product_x1_y2_high;
  logic signed [LOW_PRODUCT_BITS-1:0] product_y1_x2_low;
  logic signed [HIGH_PRODUCT_BITS-1:0] product_y1_x2_high;

  assign product_x1_y2_low = s1_delta_x1 * y2_low;
  assign product_x1_y2_high = s1_delta_x1 * y2_high;
  assign product_y1_x2_low = s1_delta_y1 * x2_low;
  assign product_y1_x2_high = s1_delta_y1 * x2_high;

  // Round the box inward to pixel centers
  logic signed [COORD_BITS:0] lowest_x_inward;
  logic signed [COORD_BITS:0] highest_x_inward;
  logic signed [COORD_BITS:0] lowest_y_inward;
  logic signed [COORD_BITS:0] highest_y_inward;
  logic no_center_in_x;
  logic no_center_in_y;

  assign lowest_x_inward = s1_lowest_x + 127;
  assign highest_x_inward = s1_highest_x - 128;
  assign lowest_y_inward = s1_lowest_y + 127;
  assign highest_y_inward = s1_highest_y - 128;

  // Compare the first and last center index
  assign no_center_in_x = (lowest_x_inward >>> 8) > (highest_x_inward >>> 8);
  assign no_center_in_y = (lowest_y_inward >>> 8) > (highest_y_inward >>> 8);

  // Register stage 2
  logic s2_valid;
  logic s2_drop;
  logic s2_behind;
  logic s2_box_cull;
  logic s2_zero_area_enable;
  logic s2_cull_front;
  logic s2_cull_back;
  logic s2_front_ccw;
  logic signed [LOW_PRODUCT_BITS-1:0] s2_product_x1_y2_low;
  logic signed [HIGH_PRODUCT_BITS-1:0] s2_product_x1_y2_high;
  logic signed [LOW_PRODUCT_BITS-1:0] s2_product_y1_x2_low;
  logic signed [HIGH_PRODUCT_BITS-1:0] s2_product_y1_x2_high;
  logic [TAG_BITS-1:0] s2_tag;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_drop <= s1_drop;
    s2_behind <= s1_behind;
    s2_box_cull <= s1_edge_cull || (s1_small_enable && (no_center_in_x || no_center_in_y));
    s2_zero_area_enable <= s1_zero_area_enable;
    s2_cull_front <= s1_cull_front;
    s2_cull_back <= s1_cull_back;
    s2_front_ccw <= s1_front_ccw;
    s2_product_x1_y2_low <= product_x1_y2_low;
    s2_product_x1_y2_high <= product_x1_y2_high;
    s2_product_y1_x2_low <= product_y1_x2_low;
    s2_product_y1_x2_high <= product_y1_x2_high;
    s2_tag <= s1_tag;
  end

  // Signed area and decision

  // Add the four partial products exactly
  logic signed [AREA_BITS-1:0] area;
  logic zero_area;
  logic negative_area;

  assign area = $signed({s2_product_x1_y2_high, LOW_BITS'(0)}) + AREA_BITS'(s2_product_x1_y2_low) - $signed({s2_product_y1_x2_high, LOW_BITS'(0)}) - AREA_BITS'(s2_product_y1_x2_low);
  assign zero_area = area == 0;
  assign negative_area = area[AREA_BITS-1];

  // Find the facing
  logic front_facing;
  logic back_facing;

  assign front_facing = !zero_area && (negative_area != s2_front_ccw);
  assign back_facing = !zero_area && !front_facing;

  // Combine the tests
  logic culled;
  logic survive;

  assign culled = s2_box_cull || (s2_zero_area_enable && zero_area) || (s2_cull_front && front_facing) || (s2_cull_back && back_facing);
  assign survive = !s2_drop && (s2_behind || !culled);

  // Register the result
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    out_survive <= s2_valid && survive;
    out_tag <= s2_tag;
  end

endmodule
