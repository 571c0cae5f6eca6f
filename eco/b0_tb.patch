--- a/tb/hqm_tb.sv
+++ b/tb/hqm_tb.sv
@@ -394,6 +394,144 @@
     end
   endfunction
 
+  // BANK CONFLICT BOUND
+  // The slot in which an enqueue is written cannot be seen at the ports, and the bench may not
+  // look inside the design, because it also runs on the netlists. The run therefore reads the
+  // slots from the egress of one port whose stored headers are all of the lowest class and whose
+  // arrivals are all of the highest. Such an arrival is dequeued in the slot after its enqueue,
+  // and while the egress is held ready a word 0 follows the one before by two edges, or by four
+  // when the enqueue won the slot between them.
+  localparam int BOUND_FIRST_SLOT = 7;     // edges from word 0 taken to the end of the first slot that can enqueue it, at least
+  localparam int BOUND_READ_OUT = 4;       // edges from a dequeue's slot edge to its word 0 out, at least
+  localparam int BOUND_CELLS = 1 << CELL_WIDTH;
+  localparam int BOUND_ROUNDS = 3;
+  localparam int BOUND_RELEASE = 280;      // cycles of each release, with arrivals
+  localparam int BOUND_STALL = 48;         // cycles of each stall, at least
+
+  int bound_port = -1;
+  bit bound_ready = 1'b0;                  // egress of bound_port held ready since bound_release
+  int bound_release = 0;
+  int bound_stored = 0;                    // lowest class headers of the fill not yet out
+  int bound_valid [$];                     // word 0 valid edge of each header out of bound_port
+  int bound_previous = -1;                 // the same for the last header out in phase since the release
+  int bound_phase = 0;                     // parity of the edges at which a word 0 read in a slot is out
+  int bound_between = -1;                  // lowest class headers out since the last highest class one
+  int bound_last_gap = 0;
+  int bound_longest = 0;                   // longest enqueue wait, in slots, over the run
+  int bound_port_longest = 0;
+  int bound_wins = 0;
+  int bound_round_wins = 0;
+  int bound_waits = 0;
+  int bound_free_gaps = 0;
+  int unsigned bound_alone = 0;            // tag of the arrival sent alone in this round
+  int bound_alone_waits = 0;
+  int bound_wait_misses = 0;
+  int bound_gap_misses = 0;
+  int bound_order_misses = 0;
+  string bound_first_miss = "";
+
+  function automatic void bound_miss(input string message);
+    if (bound_first_miss == "") begin
+      bound_first_miss = message;
+    end
+  endfunction
+
+  // Two bounds on the slots that an arrival of the highest class lost. Every header dequeued at or
+  // after its first slot is out BOUND_FIRST_SLOT + BOUND_READ_OUT edges or more after the arrival's
+  // word 0 was taken, so the first bound can only count too many. While no other header of that
+  // class is stored, the header of that class out before it was the first dequeue of its wait, and
+  // the second bound is exact. After a stall has stored several, it counts too few for a while.
+  // Both are judged only while the dequeue drains the fill's half in bank 0 and bank 1 stays full.
+  function automatic void bound_exit(input header_t header, input int valid);
+    int since_arrival;
+    int losses;
+    int gap;
+    if (queue_class(header.cls) == NUM_CLASSES - 1) begin
+      since_arrival = 0;
+      for (int index = bound_valid.size() - 1; index >= 0; index--) begin
+        if (bound_valid[index] < header.word0_cycle + BOUND_FIRST_SLOT + BOUND_READ_OUT) begin
+          break;
+        end
+        since_arrival++;
+      end
+      losses = since_arrival;
+      if (bound_between >= 0 && bound_between + 1 < losses) begin
+        losses = bound_between + 1;
+      end
+      if (bound_stored > BOUND_CELLS / 2 + PRIORITY_AHEAD) begin
+        bound_waits++;
+        if (losses > bound_port_longest) begin
+          bound_port_longest = losses;
+        end
+        enqueue_wait: assert (losses <= 2) else begin
+          bound_wait_misses++;
+          bound_miss($sformatf("header %h lost %0d conflicts in a row (word 0 taken at %0d, out at %0d)",
+                               header.tag, losses, header.word0_cycle, valid));
+        end
+      end
+
+      // An arrival sent alone while the dequeue drained bank 0 loses exactly two conflicts,
+      // whatever the conflicts before it, and the first bound counts them exactly.
+      if (header.tag == bound_alone) begin
+        bound_alone_waits++;
+        if (since_arrival > bound_port_longest) begin
+          bound_port_longest = since_arrival;
+        end
+        wins_after_two: assert (since_arrival == 2) else begin
+          bound_wait_misses++;
+          bound_miss($sformatf("header %h, sent alone, lost %0d conflicts (word 0 taken at %0d, out at %0d)",
+                               header.tag, since_arrival, header.word0_cycle, valid));
+        end
+      end
+      bound_between = 0;
+    end else begin
+      bound_stored--;
+      if (bound_between >= 0) begin
+        bound_between++;
+      end
+    end
+
+    // A port with stored headers and room at its egress dequeues in every slot but one that the
+    // enqueue wins, and the next one after such a slot. Words held over from before the release
+    // may be out of the slot phase, and only the gaps between words in phase are judged.
+    if (bound_ready && valid > bound_release) begin
+      if (valid % 2 != bound_phase) begin
+        bound_previous = -1;
+      end else begin
+        if (bound_previous >= 0 && bound_stored > PRIORITY_AHEAD) begin
+          gap = valid - bound_previous;
+          dequeue_wait: assert (gap == 2 || gap == 4) else begin
+            bound_gap_misses++;
+            bound_miss($sformatf("header %h out %0d edges after the one before, with headers stored", header.tag, gap));
+          end
+
+          // With fewer headers in the port than a bank holds, no bank is full and no slot is a
+          // conflict. The bench's count can only be higher, as it holds headers on their way in.
+          if (pending[bound_port].size() < BOUND_CELLS / 2) begin
+            bound_free_gaps++;
+            no_conflict: assert (gap == 2) else begin
+              bound_gap_misses++;
+              bound_miss($sformatf("header %h out %0d edges after the one before, with no bank full", header.tag, gap));
+            end
+          end
+
+          if (gap == 4) begin
+            bound_wins++;
+            bound_round_wins++;
+            winner_next: assert (queue_class(header.cls) == NUM_CLASSES - 1 && bound_last_gap != 4) else begin
+              bound_order_misses++;
+              bound_miss($sformatf("header %h of class %0d follows a won slot, after a gap of %0d before it",
+                                   header.tag, header.cls, bound_last_gap));
+            end
+          end
+          bound_last_gap = gap;
+        end
+        bound_previous = valid;
+      end
+    end
+    bound_valid.push_back(valid);
+  endfunction
+
   // EGRESS MONITORS
   egress_mode_t egress_mode [NUM_PORTS] = '{default: EGRESS_GO};
   int egress_percent [NUM_PORTS] = '{default: 100};
