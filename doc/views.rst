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
of each port group in ns as abstract / flat, on run r32. All figures are
estimates, because they rest on typical-only SRAM timing.

.. list-table:: Worst port slack in ns, abstract / flat, ``func`` mode, run r32 (estimates)
   :header-rows: 1

   * - Ports
     - Setup ss_100C_1v60
     - Hold ss_100C_1v60
     - Setup tt_025C_1v80
     - Hold tt_025C_1v80
     - Setup ff_n40C_1v95
     - Hold ff_n40C_1v95
   * - Core 0 inputs
     - -0.270 / 0.065
     - 0.441 / 0.432
     - 2.737 / 2.873
     - 0.195 / 0.190
     - 3.823 / 3.903
     - 0.106 / 0.103
   * - Core 0 outputs
     - 1.145 / 0.694
     - 0.926 / 0.703
     - 3.288 / 3.044
     - 0.435 / 0.379
     - 4.148 / 3.982
     - 0.256 / 0.177
   * - Core 1 inputs
     - -0.345 / 0.093
     - 0.532 / 0.529
     - 2.817 / 2.992
     - 0.239 / 0.235
     - 3.962 / 4.035
     - 0.118 / 0.117
   * - Core 1 outputs
     - 0.734 / 0.242
     - 0.984 / 0.758
     - 3.079 / 2.823
     - 0.460 / 0.347
     - 4.039 / 3.866
     - 0.238 / 0.160
   * - Core 2 inputs
     - -0.026 / 0.109
     - 0.383 / 0.372
     - 2.777 / 2.828
     - 0.159 / 0.153
     - 3.848 / 3.869
     - 0.071 / 0.066
   * - Core 2 outputs
     - 0.935 / 0.469
     - 0.911 / 0.706
     - 3.153 / 2.899
     - 0.413 / 0.294
     - 4.057 / 3.884
     - 0.226 / 0.155
   * - Core 3 inputs
     - -0.255 / 0.121
     - 0.519 / 0.515
     - 2.807 / 2.878
     - 0.241 / 0.238
     - 3.918 / 3.951
     - 0.125 / 0.124
   * - Core 3 outputs
     - 0.693 / 0.195
     - 1.173 / 0.955
     - 3.081 / 2.823
     - 0.529 / 0.403
     - 4.043 / 3.869
     - 0.277 / 0.204
   * - Memory port inputs
     - 0.809 / 0.882
     - 0.647 / 0.642
     - 2.639 / 2.679
     - 0.304 / 0.301
     - 3.365 / 3.389
     - 0.158 / 0.155
   * - Memory port outputs
     - 0.878 / 0.742
     - 0.739 / 0.630
     - 2.689 / 2.560
     - 0.330 / 0.273
     - 3.414 / 3.333
     - 0.186 / 0.150
   * - Resets, scan and test inputs
     - 1.730 / 1.724
     - 0.524 / 0.521
     - 3.606 / 3.602
     - 0.232 / 0.231
     - 4.365 / 4.363
     - 0.116 / 0.114
   * - Status and scan outputs
     - 1.952 / 1.545
     - 1.257 / 1.019
     - 3.768 / 3.561
     - 0.623 / 0.492
     - 4.483 / 4.342
     - 0.379 / 0.301

Input hold agrees within 11 ps. The worst difference is on output setup, where
the abstract reads 0.498 ns more slack than flat timing (core 3 outputs at
ss_100C_1v60; 0.470 ns on run r26), and up to 0.26 ns at tt_025C_1v80 and
0.17 ns at ff_n40C_1v95. The abstract's clock-to-output arcs carry the launching
register's early clock arrival, where flat timing takes the late one, and
flat timing credits the clock path that the launching and the reference
register share, which the abstract cannot see. Output hold is up to 0.24 ns
optimistic for the same reason. Input setup is up to 0.44 ns pessimistic on
the core ports at ss_100C_1v60 and within 0.08 ns on the other inputs. Keep
0.5 ns of output setup margin at ss_100C_1v60 when you budget with the
abstract, and time the block flat from the netlist, SPEF and SDC for chip
sign-off.

The abstract also leaves out the following:

- Scan shift, which has its own six files (``shift`` mode). The ``func``
  files hold ``scan_en`` and ``test_mode`` at 0.
- The crossings between ``clk_mem`` and ``clk_bus``, which lie inside the
  block and are bounded there by 10 ns. The abstract keeps no exception with
  a ``-to`` or ``-through`` point, and your top needs no relation between the
  two clocks.
- Paths between registers inside the block. Their worst setup slack at
  ss_100C_1v60 is +0.064 ns at sign-off on run r32 (+0.217 ns on run r26).
- Real SRAM timing at ss_100C_1v60 and ff_n40C_1v95, since the macros have a
  typical view only.
