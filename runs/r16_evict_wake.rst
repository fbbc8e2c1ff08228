r16: a consumer woken while the window evicts
=============================================

Release 1.0 listed a weakness found by reading the window: while the window is armed to evict, no waiting entry is selected, so a bank consumer woken in that time would issue after ``W + 5``. We wrote the case first and ran it on the RTL as released (commit d919b35), then on the fixed window (commits 310eee1 and 558ac0c). Both runs are the bench's ``test=deadlock`` in the simulator, and the sign-off's bench on the fixed RTL.

The case ``evict_wake`` (tests/cases, generated) puts 15 readers of a load B that writes back 60 cycles late into the window, with C, the only reader of P on lane 5, and offers a line of eight more readers of B that does not fit. The window refuses it from 20 cycles after the transfer and evicts from cycle 36, one entry a cycle. P's delay moves C's wakeup from two cycles before the first eviction to eleven after it. In the first part C is the oldest entry, in the second it is the youngest waiting entry once 0, 3 or 6 younger ones have been evicted. The predictor is off, every operand is checked, and each C must issue in ``W + 5``.

The bench cannot see an eviction by the cycle, so each line reports the dispatch stall around ``W``, which with the predictor off starts the cycle after the first eviction. The ring's ``evictions`` counter gives the total.

Release 1.0::

    evict_wake: FAIL, 13 of 19 woken consumers missed W + 5, 17 with dispatch stalled near W, 229 evictions, 0 operand errors, 13 errors in all

.. list-table::
   :header-rows: 1

   * - part
     - wake against the first eviction (cycles)
     - late by (cycles)
   * - C oldest
     - -2, -1
     - 0, 0
   * - C oldest
     - 0, 1, 3, 5, 7, 8
     - 9, 8, 6, 4, 2, 1
   * - C oldest
     - 9, 11
     - 0, 0
   * - C youngest, 0 younger evicted
     - -2, -1, 0
     - 0, 0, 36
   * - C youngest, 3 younger evicted
     - 1, 2, 3
     - 35, 34, 33
   * - C youngest, 6 younger evicted
     - 4, 5, 6
     - 32, 31, 30

As the oldest entry, C waits until the refused line is accepted. As the youngest, it is evicted in the cycle that it wakes or later, placed again from the replay queue and issues about 30 cycles late. Every operand was correct and nothing hung. The sign-off's bench, which stops at the first error, failed the deadlock run on the first miss::

    BENCH FAIL cycle 30206 lane 5 rob 60 seq 60: issued in cycle 30206, the writeback rule gives 30197

Fixed window (R19 of the design review, commit 558ac0c), the sign-off's bench in Verilator::

    evict_wake: pass, 19 woken consumers issued in W + 5, 17 with dispatch stalled near W, 172 evictions, 95 issue cycles on the schedule and every operand correct

Waiting entries are now selected while the window is armed, and the eviction pauses in a cycle in which the youngest waiting entry is ready. A first fix, which chose the evicted entry from the registered readiness instead, gave the same line in the simulator, but its netlist change was three times as large, which the layout ECO could not close (run r17). The step ``replay_room`` gave the same evictions as before (201, 24 and 82). The sign-off's bench passed 16 of 16 items on the committed fix, all 12 runs. Coverage on the first fix stayed at 100% of lines and 99.4% of branches, and the record run r18 gives coverage and mutants on the committed one.

Not covered: the sweep relies on the first eviction coming 36 cycles after the transfer, as measured on release 1.0. A window that arms earlier would move the last point of each group in the second part to a case in which C is evicted before it wakes, which the interface specification does not time.
