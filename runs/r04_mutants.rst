r04: mutants and coverage of the first bench
============================================

``signoff run --only mutants`` and ``--only coverage`` with the twelve bench runs.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - lines
     - branches
   * - depth 2 (commit 2af3b39)
     - 15 of 30
     - 12 of 20
     - not run
     - not run
   * - depth 1 (commit 3883e9f)
     - 14 of 30
     - 12 of 20
     - 99.8%
     - 99.1%
   * - bar
     - 26 of 30
     - 14 of 20
     - 90%
     - 90%

Coverage passes, so the bench reaches nearly every line. The survivors are almost all in the placement logic of the dispatch side: producer tracking in the D2 bound, claim planes of the D3a search, the hold decision of D3b, the predictor and the PC-hash table. They change when a micro-op issues, not what its operands are. The bench checked operand values, issue order and a few zero-replay windows, so it could not see them::

    survivor 2: rtl/lc_line_bound.sv:57: u_lc.u_bound.producer[20] stuck at 1
    survivor 7: rtl/rr_arbiter.sv:56: 'wb1_index[k] == word_a[j]' stuck at 1
    survivor 96 (control): rtl/ba_allocator.sv:740: u_ba.held[2] stuck at 0

The answer is a better bench, not a change of design: the interface specification gains the schedule that the ports show, and the bench checks it.
