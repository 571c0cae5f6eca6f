HQM integration notes
=====================

HQM is delivered as one hardened block, ``hqm``, for each of the eight slices of the switch. It sits between the ingress and egress pipes of its slice, which is why its outline is long and narrow (6:1, 1,204.848 x 200.610 um). Inside it are eight copies of the partition ``hqm_port`` (``u_port0`` to ``u_port7``, west to east), each 136.728 x 144.720 um. Ports, registers and behaviour are given in "HQM interface", and the design in "HQM specification".

Three revisions are delivered. A0 is built from ``rtl/``. B0 is an ECO on the routed A0 partition ("HQM specification", section "ECO for B0"). The B0 top is the A0 top with the B0 partition in its eight places: the top's netlist, placement and wiring are the same, and only the partition's views and layout change. C0 is a metal-only change on B0 at both levels ("HQM specification", section "Revision C0").

Views
-----

``make handoff`` writes the views of the three revisions, ``make handoff-a0``, ``make handoff-b0`` and ``make handoff-c0`` one each. Each revision gets a folder ``build/handoff/<revision>`` (``HANDOFF_OUT``) with ``hqm/`` for the block and ``hqm_port/`` for the partition. The databases they come from are set by ``HANDOFF_A0_TOP``, ``HANDOFF_A0_PORT`` and ``HANDOFF_B0_PORT`` (``build/hqm``, ``build/hqm_port`` and ``build/b0/hqm_port`` by default). The partition's views are needed only for flat timing across the hierarchy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``hqm/hqm.gds``
     - Full layout with the eight partitions merged
     - A0: the top's own GDS, streamed at finishing from its DEF with the partition's and the kit's cell GDS. B0: the A0 top's DEF streamed again in the same way with the B0 partition's GDS.
   * - ``hqm/hqm.lef``
     - Abstract: outline, signal pins, supply pins, blockages
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed top (``flow/handoff.tcl``)
   * - ``hqm/hqm_<corner>.lib``
     - Timing model at ``slow``, ``typical`` and ``fast``
     - ``write_timing_model``, one session a corner, with the kit's libraries and the partition's model of that corner and revision
   * - ``hqm/hqm.v``
     - Routed netlist without filler and tap cells. It instantiates ``hqm_port`` eight times.
     - The top's finishing stage
   * - ``hqm/hqm_<corner>.spef``
     - Parasitics of the routed top, partitions excluded
     - Extracted at finishing with the kit's RC rules
   * - ``hqm/hqm_func.sdc``, ``hqm/hqm_shift.sdc``
     - Constraints of each mode, in ps and fF
     - ``write_sdc`` after the block's own constraints are read on the routed top
   * - ``hqm_port/hqm_port.lef``
     - Abstract of the partition
     - The partition's views stage, copied
   * - ``hqm_port/hqm_port_<corner>.lib``
     - Timing model of the partition at each corner
     - The partition's views stage, one session a corner, copied
   * - ``hqm_port/hqm_port.v``, ``hqm_port/hqm_port_<corner>.spef``
     - Routed netlist and parasitics of the partition
     - The partition's finishing stage, copied

Notes on how the views are made:

- Each timing model is written in a session of its own. With several corners loaded, every model takes the slow corner's clock-to-output, which would hide hold misses at the chip.
- The timing models are written from ``constraints/hqm.func.sdc`` with the driving cells left out (the constraints read ``port_drivers`` as 0), so each arc holds the block's own delay and no input driver. The SPEF is read again after the constraints, because a load set after it is otherwise timed wrongly.
- The kit has one set of RC rules (a single density model in ``rcx_patterns.rules``), so one extraction stands for every corner. The SPEF is copied once per corner so that each corner names its own file. A kit with corner rules would need one ``extract_parasitics -ext_model_file`` per corner in the finishing stage.
- The SDC files are written after the clock tree is propagated, so each port budget names the register nearest the mean clock arrival as its reference pin. They need only the netlist, and unlike the timing models they keep the driving cells and loads that sign-off used.
- B0 is handed off only when its partition's abstract is the same as A0's, pins, outline and blockages alike, because the top's database holds the A0 abstract (see `Revisions`_).

