Hand-off views
==============

Autoharp-SBC is delivered as one flat hard block. ``make views`` writes
every view from the final routed database into ``build/flow/views/``, so the
views describe exactly the layout that DRC, LVS and equivalence judged.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``autoharp_sbc.gds``
     - Merged layout with the cells and SRAM macros, as judged by DRC and LVS
   * - ``autoharp_sbc.lef``
     - Abstract with the signal pins on their edges, the ``VDD`` and ``VSS``
       met5 straps as supply pins, and obstructions over the whole block on
       every layer up to met5
   * - ``autoharp_sbc.v``, ``autoharp_sbc_pg.v``
     - Gate-level netlist without and with supply connections, including
       fill, decap and tap cells
   * - ``autoharp_sbc_max.spef``, ``_nom``, ``_min``
     - Parasitics at the slow, typical and fast extraction rules
   * - ``autoharp_sbc_func.sdc``, ``autoharp_sbc_shift.sdc``
     - Constraints of each mode with every value resolved
   * - ``autoharp_sbc_MODE_CORNER.lib``
     - Timing abstract for ``func`` and ``shift`` at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95 (six files)

The port budgets in the SDC count from the mean clock arrival at the block's
registers. In the written files each budget names a register near that mean
at ss_100C_1v60 as its reference pin, so the files read on any machine and
your timer takes that register's arrival at the corner you time. Use them
with the netlist and the SPEF of the same corner.

Each timing abstract is made in two steps, each with only its own corner
loaded. The layout tool's model writer first writes a raw model from the
delivered SDC without its driving cells, so that your own drivers set the
input transitions. A second session then times every port flat, with the
delivered SDC, its derates and drivers, and ``scripts/calibrate_model.py``
moves each clock-to-output, setup and hold table of the raw model so that it
gives the flat figure at the block's operating point (the clock port's slew,
the input port's slew, the output pin's own capacitance and the SDC's load).
The slopes over slew and load stay the writer's. The arcs therefore include
the block's clock insertion delay and its 5 % derates (10 % on the SRAMs),
so do not derate the abstract again. The SRAMs have typical timing only, and
every figure that rests on the abstract is an estimate.

The raw models are not fit to hand over. On run r34 (read at ss_100C_1v60):

- Their port arcs carry no derate: a model written with the SDC's derates
  and one written with them removed have equal port arcs, and differ only
  in the clock pins' pulse-width and period checks.
- Their late clock-to-output arcs read below even the underated flat
  arrival: 8.306 ns for ``core3_rdata[44]`` at zero clock slew and the
  pin's own load, where flat timing without derates gives 8.391 ns at
  ss_100C_1v60; 4.421 against 4.470 ns at tt_025C_1v80 and 2.850 against
  2.880 ns at ff_n40C_1v95. The early arcs agree with the underated arrival
  within 2 ps at each corner (6.390 against 6.393, 3.354 against 3.355 and
  2.150 against 2.151 ns). The shortfall at ss_100C_1v60 is about the delay
  of the first clock inverter (0.084 ns); its cause in the writer was not
  traced further.
- Their setup checks on the core inputs read up to 0.51 ns more margin than
  flat timing (``core1_araddr[5]``), which makes the abstract pessimistic
  there.
- The reset pins' setup arcs subtract the clock's insertion delay, while
  the SDC bounds the resets at 10 ns with clock latency ignored: they read
  up to 4.04 ns more slack than flat timing.

The calibration moved the tables by the following amounts on run r39, in ns
(late clock-to-output, early clock-to-output, setup and hold); the
``views:`` and ``calibrate_model:`` lines of ``make views`` give them for
each run.

.. list-table:: Table moves by the calibration, run r39, ``func`` mode (``shift`` moves the same tables by the same amounts, but has no reset arcs, which case analysis holds)
   :header-rows: 1

   * - Corner
     - Late arcs
     - Early arcs
     - Setup
     - Hold
   * - ss_100C_1v60
     - +0.259 to +0.514
     - -0.409 to -0.242
     - -0.730 to +3.563 (resets)
     - +0.009 to +0.076
   * - tt_025C_1v80
     - +0.138 to +0.279
     - -0.215 to -0.132
     - -0.319 to +1.930 (resets)
     - +0.005 to +0.042
   * - ff_n40C_1v95
     - +0.090 to +0.183
     - -0.140 to -0.086
     - -0.177 to +1.273 (resets)
     - +0.003 to +0.027

