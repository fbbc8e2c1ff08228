tonsberg-sch plan
=================

tonsberg-sch is the integer scheduler and register-read block of the server core. Rename sends it groups of up to four micro-ops. The block puts every micro-op on a schedule line by its data-flow depth, keeps the lines in SRAM rows, moves one line per cycle into a 16-entry issue window and issues up to six micro-ops per cycle, each with both 64-bit operands, to the six integer lanes. The line computation and the line-by-line drain are those of "Data-Flow Prescheduling for Large Instruction Windows in Out-of-Order Processors" (sections 4.2 and 5.1). The block closes on ASAP7 at 1.25 ns as one flat hardened level, top module ``tonsberg_sch``.

We keep the block flat. The operand crossbar runs across the whole width, and a partition edge would cut its broadcast wires and add port budgets that buy nothing.

What the ports and the ring registers show is specified in the tonsberg-sch interface specification. This note gives the structure behind it, derives the sizes and margins, and fixes the clocking and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - prefix
     - contents
   * - line calculator
     - ``lc_``
     - dispatch registers, use-line table (32 architectural registers), intra-group dependencies, chained line computation, skid buffer
   * - bank read allocator
     - ``ba_``
     - bypass predictor (512 entries of 2 bits, in flops), PC-hash table (128 entries), per-line and per-read-cycle state, placement search, replay queue
   * - slot rows
     - ``sr_``
     - four ``fakeregfile_64x64`` macros, row write and drain read
   * - issue window
     - ``iw_``
     - 16 entries, scoreboard (384 bits), wakeup, per-lane select, eviction
   * - register read
     - ``rr_``
     - six ``fakeregfile_64x64`` banks, writeback stages, port grant, bypass stages, operand crossbar, output registers
   * - control ring
     - ``cr_``
     - shift register on ``ring_clk``, configuration, event counters, crossings

Every macro sits behind ``ram_64x64``, every clock gate behind ``clock_gate`` and every synchronizer behind ``sync_2ff``. ``BYPASS_DEPTH`` (1 to 3, default 2) sets the number of bypass stages per lane.

Dispatch pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - D0
     - the group is registered from the pins
   * - D1
     - use-line table read for eight sources, in-group producers found by architectural register, predictor read, latency sums along in-group chains, scoreboard bits of the destination tags cleared
   * - D2
     - each line as the maximum of the active line plus the minimum slack and the sources' use lines, chained across the group
   * - D3a
     - four-line search from each micro-op's lower bound, all four micro-ops in parallel against registered state, every fitting option kept
   * - D3b
     - one option per micro-op in group order, acceptance in order, use-line table written
   * - D4
     - slot rows written, one half-row in each macro, and the group's claims written into the line state

``disp_ready`` comes from a register, so the block holds a one-group skid buffer.

The use-line table is written at D3b, which is two groups behind D1. A source must still see its producer's final use line, and a producer two or three groups back is the normal case (a loop counter). So D2 matches its sources by architectural register against every group still ahead of it and takes their registered final use lines, and D3b does the same for the group one ahead.

Issue pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - SEL
     - t
     - one select per lane, payload registered
   * - PRT
     - t+1
     - each bank port granted to the oldest requester, addresses to the banks; a loser goes back to waiting
   * - RD
     - t+2
     - bank read (218 ps typical clock to output), bank outputs registered, bypass selects computed
   * - XBR
     - t+3
     - twelve 64-bit operands from six banks, six times ``BYPASS_DEPTH`` bypass stages and the lane's hold register
   * - OUT
     - t+4
     - ``iss_valid``, ``iss_rob``, ``opd_a`` and ``opd_b`` from registers at the pins

Five cycles from select to operands is the limit, so the crossbar stays in one stage.

Slots and lines
---------------

