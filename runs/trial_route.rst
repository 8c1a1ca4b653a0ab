Trial route
===========

This run took the trial placement through the clock tree, global and
detailed routing to a GDS, to bring the whole chain up before the RTL fixes
of the trial placement landed. Detailed routing was started with func setup
at -2.54 ns on global routes, far from met, on purpose, so none of its timing
is final.

Stage timing from the flow's own reports (ns, WNS / TNS)::

    stage                        func slow setup    func fast hold   shift slow setup
    clock tree (estimates)       +0.017 / 0         +0.100           +6.84
    global route, before repair  -2.49  / -1516     -0.186           +6.54
    global route, after repair   -2.54  / -3599     +0.083           +5.49
    final, extracted             -2.11  / -1412     +0.078           +5.58

Global routing left no gcell edge with more wires than free tracks, the
router reported 0 markers and check_antennas 0 violations. The layout has
132,846 cells (1.344 mm2) at 60.8 % utilization.

The sign-off command was run with ``--only slack,electrical,clocks``::

    FAIL  slack       setup_slack_func_ss_100C_1v60_ns -2.580   hold_slack_ns 0.067
    PASS  clocks      clock_latency_ns 6.925   clock_skew_ns 0.998   port_skew_ns 0.457   clock_slew_ps 123.8
    FAIL  electrical  274 slew and 16 capacitance violations at ss_100C_1v60

Three causes decide the next runs.

* The ``clk_bus`` tree has a mean insertion delay of 6.93 ns at ss_100C_1v60,
  against the specification's 4.0 ns. The clock gates' inputs already see
  4.0 to 5.9 ns, so the tree above the 819 gates is too deep (21 levels) and
  pads every branch to the slowest gated one. A hand-built trunk and gates
  moved to the centre of their registers were both worse (8.9 ns and 6.7 to
  7.0 ns).
* Setup fell by 2.5 ns between the clock-tree stage and global routing. The
  per-layer R and C used before routing are the installed platform's, not
  correlated with extraction, so the clock-tree margin of 0.2 ns was far too
  small. The worst paths at sign-off run from the core ports' CD and W beat
  registers into the data phase, the S1 conflict check (-1.35 ns), and
  ``core3_rvalid`` (-0.87 ns).
* The slew and capacitance violations are long nets and the diodes and
  buffers that antenna repair adds after the last design repair.

DRC and LVS on the GDS, power, drop and the other sign-off groups were not
run on this layout.

.. image:: route_trial.png
