top-account-1: where the top's cells and power go
===================================================

The routed A0 top holds 51,792 placed cells against 24,074 synthesized and a plan of 16,000, and the block 223,672 against about 176,000 planned. This run counts the cells of both routed levels by the stage that made them and the unit they serve, and takes each class's power in the workload run. It changes no layout, RTL or constraint.

We measured the layouts in ``build/hqm`` and ``build/hqm_port``. Their DEFs have these SHA-256 sums:

.. code-block:: text

   9ee10a012bb1f6e6690e942ca9af3fc195ec4153f54a17dd437ada9dcb7712ac  build/hqm/final.def
   8997b399bad0f39d03f635cfcf7c6e1137beadbe472f7fd6d6ef2b6bbcd8de44  build/hqm_port/final.def

``release-1.0`` lists no sums, so we checked the layouts against its figures instead: 51,792 and 21,485 cells, 8,250.4 and 4,030.1 um2 of cell area, SLVT shares of 12.8% and 2.4%, and 6,125 and 1,348 hold buffers are the release's. The scripts ran in a checkout of ``3cdabf8`` with this run's files added.

Method
------

``make account-top`` and ``make account-port`` (``scripts/account.mk``) do the whole count for one level each. They need the routed databases and never build one.

- Power. Sign-off's power check runs the bench's workload run on the final netlist, writes the activity of every pin (transitions per second and duty) and extracts the typical corner's parasitics. The targets run it once per level with ``signoff run -j 2 signoff/NAME.toml --only power --out build/account/power-top`` (or ``power-port``) and keep its folder. ``scripts/account.tcl`` then reads the kit's TT Liberty, the routed database, sign-off's TT SPEF and the activity of every pin from that file, and writes each instance's internal, switching and leakage power and every pin's net. Every signal pin of both levels matched an entry of the activity file (170,215 at the top, 94,781 in the partition).
- Check against sign-off. ``account.py`` stops unless the cells' power is within 1% of sign-off's figure less its macros. Over the top's own cells the instances sum to 30.635 mW, sign-off's ``power_mw`` for this run. The partitions' input pins add 0.042 mW of switching, which the table lists apart. The partition's instances sum to 19.332 mW, the same as sign-off's instance list. Sign-off's 32.332 mW adds 13 mW for the SRAMs by the specification's 3 mW and 1 mW per macro.
- Names by stage. Synthesis names its cells ``_NNNNN_`` or by hierarchy (``u_xbar.g_tap[3].u_tap...``). The layout stages name theirs ``rebuffer``, ``load_slew`` and ``max_length`` (setup, slew and load repair), ``remap`` (logic rebuilt by the setup repair), ``input`` and ``output`` (port buffers), ``hold`` (hold repair), and ``clkbuf_*`` and ``axi_clock_delay`` (clock trees). The eight tie cells carry their flop's name with a number added. ``scripts/account.py`` fails on a cell of any other origin.
- Units. A named cell belongs to the unit of its hierarchy. An unnamed cell belongs to the unit of the registers it feeds, by majority. An inverter or buffer right behind a register belongs to that register, and a cell that feeds only ports or partitions goes by the registers that feed it.
- Lane repeaters are every buffer reached from a launch register (``g_ingress[i].u_ingress.launch[b]``) through buffers only, whatever stage named it. Hold buffers keep their own class.
- Hold buffers are classed by the rules of ``flow/hold_classes.tcl``, buffer by buffer. The account runs that script too, and ``account.py`` stops if any class count differs from it.
- Resizing since the tree compares the masters of ``build/hqm/cts.odb`` with the final ones (``scripts/account_masters.tcl``).
- Hold at the inputs. ``scripts/account_hold.tcl`` times every input port's shortest path at FF on the final database with the flow's own extraction and 5% OCV, and adds up the delay of the hold cells on it. At the top it also takes the hold slack of every partition input pin against the partition's fast view. ``account.py`` then estimates how many of those cells a port could lose if it kept only the delay for zero slack plus the repair's 10 ps, with and without a minimum input delay of 20 ps.

Every step fails on a missing input, an unread report or an unmatched count. We saw it fail on a hold report with a class missing, a power column that is not a number, a missing instance file, a missing Liberty file, an activity file that matches no pin, a port pattern that matches nothing, a hold timing row that is not a number and a sign-off report with another power figure.

