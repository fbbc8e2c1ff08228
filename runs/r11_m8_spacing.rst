r11: M8 straps at the spacing that long wires need
==================================================

The grid generator warned in run r10 that M8 wires as long as the block (253.6 um) need 1.0 um of spacing, and the flow check stopped CI on that warning. The M8 pairs now stand every 6.0 um, 2.0 um wide with 1.0 um between them. The frozen RTL ran again from the floorplan through make from a clean clone of commit 584a0d3, 4 threads, and the sign-off checked the groups that the grid touches (``--only size,placement,grid,power,ir,drc,routing``, about 45 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (M8 every 5.4 um, 0.7 um apart)
     - r11 (M8 every 6.0 um, 1.0 um apart)
   * - static IR drop VDD / VSS
     - 2.53% / 2.32%
     - 2.90% / 2.25%
   * - worst VDD node
     - slot-row macro
     - slot-row macro 2 (141.2, 100.8), 20.3 mV
   * - grid, routing, deck
     - pass, 0 router markers, 0 deck violations
     - pass, 0 router markers, 0 deck violations
   * - trunk pieces below M6
     - 16 on 3 nets
     - 16 (four ECO rounds: 3, 7, then 10 nets jogged)

A trial solve with the router's own analysis on the r09 database had given this grid the same drop as r09's. Sign-off reads 0.37 points more on VDD, which leaves 0.1 point to the limit, worst at the slot-row macros, which lie about 25 um from the nearest VDD feed points. More M8 width over the slot row is the next step for margin. CI passed on this commit (12 of 12 steps, about 20 minutes).
