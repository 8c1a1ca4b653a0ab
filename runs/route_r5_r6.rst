Routes r5 and r6
================

Run r5 took the RTL of commit 60970d9 with the registered WBQ B events
(the netlist of r3) through the flow with the placement repair, the gate
copies of the clock tree, the planned reset trees behind the test-mode
bypass and the per-layer R and C fitted to the trial route's extraction.
Run r6 followed after two more changes: any memory read response other
than OKAY counts as an error (commit 3e7b7d3), and both resets are held by
case analysis in the shift mode. Both ran from the checkout's make targets.

Flow timing at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), ns::

    stage                         r5 func setup   r5 hold   r6 func setup   r6 hold
    placement, repaired           +0.889          +0.310    +0.491          +0.367
    clock tree, estimates         -0.047          +0.100    +0.030          +0.100
    global route, before repair   -2.124          -0.098    -1.111          -0.080
    final, extracted              -0.160          +0.082    -1.367          +0.033

    shift, final                  +1.432          +0.082    +6.042          +0.033

Both routed with no global-route overflow, 0 router markers and 0 antenna
violations. ``clk_bus`` reached its registers at 6.01 to 6.47 ns in r5 and
7.27 to 7.65 ns in r6 at the clock-tree stage, so the tree builder's spread
between runs is larger than the effect of the changes. In r6 the worst
final paths are recovery checks from the bus reset's synchronizer through
the planned reset tree (-0.51 ns into the memory port's beat counters)
behind data paths near -1.4 ns; with the clock at 7.3 ns the reset release
crosses the die late. The fitted layer values halved the loss between the
clock tree and global routing in r6 (2.5 ns on the trial route, 1.1 ns here)
but did not remove it.

The route gate passed on r6 with the setup miss listed as open, the early
sign-off run passed on its placement, and the floorplan check found one
scan flop off the chains (fixed in run r7, see :doc:`route_r7`). The equivalence check of r6's
routed netlist against the RTL was started with a 1,800 s budget.

