HQM specification
=================

HQM is the trimmed-header queue manager of one slice of the switch. When the shared packet buffer fills, the ingress pipes cut packets down to their 64-byte headers and send the headers here. The block takes them from four ingress streams, keeps them in a queue per port and class, and hands each port's headers to its egress pipe by strict priority, ahead of data. The chip has eight slices, and each block serves eight 800G ports.

The block is built in ASAP7 for 900 MHz as two levels. The top ``hqm`` holds the ingress buffers, the 4x8 crossbar, the register bus and the AXI4-Lite slave. The partition ``hqm_port`` is hardened once and placed eight times (``u_port0`` to ``u_port7``, west to east), one per port. What is seen at the ports and registers, and the outcome wherever requests meet, is given in "HQM interface". This document says how the block does it, and how it is clocked, tested, laid out and changed for B0.

Sizes come from ``hqm_pkg``. The class count ``NUM_CLASSES`` moves the partition size most. We plan on 8, and the units work with any value from 4 to 8.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Contents
   * - ``hqm_ingress`` (4)
     - top
     - Skid buffer of two headers per stream, under the stream's pin group. Sends a request and the destination port to the allocator and launches granted words onto the stream's lane.
   * - ``hqm_xbar``
     - top
     - Allocator at the centre (round robin and credits per port), four broadcast lanes, one tap per partition.
   * - ``hqm_reset``
     - top
     - Core reset pipeline with its stretch, and the AXI reset register.
   * - ``hqm_axi_slave``
     - top
     - AXI4-Lite slave on ``axi_clk``, one access at a time.
   * - ``hqm_regbus``
     - top
     - Core side of the register access, top registers, and the register bus along the strip to each partition's ``rb_*`` ports.
   * - ``hqm_port_in``
     - partition
     - Input register and input FIFO of ``PORT_IN_HEADERS`` headers. Returns ``xin_credit``.
   * - ``hqm_admit``
     - partition
     - Headroom, watermark and shared-pool check per header.
   * - ``hqm_freelist``
     - partition
     - 256-bit free-cell bitmap, 128 bits a bank, with a registered next-free cell per bank.
   * - ``hqm_qtable``
     - partition
     - Head, tail and counts per class, and the tail header's metadata per class.
   * - ``hqm_deq``
     - partition
     - Dequeue loop and strict-priority select (higher class number first).
   * - ``hqm_bank_ctrl``
     - partition
     - Bank choice, macro enables and addresses for both operations. The B0 change is made here alone.
   * - ``hqm_hdr_bank`` (2)
     - partition
     - Two ``hqm_sram_hdr`` (256x128) side by side. 256 words of 256 bits, 128 headers, a header in words {cell, 0} and {cell, 1}.
   * - ``hqm_sram_desc``
     - partition
     - 256x32 descriptor per cell: next pointer (8), length (16), class (3), source (2).
   * - ``hqm_port_out``
     - partition
     - Egress FIFO of ``EGRESS_FIFO_WORDS`` words and the egress output register.
   * - ``hqm_port_regs``
     - partition
     - Port registers and counters of "HQM interface", section "Registers".

SRAMs, clock gates and any other kit cell are used only through wrappers (``hqm_sram_hdr``, ``hqm_sram_desc``, ``hqm_clock_gate``). The kit macros are ``fakeram_256x128`` and ``fakeram7_256x32``. Their read data is valid only in the cycle after the read. It is therefore registered at the macro pins and used one cycle later.

Top level
---------

Ingress and grant
~~~~~~~~~~~~~~~~~

Each stream's skid buffer is a word FIFO of four entries (two headers), each entry on its own clock gate. ``ing<i>_ready`` comes straight from a register and is high while fewer than four words are held, which lets the stream take a header every two cycles. The sideband (port, class, length) is stored once per header with word 0. The ``last`` bit on the lane comes from the word's position, and ``ing<i>_last`` is only checked by an assertion.

A stream asks the allocator for a grant only when both words of its oldest header are held. A gap between the two words on the ingress stream therefore delays the request and never splits a header on the lane. Compared with a request on word 0 alone this costs one cycle of idle latency (see `Idle latency`_). Only the request and the destination port go to the allocator. The 256-bit words stay under the stream's pin group until granted.

The launch register loads every cycle from the entry that the read pointer moves to, so the head's word 0 is on the lane from the grant edge and word 1 follows at the next edge.

Allocator
~~~~~~~~~

Every stream asks for one port at a time, so the allocator is eight independent arbiters, one per port. The arbiter of port ``p`` grants one whole header when all of these hold:

- a stream's oldest header is for ``p``, and that stream was not granted at the last edge;
- port ``p`` was not granted at the last edge;
- the credit count of ``p`` is above zero, or a returned credit arrives in this cycle.

The choice among requesting streams is round robin, starting after the stream granted last. A grant is registered and takes one credit at the next edge, from the registered grant, which keeps the round robin out of the count's adder. The port can't be granted in that cycle, so no grant reads a count that is one too high. The stream and the port are each busy for the two cycles of the header, and their next grant comes two edges later at the earliest.

Each credit count starts at ``PORT_IN_HEADERS`` (5) when the core leaves reset. It rises one edge after each ``xin_credit`` pulse, which is registered in the strip beside the tap. An assertion checks that it never exceeds ``PORT_IN_HEADERS``.

Lanes and taps
~~~~~~~~~~~~~~

Granted words run on four broadcast lanes, one per stream. A lane is the stream's launch register (data, last, class, length and source, 278 bits) and runs east and west from the stream's skid buffer. Any cut across the strip therefore carries each lane once. The lane carries no valid and no port. Instead, the allocator gives each tap a registered one-hot select (``tap_select``) that is high for the two word cycles of a grant.

At each partition the tap ANDs and ORs the four lanes by its select and registers the word onto ``xin_*`` (the crossbar register). ``xin_valid`` is the registered OR of the select, and the data registers load every cycle and carry zero when idle.

There is no lane register stage (``LANE_STAGES`` = 0). If placed timing ever calls for one, the stages are equal for all four streams to any one partition, the tap select is delayed by the same count, and the credit loop is counted again. ``LANE_STAGES`` is one parameter that applies to all lanes and tap selects. Unequal stages would let the words of two streams, granted to one port two cycles apart, meet at its tap register in the same cycle. Each stage adds one edge to the idle latency and to the credit loop, and `Idle latency`_ shows that the latency limit leaves no room for a stage. At the top's first placement the longest lanes (stream 0 to ``u_port7`` and stream 3 to ``u_port0``) meet the period without a stage, with 17 ps of slack before routing.

Register bus
~~~~~~~~~~~~

The AXI4-Lite slave on ``axi_clk`` takes one access at a time. AW, W and AR each have a holding register, and their readies are registers that are high while the holding register is free and the slave is online. Write address and write data may arrive in either order, and a write starts when both are held and no write response is pending. A read and a write waiting together are served alternately. The slave passes each access to ``hqm_regbus`` on ``clk`` as described in `Crossing between the clocks`_.

``hqm_regbus`` decodes address bits 15 to 12. Region 0 holds the top registers, regions 1 to 8 are ports 0 to 7, and regions 9 to 15 answer DECERR. The top registers answer one edge after the access is issued. An access to port ``p`` travels east one stage per edge, as a one-cycle ``rb_valid`` with ``rb_addr`` (byte address bits 11 to 2), data and strobes, and its one-cycle response travels back west in the same way. There is one stage per slice in each direction, and a partition's ``rb_*`` ports connect to the stage beside it. A request reaches ``u_port<p>`` ``p`` + 1 edges after issue, and its response reaches the root ``p`` + 1 edges after ``rb_resp_valid``. Only one access is on the bus at a time.

The partition registers the request one edge after it reaches its ``rb_*`` ports (``p`` + 2 edges after issue). Reads, errors and writes with no strobe set answer at the next edge. A ``CLASS_CFG`` write with strobes answers five edges after the request is registered, because the new headroom must reach the shared-use count first (see `Admission`_).

Partition
---------

The slot
~~~~~~~~

Each partition runs a two-cycle slot whose phase starts at reset and runs free. Cycle A follows the slot edge and cycle B ends at the next one. All decisions of a slot (dequeue, enqueue, bank choice, cells, macro enables and word-0 addresses) is made in cycle B and takes effect at the slot edge. The word-1 accesses and the descriptor link write follow one edge later, from registers.

In every slot the dequeue reads one header from one bank and the enqueue writes one header into the other bank. A macro access captured at an edge is performed in the cycle after it:

.. list-table:: Macro use in one slot
   :header-rows: 1

   * - Macro
     - Cycle A
     - Cycle B
   * - Header bank read by the dequeue
     - word 0 of the head cell
     - word 1 of the head cell
   * - Header bank written by the enqueue
     - word 0 of the new cell
     - word 1 of the new cell
   * - Descriptor
     - read of the head cell (dequeue)
     - write of the old tail's entry (link)

The header address is {cell[6:0], word} and the bank is cell[7]. No macro sees more than one access a cycle.

Dequeue loop
~~~~~~~~~~~~

