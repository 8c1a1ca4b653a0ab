Route r7
========

Run r7 is the current layout: the RTL of commit 3e7b7d3 (74,071 synthesized
cells at OQ_DEPTH 52, 20,139 flops) through every stage of ``make final``
from a clean build folder, with the stitcher that finds scan flops by name
and the placement repair that keeps pins (commit 3dccb4d).

Flow timing at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), ns::

    stage                         func setup      func hold   shift setup   shift hold
    placement, ideal clocks       +0.575 / 0      +0.239      +6.395        +0.239
    clock tree, estimates         +0.014 / 0      +0.100      +6.645        +0.100
    global route, before repair   -1.021 / -240   -0.071      not reported  -0.071
    final, extracted              -0.282 / -3.03  +0.093      +6.549        +0.093

Global routing left no overflow, the router 0 markers and check_antennas 0
violations. The layout has 126,855 cells (1.309 mm2 of cells) at 61.1 %
utilization. The core is 2992.76 x 2205.92 um (die 3013.00 x 2227.68 um)
with a starting utilization of 54.95 %, and the floorplan check passed 130
of 130 items, every scan flop on its chain (fifteen ``clk_bus`` chains of
1,267 or 1,268 flops and one ``clk_mem`` chain of 1,132).

At the clock-tree stage ``clk_bus`` reached its registers at 6.03 to 6.50 ns
and the clock gates' inputs at 5.16 to 6.17 ns on placement estimates, over
the specification's 4.0 ns (see :doc:`clock_tree`).

The final misses are all on one group of paths, from the data phase's
snoop-writeback request across the die into the WBQ's per-entry block
flags::

    -0.28  u_data_phase.swb_alloc -> u_writeback_queue.entry_blocked[27]
    -0.25  u_data_phase.swb_alloc -> u_writeback_queue.entry_blocked[30]
    -0.20  u_data_phase.swb_alloc -> u_writeback_queue.entry_blocked[13]

These are the same kind of cross-die path as the S1 compare: the request
register sits in the data phase's band and fans into every WBQ entry. An
ECO on the routed database or a register at the WBQ's side of the wire are
the fixes to try next.

.. image:: route_r7.png

The project's clock-tree check on the final layout, with extracted
parasitics, in the functional mode::

    check_clock: clk_bus: 19031 clock pins, 8871 tree cells, insertion delay 5.669 to 6.597 ns   (ss_100C_1v60)
    FAIL  clk_bus insertion delay 6.597 ns, over 4.0 ns
    check_clock: clk_bus: insertion delay 3.056 to 3.508 ns                                       (tt_025C_1v80)
    check_clock: clk_bus: insertion delay 1.999 to 2.287 ns                                       (ff_n40C_1v95)
    check_clock: clk_mem: insertion delay 3.939 to 4.292 ns                                       (ss_100C_1v60)

The cell-list check found 47 of 4,882 hold buffers resized into clkbuf or
clkdlybuf cells by later repairs and one antenna buffer on a ``clk_bus``
leaf net, both open in the pending list.

The sign-off command was run on this layout with ``--only
slack,electrical,placement,macros,grid,routing,antenna,size,structure,crossings``
(25 minutes)::

    PASS  size, placement, antenna, grid, crossings, macros, routing
    FAIL  structure    72 constant outputs not listed (listed since with their reason; --only structure then passed 7 of 7)
    FAIL  electrical   slew/func/ss_100C_1v60: 119 pins over; port_buffers: core1_cddata[35]
    OPEN  slack        setup/func/ss_100C_1v60: -0.434 ns, 64 of 42639 endpoints miss, by 8.309 ns in all
    figures: hold_slack_ns 0.089 (ff_n40C_1v95), setup_slack_shift_ss_100C_1v60_ns 6.587,
             router_violations 0, wire_length_um 9974246, utilisation_pct 61.1

Drc, lvs, power, drop and clocks were not run on it.
