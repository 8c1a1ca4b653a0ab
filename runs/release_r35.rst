Run r35: release 1.1
====================

Run r35 is the release run of release 1.1. It was made in three steps, in
fresh clones outside the working checkout, with ``build/`` a link to one
folder under /var/cache that was empty at the start:

1. ``make final views`` in a fresh clone of commit 9bb88d4 built every stage
   from the empty ``build/``: synthesis, floorplan, scan, grid, placement,
   clock trees, routing, the routed repair, GDS and the hand-off views with
   the calibrated timing abstract. It took about 30 minutes.
2. ``make signoff SIGNOFF_ARGS=--record`` in the same clone found every
   stage up to date, wrote the views again, ran the whole sign-off, which
   wrote ``runs/signoff.csv``, and then every own check.
3. ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of the release
   commit 45a88d3, which adds that ``runs/signoff.csv`` and the documents of this
   run, with ``build/`` linked to the same folder. No input of a build stage
   differs between the two commits (the stages are judged by content
   stamps), so make found every stage up to date and ran the release
   sign-off and the own checks again.

The layout equals run r34's: same flow inputs at 8 threads, and every flow
figure below equals run r34's to the last digit. Run r34's layout had been
through a whole sign-off with ``--record`` at commit 633da0b beforehand
(:doc:`route_r27_r32`), with the same result.

Flow
----

.. code-block:: text

   timing: func setup worst slack -0.043 ns TNS -0.044 ns, hold worst slack 0.424 ns TNS 0.000 ns      (placement)
   tree: taps reach their registers from 3.970 to 4.261 ns, 0 pad buffers added toward 4.183 ns
   timing: 5_cts func_slow setup worst slack 0.521 ns TNS 0.000 ns, hold worst slack 0.390 ns TNS 0.000 ns
   timing: 6_1_grt_before_repair func_slow setup worst slack -1.474 ns TNS -562.922 ns
   timing: 6_1_grt func_slow setup worst slack -1.992 ns TNS -582.037 ns
   eco: clock of u_reset_sync_bus.u_release.q$_DFF_PN0_ moved from clock_stand_in_12_clock (3.840 ns) to clock_leaf_133_clock (3.403 ns)
   eco: 2836 loads of long nets behind 894 halfway buffers for the slew margin
   timing: 6_3_eco func_slow setup worst slack 0.029 ns TNS 0.000 ns, hold worst slack 0.321 ns TNS 0.000 ns
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.017 ns TNS 0.000 ns, hold worst slack 0.321 ns TNS 0.000 ns
   timing: 6_final func_fast setup worst slack 3.341 ns TNS 0.000 ns, hold worst slack 0.039 ns TNS 0.000 ns
   timing: 6_final shift_slow setup worst slack 5.803 ns TNS 0.000 ns, hold worst slack 0.321 ns TNS 0.000 ns
   timing: 6_final shift_fast setup worst slack 8.801 ns TNS 0.000 ns, hold worst slack 0.039 ns TNS 0.000 ns
   size: 6_final 130303 cells, 1425129 um2 of cells, utilization 62.05%

Views and the timing abstract
-----------------------------

.. code-block:: text

   calibrate_model: func ss_100C_1v60: 1300 late clock-to-output tables moved by +0.267 (core0_rresp[2] fall) to +0.522 ns (core3_rdata[44] rise)
   calibrate_model: func ss_100C_1v60: 1300 early clock-to-output tables moved by -0.386 (core3_crready rise) to -0.243 ns (core2_rdata[12] fall)
   calibrate_model: func ss_100C_1v60: 2484 setup tables moved by -0.509 (core1_araddr[5] fall) to +4.038 ns (rst_mem_n rise)
   calibrate_model: func ss_100C_1v60: 2480 hold tables moved by +0.008 (core0_cddata[46] fall) to +0.078 ns (core2_cddata[5] rise)
   calibrate_model: func ss_100C_1v60: 4 arcs left as written: the setup arcs of a falling reset pin (no flat path)

The other corners and the ``shift`` models are in ``doc/views.rst``.

Sign-off, step 2
----------------

``signoff run signoff/autoharp_sbc.toml --record`` under ``make signoff``
(step 2), excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  electrical   19 of 19 items passed, 427 s
   PASS  slack        42 of 42 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 505 s
   PASS  power        4 of 4 items passed, 641 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  rtl          7 of 7 items passed, 897 s
   PASS  routing      6 of 6 items passed, 1280 s
   PASS  lvs          11 of 11 items passed, 1628 s
   PASS  clocks       16 of 16 items passed, 1633 s
   PASS  sdc          23 of 23 items passed, 1634 s
   PASS  drc          3 of 3 items passed, 2891 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS autoharp_sbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other groups that passed: size, structure, grid, crossings, placement,
