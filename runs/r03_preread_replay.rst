r03: pre-read issue pass one cycle late
=======================================

The first run of the twelve bench runs on the integrated RTL (commit 0fca1ba) passed eleven. Run ``test=preread`` failed::

    BENCH FAIL preread: 3 bypass replays where none may happen, after: preread check at
    record 110: config 0607 accepted 54 issued 54 replays 3 conflicts 0 evictions 0 stall 7

A micro-op X with two bank sources in one bank sat on line 199 with its use line at 204 (read cycle 200 plus latency 2 plus 2), as the plan says. Its consumer Y sat on 204 with source A hinted bypass, which is right. The window, though, selected X's pre-read pass in read cycle 199 and its issue pass in 201, because the entry stayed in flight through PRT and became pre-read done only at the end of PRT. X wrote back a cycle late, no stage held tag 69 when Y reached XBR, and Y was cancelled and replayed. All three replays had this pattern.

The fix selects the issue pass in the cycle after the pre-read pass, while the pre-read is in PRT. If the pre-read loses its port in that cycle, the issue pass is dropped at the select register and the entry goes back to waiting.

.. list-table::
   :header-rows: 1

   * - run
     - bench runs passing
     - replays in the R5 window
   * - before (0fca1ba)
     - 11 of 12
     - 3
   * - after (2af3b39)
     - 12 of 12
     - 0

The same commit gated the RTL's checks on the raw reset as well, because with random initial values some of them fired at the first clock edge, before the registered reset had acted.
