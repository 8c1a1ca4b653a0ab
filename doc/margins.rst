Timing margins
==============

Each layout stage repairs timing to a target a little above zero slack, so
that the wiring of the later stages does not turn met endpoints into failing
ones. The margins below come on top of the constraints' own uncertainty
(0.3 ns setup, 50 ps hold) and derates (5 % on cells and nets, 10 % on the
SRAMs). Every stage repairs both modes (``func`` and ``shift``) at
ss_100C_1v60 and ff_n40C_1v95 together, hold with dlygate and buf cells alone.

Every repair of slew, from placement to the routed repair, also keeps a 30 %
slew margin below the 0.75 ns limit. On run r14 the sign-off command read 20
pins at up to 0.885 ns that the flow had read just under the limit, 18 %
apart, and on run r23 one pin at 0.785 ns that the flow read at 0.630 ns,
25 % apart, at the end of a 2.2 mm net. The routed repair calls its limit
repair only where the flow reads a limit broken, so the routed stage adds
halfway buffers for the loads within the margin on nets of 1 mm and more,
one for the loads of each 200 um tile of a net, at most 8 to a buffer
(777 loads behind 563 buffers on run r39), before its last setup
repair. A halfway buffer is kept 70 um from the macros' corners. Long nets
pass the corners on their way round the macros, so the halfway points
gather there, and on run r37 13 buffers and 14 cells that they pushed aside
landed within 70 um of tag bank 2's north-west corner, where the router
then left 3 markers. Kept 70 um from every side of the macros instead, the
buffers routed clean but the repair ended at -0.181 ns on ``mem_rready``.

Every setup repair prices 1 % of the period at 10 % of cell area, where
the repair's default is 1.2 %. On run r21 the routed repair stopped 0.97 ns
short where the default price ended it. Cell area is a goal from release
1.2 on (at most 1,300,000 um2, without macros, taps, decap and fill), and
the price stands all the same. Run r38 took the default price and also
gave the slack beyond each stage's target back to area. Its clock-tree
stage came out smallest (1,305,630 um2 at +0.252 ns), but the global
routes then read -4.000 ns, and their repair added 100,417 um2 and left
-1.590 ns. After the routed limit repair the run stood at -1.301 ns and
1,419,179 um2, more than run r37 at the same point (1,380,305 um2), and
it was stopped. The area moves from the early stages to the global
routes, where it costs more (run record Runs r36 to r38, section Price of
period and spent slack). Run r39 ends at 1,384,318 um2, short of the goal.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Stage
     - Setup margin
     - Hold margin
     - Reason
   * - Placement
     - 0.40 ns
     - none
     - Setup is repaired with ideal clocks after slew, load and fanout, on
       the spread placement. The repair that timing-driven placement runs
       while the cells still overlap is not kept. Up to run r35 it added
       233,480 um2 (+24.9 %) of buffers and sizes for wires that the spread
       placement no longer has, and 20,154 of its buffers stayed to the
       end. The margin pays for part of what the tree and the routes take
       later: between placement and the global routes the worst path lost 1.6 to
       1.8 ns in runs r10 and r11, mostly clock skew that placement cannot
       see (the tree reaches its registers over a spread of 0.4 ns on
       estimates and 1.0 ns after routing). Hold waits for the tree.
   * - Clock tree
     - 0.50 ns
     - 0.10 ns
     - The slack is read on placement estimates with the tree built. Global
       routes lengthen nets round the macros and through the channels, and
       the routed tree spreads further. With margins of 0 and 0.05 ns at
       the two stages the global routes read -2.32 ns before repair, with
       0.40 and 0.50 ns they read -1.44 ns (run r12b against run r12). The
       hold margin covers the fast corner's extracted coupling that the
       estimates lack.
   * - Global route
     - 0.20 ns
     - 0.05 ns
     - The global routes give each net its layers and detours. Only setup
       and hold are repaired here: a slew repair on global routes added
       chains of buffers across the critical paths and took the worst
       slack from -1.56 to -2.41 ns (run r11), so limits wait for the
       routed repair.
   * - Routed repair
     - 0.10 ns
     - 0.05 ns
     - First the ``clk_bus`` taps are balanced on extracted wires. Each tap's
       chain of ``clkbuf_2`` pads is made shorter or longer at its head, so
       that the ``clkbuf_8`` that drives the tap stays, and a tap without pads
       gets a chain that ends in a ``clkbuf_8`` (the spread at the registers
       falls from 3.46-4.14 to 3.49-3.77 ns, late and derated, on run r39).
       Next the release flop of the ``clk_bus`` reset tree is clocked from the
       earliest leaf net near it, long nets within the slew margin are
       buffered, and the limits are repaired with the test controls free. Then
       limits, setup and hold are repaired on extracted wires of the slow
       rules, each round routed and extracted again and taken back if it
       loses, with extra rounds where a miss is closing. This repair mends
       setup at data pins only, not the recovery checks of the reset trees,
       which the early launch covers (the release flop's clock arrives at
       3.208 ns instead of 3.562 ns on run r39, and the recovery checks read
       -0.109 ns on run r29 without it). After the last setup repair, the
       drivers of the test controls' trees whose slew reads over 85 % of the
       limit with case analysis lifted are sized up, drive 1 and 2 to 4 and
       drive 4 to 8, in up to three rounds (21 drivers on run r39). The
       repairs time these trees under case analysis, which holds their nets
       constant, and on run r37 an ``inv_1`` of the scan-enable tree left 103
       SCE pins at up to 1.081 ns at sign-off. Sizing every driver over the 30
       % margin before the last repair, and keeping the trees from it, left 29
       other pins over the limit instead. Last, SRAM inputs with much met3 get
       a buffer of their own against the antenna rule (22 on run r39). The
       margins cover the fast corner's smaller capacitance, which this repair
       does not extract, and the fill that follows (0.055 ns of setup on run
       r39). The repair aims setup at 0.10 ns. On run r39 it ends at +0.112
       ns, and the flow's final timing reads +0.057 ns and sign-off
       +0.132 ns. With an aim of 0.05 ns, up to run r32, the repair
       stopped at +0.010 ns and left two ends at -0.011 ns in the flow's final
       timing.
   * - Final
     - 0
     - 0
     - Extracted parasitics at both corners. Flow timing reads late data
       2 % slow, which on run r7 read 0.06 ns below the sign-off command.

