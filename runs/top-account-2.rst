top-account-2: the top's cells and power after the strip was rebuilt
=====================================================================

``top-account-1`` counted the routed levels of ``release-1.1`` and planned their recovery. This run repeats the count on the routed levels of the rebuilt strip (``top-strip-1``, trial m, commit ``69ae4d6``), with the same scripts: ``make account-top`` and ``make account-port`` in a checkout of ``5b8ff64``, whose layout scripts are those of ``69ae4d6``. Both checks against sign-off held: the top's cells sum to 26.043 mW, sign-off's ``power_mw`` of the same power run, and every hold class equals the flow's own count. ``make release-targets`` reads its tables for release 1.2's targets. The layouts in ``build/hqm`` and ``build/hqm_port`` are those that ``release-1.2`` rebuilt from a clean checkout (same SHA-256, listed in ``runs/release-1.2.rst``).

Power is at the typical corner in the workload run of the bench of ``release-1.1``, which is locked, so both columns come from the same activity. It is an estimate: it rests on the SRAMs' typical-only views and leaves glitches out.

Top
---

.. list-table:: ``hqm``, cells and power by class (power in mW)
   :header-rows: 1

   * - Class
     - Cells, 1.1
     - Cells, 1.2
     - Power, 1.1
     - Power, 1.2
     - SLVT, 1.2
   * - Ingress skid buffers
     - 9,221
     - 9,303
     - 4.297
     - 3.728
     - 161
   * - Crossbar taps (select gates and registers)
     - 10,943
     - 11,232
     - 3.503
     - 3.401
     - 38
   * - Allocator
     - 652
     - 660
     - 0.196
     - 0.173
     - 100
   * - Register-bus stages
     - 1,249
     - 1,321
     - 0.763
     - 0.743
     - 0
   * - Register-bus root and top registers
     - 438
     - 449
     - 0.148
     - 0.136
     - 12
   * - AXI slave
     - 560
     - 561
     - 0.089
     - 0.090
     - 5
   * - Reset
     - 133
     - 134
     - 0.072
     - 0.070
     - 4
   * - Logic rebuilt by the setup repair
     - 1,013
     - 415
     - 0.054
     - 0.010
     - 45
   * - Lane repeaters
     - 14,164
     - 9,053
     - 15.596
     - 12.060
     - 0
   * - Other repair buffers
     - 2,951
     - 3,015
     - 0.397
     - 0.349
     - 200
   * - Port buffers
     - 3,832
     - 3,817
     - 1.126
     - 1.287
     - 0
   * - Hold, from an input port
     - 2,796
     - 3,477
     - 0.553
     - 0.812
     - 0
   * - Hold, through logic
     - 2,664
     - 595
     - 0.312
     - 0.030
     - 0
   * - Hold, shift path
     - 472
     - 154
     - 0.014
     - 0.002
     - 0
   * - Hold, other classes
     - 193
     - 12
     - 0.004
     - 0.000
     - 0
   * - Clock trees
     - 503
     - 469
     - 3.508
     - 3.150
     - 0
   * - Tie cells
     - 8
     - 2
     - 0.000
     - 0.000
     - 0
   * - Total
     - 51,792
     - 44,669
     - 30.636
     - 26.043
     - 565

The partitions' input pins add 0.041 mW of switching (0.042 in 1.1), which the totals leave out, as sign-off's figure does.

- The lanes lost 5,111 repeaters and 3.54 mW. All but 37 of the 9,053 are ``BUFx6f`` LVT. 32 are ``BUFx12f`` buffers that the routed ECO stage put on lane segments over the slew limit, and 5 are the ``scan_out`` port buffers of chains that end on a launch register, which the count's rule (every buffer reached from a launch register through buffers) takes in. The switching of the lane wires fell from 11.08 to 9.22 mW, with 9% less wire (1,141 mm against 1,256 mm).
- 1,887 fewer hold buffers (4,238 against 6,125). The repair now pads only the ends that miss, and no port buffer is resized into a hold cell, so the 872 cells behind such buffers that ``top-account-1`` counted "through logic" are gone. The hold cells behind the input ports now all count as "from an input port", which is why that class grew while the top's hold power fell by 0.04 mW in all.
- The skid buffers draw 0.57 mW less, because their input paths lost the resized port buffers and much of their hold padding.
- SLVT fell from 6,621 cells (12.8%) to 565 (1.3%).

.. list-table:: ``hqm``, cells resized between the tree and the final database
   :header-rows: 1

   * - Class
     - Resized, 1.1
     - Resized, 1.2
     - To SLVT, 1.2
   * - Lane repeaters
     - 8,571
     - 0
     - 0
   * - Synthesized cells
     - 3,697
     - 2
     - 1
   * - Other repair buffers
     - 780
     - 139
     - 0
   * - Port buffers
     - 461
     - 31
     - 0
   * - Rebuilt logic and hold cells
     - 407
     - 3
     - 0

The repair on the global routes no longer swaps thresholds, and the lane repeaters are out of its reach. 175 cells changed master after the tree, against 13,917.

Partition
---------

