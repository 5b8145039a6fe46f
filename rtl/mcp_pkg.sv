// Shared types and sizes
package mcp_pkg;

  // Beat kinds on ms_kind
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_VERTEX = 2'd1;
  localparam logic [1:0] KIND_TRIANGLE = 2'd2;

  // Meshlet and memory sizes
  localparam int SLOTS = 4;
  localparam int WORDS_PER_MESHLET = 16;
  localparam int MAX_VERTICES = 64;
  localparam int MAX_TRIANGLES = 128;

  // Vertex fields
  localparam int COORD_BITS = 22;
  localparam int DEPTH_BITS = 16;
  localparam int FLAG_BEHIND_EYE = 60;

  // Triangle fields
  localparam int TRIANGLE_FLAG_VALID = 24;

  // Lane pipeline depth
  localparam int LANE_LATENCY = 3;

  // Control register bits
  localparam int CTRL_PLANE_ENABLE = 0;
  localparam int CTRL_CONE_ENABLE = 1;
  localparam int CTRL_CULL_BACK = 2;
  localparam int CTRL_CULL_FRONT = 3;
  localparam int CTRL_FRONT_CCW = 4;
  localparam int CTRL_ZERO_AREA_ENABLE = 5;
  localparam int CTRL_SMALL_ENABLE = 6;
  localparam int CTRL_EDGE_ENABLE = 7;
  localparam int CTRL_BITS = 8;

  // One bank of per-view state
  typedef struct packed {
    logic [CTRL_BITS-1:0] control;
    logic [5:0][3:0][31:0] plane;
    logic [2:0][31:0] camera;
    logic signed [COORD_BITS-1:0] x_min;
    logic signed [COORD_BITS-1:0] x_max;
    logic signed [COORD_BITS-1:0] y_min;
    logic signed [COORD_BITS-1:0] y_max;
  } view_t;

  // Lane's share of a bank
  typedef struct packed {
    logic [CTRL_BITS-1:0] control;
    logic signed [COORD_BITS-1:0] x_min;
    logic signed [COORD_BITS-1:0] x_max;
    logic signed [COORD_BITS-1:0] y_min;
    logic signed [COORD_BITS-1:0] y_max;
  } lane_view_t;

  // Tag carried by a triangle through a lane
  typedef struct packed {
    logic last;
    logic [1:0] slot;
    logic [6:0] triangle;
    logic [2:0][5:0] index;
  } lane_tag_t;

  localparam int LANE_TAG_BITS = $bits(lane_tag_t);

endpackage