Top
---

Power is at the typical corner in the workload run of the bench as committed in ``3b9d825``, which measures both slot phases. The workload run is unchanged from there to ``release-1.1``, and the figures add up to that release's: 30.64 mW for the top's own cells and eight partitions at 32.33 mW make its 289.29 mW. It is an estimate. Leakage is in uW, the rest in mW.

.. list-table:: ``hqm``, cells by class
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Leakage (uW)
     - Switching (mW)
     - Internal (mW)
     - SLVT
   * - Ingress skid buffers
     - 9,221
     - 2,470.1
     - 32.1
     - 0.465
     - 3.800
     - 686
   * - Crossbar taps (select gates and registers)
     - 10,943
     - 1,646.5
     - 19.5
     - 0.492
     - 2.991
     - 1,671
   * - Allocator
     - 652
     - 93.1
     - 3.2
     - 0.031
     - 0.162
     - 162
   * - Register-bus stages
     - 1,249
     - 286.9
     - 1.2
     - 0.002
     - 0.760
     - 29
   * - Register-bus root and top registers
     - 438
     - 81.2
     - 1.6
     - 0.001
     - 0.145
     - 109
   * - AXI slave
     - 560
     - 90.9
     - 0.1
     - 0.001
     - 0.088
     - 7
   * - Reset
     - 133
     - 27.5
     - 0.2
     - 0.000
     - 0.072
     - 3
   * - Logic rebuilt by the setup repair
     - 1,013
     - 113.5
     - 6.2
     - 0.025
     - 0.023
     - 392
   * - Lane repeaters
     - 14,164
     - 2,094.2
     - 111.2
     - 11.080
     - 4.405
     - 3,318
   * - Other repair buffers
     - 2,951
     - 392.6
     - 14.4
     - 0.292
     - 0.091
     - 239
   * - Port buffers
     - 3,832
     - 375.4
     - 0.6
     - 0.607
     - 0.518
     - 3
   * - Hold, from an input port
     - 2,796
     - 210.7
     - 0.1
     - 0.270
     - 0.283
     - 1
   * - Hold, through logic
     - 2,664
     - 206.7
     - 0.1
     - 0.159
     - 0.153
     - 0
   * - Hold, shift path
     - 472
     - 32.7
     - 0.0
     - 0.005
     - 0.009
     - 0
   * - Hold, to a macro or partition pin
     - 82
     - 6.4
     - 0.0
     - 0.000
     - 0.000
     - 1
   * - Hold, register to register
     - 79
     - 5.3
     - 0.0
     - 0.002
     - 0.001
     - 0
   * - Hold, to an output port
     - 32
     - 1.9
     - 0.0
     - 0.001
     - 0.000
     - 0
   * - Clock trees
     - 503
     - 114.4
     - 2.3
     - 2.193
     - 1.313
     - 0
   * - Tie cells
     - 8
     - 0.3
     - 0.0
     - 0.000
     - 0.000
     - 0
   * - Total
     - 51,792
     - 8,250.4
     - 192.9
     - 15.627
     - 14.816
     - 6,621

Synthesis gave 24,074 cells, 8,074 over the plan, most of them the crossbar's flops that the specification counts under "Layers and cells". 23,196 of them are still in the layout, and the layout stages added the other 28,596:

- The lanes' repeaters are the largest class, 14,164 cells (27%), with 51% of the top's power. Most of it (11.08 mW) is the switching of the lane wires, which the repeaters drive.
- 6,125 hold buffers. Of the 2,664 "through logic", 872 sit behind an input-port buffer that the hold repair resized to a hold cell. The class count passes only cells named BUF, so these are input-port hold buffers as well, and the ports take 3,668 in all. Of the ingress data ports alone, 2,311 are in the port class.
- 3,832 port buffers, one per switching port, as the floorplan requires.
- 2,951 other repair buffers and 1,013 cells of rebuilt logic.

Between the tree and the final database 13,917 cells changed master, 5,443 of them to SLVT. Most of that is the repair on the global routes, which resized 13,307 cells (10,738 up, 2,414 by threshold) to recover 308 endpoints, the worst 175.8 ps short at tap 0. The repair's log says that most of the cells it sizes are on paths that met.

