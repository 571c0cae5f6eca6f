top-strip-1: the strip rebuilt to its plan
==========================================

The strip of ``release-1.1`` carried 14,164 lane repeaters 62 um apart, a quarter of the lane wire on M2, and a global-route repair that resized 13,307 cells (``top-account-1``). The specification's "Strip" section now plans the strip from its data flow: every lane bit at one height, repeaters in columns at the best spacing for M4 (113 um) and M6 (153 um) at SS, ``BUFx6f`` LVT, the strip's other nets on M2 and M3, and a grid with alternating M5 straps and narrower M6 straps. This record follows that plan through the layouts that judged it, at placement and on the global routes, and the changes that the runs and the plan's review (R24 to R31) called for.

All trials ran the top's placement, tree and routing stages of the flow on the routed partition of ``release-1.1`` at 4 threads, each in a scratch copy with its own build folder. The last trial is commit ``69ae4d6``, built by ``make finish-top`` in the project's own build folder, with the partition rebuilt at its new input budget. Overflow is counted in tracks over the adjusted capacity (a quarter of each layer held back), at the first global route and after the repair's incremental route.

What decided it
---------------

- Lanes held to layers. With every lane bit held to M4 and M5 or to M5 and M6 by its class, the first global route overflowed by 3,811 tracks on the old grid (trial a). With the grid changed and the strip's other nets on M2 and M3 it fell to 132 (d), but the detailed router left 73,000 to 137,000 markers after two or three passes, nearly all "same net" spacing on lane nets at their pin stacks, and those runs were stopped. Held to M4 to M7 instead (e), the lanes overflowed by 2,054 tracks: with their drops to the taps they need some M2.
- The strip's other nets on M2 and M3. This was the change that mattered: every run with it came within 25 to 150 tracks of capacity, and without it none came under 2,000. Lanes free of any layer range then put 12% of their length on M2 (25.6% in ``release-1.1``), 37% on M4 and 37% on M6 (trial g, from its routed DEF).
- The grid. Alternating M5 straps and 0.16 um M6 straps took about 10 to 30 tracks off the overflow against the old grid (m against n, o and p), less than the plan's budget suggested. The alternating M5 straps cost most of the top's IR margin: sign-off's IR check read 0.59% and 0.58% on VDD and VSS with the old grid (o), 0.62% and 0.61% with paired M5 straps and the narrow M6 straps (p), and 1.08% and 1.48% in m.
- Hold. Every trial up to f ran into the hold repair's cap of about 9,600 buffers. The repair also padded ends that already met its margin and resized port buffers into hold cells. Repairing only the ends that miss (g) took the top's hold buffers from about 10,900 to about 5,000, and to 4,238 in m.
- Setup repair on the global routes. Its first step turned 19 failing ends into 60 to 350, because the incremental route of the changed nets moved lane and reset nets, and it then resized 2,000 to 3,600 cells. With threshold swaps allowed that raised SLVT from 1.4% to 6.4% (g). Without them (h) SLVT stayed at 1.2%. The repair's mode that changes a few cells at a time (i) resized about as many and added more cells elsewhere, so it was not kept.
- Launch stage. In the first routed top of the committed structure, 32 launch-repeater nets of about 306 um, two first segments of up to 4/3 of a spacing each, broke the 320 ps slew limit by up to 322 ps (review R24). The launch repeater now drives both branches only up to the nearest column on each side, one spacing in all. That added about 650 repeaters. 32 regular M6 segments of about 190 um still end 30 to 90 ps over the limit, and the routed ECO stage buffers them like any other net.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow, first / after repair
     - Detailed route
     - Top cells
     - Lane repeaters
     - SLVT
     - Setup at SS (flow, ps)
   * - ``release-1.1``
     - 
     - 1,336 / 1,311
     - 0 markers
     - 51,792
     - 13,883
     - 12.8%
     - +20.9
   * - a
     - lanes in columns at their heights, held to M4-M5 or M5-M6
     - 3,811 / -
     - 136,599 markers, stopped
     - 
     - 8,200
     - 
     - 
   * - b
     - a with alternating M5 and 0.16 um M6 straps
     - 2,064 / -
     - stopped
     - 
     - 
     - 
     - 
   * - c
     - a with the other nets on M2 and M3
     - 146 / -
     - stopped
     - 
     - 
     - 
     - 
   * - d
     - b and c
     - 132 / 153
     - 73,439 markers after 3 passes, stopped
     - 
     - 
     - 
     - 
   * - e
     - d with the lanes held to M4-M7 instead
     - 2,054 / 1,717
     - stopped
     - 
     - 
     - 
     - 
   * - f
     - d with the lanes free of layer ranges
     - 58 / 78
     - 0 markers
     - 53,954
     - 8,231
     - 7.1%
     - +35.9
   * - g
     - f, hold repaired where it misses only
     - 50 / 69
     - 0 markers
     - 44,604
     - 8,190
     - 6.4%
     - +94.9
   * - h
     - g, no threshold swaps in the repair on the global routes
     - 50 / 71
     - 0 markers
     - 44,542
     - 8,189
     - 1.2%
     - +91.4
   * - i
     - h with the repair's few-cells mode
     - 50 / 67
     - 0 markers
     - 44,666
     - 8,189
     - 1.3%
     - +85.3
   * - j
     - h with the end slices over the strip's whole height
     - 11,399 / 145
     - 0 markers
     - 45,465
     - 8,162
     - 1.7%
     - +32.7
   * - k
     - h with the other nets on M2 to M4
     - 25 / 50
     - 0 markers
     - 
     - 
     - 
     - +40.9
   * - l
     - h, nets with a pin within 4 um of the partitions left free
     - 29 / 67
     - 0 markers
     - 
     - 
     - 
     - +43.8
   * - m, ``69ae4d6``
     - l with the review's changes (launch repeater at the bit's height and one spacing of launch stage, heights per layer, M6 columns half a spacing off)
     - 55 / 53
     - 0 markers
     - 44,669
     - 9,036
     - 1.3%
     - +17.7
   * - n
     - m with 0.288 um M6 straps
     - 92 / 73
     - 0 markers
     - 
     - 
     - 
     - 
   * - o
     - m with the old grid
     - 64 / 72
     - 0 markers
     - 45,051
     - 9,044
     - 9.5%
     - +33.2
   * - p
     - m with paired M5 straps and 0.16 um M6 straps
     - 82 / 64
     - 0 markers
     - 46,934
     - 9,031
     - 1.2%
     - +43.3
   * - q
     - m with the lane heights 5 um inside the strip
     - 293 / 187
     - 
     - 
     - 
     - 
     - 

