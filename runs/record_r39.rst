Run r39: record run of release 1.2
==================================

Run r39 is the record run of commit f5acadc: a fresh clone, ``build/``
linked to an empty folder under /var/cache, and ``make signoff
SIGNOFF_ARGS=--record``. The flow built every stage from synthesis. The
sign-off ran 21 groups and was then killed by the machine's out-of-memory
handler, while another layout job and a check of the project's own ran
beside it. It wrote no report and no ``runs/signoff.csv``, so run r35's
record stands. The own checks of ``make signoff`` did not run either; those
listed below were run by hand on run r39's build afterwards.

Release 1.2 is not signed off. The cell-area goal is missed (below and
:doc:`route_r36_r38`), and run r39 fails three checks that run r35 passed:
sign-off's slew limit on five pins, the clock-pin slew at tt_025C_1v80 (read
on run r37, whose layout differs from run r39's only after the routed limit
repair) and the RC correlation of the wire values. The slew limit and the
RC correlation stand in ``signoff/pending`` with the area goal. The
clock-pin slew passes on run r40, whose tap repeaters are in the flow from
commit d42d2e3 (below).

Flow
----

.. code-block:: text

   timing: func setup worst slack 0.290 ns TNS 0.000 ns, hold worst slack 0.443 ns TNS 0.000 ns      (placement)
   tree: taps reach their registers from 2.107 to 3.940 ns, 1513 pad buffers added toward 3.940 ns
   timing: 5_cts func_slow setup worst slack 0.312 ns TNS 0.000 ns, hold worst slack 0.375 ns TNS 0.000 ns
   timing: 6_1_grt_before_repair func_slow setup worst slack -1.718 ns TNS -623.187 ns
   timing: 6_1_grt func_slow setup worst slack -1.230 ns TNS -33.915 ns
   clock_balance: taps reach their registers from 3.491 to 3.770 ns after balancing
   eco: 777 loads of long nets behind 563 halfway buffers for the slew margin, 1500 cells placed or moved, 3092 nets to route again
   eco: 21 drivers of the test controls' trees sized up, 0 over 85 % of the limit left, 26 cells moved, 83 nets to route again
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.057 ns TNS 0.000 ns, hold worst slack 0.345 ns TNS 0.000 ns
   timing: 6_final func_fast setup worst slack 3.055 ns TNS 0.000 ns, hold worst slack 0.048 ns TNS 0.000 ns
   size: 6_final 124559 cells, 1384318 um2 of cells, utilization 61.51% (cells, taps and macros over the core)

Sign-off
--------

``signoff run signoff/autoharp_sbc.toml --record``, the groups that ended
before the run was killed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  crossings    6 of 6 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  antenna      1 of 1 items passed, 388 s
   PASS  placement    4 of 4 items passed, 413 s
   PASS  grid         7 of 7 items passed, 446 s
   PASS  parasitics   3 of 3 items passed, 662 s
   FAIL  electrical   17 of 19 items passed, 663 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst clock_leaf_132/A 0.832 ns (at most 0.75), clock_leaf_131/A 0.8319 ns (at most 0.75)
   PASS  slack        42 of 42 items passed, 693 s
   PASS  gatesim      24 of 24 items passed, 710 s
   PASS  corners      12 of 12 items passed, 717 s
   PASS  mutants      2 of 2 items passed, 791 s
   PASS  macros       11 of 11 items passed, 818 s
   PASS  power        4 of 4 items passed, 904 s
   PASS  rtl          7 of 7 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1097 s

