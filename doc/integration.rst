HQM integration notes
=====================

HQM is delivered as one hardened block, ``hqm``, for each of the eight slices of the switch. It sits between the ingress and egress pipes of its slice, which is why its outline is long and narrow (6:1, 1,204.848 x 200.610 um). Inside it are eight copies of the partition ``hqm_port`` (``u_port0`` to ``u_port7``, west to east), each 136.728 x 144.720 um. Ports, registers and behaviour are given in "HQM interface", and the design in "HQM specification".

Two revisions are delivered. A0 is built from ``rtl/``. B0 is an ECO on the routed A0 partition ("HQM specification", section "ECO for B0"). The B0 top is the A0 top with the B0 partition in its eight places: the top's netlist, placement and wiring are the same, and only the partition's views and layout change.

Views
-----

``make handoff`` writes the views of both revisions, ``make handoff-a0`` and ``make handoff-b0`` one each. Each revision gets a folder ``build/handoff/<revision>`` (``HANDOFF_OUT``) with ``hqm/`` for the block and ``hqm_port/`` for the partition. The databases they come from are set by ``HANDOFF_A0_TOP``, ``HANDOFF_A0_PORT`` and ``HANDOFF_B0_PORT`` (``build/hqm``, ``build/hqm_port`` and ``build/b0/hqm_port`` by default). The partition's views are needed only for flat timing across the hierarchy.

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

``rst_n`` (core) and ``axi_rst_n`` (AXI) are synchronous and active low, each registered at its port in its own clock's domain. Each can be asserted alone. The block's registers have no asynchronous reset, so each reset must be held low over at least one rising edge of its clock while that clock runs.

Inside the block the core reset is stretched by 16 cycles and reaches every core unit, the partitions included, after the same number of register stages. Every core unit leaves reset 19 cycles after the first edge at which the port register holds ``rst_n`` high, and the first transfer can be taken one cycle later ("HQM specification", section "Core reset").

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
