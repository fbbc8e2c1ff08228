r05: first clock tree and route, macros turned R90
==================================================

The clock tree, timing repair, global and detailed routing, the ECO stage and the finish stage ran on the placement of r02 (8 threads, about 2 minutes and 5 GB a stage). Four route runs decided the floorplan's next step.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS at SS (ps)
     - hold, worst of four scenes (ps)
     - overflow
     - router markers
   * - clock tree, first run
     - +21.5
     - +15.0
     - n/a
     - n/a
   * - clock tree, tree at 50 ps
     - +39.4
     - +10.0
     - n/a
     - n/a
   * - global route, run 4
     - +11.7, +47.2 after repair
     - -2.6, +10.0 after repair
     - 6 tracks
     - n/a
   * - detailed route, run 4, extracted
     - +67.3
     - +5.9
     - n/a
     - 6,816
   * - sign-off ``--only slack,electrical``
     - +76.9
     - +5.3
     - n/a
     - n/a

The tree has 1,021 buffers on ``clk`` (11,408 sinks, depth 7 to 8) and 24 on ``ring_clk``. The first run let setup repair spend skew up to the 80 ps bound (register arrivals 250.7 to 331.0 ps at SS), and the macros, hung on leaf nets up to 34 um away, came 75 to 95 ps late. The tree was then built at 50 ps, with each macro's clock pin on a buffer of its own, and the register arrivals fell to 250.7 to 277 ps. The macros still arrive 5 to 55 ps after the registers. Hold repair added about 9,000 buffers, mostly on the scan-input paths of the chains.

The router markers are all at the macro pin rows::

       3408 violation type: Lef58EolKeepOut
       1702 violation type: Metal Spacing
       1702 violation type: Lef58SpacingEndOfLine
          4 violation type: Short

The macro's pins are 24 x 24 nm M4 squares at 96 nm pitch, all on one long edge. Turned R90, that edge is horizontal, and M4 runs horizontally, so each pin needs a via from M5 whose M4 cover cannot meet the M4 end-of-line and minimum-area rules at that pitch. R90 is unroutable with this macro. The macros must stand (R0 or MY), with the pin edge vertical and each pin on its own M4 track. The design review records this as R12.

Two more misses came out of the sign-off run::

    FAIL  electrical   12 of 13 items passed, 1279 s
            fail port_buffers: 37 ports meet logic with no buffer or pad between: disp_rob[16],
            disp_rob[25], disp_src_a_tag[1], disp_valid[0], disp_valid[1] and 32 more
    PASS  slack        36 of 36 items passed, 1281 s

Setup repair removed the port buffers among 2,323 others. The manufacturability report found no wiring on reserved M7 tracks and padding on all 51,421 cells with four or more inputs, but 27 clock trunk segments below M6 (880 before the trunk nets were held to M6 and M7 one by one). These three items go to the next layout pass. Not run here: the whole sign-off, IR drop, DRC and LVS decks.
