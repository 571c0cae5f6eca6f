top-scan-1: every top-level chain port carries a chain
======================================================

The scan shift simulation of the placed top found ``scan_in[23]`` reaching no flop and ``scan_out[23]`` tied low: the top's scan stitch gave each clock the fewest chains that keep to 400 flops, 22 for the 8,784 ``clk`` flops and one for the 165 ``axi_clk`` flops, so 23 of the 24 chain ports were used and 21 chains held exactly 400 flops.

The stitch now hands the ports left over, one at a time, to the clock whose chains are longest. Placement on commit ``cd7bed2`` plus this change gives:

.. code-block:: text

   scan chain  0: axi_clk   165 flops
   scan chain  1: clk       382 flops
   ...
   scan chain 22: clk       382 flops
   scan chain 23: clk       380 flops
   185 passed, 0 failed      (scan shift simulation of place.v: 24 chains and 160 partition pass-throughs)

The routed top of ``top-route-1`` was built before this change; its chains are the 23 of the first stitch.
