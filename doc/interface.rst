HQM interface
=============

This note gives what is seen at the ports and registers of ``hqm`` and of its partition ``hqm_port``. A testbench can be written from it alone. Sizes come from ``hqm_pkg`` (``NUM_CLASSES`` classes, 8 ports, 4 streams). Times are in cycles of ``clk`` (1.111 ns) unless named otherwise.

Headers
-------

A header is exactly two 256-bit words. Word 0 has ``last`` low and carries the sideband (destination port, class, packet length). Word 1 has ``last`` high. Sideband inputs are sampled with word 0 and ignored with word 1. Other word sequences (``last`` on word 0, or a third word) are not allowed at the ingress ports and give undefined results.

The source of a header is the number of the ingress stream that delivered it. A header leaves on the egress stream of its destination port with both words unchanged, and with its class, length and source on both words.

Classes are numbered 0 to 7. With ``NUM_CLASSES`` below 8, an ingress class at or above ``NUM_CLASSES`` is queued, admitted and counted as class ``NUM_CLASSES - 1``, and still leaves with the class it came with.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low
   * - ``axi_clk``
     - in
     - 1
     - 
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, synchronous, active low
   * - ``ing<i>_valid``, ``ing<i>_ready``
     - in, out
     - 1
     - ``clk``
     - Ingress stream ``i`` (0 to 3) handshake. ``ready`` is a register output.
   * - ``ing<i>_data``
     - in
     - 256
     - ``clk``
     - Header word
   * - ``ing<i>_last``
     - in
     - 1
     - ``clk``
     - High on word 1
   * - ``ing<i>_port``
     - in
     - 3
     - ``clk``
     - Destination port (0 to 7), word 0 only
   * - ``ing<i>_class``
     - in
     - 3
     - ``clk``
     - Class, word 0 only
   * - ``ing<i>_length``
     - in
     - 16
     - ``clk``
     - Original packet length in bytes, word 0 only
   * - ``egr<p>_valid``, ``egr<p>_ready``
     - out, in
     - 1
     - ``clk``
     - Egress stream ``p`` (0 to 7) handshake
   * - ``egr<p>_data``
     - out
     - 256
     - ``clk``
     - Header word
   * - ``egr<p>_last``
     - out
     - 1
     - ``clk``
     - High on word 1
   * - ``egr<p>_class``, ``egr<p>_length``, ``egr<p>_source``
     - out
     - 3, 16, 2
     - ``clk``
     - Sideband, on both words
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``axi_clk``
     - Write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - Write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - ``axi_clk``
     - Read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - 
     - Scan chains. Bits 0 to ``TOP_SCAN_CHAINS - 1`` are the top's own chains, then ``PORT_SCAN_CHAINS`` bits for each partition, ``u_port0`` first.

Every stream handshake follows the usual valid/ready rule: a word moves at a rising edge where both are high, and a source that raises ``valid`` holds it and its data until the word moves.

Partition ports
---------------

``hqm_port`` runs on ``clk`` alone. Every input goes straight to a register and every output comes straight from one, except ``eg_ready``, which drives the egress output register's load enable and the egress FIFO's read pointer in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's reset pipeline, synchronous, active low
   * - ``xin_valid``
     - in
     - 1
     - A word from the crossbar tap. The two words of a header arrive in consecutive cycles.
   * - ``xin_data``, ``xin_last``
     - in
     - 256, 1
     - Header word, high ``last`` on word 1
   * - ``xin_class``, ``xin_length``, ``xin_source``
     - in
     - 3, 16, 2
     - Sideband, valid with word 0
   * - ``xin_credit``
     - out
     - 1
     - One-cycle pulse for each header that leaves the input FIFO (queued or dropped)
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1
     - Egress handshake, wired to ``egr<p>_valid`` and ``egr<p>_ready``
   * - ``eg_data``, ``eg_last``, ``eg_class``, ``eg_length``, ``eg_source``
     - out
     - 256, 1, 3, 16, 2
     - Egress word and sideband
   * - ``rb_valid``
     - in
     - 1
     - One-cycle register request
   * - ``rb_write``, ``rb_addr``, ``rb_wdata``, ``rb_wstrb``
     - in
     - 1, 10, 32, 4
     - Request: write or read, word address inside the 4 KB region, data and byte strobes
   * - ``rb_resp_valid``
     - out
     - 1
     - One-cycle response, exactly one for each request
   * - ``rb_rdata``, ``rb_resp``
     - out
     - 32, 2
     - Read data (0 on a write or an error) and the AXI response code
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``PORT_SCAN_CHAINS``, ``PORT_SCAN_CHAINS``
     - Scan

The crossbar sends no header to a partition without a credit, so ``xin_valid`` never finds the input FIFO full. The register bus sends a partition at most one request at a time and waits for its response.

Ingress and egress
------------------