Every view is read back in fresh sessions before the hand-off is complete (``logs/check.txt`` of each revision). The abstracts are read with ``read_lef``. The partition's netlist is linked with the SRAM abstracts, read with its SPEF at each corner and timed with its own constraints. The top's netlist is linked with the partition's abstract, read with the partition's models, its SPEF at each corner and each handed-off SDC, and timed. The top's model is placed in a wrapper and timed at each corner, and the GDS is read and held to the abstract's outline.

The A0 views were made and checked from the databases of ``runs/release-1.rst``, the clean checkout's build of commit ``d7befc1``, by ``make handoff-a0`` with ``HANDOFF_A0_TOP`` and ``HANDOFF_A0_PORT`` pointed at them and ``HANDOFF_OUT`` outside the repository. It took under two minutes, and a second run found nothing to redo. Release 1.0 (``runs/release-1.0.rst``) rebuilt both revisions from a clean checkout, and ``make handoff`` there wrote the same 40 view files, byte for byte.

.. list-table:: A0 views read back (release-1 databases)
   :header-rows: 1

   * - View
     - Size
     - Read back
   * - ``hqm.gds``
     - 300.3 MB
     - top cell ``hqm``, 257 cells, drawn 1,204.848 x 200.610 um, 8 copies of ``hqm_port``
   * - ``hqm.lef``
     - 0.61 MB
     - 1,204.848 x 200.610 um, 3,853 pins (3,851 signal, ``VDD``, ``VSS``)
   * - ``hqm_slow.lib``, ``_typical``, ``_fast``
     - 9.0, 9.4, 9.4 MB
     - 3,851 pins each, timed in a wrapper at its corner
   * - ``hqm.v``
     - 5.9 MB
     - 51,800 instances, 8 partitions, 3,851 ports
   * - ``hqm_<corner>.spef``
     - 217.0 MB each
     - every driver annotated but 13 full-adder carry outputs that drive no load
   * - ``hqm_func.sdc``, ``hqm_shift.sdc``
     - 1.75 MB each
     - 2 clocks, read without a warning
   * - ``hqm_port.lef``
     - 0.11 MB
     - 136.728 x 144.720 um, 688 pins
   * - ``hqm_port_<corner>.lib``
     - 1.65 to 1.71 MB
     - 686 pins each
   * - ``hqm_port.v``
     - 2.9 MB
     - 21,490 instances, 686 ports
   * - ``hqm_port_<corner>.spef``
     - 27.1 MB each
     - every driver annotated but 7 full-adder carry outputs and descriptor read bits 29 to 31, which drive no load

.. list-table:: Timing of the handed-off views as read back (A0; estimates, typical-only SRAM views)
   :header-rows: 1

   * - Design and constraints
     - Setup WNS at slow
     - Hold WNS at fast
   * - ``hqm_port``, its own ``func`` constraints
     - +123.9 ps
     - +11.9 ps
   * - ``hqm``, ``hqm_func.sdc``
     - +19.7 ps
     - +8.8 ps
   * - ``hqm``, ``hqm_shift.sdc``
     - +5,367 ps
     - +8.8 ps

Sign-off read +126.8 ps and +11.2 ps for the partition and +16.9 ps and +8.6 ps for the top, over both modes (``release-1``). The read-back differs because it times the top with the partition's models and takes the partition in functional mode alone. Only sign-off's figures count.

Pin map
-------

Every signal pin of the block is on M5 on the north and south edges, or on M4 on the west edge. None is on the east edge. Positions are from the west (x) and south (y) die edges, in um.

