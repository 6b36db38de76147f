--- a/model/refs_model_pkg.sv
+++ b/model/refs_model_pkg.sv
@@ -370,4 +370,41 @@
     return data;
   endfunction
 
+  // STATUS register (0x004) as software reads it. The bench reports every
+  // APB access in the order of its access phases, and the core resets and
+  // error responses that the APB side sees.
+  class status_register;
+    logic [2:0] value;
+
+    function new();
+      value = '0;
+    endfunction
+
+    function void apb_reset();
+      value = '0;
+    endfunction
+
+    function void core_reset();
+      value[0] = 1'b1;
+    endfunction
+
+    function void response_error();
+      value[1] = 1'b1;
+    endfunction
+
+    function logic [31:0] read();
+      return {29'd0, value};
+    endfunction
+
+    // A STATUS write is never refused, so the set and the clear of bit 2
+    // cannot come in one access.
+    function void access(bit write, logic [11:0] address, logic [31:0] data, bit refused);
+      if (refused) begin
+        value[2] = 1'b1;
+      end else if (write && address == 12'h004) begin
+        value = value & ~data[2:0];
+      end
+    endfunction
+  endclass
+
 endpackage
--- a/rtl/top/refs_apb.sv
+++ b/rtl/top/refs_apb.sv
@@ -57,7 +57,7 @@
   logic [PARTS-1:0][26:0] wr_copy;
   logic [PARTS-1:0]       wr_update;
   logic [PARTS-1:0]       wr_error;
-  logic [1:0]             status;
+  logic [2:0]             status;
 
   // address decode
   logic       id_hit;
@@ -89,7 +89,7 @@
     if (id_hit) begin
       read_value = ID_VALUE;
     end else if (status_hit) begin
-      read_value = {30'd0, status};
+      read_value = {29'd0, status};
     end else if (part_hit) begin
       case (field)
         5'h00: read_value = {16'd0, width[part], 7'd0, enable[part]};
@@ -104,11 +104,13 @@
   // access
   logic ready;
   logic write;
+  logic refused;
   logic core_active_last;
   logic core_event;
 
   assign apb_pready = ready & port_rst_n;
   assign write = apb_psel & apb_penable & apb_pready & apb_pwrite;
+  assign refused = apb_psel & apb_penable & apb_pready & apb_pslverr;
 
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
@@ -148,6 +150,11 @@
       end else if (write && status_hit && apb_pwdata[1]) begin
         status[1] <= 1'b0;
       end
+      if (refused) begin
+        status[2] <= 1'b1;
+      end else if (write && status_hit && apb_pwdata[2]) begin
+        status[2] <= 1'b0;
+      end
     end
   end
 