Each ingress stream has its own skid buffer of two headers. A stream asks the crossbar for its destination port only once both words of its oldest header are held, so a gap between the two words on ``ing<i>_*`` never splits a header. The crossbar grants each port one whole header at a time, round robin over the streams whose oldest header is for that port, and only while it holds a credit for that port. The two words of a granted header travel back to back to the port.

Headers from one stream to one port leave that port in order within their class. Where two or more streams send to one port, the order between their headers is decided by the round robin and is otherwise free.

Each port takes one header every two cycles from a stream that feeds it alone, and sends one header every two cycles while ``egr<p>_ready`` stays high. The exception is B0 and C0 under sustained bank conflicts, where a port sends two headers in three slots (three cycles a header). Four streams bring at most two headers a cycle into the block.

The idle latency is counted from the rising edge that takes word 0 at an ingress port to the first rising edge at which ``egr<p>_valid`` is high with that word, with every queue empty and every ready high. It is at most 14 cycles.

Queues, admission and dequeue
-----------------------------

Each port has 256 cells of one header each, in two banks of 128. It keeps a first-in first-out queue for each class.

A header that reaches the head of the input FIFO is admitted or dropped. For its class ``c`` with headroom ``R[c]``, watermark ``W[c]`` and stored count ``N[c]``, let the shared use be the sum over all classes of ``max(0, N - R)`` and the shared pool ``256 - sum(R)``. The header is dropped when any of these holds:

- ``N[c] >= max(W[c], R[c])``;
- ``N[c] >= R[c]`` and the shared use is at least the shared pool;
- no cell of the port is free.

A dropped header is counted in ``DROP_COUNT[c]`` and leaves the input FIFO like an admitted one, returning its credit. A class below its headroom never loses a header while the sum of headroom was unchanged since its count was last below its headroom. A cell freed by a dequeue counts as free for admission, and the class count falls, in the same cycle, so a class that is below its headroom because of a dequeue always finds its cell. The third case arises only after headroom was raised while the port held headers.

The dequeue sends the stored header of the highest class number that has one. A header leaves its cell when it is read into the egress FIFO, so a port whose egress is stopped holds up to 256 headers in its cells and up to three more whole headers in its egress FIFO and output register, besides word 1 of a header whose word 0 the egress has already taken. Within a class, headers leave in the order they were admitted. Each port starts at most one header every two cycles on its egress.

The enqueue of an admitted header waits only for a bank conflict, a slot in which the only bank with a free cell is the one that the dequeue reads. In A0 the dequeue wins every bank conflict, and the enqueue waits for the first slot without one. That wait has no short bound. It lasts as long as the dequeue keeps reading the only bank with free cells, which can be over a hundred slots after one bank has filled. In B0 and C0 an enqueue that has lost two conflicts in a row wins the next one, so it waits at most two slots. The dequeue then waits one slot each time the enqueue wins a conflict.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Enqueue and dequeue of one class in one slot
     - Both take place. The new header goes behind every header already admitted to the class. If the dequeued header was the last one stored, the new header becomes the head and is sent next.
   * - Bank conflict
     - In A0 the dequeue goes ahead and the enqueue waits for the first slot without a conflict, with no short bound on the wait. In B0 and C0 the enqueue waits at most two slots. After two lost conflicts in a row it wins the next one, and the dequeue waits that slot.
   * - Two or more streams with a header for one port
     - One whole header is granted at a time, round robin. Their order is free.
   * - Counter increment in the cycle of a software read
     - The read returns the count before or after that increment, either is allowed. No increment is lost.
   * - Configuration write while headers are admitted
     - A header whose admission is decided in the cycle the new value is stored may use the old or the new value. Every header admitted after the write response uses the new value.
   * - AXI read and write waiting together
     - Both complete, one at a time. Their order is free. The slave alternates between them, so neither waits for more than one access of the other kind. A read never waits for a write response that the master has not taken, nor a write for a read response.
   * - Write address and write data apart
     - Either may come first. The slave holds the one that came and starts the write when it has both.
   * - Reset of either domain during a transfer
     - See Resets below.

Registers
---------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. The low two address bits are ignored. Writes apply ``s_axi_wstrb`` per byte to read-write fields. Response codes are OKAY (0), SLVERR (2) and DECERR (3). Read data is 0 with any error.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Region
   * - ``0x0000`` to ``0x0FFF``
     - Top registers
   * - ``0x1000 + 0x1000 * p``, ``p`` = 0 to 7
     - Registers of port ``p`` (``u_port<p>``), 4 KB each
   * - ``0x9000`` to ``0xFFFF``
     - Unused, DECERR

.. list-table:: Top registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x48514D02``
     - [31:8] block identifier ``0x48514D``, [7:0] revision (``0x00`` in A0 and B0, ``0x02`` in C0)
   * - ``0x004``
     - ``CONFIG``
     - RO
     - 
     - [3:0] ``NUM_CLASSES``, [7:4] ports (8), [11:8] streams (4), [31:12] read 0
   * - ``0x010 + 4 * i``, ``i`` = 0 to 3
     - ``ING_HEADERS[i]``
     - RO
     - 0
     - Headers taken from ingress stream ``i``, counted when its word 1 is taken, 32 bits, wraps

