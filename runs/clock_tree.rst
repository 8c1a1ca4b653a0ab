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
