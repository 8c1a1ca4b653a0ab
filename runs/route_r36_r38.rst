Runs r36 to r38: power and area recovery
========================================

These runs start from release 1.1 (run r35, :doc:`baseline_r35`) and aim at
two goals of release 1.2: workload power at most 220 mW and cell area at
most 1,300,000 um2. Every run builds from synthesis at 8 threads. Slack is
the flow's own, in ``func`` at ss_100C_1v60. Cell area is the flow's count
(macros, taps, decap and fill excluded).

SRAM clocks and pad chains (run r36)
------------------------------------

Run r36 adds two changes to run r35's flow:

- Each SRAM port is clocked through a clock gate that opens when the port
  is selected and for one cycle after (RTL, the two SRAM wrappers). The
  baseline shows 38.79 mW of the macros' Liberty power in cycles in which
  the port is not selected.
- The clock-tree stage pads an early tap with a chain of ``clkbuf_2``
  buffers ending in one ``clkbuf_8``, which drives the tap's leaf drivers,
  instead of a chain of ``clkbuf_8`` (1,444 of them drew 22.5 mW on run
  r35). The routed stage balances a chain at its head with ``clkbuf_2``
  buffers, so the large buffer stays at the tap.

At the clock-tree stage the pad buffers took 11,198 um2 against 22,007 on
run r35, and cell area was 1,333,466 um2 against 1,360,172. The global
routes then read -5.798 ns (TNS -9,983 ns), the worst on one net of
1.21 pF behind a detour, and the repair on global routes added 15,136
buffers. The incremental global route after it overflowed (12 % of the die
over 115 % of its tracks, 5,095 gcell edges short of free tracks, the
tightest near (910.8, 841.8) um between tag banks 2 and 3), and the stage
stopped.

The first routed balance of run r37 took a tap without pads to a single
``clkbuf_2``, which then drove the tap's leaf drivers and reached them at
4.646 ns. A tap without pads now gets a chain that ends in a ``clkbuf_8``;
with that, the taps reach their registers from 3.491 to 3.770 ns after
balancing.

Placement's own repair (run r37)
--------------------------------

The baseline traced 20,154 of run r35's 31,979 repair buffers to the repair
that timing-driven placement runs while the cells still overlap (233,480
um2, +24.9 %). Run r37 places with that repair not kept
(``-keep_resize_below_overflow 0``); the electrical and setup repairs after
placement work on the spread cells. Placement then left 1,168,543 um2
against 1,190,227 on run r36, with setup +0.290 ns against -0.289 ns. The
global routes read -1.718 ns (TNS -623 ns) before their repair and -1.230 ns
(TNS -33.9 ns) after it, at 1,371,633 um2 against run r35's 1,406,795.

The routed repair of run r37 first left 3 router markers at tag bank 2's
north-west corner after three calls of 10 to 12 minutes. Thirteen of its
563 halfway buffers for long nets, and 14 cells that they pushed aside,
had landed within 70 um of that corner, since long nets pass the corners on
their way round the macros. Keeping the halfway buffers 70 um from every
side of the macros routed clean but ended at -0.181 ns on ``mem_rready``.
Keeping them 70 um from the macros' corners alone routed clean and closed:

.. code-block:: text

   clock_balance: taps reach their registers from 3.460 to 4.137 ns on extracted wires, pads of 0.174 ns; 2 pads added and 276 taken out toward 3.742 ns
   clock_balance: taps reach their registers from 3.491 to 3.770 ns after balancing
   eco: 777 loads of long nets behind 563 halfway buffers for the slew margin, 1500 cells placed or moved, 3092 nets to route again
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.057 ns TNS 0.000 ns, hold worst slack 0.345 ns TNS 0.000 ns
   timing: 6_final func_fast setup worst slack 3.056 ns TNS 0.000 ns, hold worst slack 0.048 ns TNS 0.000 ns
   timing: 6_final shift_slow setup worst slack 3.714 ns TNS 0.000 ns, hold worst slack 0.345 ns TNS 0.000 ns
   size: 6_final 124559 cells, 1384261 um2 of cells, utilization 61.51% (cells, taps and macros over the core)

