=================
Integration notes
=================

Autoharp-SBC sits between the four cores, which abut it on the west and east
edges, and the memory subsystem across the die to the south. It is one flat
hard block (``autoharp_sbc``, die 3013.00 x 2257.60 um) with one sign-off
level. These notes give what you need to place it, connect it and time it
at the chip level. The port behaviour is in the interface specification, and
the floorplan and clocking are in the specification.

The figures here come from run r35, the release run of release 1.1 (commit
45a88d3), unless a figure names another run. Release 1.0 (run r26)
was built before the met1 wire capacitance was refitted; its figures are in
git history at commit ba18892.
Figures that rest on the SRAM macros' timing or power are estimates (see
`SRAM macros`_).

Clocks
------

``clk_bus`` and ``clk_mem`` both run at 100 MHz in function and 25 MHz in
scan shift, and are asynchronous to each other. Both pins are on met2 at the
north centre (x = 1,486.5 and 1,526.5 um). The clocks cross only inside the
block, through synchronized FIFOs and the reset handshakes, so you need no
timing relation between them. Both must run whenever either reset is
asserted.

The specification caps the ``clk_bus`` insertion delay at 4.0 ns at
ss_100C_1v60 to match the cores' trees (Specification, section Clock plan).
Run r35 meets it with 0.12 ns to spare (run r26: 0.29 ns). ``clk_mem`` has no cap; its
insertion delay is longer than ``clk_bus``'s, and the memory port's budgets
count from its own mean arrival.

.. list-table:: Insertion delay from the clock pin to the register and macro clock pins, run r35 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Latest with derates
     - Sign-off mean
     - Worst tree slew
   * - ``clk_bus``
     - ss_100C_1v60
     - 3.259
     - 3.882
     - 4.076
     - 3.788
     - 0.636
   * - ``clk_bus``
     - tt_025C_1v80
     - 1.809
     - 2.145
     - 2.252
     - 2.098
     - 0.389
   * - ``clk_bus``
     - ff_n40C_1v95
     - 1.221
     - 1.432
     - 1.503
     - 1.405
     - 0.281
   * - ``clk_mem``
     - ss_100C_1v60
     - 4.125
     - 4.487
     - 4.711
     - 4.514
     - 0.274
   * - ``clk_mem``
     - tt_025C_1v80
     - 2.224
     - 2.403
     - 2.523
     - 2.469
     - 0.150
   * - ``clk_mem``
     - ff_n40C_1v95
     - 1.457
     - 1.580
     - 1.659
     - 1.630
     - 0.110

The first three columns and the slew come from the clock-tree check
(``scripts/check_clock.tcl``) on extracted wires of the max, nominal and min
rules. Both modes give the same figures. The mean arrival is the sign-off
command's, over the block's registers, and it is the reference of the port
budgets below. The worst tree slew lies at the input of a leaf driver, not
at a register. The ``clk_bus`` tree has 19,814 clock pins and 8,420 cells
(clock gates included), the ``clk_mem`` tree 1,132 pins and 556 cells. The
worst slew at a register clock pin is 121 ps at tt_025C_1v80 (sign-off,
limit 150 ps), at the release flop of the ``clk_bus`` reset synchronizer,
which is clocked from a leaf net ahead of the gates so that the reset tree
is launched about 0.44 ns earlier.

Port registers
~~~~~~~~~~~~~~

Every output comes from a register, and every input goes to registers. The
registers on port paths are held close to the mean arrival, so that one
reference serves every port. The sign-off limit is 0.5 ns in ``func`` and
1.2 ns in ``shift``.

.. list-table:: Port registers, largest distance from the mean arrival, run r35 (ns)
   :header-rows: 1

   * - Clock
     - Port registers
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_bus``
     - 1,783
     - 0.302
     - 0.155
     - 0.093
   * - ``clk_mem``
     - 799
     - 0.163
     - 0.088
     - 0.058

Pins
----

All signal pins lie on the die edge. The specification gives each group's
region (Specification, section Floorplan, table Pin regions). The table
lists what run r35 placed.

