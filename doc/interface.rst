================================
Autoharp-SBC interface
================================

This document specifies what you see at the ports of ``autoharp_sbc`` and
in its configuration window, fully enough to verify the block from its pins.
The behaviour behind the pins is in the specification.

Ports
-----

Each output comes from a register, and no combinational path runs from an
input to an output. All ports are sampled and driven on the rising edge of
their clock.

.. list-table:: Clocks, resets, test and status (north edge)
   :header-rows: 1
   :widths: 26 7 7 10 50

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_bus``
     - 1
     - in
     -
     - Main clock, 100 MHz (25 MHz in scan shift)
   * - ``clk_mem``
     - 1
     - in
     -
     - Memory-port clock, 100 MHz, asynchronous to ``clk_bus`` (25 MHz in
       scan shift)
   * - ``rst_bus_n``
     - 1
     - in
     - async
     - Bus-domain reset, active low, asserted asynchronously
   * - ``rst_mem_n``
     - 1
     - in
     - async
     - Memory-domain reset, active low, asserted asynchronously
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - 1
     - in
     - both
     - 1 in scan test. Passes the reset pins straight to the logic, so that
       scan shifting cannot reset a flip-flop.
   * - ``scan_in``
     - 16
     - in
     - by chain
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - by chain
     - Scan chain outputs (0 in the RTL, connected in the layout)
   * - ``status_lockstep_mismatch``
     - 2
     - out
     - ``clk_bus``
     - Bit *p* set when the cores of enabled pair *p* differed
   * - ``status_tag_corrected``
     - 1
     - out
     - ``clk_bus``
     - A tag word had a single error, which was corrected
   * - ``status_tag_uncorrectable``
     - 1
     - out
     - ``clk_bus``
     - A tag word had a double error and became Unknown

The core ports carry the ACE signal names after their prefix (for example
``core0_araddr``). All of them are on ``clk_bus``.

.. list-table:: Core port edges
   :header-rows: 1

   * - Prefix
     - Edge
   * - ``core0_``
     - West, upper half
   * - ``core1_``
     - West, lower half
   * - ``core2_``
     - East, upper half
   * - ``core3_``
     - East, lower half

.. list-table:: Signals of each core port
   :header-rows: 1
   :widths: 16 7 7 70

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``awid``
     - 4
     - in
     - Write ID
   * - ``awaddr``
     - 32
     - in
     - Write address, line aligned
   * - ``awlen``, ``awsize``, ``awburst``
     - 8, 3, 2
     - in
     - Must be 3, 3 and INCR or WRAP for a line write
   * - ``awlock``, ``awcache``, ``awprot``
     - 1, 4, 3
     - in
     - ``awlock`` = 1 is refused. ``awcache`` and ``awprot`` are not used.
   * - ``awsnoop``, ``awdomain``, ``awbar``
     - 3, 2, 2
     - in
     - Write transaction encoding
   * - ``awuser``
     - 1
     - in
     - L1 way of a WriteBack, WriteClean or Evict
   * - ``awvalid``, ``awready``
     - 1, 1
     - in, out
     - Write address handshake
   * - ``wdata``, ``wstrb``, ``wlast``
     - 64, 8, 1
     - in
     - Write data, byte strobes, last beat
   * - ``wvalid``, ``wready``
     - 1, 1
     - in, out
     - Write data handshake
   * - ``bid``, ``bresp``
     - 4, 2
     - out
     - Write response ID and response
   * - ``bvalid``, ``bready``
     - 1, 1
     - out, in
     - Write response handshake
   * - ``wack``
     - 1
     - in
     - Write acknowledge pulse
   * - ``arid``
     - 4
     - in
     - Read ID
   * - ``araddr``
     - 32
     - in
     - Read address, line aligned
   * - ``arlen``, ``arsize``, ``arburst``
     - 8, 3, 2
     - in
     - Must be 3, 3 and INCR or WRAP for a line read
   * - ``arlock``, ``arcache``, ``arprot``
     - 1, 4, 3
     - in
     - ``arlock`` = 1 is refused. ``arprot`` is passed to ACPROT.
       ``arcache`` is not used.
   * - ``arsnoop``, ``ardomain``, ``arbar``
     - 4, 2, 2
     - in
     - Read transaction encoding
   * - ``aruser``
     - 1
     - in
     - L1 way of a refill
   * - ``arvalid``, ``arready``
     - 1, 1
     - in, out
     - Read address handshake
   * - ``rid``, ``rdata``, ``rresp``, ``rlast``
     - 4, 64, 4, 1
     - out
     - Read data. ``rresp[1:0]`` response, ``[2]`` PassDirty, ``[3]``
       IsShared
   * - ``rvalid``, ``rready``
     - 1, 1
     - out, in
     - Read data handshake. ``rready`` must be held at 1.
   * - ``rack``
     - 1
     - in
     - Read acknowledge pulse
   * - ``acvalid``, ``acready``
     - 1, 1
     - out, in
     - Snoop address handshake
   * - ``acaddr``, ``acsnoop``, ``acprot``
     - 32, 4, 3
     - out
     - Snooped line (bits 4:0 zero), snoop type, the requester's ARPROT
   * - ``crvalid``, ``crready``
     - 1, 1
     - in, out
     - Snoop response handshake. ``crready`` is 1 outside reset.
   * - ``crresp``
     - 5
     - in
     - DataTransfer [0], PassDirty [2], IsShared [3]. Error [1] and
       WasUnique [4] are not used.
   * - ``cdvalid``, ``cdready``
     - 1, 1
     - in, out
     - Snoop data handshake
   * - ``cddata``, ``cdlast``
     - 64, 1
     - in
     - Snoop data and last beat

