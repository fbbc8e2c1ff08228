Runs
====

One row per run that decided something. Timing is at SS in mode ``func`` with 5% derates and 40 ps setup uncertainty. Before the clock tree it uses ideal clocks, so hold is not judged there.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - decided
   * - r01
     - 2af3b39
     - synthesis at depths 1, 2 and 3
     - (estimate only)
     - (estimate only)
     - not judged
     - n/a
     - n/a
     - 13,986 at depth 1, cells and macros
     - ``BYPASS_DEPTH`` 1
   * - r02
     - 606ec90
     - global placement, stitched scan, global route
     - 0 (worst +22.4)
     - 0
     - not judged
     - 0
     - not run
     - 15,709 placed, 51% of the core
     - the floorplan holds at depth 1; dispatch paths within the period
   * - r03
     - 0fca1ba
     - testbench, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - pre-read issue pass one cycle late, fixed in 2af3b39
   * - r04
     - 3883e9f
     - mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the bench checks values and order but not schedule timing
   * - r05
     - 395d82b
     - clock tree, route, finish; sign-off slack and electrical
     - +76.9 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 6 tracks at global route
     - 6,816
     - 16,652 cells, 55% of the core
     - macros must stand (R90 pin rows unroutable); port buffers kept through repair
   * - r06
     - fb0c5ab
     - bench with schedule checks, mutants and coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 27 of 30 and 17 of 20; four schedule findings of the design open
   * - r07
     - 3ce2f5b
     - bench, coverage and mutants after the schedule fixes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 runs; mutants 27 of 30 and 16 of 20; lines 100%, branches 99.4%
   * - r08
     - d2ff0bb
     - routed, finished, sign-off stopped after routing
     - +46.8 (extracted)
     - 0
     - +7.4 (extracted)
     - 21 tracks, no edge short
     - 0
     - 16,850 cells, 55% of the core
     - standing macros route clean; IR drop 5.3% and 4.8% is the next fix
   * - r09
     - 2d8ee2a
     - whole sign-off on the routed design, RTL before freeze
     - +56.4 (sign-off)
     - 0
     - +1.0 (sign-off, FF)
     - 27 tracks, no edge short
     - 0
     - 14,612 cells, 55.2% of the die
     - IR drop met with denser M7 and M8 straps; timing audit past its hour; trunk pieces below M6 from the denser M7
   * - r10
     - 3c7464a
     - frozen RTL to GDS, sign-off without the timing audit, recorded
     - +74.1 (sign-off)
     - 0
     - +3.4 (sign-off, FF)
     - 8 tracks, no edge short
     - 0
     - 15,032 cells, 54.0% of the die
     - 24 groups pass; 16 trunk pieces below M6 stay open; M8 spacing too small for the grid check
   * - r11
     - 584a0d3
     - frozen RTL to GDS with M8 at 1.0 um spacing; grid, power, IR, DRC and routing checked
     - not rerun
     - not rerun
     - not rerun
     - not read
     - 0
     - not rerun
     - IR 2.90% and 2.25%, 0.1 point left on VDD at the slot-row macros
   * - r12
     - 110246c
     - whole sign-off of the frozen design, timing audit included
     - +67.0 (sign-off)
     - 0
     - +5.7 (sign-off, FF)
     - not read
     - 0
     - 15,122 cells, 54.3% of the die
     - the audit passes in about an hour; stale pending rows and five unrecorded figures fail the verdict; 16 trunk pieces below M6
   * - r13
     - 2b91c9d
     - the flow to the hand-off views with the trunk spacing rule removed (no sign-off)
     - +57.9 (flow)
     - 0
     - +9.0 (flow, after the ECO)
     - not read
     - not run
     - not read
     - 0 trunk pieces below M6 from routing on; the hand-off checks pass
   * - r14
     - c287e19
     - whole sign-off of the frozen design with the closure changes, recorded
     - +71.9 (sign-off)
     - 0
     - +3.5 (sign-off, FF)
     - not read
     - 0
     - 15,110 cells, 54.2% of the die
     - SIGNOFF PASS, 28 groups; every own check passes, 0 trunk pieces below M6
   * - r15
     - 2c3d863
     - release run of the sign-off on the database of run r14
     - +71.9 (sign-off)
     - 0
     - +3.5 (sign-off, FF)
     - not read
     - 0
     - as r14
     - SIGNOFF PASS, 29 groups, record within 2%; release 1.0 is commit 9335633 with the database of commit c287e19
   * - r16
     - d919b35, 558ac0c
     - testbench, step ``evict_wake`` on release 1.0 and on the fixed window
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R19: 13 of 19 consumers late on 1.0, 19 of 19 in ``W + 5`` after the fix
   * - r17
     - 80481a9 to a81f356
     - the ECO stage on the routed database of release 1.0, six trials
     - +12.8 (flow, last trial)
     - 0
     - +8.5 (flow)
     - n/a
     - 0 router markers (last trial)
     - n/a
     - the eviction's choice stays as released, so the netlist change is 376 cells rather than 1,010; the router's update with a post-route repair
   * - r18
     - a81f356
     - base layout of release 1.0 and the window ECO, from a clean checkout; whole sign-off
     - +27.1 (sign-off)
     - 0
     - +3.4 (sign-off, FF)
     - not read
     - 0
     - 15,134 cells, 54.3% of the die
     - SIGNOFF PASS, 29 groups, frozen among them; every own check passes; release 1.1
   * - r19
     - 616c05d
     - release run of the sign-off on the database of run r18
     - +27.1 (sign-off)
     - 0
     - +3.4 (sign-off, FF)
     - not read
     - 0
     - as r18
     - SIGNOFF PASS tonsberg_sch: 30 passed, record within 2%; release 1.1 is commit 616c05d with the database of commit a81f356