.. list-table:: Signal pins by edge, run r35
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
     - Span on the edge (um)
   * - ``core0_*``
     - West
     - met3
     - 410
     - y = 1,364.4 to 2,060.7
   * - ``core1_*``
     - West
     - met3
     - 410
     - y = 770.1 to 1,363.1
   * - ``core2_*``
     - East
     - met3
     - 410
     - y = 1,364.4 to 2,056.7
   * - ``core3_*``
     - East
     - met3
     - 410
     - y = 806.8 to 1,363.1
   * - ``mem_ar*``, ``mem_r*``
     - South
     - met2
     - 138
     - x = 707.7 to 1,506.3
   * - ``mem_aw*``, ``mem_w*``, ``mem_b*``
     - South
     - met2
     - 148
     - x = 1,507.2 to 2,902.8
   * - ``clk_bus``, ``clk_mem``
     - North
     - met2
     - 2
     - x = 1,486.5 and 1,526.5
   * - ``rst_*``, ``test_mode``, ``scan_*``, ``status_*``
     - North
     - met2
     - 40
     - x = 1,107.9 to 1,906.5

The pin order within each region is the pin placer's. Take the exact
positions from the LEF abstract. Route to the pins on met1 to met4 only,
because met5 carries the supply straps over the whole block.

Port timing
-----------

.. list-table:: Port budgets, both modes
   :header-rows: 1

   * - Ports
     - Input delay, max and min
     - Output delay, max and min
     - Driver and load assumed
   * - ``core0_*`` to ``core3_*``
     - 4.0 ns, 0
     - 4.0 ns, 0
     - buf_2, 10 fF
   * - North edge (``scan_*``, ``status_*``)
     - 4.0 ns, 0
     - 4.0 ns, 0
     - buf_2, 10 fF
   * - ``mem_*``
     - 5.0 ns, 0
     - 5.0 ns, 0
     - buf_2, 20 fF
   * - ``clk_bus``, ``clk_mem``
     -
     -
     - clkbuf_8

The core ports get 4.0 ns of the 10 ns cycle outside the block because the
cores abut it. The memory port gets 5.0 ns because its wires cross the die.
This leaves 5.7 ns inside the block on a core port path and 4.7 ns on a
memory port path, after the 0.3 ns setup uncertainty. The minimum delays of
0 mean that your side may add no delay at all for hold, beyond the 50 ps
hold uncertainty. Scan and status ports are on ``clk_bus`` except chain 15,
which is on ``clk_mem``. The input transition limit is 0.75 ns. Late and
early derates of 5 % (10 % on the SRAMs) are applied inside the block.

Each budget counts from the mean clock arrival at the block's registers, not
from the clock pin. Your registers must therefore see the clock at that mean
for the budgets to hold. While ``clk_bus`` is over its cap, its mean arrival
at ss_100C_1v60 is 3.64 ns later than the end of a core tree of 4.0 ns. Do not
time the core ports from the budgets in that case. Time them with the timing
abstract or with the netlist and SPEF, whose arcs carry the block's real
insertion delay.

At sign-off, run r35 meets setup and hold on every path, port paths
included, in both modes at every corner: setup +0.069 ns at ss_100C_1v60,
+2.672 ns at tt_025C_1v80 and +3.383 ns at ff_n40C_1v95 in ``func``, hold
+0.041 ns at ff_n40C_1v95 (worst). Run r14 missed setup on three input-port
paths by up to 0.092 ns.

The resets have no budget. Their wires to the synchronizers are bounded at
10 ns and have no hold check, because both resets assert asynchronously.

Resets
------

The reset behaviour is in the specification (section Resets) and the port
values during reset in the interface specification (section Reset at the
ports). At the chip level keep these rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Minimum length of either reset
     - 16 cycles of each clock (160 ns at 100 MHz), with both clocks running
   * - Core ports ready after ``rst_bus_n`` rises
     - At most 260 ``clk_bus`` cycles. A request may be given in the first
       cycle that READY is high.
   * - Memory port working after ``rst_mem_n`` rises
     - Within 8 ``clk_mem`` cycles, reissuing what the reset interrupted
   * - Reset of the cores
     - Together with ``rst_bus_n``, because a bus reset drops the duplicate
       tags and acknowledged writes not yet in memory
   * - Reset of the memory subsystem
     - Together with ``rst_mem_n``, so that no response to an earlier
       transaction arrives afterwards
   * - Scan shift
     - Both reset pins held at 1

