r15: release run of the sign-off
================================

The release run read the layout of run r14 (``build/`` of commit c287e19) in a checkout of commit 2c3d863, which adds only documents, the run records, the record of run r14 in runs/signoff.csv and the hand-off netlist writer's change of commit b87a173, which the sign-off does not read. It ran ``signoff run signoff/tonsberg_sch.toml --release -j 6`` in about 92 minutes, with nothing on the pending list. Its figures are compared with the record that run r14 wrote.

::

    PASS  sdc          21 of 21 items passed, 5506 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tonsberg_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed, and the record check found all 23 compared figures within 2% of run r14's. Release 1.0 is commit 9335633, the commit that records this run, with the database of commit c287e19. The layout, its views and their figures are those of run r14. The hand-off netlist of that database still holds the fillers and taps that commit b87a173 leaves out, and no whole run has yet been made with that change.