.. list-table:: ``hqm``, cells resized between the tree and the final database
   :header-rows: 1

   * - Class
     - Resized
     - Area change (um2)
     - To SLVT
   * - Lane repeaters
     - 8,571
     - +564.0
     - 2,478
   * - Synthesized cells
     - 3,697
     - +61.4
     - 2,538
   * - Other repair buffers
     - 780
     - +55.3
     - 126
   * - Port buffers (resized to hold cells)
     - 461
     - -15.9
     - 3
   * - Rebuilt logic
     - 407
     - +9.4
     - 298

SLVT went from 1,910 cells at the tree (4.5%) to 6,621 (12.8%).

Partition
---------

.. list-table:: ``hqm_port``, cells by class
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Leakage (uW)
     - Switching (mW)
     - Internal (mW)
     - SLVT
   * - Synthesized: port registers, egress FIFO, input FIFO, queue tables, free list, SRAM wrappers, admission, dequeue loop, bank control, other
     - 4,870, 3,822, 3,270, 1,659, 1,627, 1,311, 1,142, 223, 53, 347 (18,324)
     - 3,731.4
     - 8.0
     - 1.129
     - 3.557
     - 378
   * - Repair buffers
     - 915
     - 76.9
     - 2.8
     - 0.226
     - 0.030
     - 136
   * - Port buffers
     - 670
     - 54.0
     - 0.1
     - 0.038
     - 0.035
     - 0
   * - Hold, from an input port
     - 907
     - 83.2
     - 0.1
     - 0.013
     - 0.063
     - 0
   * - Hold, other classes (shift path 229, to a macro 95, through logic 61, register to register 56)
     - 441
     - 34.6
     - 0.0
     - 0.063
     - 0.034
     - 0
   * - Clock tree
     - 225
     - 50.0
     - 1.2
     - 0.907
     - 0.362
     - 0
   * - Tie cells
     - 3
     - 0.1
     - 0.0
     - 0.000
     - 0.000
     - 0
   * - Total cells
     - 21,485
     - 4,030.1
     - 12.1
     - 2.375
     - 4.081
     - 514
   * - SRAM macros (Liberty only)
     - 5
     - 5,969.0
     - 644.5
     - 0.105
     - 12.115
     - 0

The partition is 7% over its plan. Of its 907 input-port hold buffers, 743 are on ``xin_data`` and 109 on ``rb_*``.

Block
-----

The block holds 169,788 synthesized cells (23,196 at the top and 18,324 in each partition), below the plan's 176,000. The layout stages added the other 53,884:

.. list-table:: Cells added by the layout, whole block
   :header-rows: 1

   * - Class
     - Top
     - Eight partitions
     - Block
   * - Hold buffers
     - 6,125
     - 10,784
     - 16,909
   * - Lane repeaters
     - 14,164
     - 
     - 14,164
   * - Repair buffers and rebuilt logic
     - 3,964
     - 7,320
     - 11,284
   * - Port buffers
     - 3,832
     - 5,360
     - 9,192
   * - Clock trees and tie cells
     - 511
     - 1,824
     - 2,335
   * - Total
     - 28,596
     - 25,288
     - 53,884

Hold at the inputs
------------------

Both levels repair hold to a margin of 10 ps on the global routes (specification, "Hold"). On the final databases the ports' shortest paths hold by much more than that (``build/account/*/hold_margin.txt``):

.. list-table:: Input ports with hold cells, at FF
   :header-rows: 1

   * - Ports
     - Hold cells on the shortest paths
     - Slack, least and median (ps)
     - Hold-cell delay, median (ps)
     - Removable at 10 ps of margin
     - Removable with 20 ps of minimum input delay
   * - ``ing*_data`` (1,024)
     - 2,224
     - +22.9, +44.8
     - 66.7
     - 650
     - not allowed (the limits give 0.0)
   * - Other ingress, ``egr*_ready`` (97)
     - 231
     - +23.8, +48.8 to +52.4
     - 16 to 79
     - 68
     - not allowed
   * - ``xin_*`` of ``hqm_port`` (279)
     - 793
     - +14.0, +25.3
     - 43.7
     - 145
     - 506
   * - ``rb_*`` of ``hqm_port`` (34)
     - 111
     - +19.8, +23.1
     - 43.5
     - 14
     - 72

