==============
RC correlation
==============

Until Autoharp-SBC is routed, the flow times it with per-layer unit
resistance and capacitance instead of extracted parasitics. These wire
values stand in ``flow/layer_rc.tcl``. The flow is accepted when the median
ratio of extracted to estimated R and C, over the block's routed nets longer
than 100 um, is within 5 % of 1 on every layer. On the routed layout of run
r39, no layer's capacitance meets it (met3 reads 1.101), and the values have
not been refitted for that layout. On run r35, the release run of release
1.1, every layer met it, met1 capacitance with the least to spare (1.048).
On run r26, the release run of release 1.0, met1 capacitance missed it at
1.054, and the met1 value was refitted for run r27 on. Values refitted on
run r41 meet it on run r47 (1.011 to 1.037), but the flow does not use
them, since they cost cell area and left one antenna fault (below).

Wire values
-----------

The values are given in the Liberty units (pF and kOhm per um). The table
shows them per um in aF and Ohm.

.. list-table::
   :header-rows: 1

   * - Layer
     - C (aF/um)
     - R (Ohm/um)
     - Origin
   * - li1
     - 149.9
     - 71.76
     - Installed platform
   * - met1
     - 205.0
     - 1.215
     - Fitted (C refitted on run r26)
   * - met2
     - 173.1
     - 1.215
     - Fitted
   * - met3
     - 201.8
     - 0.1673
     - Fitted
   * - met4
     - 194.9
     - 0.1680
     - Fitted
   * - met5
     - 154.1
     - 0.0178
     - Installed platform

The met1 to met4 values were fitted to OpenRCX extraction of the routed
trial layout (run trial-route) with the kit's nominal rules
(``rules.openrcx.sky130A.nom.calibre``). The fit takes the routed length of
each net longer than 100 um on each layer, and finds the unit values that
minimize the relative error of every net's total R and C by least squares,
with the vias held at the platform's resistances. The installed platform's
own values (met1 172.4, met2 136.2 and met4 148.1 aF/um) were well below
extraction and cost setup slack between the clock tree and global routing
(see the run record Trial route). li1, met5 and the vias (mcon, via, via2,
via3, via4) keep the platform's values. The met1 capacitance was refitted
in the same way on run r26's routed layout, from 198.9 to 205.0 aF/um, and
the other values were kept, since their medians read within 1.7 % there.

The least-squares fit served up to run r41. There it read close to the
values in use (met1 209.0, met2 168.8, met3 207.6, met4 205.2 aF/um) while
every layer's median read 5.4 to 10.1 % high. The ratio of a net rises with
the vias it has per micron: on run r41 it is 0.77 for nets with fewer than
0.02 vias per um, 0.87 up to 0.04, 1.05 up to 0.08 and 1.12 above, which a
value per micron of wire cannot follow, and the mean and the median of that
skewed spread part. ``scripts/check_rc.py`` now fits the value that brings
each layer's median to 1. It scales each layer's value by the median ratio
of the nets that run mostly on that layer (by the median over all long nets
for a layer with fewer than 20 such nets) until no scale moves by more than
0.01 %.

How the flow uses them
----------------------

Every layout stage sources ``flow/layer_rc.tcl`` after reading the design.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Values used
   * - Placement (``flow/place.tcl``)
     - ``estimate_parasitics -placement``
     - ``set_wire_rc -signal -layers {met2 met3}``, the mean of the two
       layers (187.5 aF/um, 0.691 Ohm/um), on the placement's Steiner
       trees
   * - Clock tree (``flow/cts.tcl``)
     - ``estimate_parasitics -placement``
     - The same for signals, and ``set_wire_rc -clock -layer met3`` for the
       clock nets while the tree is built and repaired
   * - Global route (``flow/route.tcl``)
     - ``estimate_parasitics -global_routing``
     - The ``set_layer_rc`` value of each layer and via along each net's
       global route
   * - Routed repair and final (``flow/eco.tcl``)
     - ``extract_parasitics``
     - None. OpenRCX with the kit's max rules for the slow corner and min
       rules for the fast corner

The stage-slack sessions of the margin check (``scripts/stage_slack.tcl``)
read the placed and clock-tree layouts with the same placement estimates.

Method
------

``make check-rc`` extracts the routed layout (``CHECK_DEF``, by default the
final DEF) with OpenRCX and the nominal rules in one place and route session
(``scripts/extract_rc.tcl``). The session records the wire values exactly as
the flow sets them. ``scripts/check_rc.py`` then reads the routed length of
every net on each layer and its vias from the DEF, and computes its
estimated total C and R from the wire values. It compares them with the
net's total capacitance and the sum of its resistances in the SPEF.

A net belongs to a layer when at least half of its routed length lies on
that layer. A layer is judged on the median ratio over its nets once it
holds at least 20 of them. Nets without such a layer count only in the
median over all long nets. The check fails when a judged median is more
than 5 % from 1, when no net is longer than 100 um, or when more than 1 % of
the long nets are missing from the extraction. It writes its report to
``build/checks/rc/rc_correlation.txt``.

Note what the comparison leaves out. It uses the routed length, so it does
not judge the lengths that placement estimates from Steiner trees, nor the
met2 and met3 mean given to unrouted signals. Those errors, and the larger
capacitance of the max rules at the slow corner, are covered by the stage
margins (see Timing margins). The R ratio compares total resistance, not
the resistance from the driver to each sink.

Results of run r39
------------------

Run r39's final layout was extracted with the nominal rules by ``make
check-rc``. 24,877 routed nets are longer than 100 um, and none is missing
from the extraction.

