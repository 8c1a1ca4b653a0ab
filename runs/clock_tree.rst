Clock tree insertion delay
==========================

The specification caps ``clk_bus`` insertion delay at 4.0 ns at
ss_100C_1v60. The trial route reached 6.93 ns mean at sign-off. These runs
were judged at the clock-tree stage on placement parasitics of the trial
placement.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What and why
     - Mean / max (ns)
     - Levels
   * - stock
     - the tree builder from the port, skew bound 0.3 ns
     - 6.21 / 6.34
     - 16 to 21
   * - 1
     - skew bound loosened to 0.8 ns and built without data paths, because
       the builder padded every branch to the slowest gated one
     - 6.68 / 6.80
     - 18 to 24
   * - 2
     - each clock gate copied per 250 um tile of its registers (at most 48)
       and placed at their centre, because 367 gates drove registers spread
       over 300 um and up to 2.35 mm
     - 5.81 / 5.97 (6.00 / 6.15 from the flow script)
     - 16 to 22
   * - 3
     - a scripted trunk and H-tree to the centre of the central band with the
       builder below the taps, as the clock plan draws it
     - 6.49 / 7.72 and 6.92 / 7.58
     - not balanced

Attempt 2 is in the flow. With it the gate stage takes 0.25 to 0.54 ns and
the leaves below a gate at most 0.85 ns (1.89 ns before), but the builder
puts its root 1.5 mm south of the clock port and pads its deep tree to the
latest branch, so the root-to-gate part alone takes 3.6 to 4.6 ns. The
scripted trunk failed because the trees below its taps were not balanced
against each other and its branches ran at about 1.2 ns per mm. In run r5,
on the current RTL, the flow's tree reached 6.01 to 6.47 ns at the
registers. Three well-founded attempts have missed the cap, so it stays open
in the pending list with the best figure (5.81 ns mean) and this cause. A
length-matched scripted top tree with branches at the repeated-wire rate is
the next structure to try.

Scripted trees
--------------

The structures below were judged at the clock-tree stage on placement
estimates at ss_100C_1v60, first on the placement of run r14 and then on
that of run r15. Latencies are the latest ``clk_bus`` arrival at a register.
The stage delay of a repeated clock wire was taken from
``scripts/wire_rate.py`` (Clock plan in the specification): a ``clkinv_8``
stage runs at 0.59 to 0.61 ns per mm at 400 um spacing, a ``clkbuf_8`` stage
at 1.1 ns per mm.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Structure
     - Latest register (ns)
     - What limited it
   * - 4
     - A trunk and 16 or 32 taps of equal wire length (3,550 um, ten
       ``clkinv_8`` stages at 394 um), tree builder below the taps, gate
       copies of 16 registers at drive 4
     - 6.05 (16 taps), 6.24 (32 taps); taps at 2.72 to 2.97
     - The builder's trees below the taps took 7 to 10 levels and 1.3 to
       2.7 ns from tap to gate, padding ungated registers to the gates'
       latency
   * - 5
     - The same equal-length tree carried down to 256 leaf drivers, one
       stage count per level
     - not built: 5,060 um and 26 inverters from the pin to every leaf
     - Equal wire length to near and far leaves doubles the way; the
       longest edge of each level sets the stages of all its edges
   * - 6
     - Branch points at the centre of what they serve, 64 taps, leaf
       drivers by script
     - not built further: 2,940 to 4,990 um from the pin to a tap
     - Ways that run down to a centre and back up
   * - 7
     - Shortest ways from the pin (a rectilinear arborescence) to 128 taps,
       ``clkinv_8`` stages that drive at most 500 um of wire (an input
       counted as 100 um), ``clkbuf_8`` pads on early taps, leaf drivers of
       16 gates or stand-ins, gates and stand-in buffers driving at most 16
       registers
     - 5.10 on the r14 placement (4.97 before pads); 4.53 on the r15
       placement
     - The farthest taps: a stage carries 0.12 to 0.24 pF and takes 0.25 to
       0.5 ns at ss, and the way to the south edge is 3.6 mm with 10
       inverters

Attempt 7 is in the flow (``flow/clock_top.tcl``). Two changes on top of it
measured worse, before pads: one stage shared by both branches where a net
is full (5.06 ns against 4.97 ns on the r14 placement), and that together
with taps moved off a macro to their nearest member (5.03 ns against
4.48 ns on the r15 placement).
Routed in run r15, the tree reaches the registers at 3.27 to 4.33 ns at
ss_100C_1v60, 1.80 to 2.37 ns at tt_025C_1v80 and 1.21 to 1.59 ns at
ff_n40C_1v95 (``scripts/check_clock.tcl`` on the final layout), against 6.98
to 7.86 ns, 3.75 to 4.18 ns and 2.48 to 2.72 ns on run r14. The cap is still
missed by 0.33 ns at ss, on the registers behind the taps farthest from the
pin, so it stays in the pending list with this figure.

Attempt 8: sector trunks
------------------------