A slot is 32 bits (``slot_t`` in ``tonsberg_pkg``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - reorder index
   * - 15:7
     - source A tag
   * - 24:16
     - source B tag
   * - 27:25
     - lane
   * - 28
     - bypass hint A
   * - 29
     - bypass hint B
   * - 30
     - source A used
   * - 31
     - source B used

The destination tag is needed only at D1. The lanes keep the destination with the rest of the payload, indexed by the reorder index. A micro-op with a destination is on the lane that owns its destination's bank (``tag[8:6]``).

A line is a row of eight slots and also a read cycle. Slot ``s`` of line ``L`` is stored in macro ``s/2``, word ``L mod 64``, half ``s mod 2``, written with the half-row mask. Micro-op ``k`` of a group takes column ``(k + rotation) mod 4``, and the rotation advances by the group's count, so the four writes of a group go to four different macros. Each line's occupancy (four columns of two halves) is kept in flops, so the drain knows the valid slots without a read.

Line numbers are 8 bits and are compared modulo 256 against the active line. Every cycle, a use-line entry that has fallen behind the active line is marked expired and then reads as the active line. The table therefore never needs the full drain on wrap of the paper (section 5.3). Flush and reset expire every entry.

Placement
---------

A micro-op sits on line ``L`` and reads in cycle ``L`` or ``L+1``. Its lane and its bank sources are claimed in that read cycle, and its use line counts from it. For each read cycle the allocator keeps six bank-port claims and six lane claims. Select is oldest first by claimed read cycle, so the window issues in the order the claims assume.

A source is hinted bypass when its producer's use line lies within ``BYPASS_DEPTH`` lines before the read cycle and, with the predictor enabled, its predictor entry (index PC hash XOR source number) says bypass. Every other source claims its bank's port. Sources with one tag in one read cycle share one claim and one bank read, because the crossbar can send a bank output to any number of operands.

The lower bound of a placement is the largest of:

- the D2 line,
- the producers' final use lines,
- use line + 3 of every bank source (the first read cycle at which the bank holds the value),
- the active line plus the minimum slack.

The bound is evaluated again in every cycle that a micro-op holds. D3a searches four lines from the bound for all four micro-ops at once, each taking its in-group producers at their lower bounds, and passes on every option that fits, not only the first. D3b takes the micro-ops in order and gives each the first of its options that the older ones of the group left free, on its lane and on its banks, so two micro-ops of a group that read different registers of one bank take consecutive read cycles in the same cycle (review case R13). Two options conflict when they claim one lane, or one bank port for two different tags, in one read cycle, counting both read cycles of a pre-read. The conflicts are found beforehand for every pair of micro-ops and options, so the serial part of D3b is one masked pick of eight options per micro-op. A micro-op holds with the younger ones and goes through D3a again in the next cycle when no option is left, when its lead is exceeded, when its producer's final use line differs from the assumed one, or when an in-group producer took another option than reading on its bound. A micro-op that finds nothing in four lines resumes four lines further on. These rules keep a consumer's line at or above its producer's, which the window needs to stay free of deadlock (section 5.4 of the paper).

The claims of an accepted group are registered and written into the line state in D4, with its slot rows, so the minimum slack is unchanged. D3a searches against the line state and that register, whose tags let a source share a read with the group one or two ahead. The group in D3b settles its options late in the cycle, so its claims are mapped into the search windows of the next group, registered with them and taken off that group's options in its D3b.

Two bank sources of one micro-op in the same bank with different tags need a pre-read. The micro-op sits on line ``L``, claims the port and its lane in read cycle ``L`` for the pre-read and in ``L+1`` for the issue, and counts its use line from ``L+1``.

Port and lane claims
~~~~~~~~~~~~~~~~~~~~

Four micro-ops per cycle at 0.8 GHz is 3.2 G/s into the slot rows. With six bank ports per read cycle, that rate holds only while the sources need at most 6 / 4 = 1.5 distinct bank reads per micro-op, counted after same-tag sharing. Bypass-hinted sources claim no port. The sustained workload in the testbench uses this mix, and the interface specification states it as the throughput condition.

Six lane claims per read cycle allow one micro-op per lane per read cycle. Lanes follow destination banks, so four random micro-ops land on four different lanes with probability (6 x 5 x 4 x 3) / 1,296 = 0.28 and share a lane in 72% of groups. A line of eight slots on six lanes always shares. The second micro-op on a lane reads in ``L+1``, and rename spreads a group's lanes where it can.

Timing of a result
------------------

We count time in lines. In an unstalled schedule a micro-op with read cycle ``n`` is selected in cycle ``n``. Take a producer selected in cycle ``t`` with latency ``λ`` (1 to 15). It writes back on its lane in cycle ``W = t + 4 + λ`` at the earliest.

.. list-table::
   :header-rows: 1

   * - cycle
     - producer and its result
   * - t
     - SEL
   * - t+4
     - OUT, ``iss_valid`` high
   * - W = t+4+λ
     - result on ``wb_*``
   * - W+1
     - in the stage-1 register (bypass stage 1). Its tag wakes the window and sets the scoreboard. The bank is written from this register and stores the word at the edge that ends W+1.
   * - W+2
     - bypass stage 2
   * - W+3
     - bypass stage 3

The macro reads with a registered address. The address of a read is taken at the edge that ends PRT, and a read whose address is taken at the same edge as a write to that word returns the old word.

A consumer selected in cycle ``c`` is at XBR in ``c+3``, where bypass stage ``s`` holds the writeback of cycle ``c+3-s``. Its bank address is taken at the edge that ends ``c+1``.

.. list-table::
   :header-rows: 1

   * - consumer selected in
     - writeback W is found in
     - served at depth 1
     - depth 2
     - depth 3
   * - W-2
     - bypass stage 1
     - yes
     - yes
     - yes
   * - W-1
     - bypass stage 2
     - no
     - yes
     - yes
   * - W
     - bypass stage 3. The bank address is taken at the edge that stores the word, so the bank returns the old word.
     - no
     - no
     - yes
   * - W+1 or later
     - bank
     - yes
     - yes
     - yes

The first line whose micro-ops can take the result is therefore ``W - 2``, and we define the use line as

    use line = read cycle + λ + 2.

The bank holds the value for reads from ``W + 1 = use line + 3``. A consumer selected in ``W+1`` needs its source ready in that cycle, so the stage-1 tag must wake an entry in time for select in the same cycle. This is the single-cycle wakeup-select loop.

At depth 2 the consumer selected in the writeback cycle itself (``use line + 2``) is reached by neither a stage nor the bank. Placement never puts a source there, because the hint covers only ``use line`` and ``use line + 1`` and a bank source waits for ``use line + 3``. A bypass consumer that is selected a cycle late, or whose producer writes back a cycle late, falls into that gap, is cancelled and replayed. It costs a replay, not a wrong operand. Depth 3 closes the gap, and depth 1 leaves two such cycles.

A bypass source that matches no stage cancels its micro-op (``iss_valid`` stays low). The slot, with that hint set to bank, goes to the replay queue and is placed again at or after the active line plus the minimum slack. The block stays correct for any writeback time, because bank sources wait on the scoreboard and bypass sources are checked at XBR.

Drain and minimum slack
-----------------------

The drain reads the active line one cycle before it inserts it. A line enters the window only if all its valid slots fit, then its state is cleared and the active line advances, by at most one line per cycle.

A placement takes three cycles from the search to the row write. D3a computes the bound with the active line of its own cycle, D3b accepts one cycle later and D4 writes the row one cycle after that. Let ``A`` be the active line seen by D3a in cycle ``t-1``.

.. list-table::
   :header-rows: 1

   * - cycle
     - placement
     - active line at most
     - drain has read up to
   * - t-1
     - D3a picks ``L ≥ A + slack``
     - A
     - A
   * - t
     - D3b accepts ``L``
     - A+1
     - A+1
   * - t+1
     - D4 writes row ``L mod 64``, stored at the edge that ends t+1
     - A+2
     - A+2

A drain read of line ``L`` in cycle ``t+1`` or earlier returns the old row, and the window would take a stale micro-op while the new one is lost when the line clears. So ``L`` must exceed ``A + 2``, which gives a minimum slack of 3 lines. Reads from cycle ``t+2`` on see the new row. Because the bound is evaluated again in every hold cycle, a group held for ``k`` cycles starts again from the active line of its last D3a cycle, and the same three lines cover it.

``min_slack`` resets to 3, and values below 3 act as 3.

Maximum lead
------------

The slot rows and the per-line state have 64 rows, indexed by ``L mod 64``, while line numbers run modulo 256. No row may be shared by two lines that are both in use. The lines in use at one time, counted from the active line ``A``, are:

.. list-table::
   :header-rows: 1

   * - lines
     - in use for
   * - A
     - the active line, until it fits in the window
   * - up to A + lead
     - placed micro-ops (a micro-op is never placed further ahead)
   * - up to A + lead + 3
     - the four-line search of a micro-op whose bound is at the lead
   * - up to A + lead + 4
     - the read-cycle claim one line past the last searched line

That is ``lead + 5`` rows, so the lead must not exceed 64 - 5 = 59. We set the ceiling at 56, which leaves three rows spare (a search that grows to seven lines still fits). The active line moves on while a placement is in flight, which only shortens the distance to the true active line, so that needs no margin of its own.

The modulo-256 compares stay unambiguous. The furthest use line is ``A + 56 + 1 + 15 + 2 = A + 74``, well inside half the line space (128), and expired entries are marked every cycle.

The floor is 8. At the reset slack the first search window spans ``A+3`` to ``A+6`` and its claims reach ``A+7``, so 3 + 4 + 1 = 8 lets the whole first window be used. ``max_lead`` resets to 48 and is clamped to 8 to 56. A ``min_slack`` above ``max_lead`` leaves no line to place on, and dispatch then stalls until the ring writes a usable pair, so software should keep ``min_slack + 5 ≤ max_lead``.

Issue window, eviction and replay
---------------------------------

A window entry holds the slot, its claimed read cycle (its age), one ready bit per source and a state (waiting, pre-read done, in flight). A bank source is ready when the scoreboard shows its register written, and a bypass source is taken as ready and checked at XBR. The scoreboard and the wakeup both take the six registered writeback tags of stage 1. Each cycle, one select per lane picks that lane's ready entry with the earliest read cycle, so up to six micro-ops issue. The scoreboard resets to all written.

When the active line has not fitted and nothing has issued for 16 cycles, the window evicts its youngest waiting entries into the replay queue until the line fits. Ready entries stay selectable meanwhile, and eviction pauses while the youngest waiting entry is ready, so a micro-op woken during eviction issues on time (R19 of the design review). The trigger must not wait for a full window, because a line can need more entries than are free while the window is not full. A replayed producer can sit behind its own consumers, and eviction breaks that deadlock. The paper breaks its store-set deadlocks with the same kind of no-issue timer (section 5.4).

Replays are placed ahead of new groups, so dispatch stalls while the replay queue is not empty. Select stops for a lane when the queue could not take every micro-op in flight. The predictor takes one update per cycle, chosen among that cycle's bypass outcomes (a hit, a miss, or a bank source that a stage could have served). Its index is read back from the PC-hash table by reorder index.

A pre-read pass reads one of two same-bank sources into the lane's hold register without issuing, and the issue pass follows with the other. The hold register can feed either operand of its lane. A pre-read starts only when both sources are ready, so the hold register is held for a bounded time, and a lane has at most one pre-read outstanding.

Flush and resets
----------------

``flush_valid`` comes from retirement, so every micro-op in the block is younger than the flushing one. A flush empties the window, the slot-row occupancy, the replay queue, the dispatch pipeline and the issue pipeline, and expires the use-line table. The lanes write back no result of a micro-op issued before the flush.

``rst_n`` is synchronous to ``clk`` and ``ring_rst_n`` to ``ring_clk``. While the core is in reset ``disp_ready`` is low and writebacks are ignored. The configuration lives in core-domain registers, loaded from the ring by a handshake, so a ring reset alone leaves the running configuration untouched. The cycle-exact outcome of a flush, of each reset alone and of the first access after each is given in the tonsberg-sch interface specification (sections Retirement and Resets).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - ``func``
     - 1.25 ns
     - 20 ns, asynchronous to ``clk``
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Setup uses 40 ps of uncertainty and hold 10 ps, in both modes. Cells and nets get 5% OCV derates, early and late. Setup is signed off at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C) and at SS. Skew inside ``clk`` is at most 80 ps.

