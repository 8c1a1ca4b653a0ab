Routes r8 to r13
================

These runs took the layout from run r7 (-0.434 ns at sign-off) to the
layout that the whole sign-off run judged. Each is a full ``make final``
on eight threads. Runs r8 and r9 are at ``OQ_DEPTH`` 52, the others at 56,
where the sizing rule put the RTL at freeze (77,026 cells against 74,201 at
52 and 81,105 at 60).

Flow timing in ``func`` at ss_100C_1v60 (setup, WNS / TNS in ns) and
ff_n40C_1v95 (hold). From run r8 on the flow reads late data 2 % slow, as
calibrated against the sign-off command on run r7::

    run   placed    clock tree   global route        routed repair   final setup         hold
                                 before / after      (new stage)
    r8    +0.414    +0.012       -1.379 / -1.317     yes             -1.018 / -68.0      +0.065
    r9    +0.212    -0.010       -1.753 / -1.032     yes             -0.979 / -63.3      +0.033
    r10   +0.141    +0.076       -1.577 / -2.522     yes             -1.688 / -893       +0.032
    r11   +0.332    +0.068       -1.560 / -2.413     yes             -1.832 / -1037      +0.067
    r12   +0.274    +0.022       -1.439 / -0.572     yes             -0.278 / -1.02      +0.114
    r13   -0.278    +0.055       -1.561 / -2.531     yes             -0.226 / -2.39      +0.070

What changed, and what it did:

- r8: the snoop-writeback request is registered beside the writeback
  queue (run r7's failing group), the flow aims at sign-off timing, and the
  routed repair became a stage of its own. The tree builder gave this
  placement a 31-level ``clk_bus`` tree (8.06 to 8.51 ns at the registers
  on estimates), so input-port paths and paths into the core ports failed
  on skew. Its sign-off run failed the scan pins' slew (1.25 ns), because
  the scan enable's planned tree had been built on a net with one load.
- r9: the planned fanout trees now follow repair's inverters. The scan
  enable got a five-level tree over its 20,817 loads.
- r10: ``OQ_DEPTH`` 56. The S1 compare into the 56 writeback entries and
  the clock skew after routing (0.4 ns on estimates, 1.0 ns extracted) set
  the worst paths. The repair on global routes made the worst slack worse.
- r11: placement and clock-tree margins of 0.8 ns. The repair on global
  routes again went from -1.56 to -2.41 ns. The cause was its slew repair,
  which strung buffer chains along the critical paths (nine ``buf_12`` in a
  row on one path).
- r12: margins of 0.40 and 0.50 ns, and no slew repair on global routes.
  The global routes then reached -0.572 ns, and the routed repair (four
  rounds) -0.278 ns on five endpoints. The same flow with margins of 0 and
  0.05 ns read -2.32 ns on the global routes (run r12b).
- r13: the writeback queue prepares its count and room flags for every
  change, since run r12's worst path ran through six full-adder stages from
  ``b_valid_q`` to ``room_q``.

Tried and dropped, each judged at the clock-tree stage or the global routes
on run r8's to r10's placements:

- Rounds that even out the standing tree, at the clock-tree stage, on
  global routes and on the routed tree: no round was kept.
- Clock nets on met3 and met4 only: global routing overflowed before it
  settled, and the worst slack on global routes did not improve.
- Leaf clusters of 32 to 48 registers with a slew aim of 0.20 to 0.40 ns:
  fewer levels, but either no lower insertion delay or clock-pin slews that
  fail the sign-off's 150 ps at the typical corner.
- A root buffer at each clock port with the tree built below it: the
  gated branches then got no tree.
- A skew bound of 0.1 ns: the same tree as with 0.3 ns.

The ``clk_bus`` insertion delay stays open (see :doc:`clock_tree`). On
these placements it came out between 6.7 and 8.5 ns on estimates.

Run r13 had the whole sign-off run (``signoff run --record``, 58 minutes,
on the RTL of commit 1056950, whose netlist equals that of the frozen RTL of
commit 1dece23 byte for byte)::

    PASS  lock, design, size, bench, structure, antenna, equiv, crossings, coverage,
          placement, gatesim, parasitics, grid, corners, macros, power, ir, rtl,
          routing, lvs, exceptions, constrained, clocks, sdc, goals
    OPEN  electrical   slew/func/ss_100C_1v60: 77 pins over; worst u_memory_port.u_r_fifo.wr_gray[0]/SCE 0.9403 ns
    OPEN  slack        setup/func/ss_100C_1v60: -0.0033 ns, u_request_phase.s1_core_q[0] to
                       u_writeback_queue.room_q; 1 of 44355 endpoints miss
    OPEN  mutants      all: 24 of 30 caught (the bench of the last commit before the new checks)
    FAIL  drc          ct.1_b: 16 markers; npc.2: 16 markers
    figures: setup_slack_ns=-0.0033 hold_slack_ns=0.058533 (ff_n40C_1v95) ir_drop_pct=0.516
             power_mw=204.14 clock_skew_ns=0.812 port_skew_ns=0.487 clock_slew_ps=97.7
             lines_percent=99.78 branches_percent=99.26 synth_cells=78303

The flow read -0.226 ns where the sign-off read -0.003 ns, so on this
layout the flow's 2 % is worth about 0.22 ns.

Causes of what failed, and the fixes that run r14 carries:

- Slew: 52 of the 77 pins are scan-enable pins behind repair inverters. The
  flow's timer keeps no slew on nets under case analysis, so no repair saw
  them. The routed repair now repairs limits once more with the case
  analysis on ``scan_en`` and ``test_mode`` lifted; on a copy of this layout
  the flow then counted one pin over the limit, against 93 before.
- npc.2: ``and2_0`` cells abutting ``buf_1`` cells that the repairs placed
  beside them. The routed repair stage now keeps the tie cell and ``and2_0``
  one site from their neighbours and routes again what moved (74 cells and
  208 nets on a copy of this layout).
- ct.1_b: an mcon of the router's ``L1M1_PR`` via on a pin of an
  ``sdfstp`` cell overlaps an mcon inside the cell, and the merged cut is
  0.295 um long against the 0.17 um maximum. The router does not see the
  cell's own cuts. No fix was found; it stays open.
- Setup: the one endpoint that misses sits on the S1 outcome into the
  writeback queue's count.

The project's own checks on run r13: the cell lists passed 12 of 12 (6,199
hold buffers, all dlygate or buf); scan shift 16 of 16 chains; RC
correlation within 5 % on every layer (medians 0.979 to 1.046 over 25,433
nets); the four-state reset check passed once the declaration order in the
data phase was mended (commit 1dece23). The clock check measured ``clk_bus``
insertion at 6.98 to 7.86 ns at ss_100C_1v60, 3.75 to 4.18 ns at
tt_025C_1v80 and 2.48 to 2.72 ns at ff_n40C_1v95, over the 4.0 ns cap at the
slow and typical corners.
