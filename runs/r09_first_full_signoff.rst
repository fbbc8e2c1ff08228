r09: first whole sign-off on the routed design
==============================================

The layout ran through make from a clean clone of commit 2d8ee2a (RTL of e2e19d6, before the review cases of R13 to R17), 4 threads, synthesis to GDS in about 15 minutes. The grid had M7 pairs every 12 tracks and M8 pairs every 5.4 um (1.6 um wide). ``make signoff`` then ran the whole sign-off (``-j 4``, about 1 h 50 min) and the project's own checks on the final database.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup / hold at sign-off (ps)
     - +46.8 / +7.4 (flow's own, extracted)
     - +56.4 (SS) / +1.0 (FF), both modes
   * - static IR drop VDD / VSS
     - 5.33% / 4.77%
     - 2.78% / 2.55%
   * - router markers, deck violations
     - 0, not judged
     - 0, 0
   * - skew on ``clk`` (own check)
     - 32.2 ps SS, 18.2 ps FF
     - 39.5 ps SS, 19.8 ps FF
   * - SLVT share
     - 1.5%
     - 2.2%
   * - utilization (own check)
     - 55%
     - 55.2%
   * - power on the workload
     - not judged
     - 89.4 mW (macros 74.5 mW)
   * - mutants, all / control
     - not judged
     - 90% / 80%

The verdict was SIGNOFF FAIL. The lines that failed::

    FAIL  ir           2 of 4 items passed, 2488 s
            fail pending/drop/VDD: nothing fails under the pending row tonsberg_sch:ir:drop/VDD: remove the row
    ERROR sdc          0 of 1 items passed, 5850 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR exceptions, clocks, constrained   (the same run)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tonsberg_sch: run once with --record, and commit it

Everything else passed: size, placement, structure, grid, design, crossings, equiv, lvs, macros, bench (16 of 16), parasitics, electrical, slack (36 of 36), corners, power, coverage (100% lines, 99.4% branches), rtl, routing, drc, gatesim (24 of 24), mutants and goals. Lock, antenna, frozen, rebuilt, levels and faults had nothing to judge (the clone had no locked copy beside it, so lock was compared in the main checkout and CI only).

Diagnosis and what followed:

- IR drop now passes. The rows of r08 were removed from the pending list.
- The timing audit queries each of the 1,561 ports before and after the exceptions, which took more than the default hour for each mode. The configuration now sets ``patience = 3``. The four groups were not judged in this run.
- No run had been recorded yet. The record needs a recording run.
- The project's manufacturability report failed: 77 short M4 and M5 pieces on 5 clock trunk nets, more than 1 um from any pin (``low_trunk_segments 77``). r08, with M7 pairs every 84 tracks, had none after its ECO. The ECO now repeats its trunk repair up to four rounds, but trial layouts showed that the repair does not converge (14, 20, 17 and 26 jogged nets in four rounds with M7 every 12 tracks; 6, 7, 2, 0 in one trial and 23, 27, 19, 13 in another with M7 every 24 tracks). Denser M7 straps leave the trunks fewer places to change tracks, and the router then steps through M5.
- The scan shift simulation, the four-state check, the SLVT share, the utilization and the skew passed on the final netlist.