.. list-table:: Memory port (south edge, ``clk_mem``)
   :header-rows: 1
   :widths: 22 9 7 62

   * - Name
     - Width
     - Dir
     - Meaning
   * - ``mem_awid``, ``mem_arid``
     - 7, 7
     - out
     - WBQ index for writes, OQ index for reads (0 to ``OQ_DEPTH`` − 1)
   * - ``mem_awaddr``, ``mem_araddr``
     - 32, 32
     - out
     - Line address, bits 4:0 zero
   * - ``mem_awlen``, ``mem_arlen``
     - 8, 8
     - out
     - 3
   * - ``mem_awsize``, ``mem_arsize``
     - 3, 3
     - out
     - 3 (8 bytes)
   * - ``mem_awburst``, ``mem_arburst``
     - 2, 2
     - out
     - INCR (01)
   * - ``mem_awlock``, ``mem_arlock``
     - 1, 1
     - out
     - 0
   * - ``mem_awcache``, ``mem_arcache``
     - 4, 4
     - out
     - 0011
   * - ``mem_awprot``, ``mem_arprot``
     - 3, 3
     - out
     - 000
   * - ``mem_awvalid``, ``mem_awready``
     - 1, 1
     - out, in
     - Write address handshake
   * - ``mem_wdata``, ``mem_wstrb``, ``mem_wlast``
     - 64, 8, 1
     - out
     - Write data with the stored strobes of the line, last beat, all from
       registers
   * - ``mem_wvalid``, ``mem_wready``
     - 1, 1
     - out, in
     - Write data handshake
   * - ``mem_bid``, ``mem_bresp``
     - 7, 2
     - in
     - Write response
   * - ``mem_bvalid``, ``mem_bready``
     - 1, 1
     - in, out
     - Write response handshake
   * - ``mem_arvalid``, ``mem_arready``
     - 1, 1
     - out, in
     - Read address handshake
   * - ``mem_rid``, ``mem_rdata``, ``mem_rresp``, ``mem_rlast``
     - 7, 64, 2, 1
     - in
     - Read data
   * - ``mem_rvalid``, ``mem_rready``
     - 1, 1
     - in, out
     - Read data handshake

Input and output delays are 4.0 ns on the core ports and the north ports and
5.0 ns on the memory port, counted from the mean clock arrival at the
registers.

Accepted transactions
---------------------

A data transaction is one aligned line: AxLEN = 3, AxSIZE = 3, AxBURST
INCR or WRAP, ``addr[4:0]`` = 0, AxLOCK = 0 and AxBAR = 00. With a start at
beat 0, WRAP and INCR return the same beat order. CleanUnique, MakeUnique and
Evict ignore AxLEN and AxSIZE but must meet the other conditions.

.. list-table:: Read channel
   :header-rows: 1

   * - Transaction
     - ARDOMAIN
     - ARSNOOP
     - R beats
   * - ReadNoSnoop
     - 00 or 11
     - 0000
     - 4
   * - ReadOnce
     - 01 or 10
     - 0000
     - 4
   * - ReadShared
     - 01 or 10
     - 0001
     - 4
   * - ReadClean
     - 01 or 10
     - 0010
     - 4
   * - ReadUnique
     - 01 or 10
     - 0111
     - 4
   * - CleanUnique
     - 01 or 10
     - 1011
     - 1, zero data
   * - MakeUnique
     - 01 or 10
     - 1100
     - 1, zero data

