r17: the window fix as a functional ECO on the routed layout of release 1.0
===========================================================================

We worked out the ECO stage on the routed database of run r14 (``9_eco.odb``), which ``make base`` rebuilds byte for byte: its ``final.def`` and every stage's DEF up to it were compared with run r14's and were the same. Each trial below is one session of the ECO stage with seven threads, with the figures that its log gave on the flow's own extraction. These figures are not the sign-off's: on the base the flow reads +57.9 ps setup and +9.0 ps hold where the sign-off read +71.9 and +3.5.

The changed logic comes from synthesis of the current RTL. The router's netlist update pairs registers, macros and ports by name, proves which nets of the new netlist the layout already has, and brings in gates only for the rest.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - result
   * - 1
     - netlist update with the plain synthesized netlist
     - 11,999 scan flops went back to plain flops and 5,046 cells went, most of them the scan enable tree and the chains' hold buffers. The synthesized netlist has no scan, so ``scripts/scan_netlist.py`` now gives it the base layout's chains, and the update then changes no register.
   * - 2
     - first fix, eviction by the readiness of the current cycle, router's update with its repair
     - 1,010 cells in, 560 out. The repair read -1.4 ps on global routes, the routed wires -132.4 ps at the replay queue: the wakeup now reached the evicted slot. The RTL then took the registered readiness.
   * - 3
     - our own repair on global-route estimates, setup and hold margin 10 ps
     - 15,830 cells resized and 832 hold buffers added across the die, because on estimates many base paths lie under the margin. Dropped: the router's update repairs only the paths that the change cost slack.
   * - 4
     - every base cell locked around the update
     - the repair could neither resize nor move the cells of the new paths and added 901 buffers. Dropped.
   * - 5
     - first fix with registered readiness, base cells free
     - 884 cells added, 540 removed, 244 moved; 245 new cells in a 17 x 14 um area at the window's corner. Detailed routing stopped after 29 minutes with 116 violations, all in that area, and setup read -98.4 ps on the evicted slot's path to the replay queue. Removing the wires of every touched net (2,452 nets) did not help: 158 violations after 40 minutes.
   * - 6
     - committed fix (R19): the eviction's choice as released, a pause while the youngest entry is ready
     - 401 cells added, 134 removed, 111 resized, 116 moved. Detailed routing reached 0 violations in 14 s, the post-route repair kept one round (24 cells resized, 21 hold buffers), and the stage ended at +12.8 ps setup and +8.5 ps hold on the flow's extraction.

Of the 116 moved cells of trial 6, 115 moved by at most 0.27 um, as legalization made room for new cells next to them. One cell kept its name but took another function and place, which the update does when it reuses a name; the record counts it as resized and moved.

The lesson for the RTL is that the layout pays for the netlist change, not for the lines of RTL. The first fix moved the eviction's choice onto the wakeup, so synthesis rebuilt the youngest search and the 16-to-1 slot mux, and every one of those gates had to go into the densest part of the window. The committed fix keeps that logic as it was and adds one term to the eviction's valid.

Not run in r17: the sign-off. The record run r18 builds the base and the ECO from a clean checkout and signs it off.