macros, parasitics, corners, exceptions, constrained. Not applicable:
frozen (the configuration freezes nothing), rebuilt (no rebuilt view is
listed), levels (one level), faults (no fault is listed), record (written,
not compared). Figures (``runs/signoff.csv``): setup slack +0.069 ns, hold
slack +0.041 ns (worst of every mode and corner); setup +2.672 ns at
tt_025C_1v80 and +3.383 ns at ff_n40C_1v95 in ``func``, +6.095 ns in
``shift`` at ss_100C_1v60; port registers within 0.302 ns of the mean
arrival at ss_100C_1v60; clock-pin slew 121 ps at tt_025C_1v80 (limit
150 ps); power 243.46 mW on the workload, static IR drop 0.56 % on VDD
(10.0 mV) and 0.53 % on VSS (9.61 mV) (estimates: the macros' power is the
specification's); wire length 10.60 m. The sign-off group run took 48
minutes, the DRC group most of it.

Every figure of the sign-off report equals run r34's whole sign-off at commit
633da0b, and the DEF and synthesized netlist that it read have the same
digests, but two: the RTL simulation's time, and the mutants of the control
logic, 90.0 % killed against 85.0 % on run r34. Survivor 93 of run r34 (the
enable of an age clock gate in the ordering queue held at 1) was killed in
this step, and survived again in step 3; the same mutant on the same RTL and
bench thus gave two results, which was not traced. Every one of these runs
passes the 70 % bar.

Own checks, step 2
------------------

``make -k stage-slack checks power-groups`` under ``make signoff``, excerpt:

.. code-block:: text

   check_scan: 16 of 16 chains shift, 0 checks failed
   PASS  no control output unknown from reset cycle 16 to the end
   PASS  clk_bus insertion delay 3.882 ns, within 4.0 ns        (ss_100C_1v60, func and shift; earliest 3.259 ns)
   PASS  clk_bus insertion delay 2.145 ns, within 4.0 ns        (tt_025C_1v80, func and shift)
   PASS  clk_bus insertion delay 1.432 ns, within 4.0 ns        (ff_n40C_1v95, func and shift)
   check_cells: 12 passed, 0 failed
   PASS  met1 capacitance: median 1.048 over 5592 nets
   PASS  met2 capacitance: median 1.033 over 4697 nets
   PASS  met3 capacitance: median 1.038 over 4349 nets
   PASS  met4 capacitance: median 1.009 over 3146 nets
   PASS  4_place func: every endpoint that met the target meets its late checks at sign-off
   PASS  4_place shift: every endpoint that met the target meets its late checks at sign-off
   PASS  5_cts func: every endpoint that met the target meets its late checks at sign-off
   PASS  5_cts shift: every endpoint that met the target meets its late checks at sign-off
   check_views: PASS (0 failed) on build/flow/views
   compare_abstract: most optimistic abstract - flat -0.002 ns (Core 1 inputs, hold at func ff_n40C_1v95), bound +0.010 ns
   compare_abstract: most pessimistic abstract - flat -0.334 ns (Memory port outputs, setup at func ss_100C_1v60)
   compare_abstract: PASS
   PASS  every placed cell has a class: 0 left over             (5_cts and 6_final)

Every own check passed, and ``make signoff`` ended with exit status 0.
Resistance reads 1.000 to 1.002 on every layer. ``make equivalence`` on the
same build afterwards: both steps passed (RTL against the synthesized
netlist in 17 s, that netlist against the layout's in 6 s).

Abstract against flat timing
----------------------------

The table of ``make compare-abstract`` (``func``; ``shift`` adds 30 ns to
every setup figure within 3 ps and equals it in hold) is in
``doc/views.rst``. The abstract is more than 0.10 ns pessimistic on six
figures, all on the memory port outputs: setup 0.334 ns and hold 0.165 ns
at ss_100C_1v60 and setup 0.122 ns at tt_025C_1v80, in each mode. The cause
is flat timing's clock reconvergence credit against the ``clk_mem``
reference register, which no register of a chip shares.

Power by group
--------------

``make power-groups`` (``scripts/power_by_group.py``) on the sign-off's
report of each instance, in mW (estimates: 84.0 mW of the SRAM row is the
macros' stated power, which the sign-off adds to what their Liberty gives):

.. code-block:: text

   group                                          cells    area um2 internal mW switching mW leakage mW  total mW  share
   Clock network                                   8976    166611.0      37.469       38.851     0.0001    76.320  31.3%
     clock tree stages and leaf drivers            1513     21830.9       5.254       23.195     0.0000    28.449  11.7%
     clock gates from synthesis                     706     15879.0       2.100        0.111     0.0000     2.211   0.9%
     clock-gate copies                             4609    103742.0      14.384        1.255     0.0001    15.640   6.4%
     clock pad buffers                             1444     19874.1      12.495        9.974     0.0000    22.469   9.2%
     clock stand-in buffers                         704      5285.1       3.236        4.316     0.0000     7.552   3.1%
   Registers                                      20922    577081.0      17.768        0.329     0.0002    18.097   7.4%
   Combinational logic                            60299    399516.9       0.928        1.469     0.0002     2.398   1.0%
     logic from synthesis                         46736    315188.5       0.653        0.893     0.0001     1.546   0.6%
     logic rebuilt by repair                      13359     83562.6       0.275        0.576     0.0000     0.851   0.3%
     tie cells added                                204       765.7       0.000        0.000     0.0000     0.000   0.0%
   Repair and long-net buffers                    36010    257385.6       1.420        8.017     0.0002     9.437   3.9%
     repair buffers                               31979    227932.4       1.319        7.819     0.0002     9.138   3.8%
     long-net slew buffers                          894     13304.0       0.060        0.181     0.0000     0.240   0.1%
     hold cells                                    2815     14167.3       0.032        0.016     0.0000     0.048   0.0%
     SRAM input buffers                              24       180.2       0.002        0.001     0.0000     0.003   0.0%
     antenna repeaters and loads                    298      1801.7       0.007        0.001     0.0000     0.008   0.0%
   Port buffers and fan-out trees                  2944     21652.0       0.032        0.104     0.0000     0.136   0.1%
     port buffers                                  1568      7589.8       0.032        0.103     0.0000     0.134   0.1%
     reset and scan-enable trees                   1376     14062.2       0.000        0.001     0.0000     0.002   0.0%
   SRAM                                              12   2663854.3     136.780        0.144     0.1470   137.071  56.3%
   Physical cells                                305061   2352643.9       0.000        0.000     0.0006     0.001   0.0%
     antenna diodes                                1152      2882.8       0.000        0.000     0.0000     0.000   0.0%
     tap cells                                    50162     62762.7       0.000        0.000     0.0000     0.000   0.0%
     decap cells                                 198487   2195354.3       0.000        0.000     0.0006     0.001   0.0%
     fill cells                                   55260     91644.1       0.000        0.000     0.0000     0.000   0.0%
   all instances                                 434224   6438744.7                                       243.460

The clock network takes 76.3 mW, the SRAMs 137.1 mW (84.0 mW of it stated,
53.1 mW from their Liberty), the registers 18.1 mW, and the repair buffers
9.1 mW. No run before run r34 kept a report of each instance, so the rise
from 204.1 mW on run r14 is not split by group here.

Cells by class
--------------

The cell accounting of the final layout (``build/checks/accounting/6_final.txt``)
classes every one of the 434,224 components; the flow counts 130,303 of them
(1,425,129 um2) without macros, taps, decap and fill. The routed repair
added 31,979 repair buffers in all, 894 long-net slew buffers and 2,815 hold
cells, and 24 SRAM inputs got a buffer of their own (29 on run r32).

Weaknesses
----------

- met1 capacitance meets its bar by 0.2 % (1.048), and every layer reads
  1.5 to 2.3 % higher than on run r26; not analysed.
- The choice of SRAM inputs that get a buffer of their own against the
  antenna rule rests on a bound of the project's own (a met3 side-area ratio
  of 400), since what made sign-off's antenna check withhold a diode's
  credit on one net of run r31 was not found.
- The reset trees pass up to 35 buffers, and their recovery checks are met
  by launching them early; the worst clock-pin slew (121 ps) is the reset
  release flop's.
- The global-route repair loses setup (-1.992 ns), and the routed repair
  recovers it.
- The timing abstract is up to 0.334 ns pessimistic on the memory port
  outputs (above). The smaller differences elsewhere, up to 0.064 ns, were
  not traced path by path.
- One mutant of the control logic gave different results on sign-offs of
  the same RTL and bench: survived on run r34 and on step 3, killed on step
  2 (above); not traced.

Release sign-off, step 3
------------------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of the release
commit 45a88d3, on the same build folder. make found every stage up to date,
wrote the views again, and ran the release sign-off and the own checks.
Excerpt of the sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  electrical   19 of 19 items passed, 494 s
   PASS  slack        42 of 42 items passed, 502 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 684 s
   PASS  power        4 of 4 items passed, 739 s
   PASS  ir           2 of 2 items passed, 945 s
   PASS  rtl          7 of 7 items passed, 1002 s
   PASS  routing      6 of 6 items passed, 1403 s
   PASS  lvs          11 of 11 items passed, 1782 s
   PASS  clocks       16 of 16 items passed, 1858 s
   PASS  sdc          23 of 23 items passed, 1859 s
   PASS  drc          3 of 3 items passed, 3174 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS autoharp_sbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other groups that passed: size, structure, grid, crossings, placement,
macros, parasitics, corners, exceptions, constrained. The record group
compared the run with ``runs/signoff.csv`` of step 2 and passed 19 of 19.
The sign-off took 53 minutes. The mutants group kept seven survivors this
time, 85.0 % of the control mutants killed: survivor 93 (the age clock
gate's enable held at 1) survived again, as on run r34.

Every own check passed again, with the same PASS lines as in step 2, and
``make signoff`` ended with exit status 0:

.. code-block:: text

   check_scan: 16 of 16 chains shift, 0 checks failed
   check_cells: 12 passed, 0 failed
   check_views: PASS (0 failed) on build/flow/views
   compare_abstract: most optimistic abstract - flat -0.002 ns (Core 1 inputs, hold at func ff_n40C_1v95), bound +0.010 ns
   compare_abstract: most pessimistic abstract - flat -0.334 ns (Memory port outputs, setup at func ss_100C_1v60)
   compare_abstract: PASS
   power_by_group: wrote build/checks/power_groups.txt