Every register group with an enable is clock-gated through ``clock_gate`` (``ICGx*_ASAP7_75t_L``, test enable on ``scan_en``), so every gate is open in shift mode. ``clk`` and ``ring_clk`` enter on the west edge. Clock trunks above the last buffer level route on M6 and M7 only, off the reserved M7 tracks, at the layers' own spacing. Every free M7 track lies next to a reserved one, so a trunk at double spacing has no legal M7 track, and the router then stepped trunks that changed M6 tracks through M5 and M4 (run r13).

Port budgets
~~~~~~~~~~~~

Budgets are external delays in ``func`` mode and count from the mean clock arrival at the block's registers, so the tree's insertion delay is not charged to the ports. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 8 fF. The last column is what is left inside the block for logic, wire and the register's own setup or clock to output, after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - external
     - left inside
   * - ``disp_*``
     - in
     - 500 ps
     - 710 ps
   * - ``disp_ready``
     - out
     - 500 ps
     - 710 ps
   * - ``wb_*``
     - in
     - 600 ps
     - 610 ps
   * - ``iss_*``, ``opd_*``
     - out
     - 550 ps
     - 660 ps
   * - ``flush_valid``
     - in
     - 450 ps
     - 760 ps
   * - ``ring_*``
     - in and out, on ``ring_clk``
     - 8 ns
     - 11.96 ns
   * - ``rst_n``, ``scan_*``
     - in and out
     - half the period of their clock, in both modes
     - 585 ps in ``func``, 4.96 ns in ``shift``

