--- a/rtl/hqm_pkg.sv
+++ b/rtl/hqm_pkg.sv
@@ -34,7 +34,7 @@
   // RESET AND IDENTITY
   parameter int RESET_STRETCH = 16;             // core reset hold after rst_n rises
   parameter int RESET_STAGES = 2;               // stages from the stretcher to a partition rst_n
-  parameter logic [31:0] BLOCK_ID = 32'h4851_4D00;
+  parameter logic [31:0] BLOCK_ID = 32'h4851_4D02;     // low byte: revision
 
   // PARTITION INTERNALS
   parameter int META_WIDTH = CLASS_WIDTH + LENGTH_WIDTH + SOURCE_WIDTH;   // {class, length, source}
--- a/rtl/hqm_port.sv
+++ b/rtl/hqm_port.sv
@@ -292,9 +292,23 @@
   );
 
   // REGISTERS
+  // A header is counted out one edge after its word 1 is taken on the egress stream, with
+  // the class that the word carries. The handshake is registered beside the egress output,
+  // because the counters sit at the far side of the macro band.
+  logic                   eg_taken;
+  logic [CLASS_WIDTH-1:0] eg_taken_class;
   logic [NUM_CLASSES-1:0] deq_event;
 
-  assign deq_event = (deq_slot && !slot_second) ? deq_slot_class : '0;
+  always_ff @(posedge clk) begin
+    eg_taken <= eg_valid & eg_ready & eg_last;
+    eg_taken_class <= eg_class;
+  end
+
+  always_comb begin
+    for (int c = 0; c < NUM_CLASSES; c++) begin
+      deq_event[c] = eg_taken & (eg_taken_class == CLASS_WIDTH'(c));
+    end
+  end
 
   hqm_port_regs u_port_regs (
     .clk              (clk),
