=================
Integration notes
=================

Autoharp-SBC sits between the four cores, which abut it on the west and east
edges, and the memory subsystem across the die to the south. It is one flat
hard block. These notes cover what you need to place it and connect it. The
port-level behaviour is in the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
     - Tree
   * - ``clk_bus``
     - 100 MHz, also clocking the cores
     - 25 MHz
     - Insertion delay at most 4.0 ns at ss_100C_1v60, to match the cores'
       trees
   * - ``clk_mem``
     - 100 MHz, asynchronous to ``clk_bus``, also clocking the memory subsystem
     - 25 MHz
     - No cap, reported in the timing abstract

Both clock pins are at the north centre. The two clocks cross only inside
the block, through synchronized FIFOs and handshakes. You need no timing
relation between them. Both must run whenever either reset is asserted.

Resets
------

Both resets are active low, may be asserted asynchronously and are released
through synchronizers inside the block. Each must be held for at least 16
cycles of each clock (160 ns at 100 MHz), which covers the handshake between
the two domains. You can reset either domain alone.

- A bus-domain reset drops all transactions in flight, including writes
  already acknowledged to a core but not yet in memory. The core ports become
  ready at most 260 ``clk_bus`` cycles after the release, once the duplicate
  tags are initialised. Reset the cores with the bus domain, because their
  caches are no longer tracked.
- A memory-domain reset loses what is in flight on the memory port, and the
  block reissues it once the reset ends. Reset the memory subsystem with
  ``rst_mem_n``, so that no response to an earlier transaction arrives
  afterwards.

In scan test, ``test_mode`` passes both reset pins straight to the logic,
so the tester controls the resets and scan shifting cannot reset a
flip-flop. Hold both reset pins at 1 while the chains shift; the ``shift``
constraints assume this.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input and output delay
   * - ``core0_*``, ``core1_*``
     - West (core 0 above core 1)
     - 4.0 ns
   * - ``core2_*``, ``core3_*``
     - East (core 2 above core 3)
     - 4.0 ns
   * - Clocks, resets, test, status
     - North
     - 4.0 ns
   * - ``mem_*``
     - South
     - 5.0 ns

The delays are counted from the mean clock arrival at the block's port
registers, with 0.3 ns of setup uncertainty and 50 ps of hold uncertainty.
All outputs come from registers inside the block. Core-port pins are on
met3, core 0 and core 2 in the upper half of their edge and core 1 and core 3
in the lower half, above the buffer row. The memory pins are on met2, with AR
and R under the west half of the south edge and AW, W and B under the east
half. The specification, section Floorplan, gives the exact regions.

Rules for the cores
-------------------

The cores must keep the rules listed in the interface specification, section
Rules the cores must keep. In short, they hold RREADY high, give CR without
waiting for CDREADY or for their own reads, accept AC within a bounded time,
issue a victim's WriteBack or Evict before its refill, keep one outstanding
transaction per line, send RACK and WACK for each transaction, and do not
write a coherently used line with WriteNoSnoop. They must not issue
exclusive accesses, barriers or DVM, which are refused with SLVERR. Software
maps the configuration window (0xFFFF_F000 to 0xFFFF_FFFF) non-cacheable and
flushes both caches of a pair before it changes the pairing.

The latency bounds in the specification assume that each core accepts an AC
within 2 cycles, answers within 8 and sends RACK within 2. The block keeps
no order among cores whose reads wait for a nearly full AC queue, so the
bounds hold only while the cores answer snoops that quickly. If your cores
are slower, compute the bounds again from the formulas given there.

Memory subsystem
----------------

The block issues INCR bursts of four 64-bit beats with 7-bit IDs, one ID per
outstanding transaction on each channel. The memory subsystem may reorder
responses across IDs and interleave read beats. Once it has given B for a
write, any read it accepts later must return that data. For the full line
rate it must accept a burst on each channel every 4 ``clk_mem`` cycles. The
bounds in the specification assume 20 cycles from address to last response.
A read error reaches the core as SLVERR with zero data. Write errors cannot
reach the cores, which have already had their B, and are kept as a sticky
bit in the configuration read-back.

Power
-----

The block's grid is met1 rails, met4 vertical straps and met5 horizontal
straps at 100 um per net, which run from the west to the east die edge. Feed
VDD and VSS at both ends of each met5 strap from the abutting grids. The
block's static IR drop is at most 3 % per rail, measured from those strap
ends with 6 mW per tag macro and 9 mW per buffer macro. The drop of your grid
up to the strap ends adds to it. Budget your grid for what is left above
the block's share.

Scan
----

There are 16 chains, each on one clock, with ``scan_in[15:0]`` and
``scan_out[15:0]`` on the north edge. Shift at 25 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1, and keep both at 0 in function. One chain
is on ``clk_mem`` and fifteen on ``clk_bus``. The chain lengths are delivered
with the netlist.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Merged layout of the block with its macros
   * - LEF
     - Abstract with pins, the met5 supply straps as pins and obstructions
       over the whole block up to met5
   * - Liberty
     - Timing abstract of modes ``func`` and ``shift`` at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95. Its figures rest on typical-only SRAM
       timing and are estimates.
   * - Netlist
     - Gate-level Verilog with the scan chains stitched
   * - SPEF
     - Extracted parasitics of the routed block at the slow, typical and
       fast rules
   * - SDC
     - Constraints for modes ``func`` and ``shift``

``make`` builds all views from a clean checkout. Hand-off views gives the
files, their checks and how far the timing abstract agrees with flat timing. The block is flat, with
one sign-off level named ``autoharp_sbc``.