``wb_*`` is the tightest input. The writeback tags wake the window only from the stage-1 register, so the input path carries the stage-1 capture and the compare of the incoming tags for the bypass selects in RD. The registers on port paths must also get their clock close to the mean arrival, because sign-off checks their skew against it.

Crossings
~~~~~~~~~

The ring and the core exchange configuration and counters by a four-phase request and acknowledge handshake. The request crosses into ``clk`` and the acknowledge back into ``ring_clk``, each through ``sync_2ff``. The configuration bits and the counter snapshot are held stable from before the request until after the acknowledge, so they cross as qualified data without synchronizers. Every crossing path, synchronizer inputs and qualified data alike, gets a maximum delay of one ``clk`` period and no hold check, and the constraint says why. No other signal crosses.

Scan
~~~~

The block has 17 chains. Chains 0 to 15 hold the 11,864 ``clk`` flops of the frozen design, and chain 16 holds its 133 ``ring_clk`` flops. The port list fixes sixteen ``clk`` chains, so a chain holds at most ceil(11,864 / 16) = 742 flops, and the chains of one clock are balanced within one flop (741 and 742 in the placed design, run r10). The floorplan check holds every chain to that bound and that balance. A full load at the 10 ns shift clock takes 742 cycles, or 7.42 us.

The bound was 650 while the flop count was still an estimate (9,900, finding R11 of the tonsberg-sch design review). The frozen count is 20% higher, so the bound was derived again from it. The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched by location after the first global placement.

