r18: sign-off of release 1.1, the window ECO on the layout of release 1.0
=========================================================================

The layout ran through ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` from a clean clone of commit a81f356. The make call built the base layout of release 1.0 under ``build/base`` from the RTL as released, synthesized the current RTL, applied the ECO stage to the routed base, finished the database and its views and signed it off. The base took 13 minutes and the ECO stage 5. The sign-off command took 100 minutes (``-j 6``), of which the timing audit took 60, and the own checks 20 more.

::

    PASS  frozen       7 of 7 items passed, 873 s
    PASS  equiv        6 of 6 items passed, 993 s
    PASS  slack        36 of 36 items passed, 1978 s
    PASS  ir           2 of 2 items passed, 3444 s
    PASS  drc          3 of 3 items passed, 4354 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 74014 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4647 s
    PASS  sdc          21 of 21 items passed, 6012 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tonsberg_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed::

    manufacturability: reserved_track_wires 0, unpadded_cells 0, low_trunk_segments 0 (the bad copy caught)
    CHECK scan-shift PASS: every chain of build/tonsberg_sch/final.v shifts at its length (17 chains, 11997 flops)
    CHECK xcheck PASS: no control output unknown after reset, on the RTL and build/tonsberg_sch/final.v
    CHECK slvt-share PASS: 1789 of 110742 instances SLVT (1.6%, at most 25%)
    CHECK utilization PASS: 54.30% of a 255.744 x 129.060 um die, standard cells and macros over the core
    CHECK clock-skew PASS: slow 37.8 ps, insertion 272.6 to 310.5 ps; fast 23.2 ps, insertion 162.8 to 185.9 ps
    CHECK model-slow PASS: 308 figures of 7 interfaces at slow, largest difference -0.86 ps (0.18%)
    CHECK model-fast PASS: 308 figures of 7 interfaces at fast, largest difference -0.68 ps (0.24%)
    CHECK sdc-func-slow PASS (and func-fast, shift-slow, shift-fast); handoff-negative: 7 caught, 0 missed

The frozen check compared the final DEF with the base layout's (``build/base/final.def``) and kept the ports, the pins and their order, the outline, the clock tree and the M8 and M9 straps.

ECO
---

The ECO stage (log ``window_eco.log``) reproduced the last trial of run r17 to the cell.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - netlist update
     - 238 gates of the new netlist taken, 10 signals mended, 194 gate inputs moved, 19,053 nets proved equal and none left open; 1,148 nets with other pins
   * - cells
     - 401 added, 134 removed, 111 resized (28 in size, 83 in threshold voltage), 116 moved: 115 by at most 0.27 um beside new cells, one name that the update gave to another cell
   * - wires
     - 312 new nets and 1 base net routed whole, parts of 1,308 nets that reach changed pins routed again; detailed routing ended with 0 violations, and the post-route repair kept one round (24 cells resized, 21 hold buffers)
   * - where
     - 260 of the new cells at the window's corner (x under 60 um, y under 45 um), 117 at the dispatch unit's group bounds (x 175 to 200 um, y 100 to 125 um), the rest scattered along the paths (doc/layout_eco.png)
   * - sign-off's frozen check
     - 7 of 7 items; cells_added 401, cells_removed 134, cells_resized 111, cells_moved 116, nets_rerouted 2,205

The 117 cells at the dispatch unit rebuild part of the cone of ``u_lc.group_bound``, which the window's change does not reach. We have not traced why the update rebuilt it. The comparison below shows that no register there changes its function.

Proofs
------

``make eco-equivalence`` on this database (commit e5da3f2 for the judge, run from the main checkout against this build):

::

    CHECK eco-proof PASS
    current RTL: EQUIVALENT, exit 0
    released RTL: NOT-EQUIVALENT, exit 1: the designs differ at u_sr.u_column[0].u_ram.u_macro.ren_in in frame 154; suspect cell _126483_ (NOR2x1_ASAP7_75t_L)
    released netlist: under the pairs that names give, 1039 compare points seem to differ and 0 are not decided

The proof against the released RTL stops at its first witness, where the difference reaches a slot-row macro's read enable 154 cycles on, so it cannot tell where the difference comes from. The register-by-register comparison with the base netlist lists every compare point that differs:

.. list-table::
   :header-rows: 1

   * - points
     - registers
   * - 720, 24, 6, 5
     - replay queue entries, their clock gates, ``replay_free`` and ``tail``, which the eviction writes
   * - 150, 48, 24, 6
     - the window's select registers (fields, age, flags) and their clock gates
   * - 16, 16, 4
     - ``entry_flight``, ``entry_valid`` and ``free_count`` of the window
   * - 6, 6, 6
     - ``select_valid``, ``select_preread`` and ``select_hinted``
   * - 1
     - ``u_cr.evict_registered``, the ring's eviction event
   * - 1
     - ``u_lc.disp_ready``, which the replay queue's ``replay_busy`` holds low

Every one of the 1,039 points lies in the window, in what its eviction and selection drive, or in the dispatch stall that the replay queue drives.

Timing paths
------------

The worst setup path at SS (mode ``func``, +27.1 ps) starts at ``u_iw.select_valid[5]``, counts the hinted selections in flight through a chain of full adders, compares them with ``replay_free`` for each lane, and ends at the enable of the clock gate of lane 2's select register (``u_iw.g_select[2].u_gate``), which has an 85 ps setup time. In release 1.0 a waiting entry's request was cut by the armed term, and now the request passes this count in every cycle, through 12 of the ECO's new gates. The next paths are the same count into lane 4's gate (+29.3 ps) and a dispatch path into ``u_lc.group_bound[3]`` (+32.4 ps). Release 1.0 had +71.9 ps.

The worst hold path at FF (+3.4 ps, +3.5 in release 1.0) is the one that release 1.0 had, and we read it now. It starts at the input ``disp_src_b_arch[5]``, whose input delay counts from the clock arrival of a reference register at 156.0 ps with no external delay, and ends at ``u_lc.skid_uop[1][41]``, a register behind the dispatch skid's clock gate whose clock arrives at 188.6 ps. With 10 ps of hold uncertainty and a 5.5 ps hold time the data must arrive after 204.1 ps, and the port buffer (16.1 ps) and one hold buffer (34.8 ps) bring it at 207.5 ps. In the chip the dispatch flops' clock to output and wire come on top, so the margin there is larger than the constraints show.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (release 1.0)
     - r18 (release 1.1)
   * - setup at SS / hold at FF (sign-off, both modes)
     - +71.9 / +3.5 ps
     - +27.1 / +3.4 ps
   * - timing audit
     - 52,464 timed endpoints, 10 exceptions over 528 endpoints
     - the same
   * - skew on ``clk`` (sign-off / own check SS, FF), port registers, clock pin slew at TT
     - 37.2 ps / 37.8, 23.2 ps; 14.1 ps; 23.8 ps
     - the same
   * - static IR drop VDD / VSS
     - 2.90% / 2.25%
     - 2.90% (20.3 mV at slot-row macro 2) / 2.25%
   * - router markers, deck violations
     - 0, 0
     - 0, 0 on 68 of 338 windows
   * - manufacturability report
     - 0, 0, 0
     - 0, 0, 0
   * - instances, utilization (own check), SLVT share
     - 110,475, 54.2%, 1.5%
     - 110,742, 54.3%, 1.6%
   * - cells at synthesis (the sign-off's count)
     - 92,130
     - 91,256 (the current RTL)
   * - power on the workload
     - 89.5 mW, macros 74.5 mW
     - 89.6 mW, macros 74.5 mW
   * - mutants all / control
     - 96.7% / 90% (29 of 30, 18 of 20)
     - 96.7% / 100% (29 of 30, 20 of 20)
   * - coverage lines / branches
     - 100% / 99.4%
     - 100% / 99.4%
   * - bench
     - 12 runs pass, 26.0 s
     - 12 runs pass, 28.5 s

Views
-----

``make release-compare``: the abstract LEF, the pin table and the PINS section of the DEF are the same as those of the base layout, and the check caught an abstract with a renamed pin. The netlist of the views holds no filler or tap. Of the 9,600 tables of each timing model, 65 at SS and 28 at FF moved by more than 0.5 ps against run r14's models (``scripts/model_diff.py``); the minimum period of ``clk`` grew by 45.1 ps at SS, and no port's arc by more than 5.9 ps (hold at ``wb_index[34]``).

Not run or open
---------------

- The ECO moved 115 base cells by up to 0.27 um and rebuilt 117 cells of the dispatch unit that the change does not reach, where the aim was to leave every cell outside the change in place.
- The proof against the released RTL gives one witness only; the places of the difference come from the comparison with the base netlist, which the flow's proof and the sign-off tied to the released RTL in run r14.
