// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 200;

  // Both clocks at 10 ns in shift
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5 clk = !clk;
  always #5 pclk = !pclk;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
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

  mcp dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .ms_valid(1'b0),
    .ms_ready(ms_ready),
    .ms_data(256'd0),
    .ms_kind(2'd0),
    .ms_last(1'b0),
    .prim_valid(prim_valid),
    .prim_ready(1'b0),
    .prim_data(prim_data),
    .prim_count(prim_count),
    .prim_last(prim_last),
    .vtx_valid(vtx_valid),
    .vtx_ready(1'b0),
    .vtx_data(vtx_data),
    .vtx_last(vtx_last),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and inversions traced from the netlist
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  // Patterns shifted in, one bit per clock edge
  bit pattern [CHAINS][$];
  int early [CHAINS];
  int late [CHAINS];
  int wrong [CHAINS];
  int compared [CHAINS];
  int errors = 0;

  initial begin
    int edges;
    $timeformat(-9, 0, " ns", 0);
    $display("scan shift bench: test_mode and scan_en high, clk and pclk at 10 ns");

    // Read the chains
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("scan_invert_%0d=%%d", c), invert[c]) || length[c] < 1) begin
        $display("ERROR chain %0d: no length or inversion given", c);
        errors++;
        length[c] = 0;
      end
      if (length[c] > longest)
        longest = length[c];
      early[c] = 0;
      late[c] = 0;
      wrong[c] = 0;
      compared[c] = 0;
      $display("chain %0d: %0d flops, scan_out %s", c, length[c], invert[c] ? "inverted" : "not inverted");
    end

    // Shift until every chain has given its compared bits
    // Each bit is driven while the clocks are low, from time 0 on, so no edge passes unseen.
    edges = longest + COMPARED_BITS;
    for (int k = 0; k < edges; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bit value;
        value = 1'($urandom);
        pattern[c].push_back(value);
        scan_in[c] = value;
      end
      @(posedge clk);
      #1;
      check_outputs(k + 1);
      if ((k + 1) % 500 == 0)
        $display("[%0t] %0d of %0d edges shifted", $realtime, k + 1, edges);
      @(negedge clk);
    end

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      bit passed;
      passed = length[c] > 0 && early[c] == 0 && late[c] == 0 && wrong[c] == 0 && compared[c] >= COMPARED_BITS;
      $display("chain %0d: %0d flops, %0d bits compared, %0d known too early, %0d unknown too late, %0d wrong, %s", c,
               length[c], compared[c], early[c], late[c], wrong[c], passed ? "pass" : "FAIL");
      if (!passed)
        errors++;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL");
    $finish;
  end

  // Compare scan_out after the given number of edges
  // The flops start unknown, so each output must stay unknown until exactly its chain's length of edges has passed.
  task automatic check_outputs(int edges);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0)
        continue;
      if (edges < length[c]) begin
        if (!$isunknown(scan_out[c])) begin
          if (early[c] == 0)
            $display("[%0t] ERROR chain %0d: scan_out known after %0d edges, before its %0d flops", $realtime, c, edges, length[c]);
          early[c]++;
        end
      end else if ($isunknown(scan_out[c])) begin
        if (late[c] == 0)
          $display("[%0t] ERROR chain %0d: scan_out unknown after %0d edges, past its %0d flops", $realtime, c, edges, length[c]);
        late[c]++;
      end else begin
        bit expected;
        expected = pattern[c][edges - length[c]] ^ 1'(invert[c]);
        compared[c]++;
        if (scan_out[c] !== expected) begin
          if (wrong[c] < 3)
            $display("[%0t] ERROR chain %0d: scan_out %b after %0d edges, expected %b", $realtime, c, scan_out[c], edges, expected);
          wrong[c]++;
        end
      end
    end
  endtask

  // Stop a run that hangs
  initial begin
    #1ms;
    $error("SCAN FAIL: time-out");
    $finish;
  end

endmodule
