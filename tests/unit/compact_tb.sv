// Compaction unit testbench
`timescale 1ns / 1ps

module compact_tb;
  import mcp_pkg::*;

  // Lanes as in the block: the one-lane derivative's build defines MCP_LANES
`ifdef MCP_LANES
  localparam int LANES = `MCP_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int BOUND = 6;
  localparam int MAX_MESHLETS = 4096;

  // Cycles from an issue at the fetch to its lane result, as in the block
  localparam int RESULT_DELAY = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4445 clk = !clk;

  // Unit under test

  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] result_survive;
  lane_tag_t [LANES-1:0] result_tag;
  logic allocate = 1'b0;
  logic [1:0] allocate_slot = '0;
  logic [3:0] pack_start;
  logic [3:0] pack_drop = '0;
  logic [3:0] slot_tested = '0;
  logic [3:0][4:0] slot_triangle_beats = '0;
  logic tested;
  logic [1:0] tested_slot;
  logic pack_pass;
  logic [1:0] pack_slot;
  logic prim_done;
  logic [1:0] prim_done_slot;
  logic [3:0] survivors;
  logic [3:0][63:0] live_mask;
  logic pack_ready;
  logic pack_read;
  logic [5:0] pack_address;
  logic pack_return = 1'b0;
  logic [255:0] index_rdata = '0;
  logic prim_valid;
  logic prim_ready = 1'b1;
  logic [127:0] prim_data;
  logic [2:0] prim_count;
  logic prim_last;

  mcp_compact #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .result_valid(result_valid),
    .result_survive(result_survive),
    .result_tag(result_tag),
    .allocate(allocate),
    .allocate_slot(allocate_slot),
    .pack_start(pack_start),
    .pack_drop(pack_drop),
    .slot_tested(slot_tested),
    .slot_triangle_beats(slot_triangle_beats),
    .tested(tested),
    .tested_slot(tested_slot),
    .pack_pass(pack_pass),
    .pack_slot(pack_slot),
    .prim_done(prim_done),
    .prim_done_slot(prim_done_slot),
    .survivors(survivors),
    .live_mask(live_mask),
    .pack_ready(pack_ready),
    .pack_read(pack_read),
    .pack_address(pack_address),
    .pack_return(pack_return),
    .index_rdata(index_rdata),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_count(prim_count),
    .prim_last(prim_last)
  );

  // Meshlets of the running case

  int meshlet_total;
  int places [MAX_MESHLETS];
  logic [31:0] triangle [MAX_MESHLETS][128];
  logic survive [MAX_MESHLETS][128];
  int last_result_cycle [MAX_MESHLETS];
  int first_beat_cycle [MAX_MESHLETS];
  bit has_survivors [MAX_MESHLETS];

  // Expected primitive beats, in order
  logic [127:0] expect_data [$];
  logic [2:0] expect_count [$];
  logic expect_last [$];
  int expect_meshlet [$];

  int cycle = 0;
  int errors = 0;
  int worst = 0;
  int overall_worst = 0;
  int measured = 0;
  int case_measured = 0;
  int stall_measured = 0;
  int last_low_cycle = -1;
  bit random_ready = 1'b0;
  int ready_period = 0;
  int ready_high = 0;
  int stall_percent = 20;
  // Short bursts, which catch a meshlet behind queued older beats, then longer ones, which leave more meshlets
  // whose whole wait has prim_ready high
  int stall_high [12] = '{10, 9, 8, 9, 8, 9, 8, 20, 16, 24, 30, 12};
  int stall_period [12] = '{50, 46, 46, 42, 42, 38, 38, 50, 40, 48, 60, 30};

  always @(posedge clk)
    cycle <= cycle + 1;

  // Build the expected beats of meshlet m
  task automatic expect_meshlet_output(int m);
    logic [31:0] kept [$];
    logic live [64];
    int renumbered [64];
    int count;
    for (int t = 0; t < places[m]; t++)
      if (survive[m][t])
        kept.push_back(triangle[m][t]);
    has_survivors[m] = kept.size() != 0;
    if (!has_survivors[m])
      return;
    for (int i = 0; i < 64; i++)
      live[i] = 1'b0;
    foreach (kept[k])
      for (int n = 0; n < 3; n++)
        live[kept[k][8 * n +: 6]] = 1'b1;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      renumbered[i] = count;
      count += int'(live[i]);
    end
    for (int s = 0; s < kept.size(); s += 4) begin
      logic [127:0] data;
      int in_beat;
      data = '0;
      in_beat = 0;
      for (int j = 0; j < 4 && s + j < kept.size(); j++) begin
        data[32 * j +: 32] = {kept[s + j][31:24], 8'(renumbered[kept[s + j][21:16]]), 8'(renumbered[kept[s + j][13:8]]), 8'(renumbered[kept[s + j][5:0]])};
        in_beat++;
      end
      expect_data.push_back(data);
      expect_count.push_back(3'(in_beat));
      expect_last.push_back(s + 4 >= kept.size());
      expect_meshlet.push_back(m);
    end
  endtask

  // Add a meshlet of the given size whose survivors follow the pattern
  typedef enum {
    ALL,
    NONE,
    LAST_FOUR,
    SPARSE,
    MOST,
    LATE,
    RANDOM
  } pattern_t;

  task automatic add_meshlet(int size, pattern_t pattern, int vertices);
    int m;
    m = meshlet_total;
    meshlet_total++;
    places[m] = size;
    for (int t = 0; t < 128; t++) begin
      logic [7:0] i0;
      logic [7:0] i1;
      logic [7:0] i2;
      i0 = 8'($urandom_range(0, vertices - 1));
      i1 = 8'($urandom_range(0, vertices - 1));
      i2 = 8'($urandom_range(0, vertices - 1));
      triangle[m][t] = {7'($urandom), 1'b1, i2, i1, i0};
      case (pattern)
        ALL: survive[m][t] = 1'b1;
        NONE: survive[m][t] = 1'b0;
        LAST_FOUR: survive[m][t] = t >= size - 4;
        SPARSE: survive[m][t] = $urandom_range(0, 15) == 0;
        MOST: survive[m][t] = $urandom_range(0, 7) != 0;
        LATE: survive[m][t] = t >= 12 ? $urandom_range(0, 7) != 0 : $urandom_range(0, 7) == 0;
        default: survive[m][t] = $urandom_range(0, 1) == 1;
      endcase
      if (t >= size)
        survive[m][t] = 1'b0;
    end
    last_result_cycle[m] = -1;
    first_beat_cycle[m] = -1;
    expect_meshlet_output(m);
  endtask

  // Index memory, read two cycles after the request as through the slot control
  logic [255:0] index_memory [64];
  logic read_pending = 1'b0;
  logic [5:0] read_address;

  always @(posedge clk) begin
    read_pending <= pack_read;
    read_address <= pack_address;
    pack_return <= read_pending;
    if (read_pending)
      index_rdata <= index_memory[read_address];
  end

  // Slots in ring order

  logic [3:0] busy = '0;
  logic [3:0] started = '0;
  logic [3:0] packed_slot = '0;
  logic [3:0] beats_out = '0;
  int slot_meshlet [4];

  assign pack_start = started & ~packed_slot;

  // Free a slot once the packer has passed it and its beats have left
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (pack_pass && pack_slot == 2'(s))
        packed_slot[s] <= 1'b1;
      if (prim_done && prim_done_slot == 2'(s))
        beats_out[s] <= 1'b1;
      if (busy[s] && packed_slot[s] && (beats_out[s] || !has_survivors[slot_meshlet[s]])) begin
        busy[s] <= 1'b0;
        started[s] <= 1'b0;
        packed_slot[s] <= 1'b0;
        beats_out[s] <= 1'b0;
        slot_tested[s] <= 1'b0;
      end
    end
    if (result_valid[0] && result_tag[0].last)
      slot_tested[result_tag[0].slot] <= 1'b1;
  end

  // Fetch stand-in, one triangle a lane a cycle with the hold on a meshlet's last issue
  // An issue holds LANES triangles; issue_pair counts issues.

  int issue_meshlet = 0;
  int issue_pair = -2;
  logic [RESULT_DELAY-1:0] delay_valid = '0;
  lane_tag_t [RESULT_DELAY-1:0][LANES-1:0] delay_tag;
  logic [RESULT_DELAY-1:0][LANES-1:0] delay_survive;

  // Intake stand-in, used when intake_latency is set
  // The input stage takes each freed slot ahead of the fetch, and the cluster cull takes at most one meshlet in
  // 8 cycles and answers 19 to 25 cycles later. The fetch may then take the meshlet intake_latency cycles, and up
  // to 6 more, after its slot was taken. With intake_latency at 0 the fetch takes each slot itself once it is free.
  int intake_latency = 0;
  int intake_meshlet = 0;
  int intake_cycle = -8;
  int ready_cycle [MAX_MESHLETS];

  // Take meshlet m's slot, fill its index words and clear its masks
  task automatic take_slot(int m);
    int slot;
    slot = m % 4;
    busy[slot] <= 1'b1;
    slot_meshlet[slot] = m;
    allocate <= 1'b1;
    allocate_slot <= 2'(slot);
    slot_triangle_beats[slot] <= 5'((places[m] + 7) / 8);
    for (int w = 0; w < 16; w++)
      for (int j = 0; j < 8; j++)
        index_memory[16 * slot + w][32 * j +: 32] = triangle[m][8 * w + j];
  endtask

  always @(posedge clk) begin
    logic issue;
    int slot;
    int last_pair;
    allocate <= 1'b0;
    issue = 1'b0;
    if (!rst && intake_latency != 0 && intake_meshlet < meshlet_total && !busy[intake_meshlet % 4] && cycle >= intake_cycle + 8) begin
      take_slot(intake_meshlet);
      ready_cycle[intake_meshlet] = cycle + intake_latency + $urandom_range(0, 6);
      intake_cycle = cycle;
      intake_meshlet++;
    end
    if (!rst && issue_meshlet < meshlet_total) begin
      slot = issue_meshlet % 4;
      last_pair = (places[issue_meshlet] - 1) / LANES;
      if (issue_pair == -2) begin
        if (intake_latency != 0) begin
          if (issue_meshlet < intake_meshlet && cycle >= ready_cycle[issue_meshlet])
            issue_pair = -1;
        end else if (!busy[slot]) begin
          take_slot(issue_meshlet);
          issue_pair = -1;
        end
      end else if (issue_pair == -1) begin
        started[slot] <= 1'b1;
        issue_pair = 0;
      end else if ($urandom_range(0, 99) >= stall_percent && (issue_pair != last_pair || (pack_ready && pack_slot == 2'(slot)))) begin
        // Stall now and then, as the lanes do for vertex writes
        issue = 1'b1;
      end
    end
    delay_valid <= {delay_valid[RESULT_DELAY-2:0], issue};
    for (int d = RESULT_DELAY - 1; d > 0; d--) begin
      delay_tag[d] <= delay_tag[d - 1];
      delay_survive[d] <= delay_survive[d - 1];
    end
    if (issue) begin
      for (int l = 0; l < LANES; l++) begin
        int t;
        t = LANES * issue_pair + l;
        delay_tag[0][l].last <= issue_pair == last_pair;
        delay_tag[0][l].slot <= 2'(slot);
        delay_tag[0][l].triangle <= 7'(t);
        delay_tag[0][l].index[0] <= triangle[issue_meshlet][t][5:0];
        delay_tag[0][l].index[1] <= triangle[issue_meshlet][t][13:8];
        delay_tag[0][l].index[2] <= triangle[issue_meshlet][t][21:16];
        delay_survive[0][l] <= t < places[issue_meshlet] && survive[issue_meshlet][t];
      end
      if (issue_pair == last_pair) begin
        issue_meshlet++;
        issue_pair = -2;
      end else begin
        issue_pair++;
      end
    end
  end

  // Deliver the lane results
  always_comb begin
    result_valid = {LANES{delay_valid[RESULT_DELAY-1]}};
    result_tag = delay_tag[RESULT_DELAY-1];
    result_survive = delay_valid[RESULT_DELAY-1] ? delay_survive[RESULT_DELAY-1] : '0;
  end

  // Note the cycle of each meshlet's last result
  always @(posedge clk)
    if (result_valid[0] && result_tag[0].last)
      last_result_cycle[slot_meshlet[result_tag[0].slot]] = cycle;

  // Check the primitive beats and measure the bound

  // Drive prim_ready high, at random, or high for ready_high cycles in every ready_period
  always @(posedge clk) begin
    if (ready_period != 0)
      prim_ready <= (cycle + 1) % ready_period < ready_high;
    else if (random_ready)
      prim_ready <= $urandom_range(0, 2) != 0;
    else
      prim_ready <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && prim_valid) begin
      if (expect_data.size() == 0) begin
        $display("ERROR primitive beat with none expected: %h", prim_data);
        errors++;
      end else begin
        int m;
        m = expect_meshlet[0];
        // Measure a meshlet only if prim_ready stayed high from its last lane result to its first beat
        if (first_beat_cycle[m] < 0) begin
          first_beat_cycle[m] = cycle;
          if (last_low_cycle < last_result_cycle[m]) begin
            int latency;
            latency = cycle - last_result_cycle[m];
            measured++;
            case_measured++;
            if (latency > worst)
              worst = latency;
            if (latency > overall_worst)
              overall_worst = latency;
            if (latency > BOUND) begin
              $display("ERROR meshlet %0d: first beat %0d cycles after its last lane result, bound %0d", m, latency, BOUND);
              errors++;
            end
          end
        end
        if (prim_ready) begin
          if (prim_data !== expect_data[0] || prim_count !== expect_count[0] || prim_last !== expect_last[0]) begin
            $display("ERROR meshlet %0d beat: got %h count %0d last %0d, expected %h count %0d last %0d", m, prim_data, prim_count, prim_last, expect_data[0], expect_count[0], expect_last[0]);
            errors++;
          end
          void'(expect_data.pop_front());
          void'(expect_count.pop_front());
          void'(expect_last.pop_front());
          void'(expect_meshlet.pop_front());
        end
      end
    end
    if (!prim_ready)
      last_low_cycle = cycle;
  end

  // Pad a case name to a column
  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // Run one case to its end
  // A case with a minimum must measure that many meshlets, so that its stalls cannot hide the bound.
  task automatic run_case(string name, int minimum = 1);
    int start_errors;
    int start_cycle;
    int with_survivors;
    start_errors = errors;
    worst = 0;
    case_measured = 0;
    start_cycle = cycle;
    with_survivors = 0;
    for (int m = issue_meshlet; m < meshlet_total; m++)
      with_survivors += int'(has_survivors[m]);
    fork
      while (issue_meshlet != meshlet_total || expect_data.size() != 0 || busy != '0)
        @(posedge clk);
      begin
        repeat (20000) @(posedge clk);
        $display("ERROR %s: timed out with %0d beats expected", name, expect_data.size());
        errors++;
      end
    join_any
    disable fork;
    repeat (10) @(posedge clk);
    if (case_measured < minimum) begin
      $display("ERROR %s: %0d meshlets measured with prim_ready high, fewer than %0d", name, case_measured, minimum);
      errors++;
    end
    $display("case %s %4d cycles, %0d of %0d meshlets measured, worst bound %0d cycles, %s", padded(name, 30), cycle - start_cycle,
             case_measured, with_survivors, worst, errors == start_errors ? "pass" : "FAIL");
  endtask

  initial begin
    $display("compaction bench: bound of %0d cycles from the last lane result", BOUND);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // Long meshlet with every triangle kept, then a short one
    for (int k = 0; k < 4; k++) begin
      add_meshlet(124, ALL, 64);
      add_meshlet(16, ALL, 16);
    end
    run_case("long then short");

    // A full meshlet, then one whose survivors are its last four, with no stalls, so that the packer reaches the second late
    stall_percent = 0;
    for (int k = 0; k < 4; k++) begin
      add_meshlet(124, ALL, 64);
      add_meshlet(128, LAST_FOUR, 64);
    end
    run_case("full then last four");
    stall_percent = 20;

    // Only the last four triangles of a long meshlet survive
    for (int k = 0; k < 4; k++)
      add_meshlet(124, LAST_FOUR, 64);
    run_case("last four survive");

    // Short meshlets behind long ones, with and without survivors
    for (int k = 0; k < 8; k++) begin
      add_meshlet(128, k % 2 == 0 ? ALL : SPARSE, 64);
      add_meshlet($urandom_range(1, 8), RANDOM, 8);
      add_meshlet($urandom_range(1, 20), k % 3 == 0 ? NONE : ALL, 12);
    end
    run_case("mixed sizes");

    // Sustained meshlets of 124 triangles
    for (int k = 0; k < 12; k++)
      add_meshlet(124, ALL, 64);
    run_case("sustained");

    // Random sizes and survivors
    for (int k = 0; k < 30; k++)
      add_meshlet($urandom_range(1, 128), RANDOM, $urandom_range(1, 64));
    run_case("random");

    // Random sizes with output back-pressure, measured where prim_ready stayed high
    random_ready = 1'b1;
    for (int k = 0; k < 20; k++)
      add_meshlet($urandom_range(1, 128), k % 4 == 0 ? SPARSE : RANDOM, $urandom_range(1, 64));
    run_case("back-pressure", 0);
    random_ready = 1'b0;

    // Small meshlets behind short bursts of prim_ready, fed through the intake stand-in
    // Dense meshlets fill the renumbering queue while prim_ready is low, and the meshlets between them complete
    // their first beat only in their last half word. A burst that starts as the lanes deliver such a meshlet's
    // last result must first let the older beats out, and each of the packer's half-word steps waits for room.
    // The intake latency is the cluster cull's alone, then 6 cycles more for the input beats and index reads.
    intake_meshlet = issue_meshlet;
    stall_measured = measured;
    foreach (stall_high[p])
      for (int latency = 19; latency <= 25; latency += 6) begin
        ready_high = stall_high[p];
        ready_period = stall_period[p];
        intake_latency = latency;
        for (int k = 0; k < 80; k++) begin
          add_meshlet($urandom_range(1, 2) * 8 - $urandom_range(0, 3), MOST, $urandom_range(3, 12));
          add_meshlet(16 - $urandom_range(0, 3), k % 2 == 0 ? LATE : LAST_FOUR, $urandom_range(3, 12));
        end
        run_case($sformatf("stall %0d/%0d intake %0d", ready_high, ready_period, latency), 0);
      end
    intake_latency = 0;
    ready_period = 0;

    // Check that the stalls left some meshlets to measure, since a case can lock into a phase that leaves none
    stall_measured = measured - stall_measured;
    if (stall_measured < 8) begin
      $display("ERROR stall cases: %0d meshlets measured with prim_ready high, fewer than 8", stall_measured);
      errors++;
    end

    $display("worst bound %0d cycles over %0d meshlets with prim_ready high", overall_worst, measured);
    $display("FIGURE remap_latency_cycles %0d", overall_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
