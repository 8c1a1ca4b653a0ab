=================
Integration notes
=================

Autoharp-SBC sits between the four cores, which abut it on the west and east
edges, and the memory subsystem across the die to the south. It is one flat
hard block (``autoharp_sbc``) with one sign-off level, whose outline is in
the specification, section Floorplan. These notes give what you need to place it, connect it and time it
at the chip level. The port behaviour is in the interface specification, and
the floorplan and clocking are in the specification.

The layout is run r63's (commit 61f145e), the record run of release 1.2,
which is not released: its cell area misses the goal of 1,300,000 um2. On
run r63 the sign-off reads setup +0.110 ns and hold +0.054 ns, a workload
power of 202.96 mW and no pin over the slew limit, and the clocks check
passes with a port skew of 0.350 ns (``runs/route_r52_r63.rst``).
The tables below still carry the figures of run r39 (commit f5acadc),
an earlier layout, before the defect mends and the frozen outline, where a table
or figure names it, and run r37's for the port registers. The notes of
release 1.1 (run r35, signed off) are in git history at commit 45a88d3, and
those of release 1.0 (run r26) at commit ba18892.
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
Run r39 meets it with 0.40 ns to spare (run r35: 0.12 ns). ``clk_mem`` has
no cap; its insertion delay is longer than ``clk_bus``'s, and the memory
port's budgets count from its own mean arrival.

.. list-table:: Insertion delay from the clock pin to the register and macro clock pins, run r39 (ns)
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
     - 3.064
     - 3.602
     - 3.782
     - 3.498
     - 0.737
   * - ``clk_bus``
     - tt_025C_1v80
     - 1.701
     - 1.973
     - 2.072
     - 1.929
     - 0.447
   * - ``clk_bus``
     - ff_n40C_1v95
     - 1.142
     - 1.328
     - 1.394
     - 1.291
     - 0.322
   * - ``clk_mem``
     - ss_100C_1v60
     - 3.758
     - 4.062
     - 4.265
     - 4.108
     - 0.278
   * - ``clk_mem``
     - tt_025C_1v80
     - 2.026
     - 2.166
     - 2.275
     - 2.236
     - 0.160
   * - ``clk_mem``
     - ff_n40C_1v95
     - 1.331
     - 1.422
     - 1.493
     - 1.467
     - 0.111

