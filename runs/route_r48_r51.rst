Runs r48 to r51: the mended RTL at the frozen outline
=====================================================

Runs r50 and r51 are layouts of the mended RTL: the snoop-writeback entries
taken at the CR, the hand-out of freed WBQ entries in waiting order, the
pairing change that waits for idle cores only, the CR check, the 16-beat W
FIFO and the pairing-window hold of READY. They are also the first layouts
at the outline held from RTL freeze, 822 rows and a die of 3,013.00 x
2,257.60 um, where run r41 had 821 rows. Runs r48 and r49 and trials t7 and
t8 led to them, and run r51 is the record run. Every run was built from an
empty build folder.

Router markers at tag bank 2's corner
-------------------------------------

Run r48 took the frozen outline on the RTL of commit 3abe16f, at 6 threads.
Its detailed route ended with 63 markers (57 shorts, 6 spacing), all
within 150 um of tag bank 2's north-west corner, and the routed repair
stopped at its first extraction, which refuses shorts. A second call of the
detailed router on that layout left 15 markers, so the routing stage now
calls the router again, up to three more times, while markers are left and
each call removes some (commit 068ebfd).

Run r49 took the mended RTL before the review's last two mends (commit
5e38081), at 8 threads. The global routes read far slower than on run r48,
since congested nets took long detours (one of 1.09 pF between the request
phase and the configuration decoder), and the detailed route ended with 54
markers, again all at that corner::

   timing: 6_1_grt_before_repair func_slow setup worst slack -7.527 ns TNS -2359.261 ns
   timing: 6_1_grt func_slow setup worst slack -4.716 ns TNS -2477.202 ns
   [WARNING DRT-9910] 54 violations are left after 23 rounds; this call does not close the route.

The congestion report of the first global route, summed over 150 um
tiles, put the overflow at the west end of the central band and round that
corner, where the wires between the west strip and the central band turn.
Two trials on run r49's RTL changed the placement, judged at the global
route:

.. list-table:: Trials on run r49's RTL, ``func`` at ss_100C_1v60
   :header-rows: 1

   * - Run
     - Change
     - After the global-route repair
     - Kept
   * - t7
     - routability-driven global placement
     - identical to run r49 (-4.716 ns), since the placer already weighs its routing estimate
     - no
   * - t8
     - placement density 0.50 instead of 0.55
     - -3.277 ns, 1,511,044 um2 (+145,197), 4 edges over their tracks
     - no

Soft blockages on the outer top corners of the lower tag row, 80 um out from
the halo and 150 um along each edge, keep logic out of the turn (commit
d493929). Run r50 has them.

Run r50
-------

Run r50 is the flow of commit d493929 (the RTL and flow of commit 66c9ff2),
at 8 threads, from an empty build folder. Its detailed route ended clean in
the first call.

.. code-block:: text

   timing: func setup worst slack 0.378 ns TNS 0.000 ns, hold worst slack 0.426 ns TNS 0.000 ns    (placement)
   tree: taps reach their registers from 2.134 to 4.163 ns, 1813 pad buffers added toward 4.163 ns
   timing: 5_cts func_slow setup worst slack 0.344 ns TNS 0.000 ns, hold worst slack 0.333 ns TNS 0.000 ns
   timing: 6_1_grt_before_repair func_slow setup worst slack -1.913 ns TNS -666.790 ns
   timing: 6_1_grt func_slow setup worst slack -0.413 ns TNS -0.794 ns
   clock_balance: taps reach their registers from 3.590 to 4.049 ns after balancing
   eco: 523 loads of long nets behind 360 halfway buffers for the slew margin, 586 cells placed or moved, 1202 nets to route again
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.078 ns TNS 0.000 ns, hold worst slack 0.290 ns TNS 0.000 ns
   timing: 6_final func_fast setup worst slack 3.213 ns TNS 0.000 ns, hold worst slack 0.048 ns TNS 0.000 ns
   size: 6_final 130822 cells, 1422956 um2 of cells, utilization 62.01% (cells, taps and macros over the core)