The dequeue of one header closes in two cycles. Counted from a slot edge S:

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Step
   * - S
     - The head cell's word 0 and descriptor addresses are captured. The slot registers hold the class, the cell, whether the class held exactly one header, and that class's tail metadata. The dequeue's own class count falls.
   * - cycle A
     - Word 1 address presented. The empty and single-header flags are registered from the counts.
   * - S+1
     - Descriptor and word 0 registered at the macro pins (word 0 after the 2:1 bank mux). The cell's bit is set in the free bitmap.
   * - cycle B
     - Priority select over the registered flags (highest class first), head choice, bank choice, macro enables and addresses, all presented for S+2.
   * - S+2
     - Next slot edge. The head of the class read at S is updated if the class is still nonempty. The admission count of that class falls, because the freed cell is in the next-free register from this edge.

When the same class is chosen in two slots in a row, its new head comes straight from the registered descriptor, because the head table is written at the same edge as the new read. An assertion in ``hqm_deq`` checks that such a class reads the cell that the descriptor register took one edge earlier, which shows that the loop closes in two cycles. Cycle B is the long path into the macros. The review estimated it at about 630 ps of the 1,111 ps period at SS with the derated macro. At the first placement of the partition it reaches the header macros' address pins at about 817 ps, with 211 ps of slack, which keeps the B0 reserve of 60 ps. Both figures are estimates, because they rest on the macros' typical-only view.

Enqueue
~~~~~~~

Counted from the edge P0 at which the partition's input register takes word 0:

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Step
   * - P0
     - Input register takes word 0 (every input registered, no enable).
   * - P1
     - Word 0 and the sideband written into the input FIFO. Admission decides in the cycle after, from word 0 alone.
   * - P2
     - Decision registered. Admission count, cells in use and shared use updated. Word 1 written into the FIFO.
   * - first cycle B after P2
     - Bank and cell chosen for the pending header.
   * - slot edge (P3 or P4)
     - Word 0 written, the cell's bit cleared, tail, head, count and tail metadata updated, link registers loaded, header popped and ``xin_credit`` set.
   * - one edge later
     - Word 1 written from the popped FIFO entry, descriptor link written.

Admission holds one decision at a time, so at most one admitted header waits for a cell. The next header is decided in the cycle A after the pop, and the enqueue can still take every slot. A dropped header pops at the first edge where its decision is held and both words are in, without waiting for a slot edge.

Linking and bypasses
~~~~~~~~~~~~~~~~~~~~

A descriptor is written once, when the next header of the same class is queued. The old tail's entry then receives the old tail's metadata (held per class in ``hqm_qtable``) and the new cell as its next pointer. The descriptor macro therefore sees one read and one write per slot. A queue of one header has no descriptor entry yet and is dequeued from the table alone, with head equal to tail.

The design has these bypasses and no others:

#. A class chosen in two slots in a row takes its head from the descriptor register, as described above.
#. The last header of a class is dequeued while the same slot enqueues to that class. The dequeued cell's link is written only one edge after its read, so the new head is the cell just enqueued.
#. The last header of a class is dequeued. Its metadata comes from the tail metadata table, since its descriptor was never written.
#. An enqueue reaches a class whose dequeue count is zero in cycle B, including a class emptied by the slot before. The head is written with the new cell, and the dequeue's head update is skipped because it runs only while the class is nonempty. The two never write one head at one edge.

Two cases need no bypass. An enqueue to a class whose only header is dequeued in the same slot still writes the link to the old tail one edge later. That write is harmless, because the old tail is free by then, cannot be allocated again for at least three edges, and a descriptor is read only for a cell that is not its class's tail, whose link its successor's enqueue has rewritten. An enqueue and a dequeue of a class that holds two or more headers simply link at the tail and read at the head.

Bank choice and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~

The dequeue runs in a slot when some class is nonempty and the egress has room. Its bank is fixed by its head cell, and the enqueue takes its cell from the other bank. In a slot without a dequeue the enqueue takes bank 0 if it has a free cell and bank 1 otherwise. A bank conflict is a slot in which an admitted header waits and the only free cells are in the dequeue's bank. In A0 the dequeue wins and the enqueue waits for a slot without a conflict. That wait has no short bound. When a port was filled with its egress stopped, bank 0 first and then bank 1, an arrival after the first dequeue waits while the egress drains bank 0: 125 slots in the B0 bench's conflict run on A0 (``make bench-conflict-a0``) and 126 in the reference model. This is A0's known behaviour. Meanwhile the port's input FIFO fills and its credits run out, and a stream whose oldest header is for that port stops too. The B0 change (`ECO for B0`_) bounds the wait at two slots. Bank select, macro enables and the dequeue and enqueue go terms all sit in ``hqm_bank_ctrl``.

Free-cell allocation
~~~~~~~~~~~~~~~~~~~~

``hqm_freelist`` keeps one bit per cell, all free after reset. An allocation clears a bit at a slot edge and a release sets one at the edge after a slot edge (S+1 of the dequeue), so no bit sees both at one edge. For each bank a balanced first-set tree (seven levels of 2:1 choice) loads a next-free cell and its valid bit into registers every cycle. These registers lag the bitmap by one edge and are used only in cycle B, when the allocation of the slot before has already left them. A cell is therefore never handed out twice.

Admission
~~~~~~~~~

The drop rules and the headroom guarantee are those of "HQM interface", section "Queues, admission and dequeue". Each class has a headroom ``R`` and a watermark ``W``. Their reset values make the port one shared pool before software writes anything, and the register refuses a headroom sum over 256, so the shared pool cannot go negative ("HQM interface", section "Registers").

The implementation keeps these rules:

- Every term is a register. The decision for the head's queue class is ``(N >= R and N >= W) or (N >= R and shared use >= pool) or cells in use >= 256``.
- The counts include every header already admitted, including one waiting for its slot.
- The shared use (the sum over classes of ``max(0, N - R)``) is a register. It rises by one when a class at or above its headroom rises, falls by one when a class above its headroom falls, and stays when both happen to one class at one edge.
- The pool (256 minus the sum of ``R``) is a register too. A ``CLASS_CFG`` write computes ``pool + R_old - R_new`` and answers SLVERR if it is negative.
- The class count that admission uses, and the count of cells in use, fall only at the edge where the freed cell reaches the next-free register (S+2 of the dequeue). A class that is below its headroom after a dequeue from a full buffer therefore always finds its cell. The dequeue keeps a separate count, which falls at S, for its empty check.
- When a headroom write is stored at edge t, admission works out the class's excess under the new and the old headroom in the next cycle and their difference in the cycle after, and adds it to the shared use at t+3. No header is decided from t to t+3. The write response leaves at t+2, so headers decided after the response use the new values.
- A dropped header leaves the input FIFO and returns its credit like a queued one. The enqueue never waits for a free cell, only for a bank conflict, and a bank conflict needs a running dequeue. A full port whose egress is stopped therefore always returns its credits, and the other ports keep flowing.

With ``NUM_CLASSES`` below 8, a class at or above ``NUM_CLASSES`` is queued, admitted and counted as ``NUM_CLASSES - 1``. The FIFO, the tables and the descriptor keep the original 3-bit class for the egress.

Input FIFO
~~~~~~~~~~

``hqm_port_in`` holds five entries, each with word 0 and its sideband on one clock gate and word 1 on another, and no enable muxes. It counts headers whose word 0 is held and headers whose both words are held. The entry of a popped header is read once more for word 1 at the next edge. It cannot be overwritten before then, because the credit for that entry returns through one register in the partition and at least two at the top before the crossbar can send another header.

Egress
~~~~~~

``hqm_port_out`` registers the dequeue bank's read data every cycle (word 0 in cycle B, word 1 in the next cycle A), writes it into the egress FIFO of six words, and stores each header's sideband once with word 0. A count of reserved words covers the words in the FIFO and those of running reads. It rises by two at the end of cycle A of a running dequeue and falls by one for each word moved to the output register. A dequeue starts only while the count is at most 4, so both of its words will have room.

The output register loads when ``eg_ready`` is high or it holds no valid word. ``eg_ready`` thus drives one clock-gate enable, the valid flop and the FIFO's read pointer in the same cycle. It is the only partition port that is not registered, because a registered ready would send a word twice after each stall.

Pipeline counts
---------------

Idle latency
~~~~~~~~~~~~

The idle latency is counted as "HQM interface" defines it, from the edge that takes word 0 at the ingress (E0) to the first edge at which ``egr<p>_valid`` is high with that word. That last edge is the one at which the egress takes word 0, one edge after the output register has loaded it.

With all queues empty and no lane stage, every step up to the admission decision takes the same edges. The header then meets the slot edge one or two edges after the decision, depending on the slot phase of the partition. In the early phase the decision edge E6 starts the second cycle of a slot, and the slot edge is E7. In the late phase E6 is itself a slot edge, which the decision just misses, and the header waits for E8. Everything after the slot edge again takes the same edges in both phases.

.. list-table::
   :header-rows: 1

   * - Early phase
     - Late phase
     - Where
     - Step
   * - E0
     - E0
     - ``hqm_ingress``
     - word 0 stored
   * - E1
     - E1
     - ``hqm_ingress``
     - word 1 stored, request raised
   * - E2
     - E2
     - allocator
     - grant registered, word 0 on the lane
   * - E3
     - E3
     - tap
     - word 0 on ``xin_*``
   * - E4
     - E4
     - ``hqm_port_in``
     - word 0 in the input register (P0)
   * - E5
     - E5
     - ``hqm_port_in``
     - word 0 in the FIFO
   * - E6
     - E6
     - ``hqm_admit``
     - decision registered, word 1 in the FIFO
   * - E7
     - E8
     - slot edge
     - word 0 written, queue tables updated
   * - E8
     - E9
     - ``hqm_qtable``
     - word 1 written, nonempty flag registered
   * - E9
     - E10
     - dequeue slot edge
     - word 0 and descriptor addresses captured
   * - E10
     - E11
     - ``hqm_port_out``
     - word 0 from the macro pins in the read register
   * - E11
     - E12
     - ``hqm_port_out``
     - word 0 in the egress FIFO
   * - E12
     - E13
     - ``hqm_port_out``
     - word 0 in the output register, ``egr<p>_valid`` rises
   * - E13
     - E14
     - egress
     - ``egr<p>_valid`` high with word 0, word 0 taken