Run r16's latest registers sat behind taps whose ways from the pin carried
side branches every 100 to 200 um: on the way to the latest tap, stages
drove 0.17 to 0.29 pF (fan-out up to 8) and took 0.33 to 0.48 ns each,
against 0.24 ns for a clean 500 um stage, and tap nets drove up to 0.45 pF
of leaf drivers spread over their region (slew up to 0.66 ns at a leaf
driver's input at ss). The table gives the latest register at the
clock-tree stage on run r16's placement, on placement estimates at
ss_100C_1v60, before and after pads; each row was built and timed in full.

.. list-table::
   :header-rows: 1

   * - Structure
     - Latest register (ns)
     - What it showed
   * - Attempt 7 as in run r16
     - 4.53
     - 298 stages, 128 taps, 11 inverters at most
   * - Each branch point splits its net's load between its branches, tap
       stages split by load (below)
     - 6.44
     - Up to 29 inverters: the way to a far tap passes 20 and more branch
       points
   * - Stages planned from the taps up, the heaviest branch given a stage
       of its own where a net is full
     - 6.34
     - Up to 27 inverters, for the same reason
   * - As before, the branch with the shortest reach given a stage first
     - 5.51
     - Up to 21 inverters; the trunk still carries a side branch every
       100 to 200 um
   * - Unbranched trunks from the pin to the centre of 16 or 8 sectors of
       equal tap count, trees of shortest ways from there
     - 4.57 (16), 4.39 (8)
     - The sector centre lies off the way to the sector's farthest tap
   * - Trunks to the root that makes the latest tap earliest (trunk at
       0.6 ns/mm, sector tree at 0.95 ns/mm), 8 or 16 sectors
     - 4.27 (8), 4.40 (16)
     - The latest registers now sit behind heavy tap nets
   * - Root chosen by way lengths round the macros instead of distance
     - 4.47 (8)
     - Worse; the distance rule stays
   * - No stage between the pin and the fan-out stages
     - 4.47 (8), 4.32 (12), 4.29 (16)
     - The port drives the fan-out stages more slowly than a stage does
   * - 8 sectors with as many tap stages as a tap's leaf drivers need (at
       most 500 um of wire and inputs each, counted as a star)
     - 4.14 (8), 4.17 (16)
     - Tap nets now drive at most 0.13 pF
   * - As before, trunk stages driving 650 um (400, 800)
     - 4.08 (4.45, 4.22)
     - 650 um is nearest the repeated-wire optimum at this load
   * - As before, with each gate copy's and stand-in's load bounded for
       the clock-pin slew limit (3,704 copies, 559 stand-ins)
     - 4.08
     - In the flow (``flow/clock_top.tcl``, ``flow/cts.tcl``)

In run r17 the placement changed with the 30 % slew margin, and the tree
reached the registers at 3.66 to 4.23 ns at the clock-tree stage (555 stages,
327 tap stages, 678 leaf drivers, 1,404 pad buffers; 1,020 to 4,130 um and 7
to 13 inverters from the pin to a tap). Routed, ``scripts/check_clock.tcl``
reads 3.30 to 3.96 ns at ss_100C_1v60, 1.81 to 2.18 ns at tt_025C_1v80 and
1.22 to 1.46 ns at ff_n40C_1v95: the cap of 4.0 ns is met, with 0.04 ns to
spare at ss. ``clk_mem``, now with
gate copies and stand-ins below a builder's tree, reaches 3.95 to 4.29 ns at
ss (2.15 to 5.00 ns on run r16), 2.13 to 2.31 ns at tt and 1.41 to 1.52 ns
at ff. The worst slew on a tree pin is 0.591 ns at ss (0.360 ns at tt), at
the input of a leaf driver whose tap stage drives leaf drivers 200 um and
more apart.

Attempt 9: balance on the routed tree
-------------------------------------

Runs r17 to r21 showed the tree balanced at the clock-tree stage spreading
again once routed. On run r20 (8 sectors of 4 sub-sectors, gate copies
bounded at 0.032 pF), the tree stage gave 4.09 to 4.37 ns at the registers
after pads, and the routed, extracted tree (``scripts/check_clock.tcl``)
3.47 to 4.24 ns at ss_100C_1v60. Timed at each of the 731 leaf drivers on
both databases, the way from the pin to the leaf driver came out 0.32 ns
faster to 0.13 ns slower routed than estimated (standard deviation
0.084 ns), while the part below the leaf drivers kept its delay (standard
deviation 0.009 ns). The tree's nets carried 0.82 to 1.36 times their
estimated wire capacitance (10th to 90th percentile), from their routed
length and layers, so no one set of wire values at the tree stage can
balance them. The same held on global routes, where the tree's estimated
skew reached 1.10 ns.

