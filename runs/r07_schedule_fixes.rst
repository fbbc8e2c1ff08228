r07: schedule fixes in the window and the allocator
===================================================

The four findings of r06 were traced in the RTL and three were fixed, the fourth in part (commit 4538efe):

- the window keeps an entry inserted to read one line late out of select for one cycle, so it is selected in the read cycle it claimed (a late pre-read still pre-reads in its own line);
- the allocator places a pre-read on a line only when both sources are at least three lines past their use lines there, so both are in the bank;
- a lane counts as busy for a new pre-read only while a pre-read pass is in PRT or a hold register waits for its issue pass, and a new pre-read that would follow an issue pass that loses its port is dropped at the select register;
- the claims of the group in D3b carry their tags, so the next group shares a read of the same register. Claims written into the line state store no tag, so groups two or more back still do not share, which stays open.

The lane_pack case "pre-read on time" had Z on the line of X's issue pass, where the lane has one claim, and expected both to issue in one cycle. The generator now puts Z one line later, as the case intends (commit 3ce2f5b).

.. list-table::
   :header-rows: 1

   * - run
     - bench runs passing
     - port conflicts in lane_pack
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - r06 (fb0c5ab)
     - 11 of 12
     - 29
     - not run
     - not run
     - not run
     - not run
   * - r07 (3ce2f5b)
     - 12 of 12
     - 0
     - 27 of 30
     - 16 of 20
     - 100%
     - 99.4%

Synthesized alone, the window grew from 20,614 to 20,808 cells and the allocator from 35,977 to 36,438. Five survivors are those of r06. Two are new and have no test yet: the compare of a claim's read cycle in the new tag path (``ba_ahead_claims.sv`` line 67, stuck at 0) and the eviction guard on selection (``iw_window.sv`` line 318, stuck at 1). The layout of r08 was built before this change, so its figures are for the RTL of commit 87fabbf.