@@ -448,6 +586,9 @@
         return;
       end
       check_word(port, header, 0);
+      if (port == bound_port && !exit_lost[port]) begin
+        bound_exit(header, valid_since[port]);
+      end
       if (measure_latency && !exit_lost[port]) begin
         latency_seen[header.source][port][header.word0_cycle % 2] = 1'b1;
         if (valid_since[port] - header.word0_cycle > max_latency) begin
@@ -1567,12 +1708,12 @@
 
   // A full port of one class starts to drain and takes new headers of that
   // class from every stream: none may be dropped, they leave behind the
-  // stored ones, and the egress keeps its rate while the enqueue loses
-  // bank conflicts. The plugs keep the dequeue idle during the fill, so
-  // the cells fill bank 0 first and the first new header waits. The fill
-  // brings the port's count of headers to a multiple of its input FIFO
-  // entries, so that header sits in entry 0 while the others fill up
-  // behind it.
+  // stored ones, and the egress keeps two slots of every three while the
+  // enqueue wins one bank conflict in three. The plugs keep the dequeue
+  // idle during the fill, so the cells fill bank 0 first and the first
+  // new header waits. The fill brings the port's count of headers to a
+  // multiple of its input FIFO entries, so that header sits in entry 0
+  // while the others fill up behind it.
   task automatic conflict_behind_full_port(input int port);
     logic [31:0] drops_before;
     logic [31:0] drops_after;
