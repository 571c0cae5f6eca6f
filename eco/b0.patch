--- a/rtl/hqm_bank_ctrl.sv
+++ b/rtl/hqm_bank_ctrl.sv
@@ -40,18 +40,45 @@
 
   // BANK CHOICE
   // The enqueue takes the bank that the dequeue leaves alone. When that bank has no free
-  // cell the slot is a bank conflict: the dequeue wins and the enqueue waits.
+  // cell the slot is a bank conflict: the dequeue wins and the enqueue waits. An enqueue
+  // that has lost two in a row wins the third. The dequeue then waits, and the select of a
+  // slot without a dequeue gives the enqueue the dequeue's bank, its only free one.
   logic deq_bank;
   logic enq_bank;
   logic enq_bank_free;
+  logic [1:0] loss_count;                               // conflicts lost in a row by the waiting enqueue
+  logic       conflict;
+  logic       enq_wins;
 
   assign deq_bank = deq_cell[CELL_WIDTH-1];
-  assign deq_go = slot_second & deq_request;
+  assign conflict = deq_request & enq_pending & ~next_valid[~deq_bank] & next_valid[deq_bank];
+  assign enq_wins = loss_count[1] & conflict;
+  assign deq_go = slot_second & deq_request & ~enq_wins;
   assign enq_bank = deq_go ? ~deq_bank : ~next_valid[0];
   assign enq_bank_free = next_valid[enq_bank];
   assign enq_go = slot_second & enq_pending & enq_bank_free;
   assign enq_cell = {enq_bank, next_cell[enq_bank]};
 
+  // LOSS COUNT
+  // The count never passes two, because at two the enqueue wins the next conflict.
+  logic enq_lost;
+
+  assign enq_lost = deq_go & conflict;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      loss_count <= '0;
+    end
+    else if (slot_second) begin
+      if (enq_lost) begin
+        loss_count <= loss_count + 1'b1;
+      end
+      else begin
+        loss_count <= '0;
+      end
+    end
+  end
+
   // SLOT STATE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
