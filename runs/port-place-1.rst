port-place-1: first placement of the partition
==============================================

The partition's floorplan follows the plan's macro band: bank 0 low (mirrored) and high facing a 15 um channel, the control column with the descriptor, and bank 1 the same way, flush with the west and east core edges. The outline comes from the synthesized cell area at 52% and the top's outline equation, giving a die of 134.622 x 143.640 um against the plan's 131 x 139 um.

Placement was run on the synthesized netlist of ``synth-1``'s RTL with the scan flops swapped in and 20 chains stitched by location (353 to 354 flops each, all on ``clk``).

.. code-block:: text

   tns max 0.00
   worst slack max 49.45
   worst slack min -9.74
   u_admit.class_count[53]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1054.21 1004.76   49.45 (MET)
   u_admit.class_count[71]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1054.33  960.78   93.56 (MET)

- Setup is met by 49 ps with ideal clocks. The worst paths are the admission count updates (24 to 27 levels, through full adders). The macro input paths have +176 ps.
- Hold misses by 9.7 ps on the ``scan_in`` inputs. Nothing repairs hold before the clock tree, so it is left to that stage.
- Global routing estimate: no overflow, 16% of tracks used, tightest spot 90% over bank 0 high's east edge. At most 134 nets cross any cut of a channel on M3 and M5, about 18% of a 15 um channel's tracks, so the channel width is conservative.
- Utilization 52.56%, SLVT 594 of 19,015 cells (3.1%).
- A later netlist with a synthesis late derate of 1.20 placed with +68.2 ps.

The floorplan and scan check (``scripts/check_floorplan.py``) passes 42 of 42 items. It was seen to fail on a settings copy with ``M7`` as the top routing layer and on a DEF with a mirrored macro turned to R0.