That is 13 cycles in the early phase and 14 in the late phase, against the limit of 14. The late phase uses the whole limit and the early phase leaves one cycle.

The slots of a partition are two cycles long from its reset on, so the phase that a header meets depends only on the cycle in which its word 0 is taken. The workload run of the testbench therefore sends from every stream to every port twice, once with word 0 taken on an even cycle and once on an odd one. It fails if any pair was not measured in both phases, or if any crossing takes more than 14 cycles, and it reports the worst crossing, which is 14. A copy of the RTL with one more register ahead of the egress FIFO fails it at 15 (``tests/cases/egress_extra_register.patch``, a fault of the top's sign-off).

A lane stage would make it 14 or 15, so the limit allows no lane stage. Note that a stage ahead of the admission decision also swaps the two phases, so a run that meets one phase only can miss the late one. A probe of the RTL with one lane stage measured 14 and 15.

Input FIFO and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is taken at the grant and is back in the allocator only after the header has crossed the strip, entered the input FIFO, left it, and its pulse has returned. Let ``L`` be the number of edges from a grant to the first grant that can use the same credit again. A port takes one grant every two cycles at most, so it needs ``ceil(L / 2)`` credits, and that is the input FIFO depth in headers.

.. list-table:: Credit loop, from the grant edge G, no lane stage
   :header-rows: 1

   * - Edge
     - Where
     - Event
   * - G
     - allocator
     - grant registered, credit taken, word 0 on the lane
   * - G+1
     - tap
     - word 0 on ``xin_*``
   * - G+2
     - ``hqm_port_in``
     - word 0 in the input register
   * - G+3, G+4
     - ``hqm_port_in``
     - word 0, then word 1 in the FIFO
   * - G+5 or G+6
     - slot edge
     - header popped, ``xin_credit`` registered
   * - G+6 or G+7
     - strip
     - credit registered beside the tap
   * - G+7 or G+8
     - allocator
     - a grant can use the returned credit

``L`` is 7 or 8, as measured in simulation, so four credits would just cover it. We keep five (``PORT_IN_HEADERS``), which cover a loop of up to 10 edges. The rate would hold with up to two lane stages, although the latency limit allows none.

Egress FIFO
~~~~~~~~~~~

In steady state, with a header dequeued every slot and ``eg_ready`` high, the reserved count seen in cycle B holds the two words of the header read at the last slot edge and one word of the header before it. A new dequeue adds two, so five words are needed to start one every slot. A FIFO of four words refused every other dequeue and gave three to four cycles per header. We use six words (``EGRESS_FIFO_WORDS``), which leaves one word of margin. In simulation of the partition, 40 queued headers drained in 80 cycles.

Clocks and resets
-----------------

Clocks
~~~~~~

All logic except the AXI4-Lite slave runs on ``clk`` (1.111 ns). ``axi_clk`` (2.222 ns) enters on its own port, divided from ``clk`` outside the block with rising edges aligned. Paths between the two are timed as synchronous, with no false path, clock group or synchronizer. A path between the clocks gets one ``clk`` period whichever way it runs. The partitions see ``clk`` only.

The arrival of ``axi_clk`` may differ from that of ``clk`` by at most 10 ps ("HQM interface", section "Clock requirements at integration"). Our constraints add it to the uncertainty of paths between the two clocks, giving 43 ps for setup and 18 ps for hold there.

Crossing between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the four-phase level handshake crosses between the domains. The AXI side raises a request level and holds it, with address, data and direction, until the core side raises its acknowledge with the response. The request then falls, and the acknowledge falls after it. A third level, busy, is high while the core side works on an access. No one-cycle pulse crosses, because a ``clk`` pulse can fall between two ``axi_clk`` edges and an ``axi_clk`` level is seen on two ``clk`` edges. After either reset no access starts until request, acknowledge and busy are all low. The busy level is needed because after an AXI reset alone the request is low at once, while the core side may still be finishing the access that the reset cut off, with its acknowledge not yet raised.

Core reset
~~~~~~~~~~

``rst_n`` is registered at its port. Let S be the edge that first samples ``rst_n`` high, so that register holds 1 from S on. The stretcher holds the core reset for ``RESET_STRETCH`` (16) cycles after S. Its output then passes two registers (``RESET_STAGES``) to each partition's ``rst_n`` port, and the partition registers it once more inside. The top's own units (the skid buffers, the allocator, the taps and register-bus stages of each slice, and the register-bus root) take three registers instead, so all core units see their reset released after edge S+19 and do their first work at S+20. The first transfer at a port can be taken at S+21. A credit pulse therefore cannot arrive at a counter that is still in reset, and none is lost. Each partition, slice and stream has a separate chain of reset registers, to be placed along the strip, and synthesis must keep these equal chains apart.

A low ``rst_n`` sampled at edge S0 puts all core units in reset from S0+5, so ``rst_n`` must be held low over at least six rising edges of ``clk`` (S0 to S0+5). Until S0+5, ``ing<i>_ready`` and ``egr<p>_valid`` still move words that the reset then drops. The level that tells the AXI slave that the core is in reset rises after S0+1, ahead of the units, and falls after S+19. It is taken from the whole reset chain, so a one-cycle pulse cannot drop it early.

A core reset alone empties every queue and returns tables, configuration and counters of the top and of each port to their reset values. Headers in flight are lost. The ingress and egress pipes take the same core reset, so each stream restarts at a header boundary on both sides. A register access waiting on the core side completes with SLVERR, and the AXI ready outputs stay low until the core leaves reset. AXI accesses held by the slave but not yet started wait and run normally afterwards.

AXI reset
~~~~~~~~~

``axi_rst_n`` is registered once at its port on ``axi_clk`` and resets the slave directly, so ``s_axi_rvalid`` and ``s_axi_bvalid`` fall one ``axi_clk`` edge after the reset is first sampled. ``axi_rst_n`` must be held low over at least two rising edges of ``axi_clk``, so that both are already low at the first edge that samples it high, where a master on the same reset is out of reset. An AXI reset alone drops the slave's holding registers, request and responses while traffic continues. An access already on the core side completes there and raises its acknowledge. The core side then sees the request low, drops the acknowledge, and the response is discarded. The AXI ready outputs stay low after the reset until the core side is idle again, so the first access never takes a stale response.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The first header presented when ``ing<i>_ready`` rises again, and the first AXI access presented when the AXI readies rise again, are served normally. The testbench resets each domain alone in mid-traffic and makes an access in the first cycle after each reset.

Scan
----

Scan shift runs both clock ports at 100 MHz (10 ns). ASAP7 scan flops have no asynchronous reset, which is one reason both resets are synchronous. The flow swaps each flop for its scan twin after the floorplan, stitches the chains by location after global placement, and reorders each chain by clock leaf once the tree stands (see "Hold" under "Budgets"). A chain holds at most 400 flops and never mixes ``clk`` and ``axi_clk`` flops. Clock gates take ``scan_en`` on their test enable, so every flop shifts.

.. list-table:: Chain counts
   :header-rows: 1

   * - Level
     - Flops (first synthesis)
     - Minimum at 400 a chain
     - Chains
     - Length
   * - ``hqm_port``
     - 7,068
     - 18
     - 20 (``PORT_SCAN_CHAINS``)
     - 353 to 354
   * - ``hqm`` own
     - 8,980
     - 24 (23 ``clk``, 1 ``axi_clk``)
     - 24 (``TOP_SCAN_CHAINS``)
     - 367 to 384 (``clk``), 165 (``axi_clk``)

We first estimated about 6,000 flops in a partition and 5,600 to 7,800 at the top, and the chain counts were set with room for that. At the first synthesis the partition still has 46 flops of room per chain, enough for the three B0 flops. At the top the 165 ``axi_clk`` flops take one chain of their own, and the 8,815 ``clk`` flops need 23 chains. The top is therefore at its minimum chain count, with room for about 380 more ``clk`` flops. The top has 24 + 8 x 20 = 184 chains in all. "HQM interface" gives the bit order of ``scan_in`` and ``scan_out``.

Floorplan
---------

Outline
~~~~~~~

The die is a 6:1 rectangle with ingress on the north edge, each egress stream on the south edge under its partition, and AXI4-Lite at the west end.

- A north strip, the full length and 49.4 um high, holds the four skid buffers under their pin groups in the middle third, the allocator at the centre, and the eight taps and register-bus stages.
- An AXI region of 30 um at the west end holds the AXI slave and the root of the register bus.
- The eight partitions sit in one row under the strip, with plain 10 um channels between them that hold no top cells.
- An egress band of 2.16 um between the south core edge and the partitions holds eight rows for the egress port buffers. Every switching port of the top needs a buffer of its own, and with the partitions flush with the core edge the 2,240 egress ports had none (first routed top).

Partition size
~~~~~~~~~~~~~~

The partition area ``A`` is cells and macros over 52% utilization. Our first estimate was:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 4
     - 5,618
   * - ``fakeram7_256x32``, 8.36 x 42 um
     - 1
     - 351
   * - Scan flops, about 0.36 um2 each (``SDFHx1``)
     - about 6,000
     - 2,190
   * - Other cells, about 0.09 um2 each
     - about 14,000
     - 1,310
   * - Total
     -
     - 9,470

``A`` = 9,470 / 0.52 = 18,200 um2. The flop count includes the input FIFO of five headers, the egress FIFO of six words, the counters, the bitmap and the tables.

With partition width ``w``, height ``h``, a 50 um strip, the 30 um AXI region, seven channels of 10 um, the egress band of 2.16 um, and die margins of 5 um at each end and 2 um north and south, the 6:1 outline gives::

    8w + 30 + 70 + 10 = 6 (h + 50 + 4 + 2.16)
    w h = A

For the estimate this gives ``h`` = 139 um and ``w`` = 131 um, and a die of 8 x 131 + 110 = 1,158 um by 193 um.

The first synthesis of the partition gave 18,111 cells with 7,068 flops. Counting each flop at the size of its scan twin, the cells take 3,706 um2, and cells and macros together 9,675 um2. Over 52%, with the tap cells (0.5%) added, the core is 18,741 um2. The floorplan makes it 132.5 x 141.5 um, and with a 1.08 um margin for pin access the partition is 134.6 x 143.6 um. The same equation then gives a die of about 1,187 x 198 um, and the top's first floorplan, snapped to its grids, is 1,188.0 x 197.9 um with a 49.95 um strip.

Utilization is counted over cells, taps and macros in the core, and is held within 1.5 points of 52% at placement and after routing. The clock tree, hold repair and port buffers added 10% to the cell area of the first routed partition (52.6% placed, 54.6% routed), so the core is sized for the cell area plus half of that growth. The core is then 134.6 x 142.6 um and the partition 136.7 x 144.7 um. At RTL freeze the die is fixed at 1,204.8 x 200.6 um (6.006:1), with channels of 10.15 um.

Strip
~~~~~

The strip runs the full length of the die north of the partitions, 49.4 um high (y = 149.0 to 198.4 um). Over the partitions the top routes only on M7, which runs north to south, so everything that travels east or west does it in the strip.

What crosses it
^^^^^^^^^^^^^^^

Each lane starts at its stream's launch register in the middle third and runs both ways to the end taps, so a cut anywhere between tap 0 and tap 7 carries each lane exactly once, 4 x 278 = 1,112 nets. A cut also carries the register bus (about 90 nets between two stages), the allocator's requests, tap selects and credits, the scan chains, the reset pipeline and the repair's buffers on them. Counted from the pins of each net in a placement of this structure, these other nets number 84 to 418 a cut, the most beside the centre, where the register-bus stage of ``u_port4`` and the allocator sit.

Bands
^^^^^

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Cells
   * - North
     - 179.1 to 198.4
     - skid buffers and launch registers under their pin groups (middle third)
   * - Middle
     - 169.5 to 179.1
     - allocator
   * - South
     - 150.1 to 169.5
     - tap and register-bus stage of each slice, over their partition
   * - Repeater columns
     - 150.1 to 198.4, a few um wide
     - lane repeaters

The lanes have no band of their own. Each lane bit keeps one height from its launch register to its end taps, and the 1,112 heights are spread evenly over the strip (rank 4 x bit + stream, from south to north). The lanes thus take every M4 and M6 track of the strip, over the ingress buffers and the taps alike, and a bit needs no jog between two repeaters. The taps are reached by drops on M5 from the lane above them, and the end taps by the same drops at the ends of the lanes, so the lanes never crowd into the taps' band to reach them.

Every other net of the strip that touches neither a port, a partition nor a clock pin is held to M2 and M3, where the cells' own wiring is. M4 and M6 are then left to the lanes, the register bus, the allocator's long nets and the clock tree. The lanes themselves are not held to M4 and M6: with their drops they need some M2 where the cells leave it free, and we expect about three quarters of their length on M4 and M6.

Repeaters
^^^^^^^^^

The best repeater spacing of a layer is ``l = sqrt(2 Rd (Cp + Cin) / (r c))``, with the buffer's drive resistance ``Rd``, its own load ``Cp`` and input capacitance ``Cin`` taken from the SS Liberty at 40 ps input slew, and the kit's wire values ``r`` and ``c`` for the layer:

.. list-table:: Best spacing at SS
   :header-rows: 1

   * - Buffer
     - M4 (20.3 ohm/um, 0.189 fF/um)
     - M6 (11.9 ohm/um, 0.176 fF/um)
     - Input capacitance (fF)
   * - ``BUFx4`` RVT
     - 153 um, 937 ps/mm
     - 208 um, 754 ps/mm
     - 0.51
   * - ``BUFx6f`` LVT
     - 113 um, 631 ps/mm
     - 153 um, 495 ps/mm
     - 1.16
   * - ``BUFx12f`` LVT
     - 113 um, 571 ps/mm
     - 153 um, 432 ps/mm
     - 2.26

The buffers have two stages, so the model's delays per mm are higher than routed timing gives. We use it for the spacing and check delay at placement. The longest lane runs about 750 um (stream 0 to tap 7, stream 3 to tap 0). At ``BUFx4``'s 937 ps/mm it would take about 700 ps of the 1,111 ps period, too little room for the tap's select and the clock. ``BUFx6f`` LVT is 10% (M4) to 15% (M6) slower than ``BUFx12f`` at half its input capacitance and internal power, and the lanes have the time, so it is the lane repeater.

The repeaters stand in columns at fixed positions from the die centre, every 113 um for bits whose index modulo 9 is 4 or more (616 bits, meant for M4) and every 153 um for the others (496 bits, meant for M6). The columns of the M6 bits sit half a spacing off those of the M4 bits, so that no column holds both. A bit gets one repeater in each column that its branch passes, at its own height. A launch repeater straight above or below each launch register, at the bit's height, drives both branches up to the nearest column on each side, one spacing in all like any other stage, because the register alone would drive both first segments with several hundred ps of slew. A column holds at most 616 repeaters, about six to a row. Every bit spans about 1.03 mm from tap 0 to tap 7, so we expect 1,112 launch repeaters and about 8,000 in the columns, against 14,164 repeaters in ``release-1.1``. Each segment drives the select gates of the taps under it. The flow places the lane repeaters after global placement, and every later repair leaves the lane nets and repeaters as they are.

Taps and register bus
^^^^^^^^^^^^^^^^^^^^^

Each tap stands in the south band over its partition. Its select gates take their lane bits from drops on M5, and its registers drive the ``xin_*`` pins straight below. The register-bus stage of a slice sits in the same band next to its partition's ``rb_*`` pins. Stage 4 stands over ``u_port4`` at the centre, on the busiest cut, and its hops are among the long nets on M4 and M6.

Power grid in the strip
^^^^^^^^^^^^^^^^^^^^^^^

Every via stack from an M2 rail up to an M5 strap takes one M4 track. With the VDD and VSS straps in pairs every 10.8 um, a strap column loses a fifth of its M4 tracks (``top-route-4``). The M5 straps now alternate, VDD and VSS, each net every 21.6 um, so that a column loses the tracks of one net's rails only and each rail reaches a strap of its own net within 10.8 um. The rails lie every 0.27 um and meet the M4 tracks (48 nm pitch) again only every 2.16 um, so an off-track stack's pad blocks two tracks, and a column of either net loses 16% to 18% of its M4 tracks (a pair lost about a third). The M6 straps stay every 5.4 um, so that an M5 strap carries current at most 2.7 um, but are 0.16 um wide instead of 0.288, which frees about 40 M6 tracks in the strip. With the 72 nm spacing that M6 needs beside a wide strap, the ten pairs in the strip still cover about 95 tracks.

Track budget
^^^^^^^^^^^^

Capacity is what global routing may use: the tracks in the strip's height, less those under supply straps, with a quarter held back, as the flow declares.

.. list-table:: Tracks across one cut of the strip
   :header-rows: 1

   * - Layer
     - Tracks
     - Under supply
     - Usable at 75%
     - At an M5 strap column
     - Planned use
   * - M2
     - 1,281
     - 183 (rails)
     - 823
     - 823
     - the cells' wiring, 84 to 418 other nets, about 100 lane bits
   * - M4
     - 1,030
     -
     - 772
     - about 640
     - lanes, register bus, allocator
   * - M6
     - 772
     - about 95
     - about 508
     - about 508
     - lanes
   * - M4 and M6
     -
     -
     - about 1,280
     - about 1,150
     - 1,112 lane bits and about 140 long nets

At a strap column the lanes and the long nets need about 1,250 tracks of M4 and M6 against about 1,150, so about 100 of them must take M2 there. M2 has the room: beside the centre, the other nets and a quarter of the lanes would take about 560 of its 823 tracks, because the other nets keep to the cells' wiring and leave M2's long tracks free. With the old grid the same cut had 618 + 500 = 1,118 tracks on M4 and M6, less than the lanes alone. The budget is judged at the top's first global route and after the repair's incremental route, with the strip map, before detailed routing.

Stage delay and hold
^^^^^^^^^^^^^^^^^^^^

A lane path starts at a launch register and ends at a tap register, up to 750 um away. Its data may take ``(1,111 - 33 - 12 - s) / 1.05`` ps at SS, with the 33 ps setup uncertainty, about 12 ps of setup time, 5% OCV and the clock skew ``s`` between the two registers, at most the 111 ps of the skew limit and in practice a few tens of ps. The longest lane on M4 has the launch register (about 80 ps), the launch stage and six column stages (about 100 ps each with their drops) and the tap's select (about 120 ps), about 900 ps, against 909 ps at the skew limit and about 970 ps at a skew of 40 ps. Lanes on M6 are faster, and a share on M2 is slower. The placement, the global routes and the extracted routes each report the paths from the launch registers to taps 0 and 7, and sign-off judges them.

At FF the shortest path into a tap register runs from its own stream's launch register to the nearest tap through the launch repeater and the select gates, about 90 ps, against at most 16 ps of hold time and the 8 ps hold uncertainty. That holds while the skew between the two registers stays under about 65 ps.

IR with the repeaters in columns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A column of up to 616 repeaters is the densest load in the strip. Its rails reach a strap of their own net within 10.8 um instead of 5.4 um, which about doubles a rail's own drop under a column's point load. Six ``BUFx6f`` a row, each switching about 26 fF at full-rate random data, draw about 27 uA a row, and the rail then drops about 0.6% midway between two straps of its net, the narrower M6 straps and the M5 straps another 0.2%. That is about 0.8% of the top's 1.5% before the M7 straps and the supply pins. The lanes' switched capacitance is mostly wire, so 40% fewer repeaters lower it by only about 7%. Sign-off's static IR check, with the workload run's activity, decides.

Outcome
^^^^^^^

In the routed top of release 1.2 the lanes hold 9,053 repeaters, 8.1 a bit, and 69% of their wire lies on M4 and M6 and 18% on M2. The top's first global route ends 55 tracks over the adjusted capacity and 53 after the repair's incremental route, on edges in the rows just above the end partitions, where every lane ends in the end taps' select gates (``top-strip-1``). The static drop on VSS reaches 1.48% under the ingress port buffers at the north edge, where the rails now meet a VSS strap only every 21.6 um.

Inside a partition
~~~~~~~~~~~~~~~~~~

Data runs from north to south. The partition has three bands:

- North band: input FIFO, admission, tables, free list and the dequeue loop, next to the macros' address pins.
- Macro band, 84 um high, west to east: [bank 0 low, mirrored] [bank 0 channel] [bank 0 high] [control column with the descriptor] [bank 1 low, mirrored] [bank 1 channel] [bank 1 high].
- South band: bank read mux, egress FIFO and the ``eg_*`` pins, which drop straight to the die edge.

Each bank's two macros face one channel with their pin edges. The macros have all pins on the west edge on M4. In R0 they run from read data at the south end, through write data, to address and enables at the north end. Mirrored, a macro's pins face east into the channel. The descriptor macro is placed at the north end of the control column, where its address pins (35.4 to 40.9 um up its 42 um edge) line up with the header macros' address pins (78.4 to 83.6 um up their 84 um edge).

Channel width. Each channel takes the pins of two macros, 2 x 267 signal pins. The widest cuts are at its mouths. At the north mouth each macro's 139 input nets leave (128 write data, 8 address, write enable, chip enable and clock), 278 in all, and at the south mouth 2 x 128 read nets leave. M3 and M5 give 27.8 + 20.8 = 48.6 vertical tracks per um. We count on 40% of them after the supply straps, the vias that reach the M4 pins and the router's derating, so the channel is 278 / (48.6 x 0.40) = 14.3 um, rounded up to 15 um. The risk of the channel is pin access rather than track count, and it is judged at the partition's first global route.

With the first synthesis outline, the macro band takes 2 x (16.72 + 15 + 16.72) = 96.9 um of the 132.5 um core width, which leaves 35.6 um for the control column. The band takes 84 um of the 141.5 um core height. The remaining 57.5 um is split 55% to the north band, which holds most of the flops, and 45% to the south band.

Macro placement, pins, the blockages over the channels and the grid are scripts that find objects by query.

Budgets
-------

Timing
~~~~~~

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 33 ps setup and 8 ps hold uncertainty, and hold also at FF. The SRAM macros have only a typical Liberty view. Their timing carries a 10% derate, and figures that rest on them are estimates.

The block's port budgets (ingress, egress and AXI4-Lite) are listed in "HQM integration notes", section "Port budgets". They are counted from the mean clock arrival.

Both sides of the partition boundary are registered. The partition's constraints give the outside of its ports these budgets:

.. list-table:: Partition boundary budgets
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Earliest arrival (ps)
     - Reason
   * - ``xin_*``, ``rb_*``
     - 667
     - 20
     - 60% of the period, the tap and register-bus stage sit beside the partition
   * - ``eg_*``
     - 484
     - 0
     - the top's 444 plus 40 for the wire from the partition edge to the die edge

The earliest arrival at ``xin_*`` and ``rb_*`` is the minimum input delay that the partition's hold repair works against. Their drivers are the tap registers and register-bus stages in the strip, each through one or two inverters. In the routed top of ``release-1.1`` the earliest of them (``u_port0/xin_data[235]``, a tap register and one inverter) arrives at FF as late as a minimum input delay of 39.7 ps would have it, in flat timing with the top's clock. The partition takes 20 ps of that and leaves the other half for another placement of the strip and for the skew between a tap register and the partition's registers. At 0 ps, the partition's flow added 907 hold buffers on these inputs for a delay that the strip already gives. The top's hold repair covers the paths into the partition pins against the partition's fast view, so a placement of the strip that comes in earlier gets its hold cells at the top. The top's sign-off checks the same arrival against the fast view, and flat timing checks it register to register.

``eg_ready`` shares the ``eg_*`` budget although it drives logic inside the partition in the same cycle. The top drives it from its port through one buffer, and the first routed top missed hold on it by 9.6 ps at FF, so the partition's flow repairs its hold against an arrival 25 ps before the budget.

Clock trees
~~~~~~~~~~~

Each level's tree is held to two figures, which our own scripts read from the flow's last report at each corner:

- Skew, the spread of clock arrival over the registers and macros with the late derate against the early one, at most 10% of the period (111 ps). A partition's clock pin counts with the partition's own insertion delay from its timing view. Clock-gate pins are not counted, because a gate stands ahead of its registers by design. Sign-off holds the port registers to a tighter spread of their own.
- Insertion delay, the latest arrival at a register or macro from the level's clock port. Each level's own tree is at most 30% of the period (333 ps), where 5% OCV on it costs no more than the 33 ps setup uncertainty. The top's registers are clocked with the partitions' registers, so the top's figure holds both trees and is at most 667 ps.

Hold
~~~~

Hold is checked at FF in both modes. The flow repairs it with ``scan_en`` free, so that the shift paths are repaired with the functional ones.

Chains are stitched by location before the tree exists, so most links first joined flops on different leaf buffers. A hold check between two leaves carries the on-chip variation of both branches below their common buffer, and in the partition of ``port-signoff-3`` the 4,710 links between leaves took 2,410 of its 3,597 hold buffers. Once the tree stands, the clock tree stage keeps each chain's flops and both of its ends and reorders the rest leaf by leaf, nearest flop first. The partition then has 505 links between leaves and the top 430, and the chain lengths are unchanged.

The hold margin of the flow's repair comes from these measured differences:

.. list-table:: Hold margin
   :header-rows: 1

   * - Difference at FF
     - Measured
     - Layout
   * - Tree-stage estimate against extracted routes, at endpoints within 10 ps of the margin
     - 8.7 ps at most, 3.9 ps at the 99th percentile
     - partition of ``port-signoff-3``
   * - Flow's last report against sign-off
     - 0.2 ps (partition), 0 ps (top)
     - ``port-signoff-3``, ``top-signoff-2``
   * - Partition alone against flat timing
     - 0 ps (12.3 ps in both)
     - ``top-signoff-2``

The partition repairs hold to 10 ps after the tree and again on the global routes, which covers the largest loss. At the top the routed clock nets arrive 55 to 80 ps later at FF than the placement estimate has them, unevenly over the die and not at all on the short ``axi_clk`` tree, so the top repairs hold once, on the global routes, to 10 ps, and again on the extracted routes to 5 ps. B0 takes no reserve from this margin, because its ECO repairs the hold of the paths that it changes on the routed database.

Both levels repair only the ends that miss the margin. A repair that also padded ends already within it left the top's ingress data ports 18 to 50 ps above the margin at FF and resized 338 of their input buffers into hold cells, about 2,700 hold cells more at the top than the misses needed (``top-account-1``).

Power
~~~~~

The static IR limit of 3% per rail is split into 1.5% inside each partition and 1.5% at the top, because the two drops add. Each ``fakeram_256x128`` counts 3 mW and each ``fakeram7_256x32`` 1 mW, and one partition's macros draw 4 x 3 + 1 = 13 mW.

The top-level IR check loads each partition with the power of its own sign-off run at its M6 supply pins, 32.6 mW with its macros.

The top's grid has rails on M1 and M2, M5 straps every 10.8 um, M6 straps every 5.4 um and M7 straps every 10.8 um that carry the supply pins. The last M6 pair lies just under the north core edge, over the ingress pins' buffers. With M5 straps every 21.6 um and M6 every 10.8 um, and no M6 strap over the top 10 um of the strip, the first whole top-level run read 2.6% of drop under the ingress buffers.

Layers and cells
~~~~~~~~~~~~~~~~

- Partitions route up to M6 and have their supply pins on M6. The top routes up to M7, and its M7 straps cross the partitions' supply pins.
- SLVT cells make up at most 32% of the cells at each level.
- The cell limits allow twice the estimate at each level, 40,000 per partition and 32,000 at the top, because synthesis settings alone move the count by half.

.. list-table:: First synthesis at SS (estimates: ideal clocks, wires by fanout, macros on their typical view)
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Inverters
     - Clock gates
     - Area (um2)
     - SLVT
     - Worst setup slack (ps)
   * - ``hqm_port``
     - 18,111
     - 7,068
     - 2,647
     - 20
     - 9,039 with the macros
     - 1.3%
     - -36
   * - ``hqm`` own
     - 24,161
     - 8,980
     - 6,819
     - 16
     - 4,080
     - 0.2%
     - -31

The top's flops are the ingress buffers (about 1,350 per stream), the tap registers (278 per slice) and the register-bus stages (about 700). That is more than the first estimate of 5,600 for the crossbar, and the top is 24,161 cells against the estimate of 16,000, within the limit of 32,000.

Our own scripts measure utilization, SLVT share, chain lengths, routing layers and the placement targets.

Verification
------------

A Python reference model of the block and a self-checking top-level testbench are written from this document and "HQM interface" by an engineer who does not write the RTL. The partition is tested where it stands, in the top. All simulations, on RTL and on netlists, use the project's models of the two SRAMs, because the kit's models OR each write into the stored word and start as X. The project's models do a plain write, return the old data on a read of the written address, return X when ``ce_in`` is low, and turn the whole array to X on an X address.

The sustained workload prints ``FIGURE ingress_cycles_per_header`` and ``FIGURE egress_cycles_per_header`` (each at most 2.0, worst port, in steady state) and ``FIGURE idle_latency_cycles`` (at most 14), and gives the activity for power. Four streams carry at most two headers a cycle, so the ingress figure is measured on four ports at a time, each fed by its own stream. The egress figure is measured on all eight ports draining a backlog.

The ``conflict`` run ends with a second part that fills the input FIFO of each port in turn, so that all five entries are held and the write pointer has come round to the oldest one. With the egress stopped, a plug and 255 headers of the lowest class fill bank 0 and then bank 1. The egress is then started, and headers of the highest class arrive from all four streams while the dequeue drains bank 0, so every arrival meets a bank conflict. The fill brings the port's header count to a multiple of five, so the first arrival is written to entry 0. In A0 that arrival waits until bank 0 is empty, and four more headers fill the FIFO behind it. In B0 a header is popped every third slot, which equals the six edges from a pop to the word 1 of the header that its credit brings, so arrivals alone never hold more than four complete headers. The run therefore also rewrites the arrivals' ``CLASS_CFG`` with its own value as often as the bus allows. Each write holds admission for four edges (see `Admission`_) and lengthens some waits by one or two slots, and the FIFO is then full with its oldest header in each entry in turn. Each port gets five rounds of 1,000 cycles of arrivals. Besides the scoreboard, this part fails if a fill leaves fewer than 256 cells in use, if an arrival is dropped, or if the egress falls below one header in three cycles, and it checks the counters at the end. A probe of the RTL, outside the bench, saw the B0 FIFO full with entry 0 oldest 2 to 18 times per port. A copy in which word 1 of entry 0 loads on every cycle with the write pointer at 0 fails it. It is part of the ``conflict`` run because sign-off allows a bench at most twelve runs, and as a run of its own it would be the thirteenth of the B0 bench.

The B0 bench is the A0 bench with one more run, ``conflict_bound``, applied as a patch to a copy (``eco/b0_tb.patch``). On each port it fills bank 0 and then bank 1 with the egress stopped, then releases and stalls the egress in three rounds while headers of the highest class wait for cells in bank 0. Assertions check that no arrival waits more than two slots for a conflict, that a lone arrival loses exactly two conflicts and then wins, and that the dequeue waits exactly one slot (its word 0 gap is 2 or 4 edges) and never two in a row. The scoreboard and the counter checks of the A0 runs apply as before. The run prints ``FIGURE enqueue_wait_slots``. The sign-off bench may not probe inside the design, so the run reads every slot fact from the egress timing and the fill order above. On B0 every A0 run passes unchanged except ``murphi``, whose conflicts go on long enough that the dequeue runs in two slots of three, so its egress bound is 3.0 cycles per header in the B0 copy.

Model checking
~~~~~~~~~~~~~~

The queue protocol is checked in two Murphi models before the queue RTL is frozen. Both run at the smallest size at which requests collide: two classes and four cells in two banks of two, with a one-bit tag as the header data, which is enough to show any swap of two headers. ``make model`` builds each verifier with two threads, compiles it at ``-O2 -mcx16`` and runs it under a five-minute limit. A run fails on an assertion, an invariant, a deadlock, an unmet liveness property, a cover that is never hit, or the time limit.

The queue model (``model/hqm_queue.m``) has admission, the free list, the queue table and the store as separate units that exchange messages. A message that a unit's state does not expect stops the run.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Meaning
   * - ALLOC, CELL
     - admission, free list
     - cell request for an admitted header, and the cell granted
   * - ENQUEUE
     - admission, table
     - class, cell and tag of an admitted header
   * - WRITE, LINK
     - table, store
     - header words, and the descriptor of the old tail
   * - DEQUEUE, HEADER
     - table, store
     - read of the head cell (with or without its descriptor), and the data returned
   * - FREE, FREED
     - table, free list, admission
     - cell release, then the class count falls

The free list grants any free cell, so every allocation order is covered, and the egress takes a header at any time. This model drops a header only when no cell is free, and leaves headroom and watermark to the slot model.

The slot model (``model/hqm_slot.m``) takes one rule per clock edge and holds the partition's registers: the slot phase, an input FIFO of two headers, the admission decision and counts, head, tail, count and tail metadata per class, the descriptor and header macros, the free bitmap with its next-free registers, the running dequeue and enqueue, the registers at the macro pins, and the egress room. Its timing is that of `The slot`_ to `Admission`_ above. It runs from reset in three configurations: R = 2 and W = 4 on both classes (no shared pool, the review case), R = 1 and W = 0 on class 0 with R = 0 and W = 3 on class 1 (watermark below headroom), and the reset values.

The B0 slot model is the same file with its constant ``B0`` set, and ``make`` derives it as ``hqm_slot_b0``. It holds the loss count of ``hqm_bank_ctrl`` and applies the rule of `ECO for B0`_ at every slot edge. A header meets a third conflict in a row only when the dequeue's bank has at least four cells, the three read in those slots and a free one. At three cells per bank the rule is never used. The B0 model therefore has four cells in bank 0 and one in bank 1, and runs from the review configuration alone, which at five cells gives R = 2 and W = 5 on both classes and a shared pool of one cell.

Both models check:

- ownership: a cell is free exactly when the checker holds it free, granted only when free, enqueued only when granted, dequeued only from its class, and freed only while leaving;
- data and order: the words and metadata of each header come out with the tag admitted, in admission order per class;
- list structure: every class list runs from its head through the descriptors to its tail and holds the cells and tags of its class in order (in the slot model in every state, pending writes included);
- deadlock: from any state, a state with all queues empty, all cells free and nothing in flight can be reached.

The slot model also checks that no header is dropped while its class is below its headroom, that an admitted header waits only for a bank conflict, that the enqueue and dequeue of one slot never use one bank, and that the admission count equals the queued headers plus the one being read plus the one waiting. Covers show that each bypass and the conflict, drop and review cases are reached.

The B0 model also checks that a waiting header loses at most two conflicts in a row, that the enqueue wins only after losing exactly two, and that a dequeue that is due waits at most one slot at a time. Its covers show a won conflict, also one right after a read of the same class, whose next read then takes its head from the table instead of the descriptor register. The counters behind these checks stay at zero in A0, so the A0 model explores the same states as before.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
     - Memory
   * - queue
     - 1,536,019
     - 7,026,266
     - 74 to 79 s
     - about 240 MB
   * - slot, A0
     - 864,650
     - 2,762,478
     - 49 to 62 s
     - about 60 MB
   * - slot, B0
     - 3,221,972
     - 9,937,786
     - 194 to 222 s
     - about 250 MB

The B0 figures come from three runs of the derived model, two of them in ``make model``. The longer times were taken while other jobs shared the machine. About half of each B0 run is the liveness proof that follows the search.

``make model-mutants`` edits copies of the models and expects a counterexample from each. All nine are caught: a repeated class taking its head from the table, the head after a last-header dequeue taken from the descriptor, the admission count falling at the dequeue select, an enqueue bank chosen without regard to the dequeue, in the B0 slot model an enqueue that never wins (a header loses three conflicts) and a loss count cleared only at a win (a later header wins after one loss), and, in the queue model, the count falling when the dequeue starts, the store taking a later message first, and a single header read with its descriptor. Each A0 counterexample is kept as a directed test case in ``tests/cases/``. The two B0 counterexamples are tests of the reference model at slot level (``model/test_hqm_model.py``) and have no directed testbench case yet. A further case came from a run of the slot model at three cells per bank with one class and one tag value (88,110 states, 2 s, not part of ``make model``), the smallest size at which an enqueue loses two conflicts in a row.

The models leave out:

- headroom and watermark writes while traffic runs, the register bus and the counters;
- the B0 rule in the queue model, which has no slots;
- in the B0 model, the second and third configurations, a conflict in bank 1, and a bank 1 of more than one cell;
- the crossbar, the credits and the input FIFO depth (a header arrives whole, at most one a slot), and the egress FIFO holds two headers instead of three;
- more than two classes, the mapping of classes at or above ``NUM_CLASSES``, and resets;
- separate header words, so a mix of word 0 of one header with word 1 of another is seen only through the word check at the read.

The models' writer had to decide these points:

- The store takes writes, links and reads in the order the table issues them. In the slot pipeline the timing gives that order, because a link is written one edge after the slot edge, before the next slot edge that can read it.
- The model clears a descriptor and a header entry when the cell is read, so any later use of stale content is an error. The RTL does not clear them.
- The admission count rises at the decision and falls two edges after the dequeue select. A header decided inside that window sees the old count and can be dropped. The interface allows it, because the class is not yet below its headroom, but a test of the review case must place the arrival after the fall.
- A link may be written into the last header of a class while that header is read. It is harmless, and the slot model covers it.

ECO for B0
----------

A0 ships as described above. For B0 the ingress-pipe team asked that an enqueue which has lost two bank conflicts in a row wins the next one. The change adds a two-bit loss count to ``hqm_bank_ctrl``, whose value two is the flag that the enqueue wins the next conflict. A separate flag flop would hold the same fact as the count's upper bit, and synthesis removes one of the two, so B0 adds 2 flops and about 15 gates (``hqm_bank_ctrl`` alone synthesizes to 176 cells in A0 and 193 in B0). Its terms enter the dequeue's go signal, and through it the enqueue's go signal, the enqueue's bank select and the macro enables. Nothing outside ``hqm_bank_ctrl`` changes.

The loss count is set to zero by the partition's reset and changes only at slot edges. A slot is a bank conflict when, in its second cycle, the dequeue requests a header, an admitted header waits for its cell, and only the dequeue's bank has a free cell. At a conflict with a count below two, the dequeue runs, the enqueue waits, and the count rises by one. At a conflict with a count of two, the enqueue takes its cell from the dequeue's bank and is written in that slot. The dequeue then reads neither the header banks nor the descriptor, leaves its class's head and count unchanged, reserves no egress words, and runs in the next slot. At every other slot edge the count returns to zero, whether the enqueue went, no header waited, or the dequeue did not request. A waiting header therefore loses at most two conflicts in a row and is written at the latest two slots after its first chance. The dequeue waits at most one slot at a time, so under sustained conflicts it runs in two slots of every three. The count is not visible at the ports or in the registers, and the testbench of B0 must check the bound of two slots.

- Macros, pins, outline, clock tree and power grid stay frozen, and at most 150 existing cells per partition move.
- The new flops join existing clock leaves and scan chains.
- A0 keeps at least 60 ps of setup slack on the paths that the change touches, and free placement sites near ``hqm_bank_ctrl``.
- The change edits the partition master, so all eight instances change.

The A0 RTL and scripts stay as they are, so that ``make`` rebuilds the A0 database. The RTL change is a patch in ``eco/`` that ``make`` applies to a copy. The ECO is a script on the routed A0 database of ``hqm_port``, and the changed netlist is proved equivalent to the patched RTL. B0 has its own sign-off configuration (variant ``b0``) with the same limits and a table of what is frozen. Both revisions are delivered.

ECO flow
~~~~~~~~

No tool here computes a functional patch, so we derive it from two netlists. ``eco/b0_patch.py`` simulates the routed A0 netlist and the synthesized B0 netlist on the same random register states (4,096 patterns, a fifth of them nearly all ones and a fifth nearly all zeros). A B0 net departs from A0 where its value changes once the loss count leaves zero and equals an A0 net while the count is zero. The departures are traced back through buffers and inverters to A0 roots, and only the roots with no other root in their fan-in are replaced. For B0 that is one net, the dequeue's go term. Its fan-in cone and those of the two loss-count registers are copied from the B0 netlist, cell by cell, down to nets that A0 already has. A net is reused only where it reads the same registers as the B0 net and has the same signature, and where it reads 16 or fewer it is proved by its full truth table. The patched netlist is simulated against B0 again, register by register, and the script fails on any difference.

The support rule is there because signatures alone were not enough. The first patch reused an A0 net of the register block's counter enables that matched the B0 reset-and-slot term on every pattern but read many more registers. The sign-off's equivalence check found the difference and the script's own simulation did not. With the rule, the patch is 18 gates, 2 flops and 4 moved loads.

``eco/b0_layout.tcl`` then works on the routed A0 database in one stage:

- the fillers are removed and incremental global routing is opened;
- the new cells are created and placed at the centre of the cells that they connect to, leaving out nets with more than 12 pins, and the 4 loads of the old go term move to the new one;
- each new flop joins the clock leaf of the nearest flop on the tree of ``clk``, and the scan enable branch of that flop;
- the two flops enter the scan chain ahead of the nearest chained flop, and the chain file is written again (chains stay at most 400 flops);
- gates of the old go term's cone that drive nothing any more are removed (none for B0, since the old term still feeds the new one);
- every A0 cell is locked while the legalizer places the new ones;
- the touched nets lose their wires and are routed again, globally and in detail;
- repair on extracted routes fixes the setup paths that the new term lengthened (hold is repaired only where it fails), then fill, the router's check and the wiring check follow.

The stage reports the cells added, removed, resized and moved against the A0 database, the clock sinks and the chain position, and the worst path through every A0 net that the patch replaces or reads, before and after. ``make equiv-port-b0`` proves the routed B0 netlist equal to the patched RTL, and sign-off's ``equiv`` and ``rtl`` checks compare it with the resynthesized B0 netlist and the patched RTL.

Metal-only changes
------------------

Release 1.2 has no spare cell, so after the base layers of B0 are made, any late fix needs a new base. From revision C0 on, each level carries clusters of spare cells in its base, and a change is made in the metal and via layers alone. The RTL of A0 stays as it is. A change is a patch in ``eco/`` on a copy of the previous revision, like B0.

Spare cluster
~~~~~~~~~~~~~

Each cluster holds the cells that a small fix of control logic needs: inverters and a buffer to restore a polarity or drive a longer wire, two-input NAND and NOR gates for any decode, an AOI21 and an OAI21 for a merged term, an XOR2 for a compare or a count bit, flops of the kind the design uses, and a tie-high and a tie-low cell.

.. list-table:: Cells of one cluster
   :header-rows: 1

   * - Cell
     - Partition
     - Top
     - Reason
   * - Inverter (LVT)
     - 3 ``INVx2``
     - 3 ``INVx3``
     - polarity, a short buffer, hold delay
   * - Buffer (LVT)
     - 1 ``BUFx2``
     - 2 ``BUFx4f``
     - a repeater for a wire of more than 30 um, hold delay
   * - NAND2 (LVT)
     - 3 ``NAND2x1``
     - 4 ``NAND2x1p5``
     - decode, AND with an inverter
   * - NOR2 (LVT)
     - 3 ``NOR2x1``
     - 4 ``NOR2x1p5``
     - decode, OR with an inverter
   * - ``AOI21x1``, ``OAI21x1`` (LVT)
     - 1 each
     - 1 each
     - a term merged into an existing one
   * - XOR2 (LVT)
     - 1 ``XOR2xp5``
     - 1 ``XOR2x1``
     - compare, count bit, inversion under control
   * - ``SDFHx1`` (RVT)
     - 2
     - 2
     - a state bit; the design's own flop, so timing, scan and equivalence treat it like the others
   * - ``TIEHIx1``, ``TIELOx1`` (LVT)
     - 1 each
     - 1 each
     - a constant for a changed term, and the ties of the cluster's inputs

A cluster has 17 cells in a partition and 20 at the top. The gates are LVT because a fix lands on a path whose slack was already spent. The top's inverters, buffers, NAND2, NOR2 and XOR2 are one size larger because its clusters stand twice as far apart.

- Every input of a spare gate and the D, SI and SE inputs of a spare flop are tied to the cluster's tie-low cell. A gate with its inputs low draws only leakage, and a flop with SE low loads a constant.
- Every output is left unconnected, so that a spare adds no load to the design. The tie-high output is left open too, and a change that needs a constant one connects it.
- The spare flops' clock pins join the ungated clock leaf of the nearest functional flop when the spares are placed: a leaf of ``clk``, or of ``axi_clk`` next to the AXI slave. Where no such flop stands within 20 um, the cluster gets a clock branch of its own: a ``BUFx16f`` beside the nearest flop of an ungated leaf and on that leaf, a ``BUFx4`` in the cluster that drives its two flops, and a second ``BUFx16f`` at the corner of a branch longer than 180 um. The trunks between them are held to M6 and M7, whose resistance per micrometre is two thirds of that of M4 and M5, because the trunk into the egress band crosses a partition, where the top has only M7. At the top 19 of the 42 clusters take a branch: the egress band, the strip's east end and the AXI region's south part. Hung directly on strip leaves 145 um away, the egress band's spare flops failed sign-off's clock slew limit (157 ps at TT against 60). Through a branch the slew is at most 52 ps at a branch buffer's input and 39 ps at a spare flop's clock pin, by the flow's own extraction at TT. A branch flop is clocked 75 to 90 ps after the tree's mean at SS, and the project's skew figure leaves the spare flops out, since they have no timing path; a change that uses one must time it. A flop that a change uses later then adds no sink to the tree, which the frozen clock tree of a metal-only change would refuse. Two flops add about 1.2 fF of pin and a few micrometres of wire to a leaf that drives 20 to 30 flops, and a branch's driver adds one buffer input, under 2 ps of delay at SS.
- A metal-only change cannot add a hold buffer. A change that uses a spare flop must therefore show its hold at FF with spare buffers and inverters as delay, and build the flop's reset from spare gates.
- The spare flops stay off the scan chains. Putting a flop on a chain later would move its neighbours' SI connections, change the chain's order and length in the hand-off, and change the test patterns. A spare on a chain adds no coverage, since its D input is tied. A change that uses a spare flop leaves it unscanned, and the run record of that change must say so.
- Spares are marked so that no repair resizes, buffers or removes them, and they carry the prefix ``spare_`` with the cluster number and the cell's role (``spare_c07_nand2_1``). The tie net of a cluster is ``spare_c07_tie_low``.

Where the clusters stand
~~~~~~~~~~~~~~~~~~~~~~~~

The spacing comes from the delay that a fix adds at SS. A spare gate at a Manhattan distance ``d`` from the cone that it joins adds a wire of ``d`` on its input and one of ``d`` on its output. On M2 and M3 a wire has about 0.17 fF/um and 40 ohm/um. At ``d`` = 30 um it is 5.2 fF and 1.2 kOhm, so a ``NAND2x1`` that drives it with its next input takes about 40 ps (20 ps input slew), the wire itself about 3 ps, and the driver that now sees the input wire about 20 ps more. One spare level 30 um from its cone therefore costs about 65 ps, against about 15 ps for a gate in place. At the top, ``d`` = 60 um gives 10 fF and 2.4 kOhm, and one level of an ``x1p5`` gate costs about 110 ps, 12 ps of it in each wire. With two spare levels on a fix, a path that a fix touches needs about 150 ps of slack at SS in a partition and about 240 ps at the top. Where a change needs more logic or crosses a longer distance, a spare buffer halfway restores the slope, and the change is judged by its timing after routing.

Hence every standard cell of a partition must lie within 30 um of a cluster and every cell of the top within 60 um, each distance taken as Manhattan distance from the cell's centre to the nearest spare gate, and separately to the nearest spare flop.

- The clusters are placed by a greedy cover over the placed cells (``flow/spare_sites.py``). Each square of a 4 um grid (5 um at the top) with at least 6 um2 of fill (3 um2 at the top) offers the centre of its free area as a candidate. The stage takes first the required centres below, then, one at a time, the candidate that covers most of the cells not yet covered, each within the distance less 4 um for the spread of a cluster, with ties going to the candidate with more room, until every cell is covered.
- A partition requires a cluster at the centre of the control column's bank choice, one at the centre of the register block and one at the egress output register. The top requires one at the top registers' read data, one at the AXI slave and one at the register-bus root. A required centre moves to the nearest candidate.
- In a partition no candidate lies within 4 um of a macro. That keeps the pin edges clear, yet leaves the middle of each 15 um bank channel to a cluster, which the read-data flops and hold buffers in the channel need within 30 um. At the top the egress band under the partitions takes clusters too, since its port buffers are 145 um from the strip.
- The spares go in after routing on free sites only, so they take no site that the base's own cells use.

With the release-1.2 layouts this gives 25 clusters in a partition and 42 at the top (16 of them in the egress band). That is 425 spares in a partition, 2.0% of its 21,376 placed cells with the spares, and 840 at the top, 1.8% of its 45,548, which include the 39 buffers of the clock branches. The share must stay between 1% and 3%.

How they go in
~~~~~~~~~~~~~~

The spares go into the routed layout of each level in place of fill, in a stage of their own (``flow/spares.tcl``) between routing and finishing, and at the top after the repair on the routed wires. The stage removes the fill, places the clusters on free sites with every other cell locked, connects the ties and the spare flops' clocks, routes the new nets incrementally, and fills again. It changes no existing cell, and no existing net but the clock leaves that gain a spare flop or a branch.

This keeps the closure of release 1.2. The top moves far under small changes upstream (two grid trials with the same structure came out 2,300 cells apart). A first build that laid the top out against the partition's views with spares moved its timing models by a few picoseconds, and the top came out 1,800 cells larger, with an overflow of 95 tracks. The top is therefore laid out against views of the partition's routed database before its spares (``build/hqm_port/base``), which are the views of release 1.2 byte for byte, and sign-off and flat timing judge the top with the final views. After the spare stage both levels are signed off again, and the figures of release 1.2 must hold: top setup at SS and flat ``func`` setup at least +10 ps, hold met at FF at every level, IR not above release 1.2's at the top (1.48% on VSS) and within 1.5% in the partition, the top's own cells without spares at most 45,000, the lane repeaters at most 9,500, top power at most 28.0 mW, block ``power_mw`` at most 286.5 mW, top SLVT at most 6%, the partition's input hold buffers at most 450, partition utilization within 1% of 52%, idle latency 14 cycles, rates 2.0, and the top's global-route overflow no worse than 55 and 53 tracks.

B0 is made on the new A0 base by its ECO stage, as before. The spares of A0 are cells of that base, so B0 carries them unchanged; its new flops join the leaf and scan-enable branch of the nearest functional flop, never of a spare.

``scripts/check_spares.py`` measures the targets of the spares on the final layout of each level: the share, the distance from every standard cell to the nearest spare gate and to the nearest spare flop, that no spare is on a scan chain, that no spare input floats and that no spare output is connected (ties aside). It lists every cluster with its place and cells, and the integration notes give the list.

Metal-only ECO flow
~~~~~~~~~~~~~~~~~~~

A change of revision X on the base of revision W runs in one scripted stage on W's routed database at each level:

1. ``eco/<x>_patch.py`` simulates W's routed netlist and X's synthesized netlist on the same random register states and finds the registers whose next state changes. It finds the nets that the change reads by their values, and the loads that must move to new logic, then writes the new logic as two-input NAND and NOR gates and inverters. It chooses for each gate the free spare of that kind nearest to the centre of its pins, and simulates the patched netlist against X again, register by register.
2. ``eco/<x>_layout.tcl`` reads W's routed database, cuts each used spare's inputs from its tie, connects them and its output to the nets of the change, and moves the loads. Gates that no longer drive anything stay in place.
3. The touched nets lose their wires and are routed again, globally in incremental mode and then in detail. The fill, the cells and their places are not touched, so the change is in M1 to M6 and their vias in a partition and M1 to M7 at the top. Antennas can be repaired only by layer jumps.
4. The stage reports the spares used, the tie cuts, the loads moved and the nets routed again, and times the paths through each used spare at SS and FF. It stops if any cell was added, removed, moved or resized.

Sign-off judges the result with a configuration of its own, whose ``[frozen]`` table keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against W's final layout, with the goals ``cells_added``, ``cells_removed`` and ``cells_moved`` at 0. No cell may be resized or repaired, so the change must meet its timing from the spares alone. If no spare of the right kind is close enough, that is a fault of this plan: the clusters are changed in the base, and the ECO's rules are not loosened.

Revision C0
-----------

C0 is B0 with two changes, made as a metal-only change on the B0 base:

- ``DEQ_COUNT[c]`` counts a header when its word 1 is taken on the port's egress stream (``eg_valid``, ``eg_ready`` and ``eg_last`` high), under the class that the word carries, instead of when it is read out of its bank. With the egress stopped it no longer includes the headers held in the egress FIFO and output register. The counters stay exact after 32 idle cycles.
- ``ID`` reads ``0x48514D02``. Its low byte is the revision, ``0x00`` in A0 and B0.

In the partition the handshake on word 1 (``eg_valid & eg_ready & eg_last``) and ``eg_class`` are registered beside the egress output register, and the count event of class ``c`` is the registered handshake with the registered class equal to ``c``. A count thus changes one edge after the word is taken, which the 32 idle cycles cover. The registers are needed because the counters stand in the north band and ``eg_ready`` enters at the south edge. A first version that decoded the handshake in the same cycle was laid out and missed setup by 50 ps at SS: ``eg_ready`` arrives 484 ps into the cycle, its wire to the north band took 67 ps at a 155 ps slope, the two spare gates took 132 ps, and B0's counter enable tree took 386 ps (``eco-c0-1``).

The four new registers take spare flops: the handshake's flop in the middle of the partition and the class flops nearby, each on an ungated leaf of ``clk``. They have no reset, since ``eg_valid`` is low through the core reset, and they stay off the scan chains. ``eg_ready`` arrives with the clock at the earliest, so it passes two spare buffers before the handshake's gates to hold at FF. B0's counters read the old event (``deq_slot``, not ``slot_second``, and the class's one-hot select) through a few boundary nets each, in both polarities. The patch gives each boundary net the value it takes with the old sources replaced by the new event and constants, so its loads move to the new event, its inverse or a cluster's tie. The decode trees are shared over the classes.

At the top, bit 1 of the top registers' read data register becomes set on a read of ``ID``. Its next value is B0's ORed with the read of ``ID``, which is the set of register states in which C0's next value is one and B0's zero. The patch looks for a B0 net that carries it and stops if there is none.

The two changes are independent. ``eco/c0.patch`` is the RTL change on B0's copy, ``eco/c0_tb.patch`` the bench's change on B0's bench, and ``signoff/hqm_port-c0.toml`` and ``signoff/hqm-c0.toml`` the sign-off of both levels.
