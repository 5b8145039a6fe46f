--- a/tb/mcp_tb.sv
+++ b/tb/mcp_tb.sv
@@ -5,6 +5,11 @@
   import mcp_tb_pkg::*;
   import mcp_tb_scoreboard_pkg::*;
 
+  // ID register
+  // make writes the level's value into each copy of the bench, so the zero here matches no level.
+  localparam logic [11:0] ADDR_ID = 12'h0f8;
+  localparam logic [31:0] ID_VALUE = 32'h0000_0000;
+
   // Clocks
   real period_ns = 0.889;
   int period_ps = 889;
@@ -740,6 +745,7 @@
         start_directed();
         run_commit_clear();
         run_apb_phases();
+        run_id_register();
       end
       "core_reset": begin
         start_directed();
@@ -1142,6 +1148,64 @@
     repeat (20) @(posedge pclk);
   endtask
 
+  // Read-only ID register and its neighbours
+  task automatic run_id_register();
+    logic [11:0] refused [5];
+    logic [31:0] writes [3];
+    logic [31:0] pattern [SHADOW_WORDS];
+    logic [31:0] data;
+    bit error;
+    realtime when;
+    refused = '{12'h0f9, 12'h0fa, 12'h0fb, 12'h0f4, 12'h0fc};
+    writes = '{32'hffff_ffff, 32'h0000_0001, ~ID_VALUE};
+
+    // Read it with the bus idle
+    repeat (10) @(posedge pclk);
+    apb_access(1'b0, ADDR_ID, '0, data, error, when);
+    if (error !== 1'b0 || data !== ID_VALUE)
+      fail($sformatf("read of ID with the bus idle gives %h with apb_pslverr %b, expected %h", data, error, ID_VALUE));
+    $display("[%0t] ID register reads %h", $realtime, data);
+    $display("FIGURE id_register %0d", data);
+
+    // Read it while the core reset holds a commit pending
+    program_view(plane_state);
+    core_reset_assert(0);
+    repeat (6) @(posedge clk);
+    commit(8'd0, plane_state);
+    expect_read(ADDR_COMMIT, 1, 1'b0, "with the core in reset");
+    expect_read(ADDR_ID, ID_VALUE, 1'b0, "while a commit is pending");
+    expect_write(ADDR_ID, 32'h0000_0001, 1'b1, "while a commit is pending");
+    expect_read(ADDR_COMMIT, 1, 1'b0, "after the refused write to ID");
+    core_reset_release(1'b0);
+    poll(1'b0, 400);
+    $display("[%0t] ID register read while a commit was pending", $realtime);
+
+    // Fill the shadow bank with a pattern of its own for each word
+    // The screen edges are stored narrower and read back sign-extended, so their patterns are negative 16-bit values.
+    for (int i = 0; i < SHADOW_WORDS; i++) begin
+      pattern[i] = shadow_address(i) >= 12'h080 ? 32'hffff_c300 | 32'(i) : {8'h5a, 8'(i), 8'hc3, ~8'(i)};
+      expect_write(shadow_address(i), pattern[i], 1'b0, "with no commit pending");
+    end
+    pattern[0] &= 32'h0000_00ff;
+
+    // Check writes to ID are refused and change nothing
+    foreach (writes[i]) expect_write(ADDR_ID, writes[i], 1'b1, "to the read-only ID register");
+    expect_read(ADDR_ID, ID_VALUE, 1'b0, "after the refused writes");
+    expect_read(ADDR_COMMIT, 0, 1'b0, "after the refused writes to ID");
+
+    // Check the misaligned bytes and the neighbouring words are refused
+    foreach (refused[i]) begin
+      expect_read(refused[i], '0, 1'b1, "next to the ID register");
+      expect_write(refused[i], 32'hffff_ffff, 1'b1, "next to the ID register");
+    end
+
+    // Check the shadow bank kept its pattern
+    for (int i = 0; i < SHADOW_WORDS; i++)
+      expect_read(shadow_address(i), pattern[i], 1'b0, "after the refused writes around ID");
+    expect_read(ADDR_ID, ID_VALUE, 1'b0, "at the end of its checks");
+    $display("[%0t] writes to ID and its neighbours refused, shadow bank unchanged", $realtime);
+  endtask
+
   // Drain the outputs, check the last segment and end
   task automatic end_run();
     wait_quiet(400);