@@ -1603,7 +1744,7 @@
     end
     value = rate(exit_cycles[port], 16);
     $display("port %0d drained a full queue at one header every %0.3f cycles", port, value);
-    if (value > 2.0) begin
+    if (value > 3.0) begin
       fail($sformatf("port %0d sends a header every %0.3f cycles while its enqueue waits", port, value));
     end
   endtask
@@ -1617,6 +1758,155 @@
     check_counters();
   endtask
 
+  // The release falls on the slot phase, so that the words held over leave as if read in slots.
+  task automatic bound_go(input int port);
+    if (cycle % 2 != bound_phase) begin
+      @(negedge clk);
+    end
+    set_egress(8'(1 << port), EGRESS_GO);
+    bound_release = cycle;
+    bound_ready = 1'b1;
+    bound_previous = -1;
+    bound_last_gap = 0;
+  endtask
+
+  function automatic bit top_class_waiting(input int port);
+    int unsigned tag;
+    if (pending[port].first(tag) != 0) begin
+      do begin
+        if (queue_class(pending[port][tag].cls) == NUM_CLASSES - 1) begin
+          return 1'b1;
+        end
+      end while (pending[port].next(tag) != 0);
+    end
+    return 1'b0;
+  endfunction
+
+  // One bank full of the lowest class and the other filled behind it, with the egress stopped.
+  // The egress is then released and stalled in turns while arrivals of the highest class wait
+  // for cells in the bank that the dequeue drains.
+  task automatic conflict_bound(input int port);
+    logic [31:0] data;
+    logic [1:0] resp;
+    int rounds_without_win;
+    string problems;
+
+    // slot phase, from one header through the idle port
+    set_egress(8'(1 << port), EGRESS_GO);
+    exit_cycles[port].delete();
+    send(0, port, 0);
+    wait_quiet(40);
+    if (exit_cycles[port].size() != 1) begin
+      fail($sformatf("port %0d: the header sent for the slot phase did not leave", port));
+      return;
+    end
+    bound_phase = (exit_cycles[port][0] + 1) % 2;
+
+    set_egress(8'(1 << port), EGRESS_STOP);
+    plug_ports(8'(1 << port), 0);
+    for (int index = 0; index < BOUND_CELLS - 1; index++) begin
+      send(index % NUM_STREAMS, port, 0);
+    end
+    wait_quiet(100);
+    axi_read(port_address(port, REG_CELLS_USED), data, resp);
+    if (data != BOUND_CELLS || resp !== RESP_OKAY) begin
+      fail($sformatf("port %0d: CELLS_USED read %0d resp %0d after the fill", port, data, resp));
+    end
+
+    bound_port = port;
+    bound_stored = BOUND_CELLS;
+    bound_valid.delete();
+    bound_between = -1;
+    bound_port_longest = 0;
+    bound_wins = 0;
+    bound_waits = 0;
+    bound_free_gaps = 0;
+    bound_alone_waits = 0;
+    bound_wait_misses = 0;
+    bound_gap_misses = 0;
+    bound_order_misses = 0;
+    bound_first_miss = "";
+    rounds_without_win = 0;
+    for (int round = 0; round < BOUND_ROUNDS; round++) begin
+      bound_go(port);
+      bound_round_wins = 0;
+
+      // The first arrival of each round comes alone, once the headers stored during the stall
+      // have left, so that it reaches its first slot as on an idle block and its whole wait is
+      // counted. Each stall starts while a header waits with some conflicts lost, and takes no
+      // new arrivals, so the count must have forgotten them by then.
+      wait_quiet(0);
+      for (int waited = 0; top_class_waiting(port) && waited < BOUND_CELLS; waited++) begin
+        @(negedge clk);
+      end
+      wait_cycles(2);
+      bound_alone = (top_class_waiting(port) || bound_stored <= BOUND_CELLS / 2 + 2 * PRIORITY_AHEAD) ? 0 : next_tag;
+      send(0, port, 7);
+      wait_cycles(6);
+      traffic(BOUND_RELEASE, TRAFFIC_TARGET, port, 8'h80);
+      if (bound_round_wins == 0) begin
+        rounds_without_win++;
+      end
+      set_egress(8'(1 << port), EGRESS_STOP);
+      bound_ready = 1'b0;
+      wait_cycles(BOUND_STALL + rand_below(BOUND_STALL));
+    end
+    bound_alone = 0;
+
+    // Drained and filled again to below half the cells, the port takes arrivals with no bank full.
+    set_egress(8'(1 << port), EGRESS_GO);
+    wait_quiet(0);
+    for (int waited = 0; pending[port].size() != 0 && waited < 4 * BOUND_CELLS; waited++) begin
+      @(negedge clk);
+    end
+    set_egress(8'(1 << port), EGRESS_STOP);
+    bound_ready = 1'b0;
+    for (int index = 0; index < BOUND_CELLS / 2 - 32; index++) begin
+      send(index % NUM_STREAMS, port, 0);
+    end
+    wait_quiet(40);
+    bound_stored = BOUND_CELLS / 2 - 32;
+    bound_go(port);
+    traffic(BOUND_RELEASE, TRAFFIC_TARGET, port, 8'h80);
+    wait_quiet(200);
+    bound_port = -1;
+
+    $display("port %0d: %0d arrivals waited at most %0d slots, the enqueue won %0d slots, %0d dequeues with no bank full",
+             port, bound_waits, bound_port_longest, bound_wins, bound_free_gaps);
+    if (bound_port_longest > bound_longest) begin
+      bound_longest = bound_port_longest;
+    end
+    problems = "";
+    if (bound_wait_misses + bound_gap_misses + bound_order_misses > 0) begin
+      problems = $sformatf("%0d waits over two slots, %0d dequeue gaps, %0d won slots out of turn, first: %s. ",
+                           bound_wait_misses, bound_gap_misses, bound_order_misses, bound_first_miss);
+    end
+    if (rounds_without_win > 0) begin
+      problems = {problems, $sformatf("The enqueue won no bank conflict in %0d of %0d rounds. ", rounds_without_win,
+                                      BOUND_ROUNDS)};
+    end
+    if (bound_waits < 20 * BOUND_ROUNDS) begin
+      problems = {problems, $sformatf("Only %0d arrivals of the highest class were judged. ", bound_waits)};
+    end
+    if (bound_alone_waits < BOUND_ROUNDS) begin
+      problems = {problems, $sformatf("Only %0d of %0d arrivals sent alone were judged. ", bound_alone_waits, BOUND_ROUNDS)};
+    end
+    if (bound_free_gaps < BOUND_RELEASE / 4) begin
+      problems = {problems, $sformatf("Only %0d dequeues were judged with no bank full. ", bound_free_gaps)};
+    end
+    if (problems != "") begin
+      fail($sformatf("port %0d: %s", port, problems));
+    end
+  endtask
+
+  task automatic test_conflict_bound();
+    for (int port = 0; port < NUM_PORTS; port++) begin
+      conflict_bound(port);
+    end
+    $display("FIGURE enqueue_wait_slots %0d", bound_longest);
+    check_counters();
+  endtask
+
   // Full rate on every port, then every stream at each port in turn.
   task automatic credit_check();
     real value;
@@ -1956,6 +2246,7 @@
       "axi": test_axi();
       "random": test_random();
       "murphi": test_murphi();
+      "conflict_bound": test_conflict_bound();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("run %s done at cycle %0d, %0d headers taken", test_name, cycle, total_sent());
