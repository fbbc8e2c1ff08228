r10: the frozen RTL to GDS, sign-off without the timing audit
=============================================================

The RTL of commit 228acab (RTL freeze, with the placement fix of review case R13) ran through make from a clean clone of commit 3c7464a, 4 threads, synthesis to GDS in about 15 minutes. The grid had M7 pairs every 24 tracks and M8 pairs every 5.4 um, 2.0 um wide with 0.7 um between them. The ECO repeated its trunk repair four times (2, 2, 3 and 2 jogged nets).

The sign-off ran every group except sdc, constrained, exceptions and clocks (``--only``, ``-j 6``, ``--record``, about 46 minutes), because the timing audit alone takes more than two hours at this size (run r09). Every group it ran passed, and the run wrote runs/signoff.csv::

    SIGNOFF PARTIAL tonsberg_sch (not signed off): 24 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: clocks, sdc, constrained, exceptions

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (RTL of e2e19d6)
     - r10 (frozen RTL)
   * - cells at synthesis / instances routed
     - 86,242 / 107,304
     - 92,130 / 109,728
   * - flops
     - 11,557
     - 11,997
   * - core, die (um)
     - 247.698 x 123.930, 249.858 x 126.090
     - 253.584 x 126.900, 255.744 x 129.060
   * - setup at SS / hold at FF (ps)
     - +56.4 / +1.0
     - +74.1 / +3.4
   * - static IR drop VDD / VSS
     - 2.78% / 2.55%
     - 2.53% / 2.32%
   * - power on the workload
     - 89.4 mW
     - 89.5 mW (macros 74.5 mW)
   * - router markers, deck violations
     - 0, 0
     - 0, 0
   * - mutants all / control
     - 90% / 80%
     - 90% / 80%
   * - coverage lines / branches
     - 100% / 99.4%
     - 100% / 99.4%
   * - skew on ``clk`` (own check)
     - 39.5 ps SS, 19.8 ps FF
     - 38.3 ps SS, 23.0 ps FF
   * - SLVT share, utilization (own checks)
     - 2.2%, 55.2%
     - 0.7%, 54.0%
   * - trunk pieces below M6 (manufacturability report)
     - 77 on 5 nets
     - 16 on 3 nets

The bench figures: 3.2 G/s on the sustained workload, 4.00 micro-ops a cycle in ``group_collision`` and ``same_base``, 2.70 a cycle with six reads a group on random banks. The scan shift simulation through all 17 chains and the four-state check passed on the final netlist.

Open after this run:

- The manufacturability report fails on 16 short M4 and M5 pieces of three gated-clock trunk nets in the crossbar band.
- The timing audit has not been judged on any layout.
- The flow check in CI stopped on a grid warning of this run: M8 wires as long as the block need 1.0 um of spacing, not 0.7 um. The grid now has M8 pairs every 6.0 um with 1.0 um spacing (run r11).
- Seven mutants survive and have no test yet that catches them: three of all (``ba_ahead_claims.sv`` line 91 high half taken, ``ba_state_window.sv`` line 40 a constant bit of the B port plane, ``ba_accept.sv`` line 116 a port conflict term) and four in control logic (``cr_ring.sv`` line 244 the snapshot gate enable, ``lc_dispatch.sv`` line 368 the in-flight producer match, ``iw_window.sv`` line 318 the request mask while armed, ``iw_window.sv`` line 269 the hinted flag). The bars are met, 27 of 30 and 16 of 20.
