top-place-1: first placement of the top level
=============================================

The top was floorplanned on its synthesized netlist with the routed partition's abstract: a die of 1,188.0 x 197.9 um (6.00:1), the partitions at x = 35.424 + 144.72 p um flush with the south core edge with 10.1 um channels, and a strip of 49.95 um. Each skid buffer is guided into the north part of the strip under its pin group, and each tap and register-bus stage into the south part over its partition. The grid has M5 and M6 straps in the strip and M7 straps over the whole die, joined to each partition's M6 supply pins.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at SS, ideal clocks
   * - Worst, allocator credit loop
     - +97.8 ps
   * - Lane, stream 3 to tap 0
     - +140.5 ps
   * - Lane, stream 0 to tap 7
     - +131.9 ps
   * - Register bus, stage 6 to 7 and 7 to 6
     - +652 ps, +645 ps
   * - Tap and register bus into ``u_port0``, ``u_port7``
     - at least +811 ps

- The lanes meet without a register stage (review finding R9), with about 130 ps to spare.
- The allocator was first held at the strip's centre by a guide. Its one-cycle credit loop from the tap 0 credit register then missed by 175 ps. Left free, the placer puts it where the loop meets.
- Placement added about 17,000 repeaters, for 41,589 placed cells. SLVT is 22% of them.
- Hold misses by 10.5 ps on scan inputs and is left to the clock tree stage.
- Global routing with the kit's 25% track derate leaves 317 tracks of overflow on 312 gcell edges, at most 4 on one edge. The busiest strip cut uses 68% of M4 and 59% of M6 (review finding R8). This overflow has to go before detailed routing.
- Placement timing moved between tries with the same settings: one try ended at -36 ps after the second repair pass. The figure above is one good result, not yet a robust one.