.. list-table:: Port registers (offset inside the port's region)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000 + 4 * c``
     - ``CLASS_CFG[c]``
     - RW
     - ``0x0100_0000``
     - [8:0] headroom ``R``, [24:16] watermark ``W``, other bits read 0
   * - ``0x040 + 4 * c``
     - ``ENQ_COUNT[c]``
     - RO
     - 0
     - Headers admitted to class ``c``, 32 bits, wraps
   * - ``0x080 + 4 * c``
     - ``DEQ_COUNT[c]``
     - RO
     - 0
     - Headers of class ``c`` taken on the egress stream (C0), or read out of the banks (A0, B0), 32 bits, wraps
   * - ``0x0C0 + 4 * c``
     - ``DROP_COUNT[c]``
     - RO
     - 0
     - Headers of class ``c`` dropped, 32 bits, wraps
   * - ``0x100 + 4 * c``
     - ``OCCUPANCY[c]``
     - RO
     - 0
     - [8:0] cells held by class ``c``: counted from its admission until its cell is free again
   * - ``0x120``
     - ``CELLS_USED``
     - RO
     - 0
     - [8:0] cells held in the port, counted as for ``OCCUPANCY``

``c`` runs from 0 to ``NUM_CLASSES - 1``. An address in a used region that names no register, or a class at or above ``NUM_CLASSES``, gives DECERR. A write to a read-only register gives SLVERR and changes nothing. DECERR is judged first, then SLVERR, so a write with no strobe set to an unmapped or read-only address still gets its error.

A write to ``CLASS_CFG[c]`` that would make the sum of headroom over all classes exceed 256 is refused with SLVERR and changes nothing. A write with no strobe set changes nothing and answers OKAY.

The counters are exact once the port has been idle for 32 cycles. In C0, ``DEQ_COUNT[c]`` counts a header when its word 1 is taken on the port's egress stream (``egr<p>_valid``, ``egr<p>_ready`` and ``egr<p>_last`` high), under the class that the word carries on ``egr<p>_class``. The count changes one edge after the edge that takes the word. While the egress is stopped, the headers held in the egress FIFO and output register (up to three whole headers, besides word 1 of a header whose word 0 the egress has already taken) are not counted. In A0 and B0, ``DEQ_COUNT`` counts a header when it is read out of its bank, a few cycles before it appears on the egress stream, so it includes the headers held there. With ``NUM_CLASSES`` below 8, a header that leaves with a class at or above ``NUM_CLASSES`` is not counted in C0.

Resets
------

Both resets are synchronous and active low. Each is registered at its port. ``rst_n`` must be held low over at least six rising edges of ``clk``, and ``axi_rst_n`` over at least two rising edges of ``axi_clk`` ("HQM specification", sections "Core reset" and "AXI reset"). The core reset is stretched inside the block, and every core unit, the partitions included, leaves reset at the same edge. Counted from the edge that first samples ``rst_n`` high (S), the first transfer can be taken at S+21.

No port accepts a transfer while the logic behind it is in reset. ``ing<i>_ready`` and ``egr<p>_valid`` are low while the core logic is in reset, and every AXI ready output is low while either domain is in reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Core reset alone
     - Every queue is emptied and the tables, configuration and counters of the top and of every port return to their reset values. Headers in flight are lost. The ingress and egress pipes must take the same core reset, so every stream restarts at a header boundary on both sides. A register access already waiting on the core side completes with SLVERR. The AXI ready outputs stay low until the core logic leaves reset.
   * - AXI reset alone
     - The AXI state is dropped and traffic continues. A register access already on the core side completes there and its response is discarded. The AXI ready outputs stay low after the reset until the core side is idle, so the first access after the reset never takes a stale response.
   * - Both together
     - Both outcomes above.
   * - First access after a reset
     - An AXI access presented in the first ``axi_clk`` cycle in which the ready outputs are high again is served normally. A header presented in the first cycle in which ``ing<i>_ready`` is high again is taken normally.

The AXI slave and the core side pass each register access by a four-phase level handshake: the request level is held with its address and data until the acknowledge level rises, then both return to low before the next access. A third level from the core side is high while an access is under way there. After either reset, no access starts until all three levels are low, because after an AXI reset alone a low acknowledge does not show that the core side has finished.

Clock requirements at integration
---------------------------------

``axi_clk`` must be ``clk`` divided by two with rising edges aligned. The arrival of ``axi_clk`` at its port may differ from that of ``clk`` at its port by at most 10 ps, at every corner. The block's timing constraints add this 10 ps to the setup and hold uncertainty of every path between the two clocks.
