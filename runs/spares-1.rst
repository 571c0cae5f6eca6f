spares-1: the base with spare clusters at both levels
======================================================

The spare stage (``flow/spares.tcl``, ``flow/spare_sites.py``) ran on the routed databases of the release-1.2 flow, between routing and finishing in the partition and after the routed repair at the top. A0 and B0 were then signed off on the new base in the working build. Figures rest on the SRAMs' typical-only views and are estimates.

Clusters
--------

.. code-block:: text

   hqm_port: spare sites: 25 clusters for 20951 cells within 26.0 um
             spares: 25 clusters, 425 cells, 17 clock leaves with spare flops
             spares: 42 nets routed after 5 s; router check: 0 markers
   hqm:      spare sites: 42 clusters for 44669 cells within 56.0 um
             spares: 42 clusters, 840 cells, 37 clock leaves with spare flops
             spares: 79 nets routed after 20 s; router check: 0 markers

.. list-table:: ``make spares-port``, ``make spares-top``, ``make spares-port-b0``
   :header-rows: 1

   * - Level
     - Spares
     - Share
     - Worst distance to a spare gate
     - Worst distance to a spare flop
     - Scan, inputs, outputs
   * - ``hqm_port``
     - 425 in 25 clusters
     - 1.99% of 21,376
     - 25.3 um (limit 30)
     - 25.9 um
     - none on a chain, 800 inputs tied, every output open
   * - ``hqm``
     - 840 in 42 clusters
     - 1.85% of 45,509
     - 54.4 um (limit 60)
     - 55.3 um
     - none on a chain, 1,554 inputs tied, every output open
   * - ``hqm_port-b0``
     - 425
     - 1.99% of 21,396
     - as A0
     - as A0
     - PASS

The check was seen to fail on the release-1.2 layouts, which have no spare (``FAIL census: 0 spares in 0 clusters``, ``FAIL share``, ``FAIL gate distance``), and on synthetic copies with a spare input left open, an input on an undriven net, a flop clocked by its tie, an output driving a functional cell, a tie net reaching a functional cell, a spare added to a chain, a spare missing from the netlist and an unreadable DEF line.

Sixteen top clusters stand in the egress band under the partitions, because its 2,443 port buffers are 145 um from the strip. Two partition clusters stand in the bank channels, for the read-data flops and hold buffers there.

The first top build
-------------------

The first build laid the top out against the partition's views with spares. The spares moved the partition's timing models by a few picoseconds, so every top stage from the clock tree on ran again, and the top came out different:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.2``
     - against views with spares
     - against the base views
   * - Top's own placed cells
     - 44,669
     - 46,463
     - 44,669
   * - Overflow, first route / after the repair
     - 55 / 53
     - 95 / 61
     - 55 / 53
   * - Setup at SS / hold at FF at the end of the flow
     - +17.7 / +6.8 ps
     - +9.3 / +5.4 ps
     - +17.7 / +6.8 ps

The top is now laid out against views of the partition's routed database before its spares (``build/hqm_port/base``). Those views are byte-identical to release 1.2's, so the top's layout is release 1.2's, and the spares are added to it. Sign-off and flat timing use the final views.

Project checks that changed
---------------------------

- The scan check counted the spare flops as flops off every chain (``FAIL coverage: 7067 of 7117 flops on a chain``). Spare flops are left off the chains by plan, so the check now leaves them out and says how many.
- The top's clock skew read 125.4 ps at SS against 111, from ``spare_c34_flop_1`` in the egress band, whose leaf is in the strip about 145 um away. That flop has no timing path. The skew is now read from a latency report with the spare flops' clock pins left out (``flow/register_latency.tcl``): 91.5 ps at SS, against 85.0 ps in release 1.2. The strip's latest register moved from 464.7 to 470.3 ps because of the spare flops' load on its leaf.

Sign-off in the working build
-----------------------------

.. code-block:: text

   SIGNOFF PASS hqm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hqm_port-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.2``
     - with spares
   * - ``hqm_port`` setup at SS / hold at FF
     - +137.0 / +11.3 ps
     - +137.2 / +11.3 ps
   * - ``hqm_port-b0`` setup / hold
     - +22.8 / +11.4 ps
     - +23.4 / +11.4 ps
   * - ``hqm_port`` power / IR
     - 32.28 mW / 0.30%
     - 32.36 mW / 0.30%
   * - ``hqm_port`` utilization (project check)
     - 52.33%
     - 52.59%

The tops' sign-off is in ``release-1.3``.

Spare flops without a clock nearby
----------------------------------

The release run's ``hqm`` failed sign-off's clock slew check on the spare flops of the egress band and the strip's east end (``slew/func/TT: 157.26 ps (at most 60), spare_c34_flop_1/CLK; 38 of 9037 pins over``), which had joined strip leaves up to 145 um away. The stage now gives a cluster spare flops only with a flop of an ungated leaf within 20 um. At the top that leaves 19 clusters without flops:

.. code-block:: text

   spares: 42 clusters, 802 cells, 23 clock leaves with spare flops, 19 clusters without flops
   PASS share: 802 spares of 45471 placed standard cells, 1.764%, limit 1% to 3%
   PASS gate distance: worst 54.405 um from output29899 at (278.127, 198.315) to 672 spares, limit 60 um
   FAIL flop distance: worst 264.816 um from output29621 at (1198.503, 2.295) to 46 spares, limit 60 um

The flop distance at the top is therefore missed in the egress band, and it stands in ``signoff/pending``. The partition kept all its spares; its layout did not change.
