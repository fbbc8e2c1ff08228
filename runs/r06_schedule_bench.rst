r06: schedule checks in the bench, mutants and coverage
=======================================================

The survivors of r04 changed when micro-ops issue, and the interface specification said nothing about when. The specification gained a Schedule section derived from the plan (issue in ``c + s + 9`` in an idle block, ``p + L + 2`` for a bypass consumer, ``p + L + 5`` for a bank consumer, two cycles for a hold or a lost port, the predictor's counting), and the bench now checks those cycles exactly and reads the replay and conflict counters over the ring.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - lines
     - branches
   * - r04 (commit 3883e9f)
     - 14 of 30
     - 12 of 20
     - 99.8%
     - 99.1%
   * - schedule checks, first lane_pack cases
     - 27 of 30
     - 17 of 20
     - 100%
     - 99.4%
   * - bar
     - 26 of 30
     - 14 of 20
     - 90%
     - 90%

The second row ran with the bench of commit fb0c5ab and the lane_pack cases of the earlier bench. The two uncovered branches are the overflow arms of two use-line sums, which a lead capped at 56 cannot reach. Six survivors remain, none of which a test at the ports can see: a padding bit that only banks 6 and 7 select, a compare of a column that group rotation never shares, the predictor's choice among simultaneous outcomes (the plan leaves it free), an acknowledge one ``clk`` cycle late that the ring samples 15 ns later anyway, a lead stall that reaches ``disp_ready`` a few groups later, and a replay-queue limit that counts more selections than the window can hold.

With the full lane_pack cases of commit fb0c5ab, that run fails::

    BENCH FAIL lane_pack check at record 304: 0 bypass replays and 29 port conflicts,
    expected 0 and 0

and coverage and mutants cannot run. The failures are four findings of the design, each traced at the ports:

- a micro-op placed to read in ``L + 1`` (its bank's port in ``L`` is taken) is selected in ``L``, loses the port and issues a cycle late;
- a pre-read is placed on the line where its second source becomes readable from the bank only one line later, so the pre-read slips and takes a lane claim of the next line;
- sources with one tag share a claim only inside one group, so a later group's micro-op reading the same register in the same read cycle moves two lines;
- two pre-reads of one lane placed two lines apart slip a cycle, because the lane stays busy until the first issue pass has left PRT.

All four cost cycles, never values. The test stays in as a listed miss, and the RTL fix is the next work. One more observation is not settled: the mutant check's own build of the RTL ran the conflict count to 26 where Verilator on the RTL gave 29, and a predictor counter update at row positions 1 to 3 was seen written as 0 there. The bench avoids depending on that by using fresh predictor entries where timing is checked.
