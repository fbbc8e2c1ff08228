r02: trial placement at depth 1
===============================

``make place`` on commit 606ec90: floorplan at 46% of the synthesized area, power grid, scan swap, global placement, stitching of 17 chains, detailed placement with one site of padding on every cell of four or more inputs, then a global route of the placement for congestion.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die (um)
     - 247.05 x 123.66, 249.21 x 125.82
   * - cells after placement
     - 97,684, of them 4,709 buffers and 448 ties
   * - utilization
     - 45.9% synthesized, 51.4% placed
   * - setup at SS, ideal clocks
     - WNS 0, TNS 0, worst slack +22.4 ps
   * - global route
     - no overflow, tightest gcell at 115%, 1.0% of the die above 100%
   * - layer usage
     - M2 24%, M3 30%, M4 40%, M5 26%, M6 36%, M7 24%
   * - scan
     - 16 chains of 713 flops on ``clk``, one of 133 on ``ring_clk``

The worst path is the D2 bound in the line calculator::

    Startpoint: u_lc.d1_src_bypass[1]$_DFF_P_
    Endpoint: u_lc.group_bound[0]$_DFF_P_
     485.27 v _096189_/SN (FAx1_ASAP7_75t_L)
     697.83 v _134632_/SN (FAx1_ASAP7_75t_L)
    1157.99   data arrival time
      22.42   slack (MET)

So design-review item R3 holds at placement: the dispatch paths meet the period, with 22 ps to spare before the clock tree. The latency sums still ripple through full adders there, which is where margin can be found if the tree costs more than that.

The same flow on the depth-2 netlist (the flow's development run) placed at 52% with a worst slack of +16.1 ps and no overflow, so depth 2 would also have fitted. Depth 1 stays because of r01.

Open: the chains hold 713 flops against the target of at most 650, because 16 chains are fixed by the port list and the block has 11,408 flops on ``clk``. Hold, the clock tree and detailed routing were not run.
