Timing margins
==============

Each layout stage repairs timing to a target a little above zero slack, so
that the wiring of the later stages does not turn met endpoints into failing
ones. The margins below come on top of the constraints' own uncertainty
(0.3 ns setup, 50 ps hold) and derates (5 % on cells and nets, 10 % on the
SRAMs). Every stage repairs both modes (``func`` and ``shift``) at
ss_100C_1v60 and ff_n40C_1v95 together, hold with dlygate and buf cells alone.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Stage
     - Setup margin
     - Hold margin
     - Reason
   * - Placement
     - none
     - none
     - Only slew, load and fanout are repaired. With ideal clocks the
       slack of a register path is off by its skew, so timing repair waits
       for the tree.
   * - Clock tree
     - 0.20 ns
     - 0.10 ns
     - The slack is read on placement estimates. Global routes lengthen
       nets round the macros and through the channels, and the hold margin
       covers the fast corner's extracted coupling that the estimates lack.
   * - Global route
     - 0.05 ns
     - 0.05 ns
     - The global routes give each net its layers and detours, so only the
       difference between their estimate and the extracted wires is left.
   * - Final
     - 0
     - 0
     - Extracted parasitics at both corners, read as sign-off reads them.
       Nothing is repaired after the detailed route.

Note that the first routed run lost 2.5 ns of setup slack at ss_100C_1v60
between the clock-tree stage and the global routes (see the run records),
far more than the clock-tree margin. Until the estimates before routing are
correlated with extraction, the repair on global routes carries that loss.