Size
----

The planned size is that of the frozen design: 92,140 cells at synthesis (91,416 logic, 695 buffers, 19 ties and 10 macros) and 11,997 flops, 11,864 of them on ``clk`` and 133 on ``ring_clk`` (run r10). The locked limit is 96,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - frozen design (run r10)
   * - cells at synthesis
     - about 48,000, the specification's figure
     - 92,140
   * - flops
     - about 9,000, this plan's figure
     - 11,997

The figures of each unit come from the synthesis report by unit (``make synth-units``, commit e6282a0). That run synthesizes the frozen RTL with the flow's libraries, constraints and settings, but keeps every unit as a module that is built in place with the timing of the whole block.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flops on ``clk``
     - flops on ``ring_clk``
   * - line calculator
     - ``u_lc``
     - 14,832
     - 1,574
     - 0
   * - bank read allocator
     - ``u_ba``
     - 42,689
     - 5,699
     - 0
   * - slot rows
     - ``u_sr``
     - 414, 4 of them macros
     - 176
     - 0
   * - issue window
     - ``u_iw``
     - 21,439
     - 1,526
     - 0
   * - register read
     - ``u_rr``
     - 13,083, 6 of them macros
     - 2,644
     - 0
   * - control ring
     - ``u_cr``
     - 1,033
     - 255
     - 133
   * - top level (reset and flush registers, ties)
     -
     - 44
     - 2
     - 0
   * - total
     -
     - 93,534
     - 11,876
     - 133

