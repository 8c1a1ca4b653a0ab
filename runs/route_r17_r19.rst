Runs r16 to r19: sector trunks, sign-off of runs r16 and r17
============================================================

The folders of these runs were lost with their machine; the figures below
are those read from their logs and reports while the runs stood, and no
report of them is left to excerpt.

Whole sign-off of run r16
-------------------------

Run r16 (:doc:`route_r15_r16`) went through the whole sign-off (52 minutes)
and ended SIGNOFF FAIL:

- drc passed (3 of 3), the first run with 0 markers at sign-off, which
  confirms the ct.1_b and npc.2 fixes; lvs passed.
- Setup at ss_100C_1v60 missed by 0.073 ns, on ``mem_wready`` into the read
  pointer's Gray count of the write FIFO, on the spread of ``clk_mem``
  (2.15 to 5.00 ns), which the tree builder left unbalanced behind its
  gates.
- electrical: 9 pins over the slew limit at ss, up to 0.770 ns.
- clocks: the port-register skew of ``clk_mem`` at 2.15 ns, and the
  clock-pin slew at tt_025C_1v80 over its limit of 0.15 ns at 4,799 of
  20,922 register clock pins (up to 0.283 ns), where gate copies drove
  16 registers each.
- record: power, endpoint and wire figures against those of run r14.

Run r17
-------

Run r17 carried the sector trunks (attempt 8 in :doc:`clock_tree`), gate
copies and stand-ins whose load is bounded for the clock-pin slew limit, the
same for ``clk_mem`` below the builder's tree, and a 30 % slew margin in
every repair. Flow figures: final setup +0.157 ns and hold +0.067 ns,
0 router markers and antenna violations, 126,701 cells, 1.4236 mm2 of
cells, 62.02 % utilization; ``clk_bus`` insertion 3.295 to 3.959 ns at
ss_100C_1v60 (1.81 to 2.18 ns at tt, 1.22 to 1.46 ns at ff), ``clk_mem``
3.95 to 4.29 ns at ss.

Its whole sign-off (``--record``) gave: slack passed (setup met at every
corner); lvs, routing and sdc passed; clocks failed only on the clock-pin
slew at tt (10 pins, up to 0.162 ns; the port-register skew now passed);
electrical was open with 40 pins over the slew limit at ss, the worst
1.237 ns on one tie cell's net that reached bit 6 of every write-back
entry's next pointer through a chain of repair buffers, the others 0.75 to
0.94 ns; antenna failed on one net into an SRAM (``addr1[1]`` of a tag
bank, ratio 905 against 400), which the flow's own check passed because it
credits a driver joined only on met4. The drc result of that run was not
read before the machine was lost. The project's cell-list check failed on
five buf_12 wire buffers that the routed repair put on nets of the
``clk_bus`` tree.

Causes fixed after run r17
--------------------------

- The tie net: every load of a constant gets its own tie cell after the
  first global placement (``repair_tie_fanout``, ``flow/place.tcl``).
- The SRAM antenna: a diode beside each of the 692 SRAM inputs
  (``flow/route.tcl``).
- The wire buffers on the tree: every net that a tree cell drives is kept
  from repair (``flow/clock_top.tcl``).
- The clock-pin slew: a gate copy's or stand-in's estimated load is bounded
  at 0.032 pF in place of 0.040 pF (``flow/cts.tcl``), since the routed
  loads of the missing groups came to 0.049 to 0.052 pF.
- The routed repair of the limits with the test controls' case analysis
  lifted now runs before the last setup repair: in run r18 it ran last, and
  the round it kept took setup from -0.65 to -1.12 ns.

Runs r18 and r19
----------------

Run r18 (r17 with the tie cells, the diodes and the kept tree nets) placed
differently, and the tree's latest register came to 4.755 ns at the
clock-tree stage; its final setup was -1.122 ns. Run r19 added sub-sectors
(each of the 8 sectors split into 4, each reached by its own trunk from a
sector root chosen by distances on the routing grid round the macros) and
the reordered routed repair: tree 3.61 to 4.09 ns at the clock-tree stage,
setup +0.681 ns there, -1.857 ns on global routes before repair, -0.496 ns
(TNS -6.7 ns) at the end, hold +0.048 ns, 127,277 cells, 1.3817 mm2.

Built at the clock-tree stage on the same two placements, the latest
register came out as follows (ns, placement estimates at ss):

.. list-table::
   :header-rows: 1

   * - Structure
     - r17 placement
     - r18 placement
   * - 8 sectors, root by box distance (run r17)
     - 4.234
     - 4.755
   * - 8 sectors, root by grid distance round the macros
     - 4.149
     - 4.34
   * - 8 sectors of 4 sub-sectors, grid distance (run r19)
     - 4.438
     - 4.094

The outcome of one structure moves by up to 0.5 ns with the placement, so
the structure was judged again on the next runs' placement
(:doc:`route_r20_r23`).
