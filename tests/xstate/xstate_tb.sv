// Four-state reset testbench
`timescale 1ns / 1ps

module xstate_tb;

  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_LIMIT = 2000;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  always #2.5 pclk = !pclk;

  // Inputs, all known from the start
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ms_valid = 1'b0;
  logic [255:0] ms_data = '0;
  logic [1:0] ms_kind = '0;
  logic ms_last = 1'b0;
  logic prim_ready = 1'b1;
  logic vtx_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // Outputs
  logic ms_ready;
  logic prim_valid;
  logic [127:0] prim_data;
  logic [2:0] prim_count;
  logic prim_last;
  logic vtx_valid;
  logic [63:0] vtx_data;
  logic vtx_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Checked outputs
  // The payloads are zero while their valid is low, so every one of them must be known once the resets have acted.
  bit checking = 1'b0;
  int errors = 0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int primitive_beats = 0;
  int vertex_beats = 0;
  int last_primitive_beats = 0;
  int last_vertex_beats = 0;

  task automatic report_unknown(string name, string value);
    if (errors < 20)
      $display("[%0t] ERROR %s is unknown: %s", $realtime, name, value);
    errors++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(ms_ready)) report_unknown("ms_ready", $sformatf("%b", ms_ready));
      if ($isunknown(prim_valid)) report_unknown("prim_valid", $sformatf("%b", prim_valid));
      if ($isunknown(prim_count)) report_unknown("prim_count", $sformatf("%b", prim_count));
      if ($isunknown(prim_last)) report_unknown("prim_last", $sformatf("%b", prim_last));
      if ($isunknown(prim_data)) report_unknown("prim_data", $sformatf("%b", prim_data));
      if ($isunknown(vtx_valid)) report_unknown("vtx_valid", $sformatf("%b", vtx_valid));
      if ($isunknown(vtx_last)) report_unknown("vtx_last", $sformatf("%b", vtx_last));
      if ($isunknown(vtx_data)) report_unknown("vtx_data", $sformatf("%b", vtx_data));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_cycles++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(apb_prdata)) report_unknown("apb_prdata", $sformatf("%b", apb_prdata));
    end
  end

  // Count the output beats
  always @(posedge clk) begin
    if (checking && prim_valid === 1'b1 && prim_ready) begin
      primitive_beats++;
      last_primitive_beats += int'(prim_last === 1'b1);
    end
    if (checking && vtx_valid === 1'b1 && vtx_ready) begin
      vertex_beats++;
      last_vertex_beats += int'(vtx_last === 1'b1);
    end
  end

  // Offer one export beat and wait until it is taken
  // After one beat has waited too long, the rest are not offered.
  bit stuck = 1'b0;

  task automatic send_beat(logic [1:0] kind, logic [255:0] data, logic last);
    int waited;
    if (stuck)
      return;
    @(posedge clk);
    #0.1;
    ms_valid = 1'b1;
    ms_kind = kind;
    ms_data = data;
    ms_last = last;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ms_ready !== 1'b1 && waited < TRAFFIC_LIMIT);
    if (waited >= TRAFFIC_LIMIT) begin
      $display("[%0t] ERROR export beat not accepted within %0d cycles", $realtime, TRAFFIC_LIMIT);
      errors++;
      stuck = 1'b1;
    end
    #0.1;
    ms_valid = 1'b0;
    ms_data = '0;
    ms_kind = '0;
    ms_last = 1'b0;
  endtask

  // Send a meshlet of 16 vertices and 16 triangles, all of which survive the reset view state
  task automatic send_meshlet(int number);
    logic [255:0] beat;
    beat = '0;
    beat[127:96] = 32'h3f80_0000;
    send_beat(2'd0, beat, 1'b0);
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 4; k++) begin
        int v;
        v = 4 * w + k;
        beat[64 * k +: 64] = {4'b0000, 16'(100 * number + v), 22'((v / 4) * 1024 + 512), 22'((v % 4) * 1024 + 512)};
      end
      send_beat(2'd1, beat, 1'b0);
    end
    for (int t = 0; t < 2; t++) begin
      beat = '0;
      for (int j = 0; j < 8; j++) begin
        int n;
        n = 8 * t + j;
        beat[32 * j +: 32] = {7'd0, 1'b1, 8'((n + 5) % 16), 8'((n + 1) % 16), 8'(n % 16)};
      end
      send_beat(2'd2, beat, t == 1);
    end
  endtask

  // Make one APB access, keeping what it returned
  logic [31:0] read_data;
  logic read_error;

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 16);
    if (waited >= 16) begin
      $display("[%0t] ERROR APB access to %h not completed", $realtime, address);
      errors++;
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // Wait until both streams have ended the given number of meshlets
  task automatic wait_for_meshlets(int meshlets);
    int start;
    start = core_cycles;
    while ((last_primitive_beats < meshlets || last_vertex_beats < meshlets) && core_cycles - start <= TRAFFIC_LIMIT)
      @(posedge clk);
    $display("[%0t] traffic: %0d primitive beats and %0d vertex beats out, %0d and %0d meshlets ended", $realtime,
             primitive_beats, vertex_beats, last_primitive_beats, last_vertex_beats);
    if (last_primitive_beats != meshlets || last_vertex_beats != meshlets) begin
      $display("[%0t] ERROR expected %0d meshlets on each output", $realtime, meshlets);
      errors++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("four-state reset bench: every flop starts unknown");

    // Hold the design's assertions off until the internal resets are known
    // Their disable condition is the reset itself, which is unknown for the first few edges.
    $assertoff(0, dut);

    // Apply both resets together, then release them
    repeat (12) @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    $display("[%0t] resets released", $realtime);

    // Let the internal resets release
    repeat (4) @(posedge pclk);
    repeat (8) @(posedge clk);
    checking = 1'b1;
    $asserton(0, dut);
    $display("[%0t] checking every output in every cycle", $realtime);

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("[%0t] idle for %0d cycles, %0d errors", $realtime, IDLE_CYCLES, errors);

    // Send a meshlet under the reset view state
    send_meshlet(0);
    wait_for_meshlets(1);

    // Access the registers and commit
    apb_access(1'b1, 12'h000, 32'h0000_0000);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h080, 32'h0000_1234);
    apb_access(1'b0, 12'h080, 32'h0);
    apb_access(1'b0, 12'h3fc, 32'h0);
    apb_access(1'b1, 12'h100, 32'h0000_0001);
    repeat (10) apb_access(1'b0, 12'h100, 32'h0);
    $display("[%0t] register accesses done, %0d errors", $realtime, errors);

    // Read the level's ID, refuse a write to it, and read it again
    for (int n = 0; n < 3; n++) begin
      apb_access(n == 1, 12'h0f8, 32'hffff_ffff);
      if (n != 1 && (read_error !== 1'b0 || read_data !== 32'(`EXPECTED_ID))) begin
        $display("[%0t] ERROR ID read %h with pslverr %b, expected %h", $realtime, read_data, read_error, 32'(`EXPECTED_ID));
        errors++;
      end
      if (n == 1 && read_error !== 1'b1) begin
        $display("[%0t] ERROR write to ID accepted", $realtime);
        errors++;
      end
    end
    $display("FIGURE id_register %0d", read_data);

    // Send a meshlet under the committed view state
    send_meshlet(1);
    wait_for_meshlets(2);

    // Stay idle again
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("checked %0d clk cycles and %0d pclk cycles, %0d unknown or missing", core_cycles, apb_cycles, errors);
    if (errors == 0)
      $display("XSTATE PASS");
    else
      $error("XSTATE FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $error("XSTATE FAIL: time-out");
    $finish;
  end

endmodule
