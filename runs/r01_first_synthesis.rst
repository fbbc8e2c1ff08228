r01: first synthesis and the bypass depth
=========================================

The whole block was synthesized at each ``BYPASS_DEPTH`` with the team's settings (LVT at SS, registers kept, only flops with a scan twin, instantiated clock gates kept, the ``func`` constraints). Depths 1 and 3 ran on commit 2af3b39 with the parameter set at elaboration. Depth 2 is the first synthesis of the integrated RTL (the flow's own build, a few minutes before commit 0fca1ba, before the pre-read fix of r03, which moved the window by about 60 cells).

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
     - area with macros (um2)
   * - 1
     - 85,643
     - 11,541
     - 13,986
   * - 2
     - 88,600
     - 11,997
     - 14,466
   * - 3
     - 93,657
     - 12,495
     - 15,163

The plan expected 48,000 cells and 2,000 cells a depth step. Both are off. Each step adds six 64-bit sources to all twelve operand multiplexers (about 4,600 multiplexer inputs) and the stage flops, so a step costs 3,000 to 5,000 cells. The dispatch side is most of the rest: per-line and per-read-cycle state, four parallel D3a searches, a use-line table with sixteen read ports, a 512-entry predictor and a 128-entry PC-hash table in flops.

The plan sets the depth to the value nearest the planned count, which is depth 1 at every reading. Depth 1 also has the narrowest band, 768 wires against 1,152 at depth 2. Run r02 checks that band at global route.

Not settled here: whether the planned 48,000 cells or the locked planned size of 96,000 is the target. The measured count sits near the second, and the pending list says so.

The synthesis estimate met the period with 25 ps to spare on the window's select path. Its "worst slack" line, -1,723 ps, is taken before any buffering of the 45 high-fanout nets that synthesis leaves to layout, and placement (r02) shows no such path.
