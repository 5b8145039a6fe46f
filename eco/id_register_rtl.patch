--- a/rtl/mcp_view_shadow.sv
+++ b/rtl/mcp_view_shadow.sv
@@ -25,6 +25,10 @@
   localparam int FIRST_CAMERA_WORD = 25;
   localparam int FIRST_EDGE_WORD = 28;
   localparam logic [9:0] COMMIT_ADDRESS = 10'h040;
+  localparam logic [9:0] ID_ADDRESS = 10'h03E;
+
+  // Level's ID value, written into this copy by make
+  localparam logic [31:0] ID_VALUE = 32'h0000_0000;
 
   // Word address of each shadow word
   function automatic logic [9:0] word_address(int word);
@@ -48,6 +52,7 @@
   logic aligned;
   logic [WORDS-1:0] hit;
   logic hit_commit;
+  logic hit_id;
   logic mapped;
 
   assign aligned = apb_paddr[1:0] == 2'b00;
@@ -58,7 +63,8 @@
   end
 
   assign hit_commit = apb_paddr[11:2] == COMMIT_ADDRESS;
-  assign mapped = aligned && (|hit || hit_commit);
+  assign hit_id = apb_paddr[11:2] == ID_ADDRESS;
+  assign mapped = aligned && (|hit || hit_commit || hit_id);
 
   // Follow the commit handshake
   logic ack_seen;
@@ -86,7 +92,7 @@
 
   assign access = apb_psel && apb_penable;
   assign refused = apb_pwrite && pending && (|hit || hit_commit);
-  assign error = !mapped || refused;
+  assign error = !mapped || refused || (apb_pwrite && hit_id);
   assign apb_pready = access && !p_rst;
   assign apb_pslverr = apb_pready && error;
   assign write_done = apb_pready && apb_pwrite && !error;
@@ -155,6 +161,8 @@
     end
     if (hit_commit)
       read_value[0] = pending;
+    if (hit_id)
+      read_value = ID_VALUE;
   end
 
   assign apb_prdata = access && !apb_pwrite && mapped ? read_value : '0;
