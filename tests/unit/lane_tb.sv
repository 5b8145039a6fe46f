// Cull lane testbench
module lane_tb;
  import mcp_pkg::*;

  localparam int TAG_BITS = 8;
  localparam int RANDOM_COUNT = 200000;
  localparam longint COORD_MAX = (longint'(1) << (COORD_BITS - 1)) - 1;
  localparam longint COORD_MIN = -(longint'(1) << (COORD_BITS - 1));

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic [2:0][63:0] in_vertex = '0;
  logic in_drop = 1'b0;
  lane_view_t in_view = '0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic out_valid;
  logic out_survive;
  logic [TAG_BITS-1:0] out_tag;

  mcp_lane #(
    .TAG_BITS(TAG_BITS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_vertex(in_vertex),
    .in_drop(in_drop),
    .in_view(in_view),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_survive(out_survive),
    .out_tag(out_tag)
  );

  always #5 clk = ~clk;

  // Expected results in issue order
  typedef struct {
    longint cycle;
    logic [TAG_BITS-1:0] tag;
    bit survive;
    string name;
  } expect_t;

  expect_t expected[$];
  longint cycle = 0;
  int errors = 0;
  int checked = 0;
  int survivors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Build one vertex word
  function automatic logic [63:0] vertex(longint x, longint y, bit behind_eye);
    logic [63:0] word;
    word = '0;
    word[COORD_BITS-1:0] = x[COORD_BITS-1:0];
    word[2*COORD_BITS-1:COORD_BITS] = y[COORD_BITS-1:0];
    word[59:44] = 16'h5a5a;
    word[FLAG_BEHIND_EYE] = behind_eye;
    word[63:61] = 3'b101;
    return word;
  endfunction

  // Build a view from its control bits and edges
  function automatic lane_view_t view(logic [7:0] control, longint x_min, longint x_max, longint y_min, longint y_max);
    lane_view_t result;
    result.control = control;
    result.x_min = x_min[COORD_BITS-1:0];
    result.x_max = x_max[COORD_BITS-1:0];
    result.y_min = y_min[COORD_BITS-1:0];
    result.y_max = y_max[COORD_BITS-1:0];
    return result;
  endfunction

  // Take a signed coordinate out of a word
  function automatic longint coordinate(logic [COORD_BITS-1:0] bits);
    return longint'($signed(bits));
  endfunction

  // Decide as the triangle tests say
  function automatic bit reference_survive(logic [2:0][63:0] vertices, bit drop, lane_view_t v);
    longint x[3];
    longint y[3];
    longint area;
    longint lowest_x;
    longint highest_x;
    longint lowest_y;
    longint highest_y;
    bit front_facing;
    bit back_facing;
    bit culled;

    if (drop)
      return 1'b0;
    if (vertices[0][FLAG_BEHIND_EYE] || vertices[1][FLAG_BEHIND_EYE] || vertices[2][FLAG_BEHIND_EYE])
      return 1'b1;

    for (int i = 0; i < 3; i++) begin
      x[i] = coordinate(vertices[i][COORD_BITS-1:0]);
      y[i] = coordinate(vertices[i][2*COORD_BITS-1:COORD_BITS]);
    end

    area = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0]);
    front_facing = (area > 0 && v.control[CTRL_FRONT_CCW]) || (area < 0 && !v.control[CTRL_FRONT_CCW]);
    back_facing = area != 0 && !front_facing;

    lowest_x = x[0];
    highest_x = x[0];
    lowest_y = y[0];
    highest_y = y[0];
    for (int i = 1; i < 3; i++) begin
      if (x[i] < lowest_x) lowest_x = x[i];
      if (x[i] > highest_x) highest_x = x[i];
      if (y[i] < lowest_y) lowest_y = y[i];
      if (y[i] > highest_y) highest_y = y[i];
    end

    culled = 1'b0;
    if (v.control[CTRL_ZERO_AREA_ENABLE] && area == 0)
      culled = 1'b1;
    if (v.control[CTRL_CULL_FRONT] && front_facing)
      culled = 1'b1;
    if (v.control[CTRL_CULL_BACK] && back_facing)
      culled = 1'b1;
    if (v.control[CTRL_EDGE_ENABLE]) begin
      if (highest_x < coordinate(v.x_min) || lowest_x > coordinate(v.x_max))
        culled = 1'b1;
      if (highest_y < coordinate(v.y_min) || lowest_y > coordinate(v.y_max))
        culled = 1'b1;
    end
    if (v.control[CTRL_SMALL_ENABLE]) begin
      if (((lowest_x + 127) >>> 8) > ((highest_x - 128) >>> 8))
        culled = 1'b1;
      if (((lowest_y + 127) >>> 8) > ((highest_y - 128) >>> 8))
        culled = 1'b1;
    end
    return !culled;
  endfunction

  // Present one triangle for one cycle
  task automatic issue(string name, logic [2:0][63:0] vertices, bit drop, lane_view_t v, int want = -1);
    expect_t entry;
    bit model;
    model = reference_survive(vertices, drop, v);
    if (want >= 0 && model != want[0]) begin
      $display("ERROR %s: bench reference gives %0d, the case expects %0d", name, model, want);
      errors++;
    end
    @(negedge clk);
    in_valid = 1'b1;
    in_vertex = vertices;
    in_drop = drop;
    in_view = v;
    in_tag = in_tag + 1;
    entry.cycle = cycle + longint'(LANE_LATENCY);
    entry.tag = in_tag;
    entry.survive = model;
    entry.name = name;
    expected.push_back(entry);
  endtask

  // Leave the input idle for some cycles
  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_vertex = {3{64'hdead_beef_dead_beef}};
      in_drop = 1'b1;
    end
  endtask

  // Compare each result with its entry
  always @(posedge clk) begin
    if (!rst && $isunknown({out_valid, out_survive})) begin
      $display("ERROR cycle %0d: unknown result", cycle);
      errors++;
    end
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: result with no triangle in flight", cycle);
        errors++;
      end else begin
        expect_t entry;
        entry = expected.pop_front();
        checked++;
        if (entry.cycle != cycle) begin
          $display("ERROR %s: result in cycle %0d, expected in cycle %0d", entry.name, cycle, entry.cycle);
          errors++;
        end
        if (out_tag != entry.tag) begin
          $display("ERROR %s: tag %0d, expected %0d", entry.name, out_tag, entry.tag);
          errors++;
        end
        if (out_survive != entry.survive) begin
          $display("ERROR %s: survive %0d, expected %0d", entry.name, out_survive, entry.survive);
          errors++;
        end
        if (out_survive)
          survivors++;
      end
    end
    if (!rst && !out_valid && expected.size() > 0 && expected[0].cycle < cycle) begin
      $display("ERROR %s: no result by cycle %0d", expected[0].name, cycle);
      errors++;
      void'(expected.pop_front());
    end
  end

  // Control words used below
  localparam logic [7:0] ALL_TESTS = 8'b1110_1100;
  localparam logic [7:0] NO_TESTS = 8'b0000_0000;

  function automatic logic [7:0] facing_control(bit cull_front, bit cull_back, bit front_ccw);
    logic [7:0] control;
    control = '0;
    control[CTRL_CULL_FRONT] = cull_front;
    control[CTRL_CULL_BACK] = cull_back;
    control[CTRL_FRONT_CCW] = front_ccw;
    return control;
  endfunction

  function automatic logic [7:0] one_test(int bit_index);
    logic [7:0] control;
    control = '0;
    control[bit_index] = 1'b1;
    return control;
  endfunction

  // Random values of several shapes
  function automatic longint random_coordinate();
    return coordinate(COORD_BITS'($urandom()));
  endfunction

  function automatic longint clamp(longint value);
    if (value > COORD_MAX)
      return COORD_MAX;
    if (value < COORD_MIN)
      return COORD_MIN;
    return value;
  endfunction

  function automatic longint near(longint base, int spread);
    return clamp(base + longint'($urandom_range(2 * spread)) - longint'(spread));
  endfunction

  function automatic lane_view_t random_view();
    longint first;
    longint second;
    lane_view_t v;
    v.control = 8'($urandom());
    first = $urandom_range(3) == 0 ? random_coordinate() : near(0, 200000);
    second = $urandom_range(3) == 0 ? random_coordinate() : near(0, 200000);
    v.x_min = first < second ? first[COORD_BITS-1:0] : second[COORD_BITS-1:0];
    v.x_max = first < second ? second[COORD_BITS-1:0] : first[COORD_BITS-1:0];
    first = $urandom_range(3) == 0 ? random_coordinate() : near(0, 200000);
    second = $urandom_range(3) == 0 ? random_coordinate() : near(0, 200000);
    v.y_min = first < second ? first[COORD_BITS-1:0] : second[COORD_BITS-1:0];
    v.y_max = first < second ? second[COORD_BITS-1:0] : first[COORD_BITS-1:0];
    return v;
  endfunction

  function automatic logic [2:0][63:0] random_triangle(lane_view_t v);
    logic [2:0][63:0] vertices;
    longint x[3];
    longint y[3];
    longint step;
    int shape;
    shape = $urandom_range(5);
    for (int i = 0; i < 3; i++) begin
      case (shape)
        0: begin
          x[i] = random_coordinate();
          y[i] = random_coordinate();
        end
        1: begin
          x[i] = near(random_coordinate(), 400);
          y[i] = near(256 * (longint'($urandom_range(100)) - 50) + 128, 300);
          if (i > 0) x[i] = near(x[0], 400);
          if (i > 0) y[i] = near(y[0], 400);
        end
        2: begin
          step = longint'($urandom_range(2000)) - 1000;
          x[i] = i == 0 ? near(0, 500000) : clamp(x[0] + i * step);
          step = longint'($urandom_range(2000)) - 1000;
          y[i] = i == 0 ? near(0, 500000) : clamp(y[0] + i * step);
        end
        3: begin
          x[i] = near($urandom_range(1) == 1 ? coordinate(v.x_min) : coordinate(v.x_max), 2);
          y[i] = near($urandom_range(1) == 1 ? coordinate(v.y_min) : coordinate(v.y_max), 2);
        end
        4: begin
          x[i] = $urandom_range(1) == 1 ? COORD_MAX - longint'($urandom_range(3)) : COORD_MIN + longint'($urandom_range(3));
          y[i] = $urandom_range(1) == 1 ? COORD_MAX - longint'($urandom_range(3)) : COORD_MIN + longint'($urandom_range(3));
        end
        default: begin
          x[i] = near(0, 3000);
          y[i] = near(0, 3000);
        end
      endcase
      vertices[i] = vertex(x[i], y[i], $urandom_range(15) == 0);
    end
    if (shape == 2 && $urandom_range(1) == 1)
      vertices[2] = vertices[1];
    return vertices;
  endfunction

  // Run the directed cases, then random ones
  initial begin
    lane_view_t wide;
    lane_view_t tight;
    logic [2:0][63:0] counter_clockwise;
    logic [2:0][63:0] clockwise;
    logic [2:0][63:0] flat;

    wide = view(NO_TESTS, COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX);
    counter_clockwise = {vertex(0, 2560, 0), vertex(2560, 0, 0), vertex(0, 0, 0)};
    clockwise = {vertex(2560, 0, 0), vertex(0, 2560, 0), vertex(0, 0, 0)};
    flat = {vertex(2000, 3000, 0), vertex(1000, 1500, 0), vertex(0, 0, 0)};

    repeat (4) @(negedge clk);
    rst = 1'b0;
    idle(2);

    $display("lane_tb: behind the eye and drop");
    tight = view(ALL_TESTS, 100000, 100001, 100000, 100001);
    for (int i = 0; i < 3; i++) begin
      logic [2:0][63:0] marked;
      marked = flat;
      marked[i][FLAG_BEHIND_EYE] = 1'b1;
      issue($sformatf("behind eye on vertex %0d", i), marked, 1'b0, tight, 1);
      issue($sformatf("behind eye and drop on vertex %0d", i), marked, 1'b1, tight, 0);
    end
    issue("culled by all tests", flat, 1'b0, tight, 0);
    issue("drop with no tests", counter_clockwise, 1'b1, wide, 0);
    issue("no tests", flat, 1'b0, wide, 1);

    $display("lane_tb: zero area");
    issue("collinear, zero area on", flat, 1'b0, view(one_test(CTRL_ZERO_AREA_ENABLE), COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX), 0);
    issue("collinear, zero area off", flat, 1'b0, view(facing_control(1, 1, 1), COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX), 1);
    issue("one point, zero area on", {3{vertex(700, 900, 0)}}, 1'b0, view(one_test(CTRL_ZERO_AREA_ENABLE), COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX), 0);
    issue("nonzero area, zero area on", counter_clockwise, 1'b0, view(one_test(CTRL_ZERO_AREA_ENABLE), COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX), 1);
    issue("area of one unit", {vertex(0, 1, 0), vertex(1, 0, 0), vertex(0, 0, 0)}, 1'b0, view(8'b0010_1100, COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX), 0);

    $display("lane_tb: facing modes");
    for (int mode = 0; mode < 8; mode++) begin
      bit cull_front;
      bit cull_back;
      bit front_ccw;
      lane_view_t v;
      cull_front = mode[0];
      cull_back = mode[1];
      front_ccw = mode[2];
      v = view(facing_control(cull_front, cull_back, front_ccw), COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX);
      issue($sformatf("ccw, cull_front %0d cull_back %0d front_ccw %0d", cull_front, cull_back, front_ccw), counter_clockwise, 1'b0, v, front_ccw ? int'(!cull_front) : int'(!cull_back));
      issue($sformatf("cw, cull_front %0d cull_back %0d front_ccw %0d", cull_front, cull_back, front_ccw), clockwise, 1'b0, v, front_ccw ? int'(!cull_back) : int'(!cull_front));
      issue($sformatf("flat, cull_front %0d cull_back %0d front_ccw %0d", cull_front, cull_back, front_ccw), flat, 1'b0, v, 1);
    end

    $display("lane_tb: screen edges on the limit");
    tight = view(one_test(CTRL_EDGE_ENABLE), -5000, 5000, -3000, 3000);
    issue("max x on x_min", {vertex(-5000, 0, 0), vertex(-6000, 100, 0), vertex(-7000, 0, 0)}, 1'b0, tight, 1);
    issue("max x below x_min", {vertex(-5001, 0, 0), vertex(-6000, 100, 0), vertex(-7000, 0, 0)}, 1'b0, tight, 0);
    issue("min x on x_max", {vertex(5000, 0, 0), vertex(6000, 100, 0), vertex(7000, 0, 0)}, 1'b0, tight, 1);
    issue("min x above x_max", {vertex(5001, 0, 0), vertex(6000, 100, 0), vertex(7000, 0, 0)}, 1'b0, tight, 0);
    issue("max y on y_min", {vertex(0, -3000, 0), vertex(100, -4000, 0), vertex(0, -5000, 0)}, 1'b0, tight, 1);
    issue("max y below y_min", {vertex(0, -3001, 0), vertex(100, -4000, 0), vertex(0, -5000, 0)}, 1'b0, tight, 0);
    issue("min y on y_max", {vertex(0, 3000, 0), vertex(100, 4000, 0), vertex(0, 5000, 0)}, 1'b0, tight, 1);
    issue("min y above y_max", {vertex(0, 3001, 0), vertex(100, 4000, 0), vertex(0, 5000, 0)}, 1'b0, tight, 0);
    issue("box around the screen", {vertex(-9000, -9000, 0), vertex(9000, -9000, 0), vertex(0, 9000, 0)}, 1'b0, tight, 1);
    issue("edges at the coordinate limits", {vertex(COORD_MAX, COORD_MAX, 0), vertex(COORD_MIN, COORD_MAX, 0), vertex(COORD_MIN, COORD_MIN, 0)}, 1'b0,
          view(one_test(CTRL_EDGE_ENABLE), COORD_MAX, COORD_MIN, COORD_MAX, COORD_MIN), 1);

    $display("lane_tb: largest coordinates");
    begin : largest
      lane_view_t back_culled;
      back_culled = view(facing_control(0, 1, 1), COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX);
      issue("largest ccw", {vertex(-COORD_MAX, COORD_MAX, 0), vertex(COORD_MAX, -COORD_MAX, 0), vertex(-COORD_MAX, -COORD_MAX, 0)}, 1'b0, back_culled, 1);
      issue("largest cw", {vertex(COORD_MAX, -COORD_MAX, 0), vertex(-COORD_MAX, COORD_MAX, 0), vertex(-COORD_MAX, -COORD_MAX, 0)}, 1'b0, back_culled, 0);
      issue("largest ccw from the top corner", {vertex(COORD_MAX, -COORD_MAX, 0), vertex(-COORD_MAX, COORD_MAX, 0), vertex(COORD_MAX, COORD_MAX, 0)}, 1'b0, back_culled, 1);
      issue("most negative corner", {vertex(COORD_MIN, COORD_MAX, 0), vertex(COORD_MAX, COORD_MIN, 0), vertex(COORD_MIN, COORD_MIN, 0)}, 1'b0, back_culled, 1);
      issue("largest, nearly flat", {vertex(COORD_MAX, COORD_MAX - 1, 0), vertex(0, 0, 0), vertex(-COORD_MAX, -COORD_MAX, 0)}, 1'b0, back_culled, 0);
      issue("largest, flat", {vertex(COORD_MAX, COORD_MAX, 0), vertex(0, 0, 0), vertex(-COORD_MAX, -COORD_MAX, 0)}, 1'b0,
            view(8'b0010_1100, COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX), 0);
    end

    $display("lane_tb: small triangles and pixel centers");
    tight = view(one_test(CTRL_SMALL_ENABLE), COORD_MIN, COORD_MAX, COORD_MIN, COORD_MAX);
    issue("between centers in x", {vertex(129, 100, 0), vertex(383, 200, 0), vertex(200, 700, 0)}, 1'b0, tight, 0);
    issue("touching a center in x", {vertex(129, 100, 0), vertex(384, 200, 0), vertex(200, 700, 0)}, 1'b0, tight, 1);
    issue("between centers in y", {vertex(100, 129, 0), vertex(700, 383, 0), vertex(400, 200, 0)}, 1'b0, tight, 0);
    issue("touching a center in y", {vertex(100, 128, 0), vertex(700, 383, 0), vertex(400, 200, 0)}, 1'b0, tight, 1);
    issue("one point on a center", {3{vertex(384, 640, 0)}}, 1'b0, tight, 1);
    issue("one point off a center", {3{vertex(385, 640, 0)}}, 1'b0, tight, 0);
    issue("negative, between centers", {vertex(-383, -383, 0), vertex(-129, -129, 0), vertex(-200, -300, 0)}, 1'b0, tight, 0);
    issue("negative, on centers", {vertex(-384, -128, 0), vertex(-129, -129, 0), vertex(-200, -300, 0)}, 1'b0, tight, 1);
    issue("at the coordinate limits", {vertex(COORD_MAX, COORD_MAX, 0), vertex(COORD_MAX - 100, COORD_MAX, 0), vertex(COORD_MAX, COORD_MAX - 100, 0)}, 1'b0, tight, 0);
    issue("at the lowest coordinates", {vertex(COORD_MIN, COORD_MIN, 0), vertex(COORD_MIN + 128, COORD_MIN, 0), vertex(COORD_MIN, COORD_MIN + 128, 0)}, 1'b0, tight, 1);

    idle(LANE_LATENCY + 2);
    $display("lane_tb: %0d directed results checked, %0d errors", checked, errors);

    $display("lane_tb: %0d random triangles", RANDOM_COUNT);
    for (int n = 0; n < RANDOM_COUNT; n++) begin
      lane_view_t v;
      v = random_view();
      issue($sformatf("random %0d", n), random_triangle(v), $urandom_range(15) == 0, v);
      if ($urandom_range(7) == 0)
        idle($urandom_range(3));
      if ((n + 1) % 50000 == 0)
        $display("lane_tb: %0d random triangles issued, %0d errors", n + 1, errors);
    end

    idle(LANE_LATENCY + 2);
    if (expected.size() != 0) begin
      $display("ERROR %0d results missing", expected.size());
      errors++;
    end
    $display("lane_tb: %0d results checked, %0d survived, %0d errors", checked, survivors, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