The ingress data ports end 35 ps above the repair's margin at the median, so about 650 of their hold cells are surplus even with the specification's minimum input delay of 0.0. We have not found why the repair on the global routes left them so far above it.

In context the partitions' inputs have far more. The 2,504 timed ``xin_*`` and ``rb_*`` pins of the eight partitions hold by at least +59.3 ps at FF against the partition's view (median +86.1 ps), and on the path we traced (``u_port3/xin_data[17]``) the tap register and its inverter alone put 56 ps between the strip's clock and the pin. The partition's own sign-off times the same ports from an arrival of 0.0 after its mean clock, so its hold repair adds 44 ps on a typical ``xin_data`` path that the top already gives.

Lanes
-----

The four lanes are 1,112 bits, each a tree from its launch register through repeaters to the select gates of eight taps. They hold 15,398 nets and 14,164 repeaters, 9 to 30 per bit (12.7 on average), or 14.2 per mm of a bit's east-west span (0.90 mm on average). A bit has 1.13 mm of wire on average, and the path from its launch register to an end tap is 260 to 1,088 um long (485 um at the median). Along that path the stages are 62 um apart at the median (49 um at the tenth percentile, 77 um at the ninetieth).

.. list-table:: Lane wire by layer (routed wires of the final DEF)
   :header-rows: 1

   * - Layer
     - Wire (mm)
     - Share
     - In the south band / north band (mm)
   * - M2
     - 321.5
     - 25.6%
     - 170.8 / 150.7
   * - M3
     - 99.8
     - 7.9%
     - 
   * - M4
     - 372.6
     - 29.7%
     - 193.1 / 179.4
   * - M5
     - 90.4
     - 7.2%
     - 
   * - M6
     - 307.1
     - 24.5%
     - 163.1 / 144.0
   * - M7
     - 64.5
     - 5.1%
     - 
   * - All
     - 1,255.8
     - 
     - 527.0 / 474.1

A quarter of the lane wire runs on M2, the layer left to the cells, and a fifth is vertical: the drops from the launch registers to the sixteen repeater heights that the tree stage sets, and from there into the taps. We did not split it further. The south band (the 21 um up to y = 170 um, where the taps are) carries 25.1 mm of lane wire per um of height against 16.7 mm in the 28 um of the north band.

For the best repeater spacing we take the stage delay ``t(l) = Rd (Cp + Cin + c l) + r l (c l / 2 + Cin)``, which gives ``l = sqrt(2 Rd (Cp + Cin) / (r c))``. ``Rd`` is the slope of the buffer's SS delay over its first and third load points at 40 ps input slew, ``Cp`` is its delay at zero load over ``Rd``, and ``Cin`` is the capacitance of pin A. ``r`` and ``c`` are the kit's per-layer values from ``setRC.tcl``, a single set for every corner (the technology LEF gives none). Because the buffers have two stages, ``Cp`` is large, and the model's delays per mm come out above the routed timing. We use it for spacings, not for delays.

.. list-table:: Best spacing at SS, against 62 um
   :header-rows: 1

   * - Layer
     - r (ohm/um), c (fF/um)
     - ``BUFx12f`` LVT: spacing, ps/mm at it, ps/mm at 62 um
     - ``BUFx4`` RVT: spacing, ps/mm at it, ps/mm at 62 um
   * - M2
     - 46.2, 0.185
     - 76 um, 840, 853
     - 103 um, 1,230, 1,344
   * - M4
     - 20.3, 0.189
     - 113 um, 571, 651
     - 153 um, 937, 1,194
   * - M6
     - 11.9, 0.176
     - 153 um, 432, 571
     - 208 um, 754, 1,112
   * - M7
     - 12.5, 0.147
     - 163 um, 400, 551
     - 222 um, 676, 1,052

With ``BUFx12f`` the lanes are repeated at 55% of the best spacing for M4 and 40% of that for M6, where 8.8 and 6.5 repeaters per mm would do. ``BUFx4`` RVT, the most used repeater (4,733), is the worst choice at 62 um. M7 runs north to south in this kit, so it can carry no east-west lane, only jogs. ``build/account/top/lanes.txt`` lists every repeater cell and the other sizes.

