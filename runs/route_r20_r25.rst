Runs r20 to r25: the tree balanced on its routes
================================================

Runs r20 to r25 were made from the same synthesized netlist (78,315 cells)
and the same floorplan, at 8 threads. Their figures come from the flow's
logs and reports and, where named, from sign-off runs of ``signoff run``
with ``--only`` on their final layouts.

Runs r20 and r21: two tree structures
-------------------------------------

Both carry the causes fixed after run r17 (:doc:`route_r17_r19`). Run r20
splits each of the 8 sectors into 4 sub-sectors, run r21 does not.

.. code-block:: text

   r20  tree: taps reach their registers from 4.087 to 4.367 ns, 0 pad buffers added toward 4.290 ns
   r20  timing: 5_cts func_slow setup worst slack 0.391 ns TNS 0.000 ns
   r20  timing: 6_1_grt_before_repair func_slow setup worst slack -3.039 ns TNS -886.586 ns
   r20  timing: 6_1_grt func_slow setup worst slack -1.088 ns TNS -432.318 ns
   r20  timing: 6_final func_slow setup worst slack 0.026 ns TNS 0.000 ns, hold worst slack 0.477 ns
   r20  timing: 6_final func_fast setup worst slack 3.168 ns TNS 0.000 ns, hold worst slack 0.113 ns
   r20  size: 6_final 135100 cells, 1414260 um2 of cells, utilization 61.88%
   r20  check_clock: clk_bus: insertion delay 3.470 to 4.239 ns (ss_100C_1v60): FAIL
   r21  tree: taps reach their registers from 3.677 to 4.004 ns, 7 pad buffers added toward 3.930 ns
   r21  timing: 5_cts func_slow setup worst slack 0.723 ns TNS 0.000 ns
   r21  timing: 6_1_grt_before_repair func_slow setup worst slack -3.242 ns TNS -581.630 ns
   r21  timing: 6_final func_slow setup worst slack -1.057 ns TNS -32.690 ns

On run r20's final layout, sign-off's antenna check passed (the diodes
beside the SRAM inputs). Its whole sign-off was stopped by the machine's
memory limit during the mutants group, when two more layout sessions ran
beside it, and gave no verdict.

The loss between the tree stage and the global routes
-----------------------------------------------------

On run r21, the worst path before repair on global routes ran from
``u_config_decoder.slot_count[1]`` to ``u_request_phase.s1_prot_q[0]``.
Two causes stood out, read on the same nets at both stages:

- Clock: launch 3.82 ns and capture 3.82 ns at the tree stage, 4.21 ns and
  3.68 ns on global routes. The tree's estimated skew on global routes was
  1.10 ns, against 0.77 ns routed and extracted (run r20).
- Wire: the net of ``rebuffer37395/Y`` (three pins, 770 um across) carried
  0.165 pF on placement estimates and 1.04 pF on its global route, which
  went round regions where the estimator reports every signal layer closed.

The repair on global routes works on both, and part of what it mends is not
there once routed. The failing paths of run r21's final layout (35 ends)
showed capture clocks up to 0.93 ns earlier than launch, on the clock gate
copies of ``u_request_phase`` and the stage-1 registers, and wires up to
10.5 mm long on paths between registers 1.3 mm apart. Attempt 9 in
:doc:`clock_tree` gives the balance that followed.

Run r22: routed repair trials
-----------------------------

Run r22 repeated the routed repair stage on the routed databases of runs
r20 and r21: the balance of the taps on extracted wires, more rounds and
all gains in the routed repair, the builder's own clock-tree repair, and a
higher effort. The table in attempt 9 of :doc:`clock_tree` gives the
figures. The builder's clock-tree repair changed no cell, and the higher
effort changed nothing on run r21. The repair's log named the cause of its
stop: further steps cost more cell area than its price of 1 % of the period
allowed.

Runs r23 and r24: area priced lower, balance on routes
------------------------------------------------------

With 1 % of the period priced at 10 % of cell area from placement on and
the balance of the taps in the routed repair stage:

.. code-block:: text

   r23  timing: 4_place func setup worst slack -0.306 ns TNS -1.931 ns
   r23  tree: taps reach their registers from 3.871 to 4.151 ns, 0 pad buffers added toward 4.086 ns
   r23  timing: 5_cts func_slow setup worst slack 0.311 ns TNS 0.000 ns
   r23  timing: 6_1_grt_before_repair func_slow setup worst slack -1.074 ns TNS -584.446 ns
   r23  timing: 6_1_grt func_slow setup worst slack -1.491 ns TNS -408.576 ns
   r23  clock_balance: taps reach their registers from 3.606 to 4.185 ns on extracted wires, pads of 0.228 ns; 6 pads added and 214 taken out toward 3.873 ns
   r23  clock_balance: taps reach their registers from 3.647 to 3.887 ns after balancing
   r23  timing: 6_final func_slow setup worst slack 0.025 ns TNS 0.000 ns, hold worst slack 0.399 ns
   r23  size: 6_final 133146 cells, 1419972 um2 of cells, utilization 61.97%
   r24  timing: 6_final func_slow setup worst slack 0.002 ns TNS 0.000 ns

Sign-off on run r23 (``--only slack,electrical,clocks``): slack passed
(setup met at every corner), clocks passed 16 of 16 (clock-pin slew at tt
and the port registers' skew), electrical failed on one pin,
``rebuffer36604/A`` at 0.785 ns against 0.75 ns at ss_100C_1v60, at the end
of a 2.2 mm net that the flow read at 0.630 ns. ``scripts/check_clock.tcl``:
``clk_bus`` 3.185 to 3.708 ns at ss_100C_1v60 (PASS), 1.764 to 2.047 ns at
tt; ``clk_mem`` 4.328 to 4.560 ns at ss. ``scripts/check_cells.py``: 12
passed, 0 failed.

The repair on global routes lost again on run r23 (-1.074 to -1.491 ns,
measured after the incremental route and the SRAM diodes); the routed
repair recovered it. It stays, since on runs r20 and r21 it took -3.0 to
-3.2 ns to -1.1 to -1.9 ns.

Run r25: the slew of long nets
------------------------------

The routed repair calls its limit repair only where the flow reads a limit
broken, so the 30 % slew margin did not reach a pin that the flow read
between the margin and the limit. Run r25 repeated run r23's routed repair
stage with a step for it:

.. list-table::
   :header-rows: 1

   * - Step
     - Changed
     - Final setup (flow)
   * - Limit repair with the margin on every net, after the last setup repair
     - 1,083 slew misses, 555 buffers, 1,027 cells resized
     - -0.886 ns
   * - A buffer halfway to each load within the margin on nets of 1 mm and
       more, after the last setup repair
     - 247 loads
     - -0.131 ns
   * - The same, before the last setup repair (in the flow)
     - 247 loads
     - +0.036 ns

Sign-off on run r25's final layout (``--only slack,electrical``): both
passed; setup +0.217 ns and hold +0.042 ns, worst of all corners.
``scripts/check_margins.py`` against it: every endpoint that met the
placement target (0.40 ns) or the tree stage's (0.50 ns) meets its late
checks at sign-off, in both modes.
