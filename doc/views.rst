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

Each timing abstract was written with only its own corner loaded, from the
delivered SDC without its driving cells, so your own drivers set the input
transitions. Its arcs include the block's clock insertion delay and the
block's 5 % derates (10 % on the SRAMs), so do not derate the abstract again.
The SRAMs have typical timing only, and every figure that rests on the
abstract is an estimate.

Building and checking
---------------------

On run r14 with 4 threads, ``make views`` took 104 s in ten sessions (one
for the abstract and netlists, one for the three extractions, one for each
mode's constraints and one for each timing model).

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

``make compare-abstract`` times the ``func`` abstract of each corner in a
small wrapper that gives it the specification's port budgets (4.0 ns on the
core ports and the north edge, 5.0 ns on the memory port, 10 ns clocks), and
times the routed block flat with its SPEF and the same constraints. The
wrapper counts each budget from the early and late arrival of the flat
block's reference register at that corner. The table gives the worst slack
of each port group in ns as abstract / flat, on run r14. All figures are
estimates, because they rest on typical-only SRAM timing.

.. list-table:: Worst port slack in ns, abstract / flat, ``func`` mode, run r14 (estimates)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports
     - Setup ss
     - Hold ss
     - Setup tt
     - Hold tt
     - Setup ff
     - Hold ff
   * - Core 0 inputs
     - -0.415 / -0.176
     - 0.529 / 0.525
     - 2.590 / 2.784
     - 0.255 / 0.253
     - 3.725 / 3.845
     - 0.135 / 0.133
   * - Core 0 outputs
     - 0.987 / 0.569
     - 0.911 / 0.752
     - 3.184 / 2.929
     - 0.415 / 0.292
     - 4.083 / 3.939
     - 0.249 / 0.213
   * - Core 1 inputs
     - -0.345 / -0.051
     - 0.667 / 0.656
     - 2.627 / 2.783
     - 0.318 / 0.316
     - 3.726 / 3.806
     - 0.155 / 0.152
   * - Core 1 outputs
     - 0.754 / 0.213
     - 1.343 / 1.190
     - 3.132 / 2.851
     - 0.660 / 0.524
     - 4.058 / 3.875
     - 0.356 / 0.315
   * - Core 2 inputs
     - -0.382 / -0.040
     - 0.690 / 0.685
     - 2.695 / 2.747
     - 0.318 / 0.315
     - 3.821 / 3.861
     - 0.154 / 0.153
   * - Core 2 outputs
     - 0.925 / 0.499
     - 1.067 / 0.821
     - 3.155 / 2.896
     - 0.556 / 0.400
     - 4.051 / 3.904
     - 0.334 / 0.233
   * - Core 3 inputs
     - -0.390 / -0.151
     - 0.558 / 0.553
     - 2.679 / 2.779
     - 0.241 / 0.238
     - 3.806 / 3.866
     - 0.130 / 0.128
   * - Core 3 outputs
     - 0.525 / -0.027
     - 1.272 / 0.964
     - 2.932 / 2.636
     - 0.612 / 0.450
     - 3.935 / 3.743
     - 0.344 / 0.242
   * - Memory port inputs
     - 0.624 / 0.660
     - 0.460 / 0.456
     - 2.531 / 2.553
     - 0.243 / 0.237
     - 3.294 / 3.309
     - 0.119 / 0.111
   * - Memory port outputs
     - 0.746 / 0.402
     - 0.984 / 0.980
     - 2.668 / 2.488
     - 0.495 / 0.465
     - 3.417 / 3.301
     - 0.304 / 0.275
   * - Resets, scan and test inputs
     - 1.532 / 1.527
     - 0.689 / 0.685
     - 3.494 / 3.492
     - 0.321 / 0.319
     - 4.297 / 4.295
     - 0.190 / 0.189
   * - Status and scan outputs
     - 2.031 / 1.692
     - 1.104 / 0.858
     - 3.751 / 3.539
     - 0.546 / 0.499
     - 4.433 / 4.316
     - 0.328 / 0.246

Input hold agrees within 8 ps. The worst difference is on output setup, where
the abstract reads 0.552 ns more slack than flat timing (core 3 outputs at
ss_100C_1v60), and it reads up to 0.30 ns at tt_025C_1v80 and 0.19 ns at
ff_n40C_1v95. The abstract's clock-to-output arcs carry the launching
register's early clock arrival. On ``core3_rresp[0]`` at ss_100C_1v60 the
arc gives 12.26 ns where flat timing gives 12.95 ns, the gap between that
register's early and late arrival (7.17 and 7.92 ns). Flat timing also
credits the clock path shared by the launching and the reference register
(0.15 ns on that path), which the abstract cannot see. Output hold is up to
0.31 ns optimistic for the same reason. Input setup is up to 0.34 ns
pessimistic on the core ports at ss_100C_1v60 and within 0.04 ns on the
other inputs. Keep 0.6 ns of output setup margin at ss_100C_1v60 when you
budget with the abstract, and time the block flat from the netlist, SPEF and
SDC for chip sign-off.

The abstract also leaves out the following:

- Scan shift, which has its own six files (``shift`` mode). The ``func``
  files hold ``scan_en`` and ``test_mode`` at 0.
- The crossings between ``clk_mem`` and ``clk_bus``, which lie inside the
  block and are bounded there by 10 ns. The abstract keeps no exception with
  a ``-to`` or ``-through`` point, and your top needs no relation between the
  two clocks.
- Paths between registers inside the block. Their worst setup slack is given
  only as each clock's minimum period (10.22 ns for ``clk_bus`` at
  ss_100C_1v60 on run r14).
- Real SRAM timing at ss_100C_1v60 and ff_n40C_1v95, since the macros have a
  typical view only.