Cells by class in the final layout, in um2 (``scripts/cell_accounting.py``):

.. code-block:: text

   class                          r35 (base)        r37
   synthesized, unchanged             247919     236766
   synthesized, scan flops            577081     578385
   synthesized, resized                83149      83144
   clock-gate copies                  103742     101681
   clock tree                          21831      20397
   clock pad buffers                   19874       8982
   clock stand-in buffers               5285       5285
   fan-out trees                       14062       7894
   port buffers                         7590      11132
   repair buffers                     227932     204616
   logic rebuilt by repair             83563      97845
   long-net slew buffers               13304       8277
   hold cells                          14167      12807
   cells the flow counts             1425129    1384261

The area goal of 1,300,000 um2 stays 84,261 um2 away. The repair buffers
and rebuilt logic that the routes need, and the clock-gate copies, which
the bound on each copy's load keeps to a few registers, are most of what
is left; runs r38 and the trials below did not reduce them.

Price of period and spent slack (run r38)
-----------------------------------------

Run r38 adds the repair's default price of period in area (1.2 % for 1 %
of the period instead of 10 %) and has setup repair give slack beyond each
stage's target back to area. The clock-tree stage came out smallest
(1,305,630 um2, setup +0.252 ns), but the global routes read -4.000 ns
(TNS -1,397 ns), and their repair added 100,417 um2 and left -1.590 ns
(TNS -768 ns). After the routed limit repair the run stood at -1.301 ns and
1,419,179 um2, already over run r37's global-route figure, and it was
stopped. The area moves from the early stages to the global routes, where
it costs more, so run r37's settings stay.

Trials at placement and the clock tree
--------------------------------------

Each trial changes one thing and runs to the stage named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage
     - Result
   * - t1
     - Clock-gate copies and stand-ins by load alone, without 100 um tiles
       (run r36's netlist)
     - clock tree
     - 4,723 copies and 1,336 stand-ins, against 4,448 and 708 with tiles:
       the wire of spread registers, not the tile, bounds a group
   * - t2
     - Run r36 with the default price of period
     - clock tree
     - 1,325,340 um2, setup +0.728 ns
   * - t3
     - Run r38 with registers priced by their clocks
       (``-area_per_power 1``)
     - clock tree
     - 1,312,075 um2 and 4,503 copies, against 1,305,630 and 4,319
   * - t4
     - Run r38 with a copy of each gate for every 8 of its registers, by
       name, before placement
     - clock tree
     - 1,797 early copies and 3,148 more at the tree, 4,945 in all, against
       4,319; 1,322,586 um2
   * - t5
     - Run r38 at placement density 0.65 and 0.45 (0.55 stands)
     - placement
     - 1,271,999 um2 (-0.252 ns) and 1,188,979 um2 (+0.119 ns), against
       1,146,373 um2 (+0.315 ns)
   * - t6
     - Run r38 with routability-driven placement
     - placement
     - the same placement as run r38

Cells by class at the clock-tree stage
--------------------------------------

``scripts/cell_accounting.py`` on each run's clock-tree DEF, in um2:

.. code-block:: text

   class                         r35 (base)     r36        r37        r38
   synthesized, unchanged           257197     251605     245931     261104
   synthesized, scan flops          574332     575005     575319     574841
   synthesized, resized              66769      66750      66011      71042
   clock-gate copies                103742     100082     101681      97186
   clock tree                        21831      20990      20397      20057
   clock pad buffers                 22007      11198      10362      12155
   clock stand-in buffers             5285       5315       5285       5248
   fan-out trees                     13875       8413       7616      14031
   port buffers                       7312       7141      10145      10162
   repair buffers                   203654     200444     177732     163771
   logic rebuilt by repair           78639      82152      88342      68358
   hold cells                         5079       3781       4972       6519
   cells the flow counts           1360172    1333466    1314950    1305630

Not run
-------

Runs r36 and r38 and the trials did not reach sign-off. The trials were
judged at the stage named in the table only.