Each flat figure is taken on the side that can only lose slack, since the
abstract cannot see the clock path that a top shares with the block: a late
clock-to-output arc counts from the clock driver's early arrival, an early
arc from its late arrival, and a check from whichever arrivals of clock and
data make it tighter. This costs at most the spread of the clock and input
drivers' own delays, about 6 ps each. The four reset setup arcs of a falling
reset pin have no flat path (the resets assert asynchronously) and stay as
written. ``scripts/calibrate_model.py`` fails, and ``make views`` with it,
on a figure that it cannot match: a flat check or arrival with no arc in the
model, an output arc without its early and late twin, an arc with no flat
figure, or a flat report that did not run to its end.

Building and checking
---------------------

``make views`` runs sixteen sessions: one for the abstract and netlists, one
for the three extractions, one for each mode's constraints, and for each mode
and corner one that writes the raw model and one that times the ports flat.
On run r14 with 4 threads the first ten took 104 s; each flat port session
took about 5 s on run r34.

``make check-views`` compares every view with the layout that it came from
and fails on any difference. It took 29 s on run r14. Set ``CHECK_VIEWS`` to
check a copy of the views in another folder.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Checked against
   * - LEF
     - Size equal to the DEF's die area. Each signal pin on the edge, layer
       and span that the specification gives for its name (Floorplan, Pin
       regions table). Obstructions covering the core rows on met1 to met4.
       Supply pins equal to the DEF's and only on met4 and met5.
   * - Netlists
     - Ports equal to the DEF's pins (supply pins only in the supply
       netlist). Instances equal to the DEF's components by name, so every
       component that is not fill, decap or a tap is present. Every instance
       of the supply netlist connects ``VDD`` and ``VSS``.
   * - SPEF
     - All three files name the design and hold a net for exactly the DEF's
       routed nets.
   * - SDC
     - No ``source`` command, no path of the build machine and only SDC
       commands. The mode's clocks, each propagated. With reference pins set
       aside, the same constraints that the mode's own file sets, and every
       port other than a clock held by a port budget, case analysis or a
       delay bound.
   * - Liberty
     - Six files, each with the single cell ``autoharp_sbc``, the LEF's pins
       and supply pins, the mode's clocks marked as clock pins, and a library
       name and nominal temperature and voltage that match its corner.
   * - GDS
     - Top cell ``autoharp_sbc`` and a bounding box equal to the die.

To see the check fail, break a copy of the views with
``tests/cases/break_views.py``:

.. code-block:: sh

   python3 tests/cases/break_views.py build/flow/views build/checks/views_cases/lef_layer
   make check-views CHECK_VIEWS=build/checks/views_cases/lef_layer

Timing abstract against flat timing
-----------------------------------

``make compare-abstract`` times the abstract of each mode and corner in a
small wrapper that gives it the specification's port budgets (4.0 ns on the
core ports and the north edge, 5.0 ns on the memory port, 10 ns clocks in
``func`` and 40 ns in ``shift``), and times the routed block flat with its
SPEF and the same constraints. The wrapper counts each budget from the early
and late arrival of the flat block's reference register at that corner. A
path from an input counts where it ends at a check of a clock; a path that
case analysis cuts off under the resets' bound has no arc in any abstract.
The check fails where, on any port group, check, mode or corner, the
abstract reads more than 10 ps more slack than flat timing, or where flat
timing times a group that the abstract does not; it lists every figure on
which the abstract is more than 0.10 ns pessimistic. It runs among the own
checks of ``make signoff``. ``tests/cases/optimistic_abstract.py`` lowers
the core 0 outputs' clock-to-output tables by 0.10 ns in a linked copy of
the views: on run r34's views the check then failed, with the abstract
reading 0.061 ns more setup slack than flat timing on the core 0 outputs at
ss_100C_1v60.

The table gives the worst slack of each port group in ns as abstract / flat,
on run r39. In ``shift`` every setup figure is the ``func`` one plus the
30 ns of the longer period (within 3 ps), and every hold figure equals it
(the reset inputs are held by case analysis in ``shift``). All figures are estimates,
because they rest on typical-only SRAM timing.

