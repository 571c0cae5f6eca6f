--- a/tb/hqm_tb_pkg.sv
+++ b/tb/hqm_tb_pkg.sv
@@ -37,7 +37,7 @@
   localparam logic [15:0] REG_DROP_COUNT = 16'h00C0;
   localparam logic [15:0] REG_OCCUPANCY = 16'h0100;
   localparam logic [15:0] REG_CELLS_USED = 16'h0120;
-  localparam logic [31:0] ID_VALUE = 32'h4851_4D00;
+  localparam logic [31:0] ID_VALUE = 32'h4851_4D02;
   localparam logic [31:0] CLASS_CFG_RESET = 32'h0100_0000;
 
   // EGRESS READY MODES
--- a/tb/hqm_tb.sv
+++ b/tb/hqm_tb.sv
@@ -186,6 +186,7 @@
   int last_sequence [NUM_STREAMS][NUM_PORTS][8];
   int sent_count [NUM_PORTS][8];
   int out_count [NUM_PORTS][8];
+  int taken_count [NUM_PORTS][8];       // by the class carried on the egress
   int stream_count [NUM_STREAMS];
   bit priority_check = 1'b0;
   int priority_cases = 0;               // exits that passed a stored header of a lower class
@@ -205,6 +206,7 @@
       for (int qclass = 0; qclass < 8; qclass++) begin
         sent_count[port][qclass] = 0;
         out_count[port][qclass] = 0;
+        taken_count[port][qclass] = 0;
         for (int stream = 0; stream < NUM_STREAMS; stream++) begin
           next_sequence[stream][port][qclass] = 0;
           last_sequence[stream][port][qclass] = -1;
@@ -254,6 +256,7 @@
     end
     pending[port].delete(header.tag);
     out_count[port][qclass]++;
+    taken_count[port][header.cls]++;
     last_exit_cycle = cycle;
     if (collect_exits) begin
       exits[port].push_back(header.tag);