Rules for the cores and for software
------------------------------------

The cores must keep the rules in the interface specification, section Rules
the cores must keep. Exclusive accesses, barriers and DVM are refused with
SLVERR. The latency bounds in the specification (section Latency bounds)
assume that each core accepts an AC within 2 cycles, answers within 8 and
sends RACK within 2. If your cores are slower, compute the bounds again
from the formulas given there.

Software must keep these rules.

- Map the configuration window (0xFFFF_F000 to 0xFFFF_FFFF) non-cacheable
  and reach it with ReadNoSnoop and WriteNoSnoop only.
- Clean and invalidate the caches of both cores of a pair before it pairs
  or unpairs them. The change waits until every tag bank of the pair is
  empty and neither core is busy, and the read-back shows it as pending
  until then. A tag word left Unknown by a double error counts as valid, so
  the change can wait until that word is replaced or until a bus reset.
- Send one configuration packet at a time and wait for its B. A packet that
  would leave a core that is not a paired secondary without a request slot
  or a data slot is refused with SLVERR, and the tables stay as they were.
- Expect the sticky status flags, the memory-write error included, to
  clear only at a bus reset.

The packet and register layout is in the interface specification, section
Configuration window.

Memory subsystem
----------------

The block issues INCR bursts of four 64-bit beats with 7-bit IDs, one ID per
outstanding transaction on each channel. The memory subsystem may reorder
responses across IDs and interleave read beats. Once it has given B for a
write, any read it accepts later must return that data. For the full line
rate it must accept a burst on each channel every 4 ``clk_mem`` cycles. The
latency bounds assume 20 cycles from address to last response. A read error
reaches the core as SLVERR with zero data. Write errors cannot reach the
cores, which have already had their B, and are kept as a sticky bit in the
read-back.

Power
-----

``flow/pdn.tcl`` builds the grid. It has met1 rails on every row, met4
vertical straps and met5 horizontal straps, all 1.6 um wide on met4 and
met5.

.. list-table:: Supply grid, run r35
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Extent
   * - met1
     - 0.48 um
     - 2.72 um (rows)
     - Standard-cell rows
   * - met4
     - 1.6 um
     - 27.14 um
     - Core, cut at the macro halos
   * - met5
     - 1.6 um
     - 27.2 um
     - West die edge to east die edge, over the macros

Feed ``VDD`` and ``VSS`` at both ends of every met5 strap, where your grid
meets it on the west and east die edges. There are 82 straps per net, so
164 feed points per net, at x = 0.8 and 3,012.2 um. The first ``VDD`` strap
lies at y = 2,241.28 um and the first ``VSS`` strap at y = 2,227.68 um, and
the list of points is written by the power-grid stage
(``3_power_sources.toml``, copied into ``signoff/autoharp_sbc.power.toml``).
The LEF gives the straps as the supply pins, on met5 only.

.. list-table:: Static IR drop from the strap ends, run r35 (estimates)
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
   * - ``VDD``
     - 0.56 % (10.0 mV)
     - 3 %
   * - ``VSS``
     - 0.53 % (9.61 mV)
     - 3 %

The drop was computed by the sign-off command at tt_025C_1v80 with the
activity of the sustained workload and 6 mW per 256x32 macro and 9 mW per
512x32 macro. The block draws 243.5 mW on that workload (137.1 mW of it
in the macros, 76.3 mW in the clock network), an estimate because the
macros' power is assumed. The worst points lie at macros: ``VDD`` at tag
bank 3's macro (1,236.6, 1,030.3 um), ``VSS`` at the low writeback
line-buffer macro (1,878.1, 261.7 um).