.. list-table:: Worst port slack in ns, abstract / flat, ``func`` mode, run r39 (estimates)
   :header-rows: 1

   * - Ports
     - Setup ss_100C_1v60
     - Hold ss_100C_1v60
     - Setup tt_025C_1v80
     - Hold tt_025C_1v80
     - Setup ff_n40C_1v95
     - Hold ff_n40C_1v95
   * - Core 0 inputs
     - 0.124 / 0.138
     - 0.397 / 0.407
     - 2.770 / 2.774
     - 0.168 / 0.173
     - 3.860 / 3.863
     - 0.089 / 0.093
   * - Core 0 outputs
     - 0.249 / 0.280
     - 1.077 / 1.097
     - 2.786 / 2.798
     - 0.529 / 0.541
     - 3.815 / 3.827
     - 0.315 / 0.331
   * - Core 1 inputs
     - 0.125 / 0.133
     - 0.338 / 0.349
     - 2.809 / 2.813
     - 0.123 / 0.130
     - 3.869 / 3.872
     - 0.044 / 0.048
   * - Core 1 outputs
     - 0.172 / 0.194
     - 0.956 / 0.976
     - 2.780 / 2.792
     - 0.440 / 0.452
     - 3.816 / 3.828
     - 0.236 / 0.252
   * - Core 2 inputs
     - 0.267 / 0.406
     - 0.468 / 0.478
     - 2.934 / 2.988
     - 0.227 / 0.232
     - 3.958 / 3.992
     - 0.126 / 0.130
   * - Core 2 outputs
     - 0.095 / 0.126
     - 0.986 / 1.024
     - 2.702 / 2.715
     - 0.475 / 0.497
     - 3.766 / 3.779
     - 0.289 / 0.297
   * - Core 3 inputs
     - 0.497 / 0.529
     - 0.520 / 0.527
     - 2.904 / 2.931
     - 0.233 / 0.237
     - 3.933 / 3.948
     - 0.117 / 0.120
   * - Core 3 outputs
     - 0.106 / 0.137
     - 1.063 / 1.100
     - 2.704 / 2.716
     - 0.490 / 0.512
     - 3.767 / 3.779
     - 0.280 / 0.288
   * - Memory port inputs
     - 0.009 / 0.060
     - 0.349 / 0.361
     - 2.148 / 2.174
     - 0.181 / 0.187
     - 3.038 / 3.056
     - 0.101 / 0.104
   * - Memory port outputs
     - -0.140 / 0.175
     - 0.359 / 0.547
     - 2.202 / 2.302
     - 0.155 / 0.257
     - 3.119 / 3.186
     - 0.077 / 0.145
   * - Reset inputs
     - 6.462 / 6.531
     - none / none
     - 8.095 / 8.134
     - none / none
     - 8.750 / 8.776
     - none / none
   * - Scan and test inputs
     - 2.057 / 2.062
     - 0.820 / 0.826
     - 3.784 / 3.787
     - 0.423 / 0.429
     - 4.488 / 4.491
     - 0.268 / 0.273
   * - Status and scan outputs
     - 1.884 / 1.906
     - 1.257 / 1.294
     - 3.699 / 3.711
     - 0.627 / 0.693
     - 4.404 / 4.420
     - 0.386 / 0.394

The abstract reads more slack than flat timing nowhere. The closest figure
is -0.003 ns (core 3 inputs, hold at ff_n40C_1v95, and three others). On
run r32, before the calibration, it read up to 0.498 ns more output setup
slack and 0.24 ns more output hold slack than flat timing, and up to
0.44 ns less input setup slack.

It is more than 0.10 ns pessimistic on the memory port outputs, by
0.315 ns in setup and 0.188 ns in hold at ss_100C_1v60 and by 0.100 ns in
setup and 0.102 ns in hold at tt_025C_1v80, and on the core 2 inputs, by
0.139 ns in setup at ss_100C_1v60, in both modes. On the memory port
outputs the cause is the clock reconvergence credit of flat timing. The
budgets count from a reference register inside the block, so flat timing
credits the clock path that the launching register shares with that
register. On ``mem_rready`` at ss_100C_1v60 the credit was 0.383 ns on run
r34's layout, the 10 % spread of the derates over a shared path of about
3.8 ns, most of the ``clk_mem`` tree. The abstract has no such credit, and
a register of your chip that captures the port shares no clock path with
the block beyond the block's clock pin, so the abstract's figure is the one
your chip gets. On run r39 the memory port outputs read -0.140 ns of setup
slack on the abstract at ss_100C_1v60 (+0.175 ns flat), so on the abstract
they miss the specification's 5.0 ns budget there (see Integration notes,
section Hand-off views). Run r39's shared paths and the difference on the
core 2 inputs were not traced. Elsewhere the abstract is within 0.069 ns of
flat timing (reset inputs, setup at ss_100C_1v60), and within 0.038 ns on
the core outputs. These smaller differences were not traced path by path.
They are of the size of the reconvergence credit on shorter shared clock
paths plus the drivers' spread above.

The abstract also leaves out the following:

- Scan shift, which has its own six files (``shift`` mode). The ``func``
  files hold ``scan_en`` and ``test_mode`` at 0.
- The crossings between ``clk_mem`` and ``clk_bus``, which lie inside the
  block and are bounded there by 10 ns. The abstract keeps no exception with
  a ``-to`` or ``-through`` point, and your top needs no relation between the
  two clocks.
- Paths between registers inside the block. Their worst setup slack at
  ss_100C_1v60 is +0.132 ns at sign-off on run r39 (+0.069 ns on run r35).
- Real SRAM timing at ss_100C_1v60 and ff_n40C_1v95, since the macros have a
  typical view only.
