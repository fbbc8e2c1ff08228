tonsberg-sch unit boundaries
============================

The block is one flat level with six units under the top ``tonsberg_sch``. This note fixes the signals between the units. Each unit is free inside its own prefix, and the plan gives the function.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_lc``
     - ``lc_dispatch``
     - D0 to D2, use-line table, intra-group dependencies, skid buffer, ``disp_ready``
   * - ``u_ba``
     - ``ba_allocator``
     - D3a, D3b, bypass predictor, PC-hash table, per-line and per-read-cycle state, replay queue, drain control
   * - ``u_sr``
     - ``sr_rows``
     - four slot-row macros, D4 write, drain read
   * - ``u_iw``
     - ``iw_window``
     - 16 entries, scoreboard, wakeup, per-lane select, eviction, pre-read sequencing
   * - ``u_rr``
     - ``rr_read``
     - writeback stages, six banks, PRT, RD, XBR, OUT, bypass check and cancel, predictor outcome
   * - ``u_cr``
     - ``cr_ring``
     - ring shift register, crossings, configuration and event counters

Shared cells sit behind ``ram_64x64``, ``clock_gate`` and ``sync_2ff``.

Resets and flush
----------------

The top registers ``rst_n`` and ``flush_valid`` once and fans the registered signals out for a whole cycle. The raw pins reach only the few registers that must act in the same cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - source
     - meaning
   * - ``reset``
     - top register, ``~rst_n`` delayed one cycle
     - synchronous reset of every core-domain register that has one
   * - ``reset_pin``
     - ``~rst_n``
     - for ``disp_ready``, the writeback stage-1 valids and the OUT valids only
   * - ``flush``
     - top register, ``flush_valid`` delayed one cycle
     - clears the dispatch pipeline, slot-row occupancy, replay queue, window and the issue pipeline from SEL to XBR
   * - ``flush_pin``
     - ``flush_valid``
     - for ``disp_ready`` and the OUT valids only

So in the flush cycle ``c`` the pins stop ``disp_ready`` and the OUT valids for ``c + 1``, and in ``c + 1`` the registered ``flush`` clears everything else, including whatever moves between stages in that cycle.

Dispatch to allocation
----------------------

``lc_dispatch``, ``ba_allocator`` and ``sr_rows`` are one design unit. Their signals among themselves are theirs to choose. What they give and take outside:

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - description
   * - ``sb_clear_valid[3:0]``, ``sb_clear_tag[4][8:0]``
     - ``u_lc`` to ``u_iw``
     - D1 destination tags, whose scoreboard bits are cleared at the end of the cycle
   * - ``active_line[7:0]``
     - ``u_ba`` to ``u_iw``
     - the active line, the base of the ages in the window
   * - ``drain_valid``
     - ``u_sr`` to ``u_iw``
     - a drained line is offered in this cycle
   * - ``drain_line[7:0]``
     - ``u_sr`` to ``u_iw``
     - its line number
   * - ``drain_mask[7:0]``
     - ``u_sr`` to ``u_iw``
     - its valid slots
   * - ``drain_late[7:0]``
     - ``u_sr`` to ``u_iw``
     - the slot reads in cycle ``line + 1``; its age is ``line + 1``
   * - ``drain_slot[8]``
     - ``u_sr`` to ``u_iw``
     - the slots (``slot_t``)
   * - ``drain_accept``
     - ``u_iw`` to ``u_sr``, ``u_ba``
     - the whole line enters the window at the end of this cycle. It may depend on ``drain_mask`` in the same cycle. An offered line that is not accepted is offered again in the next cycle.
   * - ``replay_free[5:0]``
     - ``u_ba`` to ``u_iw``
     - free replay-queue entries, from a register
   * - ``evict_valid``, ``evict_slot``
     - ``u_iw`` to ``u_ba``
     - a window entry goes to the replay queue at the end of this cycle
   * - ``replay_valid[5:0]``, ``replay_slot[6]``
     - ``u_rr`` to ``u_ba``
     - micro-ops cancelled at XBR, with the missed hints set to bank, into the replay queue at the end of this cycle
   * - ``pred_valid``, ``pred_rob[6:0]``, ``pred_source``, ``pred_bypass``
     - ``u_rr`` to ``u_ba``
     - one predictor update: micro-op, source (0 for A, 1 for B), and whether the source should be hinted bypass

The replay queue takes seven entries in a cycle at most. ``u_iw`` keeps the queue from overflowing: a lane selects only while ``replay_free`` covers every micro-op that is selected or in PRT, RD or XBR, plus one eviction.

Window to register read
-----------------------

Select registers its choice at the end of SEL (cycle ``t``). In PRT (``t + 1``) ``u_rr`` arbitrates the bank ports and answers in the same cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - description
   * - ``select_valid[5:0]``
     - ``u_iw`` to ``u_rr``
     - registered: lane ``k`` holds a selection in PRT
   * - ``select_preread[5:0]``
     - ``u_iw`` to ``u_rr``
     - the selection is a pre-read pass: read source A into the lane's hold register and issue nothing
   * - ``select_hold_a[5:0]``, ``select_hold_b[5:0]``
     - ``u_iw`` to ``u_rr``
     - the issue pass takes that operand from the hold register
   * - ``select_slot[6]``
     - ``u_iw`` to ``u_rr``
     - the slot; for a pre-read pass ``tag_a`` names the register to pre-read
   * - ``select_age[6][7:0]``
     - ``u_iw`` to ``u_rr``
     - claimed read cycle, for oldest-first port grants (compared relative to ``active_line``)
   * - ``port_lost[5:0]``
     - ``u_rr`` to ``u_iw``
     - in PRT: lane ``k``'s selection lost a bank port. The entry goes back to waiting. A selection that did not lose leaves the window at the end of PRT (a pre-read pass moves the entry to pre-read done).
   * - ``wb1_valid[5:0]``, ``wb1_index[6][5:0]``
     - ``u_rr`` to ``u_iw``
     - the writeback stage-1 register (the writeback of the previous cycle). It wakes matching bank sources in this cycle, so such an entry can be selected in this cycle (the bank is written at the end of it, before PRT samples the address), and it sets the scoreboard bits at the end of the cycle

A bank source is ready when its scoreboard bit is set. A source hinted bypass is taken as ready, and ``u_rr`` checks it at XBR. A pre-read pass starts only when both sources are ready, and a lane has at most one pre-read outstanding.

Configuration and events
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - description
   * - ``cfg_pred_enable``
     - ``u_cr`` to ``u_ba``
     - predictor enable
   * - ``cfg_min_slack[3:0]``
     - ``u_cr`` to ``u_ba``
     - minimum slack, floor applied (3 to 15)
   * - ``cfg_max_lead[5:0]``
     - ``u_cr`` to ``u_ba``
     - maximum lead, floor and ceiling applied (8 to 56)
   * - ``event_accepted[3:0]``
     - ``u_lc`` to ``u_cr``
     - micro-ops accepted in this cycle, one bit each
   * - ``event_stall``
     - ``u_lc`` to ``u_cr``
     - ``disp_ready`` low out of core reset
   * - ``event_issued[5:0]``
     - ``u_rr`` to ``u_cr``
     - ``iss_valid``
   * - ``event_replay[5:0]``
     - ``u_rr`` to ``u_cr``
     - cancels at XBR
   * - ``event_conflict[5:0]``
     - ``u_rr`` to ``u_cr``
     - ``port_lost``
   * - ``event_evict``
     - ``u_iw`` to ``u_cr``
     - ``evict_valid``

``u_cr`` registers the events before it counts them.
