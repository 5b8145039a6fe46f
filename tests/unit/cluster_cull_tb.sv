// Cluster cull unit testbench
module cluster_cull_tb;
  import mcp_pkg::*;

  localparam int RECORD_BITS = 1316;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_LATENCY = 48;
  localparam int ISSUE_CYCLES = 8;

  // Record fields
  localparam int CAMERA_LSB = 0;
  localparam int PLANE_LSB = 96;
  localparam int CONTROL_LSB = 864;
  localparam int DESCRIPTOR_LSB = 872;
  localparam int SLOT_LSB = 1128;
  localparam int S_LSB = 1132;
  localparam int D_LSB = 1164;
  localparam int V_LSB = 1196;
  localparam int EXPECT_LSB = 1292;
  localparam int FLAGS_LSB = 1308;

  // Expectation bits
  localparam int EXPECT_RESULT = 0;
  localparam int EXPECT_PLANE0 = 4;
  localparam int EXPECT_CHECK_DS = 11;

  logic         clk;
  logic         rst;
  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_slot;
  logic         req_bank;
  logic [255:0] req_descriptor;
  view_t        bank0;
  view_t        bank1;
  logic         result_valid;
  logic [1:0]   result_slot;
  logic         result_reject;

  logic [RECORD_BITS-1:0] records [MAX_RECORDS];
  string        vector_path;
  int           record_count;
  int           cycle;
  int           errors;
  int           checked;
  int           rejected;
  int           white_box_checks;
  int           in_flight [2];
  int           accept_history [$];
  int           previous_accept;
  int           group_position;
  int           group_intervals;
  int           group_cycles;
  int           closest_pair;
  int           longest_latency;
  int           shortest_latency;

  // Meshlets in order of acceptance
  int           result_queue [$];
  int           accept_cycle_queue [$];
  int           bank_queue [$];
  int           vector_queue [$];
  int           vector_component;
  int           pass_queue [$];
  int           plane_queue [$];

  mcp_cluster_cull dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_slot       (req_slot),
    .req_bank       (req_bank),
    .req_descriptor (req_descriptor),
    .bank0          (bank0),
    .bank1          (bank1),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_reject  (result_reject)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [7:0] flags_of(int index);
    return records[index][FLAGS_LSB +: 8];
  endfunction

  function automatic logic [15:0] expect_of(int index);
    return records[index][EXPECT_LSB +: 16];
  endfunction

  function automatic view_t view_of(int index);
    view_t view;
    view = '0;
    view.control = records[index][CONTROL_LSB +: 8];
    view.plane = records[index][PLANE_LSB +: 768];
    view.camera = records[index][CAMERA_LSB +: 96];
    return view;
  endfunction

  // Compare one FP32 result with the reference encoding
  function automatic bit same_float(logic [31:0] expected, logic sign, logic [7:0] exponent,
                                    logic [22:0] fraction, logic infinite, logic zero);
    if (expected[30:0] == 31'd0) begin
      return zero && !infinite;
    end
    if (expected[30:23] == 8'hFF) begin
      return infinite && !zero && sign == expected[31];
    end
    return !zero && !infinite && sign == expected[31] && exponent == expected[30:23] && fraction == expected[22:0];
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Drive the requests, back to back first and then with gaps
  task automatic drive();
    int   index;
    int   gap;
    logic bank;
    bank = 1'b1;
    index = 0;
    @(negedge clk);
    while (index < MAX_RECORDS && flags_of(index) != 8'hFF) begin
      if (flags_of(index)[0]) begin
        bank = ~bank;
        while (in_flight[bank] != 0) begin
          @(negedge clk);
        end
        if (bank) begin
          bank1 = view_of(index);
        end else begin
          bank0 = view_of(index);
        end
      end
      if (index < record_count / 3) begin
        gap = 0;
      end else if ($urandom_range(0, 19) == 0) begin
        gap = $urandom_range(10, 30);
      end else begin
        gap = $urandom_range(0, 3);
      end
      repeat (gap) @(negedge clk);
      req_valid = 1'b1;
      req_slot = records[index][SLOT_LSB +: 2];
      req_bank = bank;
      req_descriptor = records[index][DESCRIPTOR_LSB +: 256];
      while (!req_ready) begin
        @(negedge clk);
      end

      // The request is taken at the coming rising edge
      // With one request held, any three acceptances span at least one issue period.
      accept_history.push_back(cycle);
      if (accept_history.size() > 2) begin
        int span;
        span = cycle - accept_history.pop_front();
        if (span < closest_pair) begin
          closest_pair = span;
        end
      end
      // The first two requests of a group meet an idle unit, so time the rest
      if (flags_of(index)[0]) begin
        group_position = 0;
      end else begin
        group_position++;
      end
      if (gap == 0 && index < record_count / 3 && group_position >= 2) begin
        group_intervals++;
        group_cycles += cycle - previous_accept;
      end
      previous_accept = cycle;
      result_queue.push_back(index);
      accept_cycle_queue.push_back(cycle + 1);
      bank_queue.push_back(int'(bank));
      vector_queue.push_back(index);
      pass_queue.push_back(index);
      plane_queue.push_back(index);
      in_flight[bank]++;
      index++;
      @(negedge clk);
      req_valid = 1'b0;
      req_descriptor = 'x;
    end
  endtask

  // Check each result against the reference
  always @(negedge clk) begin
    if (!rst && result_valid) begin
      if (result_queue.size() == 0) begin
        report_error("result without a request");
      end else begin
        int index;
        int latency;
        logic [15:0] expected;
        index = result_queue.pop_front();
        latency = cycle - accept_cycle_queue.pop_front();
        in_flight[bank_queue.pop_front()]--;
        expected = expect_of(index);
        checked++;
        if (latency > longest_latency) begin
          longest_latency = latency;
        end
        if (latency < shortest_latency) begin
          shortest_latency = latency;
        end
        if (latency > MAX_LATENCY) begin
          report_error($sformatf("meshlet %0d took %0d cycles", index, latency));
        end
        if (result_slot != records[index][SLOT_LSB +: 2]) begin
          report_error($sformatf("meshlet %0d slot %0d, expected %0d", index, result_slot,
                                 records[index][SLOT_LSB +: 2]));
        end
        if (result_reject != expected[EXPECT_RESULT]) begin
          report_error($sformatf("meshlet %0d reject %0b, expected %0b", index, result_reject,
                                 expected[EXPECT_RESULT]));
        end
        if (result_reject) begin
          rejected++;
        end
        if (checked % 1000 == 0) begin
          $display("checked %0d of %0d meshlets, %0d errors", checked, record_count, errors);
        end
      end
    end
  end

`ifndef CLUSTER_CULL_BLACK_BOX
  // Check the cone vector, d, s and each plane inside the unit
  always @(negedge clk) begin
    if (!rst && dut.subtract_valid) begin
      if (vector_queue.size() == 0) begin
        report_error("cone vector without a request");
      end else begin
        int index;
        logic [15:0] expected;
        logic [31:0] component;
        logic [31:0] apex;
        logic [31:0] camera;
        index = vector_queue[0];
        expected = expect_of(index);
        component = records[index][V_LSB + 32 * dut.subtract_index +: 32];
        apex = records[index][DESCRIPTOR_LSB + 128 + 32 * dut.subtract_index +: 32];
        camera = records[index][CAMERA_LSB + 32 * dut.subtract_index +: 32];
        if (dut.subtract_index != 2'(vector_component)) begin
          report_error($sformatf("meshlet %0d cone vector component %0d out of order", index, dut.subtract_index));
        end
        if (&apex[30:23] || &camera[30:23]) begin
          if (!dut.subtract_special) begin
            report_error($sformatf("meshlet %0d special apex or camera not flagged", index));
          end
        end else if (dut.subtract_special ||
                     !same_float(component, dut.subtract_sign, dut.subtract_exponent, dut.subtract_significand[22:0],
                                 dut.subtract_infinite, dut.subtract_exponent == 8'd0)) begin
          report_error($sformatf("meshlet %0d v%0d %0b %02x %06x, expected %08x", index, dut.subtract_index,
                                 dut.subtract_sign, dut.subtract_exponent, dut.subtract_significand, component));
        end
        white_box_checks++;
        vector_component++;
        if (vector_component == 3) begin
          vector_component = 0;
          void'(vector_queue.pop_front());
        end
      end
    end

    if (!rst && dut.tag[8].valid && dut.tag[8].pass >= 3'd6) begin
      if (pass_queue.size() == 0) begin
        report_error("cone pass without a request");
      end else begin
        int index;
        logic [15:0] expected;
        logic [31:0] value;
        string name;
        index = pass_queue[0];
        expected = expect_of(index);
        name = (dut.tag[8].pass == 3'd6) ? "d" : "s";
        value = (dut.tag[8].pass == 3'd6) ? records[index][D_LSB +: 32] : records[index][S_LSB +: 32];
        if (expected[EXPECT_CHECK_DS] &&
            !same_float(value, dut.round_sign, dut.round_exponent, dut.round_fraction, dut.round_infinite,
                        dut.round_zero)) begin
          report_error($sformatf("meshlet %0d %s %0b %02x %06x inf %0b zero %0b, expected %08x", index, name,
                                 dut.round_sign, dut.round_exponent, dut.round_fraction, dut.round_infinite,
                                 dut.round_zero, value));
        end
        white_box_checks++;
        if (dut.tag[8].pass == 3'd7) begin
          void'(pass_queue.pop_front());
        end
      end
    end

    if (!rst && dut.tag[5].valid && dut.tag[5].pass < 3'd6) begin
      if (plane_queue.size() == 0) begin
        report_error("plane pass without a request");
      end else begin
        int index;
        logic expected;
        index = plane_queue[0];
        expected = expect_of(index)[EXPECT_PLANE0 + int'(dut.tag[5].pass)];
        if (dut.plane_reject != expected) begin
          report_error($sformatf("meshlet %0d plane %0d reject %0b, expected %0b", index, dut.tag[5].pass,
                                 dut.plane_reject, expected));
        end
        white_box_checks++;
        if (dut.tag[5].pass == 3'd5) begin
          void'(plane_queue.pop_front());
        end
      end
    end
  end
`endif

  initial begin
    int timeout;
    cycle = 0;
    errors = 0;
    checked = 0;
    rejected = 0;
    white_box_checks = 0;
    in_flight[0] = 0;
    in_flight[1] = 0;
    closest_pair = 1000000;
    group_intervals = 0;
    group_cycles = 0;
    previous_accept = 0;
    group_position = 0;
    longest_latency = 0;
    shortest_latency = 1000000;
    vector_component = 0;
    rst = 1'b1;
    req_valid = 1'b0;
    req_slot = 2'd0;
    req_bank = 1'b0;
    req_descriptor = '0;
    bank0 = '0;
    bank1 = '0;

    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/cluster_cull/vectors.hex";
    end
    for (int index = 0; index < MAX_RECORDS; index++) begin
      records[index] = '1;
    end
    $readmemh(vector_path, records);
    record_count = 0;
    while (record_count < MAX_RECORDS && flags_of(record_count) != 8'hFF) begin
      record_count++;
    end
    if (record_count == 0) begin
      $display("FAIL: no vectors read from %s", vector_path);
      $fatal(1);
    end
    $display("read %0d meshlets from %s", record_count, vector_path);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    drive();

    timeout = 0;
    while (result_queue.size() != 0 && timeout < 200) begin
      @(negedge clk);
      timeout++;
    end
    repeat (10) @(negedge clk);

    if (result_queue.size() != 0) begin
      report_error($sformatf("%0d results missing", result_queue.size()));
    end
    if (closest_pair < ISSUE_CYCLES) begin
      report_error($sformatf("three requests accepted within %0d cycles", closest_pair));
    end
    $display("meshlets %0d, rejected %0d, internal checks %0d, latency %0d to %0d cycles", checked, rejected,
             white_box_checks, shortest_latency, longest_latency);
    if (group_intervals > 0) begin
      $display("back to back: %0d intervals, %0.2f cycles a meshlet", group_intervals,
               real'(group_cycles) / real'(group_intervals));
    end
    $display("%0d passed, %0d failed", checked + white_box_checks - errors, errors);
    if (errors == 0 && checked == record_count) begin
      $display("PASS: cluster cull unit, %0d meshlets", checked);
      $finish;
    end else begin
      $display("FAIL: cluster cull unit, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