Recovery plan
-------------

Savings are estimates from the tables above. Not one of them has been tried on a layout. In cells the lane spacing and the partition's minimum input delay weigh most, about 5,000 each. In power only the lanes matter, since the top's hold cells draw 0.88 mW and each partition's 0.17 mW. For R8 the lanes' own band is the change that addresses the cause.

.. list-table::
   :header-rows: 1

   * - Change
     - Estimated saving
     - Risk
     - Evidence
   * - Repair the input ports' hold to the margin that the flow declares, not above it.
     - About 720 hold cells on the top's ingress and ``egr*_ready`` ports, 0.1 to 0.2 mW. About 160 per partition on ``xin_*`` and ``rb_*`` (1,300 in the block). No limit changes.
     - Hold at FF needs a sign-off run. No setup risk, since the inputs have 500 ps. The hold cells stand under the ingress pins in the north band, away from R8's edges, so R8 changes little. The cause of the surplus is not yet known, so a smaller margin alone may not remove it.
     - The input-port hold table above.
   * - Give the partition's ``xin_*`` and ``rb_*`` ports a minimum input delay of 20 ps in place of 0.0 (``signoff/hqm_port.toml`` and the partition's constraints), which the strip gives with 39 ps to spare.
     - About 580 of 907 input-port hold buffers per partition, 4,600 in the block, about 0.05 mW per partition.
     - The partition's budget moves to the top, whose sign-off already checks hold at the partition pins against the view, and flat timing checks both. It needs a new partition build and views, which move the top's placement and with it R8. The top's own ports keep 0.0 by the specification's limits.
     - The input-port hold table and the partition pins' slack in context (+59.3 ps at least).
   * - Move the lanes off M2 onto M4 and M6, space them for those layers (about 110 um on M4 and 150 um on M6 with ``BUFx12f``), and drop the sixteen repeater heights that add vertical jogs.
     - 14.2 to 8.8 repeaters per mm is about 5,400 cells. About 1.7 mW of the repeaters' internal power, and up to 2 mW of switching if the vertical fifth of the lane wire goes.
     - The lanes carry the top's worst setup (+16.9 ps at sign-off). A layer range on 1,112 nets raises the demand on M4 and M6, where most of R8's overflow is (763 and 256 tracks). At the busiest cut M6 has 772 tracks, too few for all 1,112 lane bits, and wider spacing on M6 halves that. IR changes little (0.92% of 1.5%).
     - The lane tables above and the layer shares of the routed wires.
   * - Give the lanes their own band to the end taps and over the centre, apart from the taps, which drop from it.
     - No cells of its own. It should remove the detours that set off the global-route repair (13,307 cells resized, SLVT from 4.5% to 12.8%).
     - This is the step that ``top-route-4`` names for R8. Lane drops into the taps add vertical wire. Setup on the end taps and the tap-select nets must be judged at placement. Tap currents move within the strip (IR).
     - The south band's lane wire per um of height, 50% above the north band's, and the resizing table.
   * - Limit the global-route repair to the cells of failing paths.
     - Most of the 13,917 cells resized since the tree and their +674 um2. SLVT back towards the 4.5% at the tree. The effect on dynamic power was not measured.
     - Setup of the 308 endpoints (-175.8 ps at first) must still close. Fewer changed nets in the incremental route help R8.
     - The routing stage's repair log and the resizing table.

Not run or not measured
-----------------------

- Power rests on the typical corner and on the SRAMs' typical-only views, and is an estimate. The activity comes from a run without cell delays, so glitches are left out. The partitions' own power is not in the top's figures.
- The workload run is ``release-1.1``'s, not ``release-1.0``'s. It measures both slot phases, and the top's own power is 30.64 mW against about 32.36 mW in ``release-1.0`` (292.61 mW for the block less eight partitions at 32.53 mW). The partition gives 32.33 mW against 32.53 mW.
- The power of the upsizing is not split from the classes, because the activity and parasitics exist only for the final database. The resizing table gives its cells and area.
- The hold figures come from the flow's own extraction at FF, not from sign-off's run. The cells counted as removable are estimates in proportion to delay, and no repair was run to confirm them.
- No layout was built, and none of the plan's changes was tried.