This total is not the flat figure. With the unit borders kept, no logic is shared across them, so the report comes out 1,394 cells (1.5%) and 12 flops above the flat synthesis. The 12 flops are in register read, and every other unit has exactly the flops that it has in the flat netlist.

The estimate allowed about 9,000 flops and 4.3 other cells for each of them. The frozen design has a third more flops, and the allocator, the window and the line calculator need 6.5, 13 and 8.4 other cells per flop, because they search or compare every entry of their state in parallel (the four D3a searches, wakeup and select, the sixteen read ports of the use-line table), while register read, crossbar included, needs 3.9.

Floorplan
---------

The first area estimate, made before any synthesis:

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - standard cells
     - 48,000 (the specification's estimate), about 9,000 of them scan flops
   * - standard-cell area
     - 6,800 um2 at synthesis, 7,800 um2 after the clock tree and repair
   * - macros
     - 10 ``fakeregfile_64x64`` of 8.36 x 28 um, 234.08 um2 each, 2,341 um2 in all
   * - core at 46%
     - (7,800 + 2,341) / 0.46 = 22,046 um2
   * - outline (2:1)
     - height √(22,046 / 2) = 105 um, width 210 um, long edges north and south

The padding rule adds one site (0.054 x 0.27 um) on each side of every cell with four or more inputs, 0.029 um2 a cell. That is one point of core utilization for every 7,560 padded cells, on top of the 46%.

These figures are the plan's estimates. The outline is fixed at RTL freeze from the area measured at the first synthesis, and the figures below replace the estimates then.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the whole block (run r01 in runs/) came out at nearly twice the specification's estimate of 48,000 cells. The dispatch side alone is larger than the plan's whole block, mostly in the per-line and per-read-cycle state, the four parallel D3a searches, the use-line table's sixteen read ports and the predictor. The outline below follows the measured area, and it stays open until RTL freeze.

.. list-table::
   :header-rows: 1

   * - quantity
     - measured
   * - ``BYPASS_DEPTH`` chosen
     - 1
   * - standard cells at synthesis
     - 85,643 (84,525 logic, 1,089 buffers, 19 ties, 10 macros)
   * - flops on ``clk`` / on ``ring_clk``
     - 11,408 / 133
   * - standard-cell area at synthesis (um2)
     - 11,693, plus 2,293 for the ten macros
   * - cells after placement, with scan, taps and repair buffers
     - 97,684 (run r02)
   * - cells with four or more inputs (padded)
     - 51,398 (run r02)
   * - core at 46% of the synthesized area (um2)
     - 30,551
   * - outline, width x height (um)
     - core 247.05 x 123.66, die 249.21 x 125.82

At RTL freeze
~~~~~~~~~~~~~

RTL freeze was declared at commit 228acab, after the placement fix of review case R13. From then on an RTL change needs a reason from a report, a review or a failing test. The floorplan derives the outline from the synthesized area at 46%, so the outline of the frozen RTL is the one below (run r10).

.. list-table::
   :header-rows: 1

   * - quantity
     - at freeze (run r10)
   * - standard cells at synthesis
     - 92,140 (91,416 logic, 695 buffers, 19 ties, 10 macros)
   * - flops on ``clk`` / on ``ring_clk``
     - 11,864 / 133
   * - synthesized area, cells and macros (um2)
     - 14,784
   * - core, width x height (um)
     - 253.584 x 126.900 (32,180 um2), 1.998 to 1
   * - die, width x height (um)
     - 255.744 x 129.060 (33,006 um2)
   * - utilization
     - 45.9% synthesized, 51.1% placed with scan, taps and buffers

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The floorplan follows the data from north to south:

- the dispatch registers under the north pins, with the line calculator, the allocator and the predictor below them,
- the four slot-row macros in one row, pins facing west,
- the issue window and the scoreboard in the centre,
- the six banks in one row, bank ``k`` over lane ``k``'s pin group because lane ``k`` writes bank ``k``, pins facing west,
- the crossbar band along the whole south edge, with the writeback stages, bypass stages and operand registers at their lanes' pins.

The ring, flush, scan and clock entry sit at the west edge.

All ten macros stand upright (R0), 8.36 um wide and 28 um tall, with their signal pins on the west edge. The pins are M4 squares at 96 nm, one on every second M4 track, so the router reaches each pin along its own horizontal M4 track. The flow places every macro so that the pin centres lie on the M4 track grid. In run r05 the macros were turned R90, which laid the pin edge along M4. Each pin then needed a V4 from M5 whose M4 cover broke the M4 end-of-line and spacing rules at that pitch, and the router left 6,816 markers at the pin rows (3,408 end-of-line keep-out, 1,702 metal spacing, 1,702 end-of-line spacing and 4 shorts). R90 is unroutable with this macro. Each macro keeps 2.16 um of rows free beside it and 1.08 um above and below it. The banks stand one per lane slice, 41.2 um apart, and the four slot-row macros stand 26.7 um apart under the dispatch pins. Every row piece between two macros is then longer than 14 um and gets its tap cells.

Height budget
~~~~~~~~~~~~~

The height is the tight dimension. The crossbar broadcasts every source across the width, because any lane's operand may need any bank or any bypass stage. That is 64 x 6 x (1 + ``BYPASS_DEPTH``) wires (six bank outputs and six lanes' bypass stages, 64 bits each).