.. list-table:: North edge
   :header-rows: 1

   * - Ports
     - Pins
     - x
   * - ``ing0_*``
     - 281
     - 401.7 to 498.3
   * - ``ing1_*``
     - 281
     - 503.1 to 599.7
   * - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - 601.4, 602.5, 603.4
   * - ``ing2_*``
     - 281
     - 604.4 to 673.0
   * - ``ing3_*``
     - 281
     - 705.9 to 771.6
   * - ``scan_in``, ``scan_out`` bits 0 to 23 (the top's chains)
     - 48
     - 5.0 to 1,102.5, chain 0 westmost
   * - ``scan_in``, ``scan_out`` of chains 0 to 9 of ``u_port<p>``
     - 20 a partition
     - over the partition, 49.3 + 146.88 ``p`` to 161.8 + 146.88 ``p``

.. list-table:: South edge
   :header-rows: 1

   * - Ports
     - Pins
     - x
   * - ``egr<p>_*``
     - 280 a port
     - under ``u_port<p>``, 36.3 + 146.88 ``p`` to 170.4 + 146.88 ``p``
   * - ``scan_in``, ``scan_out`` of chains 10 to 19 of ``u_port<p>``
     - 20 a partition
     - under the partition, 48.9 + 146.88 ``p`` to 154.9 + 146.88 ``p``

.. list-table:: West edge
   :header-rows: 1

   * - Ports
     - Pins
     - y
   * - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
     - 116
     - 5.1 to 172.7

The egress pins sit straight under the partition pins that they are wired to, and the pin placer ordered the ingress pins inside each stream's group, so the bits of a bus are not in order along the edge. ``hqm.lef`` gives every pin's position, and ``hqm_port.lef`` those of the partition. The partition has its ``rb_*``, ``xin_*``, ``clk``, ``rst_n``, ``scan_en`` pins and scan chains 0 to 9 on its north edge, and its ``eg_*`` pins and scan chains 10 to 19 on its south edge. Partition scan chain ``c`` of ``u_port<p>`` is block bit 24 + 20 ``p`` + ``c``.

The supply pins ``VDD`` and ``VSS`` are M7 straps 0.544 um wide, running north to south over the whole block, one pair every 10.816 um. The partitions have theirs on M6, under the block's M7 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, scan shift
     - Reaches
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - every unit but the AXI slave, and every partition
   * - ``axi_clk``
     - 2.222 ns, ``clk`` divided by two with rising edges aligned
     - 10 ns
     - the AXI4-Lite slave

The two clocks are synchronous. Every path between them is timed, and the block has no synchronizer, so the chip must not treat them as asynchronous or add a clock group between them. Their arrivals at the block's two clock ports may differ by at most 10 ps, at every corner ("HQM interface", section "Clock requirements at integration"). The block's constraints count this 10 ps into the uncertainty of every path between the clocks, which is 43 ps for setup and 18 ps for hold there against 33 ps and 8 ps inside each clock.

The block's own clock tree puts ``clk`` 464.7 ps after its port at the latest register at SS (``release-1.2``). The timing models carry each clock's insertion delay, so the chip balances its tree against the models and not against a zero-latency block.

Port budgets
------------

Each budget is the delay the chip may use outside the block, on inputs and on outputs alike, counted from the mean clock arrival at the block's registers. The minimum delay outside is taken as 0 for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ps)
   * - ``ing*``, ``rst_n``
     - ``clk``
     - 500
   * - ``egr*``
     - ``clk``
     - 444
   * - ``s_axi_*``, ``axi_rst_n``
     - ``axi_clk``
     - 1,111
   * - ``scan_en``, ``scan_in``, ``scan_out``, functional mode
     - ``clk`` (``axi_clk`` for chain 0)
     - 444
   * - ``scan_en``, ``scan_in``, ``scan_out``, scan shift
     - ``clk`` (``axi_clk`` for chain 0)
     - 4,000

``rst_n`` comes from the chip's reset logic beside the ingress pipes and takes their budget, and ``axi_rst_n`` takes the AXI budget. In functional mode the scan ports get 444 ps so that no port is left unconstrained, although they carry no functional traffic. Each input is timed as driven by ``BUFx4_ASAP7_75t_R`` and each output with a 4 fF load. The stream and AXI budgets hold in scan shift too.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are synchronous and active low, each registered at its port in its own clock's domain. Each can be asserted alone. The block's registers have no asynchronous reset, so each reset acts only at rising edges of its running clock. ``rst_n`` must be held low over at least six rising edges of ``clk``, and ``axi_rst_n`` over at least two rising edges of ``axi_clk`` ("HQM specification", sections "Core reset" and "AXI reset").

Inside the block the core reset is stretched by 16 cycles and reaches every core unit, the partitions included, after the same number of register stages. Counted from the edge that first samples ``rst_n`` high (S), every core unit leaves reset after edge S+19, and the first transfer can be taken at S+21 ("HQM specification", section "Core reset").

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Every queue is emptied and the tables, configuration and counters of the top and of every port return to their reset values. Headers in flight are lost. ``ing<i>_ready`` and ``egr<p>_valid`` are low until the core leaves reset. A register access waiting on the core side completes with SLVERR, and the AXI ready outputs stay low until the core leaves reset.
   * - ``axi_rst_n``
     - The AXI slave's state is dropped and header traffic continues. A register access already on the core side completes there and its response is discarded. The AXI ready outputs stay low after the reset until the core side is idle, so the first access never takes a stale response.

The ingress and egress pipes of the slice must take the same core reset as ``rst_n``. Each stream then restarts at a header boundary on both sides of the block, because a core reset drops the headers in flight. "HQM interface", section "Resets", gives both resets together and the first access after each.

Scan
----

``scan_en`` is high only in scan shift and must be held low in functional mode. Scan shift runs both clock ports at 100 MHz. The block has 184 chains, each loaded through ``scan_in[n]`` and unloaded on ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Length (A0, ``release-1``)
   * - 0
     - the top's ``axi_clk`` flops
     - ``axi_clk``
     - 165
   * - 1 to 23
     - the top's ``clk`` flops
     - ``clk``
     - up to 383
   * - 24 + 20 ``p`` to 43 + 20 ``p``
     - chains 0 to 19 of ``u_port<p>``
     - ``clk``
     - 353 to 354

No chain mixes the two clocks and none is longer than 400 flops. Clock gates take ``scan_en`` on their test enable, so every flop shifts. Every chain of both levels was shifted in simulation in ``release-1``. B0 adds its two flops to chain 15 of each partition, which then holds 355 flops, and every B0 chain was shifted in simulation too (``runs/eco-b0-1.rst``).

Power
-----

The SRAMs have typical Liberty views only, so every power figure below is an estimate. Sign-off takes the activity from the testbench's workload run on the final netlist.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``hqm_port``, each
     - ``hqm`` own logic
     - Block
     - Static IR drop, partition and top
     - Run
   * - A0
     - 32.28 mW (SRAMs 25.87, leakage 0.66)
     - 26.04 mW (leakage 0.04)
     - 284.32 mW
     - 0.30% and 1.48% (10.3 mV)
     - ``release-1.2``
   * - B0
     - 32.29 mW
     - the A0 top's own cells, unchanged
     - 284.38 mW
     - 0.30% and 1.48% (10.3 mV)
     - ``release-1.2``

The static IR limit of 3% per rail is shared between the levels, because their drops add: 1.5% inside each partition and 1.5% in the top's grid, counted from the block's M7 supply pins ("HQM specification", section "Power"). For the IR check each 256x128 SRAM draws 3 mW and each 256x32 1 mW, and the top loads each partition with its own sign-off power at its M6 pins. At A0 the worst drops of the two levels add up to at most 1.78% (12.4 mV of 0.7 V), although the two worst spots need not lie over each other. Where the chip counts the same 3% limit from its bumps to the cells, its own grid must therefore keep the static drop at the block's M7 pins within 1.22% (about 8.6 mV) at this power, which is an estimate. By budget rather than by measurement the block takes the whole 3%, and the chip's grid then needs a limit of its own.

The block routes up to M7, and the partitions up to M6. The abstract blocks M1 to M7 over the whole outline, so the chip routes over the block on M8 and above and connects its grid to the M7 straps from M8.

Revisions
---------

A0 and B0 have the same ports, pins, outline, clock tree and power grid, so B0 has the same abstract as A0 and drops into the same place. They differ in one rule inside each partition. In A0 a dequeue always wins a bank conflict. In B0 an enqueue that has lost two conflicts in a row wins the next one. The loss count is not visible at the ports or in the registers. Each revision has its own partition views, its own top timing models and GDS, and the same top netlist, SPEF, SDC and abstract.

``make handoff-b0`` holds B0 against A0 at the ports and registers before it completes, and writes the result to ``logs/compare.txt``. The run on the B0 partition of ``runs/eco-b0-1.rst`` found no difference:

.. list-table::
   :header-rows: 1

   * - Compared
     - How
     - B0 result
   * - Partition pins
     - every pin's direction, layer and shapes in the two abstracts
     - same, 688 pins
   * - Partition outline and blockages
     - the two abstracts whole, comments aside
     - same
   * - Partition timing model pins
     - names and directions in the slow models
     - same, 701 pins and buses
   * - Partition netlist ports
     - names, directions and widths of ``hqm_port``
     - same, 27 ports
   * - Register map and block ports
     - the RTL files that set them (``hqm.sv``, ``hqm_port.sv``, ``hqm_pkg.sv``, the register files, the register bus and the AXI slave) are the same in ``rtl/`` and in the B0 copy
     - same; only ``hqm_bank_ctrl.sv`` differs

A missing B0 file stops ``make handoff-b0`` at its start with the name of that file.

C0 is a metal-only change on B0 at both levels: its cells, their places and the fill are B0's, and only wiring changes. Two things differ at the ports and registers. ``DEQ_COUNT[c]`` counts a header when its word 1 is taken on the egress stream, and ``ID`` reads ``0x48514D02``. ``make handoff-c0`` holds C0 against B0 like B0 against A0, and fails unless the pins, outline, timing model pins and netlist ports are the same and exactly the two register files that carry those changes differ (``hqm_pkg.sv`` and ``hqm_port.sv``). C0 has its own top netlist, SPEF and GDS, since the top's change reads the identifier.

Spare cells
-----------

Each level carries clusters of spare cells for metal-only changes ("HQM specification", section "Metal-only changes"). A partition cluster holds three ``INVx2``, one ``BUFx2``, three ``NAND2x1``, three ``NOR2x1``, one ``AOI21x1``, one ``OAI21x1`` and one ``XOR2xp5`` (all LVT), two ``SDFHx1`` (RVT) and a ``TIEHIx1`` and ``TIELOx1``. A top cluster holds three ``INVx3``, two ``BUFx4f``, four ``NAND2x1p5``, four ``NOR2x1p5``, one ``AOI21x1``, one ``OAI21x1``, one ``XOR2x1``, the two ties and two ``SDFHx1``. A spare is named ``spare_<cluster>_<role>_<index>`` (``spare_c07_nand2_1``, ``spare_c07_flop_0``), and its cluster's tie-low net ``spare_<cluster>_tie_low``. Every spare input is tied low, except the flops' clocks, which are on an ungated leaf of ``clk`` (``axi_clk`` at ``c01`` of the top). Where no flop of an ungated leaf stands within 20 um of a top cluster, its flops hang on a clock branch of their own: ``clkbuf_spare_<cluster>_driver`` (``BUFx16f``) beside the nearest such flop and on its leaf, ``clkbuf_spare_<cluster>_repeater`` at the corner of a branch longer than 180 um, and ``clkbuf_spare_<cluster>_cluster`` (``BUFx4``) in the cluster, which drives the net ``clknet_spare_<cluster>``. A branch flop is clocked about 80 ps after the tree's mean at SS, so a change that uses one times it with that latency. No spare is on a scan chain, and every output is open.

The partition has 25 clusters (425 cells, 2.0% of its 21,376 placed cells) and the top 42 (840 cells, 1.8% of 45,548, with 19 clock branches of 39 buffers). Every cell of the partition lies within 25.3 um of a spare gate and 25.9 um of a spare flop (``make spares-port``), and every cell of the top within 54.4 um of a spare gate and 55.3 um of a spare flop (``make spares-top``). The tables give each cluster's centre, as the spare stage placed it for release 1.3 (``flow/spares.tcl`` writes them to ``spares.txt`` in each level's build folder); its cells stand within about 4 um of it.