.. list-table:: Runs r41, r49 and r50, ``func`` at ss_100C_1v60
   :header-rows: 1

   * - Point
     - Run r41
     - Run r49
     - Run r50
   * - Synthesized cells (synthesis log)
     - 77,554
     - 79,882
     - 79,597
   * - Global routes before their repair
     - -1.718 ns
     - -7.527 ns
     - -1.913 ns
   * - Global routes after their repair
     - -1.230 ns
     - -4.716 ns
     - -0.413 ns
   * - Router markers after the first call
     - 0
     - 54
     - 0
   * - Final setup, flow
     - +0.010 ns
     - not reached
     - +0.078 ns
   * - Final cell area
     - 1,384,216 um2
     - not reached
     - 1,422,956 um2

The cell area rises by 38,740 um2 over run r41. The mends add 2,043
synthesized cells and 868 registers, 576 of them the rows of the deeper W
FIFO, which one memory write burst every 4 cycles needs.

The floorplan check passed (133 of 133) and CI's route gate passed (0
unrouted nets, 0 opens, 0 markers) on run r50.

``make signoff SIGNOFF_ARGS=--record`` on run r50 gave SIGNOFF OPEN, 27
groups passed, with setup +0.348 ns, hold +0.037 ns and 198.88 mW. Two
checks were open. The electrical check read four pins over the 0.75 ns
slew limit at ss_100C_1v60, all on one clock tap::

   clock_leaf_459/A   0.750000   0.806443   -0.056443 (VIOLATED)
   clock_leaf_458/A   0.750000   0.806160   -0.056160 (VIOLATED)
   clock_leaf_460/A   0.750000   0.803866   -0.053866 (VIOLATED)
   clock_pad_2146/X   0.750000   0.791363   -0.041363 (VIOLATED)

The tap ``clock_top_433_clock`` ran 1,451 um from its pad buffer above tag
bank 7 round the macro to three leaf drivers below it, and the flow read
0.738 ns there. The routed repair repeats such taps before the clock
balance, and this one reached its leaf drivers round the macro only after
the balance. The cell-area goal was the other open check. Of the own
checks, the cell lists failed on ``antload2``, a ``buf_1`` that the
detailed router's antenna repair had hung on the port-1 clock of a
writeback-buffer macro (a gated clock that the netlist does not type as a
clock), and the RC correlation failed as on run r41. Run r51 mends both
flow faults: the routed repair repeats the taps again after the balance
(commit 37c19f8), and it makes a clock buffer of every buffer on a clock
net, gated clocks into macros included (commit 9485e58).

Run r51
-------

Run r51 is the record run of commit b7da811: a fresh clone, ``build/``
linked to an empty folder under /var/cache, the flow from synthesis at 8
threads, then ``make signoff SIGNOFF_ARGS=--record``. Its flow differs from
run r50's only in the two mends above, and up to the routed repair its
stages read the same. After the balance the routed repair repeated one tap
(``clock_top_433_clock``), and the router's antenna repair hung no buffer on
a clock net this time.

.. code-block:: text

   eco: 1 taps repeated after the balance, 1 cells placed or moved, 2 nets to route again
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.084 ns TNS 0.000 ns, hold worst slack 0.290 ns TNS 0.000 ns
   timing: 6_final func_fast setup worst slack 3.363 ns TNS 0.000 ns, hold worst slack 0.049 ns TNS 0.000 ns
   size: 6_final 131279 cells, 1425767 um2 of cells, utilization 62.06% (cells, taps and macros over the core)

