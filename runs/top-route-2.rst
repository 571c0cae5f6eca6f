top-route-2: the top routed with its timing met
===============================================

The first routed top (``top-route-1``) missed setup on the allocator's credit loop, and a later route with the RTL fixes of that record missed by 469 ps on the lanes to the far taps. That route's failing lane bits each ran through up to fifteen BUFx2 repeaters at about 2,100 ps/mm, against about 335 ps/mm for well sized repeaters, and its global-route estimate of the same lane was about 500 ps worse than the placement's (+209 ps after the tree, -327 ps on the global routes before repair). Repair on the global routes then added more of the smallest buffers. The reset from ``u_reset`` to the allocator missed by 272 ps through 24 buffers for the same reason.

Two changes went into the top's scripts (commit ``ee73e99``):

- BUFx2 and BUFx3 are kept out of every repair of the top, so long wires are repeated with BUFx4 and larger.
- After detailed routing, the route stage repairs setup, hold, slew and load again on the extracted routes, in rounds that are each routed and extracted again, with late long nets first moved to faster layers. A round that loses is taken back.

The flow's own figures, at SS for setup and FF for hold (flow's extraction):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS at FF
     - Note
   * - Placement
     - +96.0 ps
     - 
     - 40,211 cells
   * - Clock tree
     - +28.1 ps
     - +13.3 ps
     - 5,869 hold buffers
   * - Global route, after repair
     - +34.1 ps
     - +10.1 ps
     - 11,163 hold buffers, mostly on scan shift paths
   * - Detailed route, before repair
     - -23.1 ps
     - +6.4 ps
     - 402 pins at or over a slew or load limit
   * - Detailed route, after two rounds of repair
     - +18.5 ps
     - +13.3 ps
     - no pin over a limit; router check 0 markers

The worst setup path after routing is a lane, stream 2's launch register to the tap of ``u_port0``:

.. code-block:: text

   Startpoint: g_ingress[2].u_ingress.launch[49]$_DFF_P_
   Endpoint: u_xbar.g_tap[0].u_tap.xin_data[27]$_DFF_P_
   ... v rebuffer16277/Y (BUFx4f_ASAP7_75t_SL)
                               1485.27   data arrival time
                               1503.73   data required time
                                 18.45   slack (MET)

Global routing ends with 202 tracks over the adjusted capacity on 200 gcell edges (0.25 of each layer held back), with every edge inside its physical track count ("all have free tracks"); the tightest gcell is at 110% next to ``u_port1``'s north-west corner. The hot spots are in the strip over the west end of ``u_port1`` (x 160 to 230 um), at the centre (x 620 to 700 um) and over the east end of ``u_port6`` (x 1,040 um). More congestion iterations gave the same result. Each cut of the strip stays under 60% of its M2, M4 and M6 tracks. The detailed router closed with no violation, so the overflow is accepted and kept as an open item.

The targets check on this layout (``make targets-top``) passed SLVT (15.7%), insertion delay (540 ps at SS), chain lengths, the die aspect and the channels, and first failed clock skew at 123.3 ps. That figure was the falling edge's, which clocks no register; the check now reads the rising edge alone, 106.4 ps at SS against 111 ps.

The whole sign-off run on this layout is in ``top-signoff-1``.

These figures rest on the SRAMs' typical-only views and are estimates.