@@ -1157,7 +1160,8 @@
     wait (axi_rst_n == 1'b1);
   endtask
 
-  // Every counter of every port and stream, against the scoreboard, once drained.
+  // Every counter of every port and stream, against the scoreboard, once drained. Then one port
+  // is stopped with headers waiting at its egress, which DEQ_COUNT must leave out.
   task automatic check_counters();
     int dropped;
     drain();
@@ -1169,13 +1173,100 @@
       for (int qclass = 0; qclass < NUM_CLASSES; qclass++) begin
         dropped = sent_count[port][qclass] - out_count[port][qclass];
         expect_read(port_address(port, REG_ENQ_COUNT + 16'(4 * qclass)), out_count[port][qclass]);
-        expect_read(port_address(port, REG_DEQ_COUNT + 16'(4 * qclass)), out_count[port][qclass]);
+        expect_taken(port, qclass, "once drained");
         expect_read(port_address(port, REG_DROP_COUNT + 16'(4 * qclass)), dropped);
         expect_read(port_address(port, REG_OCCUPANCY + 16'(4 * qclass)), 0);
       end
       expect_read(port_address(port, REG_CELLS_USED), 0);
     end
     $display("counters checked: %0d headers out, %0d dropped", total_out(), total_sent() - total_out());
+    held_egress_check(rand_below(NUM_PORTS));
+  endtask
+
+  task automatic expect_taken(input int port, input int qclass, input string when);
+    logic [31:0] data;
+    logic [1:0] resp;
+    axi_read(port_address(port, REG_DEQ_COUNT + 16'(4 * qclass)), data, resp);
+    if (data !== taken_count[port][qclass] || resp !== RESP_OKAY) begin
+      fail($sformatf("port %0d: DEQ_COUNT[%0d] reads %0d resp %0d %s, %0d headers of the class were taken",
+                     port, qclass, data, resp, when, taken_count[port][qclass]));
+    end
+  endtask
+
+  function automatic int port_taken(input int port);
+    int total;
+    total = 0;
+    for (int cls = 0; cls < 8; cls++) begin
+      total += taken_count[port][cls];
+    end
+    return total;
+  endfunction
+
+  // HELD AT THE EGRESS
+  localparam int HELD_MOST = 3;          // at a stopped egress, in its FIFO and output register
+  localparam int COUNTER_IDLE = 32;      // idle cycles until the counters are exact
+
+  // One header of each class goes to a port with its egress stopped. The ones read into the
+  // egress FIFO and output register have left their cells, so the admitted count less
+  // CELLS_USED gives how many wait there, and DEQ_COUNT must not count them until taken.
+  task automatic held_egress_check(input int port);
+    logic [31:0] data;
+    logic [1:0] resp;
+    int order [8];
+    int pick;
+    int swap;
+    int admitted;
+    int held;
+    int taken;
+    int waited;
+
+    // one of each class, in random order
+    for (int cls = 0; cls < 8; cls++) begin
+      order[cls] = cls;
+    end
+    for (int index = 7; index > 0; index--) begin
+      pick = rand_below(index + 1);
+      swap = order[index];
+      order[index] = order[pick];
+      order[pick] = swap;
+    end
+    set_egress(8'(1 << port), EGRESS_STOP);
+    for (int index = 0; index < 8; index++) begin
+      send(port % NUM_STREAMS, port, order[index]);
+    end
+    wait_quiet(PRIORITY_SETTLE + COUNTER_IDLE);
+
+    // egress stopped
+    admitted = 0;
+    for (int qclass = 0; qclass < NUM_CLASSES; qclass++) begin
+      axi_read(port_address(port, REG_ENQ_COUNT + 16'(4 * qclass)), data, resp);
+      admitted += int'(data) - out_count[port][qclass];
+      expect_taken(port, qclass, "with the egress stopped");
+    end
+    axi_read(port_address(port, REG_CELLS_USED), data, resp);
+    held = admitted - int'(data);
+    if (held < 1 || held > HELD_MOST) begin
+      fail($sformatf("port %0d: %0d headers admitted and %0d cells used with the egress stopped, so %0d wait at the egress",
+                     port, admitted, data, held));
+    end
+
+    // released, then idle
+    taken = port_taken(port);
+    set_egress(8'(1 << port), EGRESS_GO);
+    for (waited = 0; port_taken(port) < taken + admitted && waited < 1000; waited++) begin
+      @(negedge clk);
+    end
+    if (port_taken(port) != taken + admitted) begin
+      fail($sformatf("port %0d: %0d of %0d admitted headers left after the release",
+                     port, port_taken(port) - taken, admitted));
+    end
+    while (cycle < last_exit_cycle + COUNTER_IDLE) begin
+      @(negedge clk);
+    end
+    for (int qclass = 0; qclass < NUM_CLASSES; qclass++) begin
+      expect_taken(port, qclass, "after the release");
+    end
+    $display("port %0d: %0d of %0d headers held at the stopped egress", port, held, admitted);
   endtask
 
   function automatic int total_sent();
@@ -1350,6 +1441,7 @@
     header_t header;
     int port;
     int operations;
+    string source;
     // Unread words keep an opcode that no script uses, also in a two-state simulator.
     for (int index = 0; index < SCRIPT_WORDS; index++) begin
       script[index] = {8'hFF, 120'h0};
@@ -1416,10 +1508,22 @@
           if (a[1]) begin
             expected += plugs_held[(b - REG_ING_HEADERS) / 4] + plugs_held[(b - REG_ING_HEADERS) / 4 + 4];
           end
+
+          // The scripts hold A0's identifier and count a dequeue at the bank read, as A0 does. The
+          // revision byte comes from the bench, and DEQ_COUNT from its count of headers taken.
+          source = "model";
+          if (b[15:2] == REG_ID[15:2] && d[1:0] == RESP_OKAY) begin
+            expected[7:0] = ID_VALUE[7:0];
+            source = "bench";
+          end
+          if (port >= 0 && port < NUM_PORTS && b[11:5] == REG_DEQ_COUNT[11:5] && d[1:0] == RESP_OKAY) begin
+            expected = taken_count[port][b[4:2]];
+            source = "egress count";
+          end
           axi_read(b, data, resp);
           if (data !== expected || resp !== d[1:0]) begin
-            fail($sformatf("script line %0d: read %h gave %h resp %0d, the model says %h resp %0d",
-                           index, b, data, resp, expected, d[1:0]));
+            fail($sformatf("script line %0d: read %h gave %h resp %0d, the %s says %h resp %0d",
+                           index, b, data, resp, source, expected, d[1:0]));
           end
         end
         OP_EXPECT: expected_exits[a[2:0]].push_back(d == PLUG_TAG ? last_plug[a[2:0]] : d);
