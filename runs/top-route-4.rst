top-route-4: global-route overflow in the strip (review finding R8)
===================================================================

The top's global route of ``top-route-3`` ended 233 tracks over the adjusted capacity (a quarter of each layer held back) on 226 gcell edges, and 169 after the incremental route of the repair. Every edge kept free physical tracks and the detailed router closed them. R8 asks for no overflow against the capacity that the flow declares, so the overflow was traced to its cause and a series of changes was judged at global route. None of them holds the strip under capacity, and the finding stays open.

Cause
-----

The overflowing edges lie on the M5 strap columns, where the stacked vias from the rails to each strap cut a gcell's horizontal capacity from about 27 to 21 or 22 tracks (16 to 18 where an M6 strap also lies). The via stacks decide where the overflow shows, but they do not cause it: with every stacked via south of y = 170 um removed, a diagnostic route still overflowed by 257 tracks at the same places.

The load comes from the lanes in the strip's south band (y = 148 to 170 um), in two places:

- Both ends. Every lane ends at an end tap, and tap 0 sat in x = 131 to 175 um over the south band only (tap 7 likewise at 1,059 to 1,100 um). The last stretch of all 1,112 lane nets, from tap 1's select gates to tap 0's, therefore ran in the south band. Nets crossing the south band at x = 178, 189 and 1,053 um numbered 792, 806 and 807, against about 780 tracks; at a quiet column (x = 405 um) there were 609. About 700 of the 800 were lane nets into tap select gates, while the north band above the end slices carried 40.
- The centre. Register-bus stage 4 (x = 618 to 648 um) sits on the busiest cut of the strip, where its wires from the ``rb_*`` pins of ``u_port4`` run west across a strap column. The south band carries 750 to 830 nets there.

The repair on the global routes adds to it. It starts from a timing that swings with the placement (+0.7 ps for the placement of ``top-route-3``, -170 to -380 ps for others, from a few lane and tap-select nets routed about 350 um for pins 20 um apart), then resizes 6,000 to 14,000 cells and adds thousands of hold buffers. The incremental route takes those nets without negotiating with the rest, and all of its overflow lands in the strip.

Attempts
--------

Each was judged by a global route with the route stage's own settings, first on the placement of ``top-route-3`` (commit ``a9a8df0``, which gives 233 and 169 again). Figures are tracks over the adjusted capacity at the first global route, and after the repair's incremental route where it was run:

.. list-table::
   :header-rows: 1

   * - Change
     - First route
     - After repair
   * - None (``top-route-3``), placement density 0.35 / 0.36 / 0.34
     - 233 / 401 / 681
     - 169 / 1,456 / 1,393
   * - End slices over the strip's whole height, end-tap registers and their select gates moved to the height of the lane repeaters that drive them, density 0.35 / 0.36 / 0.34
     - 79 / 139 / 101
     - 1,352 / 316 / 85
   * - The same, after the chain order and hold changes of ``hold-1``
     - 1,396
     - 971, and 1,363 with every net routed again after the repair
   * - 25% partial blockage over the channels in the south band
     - 1,491
     - 5,403
   * - Register-bus stages over their partition's ``rb_*`` pins
     - 249 to 2,392
     - 
   * - M5 straps alternating VDD and VSS every 5.4 um
     - 1,154
     - 492
   * - Alternating straps with the end slices over the whole height, two placements
     - 100 / 186
     - 110 / 2,190
   * - Every tap moved to its lanes' height
     - 1,309 to 1,389
     - 
   * - South band held to 20% density during placement
     - 25
     - 8,186
   * - Tap band 8 um high in every slice
     - 1,086
     - 502
   * - Guides over the whole height for the slices of the outer thirds
     - 243
     - 429
   * - Lane repeaters raised 4 to 10 um above the south band
     - 119 to 179
     - 915 to 967

The end slices over the whole height took the ends' crossings from 792, 806 and 807 to 625, 667 and 509, and the first route's overflow from 68, 111 and 54 tracks on M2, M4 and M6 to 16, 52 and 11. The rest moved to the centre and the tap rows, and after the repair's incremental route the figure swung between 85 and 1,352 tracks with the placement. The change was not kept.

The layer adjustment was not changed. As a figure of sensitivity only, 0.23 in place of 0.25 gives 129 tracks on the placement of ``top-route-3``.

The maps below come from ``make strip-map-top``, which repeats the routing stage's first global route on the tree's database. Each pixel is a gcell north of the partitions, coloured by the horizontal use of M2, M4 and M6 over their physical tracks (blue under 40%, red at 100%), with the edges over the adjusted capacity in magenta and the channels marked white under the strip. The first is the layout of ``top-route-3``, the second that of the release run (``release-1``), whose new partition views changed the top's placement and whose tree stage no longer repairs hold:

.. list-table::
   :header-rows: 1

   * - Layout
     - M2
     - M4
     - M6
     - All layers
     - Tightest gcell
   * - ``top-route-3``
     - 68
     - 111
     - 54
     - 233 tracks on 226 edges
     - 101% at (1,057.9, 158.5) um
   * - ``release-1``
     - 317
     - 763
     - 256
     - 1,336 tracks on 1,285 edges
     - 105% at (234.8, 147.1) um

.. image:: images/strip-top-route-3.png

.. image:: images/strip-release-1.png

Result
------

The overflow moves between about 80 and 1,400 tracks with small changes of the placement's inputs (its density, or the partition's timing views), because the demand of the south band at the end channels and at the centre stands at its capacity. No attempt held it under capacity in every placement, so R8 stays in ``signoff/pending`` with the figure of the release run. In every run that went on to detailed routing, the router closed the overflow with no violation. A change of the strip's structure, not of its placement, is the next step: the lane wires need a route to the end taps and over the centre that does not share the south band with the taps.

The attempts other than the last two rows of the first table were global routes only. No detailed route, timing sign-off or IR run was made on them, since the grid did not change.