Trials a to l ran in a scratch copy whose lane script still kept each branch's first column a third of a spacing away from the launch register. Cells and lane repeaters are counted on the routed database, without taps and fillers, with every buffer reached from a launch register through buffers only. The account's own count comes from ``make account-top`` (``top-account-2``).

Trials o and p show how far the layout moves with a small change. In o the clock tree stage's repair left 3,800 more SLVT cells (9.5% in all). In p the hold repair put 2,288 hold buffers on the egress outputs, which m repaired with none: their hold at the top's ports sits near zero, so a small shift of the top's mean clock arrival against the partitions' egress registers decides it. Only m met every target of the release other than the overflow, and commit ``69ae4d6`` rebuilds to the same layout each time, so the release keeps trial m and its IR margin of 0.02% on VSS. Paired M5 straps with the narrow M6 straps are the change for the next release, once the egress outputs' hold has a margin of its own.

Trial m
-------

The strip map of trial m (``make strip-map-top``) shows the lanes over the whole height of the strip, and the last overflow at the end taps: 36 tracks on M2, 18 on M4 and 1 on M6, at x = 150 to 230 um and 1,050 to 1,100 um, in the rows just above the partitions, where every lane ends in the taps' select gates and the tap registers meet the ``xin_*`` pins.

.. image:: images/strip-top-strip-1.png

Sign-off's own checks on this layout, each run alone with ``--only`` and its own output folder:

.. code-block:: text

   hqm_port  SIGNOFF PASS hqm_port: 29 passed; setup_slack_ns=0.13702 hold_slack_ns=0.01134 power_mw=32.284
   hqm       PASS  power   power_mw=26.043 (the top's own cells; a whole run adds the partitions)
   hqm       PASS  ir      drop/VDD 1.0773 % (at most 1.5), drop/VSS 1.4756 % (at most 1.5), 10.3 mV at input26451 (544.077, 198.18)
   hqm       PASS  slack   36 of 36 items
   hqm       PASS  electrical 13 of 13 items

The worst drop is on VSS under the ingress port buffers at the north edge. It was 0.92% in ``release-1.1``. The ingress buffers' rails now reach a VSS strap only every 21.6 um, as the review estimated for the repeater columns (R26), and the drop there uses nearly all of the top's share.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.1``
     - Trial m
   * - Top cells
     - 51,792
     - 44,669
   * - Lane repeaters (this record's count)
     - 13,883
     - 9,036
   * - Top SLVT share
     - 12.8%
     - 1.3%
   * - Top hold buffers
     - 6,125
     - 4,238
   * - Overflow, first / after repair
     - 1,336 / 1,311
     - 55 / 53
   * - Top's own power, workload run (estimate)
     - 30.64 mW
     - 26.04 mW
   * - Static IR, VDD / VSS
     - 0.90% / 0.92%
     - 1.08% / 1.48%
   * - Partition input-port hold buffers
     - 907
     - 382

Not run or not closed
---------------------

- The overflow stays at 55 and 53 tracks, so R8 stays in ``signoff/pending`` with this figure. The trials above are the structural attempts; none held the ends under capacity.
- Trials a to e were stopped in detailed routing. No trial other than m went through a whole sign-off; trials o and p went through sign-off's power and IR checks only.
- The lanes are not held to M4 and M6. In trial m the account finds 18% of their wire on M2, against 25.6% in ``release-1.1`` (``top-account-2``).
- Whole sign-off runs, the flat timing and the account are in ``release-1.2`` and ``top-account-2``.
