tonsberg-sch design review
==========================

The plan was reviewed before any design work, with only the requirements and the plan as input, from three sides: ordinary operation, limits and mode changes, and budgets. Every finding below comes with a case that fails on the plan as it then stood, and the plan has since been changed to fix each one. The use-line and bank offsets, the bypass stages, the slot format, the pin counts and the outline arithmetic were recomputed and held. The status column gives the covering run. A later change to the architecture gets the same review, and R12 is the first such. A second reading of the plan against the requirements gave R13 to R17, each with a directed test that was run on the design as it then stood. R18 was seen in a bench run (r06) and decided after RTL freeze with a directed test. R19 was found by reading the released window RTL, shown by a directed test on release 1.0 and fixed in release 1.1, whose layout is a functional ECO on the layout of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 25 24 6

   * - id
     - failing case
     - severity
     - fix in the plan
     - covered by
     - status
   * - R1
     - Active line 100. A group gets line 104 at D2 and holds one cycle on a bank-2 conflict, and micro-op 1 keeps its old bound 104. D4 writes row 40 in the cycle the drain reads line 104, so the window takes a stale micro-op (issued twice) and micro-op 1 is lost when the line clears. A hold of k cycles writes k-1 lines behind, so no fixed slack covers it.
     - serious
     - The lower bound includes the current active line plus the minimum slack and is evaluated again in every hold cycle. The minimum slack covers only D3b to D4 and the drain's read-ahead, which gives 3 lines.
     - testbench ``test=hold_drain`` (groups held 1 to 8 cycles with the drain running), and the RTL assertion that no slot write lands on a line already read for drain
     - passes (bench, run r03 after the fix)
   * - R2
     - The use-line table was written at the end of D3, and group G reads it at D1 while G-2 is still in D3. With active line 40, G-2's ``mul r5`` sits on line 60 (use line 65), and G's ``add r7 <- r5`` lands on 45, fifteen lines before its producer.
     - serious
     - Every source takes its producer's final use line, forwarded from every group not yet in the table (D2 by architectural register against the groups ahead, D3b against the group one ahead).
     - testbench ``test=producer_distance`` (producer 1 to 4 groups back)
     - passes (bench, run r03 after the fix)
   * - R3
     - A chain a, b, c, d in one group needs four serial searches (producer maximum, four-line state read out of 64, claim check, first fit), each about 1.1 ns at SS, so about 4 ns in D3 against a 1.25 ns period. Claims chain even between independent micro-ops.
     - serious
     - D3a searches for all four micro-ops in parallel against registered state, D3b accepts in order and holds from the first wrong assumption, and D1 precomputes the latency sums.
     - placed timing at SS on the dispatch paths (trial netlist run record in runs/)
     - closed: +22.4 ps at placement (r02), +76.9 ps at sign-off (r05)
   * - R4
     - Independent adds with two old sources need 8 bank reads per group. Six ports per read cycle then carry 3 micro-ops per cycle (2.4 G/s). Four loads off one base register take four lines.
     - serious
     - Sources with one tag in one read cycle share a claim and a read, within the reach that R18 gives. The plan states the mix for 3.2 G/s (at most 1.5 distinct bank reads per micro-op), and the sustained workload uses it.
     - testbench ``test=workload`` (``FIGURE slot_uops_per_ns``) and ``test=same_base``
     - passes: 3.2 G/s in ``test=workload``, 4.00 a cycle in ``test=same_base`` (r03)
   * - R5
     - X reads tags 5 and 20 (both bank 0), claims lines 40 and 41 and sits on 41. Line 40's read is wasted, the pre-read takes line 41's claim and the issue takes line 42's from its owner, so both slip a cycle and replay their bypass consumers. If source B is ready first, the hold register (wired to operand A) swaps the operands.
     - serious
     - X sits on line L, pre-reads in read cycle L, issues in L+1 and counts its use line from L+1. The hold register can feed either operand.
     - testbench ``test=preread``
     - passes after the window fix of r03 (3 replays before, 0 after)
   * - R6
     - V writes p5 and is replayed. W (p20 <- p5, p9) and X (p30 <- p10, p20) are both in bank 0 on lane 0 and both need pre-reads. X pre-reads p10 first and takes lane 0's only hold register, then waits on W, which cannot pre-read. Eviction takes W, not X, and the lane deadlocks.
     - serious
     - A pre-read starts only when both sources are ready.
     - testbench ``test=deadlock`` with the watchdog
     - passes (bench ``test=preread`` and ``test=deadlock``, r03)
   * - R7
     - 16 entries wait on P, which is replayed to line A+20. Eviction frees 4, and they are placed again at A+5, which then holds 4. Lines up to A+4 pass, then A+5 needs 5 entries with 4 free and 12 stuck. The window is not full, so eviction never fires again.
     - serious
     - Eviction fires when the active line has not fitted and nothing has issued for 16 cycles, and goes on until the line fits.
     - testbench ``test=deadlock`` with the watchdog
     - passes (bench ``test=deadlock``, r03)
   * - R8
     - Lanes follow destination banks, so four random micro-ops share a lane in 72% of groups, and a line of eight on six lanes always does. The second micro-op on a lane selects a cycle late, its bank read lands on the next line's claim, and its bypass consumers replay.
     - serious
     - Each read cycle has six lane claims. A micro-op on line L reads in L or L+1 and claims its lane and ports there. Select is oldest first by claimed read cycle, and rename spreads a group's lanes where it can.
     - testbench ``test=lane_pack`` (eight micro-ops on three lanes in one line, replay counter read over the ring)
     - passes, 0 replays (r03)
   * - R9
     - Lane 0 issues a latency-4 load selected in cycle t and an independent latency-1 add selected in t+3. Both complete in t+8 on the lane's one writeback port, and nothing in the plan books writeback cycles.
     - serious
     - The lanes' contract allows one writeback per lane per cycle and a result later than t + L. The block is correct for any arrival time (scoreboard for bank sources, XBR check and replay for bypass sources).
     - the testbench's lane model delays colliding writebacks in every run, and every operand is checked against the register model
     - passes in every run (r03)
   * - R10
     - At depth 3 the crossbar needs about 1,540 broadcast wires, an 84 um band, which leaves 22 um of a 106 um outline for two macro rows and dispatch. Even at depth 2, standing macros need 63 + 28 + 28 = 119 um.
     - serious
     - The macros are turned R90, and the plan derives the height budget. A depth whose band cannot fit a 2:1 outline at 46% is replaced by the next depth down, with the reason recorded.
     - global-route congestion and overflow at the chosen depth (trial netlist run record in runs/)
     - closed at depth 1: no overflow at global route (r02); see R12 for the height with standing macros
   * - R11
     - 9,400 to 9,900 flops against 16 chains of 600.
     - minor
     - Chains balanced, at most 650 each. The frozen design has 11,864 clk flops, more than 16 chains of 650 hold, and the port list fixes 16 clk chains, so the bound was derived again at RTL freeze: at most 742 a chain (ceil(11,864 / 16)), balanced within one flop, 7.42 us for a full load at 10 ns.
     - scan shift simulation through every chain (first full pass), and the floorplan check's chain length and balance items
     - closed with the bound of 742: 16 chains of 741 or 742 and one of 133, the shift simulation passes through all 17 (r10), and the floorplan check holds the chains to 742 and within one flop of each other (r12)
   * - R12
     - Found at the first route (r05). The macros turned R90 put their 24 x 24 nm M4 pins at 96 nm pitch along a horizontal edge, and each pin then needs a via from M5 whose M4 cover breaks the M4 end-of-line and spacing rules: 6,816 router markers, all at the pin rows.
     - serious
     - The macros stand (R0 or MY), so each pin is reached on its own M4 track. The change was reviewed again with the requirements and the plan alone, which found five more cases: the macros' M4 supply stripes then run east-west, parallel to the M8 straps, so the straps over the macros must be vertical; pins of inner slot-row macros must not face a cell-free gap, so the slot macros stand in back-to-back pairs; the macro's y origin must sit on the 48 nm M4 grid; the blockage between banks must go, because the gaps grow to about 29 um; and two 32 um macro rows leave 17.6 um of height at depth 1, so depth 2 no longer fits.
     - second layout pass (run record in runs/), its router marker count and the grid check
     - closed: 0 router markers (r08, r09)
   * - R13
     - All lines empty, a full group on four lanes with old sources, micro-ops 0 and 1 reading different registers of bank 0. D3a searches both against the same registered state, so both take read cycle X, and D3b holds micro-ops 1 to 3 for a cycle although the port is free in X+1. Rename never makes up a lost cycle, and with six bank reads a group on random banks almost every group collides.
     - serious
     - D3a passes every fitting option of each micro-op, and D3b gives each in group order the first option that the older ones left free. Only a producer in the group that moved still holds its consumers.
     - testbench ``test=same_base``, step ``group_collision`` (three group kinds that read two registers of one bank, at least 3.9 micro-ops a cycle), with the random-bank rate as a figure
     - fixed: 1.72 a cycle before, 4.00 after (228acab)
   * - R14
     - A lane-0 producer is replayed while every lane-0 read cycle within the maximum lead is claimed by its own consumers. It is placed again only at the far end of the lead, the consumers in the lines before it fill the window, and eviction moves them to the 24-entry replay queue, whose head then cannot be placed either. Once the queue has no room, nothing is evicted and the active line never reaches the producer.
     - serious
     - Eviction starts only when the queue has room for it. A replayed micro-op is placed again from the active line plus the minimum slack, not from its producer's use line, so the queue head waits only for a free lane claim, and each line advance brings one into the lead. Both were already in the design.
     - testbench ``test=deadlock``, step ``replay_room``, with the watchdog; its third phase builds the sequence (a slow drain behind a 1,000-cycle load keeps the window full, every lane-0 read cycle in the lead is claimed when the producer is cancelled, and 45 of its readers lie before its new line, 54 lines ahead)
     - already handled: every micro-op issues with correct operands and the queue peaks at 9 of 24; with eviction switched off in a scratch copy the phase ends on the watchdog. Not shown: more than one eviction needed per line advance, and bypass cancellations that fill the queue while its head waits
   * - R15
     - The plan turned the macros R90, which lays the gates and fins of a FinFET macro across those of the rows. Abstract placement, DRC and LVS do not show it.
     - serious
     - Only R0, R180, MX and MY. The macros stand upright (R12).
     - the floorplan check's ``macros/fin_direction`` item, which fails on a plan or a placement with a turned macro
     - already handled since r08; the check was added with a failing case
   * - R16
     - A load writes back 250 cycles late and wakes three lane-0 readers placed on lines 0, 100 and 200. With 8-bit line numbers compared modulo 256, the three ages form a cycle and a select built on them finds no oldest entry.
     - serious
     - Window select orders entries by an age matrix written at insertion, which never wraps. The port arbiter orders by distance behind the active line and always gives one winner a bank. An RTL assertion that compared line numbers was wrong for entries older than 192 lines and now checks only entries that waited less than half a turn.
     - testbench ``test=producer_distance``, step ``age_wrap`` (a 300-cycle writeback, readers 100 lines apart, issue oldest first from ``W + 5``)
     - already handled in the design; the assertion was corrected (840dc3f)
   * - R17
     - The ring writes a minimum slack of 0 during traffic, so D4 writes a row that the drain has already read and the micro-op is lost, or a maximum lead of 64, which maps line L+64 onto row L before it drains.
     - serious
     - The ring unit floors the slack at 3 and clamps the lead to 8 to 56 and to at least the slack plus 5, as the interface's register table says.
     - testbench ``test=ring_config``, step ``config_traffic`` (slack 0 and lead 63 written while groups flow, every issue cycle checked)
     - already handled
   * - R18
     - X reads register R on lane 1 and is pushed to read cycle K by older micro-ops on its lane. Y, on another lane, reads R on its first line, which is also K, and its group is transferred three or more cycles after X's. The claim of X holds no tag, because the allocator keeps tags only for claims made in the last three cycles, so Y does not share it and moves to K+1.
     - minor
     - Kept, and the interface's Schedule section now states the reach: sources with one tag share a claim when the later line is chosen at most two cycles after the earlier one, and a later reader takes its next fitting read cycle, one cycle later in an idle block, with correct operands and no hold. Tags on every claim of the 64 lines would cost about 7,000 flops (12 bank ports a line, 9-bit tags) and a tag compare on every port of the search, for one cycle in a case that the sustained workload does not meet.
     - testbench ``test=same_base``, step ``shared_tag`` (nine layouts, Y's group 0 to 4 cycles after X's, four times each, 283 issue cycles and every operand checked), and ``test=workload``
     - decided: the first run against the former sentence failed on 20 of 283 issue cycles, each Y one cycle late from three cycles back and never more; against the stated reach all 283 pass and the workload gives 3.2 G/s (bench)
   * - R19
     - The window refuses a line for 16 cycles with nothing selected and is armed, so it evicts its youngest waiting entry each cycle until the line fits. While armed, no waiting entry may be selected. C, a bank consumer whose source is written back in W during that time, is the oldest ready micro-op of its lane and still issues only once the line fits, up to 9 cycles after ``W + 5``. If C is also the youngest waiting entry, it is evicted in the cycle it wakes, placed again from the replay queue and issues 30 to 36 cycles late.
     - serious
     - Waiting entries stay selectable while the window is armed. Eviction pauses in a cycle in which the youngest waiting entry is ready, which leaves that entry to the select, so an evicted entry cannot request and is never in flight as well. The youngest entry and the evicted slot are found as before, so the change stays off the eviction's data path. The replay queue keeps its bound, because a lane still selects only while ``replay_free`` covers every selection in flight plus one eviction.
     - testbench ``test=deadlock``, step ``evict_wake`` (C as the oldest entry, then as the youngest waiting one, woken from two cycles before the first eviction to eleven after, 19 consumers timed against ``W + 5``), and the RTL assertions on selection and eviction
     - fixed in release 1.1: 13 of 19 consumers late on release 1.0, all 19 on time after the fix, every operand correct in both (run r16)