.. list-table:: Write channel
   :header-rows: 1

   * - Transaction
     - AWDOMAIN
     - AWSNOOP
     - W beats
   * - WriteNoSnoop
     - 00 or 11
     - 000
     - 4
   * - WriteClean
     - 01 or 10
     - 010
     - 4
   * - WriteBack
     - 01 or 10
     - 011
     - 4
   * - Evict
     - 01 or 10
     - 100
     - none

Any other request is refused with no other effect. Refusal covers exclusive
accesses (AxLOCK = 1), FIXED bursts, barriers (AxBAR not 00), DVM,
WriteUnique, WriteLineUnique, WriteEvict, CleanShared, CleanInvalid and
MakeInvalid issued by a core, any encoding outside the tables above, any data
transaction that is not a whole aligned line, an Evict to the configuration
window and a window read other than a data read of offset 0x000.

A refused read returns 4 beats of zero data with RRESP[1:0] = SLVERR and
RRESP[3:2] = 00, whatever its ARLEN and ARSNOOP. A refused write gets BRESP
= SLVERR. Its W beats are taken and dropped up to and including the beat
with WLAST, except for an Evict encoding (AWSNOOP 100) or a barrier, which
have no W beats. A refused request is still subject to the admission and
retry rules of its channel.

The ACE snoops that you see on AC are ReadOnce, ReadShared, ReadClean,
ReadUnique, CleanInvalid and MakeInvalid, as the specification's transaction
table gives them.

Channel behaviour
-----------------

Each core has slots in both tables. The request slot table gives core *c* one
cycle per entry naming it, and the data slot table 4 cycles per entry. Both
are set through the configuration window.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Channel
     - Behaviour
   * - AW, AR
     - AWREADY is high while the port's write entry is free and ARREADY while
       one of its two read entries is free. Both are low in cycles 61 to 63
       while the enable of the core's pair changes (section Configuration
       window). A handshake places the request in
       the port's queue. When AR and AW handshake in the same cycle, the
       write is older. A write can be taken ahead of older reads, and a read
       is never taken ahead of an older write.
   * - W
     - WREADY is high only in the core's data slot chosen for that write,
       from its first cycle, for the head of the core's W job queue while its
       data are due. A later write's data therefore wait until every older
       write of the core has its B queued. A beat not taken in the slot is taken in the core's next slot.
       WLAST must be on the fourth beat.
   * - B
     - One response per write, in the order the writes were accepted,
       whatever their IDs. The response is queued once the write's last beat
       is in the writeback buffer, for a configuration write once it is
       decoded, for a refused write with data at WLAST, and for an Evict or a
       refused write without data 5 cycles after S1, and BVALID follows a
       cycle later. BREADY is honoured, and up to 4 responses wait.
   * - R
     - A line returns in one data slot of the core. For a slot starting in
       cycle *s*, the beats are on the pins in cycles *s* + 3 to *s* + 6,
       with RLAST on the fourth. A dataless response has one beat, in cycle
       *s* + 3. Lines of different IDs return in any order, and lines with
       one ID return in acceptance order. RRESP is the same on all beats of a
       line. The beats are sent whatever RREADY is. At most 4 lines of a
       core wait for RACK, and no further line is sent until one is
       acknowledged.
   * - AC
     - ACVALID is at the snooped core's pins in cycle 6 after the request's
       slot when the core has no older AC to accept. ACVALID and the payload
       hold until ACREADY. Each core has an 8-entry AC queue.
   * - CR
     - CRREADY is 1 whenever the bus domain is out of reset and its tags are
       initialised. CRs must come in AC order.
   * - CD
     - CDREADY is high only in the core's data slot chosen for that CD, from
       its first cycle, for the oldest CR with DataTransfer = 1 whose data
       has not arrived. CDLAST must be on the fourth beat.
   * - RACK, WACK
     - Single-cycle pulses. RACK frees the read's ordering-queue entry.

The choice in a data slot is CD, then W, then R, except that a line left
unfinished goes first, and then a W or R that has been passed over in two
consecutive slots of its core (W before R). The bounds that follow are in the
specification, section Latency bounds.

Rules the cores must keep
-------------------------