.. list-table:: Spare clusters of hqm_port (partition coordinates)
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
     - Placed for
   * - ``c00``
     - 66.5
     - 89.8
     - the control column (bank choice)
   * - ``c01``
     - 33.9
     - 130.1
     - the register block
   * - ``c02``
     - 66.0
     - 6.1
     - the egress output register
   * - ``c03``
     - 58.1
     - 125.9
     - cover
   * - ``c04``
     - 61.9
     - 66.1
     - cover
   * - ``c05``
     - 106.0
     - 125.8
     - cover
   * - ``c06``
     - 106.1
     - 10.0
     - cover
   * - ``c07``
     - 17.9
     - 126.0
     - cover
   * - ``c08``
     - 22.1
     - 10.0
     - cover
   * - ``c09``
     - 74.0
     - 125.9
     - cover
   * - ``c10``
     - 126.0
     - 134.1
     - cover
   * - ``c11``
     - 42.0
     - 18.4
     - cover
   * - ``c12``
     - 86.0
     - 18.0
     - cover
   * - ``c13``
     - 82.0
     - 141.8
     - cover
   * - ``c14``
     - 50.1
     - 126.1
     - cover
   * - ``c15``
     - 122.0
     - 13.9
     - cover
   * - ``c16``
     - 53.9
     - 89.5
     - cover
   * - ``c17``
     - 109.9
     - 118.1
     - cover
   * - ``c18``
     - 6.0
     - 134.1
     - cover
   * - ``c19``
     - 22.0
     - 81.9
     - cover
   * - ``c20``
     - 54.0
     - 50.1
     - cover
   * - ``c21``
     - 110.0
     - 86.0
     - cover
   * - ``c22``
     - 6.0
     - 18.0
     - cover
   * - ``c23``
     - 110.0
     - 37.9
     - cover
   * - ``c24``
     - 54.0
     - 37.9
     - cover

