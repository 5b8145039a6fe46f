// Top-level testbench
`timescale 1ns/1ps

module mcp_tb;
  import mcp_tb_pkg::*;
  import mcp_tb_scoreboard_pkg::*;

  // Clocks
  real period_ns = 0.889;
  int period_ps = 889;
  int clk_high_ps = 444;
  int clk_low_ps = 445;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // Ports of the block
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ms_valid = 1'b0;
  wire ms_ready;
  logic [255:0] ms_data = '0;
  logic [1:0] ms_kind = '0;
  logic ms_last = 1'b0;
  wire prim_valid;
  logic prim_ready = 1'b0;
  wire [127:0] prim_data;
  wire [2:0] prim_count;
  wire prim_last;
  wire vtx_valid;
  logic vtx_ready = 1'b0;
  wire [63:0] vtx_data;
  wire vtx_last;
  wire apb_psel;
  wire apb_penable;
  wire apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  mcp dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ms_valid(ms_valid),
    .ms_ready(ms_ready),
    .ms_data(ms_data),
    .ms_kind(ms_kind),
    .ms_last(ms_last),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_count(prim_count),
    .prim_last(prim_last),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .vtx_last(vtx_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  string test_name = "";
  logic [31:0] seed = 32'd1;
  logic [31:0] config_words [0:15];
  logic [259:0] stimulus [0:MAX_BEATS-1];
  logic [63:0] script [0:MAX_SCRIPT-1];
  logic [15:0] table_words [0:MAX_TABLE-1];
  logic [63:0] segment_words [0:MAX_SEGMENTS-1];
  logic [131:0] primitive_words [0:MAX_PRIMITIVE-1];
  logic [64:0] vertex_words [0:MAX_VERTEX-1];
  int meshlet_of_beat [0:MAX_BEATS-1];
  int beat_count = 0;
  int meshlet_count = 0;
  int state_count = 0;
  int script_count = 0;
  int segment_count = 0;
  int primitive_count = 0;
  int vertex_count = 0;
  bit workload = 1'b0;
  bit directed = 1'b0;
  int plane_state = 1;
  int zero_area_state = 2;
  longint watchdog_cycles = 400000;

  mcp_tb_scoreboard scoreboard;

  // Run state
  longint cycle = 0;
  int send_limit = 0;
  int accepted_beats = 0;
  int input_gap = 0;
  int prim_mode = READY_HIGH;
  int vtx_mode = READY_HIGH;
  int ready_probability = 128;
  int quiet_cycles = 0;
  int bench_errors = 0;
  bit stream_checks = 1'b0;
  bit apb_checks = 1'b0;
  bit finishing = 1'b0;
  bit trace = 1'b0;
  logic [31:0] input_noise = 32'h0;
  logic [31:0] ready_noise = 32'h0;
  int stream_errors;
  int apb_errors;

  // APB requests
  int apb_requests = 0;
  logic apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int apb_done;
  logic [31:0] apb_read_data;
  logic apb_error;
  realtime apb_done_time;

  mcp_tb_apb_master apb_master (
    .pclk(pclk),
    .presetn(presetn),
    .enable(apb_checks),
    .seed(seed),
    .request_count(apb_requests),
    .request_write(apb_request_write),
    .request_address(apb_request_address),
    .request_data(apb_request_data),
    .done_count(apb_done),
    .read_data(apb_read_data),
    .slave_error(apb_error),
    .done_time(apb_done_time),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .errors(apb_errors)
  );

  mcp_tb_stream_check stream_check (
    .clk(clk),
    .rst_n(rst_n),
    .enable(stream_checks),
    .ms_ready(ms_ready),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_count(prim_count),
    .prim_last(prim_last),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .vtx_last(vtx_last),
    .errors(stream_errors)
  );

  // Clock generators, the APB clock with an offset that keeps the two unrelated
  always begin
    #(clk_low_ps * 1ps) clk = 1'b1;
    #(clk_high_ps * 1ps) clk = 1'b0;
  end

  initial begin
    #1.337ns;
    forever begin
      pclk = 1'b1;
      #2.5ns pclk = 1'b0;
      #2.5ns;
    end
  end

  // Errors

  function automatic int total_errors();
    return bench_errors + stream_errors + apb_errors + (scoreboard == null ? 0 : scoreboard.errors);
  endfunction

  task automatic fail(string message);
    bench_errors++;
    $display("[%0t] BENCH FAIL %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("[%0t] %s: %0d meshlets, %0d primitive and %0d vertex beats checked, %0d meshlets in commit windows, %0d cycles",
             $realtime, test_name, scoreboard.checked_meshlets, scoreboard.checked_primitive, scoreboard.checked_vertex,
             scoreboard.ambiguous_meshlets, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors (bench %0d, scoreboard %0d, streams %0d, APB %0d)", test_name, total_errors(),
               bench_errors, scoreboard.errors, stream_errors, apb_errors);
    end
    $finish;

    // Hold the caller until the simulator stops
    forever @(posedge clk);
  endtask

  // Stop early once the errors pile up, and on the watchdog
  always @(posedge clk) begin
    if (!finishing && total_errors() >= 10) finish_run();
    if (!finishing && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // Export driver: beats in order up to send_limit, held until accepted, noise while idle
  always @(posedge clk) begin
    logic [259:0] beat;
    if (ms_valid === 1'b1 && ms_ready === 1'b1) begin
      if (trace) $display("[%0t] beat %0d accepted: kind %0d last %b", $realtime, accepted_beats, ms_kind, ms_last);
      if (ms_kind == 2'd0) scoreboard.descriptor_accepted(meshlet_of_beat[accepted_beats], $realtime);
      accepted_beats++;
    end
    input_noise = next_random(input_noise);
    if (!(ms_valid === 1'b1 && ms_ready !== 1'b1)) begin
      if (accepted_beats < send_limit && int'(input_noise[7:0]) >= input_gap) begin
        beat = stimulus[accepted_beats];
        ms_valid <= 1'b1;
        ms_last <= beat[258];
        ms_kind <= beat[257:256];
        ms_data <= beat[255:0];
      end else begin
        ms_valid <= 1'b0;
        ms_last <= input_noise[8];
        ms_kind <= input_noise[10:9];
        ms_data <= {8{input_noise ^ 32'h5a5a_0f0f}};
      end
    end
  end

  // Output readies by mode
  function automatic logic ready_value(int mode, logic [7:0] draw);
    if (mode == READY_HIGH) return 1'b1;
    if (mode == READY_LOW) return 1'b0;
    return int'(draw) < ready_probability;
  endfunction

  always @(posedge clk) begin
    ready_noise = next_random(ready_noise);
    prim_ready <= ready_value(prim_mode, ready_noise[7:0]);
    vtx_ready <= ready_value(vtx_mode, ready_noise[15:8]);
  end

  // Output monitor
  always @(posedge clk) begin
    cycle++;
    if (stream_checks && prim_valid === 1'b1 && prim_ready === 1'b1) begin
      if (trace) $display("[%0t] primitive beat: last %b count %0d data %h", $realtime, prim_last, prim_count, prim_data);
      scoreboard.primitive_accepted({prim_last, prim_count, prim_data}, cycle);
    end
    if (stream_checks && vtx_valid === 1'b1 && vtx_ready === 1'b1) begin
      if (trace) $display("[%0t] vertex beat: last %b data %h", $realtime, vtx_last, vtx_data);
      scoreboard.vertex_accepted({vtx_last, vtx_data});
    end
    quiet_cycles = (prim_valid === 1'b1 || vtx_valid === 1'b1 || (ms_valid === 1'b1 && ms_ready === 1'b1)) ? 0 : quiet_cycles + 1;
  end

  // Judge outputs only once the power-on reset has acted on them
  initial begin
    repeat (6) @(posedge clk);
    stream_checks = 1'b1;
  end

  initial begin
    repeat (6) @(posedge pclk);
    apb_checks = 1'b1;
  end

  // APB access through the master

  task automatic apb_start(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_requests++;
  endtask

  task automatic apb_finish(output logic [31:0] data, output bit error, output realtime when);
    while (apb_done != apb_requests) @(posedge pclk);
    data = apb_read_data;
    error = apb_error;
    when = apb_done_time;
    if (apb_request_address == ADDR_COMMIT && !apb_request_write && !error && data[0] == 1'b0)
      scoreboard.commit_done(when);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output realtime when);
    apb_start(write, address, data);
    apb_finish(read_data, error, when);
  endtask

  // Check one scripted access once it has completed
  task automatic apb_check(input logic [63:0] word, input logic [31:0] alternative, input logic [31:0] read_data,
                           input bit error);
    logic [7:0] flags;
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    bit agrees;
    flags = word[55:48];
    address = word[43:32];
    expected = word[31:0];
    if (word[63:56] == OP_APB_WRITE) begin
      if ((flags & APB_EITHER) && error)
        $display("[%0t] write to %h refused while the commit completes", $realtime, address);
      else if (flags & APB_EITHER)
        $display("[%0t] write to %h taken while the commit completes", $realtime, address);
      else if (error !== flags[0])
        fail($sformatf("write of %h to %h: apb_pslverr %b, expected %b", expected, address, error, flags[0]));
      return;
    end
    if (error !== flags[0]) begin
      fail($sformatf("read of %h: apb_pslverr %b, expected %b", address, error, flags[0]));
      return;
    end
    if (error) return;
    if (flags & APB_EITHER) begin
      $display("[%0t] read of %h gives %h", $realtime, address, read_data);
      return;
    end
    mask = address == ADDR_COMMIT ? 32'h1 : 32'hffff_ffff;
    agrees = (read_data & mask) == (expected & mask);
    if ((flags & APB_OR_ZERO) && read_data == '0) agrees = 1'b1;
    if ((flags & APB_OR_NEXT) && read_data == alternative) agrees = 1'b1;
    if (agrees && (flags & APB_OR_ZERO) && read_data == '0 && expected != '0)
      $display("[%0t] read of %h gives zero: the shadow bank was cleared", $realtime, address);
    else if (agrees && (flags & APB_OR_ZERO))
      $display("[%0t] read of %h gives %h: the shadow bank was kept", $realtime, address, read_data);
    if (!agrees) begin
      string others;
      others = "";
      if (flags & APB_OR_ZERO) others = " or zero";
      if (flags & APB_OR_NEXT) others = $sformatf(" or %h", alternative);
      fail($sformatf("read of %h gives %h, expected %h%s", address, read_data, expected, others));
    end
  endtask

  task automatic apb_operation(input logic [63:0] word, input logic [31:0] alternative);
    logic [31:0] read_data;
    bit error;
    realtime when;
    apb_access(word[63:56] == OP_APB_WRITE, word[43:32], word[31:0], read_data, error, when);
    apb_check(word, alternative, read_data, error);
  endtask

  // Commit and poll

  task automatic commit(input logic [7:0] flags, input int state);
    logic [31:0] read_data;
    bit error;
    realtime when;
    apb_access(1'b1, ADDR_COMMIT, 32'h1, read_data, error, when);
    if (flags[0]) begin
      if (!error) fail("a commit request while one is pending was taken");
      return;
    end
    if (error) begin
      fail($sformatf("commit request of view state %0d refused", state));
      return;
    end
    scoreboard.commit_requested(state, when);
    $display("[%0t] commit of view state %0d requested", $realtime, state);
  endtask

  task automatic poll(input bit bounded, input int limit);
    logic [31:0] read_data;
    bit error;
    realtime when;
    realtime requested;
    realtime bound;
    requested = scoreboard.request_time.size() > 0 ? scoreboard.request_time[scoreboard.request_time.size() - 1] : 0.0;

    // Allow 20 clk and 10 pclk cycles, and one more pclk cycle for the read that sees it
    bound = 20.0 * period_ns + 11.0 * 5.0;
    for (int n = 1; n <= limit; n++) begin
      apb_access(1'b0, ADDR_COMMIT, '0, read_data, error, when);
      if (error) fail("read of COMMIT refused");
      if (!error && read_data[0] == 1'b0) begin
        $display("[%0t] commit complete after %0d reads, %0.1f ns after the request", $realtime, n, when - requested);
        return;
      end
      if (bounded && when - requested > bound) begin
        fail($sformatf("commit with no meshlet in flight still pending %0.1f ns after the request", when - requested));
        bounded = 1'b0;
      end
    end
    fail($sformatf("commit still pending after %0d reads", limit));
  endtask

  // Waits

  task automatic wait_sent(input int count);
    int stalled;
    int last;
    stalled = 0;
    last = accepted_beats;
    while (accepted_beats < count) begin
      @(posedge clk);
      if (accepted_beats != last) begin
        last = accepted_beats;
        stalled = 0;
      end else if (++stalled == 20000) begin
        fail($sformatf("input stalled at beat %0d of %0d for 20000 cycles", accepted_beats, count));
        finish_run();
      end
    end
  endtask

  task automatic wait_quiet(input int cycles);
    int waited;
    waited = 0;
    while (!(accepted_beats >= send_limit && quiet_cycles >= cycles)) begin
      @(posedge clk);
      if (++waited == 200000) begin
        fail($sformatf("outputs did not go quiet (ms_ready %b, prim_valid %b, vtx_valid %b, beat %0d of %0d in)",
                       ms_ready, prim_valid, vtx_valid, accepted_beats, send_limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_primitive(input int count);
    int waited;
    waited = 0;
    while (scoreboard.primitive_seen.size() < count) begin
      @(posedge clk);
      if (++waited == 50000) begin
        fail($sformatf("only %0d primitive beats of %0d arrived (ms_ready %b, prim_valid %b, vtx_valid %b, beat %0d of %0d in)",
                       scoreboard.primitive_seen.size(), count, ms_ready, prim_valid, vtx_valid, accepted_beats, send_limit));
        finish_run();
      end
    end
  endtask

  // Resets

  task automatic core_reset_assert(input int before_edge_ps);
    @(posedge clk);
    if (before_edge_ps <= 0 || before_edge_ps >= period_ps) #(clk_low_ps * 1ps);
    else #((period_ps - before_edge_ps) * 1ps);
    rst_n = 1'b0;
    $display("[%0t] rst_n asserted with beat %0d of %0d next, %0d primitive beats out", $realtime, accepted_beats,
             send_limit, scoreboard.primitive_seen.size());
  endtask

  task automatic core_reset_release(input bit first_cycle_check);
    @(posedge clk);
    #(clk_low_ps * 1ps);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    scoreboard.next_segment(1'b1, $realtime);
    if (first_cycle_check) begin
      @(posedge clk);
      if (ms_valid !== 1'b1 || ms_ready !== 1'b1)
        fail($sformatf("beat %0d offered in the first cycle after the core reset was not taken (ms_valid %b, ms_ready %b)",
                       accepted_beats, ms_valid, ms_ready));
      else
        $display("[%0t] beat %0d (kind %0d) taken in the first cycle after the core reset", $realtime, accepted_beats,
                 ms_kind);
    end
  endtask

  task automatic apb_reset(input bit held, input bit with_commit, input int cycles, input int delay_ps,
                           input logic [63:0] commit_word, input logic [63:0] held_word);
    logic [31:0] read_data;
    bit error;
    realtime when;
    realtime released;

    // Post a commit request just after a pclk edge and let presetn fall delay_ps after the edge before.
    // Below 5000 ps the internal reset then asserts on the edge that takes the request.
    if (with_commit) begin
      @(posedge pclk);
      fork
        begin
          #(delay_ps * 1ps);
          presetn = 1'b0;
        end
        begin
          #5001ps;
          apb_start(1'b1, ADDR_COMMIT, 32'h1);
        end
      join
    end else begin
      #(delay_ps * 1ps);
      presetn = 1'b0;
    end
    fork
      repeat (5) @(posedge pclk);
      if (with_commit) begin
        apb_finish(read_data, error, when);
        if (error) fail($sformatf("commit request of view state %0d refused", commit_word[31:0]));
        else scoreboard.commit_requested(int'(commit_word[31:0]), when);
      end
    join
    if (with_commit)
      $display("[%0t] presetn asserted %0d ps after the pclk edge before the commit request's", $realtime, delay_ps);
    else if (scoreboard.commit_pending())
      $display("[%0t] presetn asserted %0d ps after the last access, with a commit requested", $realtime, delay_ps);
    else
      $display("[%0t] presetn asserted %0d ps after the last access", $realtime, delay_ps);

    // Start an access that must wait for the end of the reset
    if (held) apb_start(held_word[63:56] == OP_APB_WRITE, held_word[43:32], held_word[31:0]);
    repeat (cycles > 5 ? cycles - 5 : 1) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    released = $realtime;
    if (held) begin
      apb_finish(read_data, error, when);
      apb_check(held_word, '0, read_data, error);
      $display("[%0t] access waiting in the APB reset completed %0.1f ns after its release", $realtime, when - released);
    end
  endtask

  task automatic both_resets(input int cycles);
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("[%0t] rst_n and presetn asserted together", $realtime);
    repeat (5) @(posedge pclk);
    scoreboard.commit_cleared($realtime);
    repeat (cycles > 5 ? cycles - 5 : 1) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk);
        scoreboard.next_segment(1'b1, $realtime);
      end
      repeat (4) @(posedge pclk);
    join
  endtask

  // Load the case files of the run

  task automatic load_cases();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "config.hex"}, config_words);
    if (config_words[9] !== CASE_MAGIC) begin
      fail($sformatf("case files of test %s not found in %s", test_name, folder));
      finish_run();
    end
    beat_count = int'(config_words[0]);
    meshlet_count = int'(config_words[1]);
    state_count = int'(config_words[2]);
    script_count = int'(config_words[3]);
    workload = config_words[7][0];
    watchdog_cycles = longint'(config_words[8]);
    if (beat_count > MAX_BEATS || script_count > MAX_SCRIPT || meshlet_count * state_count > MAX_TABLE ||
        int'(config_words[4]) > MAX_SEGMENTS || int'(config_words[5]) > MAX_PRIMITIVE || int'(config_words[6]) > MAX_VERTEX) begin
      fail("case files larger than the bench's memories");
      finish_run();
    end
    segment_count = int'(config_words[4]);
    primitive_count = int'(config_words[5]);
    vertex_count = int'(config_words[6]);
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "table.hex"}, table_words);
    $readmemh({folder, "segments.hex"}, segment_words);
    if (primitive_count != 0) $readmemh({folder, "primitive.hex"}, primitive_words);
    if (vertex_count != 0) $readmemh({folder, "vertex.hex"}, vertex_words);
    share_cases();
    $display("test %s: %0d beats, %0d meshlets, %0d view states, %0d script words, clk %0d ps, seed %0d", test_name,
             beat_count, meshlet_count, state_count, script_count, period_ps, seed);
  endtask

  // Hand the expected output to the scoreboard
  task automatic share_cases();
    int meshlet;
    scoreboard.states = state_count;
    scoreboard.table_entries = new[meshlet_count * state_count];
    foreach (scoreboard.table_entries[i]) scoreboard.table_entries[i] = table_words[i];
    scoreboard.segments = new[segment_count];
    foreach (scoreboard.segments[i]) scoreboard.segments[i] = segment_words[i];
    scoreboard.primitive_expected = new[primitive_count];
    foreach (scoreboard.primitive_expected[i]) scoreboard.primitive_expected[i] = primitive_words[i];
    scoreboard.vertex_expected = new[vertex_count];
    foreach (scoreboard.vertex_expected[i]) scoreboard.vertex_expected[i] = vertex_words[i];

    // Number the meshlets by their descriptor beats
    scoreboard.first_beat_of_meshlet = new[meshlet_count];
    meshlet = 0;
    for (int i = 0; i < beat_count; i++) begin
      meshlet_of_beat[i] = meshlet;
      if (stimulus[i][257:256] == 2'd0) begin
        if (meshlet < meshlet_count) scoreboard.first_beat_of_meshlet[meshlet] = i;
        meshlet++;
      end
    end
    if (meshlet != meshlet_count) fail($sformatf("stimulus holds %0d descriptors, expected %0d", meshlet, meshlet_count));
  endtask

  // Script

  initial begin
    logic [63:0] word;
    logic [7:0] op;
    logic [7:0] a;
    logic [15:0] b;
    logic [31:0] c;
    scoreboard = new();

    // Set the clock period and the seeds
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 2) period_ps = 889;
    period_ns = period_ps / 1000.0;
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    input_noise = seed ^ 32'h1f2e_3d4c;
    ready_noise = seed ^ 32'h7a69_5b4d;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    directed = test_name == "commit_window";
    if (directed)
      $display("test %s: directed run built in the bench, clk %0d ps", test_name, period_ps);
    else
      load_cases();

    // Power-on: both resets together, the overlap held for 10 pclk cycles
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    #0.37ns;
    rst_n = 1'b1;
    fork
      repeat (4) @(posedge clk);
      repeat (4) @(posedge pclk);
    join
    scoreboard.bank_reset_time = $realtime;
    $display("[%0t] power-on reset released", $realtime);
    if (directed) begin
      start_directed();
      run_commit_window();
      end_run();
    end

    for (int pc = 0; pc < script_count; pc++) begin
      word = script[pc];
      op = word[63:56];
      a = word[55:48];
      b = word[47:32];
      c = word[31:0];
      case (int'(op))
        OP_SEND: send_limit = int'(c);
        OP_WAIT_SENT: wait_sent(int'(c));
        OP_WAIT_CLK: repeat (int'(c)) @(posedge clk);
        OP_WAIT_QUIET: begin
          wait_quiet(int'(c));
          scoreboard.next_segment(1'b0, $realtime);
        end
        OP_APB_WRITE: apb_operation(word, '0);
        OP_APB_READ: begin
          if (a & APB_OR_NEXT) begin
            pc++;
            apb_operation(word, script[pc][31:0]);
          end else begin
            apb_operation(word, '0);
          end
        end
        OP_COMMIT: commit(a, int'(c));
        OP_POLL: poll(a[0], int'(c));
        OP_READY: begin
          prim_mode = int'(a[1:0]);
          vtx_mode = int'(a[3:2]);
          ready_probability = int'(b);
          input_gap = int'(c);
        end
        OP_CORE_RESET_ASSERT: core_reset_assert(int'(c));
        OP_CORE_RESET_RELEASE: core_reset_release(a[0]);
        OP_APB_RESET: begin
          logic [63:0] commit_word;
          logic [63:0] held_word;
          commit_word = '0;
          held_word = '0;
          if (a[1]) begin
            pc++;
            commit_word = script[pc];
          end
          if (a[0]) begin
            pc++;
            held_word = script[pc];
          end
          apb_reset(a[0], a[1], int'(b), int'(c), commit_word, held_word);
        end
        OP_BOTH_RESETS: both_resets(int'(b));
        OP_WAIT_PRIM: wait_primitive(int'(c));
        OP_END: begin
          extend_run();
          end_run();
        end
        default: fail($sformatf("unknown script operation %0d at word %0d", op, pc));
      endcase
    end
    fail("script ended without END");
    finish_run();
  end

  // Directed steps
  // They build their meshlets in the bench, since each step depends on what the block answered before it.
  // Three runs take them after their script, and commit_window is made of them alone.

  task automatic extend_run();
    case (test_name)
      "commit": begin
        start_directed();
        run_commit_clear();
        run_apb_phases();
      end
      "core_reset": begin
        start_directed();
        run_commit_lost();
      end
      "apb_reset": begin
        start_directed();
        run_commit_apb_reset();
      end
      default: ;
    endcase
  endtask

  // Add the two directed view states after the run's own, and start from the reset values
  task automatic start_directed();
    int old_states;
    wait_quiet(400);
    scoreboard.next_segment(1'b0, $realtime);
    old_states = state_count;
    plane_state = old_states > 0 ? old_states : 1;
    zero_area_state = plane_state + 1;
    state_count = zero_area_state + 1;
    for (int m = meshlet_count - 1; m >= 0; m--) begin
      for (int s = state_count - 1; s >= 0; s--)
        table_words[m * state_count + s] = s < old_states ? table_words[m * old_states + s] : 16'hffff;
    end
    share_cases();
    prim_mode = READY_HIGH;
    vtx_mode = READY_HIGH;
    input_gap = 0;
    if (!directed) begin
      for (int i = 0; i < SHADOW_WORDS; i++) expect_write(shadow_address(i), '0, 1'b0, "before the directed steps");
      commit(8'd0, STATE_OPEN);
      poll(1'b0, 400);
    end
    $display("[%0t] directed steps with view states %0d and %0d", $realtime, plane_state, zero_area_state);
  endtask

  // Append a meshlet of four vertices and three triangles, the last of zero area.
  // The plane state rejects it when its center lies right of plane 0, and the zero-area state culls one triangle.
  task automatic add_meshlet(input bit right);
    logic [255:0] descriptor;
    logic [63:0] vertex [4];
    logic [31:0] triangle [3];
    int number;
    int x, y;
    number = meshlet_count;

    // Center at x = 100 or -100, radius 1
    descriptor = '0;
    descriptor[31:0] = right ? 32'h42c8_0000 : 32'hc2c8_0000;
    descriptor[127:96] = 32'h3f80_0000;
    descriptor[255:248] = 8'd127;

    // Place the vertices and number them by their depth
    for (int k = 0; k < 4; k++) begin
      x = (10 + 3 * k) * 256;
      y = (20 + 7 * (k % 2)) * 256;
      vertex[k] = {4'd0, 16'(4 * number + k), 22'(y), 22'(x)};
    end
    triangle[0] = {7'(number), 1'b1, 8'd1, 8'd2, 8'd0};
    triangle[1] = {7'h40, 1'b1, 8'd3, 8'd2, 8'd1};
    triangle[2] = {7'h20, 1'b1, 8'd1, 8'd0, 8'd0};

    // Store the beats
    stimulus[beat_count] = {2'b00, 2'd0, descriptor};
    stimulus[beat_count + 1] = {2'b00, 2'd1, vertex[3], vertex[2], vertex[1], vertex[0]};
    stimulus[beat_count + 2] = {2'b01, 2'd2, 160'd0, triangle[2], triangle[1], triangle[0]};
    beat_count += 3;

    // Store the output under each state: all three triangles, the two of nonzero area, or nothing
    primitive_words[primitive_count] = {1'b1, 3'd3, 32'd0, triangle[2], triangle[1], triangle[0]};
    primitive_words[primitive_count + 1] = {1'b1, 3'd2, 64'd0, triangle[1], triangle[0]};
    for (int k = 0; k < 4; k++) vertex_words[vertex_count + k] = {k == 3, vertex[k]};
    segment_words[segment_count] = {16'(primitive_count), 16'd1, 16'(vertex_count), 16'd4};
    segment_words[segment_count + 1] = {16'(primitive_count + 1), 16'd1, 16'(vertex_count), 16'd4};
    segment_words[segment_count + 2] = '0;
    for (int state = 0; state < state_count; state++) table_words[number * state_count + state] = 16'hffff;
    table_words[number * state_count + STATE_OPEN] = 16'(segment_count);
    table_words[number * state_count + zero_area_state] = 16'(segment_count + 1);
    table_words[number * state_count + plane_state] = 16'(right ? segment_count + 2 : segment_count);
    meshlet_count++;
    primitive_count += 2;
    vertex_count += 4;
    segment_count += 3;
  endtask

  // Send more meshlets
  task automatic send(input int count, input bit right);
    for (int i = 0; i < count; i++) add_meshlet(right);
    share_cases();
    send_limit = beat_count;
  endtask

  // Drain the outputs and check them
  task automatic settle();
    wait_quiet(400);
    scoreboard.next_segment(1'b0, $realtime);
  endtask

  // Accesses with their expected answers

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit refused, input string when_text);
    logic [31:0] data;
    logic [31:0] mask;
    bit error;
    realtime when;
    apb_access(1'b0, address, '0, data, error, when);
    mask = address == ADDR_COMMIT ? 32'h1 : 32'hffff_ffff;
    if (error !== refused)
      fail($sformatf("read of %h %s: apb_pslverr %b, expected %b", address, when_text, error, refused));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h %s gives %h, expected %h", address, when_text, data, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit refused, input string when_text);
    logic [31:0] read_data;
    bit error;
    realtime when;
    apb_access(1'b1, address, data, read_data, error, when);
    if (error !== refused)
      fail($sformatf("write of %h to %h %s: apb_pslverr %b, expected %b", data, address, when_text, error, refused));
  endtask

  // Write a directed view state into the shadow bank
  task automatic program_view(input int state);
    logic [31:0] control;
    control = state == plane_state ? PLANE_ENABLE : (state == zero_area_state ? ZERO_AREA_ENABLE : '0);
    expect_write(ADDR_CONTROL, control, 1'b0, "with no commit pending");
    expect_write(ADDR_PLANE, state == STATE_OPEN ? '0 : MINUS_ONE, 1'b0, "with no commit pending");
  endtask

  task automatic switch_view(input int state);
    program_view(state);
    commit(8'd0, state);
    poll(1'b0, 400);
  endtask

  // Assert presetn until its internal reset has acted, and release it until the logic leaves reset
  task automatic apb_reset_assert();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    $display("[%0t] presetn asserted", $realtime);
  endtask

  task automatic apb_reset_release();
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    $display("[%0t] presetn released", $realtime);
  endtask

  // A write to COMMIT with bit 0 clear
  task automatic run_commit_clear();
    logic [31:0] clear_values [3];
    clear_values = '{32'h0, 32'hffff_fffe, 32'h8000_0000};

    // Check it is taken and starts nothing with no commit pending
    expect_read(ADDR_COMMIT, 0, 1'b0, "with no commit pending");
    program_view(plane_state);
    foreach (clear_values[i]) expect_write(ADDR_COMMIT, clear_values[i], 1'b0, "with no commit pending");
    expect_read(ADDR_COMMIT, 0, 1'b0, "after writes with bit 0 clear");
    send(3, 1'b1);
    settle();
    $display("[%0t] writes with bit 0 clear and no commit pending started no commit", $realtime);

    // Check it is refused while the core reset holds a commit pending, and leaves the commit alone
    for (int round = 0; round < 2; round++) begin
      core_reset_assert(0);
      repeat (6) @(posedge clk);
      commit(8'd0, round == 0 ? plane_state : zero_area_state);
      foreach (clear_values[i]) expect_write(ADDR_COMMIT, clear_values[i], 1'b1, "while a commit is pending");
      expect_read(ADDR_COMMIT, 1, 1'b0, "after the refused writes");
      expect_read(ADDR_CONTROL, round == 0 ? PLANE_ENABLE : ZERO_AREA_ENABLE, 1'b0, "after the refused writes");
      core_reset_release(1'b0);
      poll(1'b0, 400);
      send(3, 1'b1);
      settle();
      $display("[%0t] commit %0d completed with its values after refused writes with bit 0 clear", $realtime, round);
      if (round == 0) program_view(zero_area_state);
    end

    // Check it is taken again once the commit has completed
    foreach (clear_values[i]) expect_write(ADDR_COMMIT, clear_values[i], 1'b0, "after the commit");
    expect_read(ADDR_COMMIT, 0, 1'b0, "after the commit");
  endtask

  // A core reset between the bank copy and the read of COMMIT = 0
  task automatic run_commit_lost();
    realtime requested;
    realtime copied;
    int extra_pclk [3];
    extra_pclk = '{0, 3, 20};

    // Let the copy be made with nothing in flight, then reset the core before COMMIT is read.
    // The bound of 20 clk and 11 pclk cycles, less the read itself, covers the copy however the two clocks lie.
    for (int trial = 0; trial < 3; trial++) begin
      switch_view(plane_state);
      program_view(zero_area_state);
      commit(8'd0, zero_area_state);
      requested = scoreboard.request_time[scoreboard.request_time.size() - 1];
      copied = requested + 20.0 * period_ns + (11.0 + extra_pclk[trial]) * 5.0;
      while ($realtime < copied) @(posedge clk);
      scoreboard.commit_done($realtime);
      $display("[%0t] commit copied %0.1f ns ago at the latest, COMMIT not read since", $realtime, $realtime - requested);
      core_reset_assert(0);
      repeat (8) @(posedge clk);
      expect_read(ADDR_COMMIT, 0, 1'b0, "in the core reset that followed the copy");
      core_reset_release(1'b0);

      // Check the commit is lost and the shadow bank kept
      expect_read(ADDR_COMMIT, 0, 1'b0, "after the core reset that followed the copy");
      expect_read(ADDR_CONTROL, ZERO_AREA_ENABLE, 1'b0, "after the core reset");
      expect_read(ADDR_PLANE, MINUS_ONE, 1'b0, "after the core reset");
      send(3, 1'b1);
      settle();
      $display("[%0t] trial %0d: meshlets after the core reset used the reset values", $realtime, trial);

      // Check the kept shadow bank commits again
      commit(8'd0, zero_area_state);
      poll(1'b1, 400);
      send(2, 1'b1);
      settle();
    end

    // Reset the core once a meshlet that used the new bank has sent a beat, so the copy was made, before COMMIT is read
    for (int trial = 0; trial < 3; trial++) begin
      int first;
      switch_view(plane_state);
      program_view(zero_area_state);
      first = beat_count;
      send(12, 1'b1);
      wait_sent(first + 9);
      commit(8'd0, zero_area_state);
      wait_primitive(1);
      repeat (5 * trial) @(posedge clk);
      scoreboard.commit_done($realtime);
      $display("[%0t] trial %0d: a meshlet that used the committed state has sent a beat, COMMIT not read since", $realtime,
               trial + 3);
      core_reset_assert(0);
      repeat (8) @(posedge clk);
      expect_read(ADDR_COMMIT, 0, 1'b0, "in the core reset that followed the copy");
      core_reset_release(1'b0);
      expect_read(ADDR_COMMIT, 0, 1'b0, "after the core reset that followed the copy");
      send(3, 1'b1);
      settle();
      $display("[%0t] trial %0d: meshlets after the core reset used the reset values", $realtime, trial + 3);
    end
  endtask

  // How long COMMIT reads 1 after the copy, which bounds the window of the core reset case
  task automatic run_commit_window();
    logic [31:0] data;
    bit error;
    realtime when;
    realtime last_pending;
    realtime first_new;
    int first;
    int meshlets;
    int switched;

    // Poll COMMIT from each pclk edge in turn while meshlets stream, and find the first meshlet that used the new bank.
    // The request moves by one clk cycle a trial against the stream, which takes a descriptor every 8 cycles.
    for (int trial = 0; trial < 12; trial++) begin
      switch_view(plane_state);
      program_view(zero_area_state);
      first = beat_count;
      send(14, 1'b1);
      wait_sent(first + 9);
      repeat (trial) @(posedge clk);
      commit(8'd0, zero_area_state);
      last_pending = scoreboard.request_time[scoreboard.request_time.size() - 1];
      repeat (trial % 3) @(posedge pclk);
      for (int n = 0; n < 40; n++) begin
        apb_access(1'b0, ADDR_COMMIT, '0, data, error, when);
        if (error || data[0] !== 1'b1) break;
        last_pending = when;
      end
      if (error || data[0] !== 1'b0) fail("read of COMMIT refused or still pending after 40 reads");
      wait_quiet(400);

      // Each meshlet sends one primitive beat under the new state and none under the old one
      meshlets = scoreboard.accepted_time.size();
      switched = meshlets - scoreboard.primitive_seen.size();
      if (switched < 0 || switched >= meshlets) begin
        fail($sformatf("trial %0d: %0d primitive beats from %0d meshlets", trial, scoreboard.primitive_seen.size(), meshlets));
      end else begin
        first_new = scoreboard.accepted_time[switched];
        $display("[%0t] trial %0d: meshlet %0d of the trial first used the new bank, COMMIT last read 1 %0.1f ns after its descriptor",
                 $realtime, trial, switched, last_pending - first_new);
        if (last_pending - first_new > 8.0 * 5.0)
          fail($sformatf("trial %0d: COMMIT read 1 %0.1f ns after a descriptor that already used the copy, more than eight pclk cycles",
                         trial, last_pending - first_new));
      end
      scoreboard.next_segment(1'b0, $realtime);
    end
  endtask

  // presetn during which a commit completes
  task automatic run_commit_apb_reset();
    logic [31:0] data;
    bit error;
    realtime when;
    int hold_pclk [3];
    hold_pclk = '{0, 7, 40};

    for (int trial = 0; trial < 3; trial++) begin
      // Stall meshlets that use the current bank behind low readies
      switch_view(plane_state);
      prim_mode = READY_LOW;
      vtx_mode = READY_LOW;
      send(8, 1'b0);
      repeat (300) @(posedge clk);

      // Commit into the free bank, then request a commit into the stalled meshlets' bank
      switch_view(zero_area_state);
      program_view(plane_state);
      commit(8'd0, plane_state);
      repeat (40) @(posedge clk);
      apb_access(1'b0, ADDR_COMMIT, '0, data, error, when);
      if (error || data[0] !== 1'b1) begin
        fail($sformatf("trial %0d: the commit was not held pending by the stalled meshlets (COMMIT %h), so the case is not reached",
                       trial, data));
        finish_run();
      end

      // Let the commit complete inside presetn
      apb_reset_assert();
      prim_mode = READY_HIGH;
      vtx_mode = READY_HIGH;
      wait_quiet(100);
      repeat (20) @(posedge clk);
      repeat (12 + hold_pclk[trial]) @(posedge pclk);
      $display("[%0t] trial %0d: outputs drained and the commit bound passed inside presetn", $realtime, trial);
      apb_reset_release();

      // Check the commit completed with its values and the shadow bank cleared afterwards
      expect_read(ADDR_COMMIT, 0, 1'b0, "after presetn");
      for (int i = 0; i < SHADOW_WORDS; i++)
        expect_read(shadow_address(i), '0, 1'b0, "after presetn during which the commit completed");
      send(3, 1'b1);
      settle();
      $display("[%0t] trial %0d: meshlets after presetn used the committed values", $realtime, trial);

      // Check a commit of the cleared shadow bank brings the reset values
      commit(8'd0, STATE_OPEN);
      poll(1'b1, 400);
      send(3, 1'b1);
      settle();
    end
  endtask

  // APB outputs outside the access phase and the read data of refused accesses
  task automatic run_apb_phases();
    logic [11:0] refused [20];
    logic [31:0] data;
    bit error;
    realtime when;
    refused = '{12'h004, 12'h008, 12'h00c, 12'h07c, 12'h090, 12'h0fc, 12'h104, 12'h108, 12'h200, 12'h800, 12'hffc,
                12'h001, 12'h002, 12'h003, 12'h011, 12'h072, 12'h08f, 12'h101, 12'h102, 12'h103};

    // Fill the shadow bank with ones, so that a refused read that returned a neighbour would show
    for (int i = 0; i < SHADOW_WORDS; i++) expect_write(shadow_address(i), 32'hffff_ffff, 1'b0, "with no commit pending");

    // Check refused reads return zero and refused writes change nothing
    foreach (refused[i]) begin
      expect_read(refused[i], '0, 1'b1, "at a refused address");
      expect_write(refused[i], '0, 1'b1, "at a refused address");
    end
    expect_read(ADDR_CONTROL, 32'h0000_00ff, 1'b0, "after the refused writes");
    for (int i = 1; i < SHADOW_WORDS; i++) expect_read(shadow_address(i), 32'hffff_ffff, 1'b0, "after the refused writes");
    expect_read(ADDR_COMMIT, 0, 1'b0, "after the refused writes");

    // Hold the bus idle, then in presetn with a refused read waiting
    repeat (20) @(posedge pclk);
    apb_reset_assert();
    apb_start(1'b0, 12'h00c, '0);
    repeat (6) @(posedge pclk);
    apb_reset_release();
    apb_finish(data, error, when);
    if (error !== 1'b1 || data !== '0)
      fail($sformatf("refused read waiting in presetn: apb_pslverr %b, read data %h", error, data));

    // Check presetn with no commit pending cleared the ones, with a refused write waiting through the next one
    expect_read(ADDR_PLANE, '0, 1'b0, "after presetn");
    apb_reset_assert();
    apb_start(1'b1, 12'h003, 32'hffff_ffff);
    repeat (9) @(posedge pclk);
    apb_reset_release();
    apb_finish(data, error, when);
    if (error !== 1'b1) fail("refused write waiting in presetn completed without apb_pslverr");

    // Mix refused and mapped accesses back to back
    for (int i = 0; i < 40; i++) begin
      logic [11:0] address;
      address = i % 3 == 0 ? refused[i % 20] : shadow_address(i % SHADOW_WORDS);
      expect_read(address, '0, i % 3 == 0, "after presetn");
    end
    repeat (20) @(posedge pclk);
  endtask

  // Drain the outputs, check the last segment and end
  task automatic end_run();
    wait_quiet(400);
    scoreboard.next_segment(1'b0, $realtime);
    if (scoreboard.commit_pending()) fail("a commit is still pending at the end of the run");
    if (workload) report_rate();
    finish_run();
  endtask

  // Sustained rate: first primitive beats from the middle of the run to the eighth last meshlet
  // The input slots take a few dozen meshlets to fill behind the slowest unit, and the last meshlets leave faster, as no input follows them.
  task automatic report_rate();
    int count;
    int first;
    int last;
    real rate;
    count = scoreboard.first_beat_cycle.size();
    if (count < 120) begin
      fail($sformatf("only %0d meshlets sent primitive beats, too few for the sustained rate (120)", count));
      return;
    end
    first = count / 2;
    last = count - 9;
    rate = real'(scoreboard.first_beat_cycle[last] - scoreboard.first_beat_cycle[first]) / real'(last - first);
    $display("FIGURE cycles_per_meshlet %0.2f", rate);
  endtask

endmodule
