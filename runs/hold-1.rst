hold-1: hold buffers found by class and cut at their causes
=============================================================

The layouts of ``port-signoff-3`` and ``top-route-3`` held 3,597 hold buffers in each partition and 13,220 at the top, about 42,000 in all, in a design of about 170,000 cells. ``make hold-classes-port`` and ``make hold-classes-top`` count a routed level's hold buffers by what they delay: a shift path (into a scan input), a path from an input port, to an output port, to a macro or partition pin, and the rest. Each buffer counts once, in the first of these classes that its chain reaches.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - ``hqm_port`` before
     - ``hqm_port`` after
     - ``hqm`` before
     - ``hqm`` after
   * - Shift paths
     - 2,472
     - 229
     - 2,707
     - 472
   * - From an input port
     - 900
     - 907
     - 3,297
     - 2,796
   * - To an output port
     - 0
     - 0
     - 6,013
     - 32
   * - To a macro or partition pin
     - 119
     - 95
     - 24
     - 82
   * - Lanes into the tap registers, and other logic
     - 48
     - 61
     - 1,077
     - 2,664
   * - Register to register
     - 58
     - 56
     - 102
     - 79
   * - All
     - 3,597
     - 1,348
     - 13,220
     - 6,125

"Before" is the layout of ``port-signoff-3`` and ``top-route-3``, "after" that of the release run (commit ``d7befc1``, ``release-1``).

Causes and fixes
----------------

Shift paths. The chains were stitched by location before the tree, so 4,710 of the partition's 7,045 links (6,478 of the top's) joined flops on different leaf buffers. A hold check between two leaves carries the 5% variation of both branches below their common buffer, while the clock skew between chain neighbours at FF was mostly within 2 ps either way. The 2,335 links on one leaf took one hold buffer between them, and the 4,710 links between leaves took 2,410. The clock tree stage now keeps each chain's flops and ends and orders the rest leaf by leaf (``flow/scan_order.tcl``), which leaves 505 links between leaves in the partition and 430 at the top. The chains' wire grew from 16,600 to 17,800 um in the partition and fell from 66,600 to 21,500 um at the top.

Margin. The partition repaired hold to 15 ps after the tree. Over the endpoints that the tree stage left within 10 ps of that margin, the loss from the placement estimate to the extracted routes was at most 8.7 ps at FF (3.9 ps at the 99th percentile), and sign-off read 0.2 ps under the flow. The margin is now 10 ps at both levels, and the top's routed repair keeps its 5 ps on the extracted routes. The derivation is in the specification, section "Hold".

Top, repair after the tree. At the top the routed clock nets arrive 55 to 80 ps later at FF than the placement estimate has them, unevenly over the die and not at all on the short ``axi_clk`` tree. On the tree's database of a trial run, a global route moved 1,015 endpoints from above the margin to below it: the register bus from ``axi_clk`` lost 91 to 98 ps, the ingress registers 12 to 33 ps and the egress outputs 29 ps. The repair after the tree worked on the placement estimate. In ``top-route-3`` it added 3,500 buffers and the global routes 5,000 more, and in a trial with the leaf order and the 10 ps margin it still added 3,256 and the global routes 4,879. Hold is now repaired once at the top, on the global routes, which gives 6,125 in all. The egress outputs took 6,013 buffers in ``top-route-3`` and take 32 now, with 27 ps or more of hold slack at FF on every data bit. The change of margin and the change of stage made that difference together, and the two were not separated.

Classes that remain:

- From an input port (partition 907, top 2,796). The budgets count from the mean clock arrival with a minimum delay of 0, so each input needs the late variation of its capture register's whole clock branch, 8 ps of uncertainty and the margin, less its port buffer. At the top each ingress bit reaches four word registers behind their clock gates, clocked up to 70 ps after the mean. A minimum input delay of 20 ps on the partition's strip inputs, the fastest scan flop's clock-to-output at FF, was tried: it took 540 buffers out of the partition and put 3,100 into the top's strip, where the top's model of the partition asked for them, so it was not kept. (Synthesis reads the constraints, so that trial's partition was also synthesized again, with a slower counter path: +38.5 ps of setup against +122.1 ps.)
- Lanes into the tap registers (top 2,664). The path from a launch register in the middle third through its lane and the tap's select gates to the nearest taps is short, while the launch and tap registers sit on branches of the top's tree that part near its root. The variation of those branches asks for two to three delay cells on each of those lane bits.
- Shift paths (partition 229, top 472): the links between leaves that each chain keeps.

Flow figures of the release run's layouts, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS
     - Hold WNS
     - Hold buffers added
   * - ``hqm_port``
     - clock tree
     - +36.4 ps
     - +8.2 ps
     - 900
   * - ``hqm_port``
     - global route
     - +115.0 ps
     - +12.6 ps
     - 448
   * - ``hqm_port``
     - final
     - +122.1 ps
     - +11.9 ps
     - 
   * - ``hqm``
     - global route, after repair
     - +0.6 ps
     - +10.0 ps
     - 6,012
   * - ``hqm``
     - final, after the routed repair
     - +20.6 ps
     - +8.8 ps
     - 78

Sign-off figures, before (``port-signoff-3``, ``top-signoff-2`` and its flat timing) and after (``release-1``); estimates, since the SRAMs have typical views only:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hqm_port`` before
     - ``hqm_port`` after
     - ``hqm`` before
     - ``hqm`` after
   * - Hold buffers
     - 3,597
     - 1,348
     - 13,220
     - 6,125
   * - Placed cells
     - 23,716
     - 21,485
     - 57,367
     - 51,792
   * - Cell area
     - 4,206.0 um2
     - 4,030.1 um2
     - 8,355.9 um2
     - 8,250.2 um2
   * - Partition utilization
     - 53.50%
     - 52.58%
     - 
     - 
   * - Leakage power
     - 0.658 mW
     - 0.657 mW
     - 0.098 mW
     - 0.193 mW
   * - Total power
     - 32.56 mW
     - 32.53 mW
     - 290.38 mW
     - 292.61 mW
   * - Hold WNS at FF, sign-off (both modes)
     - +12.3 ps
     - +11.2 ps
     - +12.8 ps
     - +8.6 ps
   * - Hold WNS at FF, flat timing (both modes)
     - 
     - 
     - +12.3 ps
     - +8.6 ps

Over the whole design the hold buffers fell from about 42,000 to about 16,900 and the placed cells from 247,095 to 223,672. The top's leakage doubled because its setup repair on the global routes took more cells to SLVT on this run's placement (``release-1``), not because of the hold changes.

Not done: the classes from the input ports and the lanes are budget and clock-structure costs. Moving the partition's input delay budget was tried and reverted, as above, and the tap registers' clock branches were not changed.