Stage slack and the margin rule on run r39
------------------------------------------

.. list-table:: Worst setup slack of ``func`` at ss_100C_1v60 (ns), run r39
   :header-rows: 1

   * - Stage
     - Slack
   * - Placement (ideal clocks)
     - +0.290
   * - Clock-tree stage
     - +0.312
   * - Global routes, before repair
     - -1.718
   * - Global routes, after repair and the incremental route
     - -1.230
   * - Routed repair
     - +0.112
   * - Final (flow)
     - +0.057
   * - Sign-off
     - +0.132

Without its early repair, placement ends at +0.290 ns, against -0.289 ns on
run r36, which kept it (run record Runs r36 to r38). The clock-tree stage
ends at +0.312 ns, below its 0.50 ns target at 2 of 52,285 endpoints. The
global routes read the ``clk_bus`` tree with 1.10 ns of skew, against 0.77
ns routed (run r20), and some nets with long detours round closed regions.
Their repair gains 0.49 ns there on run r39, where it lost 0.52 ns on run
r35, and the rest is recovered on the routed wires.

``scripts/check_margins.py`` on run r39: every endpoint that met the
placement target of 0.40 ns (47,766 of 47,766 in ``func``, 43,977 of 43,977
in ``shift``) or the clock-tree target of 0.50 ns (52,283 of 52,285 and
48,496 of 48,496) meets its late checks at sign-off, so the rule holds.

On run r35 (release 1.1), which kept placement's early repair: placement
-0.043, clock-tree stage +0.521, global routes -1.474 and -1.992, routed
repair +0.029, final +0.017, sign-off +0.069 ns, and the rule held.

Clock latency at the clock-tree stage (run cts-gate-copies)
-----------------------------------------------------------

The port budgets count from the mean clock arrival at the registers, so the
latency of ``clk_bus`` does not shorten a port path by itself. It enters the
margins through the spread at the registers and through the 5 % derates,
which act on the part of the clock path that launch and capture do not
share. The table gives the ``clk_bus`` tree of the run cts-gate-copies at
ss_100C_1v60 on placement estimates, by segment, against the stock tree
built from the port. The specification caps the insertion delay at 4.0 ns,
which neither tree meets (see the clock plan in the specification).

.. list-table::
   :header-rows: 1

   * - Segment (ns)
     - Stock tree
     - cts-gate-copies
   * - Trunk, clock pin to root
     - 1.26
     - 1.15
   * - Branches, root to gate
     - 2.77 to 4.64
     - 3.59 to 4.63
   * - Gate
     - 0.26 to 0.59
     - 0.25 to 0.54
   * - Leaves below a gate
     - 0 to 1.89
     - 0 to 0.85
   * - Flip-flops, mean and latest
     - 6.21, 6.34
     - 6.00, 6.15
   * - Spread at the flip-flops
     - 0.40
     - 0.42
   * - Macro clock pins, mean and latest
     - 6.15, 6.27
     - 5.94, 6.12

After the repair of the clock-tree stage (0.20 ns setup and 0.10 ns hold
margin), cts-gate-copies reached a worst setup slack of +0.050 ns in
``func`` at ss_100C_1v60 and a worst hold slack of +0.100 ns at
ff_n40C_1v95, against +0.017 ns and +0.100 ns with the stock tree. The
registers on port paths must lie within 0.5 ns of the mean arrival at
sign-off, and the earliest flip-flop of cts-gate-copies is 0.27 ns before
it on estimates, which leaves 0.23 ns for routing.
