r08: second layout pass, macros standing
========================================

All ten macros stand (R0, pins on the west edge), each with its pin centres on the M4 track grid, so the router reaches every pin along its own M4 track. The core stays 247.05 x 123.66 um. The banks stand one per lane slice, 41.2 um apart, and the slot-row macros 26.7 um apart under the dispatch pins, so every row piece between macros is at least 14 um and gets taps. Vertical M5 straps over each macro cross its east-west M4 supply stripes. The layout ran through make on the RTL of commit 87fabbf (before the schedule fixes of r07), 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (macros turned)
     - r08 (macros standing)
   * - router markers
     - 6,816
     - 0
   * - setup / hold, routed and extracted (ps)
     - +67.3 / +5.9
     - +46.8 / +7.4, TNS 0
   * - global-route overflow
     - 6 tracks
     - 21 tracks, no edge short
   * - skew on ``clk``, own check (ps)
     - not measured
     - 32.2 at SS, 18.2 at FF
   * - clock trunk segments below M6
     - 27
     - 0
   * - inputs reaching logic without a buffer
     - 37
     - 0
   * - cell area
     - 16,652 um2 (55%)
     - 16,850 um2 (55%)
   * - SLVT share
     - 1.3%
     - 1.5%

At placement the new floorplan read WNS -33.5 ps and TNS -177.8 ps at SS with ideal clocks, within the 62 ps (5%) that the trial placement allows, and repair after the tree closed it. The macros' clock pins now land inside the register spread (300.0 to 317.5 ps against 297.3 to 323.4 ps at SS), each macro's buffer taking its feed from the level of the tree that fits. Every input port keeps a buffer through repair. One trunk net kept an M6 track change through M5 and M4, 19 um from any pin; routing it again alone gave the same jog, so the ECO stage now also routes again the nets within 2 um of such a jog (303 nets), which cleared it with no marker. The manufacturability report allows a trunk's via stack to step up to 1.0 um aside from a buffer pin, because the stack moves aside to free M4 and M5 tracks (measured up to 0.8 um), and counts anything further out as a trunk segment.

The whole sign-off ran on this database (``make signoff``) but was stopped after 52 minutes, before drc, clocks, gatesim and the record were judged, so there is no verdict. The lines it printed::

    PASS  structure    6 of 6 items passed, 95 s
    PASS  crossings    4 of 4 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 914 s
    PASS  lvs          7 of 7 items passed, 1125 s
    PASS  electrical   13 of 13 items passed, 2090 s
    PASS  slack        36 of 36 items passed, 2094 s
    FAIL  ir           0 of 2 items passed, 2710 s
            fail drop/VDD: 5.3317 % (at most 3), 37.3 mV at u_rr.u_bank[3].u_ram.u_macro (145.174, 58.176)
            fail drop/VSS: 4.7677 % (at most 3), 33.4 mV at u_rr.u_bank[0].u_ram.u_macro (21.676, 58.176)
    PASS  rtl          7 of 7 items passed, 2714 s
    PASS  routing      6 of 6 items passed, 3093 s

Lock, size, placement, design, grid, macros, parasitics, corners and power passed too. Bench, coverage and mutants were open on the lane_pack run, which r07 has since fixed on the RTL side. The drop is worst in the middle of the banks, so the macro grid is too thin for 3 mW over 28 um of height: wider and denser straps over the macros are the next step, from the floorplan stage on. Not judged in this run: drc, clocks, gatesim, sdc, constrained, exceptions, goals, faults and record.