.. list-table:: Spare clusters of hqm (block coordinates)
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
     - Placed for
   * - ``c00``
     - 152.3
     - 172.9
     - the top registers' read data
   * - ``c01``
     - 17.3
     - 162.4
     - the AXI slave
   * - ``c02``
     - 47.5
     - 167.3
     - the register-bus root
   * - ``c03``
     - 697.6
     - 187.6
     - cover, strip
   * - ``c04``
     - 592.5
     - 187.4
     - cover, strip
   * - ``c05``
     - 492.6
     - 182.3
     - cover, strip
   * - ``c06``
     - 792.5
     - 177.4
     - cover, strip
   * - ``c07``
     - 407.5
     - 172.4
     - cover, strip
   * - ``c08``
     - 1047.6
     - 167.4
     - cover, strip
   * - ``c09``
     - 252.5
     - 167.5
     - cover, strip
   * - ``c10``
     - 952.3
     - 167.4
     - cover, strip
   * - ``c11``
     - 852.5
     - 172.5
     - cover, strip
   * - ``c12``
     - 647.5
     - 157.5
     - cover, strip
   * - ``c13``
     - 537.5
     - 157.5
     - cover, strip
   * - ``c14``
     - 752.5
     - 157.5
     - cover, strip
   * - ``c15``
     - 347.5
     - 177.5
     - cover, strip
   * - ``c16``
     - 1137.5
     - 152.6
     - cover, strip, clock branch
   * - ``c17``
     - 447.5
     - 157.5
     - cover, strip
   * - ``c18``
     - 1127.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c19``
     - 972.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c20``
     - 102.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c21``
     - 702.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c22``
     - 837.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c23``
     - 262.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c24``
     - 557.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c25``
     - 392.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c26``
     - 997.5
     - 177.5
     - cover, strip
   * - ``c27``
     - 192.5
     - 177.5
     - cover, strip
   * - ``c28``
     - 467.5
     - 2.7
     - cover, egress band, clock branch
   * - ``c29``
     - 177.5
     - 2.7
     - cover, egress band, clock branch
   * - ``c30``
     - 1057.5
     - 2.7
     - cover, egress band, clock branch
   * - ``c31``
     - 92.5
     - 177.5
     - cover, strip
   * - ``c32``
     - 617.5
     - 2.7
     - cover, egress band, clock branch
   * - ``c33``
     - 887.5
     - 177.5
     - cover, strip
   * - ``c34``
     - 1197.5
     - 2.8
     - cover, egress band, clock branch
   * - ``c35``
     - 1172.5
     - 177.5
     - cover, strip, clock branch
   * - ``c36``
     - 27.5
     - 32.5
     - cover, AXI region, clock branch
   * - ``c37``
     - 767.5
     - 2.7
     - cover, egress band, clock branch
   * - ``c38``
     - 907.5
     - 2.7
     - cover, egress band, clock branch
   * - ``c39``
     - 322.5
     - 2.7
     - cover, egress band, clock branch
   * - ``c40``
     - 312.5
     - 177.5
     - cover, strip
   * - ``c41``
     - 1107.5
     - 177.5
     - cover, strip

