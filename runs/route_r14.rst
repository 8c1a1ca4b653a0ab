Route r14
=========

Run r14 is the current layout: the frozen RTL of commit 1dece23 at
``OQ_DEPTH`` 56 through every stage of ``make final`` on eight threads
(commit 8e81218 and the npc spacing step of the routed repair). Placement,
the clock trees and the routes are those of run r13, since only the routed
repair stage changed. It added two things: the tie cell and ``and2_0`` are
kept one site from their neighbours (74 cells moved, 208 nets routed again),
and limits are repaired once more with the test controls' case analysis
lifted.

.. image:: route_r14.png

Flow timing, ns (setup WNS / TNS at ss_100C_1v60, hold at ff_n40C_1v95;
late data read 2 % slow)::

    stage                          func setup         func hold   shift setup   shift hold
    placement, ideal clocks        -0.278 / -1.33     +0.443      not reported  +0.443
    clock tree, estimates          +0.055 / 0         +0.100      +5.757        +0.100
    global route, before repair    -1.561 / -945      -0.149      not reported  -0.149
    global route, after repair     -2.531 / -885      +0.055      +5.733        +0.055
    routed repair                  -0.256 / -9.48     +0.055      +5.898        +0.055
    final, extracted               -0.224 / -4.84     +0.070      +5.861        +0.070

Global routing left no overflow, and the router 0 markers. The layout has
132,089 cells (1.334 mm2 of cells) at 60.7 % utilization in a core of
2992.76 x 2235.84 um (die 3013.00 x 2257.60 um), which started at 54.95 %.

Whole sign-off
--------------

``signoff run signoff/autoharp_sbc.toml --record``, 54 minutes::

    PASS  lock, design, size, structure, bench, coverage, crossings, antenna, equiv, grid,
          placement, mutants, gatesim, macros, parasitics, corners, power, ir, rtl, routing,
          lvs, exceptions, clocks, constrained, sdc, goals                 (26 groups)
    FAIL  electrical   slew/func/ss_100C_1v60: 20 pins over; worst rebuffer11/A 0.8847 ns (at most 0.75)
    OPEN  slack        setup/func/ss_100C_1v60: -0.11414 ns, g_core[1].u_core_port.cd_beat_valid to
                       u_data_phase.fill_stage_data[4]; 4 of 44355 endpoints miss, by 0.2223 ns in all
    FAIL  drc          npc.2: 18 markers; ct.1_b: 16 markers
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL autoharp_sbc (not signed off): 26 passed; failed: drc, electrical; open: slack

The electrical and npc.2 failures were not in the pending list when the run
started, because the routed repair's changes were expected to clear them;
they are listed now with their figures.

.. list-table:: Slack by mode and corner at sign-off (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - ss_100C_1v60
     - -0.114
     - -0.222
     - +0.415
   * - func
     - tt_025C_1v80
     - +2.532
     - 0
     - +0.135
   * - func
     - ff_n40C_1v95
     - +3.293
     - 0
     - +0.059
   * - shift
     - ss_100C_1v60
     - +6.128
     - 0
     - +0.415
   * - shift
     - tt_025C_1v80
     - +8.025
     - 0
     - +0.135
   * - shift
     - ff_n40C_1v95
     - +8.871
     - 0
     - +0.059

Other figures of the run: static drop 0.516 % (9.3 mV) with the supplies
fed at the 164 points of the plan, power 204.1 mW at 100 MHz on the
workload (137.1 mW of it the macros' stated figures, so an estimate),
``clk_bus`` mean arrival 7.64 ns at ss_100C_1v60, clock skew 0.813 ns, port
registers within 0.488 ns of the mean (limit 0.5 ns with macros), clock-pin
slew 97 ps at tt_025C_1v80, coverage 99.89 % of lines and 99.56 % of
branches, mutants 26 of 30 and 17 of 20.

Against run r13 the repair lowered the slew misses from 77 to 20, and
setup moved from -0.003 ns on one endpoint to -0.114 ns on four. The npc.2
markers moved: the padding kept ``and2_0`` clear of the buffers, but the
fill step then put decap cells in the free site beside it, and ``and2_0``
breaks npc.2 next to those too.

The project's own checks on this layout
---------------------------------------

::

    check_cells:   12 passed, 0 failed (6,199 hold buffers, all dlygate or buf)
    check_scan:    16 of 16 chains shift, 0 checks failed
    check_x:       PASS  no control output unknown from reset cycle 16 to the end
    check_rc:      every layer's median R and C within 5 % (C 0.979 to 1.046, R 1.001 to 1.004)
    check_clock:   clk_bus insertion 6.982 to 7.858 ns (ss), 3.753 to 4.181 ns (tt),
                   2.478 to 2.715 ns (ff); FAIL over 4.0 ns at ss and tt
    check_margins: FAIL  4 endpoints met the placement target (0.40 ns) and 3 the
                   clock-tree target (0.50 ns) and fail at sign-off
    check_route:   PASS  (setup listed in the pending list)
    equivalence:   exit 2 after 1,537 s, no relation found between the registers

What did not pass stands in ``signoff/pending`` with its cause.