Sign-off::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  bench        16 of 16 items passed, 155 s
   PASS  antenna      1 of 1 items passed, 251 s
   PASS  crossings    6 of 6 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  placement    4 of 4 items passed, 364 s
   PASS  grid         7 of 7 items passed, 519 s
   PASS  parasitics   3 of 3 items passed, 599 s
   PASS  electrical   19 of 19 items passed, 600 s
   PASS  slack        42 of 42 items passed, 608 s
   PASS  macros       11 of 11 items passed, 628 s
   PASS  corners      12 of 12 items passed, 660 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 963 s
   PASS  power        4 of 4 items passed, 978 s
   PASS  rtl          7 of 7 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  routing      6 of 6 items passed, 1480 s
   PASS  lvs          11 of 11 items passed, 2011 s
   PASS  exceptions   3 of 3 items passed, 2220 s
   PASS  clocks       16 of 16 items passed, 2220 s
   PASS  constrained  19 of 19 items passed, 2220 s
   PASS  sdc          23 of 23 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 3401 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN autoharp_sbc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The goal left open is the cell area, 1,425,767 um2 against 1,300,000
(``signoff/pending``).

The own checks of ``make signoff`` on run r51: the scan shift (16 of 16
chains), the four-state reset check, the cell lists (12 of 12), the clock
insertion (``clk_bus`` 3.111 to 3.929 ns at ss_100C_1v60, within 4.0 ns)
and the stage margins passed. The RC correlation failed as on run r41::

   met1    28.7    4433   1.046   1.003    205.0    212.5   1.2150   1.2199
   met2    23.4    3628   1.048   1.003    173.1    180.7   1.2150   1.2210
   met3    27.3    4143   1.085   0.999    201.8    222.8   0.1673   0.1650
   met4    20.6    3300   1.059   1.000    194.9    205.6   0.1680   0.1673
   All long nets: capacitance 1.081, resistance 0.999

The view check passed, and the abstract comparison passed with the
abstract never more than 0.002 ns optimistic (bound +0.010 ns) and at most
0.215 ns pessimistic, on the memory port outputs (hold at ss_100C_1v60).

.. list-table:: Runs r41 and r51 at sign-off
   :header-rows: 1

   * - Figure
     - Run r41
     - Run r51
   * - Setup, ``func`` at ss_100C_1v60
     - +0.161 ns
     - +0.141 ns
   * - Hold, worst corner
     - +0.051 ns
     - +0.036 ns
   * - Pins over the slew limit
     - 8
     - 0
   * - Workload power (estimate)
     - 196.46 mW
     - 198.91 mW
   * - Cell area
     - 1,384,216 um2
     - 1,425,767 um2
   * - Synthesized cells (sign-off's count)
     - 77,542
     - 79,585
   * - Die
     - 3,013.00 x 2,254.88 um
     - 3,013.00 x 2,257.60 um

Mutants
~~~~~~~

The mutant check passed on run r51, 26 of 30 over all modules and 17 of 20
in control logic with the extra bench (86.7 % and 80.0 % by the design's
own twelve runs alone, over the bars of 85 % and 70 %). The draw follows the
RTL, so runs r50 and r51 drew the same mutants. On run r50 survivor 102
(the enable of the clock gate that loads the WBQ index of core 3's CD job
slot 5, inverted) lived, since no run sent a memory-writing CD line through
that slot. The ``snoop_order`` run now has every core pass ten dirty lines
back in a row, so that its CD job queue wraps (commit f88ba61); with that
mutant applied by hand to a copy of the RTL it fails
(``snoop writeback 5 of core 3, line 340079a0: memory holds ...``), and on
run r51 the mutant is caught. The survivors of run r51:

- 1, 6, 21, 23 (all modules) and 91 (control), as traced in
  :doc:`mutants_r35`.
- 95 (control): ``!bus_clear`` stuck at 1 in the logic of
  ``u_memory_port.mem_replay``, the same kind of change as run r35's
  survivor 94, not traced further.
- 97 (control): ``!(mwr_pick[i] && mwr_load)`` stuck at 0 in the join
  condition of the writeback queue, so that a write may join an entry in the
  cycle that the memory port loads it. The writes run sends a second write
  at every delay from 0 to 23 cycles after the memory's pick of the first,
  and still misses it, probably because the slot tables fix where that
  write's S1 falls against the pick. A test that moves the pick instead
  (memory writes stalled behind others, the stall's end swept) was not
  written.
