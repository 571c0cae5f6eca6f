port-route-1: first routed partition
====================================

The partition was taken from placement through the clock tree, routing, finishing and views. The clock tree has 185 buffers (BUFx4 to BUFx16f, LVT) in four to five levels over 7,068 sinks, with its wire estimate on M5. The SRAM clock pins were taken off before the tree and hung on a buffer of their own from the nearest ungated leaf, so they share the register tree. The SDC is read again after the tree so that port budgets count from the measured mean arrival.

Sign-off's timing checks on the routed database (``--only slack,electrical,clocks``) pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup WNS, SS, func
     - +50.7 ps
     - +68.5 ps
   * - Hold WNS, FF
     - +7.3 ps
     - +8.1 ps
   * - Hold WNS, SS
     - +32.3 ps
     - +30.7 ps
   * - Clock skew
     - 13 ps
     - 14.7 ps
   * - Clock slew at TT (limit 60 ps)
     - 
     - 34.4 ps
   * - Port skew (limit 55 ps)
     - 
     - 6.8 ps

- Global routing first needed 2,623 tracks of overflow to be resolved by its own passes and ended with none. The router's check found no markers.
- Hold repair added 1,250 to 2,000 buffers, most on scan shift paths (QN to SI) and on port inputs with a minimum input delay of 0.
- The port buffers (670) are inserted at the start of the clock tree stage, because sign-off wants a buffer at every port that switches.
- Fast-corner hold of 7 to 8 ps is thin, since flat timing at the top reads hold inside a block 4 to 6 ps worse. The hold margin was raised from 10 to 15 ps for the next run, which gave +10.5 ps at FF in the flow on a newer netlist.

These figures rest on the SRAMs' typical-only views and are estimates.
