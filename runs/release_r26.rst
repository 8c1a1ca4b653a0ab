Run r26: release 1.0
====================

Run r26 is the release run of release 1.0 (commit eb93557). It was
made in three steps, each in a fresh clone outside the working checkout,
with ``build/`` a link to one folder under /var/cache:

1. ``make signoff`` in a fresh clone of commit a3d3bff built every stage
   from an empty ``build/``: synthesis, floorplan, scan, grid, placement,
   clock trees, routing, the routed repair, GDS and the hand-off views. Its
   sign-off step stopped at once, since the sign-off command refuses to
   write the record in a release run.
2. ``signoff run signoff/autoharp_sbc.toml --record`` on that build, a
   whole sign-off run of its own, wrote ``runs/signoff.csv``: SIGNOFF PASS, 28 groups passed; lock,
   frozen, rebuilt, levels, faults and record not applicable (the lock
   check found no locked limits to compare in that folder, and the record
   was being written).
3. ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
   eb93557, which adds that ``runs/signoff.csv``, with ``build/``
   linked to the same folder. Between the two commits no input of a build
   stage changed (the stages are judged by content stamps), so make found
   every stage up to date, and ran the release sign-off and the project's
   own checks.

The layout is the one of run r25's routed repair stage (same inputs at 8
threads): the flow's figures below equal run r25's to the last digit.

Flow
----

.. code-block:: text

   timing: func setup worst slack -0.306 ns TNS -1.931 ns, hold worst slack 0.429 ns        (placement)
   tree: taps reach their registers from 3.871 to 4.151 ns, 0 pad buffers added toward 4.086 ns
   timing: 5_cts func_slow setup worst slack 0.311 ns TNS 0.000 ns
   timing: 6_1_grt_before_repair func_slow setup worst slack -1.074 ns TNS -584.446 ns
   timing: 6_1_grt func_slow setup worst slack -1.491 ns TNS -408.576 ns
   clock_balance: taps reach their registers from 3.606 to 4.185 ns on extracted wires, pads of 0.228 ns; 6 pads added and 214 taken out toward 3.873 ns
   clock_balance: taps reach their registers from 3.647 to 3.887 ns after balancing
   eco: 247 loads of long nets buffered halfway for the slew margin
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.036 ns TNS 0.000 ns, hold worst slack 0.399 ns TNS 0.000 ns
   timing: 6_final func_fast setup worst slack 3.337 ns TNS 0.000 ns, hold worst slack 0.036 ns TNS 0.000 ns
   timing: 6_final shift_slow setup worst slack 5.906 ns TNS 0.000 ns, hold worst slack 0.399 ns TNS 0.000 ns
   timing: 6_final shift_fast setup worst slack 8.828 ns TNS 0.000 ns, hold worst slack 0.036 ns TNS 0.000 ns
   size: 6_final 133567 cells, 1425775 um2 of cells, utilization 62.06%

Sign-off
--------

``signoff run signoff/autoharp_sbc.toml --release`` (step 3), excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  antenna      1 of 1 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 689 s
   PASS  electrical   19 of 19 items passed, 712 s
   PASS  slack        42 of 42 items passed, 726 s
   PASS  power        4 of 4 items passed, 933 s
   PASS  ir           2 of 2 items passed, 1209 s
   PASS  rtl          7 of 7 items passed, 1258 s
   PASS  routing      6 of 6 items passed, 1780 s
   PASS  lvs          11 of 11 items passed, 2227 s
   PASS  clocks       16 of 16 items passed, 2328 s
   PASS  sdc          23 of 23 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 3891 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS autoharp_sbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other groups that passed: size, structure, grid, crossings, placement,
macros, parasitics, corners, exceptions, constrained. Not applicable:
frozen (the configuration freezes nothing), rebuilt (no rebuilt view is
listed), levels (one level), faults (no fault is listed). Clocks: port
registers within 0.282 ns (``clk_bus``) and 0.192 ns (``clk_mem``) of the mean
arrival at ss_100C_1v60, against 0.5 ns; clock-pin slew 110.75 ps at
tt_025C_1v80, against 150 ps. DRC: 0 markers of 236 rules. The sign-off
run took 65 minutes, the DRC group most of it.

Figures of the sign-off run (``runs/signoff.csv``): setup slack +0.217 ns,
hold slack +0.042 ns (worst of every mode and corner), power 242.3 mW on the
workload (estimate: the macros' power is the specification's), wire length
10.17 m. Static IR drop 0.55 % on VDD (9.93 mV) and 0.54 % on VSS
(9.65 mV), estimates for the same reason.

Own checks
----------

``make -k stage-slack checks`` under ``make signoff`` (step 3), excerpt:

.. code-block:: text

   check_scan: 16 of 16 chains shift, 0 checks failed
   PASS  no control output unknown from reset cycle 16 to the end
   PASS  clk_bus insertion delay 3.709 ns, within 4.0 ns        (ss_100C_1v60, func and shift)
   PASS  clk_bus insertion delay 2.046 ns, within 4.0 ns        (tt_025C_1v80, func and shift)
   PASS  clk_bus insertion delay 1.379 ns, within 4.0 ns        (ff_n40C_1v95, func and shift)
   check_cells: 12 passed, 0 failed
   FAIL  met1 capacitance: median 1.054 over 5668 nets
   PASS  met2 capacitance: median 1.017 over 4743 nets
   PASS  met3 capacitance: median 1.015 over 4312 nets
   PASS  met4 capacitance: median 0.987 over 3149 nets
   PASS  4_place func: every endpoint that met the target meets its late checks at sign-off
   PASS  4_place shift: every endpoint that met the target meets its late checks at sign-off
   PASS  5_cts func: every endpoint that met the target meets its late checks at sign-off
   PASS  5_cts shift: every endpoint that met the target meets its late checks at sign-off
   check_views: PASS (0 failed) on build/flow/views
   PASS  every placed cell has a class: 0 left over             (5_cts and 6_final)
   make: *** [Makefile:317: signoff] Error 2

Every own check passes but the RC correlation, whose met1 capacitance reads
1.054 against 5 % (R 1.000 to 1.003 on every layer); it stands in
``signoff/pending`` and ``doc/rc_correlation.rst``, and it is why
``make signoff`` ends with an error. ``make compare-abstract`` on the same
views (run apart from ``make signoff``): worst difference abstract minus
flat 0.470 ns, core 3 outputs, setup at ss_100C_1v60 (``doc/views.rst``).
The equivalence proof of the project's own (``make equivalence``) was not
run on run r26; sign-off's rtl and equiv groups passed on it.

Cells by class
--------------

``scripts/cell_accounting.py`` against the synthesized netlist (cells /
um2), at the clock-tree stage and on the final layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Clock-tree stage
     - Final
   * - synthesized, unchanged
     - 40,474 / 254,547
     - 38,366 / 242,257
   * - synthesized, scan flops
     - 20,922 / 574,138
     - 20,922 / 576,400
   * - synthesized, resized
     - 6,501 / 67,086
     - 7,088 / 72,117
   * - SRAM macros
     - 12 / 2,663,854
     - 12 / 2,663,854
   * - clock-gate copies
     - 4,739 / 106,662
     - 4,739 / 106,662
   * - clock tree
     - 1,662 / 22,952
     - 1,662 / 22,952
   * - clock pad buffers
     - 1,499 / 20,631
     - 1,291 / 17,768
   * - clock stand-in buffers
     - 713 / 5,353
     - 713 / 5,353
   * - fan-out trees
     - 1,396 / 8,244
     - 1,396 / 8,516
   * - port buffers
     - 1,564 / 7,507
     - 1,564 / 7,789
   * - repair buffers
     - 32,429 / 207,888
     - 32,156 / 224,679
   * - logic rebuilt by repair
     - 13,711 / 82,922
     - 19,090 / 117,989
   * - long-net slew buffers
     - none
     - 247 / 3,672
   * - hold cells
     - 789 / 4,531
     - 2,702 / 14,197
   * - tie cells added
     - 119 / 447
     - 203 / 762
   * - antenna diodes
     - none
     - 1,127 / 2,820
   * - antenna repeaters
     - none
     - 96 / 1,071
   * - antenna loads
     - none
     - 205 / 770
   * - tap cells
     - 50,162 / 62,763
     - 50,162 / 62,763
   * - decap cells
     - none
     - 198,520 / 2,190,133
   * - fill cells
     - none
     - 57,868 / 96,220
   * - other
     - 0 / 0
     - 0 / 0
   * - all components
     - 176,692 / 4,089,524
     - 440,129 / 6,438,745
   * - cells the flow counts
     - 126,518 / 1,362,907
     - 133,567 / 1,425,775

The flow's count grows from 78,315 synthesized cells to 133,567 (+55,252).
It adds 4,739 clock-gate copies, 3,666 clock tree, pad and
stand-in cells, 2,960 fan-out tree and port buffers, 32,156 repair buffers,
19,090 cells of logic that repair rebuilt, 2,702 hold cells, 247 long-net slew buffers, 203 tie
cells and 1,428 antenna diodes, repeaters and loads, and repair took out
11,927 synthesized cells. The 205 antenna loads
drive nothing and serve only the antenna rule.