.. list-table:: Workload power by group, run r35 (estimates)
   :header-rows: 1

   * - Group
     - Part
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
   * - Clock network
     -
     - 8,976
     - 166,611.0
     - 76.320
     - 31.3 %
   * -
     - Clock tree stages and leaf drivers
     - 1,513
     - 21,830.9
     - 28.449
     - 11.7 %
   * -
     - Clock gates from synthesis
     - 706
     - 15,879.0
     - 2.211
     - 0.9 %
   * -
     - Clock-gate copies
     - 4,609
     - 103,742.0
     - 15.640
     - 6.4 %
   * -
     - Clock pad buffers
     - 1,444
     - 19,874.1
     - 22.469
     - 9.2 %
   * -
     - Clock stand-in buffers
     - 704
     - 5,285.1
     - 7.552
     - 3.1 %
   * - Registers
     -
     - 20,922
     - 577,081.0
     - 18.097
     - 7.4 %
   * - Combinational logic
     -
     - 60,299
     - 399,516.9
     - 2.398
     - 1.0 %
   * -
     - Logic from synthesis
     - 46,736
     - 315,188.5
     - 1.546
     - 0.6 %
   * -
     - Logic rebuilt by repair
     - 13,359
     - 83,562.6
     - 0.851
     - 0.3 %
   * -
     - Tie cells added
     - 204
     - 765.7
     - 0.000
     - 0.0 %
   * - Repair and long-net buffers
     -
     - 36,010
     - 257,385.6
     - 9.437
     - 3.9 %
   * -
     - Repair buffers
     - 31,979
     - 227,932.4
     - 9.138
     - 3.8 %
   * -
     - Long-net slew buffers
     - 894
     - 13,304.0
     - 0.240
     - 0.1 %
   * -
     - Hold cells
     - 2,815
     - 14,167.3
     - 0.048
     - 0.0 %
   * -
     - SRAM input buffers
     - 24
     - 180.2
     - 0.003
     - 0.0 %
   * -
     - Antenna repeaters and loads
     - 298
     - 1,801.7
     - 0.008
     - 0.0 %
   * - Port buffers and fan-out trees
     -
     - 2,944
     - 21,652.0
     - 0.136
     - 0.1 %
   * -
     - Port buffers
     - 1,568
     - 7,589.8
     - 0.134
     - 0.1 %
   * -
     - Reset and scan-enable trees
     - 1,376
     - 14,062.2
     - 0.002
     - 0.0 %
   * - SRAM
     -
     - 12
     - 2,663,854.3
     - 137.071
     - 56.3 %
   * - Physical cells
     -
     - 305,061
     - 2,352,643.9
     - 0.001
     - 0.0 %
   * -
     - Antenna diodes
     - 1,152
     - 2,882.8
     - 0.000
     - 0.0 %
   * -
     - Tap cells
     - 50,162
     - 62,762.7
     - 0.000
     - 0.0 %
   * -
     - Decap cells
     - 198,487
     - 2,195,354.3
     - 0.001
     - 0.0 %
   * -
     - Fill cells
     - 55,260
     - 91,644.1
     - 0.000
     - 0.0 %
   * - All instances
     -
     - 434,224
     - 6,438,744.7
     - 243.460
     - 100 %

The SRAM row includes the 6 mW per 256x32 macro and 9 mW per 512x32 macro
that the sign-off adds as the macros' stated power, and the table is the
report of ``make power-groups`` (``scripts/power_by_group.py``), which runs
after the sign-off.

Drops of the levels add. The block is signed off against 3 % per rail of
its own, measured from the strap ends, and uses 0.56 % of it in run r35.
Your grid's drop up to the strap ends comes on top. If your chip holds 3 %
per rail from its supply to the cells, your grid may drop at most 2.44 %
(43.9 mV at 1.80 V) up to the strap ends with the run r35 figure. Keep a
reserve for the block until its macro power is measured.

Scan
----

Every flip-flop is a scan flop on one of 16 chains. Shift at 25 MHz on both
clocks with ``scan_en`` and ``test_mode`` at 1 and both reset pins at 1.
Keep ``scan_en`` and ``test_mode`` at 0 in function. ``scan_en`` is also
the test enable of every clock gate, so the gated registers shift.
``test_mode`` passes both reset pins straight to the logic, so the tester
controls the resets and shifting cannot reset a flip-flop.

.. list-table:: Scan chains, run r35
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (flops)
   * - 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_bus``
     - 1,319 or 1,320 each (19,790 in all)
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_mem``
     - 1,132

