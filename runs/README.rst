Runs
====

Each row is one run that decided something. Times are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold at the fast corner where the stage has a clock tree. Figures that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth-1``
     - both
     - synthesis
     - +5.2, +8.9 (estimate)
     - 0
     - 
     - 
     - 
     - 3,204 + 5,848 macros; 4,068
   * - ``port-place-1``
     - ``hqm_port``
     - detailed placement
     - +49.4
     - 0
     - -9.7 (unrepaired)
     - 0
     - 
     - core 132.5 x 141.5 um, 52.56%
   * - ``port-route-1``
     - ``hqm_port``
     - GDS and views
     - +68.5
     - 0
     - +8.1
     - 0
     - 0
     - 54.0%
   * - ``top-place-1``
     - ``hqm``
     - detailed placement
     - +97.8
     - 0
     - -10.5 (unrepaired)
     - 317 tracks
     - 
     - die 1,188.0 x 197.9 um
   * - ``port-signoff-1``
     - ``hqm_port``
     - whole sign-off
     - +121.6
     - 0
     - +9.7
     - 0
     - 0
     - 55.1%
   * - ``port-signoff-2``
     - ``hqm_port``
     - whole sign-off, PASS
     - +142.5
     - 0
     - +11.9
     - 0
     - 0
     - 54.6%
   * - ``top-route-1``
     - ``hqm``
     - routed and streamed
     - -32.0 (sign-off), -47.8 (flow)
     - -171 (flow)
     - -9.6 at FF
     - 362 tracks, accepted
     - 0
     - 61,720 cells, 71.5%
   * - ``top-scan-1``
     - ``hqm``
     - detailed placement, scan check
     - 
     - 
     - 
     - 
     - 
     - 24 chains, 165 to 382 flops
   * - ``port-signoff-3``
     - ``hqm_port``
     - whole sign-off, PASS
     - +113.1
     - 0
     - +12.3
     - 0
     - 0
     - 53.5%, die 136.7 x 144.7 um
   * - ``top-route-2``
     - ``hqm``
     - routed and streamed
     - +18.5 (flow)
     - 0
     - +13.3 at FF (flow)
     - 202 tracks, accepted
     - 0
     - 62,812 cells
   * - ``top-signoff-1``
     - ``hqm``
     - whole sign-off, stopped in DRC
     - met
     - 0
     - met
     - 
     - 
     - IR drop 2.64%, missed
   * - ``top-route-3``
     - ``hqm``
     - routed and streamed
     - +24.8 (flow)
     - 0
     - +12.8 at FF (flow)
     - 233 tracks, accepted
     - 0
     - 57,367 cells, 71.1%
   * - ``top-signoff-2``
     - ``hqm``
     - whole sign-off, all but record
     - +25.7
     - 0
     - +12.8
     - 
     - 0
     - IR drop 0.92%, flat timing passed
   * - ``top-route-4``
     - ``hqm``
     - global route trials
     - 
     - 
     - 
     - 25 to 8,186 tracks, none under capacity in every placement
     - 
     - 
   * - ``hold-1``
     - both
     - routed, hold buffers by class
     - +122.1, +20.6 (flow)
     - 0
     - +11.9, +8.8 at FF (flow)
     - 
     - 0
     - hold buffers 3,597 to 1,348 a partition, 13,220 to 6,125 at the top
   * - ``release-1``
     - both
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels
     - +126.8, +16.9
     - 0
     - +11.2, +8.6
     - 1,336 tracks, accepted
     - 0
     - 21,485 and 51,792 cells; IR drop 0.30% and 0.92%
   * - ``eco-b0-1``
     - both, B0
     - ECO on the routed A0 partition, sign-off of ``hqm_port-b0`` and ``hqm-b0``
     - +23.2, +17.1
     - 0
     - +11.2, +8.6
     - the A0 top's, unchanged
     - 0
     - 20 cells added, 0 moved; 21,505 cells a partition; IR drop 0.30% and 0.92%
   * - ``release-1.0``
     - both, A0 and B0
     - ``make -j2 signoff`` from a clean checkout, SIGNOFF PASS for all four configurations
     - A0 +126.8, +16.9; B0 +23.2, +17.1
     - 0
     - A0 +11.2, +8.6; B0 +11.2, +8.6
     - 1,336 tracks, accepted
     - 0
     - layouts byte-identical to ``release-1`` and ``eco-b0-1``
   * - ``top-account-1``
     - both, A0
     - analysis of the routed levels, no layout built
     - 
     - 
     - 
     - 
     - 
     - top 51,792 cells: 23,196 synthesized, 14,164 lane repeaters, 6,125 hold, 3,832 port, 3,964 repair, 503 clock; lanes 51% of the top's power (estimate)
   * - ``release-1.1``
     - both, A0 and B0
     - ``make -j2 signoff`` from a clean checkout, SIGNOFF PASS for all four configurations, tops side by side
     - A0 +126.8, +16.9; B0 +23.2, +17.1
     - 0
     - A0 +11.2, +8.6; B0 +11.2, +8.6
     - 1,336 tracks, accepted
     - 0
     - layouts byte-identical to a rebuild of ``release-1.0``'s scripts; idle latency 14 in both slot phases; 107 minutes
   * - ``top-strip-1``
     - ``hqm``
     - the strip rebuilt to its plan, seventeen trials at global route, the last routed and checked by sign-off's timing, power and IR
     - +17.7 (flow); sign-off slack passed
     - 0
     - +6.7 at FF (flow)
     - 55 / 53 tracks
     - 0
     - 44,669 cells, 9,036 lane repeaters, SLVT 1.3%; IR 1.48% on VSS
   * - ``top-account-2``
     - both, A0
     - analysis of the rebuilt levels (``69ae4d6``), no layout built
     - 
     - 
     - 
     - 
     - 
     - top 44,669 cells: 23,660 synthesized, 9,053 lane repeaters, 4,238 hold, 3,817 port, 3,430 repair, 471 clock and tie; top's own power 26.04 mW against 30.64 (estimate); partition input hold buffers 382
   * - ``release-1.2``
     - both, A0 and B0
     - ``make -j2 signoff`` from a clean checkout of ``0dacacb``, SIGNOFF PASS for all four configurations, tops side by side
     - A0 +137.0, +17.3; B0 +22.8, +17.3
     - 0
     - A0 +11.3, +5.7; B0 +11.4, +5.7
     - 55 / 53 tracks, accepted
     - 0
     - top 44,669 cells, block 284.32 mW, top IR 1.48% on VSS; 101 minutes
   * - ``spares-1``
     - both, A0 and B0
     - spare clusters in place of fill on the routed layouts; partitions signed off in the working build
     - A0 +137.2, B0 +23.4 (partition); top +17.7 (flow)
     - 0
     - A0 +11.3, B0 +11.4 (partition); top +6.8 at FF (flow)
     - 55 / 53 tracks
     - 0
     - 425 spares in the partition (2.0%), 840 at the top (1.8%); a first build against the partition's views with spares gave 46,463 top cells and 95 / 61 tracks
   * - ``spares-2``
     - ``hqm``
     - clock branches for the 19 top clusters without a flop nearby, to the top's final layout and sign-off in the working build
     - +16.3 (flow); sign-off below
     - 0
     - +6.8 at FF (flow)
     - 55 / 53 tracks
     - 0
     - 840 top spares (1.8%), every top cell within 55.3 um of a spare flop; 39 branch buffers; worst branch slew 51.6 ps at TT (estimate)
   * - ``eco-c0-1``
     - both, C0
     - C0 as a metal-only change on B0, partition signed off but for its record row
     - +23.4 (partition, B0's path); C0 paths +285.1 and +54.7 (flow)
     - 0
     - +11.4; C0 paths +39.4 and +64.8 at FF (flow)
     - 
     - 0
     - 0 cells added, removed or moved; 37 and 8 spares used; 69 and 22 nets routed again
   * - ``release-1.3``
     - both, A0, B0 and C0
     - ``make -j2 signoff`` from a clean checkout of ``708e1aa``: PASS for all six configurations and the project's checks, then ``make handoff``; a first run of ``8b859f0`` failed ``hqm`` and ``hqm-b0`` on the spare flops' clock slew
     - partitions +137.2, +23.4, +23.4; tops +17.1, +17.1, +16.5
     - 0
     - partitions +11.3, +11.4, +11.4; tops +5.7
     - 55 / 53 tracks, accepted
     - 0
     - block 285.39 mW (C0 284.3), top IR 1.48%; 840 top spares; 2 h 26 min
   * - ``release-1.3`` repeat
     - both, A0, B0 and C0
     - the same command on a replaced machine, clean checkout of ``b564a57``: PASS for all six configurations and the project's checks, then ``make handoff``
     - as ``release-1.3``
     - 0
     - as ``release-1.3``
     - 55 / 53 tracks, accepted
     - 0
     - ``runs/signoff.csv`` equal to the release's; 2 h 39 min
