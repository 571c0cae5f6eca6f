top-route-3: the top's grid tightened in the strip
==================================================

``top-signoff-1`` failed static IR drop at the top with 2.64% on VDD and 2.86% on VSS, against 1.5%. The worst cells were the port and skid buffers under the ingress pins, in the top 10 um of the strip:

.. code-block:: text

   fail drop/VDD: 2.6416 % (at most 1.5), 18.5 mV at input21485 (447.444, 197.91)

Sign-off's voltage map showed 15 to 18.5 mV along the north rows of the middle third, 8 to 11 mV one row of gcells lower, and 4 to 9 mV over the rest of the strip. The grid then had M5 straps every 21.6 um (widened from 10.8 um before, to free M3 and M4 tracks in the strip), M6 straps every 10.8 um with the last pair at 188 um, 10 um under the core's north edge, and M7 straps every 10.8 um carrying the pins.

Three layouts were compared with the flow's own static analysis (``analyze_power_grid`` at a uniform input activity of 0.2, which weights the taps more than sign-off's workload does):

.. list-table::
   :header-rows: 1

   * - Grid in the strip
     - Worst drop
     - Where
   * - M5 every 21.6 um, M6 every 10.8 um (``top-route-2``)
     - 2.31%
     - north rows of the middle third, 15 mV; taps 9 to 12 mV
   * - Last M6 pair under the north edge, a second M5 set over the middle third only
     - 2.43%
     - taps over ``u_port1`` and ``u_port6`` to ``u_port7``, 15 to 17 mV; north rows 3 to 9 mV
   * - M5 every 10.8 um, M6 every 5.4 um, last M6 pair under the north edge (this run)
     - 0.63%
     - 4.4 mV at most

The second row showed that the rails between the M5 via stacks were the main cost wherever the cells were dense, not only under the pins, so the whole strip got the finer M5 pitch. The M6 pitch was halved as well, since by estimate the M5 straps carried about half of the remaining drop over their 5.4 um reach.

Flow figures of this run (commit ``4b32536``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Note
   * - Placement
     - +108.7 ps
     - 
     - 39,287 cells
   * - Clock tree
     - +24.9 ps
     - +13.8 ps
     - 3,500 hold buffers
   * - Global route, after repair
     - +12.9 ps
     - +15.0 ps
     - 8,515 hold buffers
   * - Detailed route, before repair
     - +24.8 ps
     - +7.8 ps
     - 460 pins at or over a limit
   * - After two rounds of repair on the routes
     - +24.8 ps
     - +12.8 ps
     - 0 pins over a limit, router check 0 markers, 57,367 cells

Global routing ended with 233 tracks over the adjusted capacity on 226 gcell edges, and 110 after the repair's incremental route, each edge inside its physical track count, the tightest gcell at 101%. The edges lie in the strip's south band above three channels (between ``u_port0`` and ``u_port1``, ``u_port3`` and ``u_port4``, ``u_port6`` and ``u_port7``). The finer grid did not add overflow: ``top-route-2`` had 202 tracks with the coarser one.

``make targets-top`` on this layout passed all six targets: SLVT 6.4%, clock skew 83.6 ps at SS (limit 111 ps), insertion delay 468 ps at SS (limit 667 ps), chains of 165 to 383 flops, die 1,204.8 x 200.6 um (6.006:1) and channels of 10.15 um.

The whole sign-off run on this layout is ``top-signoff-2``.

These figures rest on the SRAMs' typical-only views and are estimates.