C0 uses 37 spares of each partition (4 flops) and 11 of the top, listed in ``runs/eco-c0-1.rst``. The four spare flops that C0 uses hold state in every partition and are not on a scan chain, so they are not covered by scan test.

Metal-only change
~~~~~~~~~~~~~~~~~

A change on the latest revision W makes revision X like this:

1. Write the RTL change as ``eco/<x>.patch`` on W's RTL copy and the bench's change as ``eco/<x>_tb.patch`` on W's bench, and copy the ``rtl-c0``, ``tb-c0`` and ``synth-*-c0`` rules of ``eco/c0.mk``. Show the bench passing on X and failing on W.
2. Synthesize X at each level it changes. ``eco/c0_patch.py`` shows how to find the change: the registers whose next state differs, the nets of W that the change reads, found by simulation, the loads that must move, and the new logic as NAND2, NOR2, inverters, buffers and spare flops. The patch must simulate equal to X at every register, and where the change reads few registers it is held to X over its full truth table.
3. Run the layout stage (``eco/c0_layout.tcl``) on W's routed database. It fails if any cell is added, removed, moved or resized, or if the router leaves a marker. Read ``eco_paths.rpt``: each used spare's worst setup and hold path. A hold miss needs spare buffers as delay in the patch, since no hold cell can be added.
4. Give X a sign-off configuration like ``signoff/hqm_port-c0.toml`` whose ``[frozen]`` table keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against W's final DEF, with ``cells_added``, ``cells_removed`` and ``cells_moved`` at most 0, and run it with the project's checks (``spares-*``, ``scan-sim-*``, ``targets-*``, flat timing).
5. Extend ``make handoff`` with X and name the specified differences in its comparison with W.

If a gate of the change finds no spare of its kind close enough for its timing, the clusters are changed in the base, not the rules of the change.

What the views leave out
------------------------

- The SRAMs have a typical Liberty view only. Their delays carry a 10% derate each way at every corner, so every arc of the partition's models, and every arc of the block's models that passes through a partition, is an estimate.
- The timing models are of functional mode, with ``scan_en`` held low. Scan shift is timed only with the netlist, SPEF and ``hqm_shift.sdc``.
- The timing models carry no power. Power is given in these notes instead.
- One SPEF stands for all three corners, so wire RC does not change from corner to corner.
- The typical corner's views were made, but sign-off judges only SS and FF, so the typical views were read back here and never judged.
- The GDS has no layout inside the SRAMs, which the kit does not provide. They are empty cells, and sign-off drew them from their LEF pins. DRC ran on 42 of the partition's 210 windows and 509 of the top's 2,541 (``release-1``).
- Static IR drop is analysed. Dynamic drop and electromigration are not.
- The read-back above shows that each view loads and times. It does not repeat sign-off or the flat timing across the hierarchy.