.. list-table:: ``hqm_port``, cells and power by class (power in mW, cells only)
   :header-rows: 1

   * - Class
     - Cells, 1.1
     - Cells, 1.2
     - Power, 1.1
     - Power, 1.2
   * - Synthesized
     - 18,324
     - 18,324
     - 4.694
     - 4.695
   * - Repair buffers
     - 915
     - 915
     - 0.259
     - 0.260
   * - Port buffers
     - 670
     - 670
     - 0.073
     - 0.073
   * - Hold, from an input port
     - 907
     - 382
     - 0.076
     - 0.032
   * - Hold, other classes
     - 441
     - 432
     - 0.097
     - 0.088
   * - Clock tree
     - 225
     - 225
     - 1.270
     - 1.270
   * - Tie cells
     - 3
     - 3
     - 0.000
     - 0.000
   * - Total cells
     - 21,485
     - 20,951
     - 6.468
     - 6.419

The partition changed only at its inputs: ``xin_*`` and ``rb_*`` now arrive 20 ps after the mean clock at the earliest (specification, "Timing"), and their hold buffers fell from 907 to 382, 316 of them on ``xin_data`` (743 before). Sign-off's partition power is 32.28 mW against 32.33 mW, with the macros at the specification's 13 mW.

Block
-----

.. list-table:: Cells added by the layout, whole block
   :header-rows: 1

   * - Class
     - Top, 1.1
     - Top, 1.2
     - Partitions, 1.1
     - Partitions, 1.2
   * - Hold buffers
     - 6,125
     - 4,238
     - 10,784
     - 6,512
   * - Lane repeaters
     - 14,164
     - 9,053
     - 
     - 
   * - Repair buffers and rebuilt logic
     - 3,964
     - 3,430
     - 7,320
     - 7,320
   * - Port buffers
     - 3,832
     - 3,817
     - 5,360
     - 5,360
   * - Clock trees and tie cells
     - 511
     - 471
     - 1,824
     - 1,824
   * - Total
     - 28,596
     - 21,009
     - 25,288
     - 21,016

The block holds 212,277 placed cells against 223,672 in release 1.1 and about 176,000 planned, 23,660 of the top's and 18,324 of each partition's synthesized cells among them.

Hold at the inputs
------------------

.. list-table:: Input ports with hold cells on their shortest paths, at FF
   :header-rows: 1

   * - Ports
     - Hold cells, 1.1
     - Hold cells, 1.2
     - Slack least and median, 1.1 (ps)
     - Slack least and median, 1.2 (ps)
     - Removable at 10 ps of margin, 1.2
   * - ``ing*_data`` (1,024)
     - 2,224
     - 2,048
     - +22.9, +44.8
     - +15.0, +38.5
     - 306
   * - ``xin_*`` of ``hqm_port``
     - 793
     - 337
     - +14.0, +25.3
     - +12.5, +19.4
     - 55
   * - ``rb_*`` of ``hqm_port``
     - 111
     - 40
     - +19.8, +23.1
     - +16.8, +20.4
     - 6

The partitions' 2,504 timed input pins hold by at least +27.0 ps at FF in context against the new fast view (median +57.3 ps), against +59.3 and +86.1 ps before. The top's own ingress ports still end about 28 ps above the repair's margin at the median. ``top-strip-1`` traces the rest of that surplus to the size of the hold cells (about 7.5 ps) and to the routed clock arriving earlier than its estimate on the global routes (about 9 to 13 ps); repairing these ports' hold on the extracted routes instead was not tried.

Lanes
-----

.. list-table:: Lane wire by layer (routed wires of the final DEF, mm)
   :header-rows: 1

   * - Layer
     - 1.1
     - 1.2
     - Horizontal south / north band, 1.2
   * - M2
     - 321.5 (25.6%)
     - 208.3 (18.3%)
     - 86.4 / 121.9
   * - M3
     - 99.8 (7.9%)
     - 44.3 (3.9%)
     - 
   * - M4
     - 372.6 (29.7%)
     - 418.2 (36.7%)
     - 186.3 / 232.0
   * - M5
     - 90.4 (7.2%)
     - 58.2 (5.1%)
     - 
   * - M6
     - 307.1 (24.5%)
     - 373.5 (32.7%)
     - 163.1 / 210.4
   * - M7
     - 64.5 (5.1%)
     - 38.6 (3.4%)
     - 
   * - All
     - 1,255.8
     - 1,141.1
     - 

- Repeaters per bit: 7 to 10 (8.1 on average), against 9 to 30 (12.7). Per mm of a bit's span: 9.1 against 14.2.
- Stages along the path to an end tap are 84 um apart at the median (70 at the tenth percentile, 104 at the ninetieth), against 62 um. The median is under the column spacing because the launch stage and the last stage, to the end tap's select gates, are shorter than a spacing.
- The vertical wire of the lanes (M3, M5, M7) fell from 255 mm to 141 mm, since no bit jogs to a repeater height of another bit.
- The south band carries 436 mm of the lanes' horizontal wire and the north band 564 mm, against 527 and 474 mm: the lanes no longer crowd into the taps' band.

Not run or not measured
-----------------------

- Power rests on the typical corner and the SRAMs' typical-only views, and is an estimate. The activity comes from a run without cell delays.
- The power of the upsizing is not split from the classes.
- The hold figures come from the flow's own extraction at FF, not from sign-off's. The cells counted as removable are estimates in proportion to delay, and no repair was run to confirm them.
- B0 was not counted; its partition adds 20 cells and its top is A0's.
