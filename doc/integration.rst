HQM integration notes
=====================

HQM is delivered as one hardened block, ``hqm``, for each of the eight slices of the switch. It sits between the ingress and egress pipes of its slice, which is why its outline is long and narrow (6:1, 1,204.8 x 200.6 um). Inside it are eight copies of the partition ``hqm_port``. Ports, registers and behaviour are given in "HQM interface", and the design in "HQM specification".

Pin edges
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``ing<i>_*``
     - north, middle third, one group per stream, stream 0 westmost
   * - ``egr<p>_*``
     - south, under ``u_port<p>``
   * - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
     - west
   * - ``clk``, ``rst_n``
     - north, centre
   * - ``scan_in``, ``scan_out``
     - the edge nearest each chain

Clocks
------

- ``clk`` runs at 900 MHz and ``axi_clk`` is ``clk`` divided by two, with rising edges aligned.
- The two clocks must arrive at their ports at most 10 ps apart, at every corner. The block's constraints take this into account on every path between them.
- The block has no asynchronous crossing and no synchronizer, so the chip must not treat the two clocks as asynchronous.

Resets
------

- ``rst_n`` and ``axi_rst_n`` are synchronous and active low, each in its own clock's domain. Each can be asserted alone.
- The ingress and egress pipes of the slice must take the same core reset as ``rst_n``. Each stream then restarts at a header boundary on both sides of the block, because a core reset drops the headers in flight.
- While the core is in reset, ``ing<i>_ready`` and ``egr<p>_valid`` are low. While either domain is in reset, the AXI ready outputs are low.

Port budgets
------------

Each budget is the delay the chip may use outside the block, on inputs and on outputs alike, counted from the mean clock arrival at the block's clock port. The minimum delay outside is taken as 0 for hold.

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
   * - ``scan_en``, ``scan_in``, ``scan_out``, scan shift
     - ``clk``
     - 4,000

``rst_n`` comes from the chip's reset logic beside the ingress pipes and takes their budget. In functional mode the scan ports get 444 ps so that no port is left unconstrained, although they carry no functional traffic. Each input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output with a 4 fF load. The timing models are written without the input driver, so each arc holds only the block's own delay.

Views
-----

Each revision is delivered with views of the block and of its partition. The partition's views are needed only for flat timing across the hierarchy.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - LEF
     - Abstract: outline, pins, blockages, supply pins
   * - Liberty
     - Timing model at the slow, typical and fast corners
   * - Netlist
     - Verilog of the routed design. The block's netlist instantiates ``hqm_port`` eight times.
   * - SPEF
     - Parasitics of the routed design
   * - SDC
     - Functional and scan shift constraints
   * - GDS
     - Full layout. The block's GDS holds the partitions.

The SRAM macros have a typical Liberty view only, so the timing arcs of the block and of the partition rest partly on derated typical data and are estimates.

Scan
----

``scan_en`` is high only in scan shift and must be held low in functional mode. Scan shift runs at 100 MHz on both clock ports. The block has 184 chains (24 of the top and 20 for each partition) of at most 400 flops each, and no chain mixes the two clocks. "HQM interface" gives the bit order of ``scan_in`` and ``scan_out``.

Power and layers
----------------

- The block routes up to M7 and has its supply pins (``VDD``, ``VSS``) on M7 straps. The chip's grid connects from M8 upwards.
- Inside the block the partitions route up to M6 and have their supply pins on M6, under the block's M7 straps.
- The static IR drop inside the block is at most 3% per rail, counted from the block's M7 supply pins. The chip's own grid down to those pins is outside this figure.
- Each partition draws 13 mW in its SRAM macros as the IR analysis counts them, 104 mW for the block, plus logic and clock power from the sustained workload.

Revisions
---------

A0 and B0 have the same ports, pins, outline, clock tree and power grid, so B0 has the same abstract as A0 and drops into the same place. They differ in one rule inside each port. In A0 a dequeue always wins a bank conflict. In B0 an enqueue that has lost two conflicts in a row wins the next one. Each revision has its own Liberty, netlist, SPEF and GDS.