The controller relies on these rules. Breaking one of them can lose
coherence or deadlock the bus.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - No.
     - Rule
   * - 1
     - RREADY is held at 1 outside reset.
   * - 2
     - A core gives its CR without waiting for CDREADY and without waiting
       for its own reads. It may hold the CR for a line only while its own
       WriteBack or WriteClean of that line is in progress.
   * - 3
     - A core accepts each AC within a bounded time that does not depend on
       its own outstanding transactions.
   * - 4
     - The WriteBack or Evict of a valid victim is handshaken on AW before
       the AR of the refill that replaces it, or in the same cycle. The way
       travels in ``awuser[0]`` and ``aruser[0]``.
   * - 5
     - A core has at most one outstanding transaction per line. A write is
       outstanding until WACK and a read until RACK.
   * - 6
     - A dirty line leaves a cache only by WriteBack or by a snoop response
       with PassDirty. A clean line may be dropped silently.
   * - 7
     - RACK follows the last R beat of each read and WACK each B, including
       refused ones.
   * - 8
     - The configuration window is mapped non-cacheable and is accessed with
       ReadNoSnoop and WriteNoSnoop.
   * - 9
     - Before a pairing change, software cleans and invalidates the caches of
       both cores of the pair. A paired secondary runs in lockstep with its
       primary from the boundary at which the pairing takes effect.
   * - 10
     - WVALID and CDVALID are high in the cycles that WREADY and CDREADY are
       high, and a line then moves in one slot. This is needed for the
       latency bounds, not for correctness.
   * - 11
     - A core does not write a line with WriteNoSnoop while that line is
       accessed coherently. Such a write snoops no cache, so a cached copy
       of the line does not see it.

The controller does not detect a broken rule. An R beat sent while RREADY is
low is lost, a CR with no snoop outstanding at that core (no AC taken in an
earlier cycle and not yet answered) is ignored, and a CR with PassDirty = 1
and DataTransfer = 0 counts as PassDirty = 0. Rule 9 is not checked either.

Memory port
-----------

The memory port issues one INCR burst of four beats per line. Each
outstanding transaction has a distinct ID on its channel (the OQ index for
reads, the WBQ index for writes). A write burst's AW and its four W beats are
all held on the memory side before AWVALID rises, and the W beats follow
without gaps while ``mem_wready`` is high. The specification (Memory port)
gives the cycles in which AWVALID and WVALID rise.
``mem_rready`` and ``mem_bready`` fall only when the crossing FIFOs are full.

The memory subsystem must keep these rules.

- It accepts bursts of INCR, length 4, 8-byte beats, and may return responses
  of different IDs in any order, with read beats of different IDs
  interleaved.
- Once it has given B for a write, any read it accepts later returns that
  data.
- It is reset with ``rst_mem_n`` and gives no response after a reset to a
  transaction accepted before it.
- For the full line rate it takes one burst on each channel every 4 cycles.

An error response (SLVERR or DECERR) on any R beat of a line is returned to
the core as SLVERR with zero data on all four beats. A B other than OKAY sets
the sticky memory-write-error bit in the read-back, because the core has
already received its B.

Configuration window
--------------------

A write of any accepted kind except Evict anywhere in 0xFFFF_F000 to
0xFFFF_FFFF is a configuration write, and a data read of offset 0x000 is a
configuration read. Neither reaches memory, touches a tag or snoops. Window
accesses obey the one-line rule. A configuration read returns RRESP = OKAY
with RRESP[3:2] = 00.

.. list-table:: Window offsets
   :header-rows: 1

   * - Offset
     - Write
     - Read
   * - 0x000
     - Configuration packet
     - Read-back
   * - 0x020
     - Error-injection register
     - Refused (SLVERR, zero data)
   * - Any other
     - SLVERR, nothing written
     - Refused (SLVERR, zero data)

.. list-table:: Packet (write to offset 0x000)
   :header-rows: 1
   :widths: 12 14 24 50

   * - Beat
     - Bits
     - Field
     - Written when
   * - 0
     - 31:0
     - Request slot table, entry *i* in bits 2 *i* + 1 : 2 *i* (core number)
     - ``wstrb[3:0]`` of beat 0 are all 1
   * - 0
     - 63:32
     - Data slot table, entry *i* in bits 33 + 2 *i* : 32 + 2 *i*
     - ``wstrb[7:4]`` of beat 0 are all 1
   * - 1
     - 1:0
     - Pairing enables. Bit 0 pairs cores 0 and 1, bit 1 cores 2 and 3.
     - ``wstrb[0]`` of beat 1 is 1
   * - 1
     - 63:2
     - Ignored
     -
   * - 2, 3
     - 63:0
     - Ignored
     -