The band runs east-west on the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) of the ASAP7 technology LEF. Together they give 1/0.048 + 1/0.064 = 36.5 tracks per um of height, and at half use 18.2. The other half stays with the cells under the band. Over the banks only M5 to M7 are free, because the macros block M1 to M4, so the band cannot run over the bank row. Each macro row is 28 um plus two 1.08 um halos.

.. list-table::
   :header-rows: 1

   * - height
     - depth 1
     - depth 2
     - depth 3
   * - broadcast wires
     - 768
     - 1,152
     - 1,536
   * - crossbar band (wires / 18.2)
     - 42.1 um
     - 63.2 um
     - 84.3 um
   * - bank row and slot row
     - 60.3 um
     - 60.3 um
     - 60.3 um
   * - left for the dispatch side and the window, of the measured 123.7 um
     - 21.3 um
     - 0.2 um
     - -20.9 um

With standing macros only depth 1 leaves room: 21.3 um of the measured height for the dispatch side and the window outside the macro rows, against 0.2 um at depth 2, and depth 3 does not fit at all. The cells that find no room there sit beside the macros, in the row pieces between them (every piece is at least 14 um, so it gets taps), and under the band, where they share M4 and M6 with the crossbar. The second layout pass placed and routed that way with no overflowing edge and no router marker (run r08).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer and pitch
   * - south
     - ``iss_*``, ``opd_*``, ``wb_*``
     - 1,242
     - M5 at every third track (144 nm)
   * - north
     - ``disp_*``
     - 277
     - M5, spread evenly (about 0.76 um apart)
   * - west
     - ``flush_valid``, ``ring_*``, ``scan_*``, ``clk``, ``rst_n``
     - 45
     - M4, spread evenly (about 2.3 um apart)

The south edge carries 1,242 pins on 210 um, one every 169 nm on average. M5 has a 48 nm pitch, so every third track gives a pin site every 144 nm and 1,458 sites on the edge. The pins take 85% of them, and the two tracks between neighbouring pins stay free for routing into the band. All 1,242 pins fit on M5 in 1,242 x 0.144 = 178.8 um.

M3 (36 nm pitch, a site every 108 nm at every third track) is needed only where pins must be denser than that. This happens if the measured outline comes out narrower than 178.8 um, or if a lane's group must stand entirely under its 28 um bank, which holds 194 M5 sites against 207 pins, so 13 pins would go to M3. With the estimated outline no M3 pins are needed.

The south pins are in lane order, lane 0 at the west end. Each lane has a 35 um slice, 243 sites, and its 207 pins stand together in the order ``iss_valid``, ``iss_rob``, ``opd_a``, ``opd_b``, ``wb_valid``, ``wb_index``, ``wb_data``, taking 29.8 um of the slice.

Power and manufacturability
---------------------------

- Signals route on M1 to M7, never on M8 or M9. Every third M7 track across the block is reserved for the chip, by track pattern, and the abstract leaves those tracks open. Via landings on M7 keep off them too.
- The grid has M1 and M2 rails, via stacks up to an M8 and M9 mesh, and straps over each macro down to its M4 supply pins. The block's supply pins are on M9.
- Every cell with four or more inputs has one site of padding on each side.
- LVT is the base flavour. SLVT is at most 25% of instances, which is about 27,400 of the 109,728 instances of the routed frozen design (run r10).
- One report from the routed database shows zero block wiring on reserved M7 tracks, padding on every listed cell, and no clock trunk segment below M6.

