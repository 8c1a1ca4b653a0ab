Runs r15 and r16: scripted clock tree
=====================================

Run r15 rebuilt the layout from placement with two changes. The ``clk_bus``
tree is built by script (attempt 7 in :doc:`clock_tree`), and every repair
from placement on keeps a 20 % slew margin, the gap between the flow's slew
and sign-off's that run r14 showed (0.885 ns at sign-off on pins the flow
read just under 0.75 ns). Run r16 is run r15 from synthesis with the DRC
fixes below. Neither run has been through the whole sign-off yet.

Clock tree
----------

``scripts/check_clock.tcl`` on the final layout of run r15:

.. list-table:: ``clk_bus`` insertion delay, run r14 against run r15 (ns)
   :header-rows: 1

   * - Corner
     - r14
     - r15
   * - ss_100C_1v60
     - 6.98 to 7.86
     - 3.27 to 4.33
   * - tt_025C_1v80
     - 3.75 to 4.18
     - 1.80 to 2.37
   * - ff_n40C_1v95
     - 2.48 to 2.72
     - 1.21 to 1.59

The cap of 4.0 ns is met at tt and ff and missed by 0.33 ns at ss, on
registers behind the taps farthest from the pin (latest at
``u_ordering_queue.g_entry[9].line_q[4]``). The worst slew on a tree pin is
0.660 ns at ss and 0.399 ns at tt, at the input of a leaf driver whose tap
drives several leaves over a long net. The constraints set no clock-path
slew limit, and sign-off's clock-pin slew check at tt was not run on these
layouts.

Timing and size
---------------

.. code-block:: text

   timing: 5_cts func_slow setup worst slack -0.176 ns TNS -0.934 ns, hold worst slack 0.369 ns
   timing: 6_1_grt_before_repair func_slow setup worst slack -3.181 ns TNS -384.317 ns
   timing: 6_1_grt func_slow setup worst slack -0.856 ns TNS -217.412 ns, hold worst slack 0.398 ns
   timing: 6_final func_slow setup worst slack -0.133 ns TNS -0.171 ns, hold worst slack 0.337 ns
   timing: 6_final func_fast setup worst slack 3.080 ns TNS 0.000 ns, hold worst slack 0.048 ns
   size: 6_final 126618 cells, 1351838 um2 of cells, utilization 60.95%

The flow's final setup slack at ss is -0.133 ns on run r15 against -0.224 ns
on run r14, and its TNS -0.171 ns against -4.842 ns. The drop from the tree
stage to global routing (-0.176 to -3.181 ns) is larger than on run r14 and
was not diagnosed; the repair at global routing recovered most of it here,
so the loss that run r14 showed there does not repeat.

``scripts/cell_accounting.py`` classes every placed cell of run r15 (cells /
um2):

.. list-table::
   :header-rows: 1

   * - Class
     - r14
     - r15
   * - Clock-gate copies
     - 1,094 / 21,209
     - 2,724 / 61,349
   * - Clock tree stages, taps and leaf drivers
     - 8,780 / 81,509
     - 1,558 / 20,219
   * - Clock pad buffers
     - none
     - 714 / 9,827
   * - Clock stand-in buffers
     - none
     - 307 / 2,305
   * - Repair buffers
     - 31,236 / 201,344
     - 31,957 / 223,937
   * - Logic rebuilt by repair
     - 12,562 / 77,280
     - 10,702 / 64,631
   * - Hold cells
     - 6,199 / 35,437
     - 4,643 / 24,700
   * - Cells the flow counts
     - 132,089 / 1,334,461
     - 126,618 / 1,351,838

The clock network falls from 9,874 to 5,303 cells, and hold cells from
6,199 to 4,643. The pad buffers serve the skew between near and far taps.
179 antenna loads, whose outputs are open, serve only the antenna rule.

DRC fixes
---------

The two DRC classes of run r14 were traced to their cause.

- ct.1_b: 24 cells of the kit have mcon cuts that the cell abstract leaves
  out, among them SET_B of sdfstp_1/2/4, where the router's via merged with
  the hidden cut into one 0.295 um cut. The technology set-up now writes the
  run-time cell abstract with an mcon obstruction for each such cut, found
  by comparing the abstract with the cell layouts.
- npc.2: and2_0 and the tie cell have npc shapes that step inside their
  edges, and the fill step put decap into the padding site beside them. The
  fill step now puts fill_1, which has no npc, into those sites first.

On a copy of run r14 with only the affected nets rerouted, sign-off's drc
group found 0 markers, against 16 (ct.1_b) and 18 (npc.2). Run r16 carries
both fixes from synthesis; its DRC has not been run through sign-off.

Run r16
-------

Run r16 repeated run r15 from synthesis with the new cell abstract (440
abstracts compared, 24 given obstructions) and the padding fill. The
netlist, placement and tree came out as in run r15 (122,509 cells at the
clock-tree stage in both).

.. code-block:: text

   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack -0.081 ns TNS -0.222 ns, hold worst slack 0.334 ns
   timing: 6_final func_fast setup worst slack 3.068 ns TNS 0.000 ns, hold worst slack 0.048 ns
   timing: 6_final shift_slow setup worst slack 3.869 ns TNS 0.000 ns
   size: 6_final 126620 cells, 1351815 um2 of cells, utilization 60.95%
   check_route: 0 unrouted nets, 0 opens, 0 rings of wire, 0 router DRC markers: PASS
   check_floorplan: 130 passed, 0 failed
   equivalence: step 1 RTL against the synthesized netlist: PASS (21 s)
   equivalence: step 2 synthesized netlist against the layout's netlist: PASS (3 s)
   check_clock: clk_bus insertion delay 3.275 to 4.326 ns at ss_100C_1v60: FAIL (1.806 to 2.371 ns at tt, 1.213 to 1.587 ns at ff)

``clk_mem``, still built by the tree builder, now reaches its registers at
2.150 to 4.999 ns at ss_100C_1v60 (4.97 to 5.21 ns on run r14): with its
gated nets named to the builder one by one, the gated branches are not
balanced against the root tree. The flow's timing covers that skew (setup
and hold above), but the port-register spread of sign-off's clocks check on
the memory port has not been measured.

Not run
-------

The whole sign-off, and sign-off's slack, electrical, clocks and drc groups,
were not run on runs r15 and r16, so their setup, slew, clock-pin slew and
DRC figures at sign-off are unknown. The stage-margin check and the scan
shift and four-state checks were not run on them.
