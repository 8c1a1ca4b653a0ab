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