Each ``scan_out`` is connected to the last flop of its chain. The
placement stage writes each chain's clock, length, first flop and last flop
to ``scan_chains.txt`` beside the layout. The shift check simulates all 16
chains on the routed netlist, and all shift in run r35. At sign-off, mode
``shift`` has +6.095 ns setup slack at ss_100C_1v60 and +0.041 ns hold slack
at ff_n40C_1v95.

SRAM macros
-----------

The block holds eight sky130_sram_1kbyte_1rw1r_32x256_8 and four
sky130_sram_2kbyte_1rw1r_32x512_8 macros. Their kit views limit what the
figures can claim.

- Timing. The macros have a typical Liberty view only (TT, 1.8 V, 25 C). The
  flow and sign-off use it at every corner, with derates of 10 % instead of
  5 %. Every slack on a path into or out of a macro, and every timing
  abstract figure behind one, is an estimate. The macros give read data
  after the falling edge.
- Slew. The macros' tables reach only 0.04 ns of input transition, which no
  driving cell can give, so timing at the real transitions is extrapolated
  from the tables. The macros' limit of 0.04 ns on the address and mask
  pins is removed in the flow's run-time copies, so neither the flow nor sign-off
  reports those pins against it.
- Power. The macros' power is the assumed 6 mW and 9 mW, so power and IR
  drop are estimates.
- Antennas. The kit's LEFs give no gate area on the macro inputs. The flow's
  run-time copies give each input 0.06 um2, so that the router protects
  those nets.

Hand-off views
--------------

``make views`` writes every view from the final routed layout. The files and
their checks are described in Hand-off views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Merged layout of the block with its cells and macros
   * - LEF
     - Abstract with the signal pins, the met5 supply straps as pins and
       obstructions over the whole block up to met5
   * - Netlist
     - Gate-level Verilog with the scan chains stitched, without and with
       supply connections
   * - SPEF
     - Extracted parasitics at the max, nominal and min rules
   * - SDC
     - Constraints of modes ``func`` and ``shift`` with every value resolved.
       Each port budget names a register near the mean arrival as its
       reference pin.
   * - Liberty
     - Timing abstract of ``func`` and ``shift`` at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95

Note what the views leave out.

- The timing abstract holds only the port arcs and the clock insertion. The
  paths inside the block are not in it, the crossings between ``clk_mem``
  and ``clk_bus`` and their 10 ns bounds included, so a chip-level check of
  those crossings needs the netlist, its SPEF and the block's SDC.
- The timing abstract holds no power. Use the block's power on the
  workload (243.5 mW, run r35, estimate) for the chip's power budget.
- Each timing abstract carries its mode's case analysis (``scan_en`` and
  ``test_mode`` at 0 in ``func``, at 1 in ``shift``), so neither times a
  change of mode.
- The reset pins appear in the timing abstract with setup arcs only, and
  with no hold or removal check. The delivered SDC bounds them at 10 ns
  with clock latency ignored, and their arcs are set for that bound: each
  holds the delay from the pin to the synchronizers with the recovery time,
  without the clock's insertion. Time them with the same bound
  (``set_max_delay -ignore_clock_latency``), not against the clock edge.
- The abstract's arcs already carry the block's derates and insertion delay
  (``doc/views.rst``): do not derate it again. It never reads more slack than
  flat timing of the block with the same budgets (bound 10 ps, checked by
  ``make compare-abstract`` in both modes at every corner).
- On the memory port outputs the abstract reads up to 0.334 ns less setup
  slack and 0.165 ns less hold slack than flat timing at ss_100C_1v60 (run
  r35). Flat timing against the budgets credits the clock path that the
  launching register shares with the block's ``clk_mem`` reference register;
  a register of your chip shares no such path, so close the memory port on
  the abstract's figures. Where that margin is short, time the block flat
  from the netlist, SPEF and SDC with your own capture registers, which gives
  the credit that the clock paths really share and no more.
- The chain list is not among the views. It stands in ``scan_chains.txt``
  beside the layout, and the netlist gives each chain's order.
- The views carry no statement of the insertion cap; run r35 meets it
  (3.882 ns at ss_100C_1v60), and the abstract gives each corner's clock
  insertion for matching the cores' trees.