A packet is decoded, and updates the shadow copies, 3 cycles after its last
W beat, or in cycle 63 of the round when that falls in cycle 61 or 62. Its B
is queued 2 cycles after the decode. Only one packet is in
flight: a core's packet data are not taken while another core's packet waits
for its B. A packet is refused with BRESP = SLVERR, and the shadow is left
unchanged, when the resulting shadow leaves any core that is not the
secondary of an enabled pair without at least one request slot and one data
slot. Otherwise BRESP is OKAY.

The shadow takes effect at the first 64-cycle boundary before which, in
cycle 61, for each pair whose enable changes, neither core of the pair is
busy. A core is busy while it has a request queued, an AC queue entry in use
or a snoop whose ACVALID can rise before the boundary, an outstanding read
(until RACK), a write or snoop data job, a B queued or a B taken whose WACK
has not come. The tag banks are not checked, so a word that outlived its
line does not hold the change. In cycles 61 to 63 of every round in which
the shadow enable of a pair differs from the one in force, AWREADY and
ARREADY of both cores of the pair are low, so that the check sees every
request of the pair. When no enable changes, the shadow takes
effect at the next boundary, or at the one after it for a packet decoded in
cycle 63. Tables and pairing always change together.

.. list-table:: Error-injection register (offset 0x020, beat 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - Bank (2 x core + way)
   * - 3
     - Arm. 1 arms the bank, 0 disarms it. The bank disarms after the error
       is applied.
   * - 31:4
     - Zero
   * - 58:32
     - XOR mask for bits 26:0 of the bank's next port-0 word write
   * - 63:59
     - Zero

The register is written only when all eight strobes of beat 0 are set. The
error is applied once, after the check bits are computed, to the next tag
write of that bank, which can be a lookup write or a correction. The error is seen by the first lookup that reads the
macro afterwards, the lookup of a request whose slot is at least 5 cycles
after the slot of the request that made the write. Lookups that are forwarded
that write see the intended word. Beats 1 to 3 are ignored and the response
is OKAY.

.. list-table:: Read-back (read of offset 0x000)
   :header-rows: 1
   :widths: 10 12 78

   * - Beat
     - Bits
     - Field
   * - 0
     - 31:0
     - Active request slot table
   * - 0
     - 63:32
     - Active data slot table
   * - 1
     - 1:0
     - Active pairing enables
   * - 1
     - 3:2
     - ``status_lockstep_mismatch``
   * - 1
     - 4
     - ``status_tag_corrected``
   * - 1
     - 5
     - ``status_tag_uncorrectable``
   * - 1
     - 6
     - Memory write error (a B with BRESP other than OKAY), sticky
   * - 2
     - 31:0
     - Shadow request slot table
   * - 2
     - 63:32
     - Shadow data slot table
   * - 3
     - 1:0
     - Shadow pairing enables
   * - 3
     - 2
     - The shadow differs from the active copy, so a change is waiting
   * - 3
     - 15:8
     - Bit 8 + *b* set when tag bank *b* holds no valid word

Each beat shows the state of the cycle before it is at the pins. All other
bits read as 0. Reset gives both tables 0, 1, 2, 3 repeated (0xE4E4_E4E4
in each half of beat 0 and beat 2), no pairing, a disarmed injection register
and zero flags.

Status flags
------------

The three status outputs and the read-back flags are sticky and are cleared
only by ``rst_bus_n``. ``status_lockstep_mismatch[p]`` rises in the second
``clk_bus`` cycle after the first cycle in which an inbound signal of core
2 *p* + 1 differs from core 2 *p* while pair *p* is enabled.
``status_tag_corrected`` rises in the cycle after the S5 of the request whose
lookup found a single error, and ``status_tag_uncorrectable`` likewise for a
double error.

Reset at the ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - While ``rst_bus_n`` is low or the tags initialise
     - While ``rst_mem_n`` is low
   * - Core AWREADY, ARREADY, WREADY, CDREADY, CRREADY
     - 0
     - Unchanged
   * - Core BVALID, RVALID, ACVALID
     - 0
     - Unchanged
   * - Status outputs
     - 0
     - Unchanged
   * - ``mem_awvalid``, ``mem_wvalid``, ``mem_arvalid``
     - May finish a burst already started
     - 0
   * - ``mem_rready``, ``mem_bready``
     - Take responses, which are discarded
     - 0

The core ports are ready within 260 ``clk_bus`` cycles after ``rst_bus_n``
rises, and a request can be given in the first cycle that READY is high. The
memory port resumes within 15 ``clk_mem`` cycles after ``rst_mem_n`` rises
for reads and within 21 for writes, counted to ARVALID of the first reissued
read and to the first AWVALID after the release. Both figures hold at any phase
between the clocks, with both at 100 MHz. Each read that is older than the
interrupted reads and has not yet been issued is offered first and adds up
to 3 cycles to the read figure. A write takes longer because its four beats
are read from the writeback buffer and must all reach the memory side before
AWVALID. The memory port reissues the transactions that the reset
interrupted, reads oldest first and writes with the entries of each line in
order. The reissued writes take their turn among the startable writes.
After a bus reset the memory port issues nothing new until all responses to
transactions issued before the reset have arrived. Each reset must last at
least 16 cycles of each clock, and both clocks must run during it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Reads or upgrades of one line from two cores
     - The one accepted first in S1 holds the line until its RACK. The other
       is retried and listed, takes the line by handoff after that RACK, and
       sees its tag writes. Listed cores are served in list order.
   * - Requests to one line in consecutive slots
     - The second compares against the first's entry in S1. A second read
       is retried, and a second write joins the first or queues behind it.
   * - A write, then a read of the same line, from one core
     - The read is accepted after the write and its memory read waits for
       the write. The read returns the written data.
   * - A read of a line while the same core's write of it passes the read
     - Excluded by the one-transaction-per-line rule. If it happens, the
       order is free.
   * - WriteBack crossing a snoop of its line
     - The write is accepted, its core holds the CR until B, and the read
       then takes CD data or waits for the write before reading memory.
       The read returns the written data either way.
   * - A CR with PassDirty whose CD line goes to memory, and a write of its
       line from the same core
     - A write handshaken on AW after the CR is written to memory after the
       CD line. An earlier write is written first when the core holds the CR
       until its B, and otherwise the order is free.
   * - A read and a write of its line accepted after its last CR
     - The order is free: the write may reach memory before the read, which
       then returns its data, or after it. However many writes of the line
       follow, the read is answered within the bound of the specification
       (Latency bounds, Memory reads), and reads of other lines wait for it
       only a few cycles. WriteNoSnoop to a coherently used line is excluded
       by the cores' rules.
   * - Two writes of one line from one core
     - The later joins the earlier's entry when that entry's data are
       complete, it is not started and it has had fewer than 3 joins, and
       is otherwise queued behind it. Either way its bytes win where both
       are strobed.
   * - Writes of one line from two cores
     - Overlapping bytes end in the order the writes were accepted in S1.
   * - A write arriving when the queued write of its line has started
     - It is queued behind, and memory receives the two in order.
   * - A write of a line whose entry is being offered to the memory port
     - The entry takes no join. The write is queued behind and memory
       receives the two in order.
   * - Reads with the same ARID
     - R lines return in acceptance order. Different IDs return in any order.
   * - Writes with the same or different AWIDs
     - B responses return in acceptance order.
   * - Snoops to one core for different lines
     - CRs come in AC order and CDs in CR order.
   * - AR and AW handshake in the same cycle
     - The write is older and is accepted first.
   * - Configuration packet and traffic
     - Requests in flight finish normally. From the boundary at which the
       shadow takes effect, all slots follow the new tables.
   * - Packets from two cores
     - One packet is taken at a time, and the other's data wait for its B.
       Each is checked against the shadow left by the other, and the later
       one's fields win.
   * - Pairing change and outstanding transactions
     - The change waits. Nothing is refused for this. Lines still cached are
       not seen (rule 9).
   * - Error injection and tag writes
     - The mask hits the next port-0 write of the selected bank, whichever
       request issues it.
   * - Snoops while an AC queue is nearly full
     - Every read is retried until each AC queue has at most 2 entries in
       use. The cores are then served as their slots come, in no other
       order. Writes continue.
   * - Memory reset with transactions in flight
     - Interrupted transactions are reissued with the others, reads oldest
       first and writes of one line in order. A reissued read does not wait
       again for writes of its line, whose order with it is free once it
       has been issued.
   * - Bus reset with memory bursts started
     - Started bursts finish at memory and their responses are discarded.
       Writes acknowledged to a core but not yet issued are lost.
   * - Refill through a way whose word is Unknown
     - A refill by that core through that way replaces the word.