Not run: routing, lvs, drc, clocks, sdc, constrained, exceptions, goals and
record. The figures below were read from the files that the run had
written (timing, power and IR drop): setup +0.132 ns at ss_100C_1v60,
+2.169 ns at tt_025C_1v80 and +3.038 ns at ff_n40C_1v95 in ``func``,
+3.967 ns in ``shift``, hold +0.054 ns; workload power 196.45 mW (estimate,
84.0 mW of it the macros' stated power); IR drop 0.44 % on VDD and 0.45 %
on VSS (estimates).

Four of the five pins over the slew limit are on one net of the ``clk_bus``
tree: ``clock_pad_283``, north of the fill buffer's upper macro, reaches
three leaf drivers south of it round the macro over about 1.4 mm of met3 and
met4. The fifth is the input of a long-net buffer (``long_slew546956``,
0.780 ns). On run r37's layout the clock check read 153.4 ps at six register
clock pins at tt_025C_1v80 (``u_memory_port.capture_data[37]`` the worst)
against 150 ps; run r39's clock check did not run.

Own checks
----------

Run by hand on run r39's build after the sign-off stopped:

.. code-block:: text

   check_route: 0 unrouted nets, 0 opens, 0 rings of wire, 0 router DRC markers: PASS
   check_floorplan: 130 passed, 0 failed
   equivalence: step 1 RTL against the synthesized netlist: PASS; step 2 synthesized netlist against the layout's netlist: PASS
   check_scan: 16 of 16 chains shift, 0 checks failed
   check_clock: clk_bus insertion 3.064 to 3.602 ns at ss_100C_1v60 (limit 4.0 ns)
   PASS  5_cts func: every endpoint that met the target meets its late checks at sign-off
   compare_abstract: most optimistic abstract - flat -0.003 ns, bound +0.010 ns: PASS
   FAIL  met1 capacitance: median 1.064
   FAIL  met2 capacitance: median 1.053
   FAIL  met3 capacitance: median 1.101
   FAIL  met4 capacitance: median 1.073

Resistance reads within 0.3 % on every layer. The capacitance of every layer
now reads 5 to 10 % over the per-layer wire values, against 0.9 to 4.8 % on
run r35; the cause was not traced, and the values were not refitted. The
four-state reset check, the cell lists and the cell accounting check were
not run on run r39.

Power by group
--------------

``scripts/power_by_group.py`` on run r39's report of each instance, in mW,
beside run r35 (estimates):

.. code-block:: text

   group                                       r35 cells   r35 mW   r39 cells   r39 mW
   Clock network                                    8976   76.320        8604   65.562
     clock tree stages and leaf drivers             1513   28.449        1390   26.376
     clock gates from synthesis                      706    2.211         730    2.320
     clock-gate copies                              4609   15.640        4519   15.278
     clock pad buffers                              1444   22.469        1261   14.207
     clock stand-in buffers                          704    7.552         704    7.381
   Registers                                       20922   18.097       20946   18.260
   Combinational logic                             60299    2.398       60245    2.735
   Repair and long-net buffers                     36010    9.437       30318    8.205
   Port buffers and fan-out trees                   2944    0.136        3093    0.233
   SRAM                                               12  137.071          12  101.453
   all instances                                          243.460                196.450

The SRAM clock gates took 35.6 mW off the macros' Liberty power, and the
pad chains 8.3 mW off the pad buffers.

Cells by class
--------------

.. code-block:: text

   class                          r35 um2     r39 um2
   synthesized, scan flops         577081      578385
   synthesized, unchanged          247919      236766
   synthesized, resized             83149       83144
   clock-gate copies               103742      101681
   clock tree                       21831       20397
   clock pad buffers                19874        8982
   repair buffers                  227932      204653
   logic rebuilt by repair          83563       97845
   long-net slew buffers            13304        8277
   hold cells                       14167       12807
   cells the flow counts          1425129     1384318

After the record run (run r40)
------------------------------

Commit d42d2e3 repeats a ``clk_bus`` tap whose leaf drivers read over 85 %
of the slew limit: a ``clkbuf_8`` halfway along the shorter way round the
macro that the straight way crosses, placed before the balance, which allows
for its delay. Run r40 is run r39's flow with that step, its routed stage
redone on run r37's build, whose stages up to the routed stage equal run
r39's. It was not rebuilt from an empty folder, and no whole sign-off ran on
it.

.. code-block:: text

   clock_balance: clock_top_234_clock repeated at (1486.5, 257.1) for 2 leaf drivers
   clock_balance: clock_top_229_clock repeated at (1486.5, 336.9) for 3 leaf drivers
   clock_balance: taps reach their registers from 3.515 to 3.764 ns after balancing
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.010 ns TNS 0.000 ns, hold worst slack 0.328 ns TNS 0.000 ns
   size: 6_final 124552 cells, 1384216 um2 of cells, utilization 61.51% (cells, taps and macros over the core)

``signoff run --only electrical,slack,clocks`` on it:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 381 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst long_slew546956/A 0.8049 ns (at most 0.75), u_ordering_queue.g_entry[45].u_next_gate.u_cell/GATE 0.7855 ns (at most 0.75)
   PASS  slack        42 of 42 items passed, 382 s
   PASS  clocks       16 of 16 items passed, 1502 s

The clock-pin slew and the tap nets now pass. Eight pins on data nets stay
over the limit; the flow reads them within it. A last sizing of every
driver over 85 % of the limit, tried on the same build, sized 47 drivers,
left 44 over (logic cells and drive 8 and up, which it does not size), and
its route ended with 2 markers and 20 antenna faults, so it was not kept.

Run r41: record run of commit ebfa2c7
-------------------------------------

Run r41 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ebfa2c7 (run r40's flow) with an empty build folder. Its layout
equals run r40's (124,552 cells, 1,384,216 um2, flow setup +0.010 ns, 0
router markers). It wrote ``runs/signoff.csv``.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 465 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst long_slew546956/A 0.8049 ns (at most 0.75)
   PASS  slack        42 of 42 items passed, 471 s
   PASS  routing      6 of 6 items passed, 1185 s
   PASS  lvs          11 of 11 items passed, 1558 s
   PASS  clocks       16 of 16 items passed, 1707 s
   PASS  drc          3 of 3 items passed, 2655 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN autoharp_sbc (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.161 ns, hold +0.051 ns, workload power 196.46 mW
(estimate), cell area 1,384,216 um2 (goal 1,300,000, open). Every own check
passed but the RC correlation (capacitance 1.054 on met2 to 1.101 on met3,
open): scan 16 of 16, four-state reset, ``clk_bus`` insertion 3.066 to
3.636 ns at ss_100C_1v60, cell lists 12 of 12, stage margins, hand-off
views, the abstract's bound (most optimistic -0.002 ns) and the cell
accounting. ``make signoff`` therefore ended with an error, on that check.

Weaknesses
----------

- The cell-area goal is missed by 84,318 um2 (``signoff/pending``).
- The slew limit, the clock-pin slew at tt and the RC correlation fail, as
  above.
- The timing abstract is up to 0.315 ns pessimistic on the memory port
  outputs at ss_100C_1v60, as on run r35.
- The mutant check's survivors, each with the legal sequence that reaches
  it and the test that would catch it, are in :doc:`mutants_r35`. Survivor
  93 changes no output; whether it is replaced depends on a proof that ends
  within its time limit in some runs and not in others.