The first three columns and the slew come from the clock-tree check
(``scripts/check_clock.tcl``) on extracted wires of the max, nominal and min
rules. Both modes give the same figures. The mean arrival is the sign-off
command's, over the block's registers, and it is the reference of the port
budgets below. The worst tree slew lies at the input of a leaf driver, not
at a register. On run r39 the sign-off reads it over the 0.75 ns limit at
ss_100C_1v60, where the clock-tree check reads 0.737 ns. The pad buffer
``clock_pad_283`` and the three leaf drivers that it drives
(``clock_leaf_131`` to ``clock_leaf_133``) read up to 0.832 ns, and one
long-net buffer (``long_slew546956``) reads 0.780 ns, so run r39 fails the
sign-off's electrical check. The ``clk_bus`` tree has 19,838 clock pins and
8,149 cells (clock gates included), the ``clk_mem`` tree 1,132 pins and 455
cells. The worst slew at a register clock pin is 153 ps at tt_025C_1v80
(sign-off of run r37, limit 150 ps), at
``u_memory_port.capture_data[37]$_DFF_P_``, and 6 of the 20,946 register
clock pins read over the limit, so run r37 fails the sign-off's clock check.
From commit d42d2e3 the routed stage puts a ``clkbuf_8`` halfway along a tap
net whose leaf drivers lie round a macro; with it, run r40 (a partial
sign-off on run r37's build) passes the clock check, 16 of 16, and the tap
nets meet the slew limit.
The release flop of the ``clk_bus`` reset synchronizer is clocked from a
leaf net ahead of the gates, so that the reset tree is launched 0.35 ns
earlier.

Port registers
~~~~~~~~~~~~~~

Every output comes from a register, and every input goes to registers. The
registers on port paths are held close to the mean arrival, so that one
reference serves every port. The sign-off limit is 0.5 ns in ``func`` and
1.2 ns in ``shift``.

.. list-table:: Port registers, largest distance from the mean arrival, run r37 (ns)
   :header-rows: 1

   * - Clock
     - Port registers
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_bus``
     - 1,780
     - 0.303
     - 0.172
     - 0.116
   * - ``clk_mem``
     - 799
     - 0.172
     - 0.093
     - 0.059

Pins
----

All signal pins lie on the die edge. The specification gives each group's
region (Specification, section Floorplan, table Pin regions). The table
lists what run r39 placed.

.. list-table:: Signal pins by edge, run r39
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
     - y = 1,363.1 to 1,919.3
   * - ``core1_*``
     - West
     - met3
     - 410
     - y = 730.7 to 1,361.7
   * - ``core2_*``
     - East
     - met3
     - 410
     - y = 1,363.1 to 1,919.3
   * - ``core3_*``
     - East
     - met3
     - 410
     - y = 805.5 to 1,361.7
   * - ``mem_ar*``, ``mem_r*``
     - South
     - met2
     - 138
     - x = 709.6 to 1,506.3
   * - ``mem_aw*``, ``mem_w*``, ``mem_b*``
     - South
     - met2
     - 148
     - x = 1,507.2 to 2,887.2
   * - ``clk_bus``, ``clk_mem``
     - North
     - met2
     - 2
     - x = 1,486.5 and 1,526.5
   * - ``rst_*``, ``test_mode``, ``scan_*``, ``status_*``
     - North
     - met2
     - 40
     - x = 1,107.0 to 1,906.5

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
for the budgets to hold. On run r39 the mean arrival of ``clk_bus`` at
ss_100C_1v60 is 3.498 ns, 0.50 ns before the end of a core tree of 4.0 ns.
Where your registers see the clock elsewhere than at that mean, time the
core ports with the timing abstract or with the netlist and SPEF, whose
arcs carry the block's real insertion delay.

At sign-off, run r39 meets setup and hold on every path, port paths
included, in both modes at every corner. In ``func`` setup reads +0.132 ns
at ss_100C_1v60, +2.169 ns at tt_025C_1v80 and +3.038 ns at ff_n40C_1v95,
and the worst hold +0.054 ns at ff_n40C_1v95. Run r14 missed setup on three
input-port paths by up to 0.092 ns.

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
     - As in the interface specification, section Reset at the ports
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
  or unpairs them. The change waits until neither core is busy, and the
  read-back shows it as pending until then. It does not wait for the tag
  banks, because a tag word can outlive its line, so a line still cached at
  the change is no longer kept coherent.
- From the packet that pairs two cores until the read-back shows the
  pairing in effect, keep the odd core quiet or in step with its primary.
  At the boundary its pins start to carry the primary's outputs, so a
  request of its own that is still waiting gets no answer, and a difference
  sets the lockstep flag.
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

.. list-table:: Supply grid, run r39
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

.. list-table:: Static IR drop from the strap ends, run r39 (estimates)
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
   * - ``VDD``
     - 0.44 % (7.93 mV)
     - 3 %
   * - ``VSS``
     - 0.45 % (8.07 mV)
     - 3 %

The drop was computed by the sign-off command at tt_025C_1v80 with the
activity of the sustained workload and 6 mW per 256x32 macro and 9 mW per
512x32 macro. The block draws 196.4 mW on that workload (101.5 mW of it
in the macros, 65.6 mW in the clock network, run r39), an estimate
because the macros' power is assumed. The worst point of ``VDD`` lies at
``_071645_`` (1,441.9, 1,460.6 um), that of ``VSS`` at ``clock_top_32``
(1,255.6, 1,245.8 um).

.. list-table:: Workload power by group, run r39 (estimates)
   :header-rows: 1

   * - Group
     - Part
     - Cells
     - Area (um2)
     - Power (mW)
     - Share
   * - Clock network
     -
     - 8,604
     - 152,764.0
     - 65.562
     - 33.4 %
   * -
     - Clock tree stages and leaf drivers
     - 1,390
     - 20,397.1
     - 26.376
     - 13.4 %
   * -
     - Clock gates from synthesis
     - 730
     - 16,418.2
     - 2.320
     - 1.2 %
   * -
     - Clock-gate copies
     - 4,519
     - 101,681.3
     - 15.278
     - 7.8 %
   * -
     - Clock pad buffers
     - 1,261
     - 8,982.4
     - 14.207
     - 7.2 %
   * -
     - Clock stand-in buffers
     - 704
     - 5,285.1
     - 7.381
     - 3.8 %
   * - Registers
     -
     - 20,946
     - 578,384.7
     - 18.260
     - 9.3 %
   * - Combinational logic
     -
     - 60,245
     - 402,807.6
     - 2.735
     - 1.4 %
   * -
     - Logic from synthesis
     - 44,666
     - 303,491.1
     - 1.777
     - 0.9 %
   * -
     - Logic rebuilt by repair
     - 15,187
     - 97,845.1
     - 0.958
     - 0.5 %
   * -
     - Tie cells added
     - 392
     - 1,471.4
     - 0.000
     - 0.0 %
   * - Repair and long-net buffers
     -
     - 30,318
     - 227,929.9
     - 8.205
     - 4.2 %
   * -
     - Repair buffers
     - 26,879
     - 204,652.5
     - 7.858
     - 4.0 %
   * -
     - Long-net slew buffers
     - 562
     - 8,276.7
     - 0.275
     - 0.1 %
   * -
     - Hold cells
     - 2,548
     - 12,807.3
     - 0.052
     - 0.0 %
   * -
     - SRAM input buffers
     - 22
     - 165.2
     - 0.002
     - 0.0 %
   * -
     - Antenna repeaters and loads
     - 307
     - 2,028.2
     - 0.019
     - 0.0 %
   * - Port buffers and fan-out trees
     -
     - 3,093
     - 19,045.8
     - 0.233
     - 0.1 %
   * -
     - Port buffers
     - 1,894
     - 11,131.9
     - 0.231
     - 0.1 %
   * -
     - Reset and scan-enable trees
     - 1,199
     - 7,913.8
     - 0.002
     - 0.0 %
   * - SRAM
     -
     - 12
     - 2,663,854.3
     - 101.453
     - 51.6 %
   * - Physical cells
     -
     - 291,637
     - 2,385,818.2
     - 0.001
     - 0.0 %
   * -
     - Antenna diodes
     - 1,353
     - 3,385.7
     - 0.000
     - 0.0 %
   * -
     - Tap cells
     - 50,054
     - 62,627.6
     - 0.000
     - 0.0 %
   * -
     - Decap cells
     - 195,803
     - 2,246,366.9
     - 0.001
     - 0.0 %
   * -
     - Fill cells
     - 44,427
     - 73,437.9
     - 0.000
     - 0.0 %
   * - All instances
     -
     - 414,855
     - 6,430,604.4
     - 196.450
     - 100 %

The SRAM row includes the 6 mW per 256x32 macro and 9 mW per 512x32 macro
that the sign-off adds as the macros' stated power, and the table is the
report of ``make power-groups`` (``scripts/power_by_group.py``), which runs
after the sign-off.

Drops of the levels add. The block is signed off against 3 % per rail of
its own, measured from the strap ends, and uses 0.45 % of it in run r39.
Your grid's drop up to the strap ends comes on top. If your chip holds 3 %
per rail from its supply to the cells, your grid may drop at most 2.55 %
(45.9 mV at 1.80 V) up to the strap ends with the run r39 figure. Keep a
reserve for the block until its macro power is measured.

Scan
----

Every flip-flop is a scan flop on one of 16 chains. Shift at 25 MHz on both
clocks with ``scan_en`` and ``test_mode`` at 1 and both reset pins at 1.
Keep ``scan_en`` and ``test_mode`` at 0 in function. ``scan_en`` is also
the test enable of every clock gate, so the gated registers shift.
``test_mode`` passes both reset pins straight to the logic, so the tester
controls the resets and shifting cannot reset a flip-flop.

.. list-table:: Scan chains, run r39
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (flops)
   * - 0 to 14
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_bus``
     - 1,320 or 1,321 each (19,814 in all)
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_mem``
     - 1,132

Each ``scan_out`` is connected to the last flop of its chain. The
placement stage writes each chain's clock, length, first flop and last flop
to ``scan_chains.txt`` beside the layout. The shift check simulates all 16
chains on the routed netlist, and all shift in run r39. At sign-off, mode
``shift`` has +3.967 ns setup slack at ss_100C_1v60 and +0.054 ns hold slack
at ff_n40C_1v95.

SRAM macros
-----------

The block holds eight sky130_sram_1kbyte_1rw1r_32x256_8 and four
sky130_sram_2kbyte_1rw1r_32x512_8 macros. Their kit views limit what the
figures can claim.

- Clocks. Each port of a macro is clocked through a clock gate in its
  wrapper. The gate opens in every cycle in which the port is selected and
  in the cycle after, so that the macro's registered controls are
  deselected before its clock stops. It also stays open through a bus
  reset (``rst_bus_n``) and while ``scan_en`` is 1. A port's clock
  therefore stops whenever the port is idle. The 24 gates sit at the
  macros' clock pins inside the ``clk_bus`` tree, and the insertion delays
  above include them. A chip-level check that expects a free-running clock
  at the macros' pins, such as a memory test or a power analysis with its
  own clock activity, must take the gates into account.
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
  workload (196.4 mW, run r39, estimate) for the chip's power budget.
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
  (see Hand-off views), so do not derate it again. It never reads more
  slack than flat timing of the block with the same budgets (bound 10 ps,
  checked by ``make compare-abstract`` in both modes at every corner).
- On the memory port outputs the abstract reads up to 0.315 ns less setup
  slack and 0.188 ns less hold slack than flat timing at ss_100C_1v60 (run
  r39). Its setup slack there is -0.140 ns (flat +0.175 ns), so on the
  abstract the memory port outputs miss the specification's 5.0 ns budget at
  ss_100C_1v60. Flat timing against the budgets credits the clock path that
  the launching register shares with the block's ``clk_mem`` reference
  register. A register of your chip shares no such path, so close the memory
  port on the abstract's figures. Where that margin is short, time the block
  flat from the netlist, SPEF and SDC with your own capture registers, which
  gives the credit that the clock paths really share and no more.
- The chain list is not among the views. It stands in ``scan_chains.txt``
  beside the layout, and the netlist gives each chain's order.
- The views carry no statement of the insertion cap. Run r39 meets it
  (3.602 ns at ss_100C_1v60), and the abstract gives each corner's clock
  insertion for matching the cores' trees.
