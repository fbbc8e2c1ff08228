r19: release run of the sign-off, release 1.1
=============================================

The release run read the layout of run r18 (``build/`` of commit a81f356, with the base layout under ``build/base``) in a checkout of commit 616c05d, which adds to a81f356 only the ECO proofs' judge and targets, the picture of the ECO, documents, the run records and the record of run r18 in runs/signoff.csv, none of which the sign-off reads. It ran ``signoff run signoff/tonsberg_sch.toml --release -j 6 --out`` into a folder of its own, so that the report of run r18 stayed in place, in about 106 minutes with nothing on the pending list. The own checks of run r18 ran beside it for its first 20 minutes, and a local CI run for its first 40. Its figures are compared with the record that run r18 wrote.

::

    PASS  frozen       7 of 7 items passed, 897 s
    PASS  sdc          21 of 21 items passed, 6340 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tonsberg_sch: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every group passed, and the record check found every compared figure within 2% of run r18's. Release 1.1 is commit 616c05d with the database of commit a81f356; the commits after it record this run and change no file that the sign-off reads.