.. list-table:: Extracted over estimated, median per layer (run r39)
   :header-rows: 1

   * - Layer
     - Share of long-net wire
     - Nets judged
     - C ratio
     - R ratio
     - Result
   * - met1
     - 28.5 %
     - 4,596
     - 1.064
     - 1.002
     - C over 5 %
   * - met2
     - 24.0 %
     - 3,942
     - 1.053
     - 1.003
     - C over 5 %
   * - met3
     - 26.8 %
     - 4,193
     - 1.101
     - 0.999
     - C over 5 %
   * - met4
     - 20.7 %
     - 3,234
     - 1.073
     - 1.000
     - C over 5 %
   * - All long nets
     - 100 %
     - 24,877
     - 1.088
     - 0.999
     - C over 5 %

Every layer's capacitance reads above the bar, met3 the most (1.101), and
the median over all long nets is 1.088. The resistance agrees within 0.3 %
on every layer. The flow therefore misses the correlation criterion on run
r39, and the wire values in ``flow/layer_rc.tcl`` have not been refitted.
Run r41, whose flow is run r39's with the tap repeaters, reads 1.063,
1.054, 1.101 and 1.073.
Run r37, whose layout differs from run r39's only after the routed limit
repair, reads the same medians within 0.001. The fit on run r39 alone
gives 208.9 aF/um for met1 (met2 168.8, met3 207.7, met4 205.0 aF/um; R
within 0.5 %). Against run r35, every layer's capacitance ratio rose by
0.016 to 0.064 (met1 1.064 against 1.048, met4 1.073 against 1.009). Run
r39 differs from run r35 in its placement, clock tree and routed repair
(see Timing margins), and the cause of the rise was not analysed. The
flow's final timing and its routed repair work on extracted wires, so the
ratios bear on the stages before routing, whose margins were set on the
values in use.

Refit tried on run r47
~~~~~~~~~~~~~~~~~~~~~~

The median fit on run r41 gave met1 216.9, met2 179.9, met3 226.2 and met4
209.3 aF/um, with which every layer's median on run r41 reads 1.000. Run
r47 (commit 7053646, from an empty build folder) took these values, and
``make check-rc`` on its routed layout reads C ratios of 1.011 (met1, 4,879
nets), 1.015 (met2), 1.021 (met3) and 1.037 (met4), 1.034 over all 25,866
long nets, and R ratios of 0.999 to 1.003. The criterion is met. The
values were taken back all the same (commit 8778748). With them every stage
before routing reads the wires as slower, the global-route repair added
46,039 um2 more than on run r41, and run r47 ends at 1,427,553 um2 against
run r41's 1,384,216, further from the cell-area goal. One net
(``_003375_``) also kept a met3 side-area ratio of 790 against 400 through
every antenna repair of the routed stage, which CI's route gate and
sign-off's antenna check fail, and sign-off read 217 pins over the slew
limit, on nets of up to 3.5 mm that run in and out of the channel between
tag banks 3 and 6. The
clock nets are routed at double spacing and read lower than the signal
nets: on run r41 the 294 clock nets that run mostly on met3 read a median
of 0.866 of the fitted met3 value, so with the refit the tree stage's
estimate of the clock wires is about 13 % high (run r47 added 1,803 pad
buffers where run r41 added 1,513). Runs r42 to r47 are recorded in the
run record Runs r42 to r47.

Run r35
~~~~~~~

On run r35, the release run of release 1.1, with met1 at 205.0 aF/um,
26,269 long nets: C ratios 1.048 (met1, 5,592 nets), 1.033 (met2), 1.038
(met3), 1.009 (met4), 1.047 in all; R ratios 1.000 to 1.002. The refit had
taken met1's value up by 3.1 %, and its median came down by 0.6 % only
(from 1.054 on run r26), since the refit changed the placement and the tree
(run record of runs r27 to r31), and on the new layout every layer's
capacitance read 1.5 to 2.3 % higher than on run r26. The fit on run r35
gave 208.2 aF/um for met1 (met2 172.9, met3 205.4, met4 190.9 aF/um).

Run r26
~~~~~~~

On run r26, with met1 at 198.9 aF/um, 25,640 long nets: C ratios 1.054
(met1, 5,668 nets, over the bar), 1.017 (met2), 1.015 (met3), 0.987
(met4), 1.035 in all; R ratios 1.000 to 1.003. The fit on run r26 gave
205.0 aF/um for met1 (met2 170.6, met3 199.1, met4 187.8 aF/um).

Run r14
~~~~~~~

On run r14, 25,407 long nets: C ratios 1.046 (met1), 1.008 (met2), 1.001
(met3), 0.978 (met4), 1.026 in all; R ratios 1.001 to 1.004.

Layers with too few nets
~~~~~~~~~~~~~~~~~~~~~~~~

li1 and met5 carry no wire of any long net in run r39 (nor in runs r35, r26 and r14), so their
values are not judged. met5 holds only the power grid. The via resistances are not judged
alone. They enter each net's estimated R, which agrees on every layer.
Long nets with no layer that holds half their length are judged only in the
median over all long nets (7,122 of 25,407 on run r14; run r39 judges 15,965
of 24,877 by layer).

Refitting
---------

If the flow changes its routing layers, the layer adjustments or the
extraction rules, run ``make check-rc`` on the new routed layout. The report
lists a fitted C and R for each layer next to the values in use, and
``tests/cases/rc_fitted_values.py`` writes them in the flow's units.
Changing ``flow/layer_rc.tcl`` reruns every stage from the floorplan.