The flow therefore balances the taps once more on the routed and
extracted tree (``flow/clock_balance.tcl``, in the routed repair stage):
each tap's chain of pad buffers is made shorter or longer so that every tap
reaches its latest register within one pad's delay (0.228 ns at ss) under
the earliest time at which the latest tap can be reached, and the changed
nets are routed again before the routed repair. The builder's own
clock-tree repair was tried on the same database and changed no cell.

.. list-table:: Routed repair stage on the same routed databases (flow's setup slack at ss, ns)
   :header-rows: 1

   * - Run and change
     - Taps before (late, derated)
     - Taps after
     - Final setup
   * - r20 as routed, no balance
     - 3.815 to 4.446
     - as before
     - +0.026
   * - r20, balanced
     - 3.815 to 4.446
     - 3.915 to 4.154
     - -1.017
   * - r20, balanced, routed repair with more rounds and all gains
     - 3.815 to 4.446
     - 3.915 to 4.154
     - -0.256
   * - r20, only taps above the target made earlier, more rounds
     - 3.815 to 4.446
     - 3.815 to 4.154
     - -0.163
   * - r21 (8 sectors, no sub-sectors) as routed
     - 3.475 to 4.104
     - as before
     - -1.057
   * - r21, balanced
     - 3.475 to 4.104
     - 3.863 to 4.118
     - -1.124

The routed repair stopped short in these runs because further steps cost
more cell area than its default price allowed (1.2 % of area for 1 % of
the period). With that price at 10 % (the core has room, and area is no
target) from placement on, and the extra rounds, runs r23 (sub-sectors)
and r24 (no sub-sectors) were made from placement with the balance:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage (after pads)
     - Routed taps before / after balance (late, derated)
     - Final setup (flow)
   * - r23, 8 sectors of 4 sub-sectors
     - 3.871 to 4.151
     - 3.606 to 4.185 / 3.647 to 3.887
     - +0.025
   * - r24, 8 sectors
     - 3.935 to 4.269
     - 3.717 to 4.313 / 3.717 to 3.954
     - +0.002

Run r23 carries on into runs r25 and r26 (the release run, with the long-net
slew buffers of the routed repair stage). ``scripts/check_clock.tcl`` on run
r26's final layout reads ``clk_bus`` at 3.180 to 3.709 ns at ss_100C_1v60,
1.761 to 2.046 ns at tt_025C_1v80 and 1.179 to 1.379 ns at ff_n40C_1v95: the
cap of 4.0 ns is met with 0.29 ns to spare, and the spread is 0.53 ns
against 0.77 ns on run r20. Sign-off's clocks check passes 16 of 16 on it
(clock-pin slew 111 ps at tt against 150 ps; port registers within 0.282 ns
of the mean arrival).

Attempt 10: ways of their own round the macros
----------------------------------------------

The met1 capacitance refitted after run r26 (:doc:`route_r27_r32`) changed
the placement, and on run r27's placement the tree stage reached the
registers at 4.11 to 4.62 ns after pads on estimates (3.57 to 4.15 ns on
run r26), with ways of up to 4,360 um from the pin to a tap (3,590 um on
run r26). The latest taps lay in the strip between the core's south-east
corner and the line-buffer macro ``u_writeback_buffer.u_sram_hi``. Their
sub-sector root stood north of that macro, and the tree of shortest ways
joined a tap east of the macro and a tap south of it at a branch point south
of it: the way to the eastern tap ran west round the macro, then east along
its south side, 1,511 um of tree from a root 801 um away along the grid.
The trees join taps at the common corners of their ways, which is the
shortest join on free ground only.

Each quadrant tree is now checked against the grid: a tap whose way through
the tree's branch points exceeds its own way from the root by more than
150 um gets a way of its own from the root, and the tree of the other taps
is built again (``flow/clock_top.tcl``). On run r27's placement, at the
tree stage on placement estimates at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Tree
     - Longest way, pin to tap
     - Taps before pads (latest)
     - Registers after pads
   * - Attempt 9 as on run r26
     - 4,360 um
     - 4.520 ns
     - 4.111 to 4.620 ns
   * - With ways of their own (2 taps)
     - 3,860 um
     - 4.183 ns
     - 3.746 to 4.256 ns

The latest taps are now those of the strip south of the macro itself
(3,770 to 4,120 um of way from the pin to their leaf drivers, 13
inverters), which the tree can reach only round the macro. Routed and balanced, ``scripts/check_clock.tcl`` reads
``clk_bus`` at 3.385 to 3.868 ns at ss_100C_1v60 on run r28 (1.842 to
2.144 ns at tt_025C_1v80, 1.223 to 1.434 ns at ff_n40C_1v95): the cap of
4.0 ns is met with 0.13 ns to spare, against 0.29 ns on run r26. On run
r32, the sign-off run of this tree, it reads 3.258 to 3.880 ns at
ss_100C_1v60 (the release flop of the reset synchronizer now hangs on a
leaf net, :doc:`route_r27_r32`), and sign-off's clocks check passes 16 of
16 (clock-pin slew 121 ps at tt against 150 ps; port registers within
0.302 ns of the mean arrival).