Static IR drop is at most 3% per rail. The check runs at the typical corner (0.7 V), so the budget is 21 mV. Each macro draws 3 mW, or 4.3 mA. A single-cut stack from M9 down to a macro's M4 pin is about 46 ohm (V4 and V5 at 11.8 ohm, V6 and V7 at 8.2 ohm, V8 at 6.3 ohm in the platform's RC table, an estimate). Spending the whole budget on the stacks would need 10 in parallel per rail per macro. We give the stacks 40% of it (8.4 mV), the mesh and rails the rest, which needs 24 stacks per rail per macro. A standing macro's M4 supply stripes (18 for VDD, 19 for VSS) run east-west, parallel to the M8 straps, so the macro grid crosses them with vertical M5 straps and carries the supply up through M6 and M7 to the core mesh. The logic's own power comes from the sustained workload run and is not estimated here.

The first sign-off of the routed design (run r08) measured 5.3% on VDD and 4.8% on VSS, worst in the middle of the banks. Two things made it worse than the budget above:

- The sign-off adds the 3 mW to the macro's own Liberty power (4.4 mW from its clock pin on the workload), so each macro is analysed at 7.4 mW, or 10.6 mA. That is a conservative reading of the requirement, and we keep the grid to it.
- The M7 straps are single minimum-width wires (32 nm, about 12.5 ohm/um), and with one pair every 84 tracks the current from an M8 strap had to run up to 5 um along one of them to reach the macro's M6 straps.

With M7 pairs every 12 tracks (0.77 um) and M8 pairs every 5.4 um instead of 10.8 um, run r09 read 2.78% on VDD and 2.55% on VSS. That many M7 straps left the clock trunks too few places to change tracks on M7, and the router stepped some trunks through M5 and M4 (run r09). The grid now has M7 pairs every 24 tracks (1.54 um), M8 pairs every 6.0 um at 2.0 um width with 1.0 um between them (M8 carries no signal, and wires of the block's width need 1.0 um of spacing), and the macro grid as before. A trial solve with the router's own drop analysis on the r09 database, with the same feed points and cell powers, read 2.16% and 1.91% for this grid against 2.16% and 1.94% for the r09 grid, which sign-off read as 2.78% and 2.55%. Run r10, with M8 pairs every 5.4 um at 0.7 um spacing, read 2.53% and 2.32% at sign-off. Run r11, with the grid as it now stands, read 2.90% and 2.25%, worst at the slot-row macros, so VDD has 0.1 point left.

Size driver
-----------

``BYPASS_DEPTH`` sets the bypass stages and the crossbar width, about 2,000 cells a step. Depth 3 also closes the bypass gap. The depth is set at the first synthesis to the value whose cell count comes nearest the specification's estimate of about 48,000 cells, and the band for that depth is then checked at global route. A depth whose band cannot fit a 2:1 outline at 46% is replaced by the next depth down, with the reason recorded, because the outline and utilization are targets and the depth is the architects' choice within its range. By the height budget above, depth 3 is expected to fail that check.

.. list-table::
   :header-rows: 1

   * - ``BYPASS_DEPTH``
     - bypass stage flops
     - fits the height budget
     - cells, plan estimate
     - cells, measured (run r01)
   * - 1
     - 384
     - yes
     - about 46,000
     - 85,643
   * - 2
     - 768
     - yes
     - about 48,000
     - 88,600
   * - 3
     - 1,152
     - no
     - about 50,000
     - 93,657

Each step costs 3,000 to 5,000 cells, not the planned 2,000, because each stage adds six 64-bit sources to every one of the twelve operand multiplexers. Every depth is far above 48,000, so depth 1 comes nearest and is taken. Its band (768 wires, 42 um) is the easiest to fit, and run r02 shows no global-route overflow with it. The cost is performance: a bypass source must read exactly in its producer's use line, so a consumer that a conflict pushes off that line waits for the bank at use line + 3.
