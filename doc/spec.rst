==========================
Autoharp-SBC specification
==========================

Autoharp-SBC is the split-transaction snooping bus controller between the four
cores of a lockstep-capable safety microcontroller and its memory subsystem.
Each core connects through an AMBA ACE slave port (32-bit address, 64-bit data)
and the memory subsystem through one AXI4 master port (64-bit data). The block
is one flat level on sky130hd at 100 MHz, with about 78,000 standard cells and
12 SRAM macros.

Requests and data travel on separate phases. The request phase accepts one
request per cycle and looks each request up in eight duplicate-tag banks
that mirror the cores' L1 data caches. The data phase moves one 32-byte line
(four 64-bit beats) every 4 cycles. Each phase is arbitrated from a separate
slot table. The latency of each core therefore has a bound that you can
compute from the tables (see `Latency bounds`_). What is seen at the pins is
specified in the interface specification. This document specifies the
behaviour behind the pins and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Module
     - Count
     - Function
   * - ``core_port``
     - 4
     - ACE slave of one core. A request queue with one write entry and two
       read entries in arrival order, a write queue of 4 entries from
       acceptance to B, the R output registers, an 8-entry AC queue, CR and
       CD capture, and the data-slot choice for that core.
   * - ``lockstep_compare``
     - 2
     - Compares all inbound signals of cores 0 and 1 (and of cores 2 and 3)
       in each cycle that the pair is enabled and sets a sticky mismatch flag.
   * - ``request_phase``
     - 1
     - Request slot table, the pipeline S0 to S5, the retry rules, the AC
       wait list, the lookup broadcast, tag-write ordering and the per-bank
       counts of valid words.
   * - ``ordering_queue``
     - 1
     - ``OQ_DEPTH`` entries in age order (age matrix). Holds all
       outstanding reads and upgrades by line, compares a new line with all
       entries in S1, and keeps the ordered retry list of each line.
   * - ``writeback_queue``
     - 1
     - ``OQ_DEPTH`` entries for lines on their way to memory, each with 32
       byte strobes. Its addresses are checked in S1 and by the memory-read
       rule.
   * - ``tag_bank``
     - 8
     - One L1 way of one core. Wraps a 256x32 SRAM with the lookup capture
       registers, SEC-DED correction, the tag compare and the forwarding
       registers of its last two writes.
   * - ``snoop_combine``
     - 1
     - Combines the eight bank results in S4, applies the centre forwarding
       rule, and gives the snoop decision and the tag words to write.
   * - ``data_phase``
     - 1
     - Data slot table and the 64-bit crossbar between the core ports and the
       two line buffers. Returns lines out of order by ID.
   * - ``line_buffer``
     - 2
     - Fill buffer and writeback buffer. Each wraps two 512x32 SRAMs as one
       512x64 store of 128 lines with byte masks.
   * - ``memory_port``
     - 1
     - AXI4 master on ``clk_mem`` with asynchronous FIFOs on AR, AW, W, R and
       B, the issue registers and the reset handshakes.
   * - ``config_decoder``
     - 1
     - Decodes packets written to the configuration window, holds the shadow
       and active tables and pairing, the error-injection register and the
       read-back.
   * - wrappers
     -
     - ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``, ``secded_encode``, ``secded_decode``, ``async_fifo``

The fill buffer holds memory fills and snoop data for reads, at line index
equal to the read's OQ index. The writeback buffer holds W data and the data
of snoop writebacks, at line index equal to the WBQ index. A buffer address
is the line index times 4 plus the beat number. Only the first ``OQ_DEPTH``
lines of each buffer are used.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Port 0 (read-write)
     - Port 1 (read)
   * - Duplicate tags
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 8
     - Tag writes from S5 and initialisation
     - Lookups (S1 address, S2 read)
   * - Fill buffer
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - CD beats (first) and memory fill beats
     - R beats to the crossbar
   * - Writeback buffer
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - W beats and snoop-writeback CD beats, through byte masks
     - Beats to the memory port

Both clock pins of each macro are on ``clk_bus``. The port-0 read data of the
macros are unused. The macros come with typical timing only and give read
data after the falling edge. Figures that rest on their timing are
therefore estimates.

Lines, sets and tag words
-------------------------

A line is 32 bytes. The line address is ``addr[31:5]``, the set index
``addr[12:5]`` and the tag ``addr[31:13]``. Bank *b* is 2 x core + way
(T0.0 is bank 0 and T3.1 is bank 7).

.. list-table:: Tag word
   :header-rows: 1

   * - Bits
     - Field
   * - 18:0
     - Tag
   * - 20:19
     - State: 00 Invalid, 01 Shared, 10 Unique, 11 Unknown
   * - 26:21
     - SEC-DED check bits over bits 20:0
   * - 31:27
     - Zero when written, ignored when read

Tag words are written with all four mask bits set. The check bits form
an extended Hamming code. Code positions 1 to 26 hold the data and five check
bits, with check bit *p*\ :sub:`k` at position 2\ :sup:`k` (k = 0 to 4) and data
bits 0 to 20 in ascending order at the remaining positions 3, 5, 6, 7, 9 to
15 and 17 to 26. Check bit *p*\ :sub:`k` is the XOR of the data bits whose
position has bit *k* set, and is stored in word bit 21 + *k*. Word bit 26 is
the XOR of word bits 25:0. On a read, a non-zero syndrome with wrong overall
parity is a single error at the syndrome position (an error in bit 26 alone
gives a zero syndrome), a non-zero syndrome with correct parity is a double
error, and a syndrome above 26 is treated as a double error.

The duplicate tags cannot see a store to a Unique line, because ACE needs no
transaction for it. They therefore treat Shared and Unique as possibly dirty,
and they are a superset of the caches. A line that a tag records may be
absent from the cache, but a cached line always has its tag.

Request pipeline
----------------

The request slot table has 16 entries of 2 bits. A free-running 4-bit count
selects one entry per cycle, and the entry names the core that owns the
cycle. The data slot table also has 16 entries, each owning 4 cycles, indexed
by bits [5:2] of a free-running 6-bit count. Both counts are zero together
once in 64 cycles, at the *boundary*, and both start at zero when the bus
domain leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Stage
     - Cycle after the slot
     - Work
   * - S0
     - 0
     - The slot names core *c*. The request that core *c*'s port presents is
       registered, unless core *c* is the secondary of an enabled pair, its
       previous request is in S1 in this cycle, or it is a write for which
       there is no room (see `Writes`_). The request is not yet removed from
       the port.
   * - S1
     - 1
     - The line is compared with all OQ and WBQ entries and the request is
       accepted or retried in this cycle. An accepted read is given an OQ
       entry, an accepted write joins or allocates a WBQ entry, and the
       request leaves the port at the end of the cycle. The set index is
       driven to port 1 of all eight banks.
   * - S2
     - 2
     - SRAM read. The data leave the macro after the falling edge and are
       captured beside each bank.
   * - S3
     - 3
     - SEC-DED correction, in-bank forwarding, tag compare and state decode
       beside each bank, registered there.
   * - S4
     - 4
     - The eight results cross to the centre, the centre forwarding rule is
       applied, and the snoop decision is made: which cores to snoop, whether
       memory may be read, and the tag words to be written.
   * - S5
     - 5
     - The snoops are loaded into the AC queues of the snooped cores, all tag
       writes of the request are issued on port 0 of their banks, and the
       valid-word counts are updated. ACVALID is at the snooped cores' pins in
       cycle 6.

An entry allocated in S1 is written at the end of that cycle. The next
request's S1 compares against it, and back-to-back requests to one line see
each other. A core does not use a slot while its previous request is in S1,
because S0 cannot yet know whether that request will be retried.

Tag writes
~~~~~~~~~~

The tag words that a request changes are written in its S5, for the
requester's way and for the snooped holders, in request order. Nothing is
written when a CR arrives, because a late CR could otherwise overwrite the
word of a newer refill. A word with a single-bit error is written back corrected in the
same S5 unless that request writes the bank anyway. A word with a double error
is written as the raw tag bits with state Unknown and fresh check bits.

Lookup forwarding
~~~~~~~~~~~~~~~~~

The 1rw1r macro gives undefined read data when both ports address one word
in a cycle, and a write issued in S5 in cycle *v* is registered by the macro
at the end of *v* and written during *v* + 1. A request Y in S1 in cycle *u*
reads the SRAM in *u* + 1. It reads a stale or undefined word for each
write issued in cycle *u* or later. These writes are forwarded as follows.

.. list-table::
   :header-rows: 1

   * - Write issued in
     - Request that issued it
     - Where it is forwarded
   * - *u*, *u* + 1, *u* + 2
     - 4, 3 or 2 requests ahead of Y
     - In the bank in S3. The bank keeps its last two port-0 writes and sees
       the current one, and replaces the read word when bank and set match.
   * - *u* + 3
     - The request directly ahead of Y
     - At the centre in S4. ``snoop_combine`` compares that request's S5
       writes (bank, set, word) with Y's set and re-evaluates the result of
       each matching bank for Y.

When several writes match, the newest wins.

Valid-word counts
~~~~~~~~~~~~~~~~~

Each bank has a 9-bit count of its words that are not Invalid. S5 increments
it for a write that turns an Invalid word into any other state and decrements
it for the reverse, using the corrected old word as seen by the request.
When the old word had a double error, it is counted as Invalid. The count
can then be too high but not too low. The counts saturate at 0 and 511.
Initialisation sets them to zero. Their only use is the pairing rule in
`Configuration`_.

Transactions
------------

The requester is core *r* using way *w* (``aruser[0]`` or ``awuser[0]``),
with set *s* and tag *t*. A *holder* is a bank of another core whose word at
*s* is valid with tag *t*, or is Unknown. The requester's banks are not
snooped. The encodings and what other requests receive are listed in
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 22 16 10 10

   * - Request
     - Snoop to holders (ACSNOOP)
     - Holders after
     - Requester's word after
     - Data from
     - RRESP[3]
     - RRESP[2]
   * - ReadNoSnoop
     - none
     - unchanged
     - unchanged
     - memory
     - 0
     - 0
   * - ReadOnce
     - ReadOnce (0000)
     - unchanged
     - unchanged
     - CD, else memory
     - 0
     - 0
   * - ReadShared
     - ReadShared (0001)
     - Shared
     - {t, Shared} if there is a holder, else {t, Unique}
     - CD, else memory
     - OR of CRRESP[3]
     - CD PassDirty
   * - ReadClean
     - ReadClean (0010)
     - Shared
     - as ReadShared
     - CD, else memory
     - OR of CRRESP[3]
     - 0
   * - ReadUnique
     - ReadUnique (0111)
     - Invalid
     - {t, Unique}
     - CD, else memory
     - 0
     - CD PassDirty
   * - CleanUnique
     - CleanInvalid (1001)
     - Invalid
     - {t, Unique}
     - none (one beat)
     - 0
     - 0
   * - MakeUnique
     - MakeInvalid (1101)
     - Invalid
     - {t, Unique}
     - none (one beat)
     - 0
     - 0
   * - WriteBack
     - none
     - unchanged
     - Invalid
     - W to memory
     -
     -
   * - WriteClean
     - none
     - unchanged
     - {t, Unique} if the word was Invalid or Unknown, else {t, old state}
     - W to memory
     -
     -
   * - Evict
     - none
     - unchanged
     - Invalid
     - none
     -
     -
   * - WriteNoSnoop
     - none
     - unchanged
     - unchanged
     - W to memory
     -
     -

The following rules complete the table.

- A holder word in state Unknown is snooped but is not rewritten by another
  core's request. Only core *r*'s own WriteBack, WriteClean, Evict or refill
  through that way replaces it.
- Holders of a ReadShared or ReadClean are written Shared even when a holder
  then answers IsShared = 0.
- RRESP[3] is 0 for ReadShared and ReadClean when there is no holder.
- RRESP[2] is 1 only for ReadShared and ReadUnique whose data came from a CD
  with CRRESP[2] = 1. For ReadOnce, ReadClean and CleanUnique, a CR with
  PassDirty = 1 makes the controller write that CD line to memory itself. This
  snoop writeback takes a WBQ entry with all 32 strobes set, allocated when
  the CR arrives, and the requester receives PassDirty = 0.
- A CR with PassDirty = 1 and DataTransfer = 0 is ignored apart from the
  protocol-error count.
- A CR with CRRESP[1] (Error) = 1 makes the requester's RRESP[1:0] SLVERR.
  CRRESP[4] (WasUnique) is not used.
- When a memory read returns an error, RRESP[1:0] on each beat of the line is
  the most severe response among its beats (DECERR above SLVERR above OKAY).
- Memory is read for a data-carrying read exactly when no CR of it carried
  data or nothing was snooped. With an Unknown holder the core is snooped
  first, and memory is read only when its CR carries no data.
- Reads of the configuration window and refused reads snoop nothing, write
  no tag and read no memory. They take an OQ entry for ID order and RACK, but
  their line is not compared, and they are ready in S5.

Retry and ordering rules
------------------------

Core port order
~~~~~~~~~~~~~~~

The request queue of each core holds one write and two reads in arrival
order. AWREADY is high while the write entry is free and ARREADY while a read
entry is free. When AR and AW handshake in the same cycle, the write counts as
older. S0 is offered the write entry when it is valid, even ahead of older
waiting reads, and otherwise the oldest read, provided no write older than that
read is queued. A read therefore never passes an older write, and waiting
reads cannot fill the entry that a write needs. Without that entry, a core
whose WriteBack is needed to answer a snoop could deadlock all cores.

Read retry rules
~~~~~~~~~~~~~~~~

Only reads and upgrades are retried. A retried request stays at the head of
its core's reads and is presented again at a later slot. S1 retries a read
when any of these rules applies.

1. **Line conflict.** Its line matches a valid OQ entry, including one in
   handoff whose list head is another core. The core is appended to that
   entry's retry list if it is not in it already, whatever the other rules
   say. Window reads and refused reads skip this rule.
2. **AC level.** (a) Some core's AC queue has fewer than 6 free entries, or
   (b) the AC wait list is not empty and its head is another core.
3. **OQ space.** The core has used its ``OQ_DEPTH/8`` reserved entries and
   the common pool of ``OQ_DEPTH/2`` entries is empty.
4. **Snoop-writeback room.** It is a ReadOnce, ReadClean or CleanUnique, and
   neither a reserved WBQ entry of the core nor two pool WBQ entries are
   free beyond the reservations.

An AC queue entry is in use from S5 until its CR arrives, or until the last
CD beat when the CR carried data. A read passes rule 2a only while each queue
has at most 2 entries in use, and at most 5 more can then arrive from the
requests in S1 to S5. The queue of 8 cannot overflow. A core whose read is retried by rule
2 is appended to the AC wait list if it is not in it. The head leaves the list
when its read is accepted, and also at any slot of its core that does not end
with its read retried by rule 2a alone. A head that leaves and is retried by
rule 2 in the same slot goes to the tail. While the head's read waits for the
level, no other core can add a snoop. The queues drain and the head is
served. The list is what keeps rule 2 from starving one core.

A read of a line that has a WBQ entry is accepted normally. The memory-read
rule below makes it wait.

Handoff
~~~~~~~

When an OQ entry with a non-empty retry list frees (at RACK), it stays valid
in *handoff* state, holding the line and the list. Only a read of the list's
head core for that line can take it, and that read re-allocates the entry in
place with the rest of the list. Other reads of the line are retried by
rule 1. The head's read is still subject to rules 2 to 4, and the entry waits
in handoff until it passes them.

Reservations
~~~~~~~~~~~~

Each core has ``OQ_DEPTH/8`` OQ entries reserved, and the other
``OQ_DEPTH/2`` form a common pool. A new entry is charged to the core's
reserved entries first and then to the pool. An entry in handoff stays
charged to the core that held it until the head takes it, when the charge
moves to the head (reserved first, then pool, else rule 3).

The WBQ is divided the same way, with ``OQ_DEPTH/8`` entries reserved per core
and ``OQ_DEPTH/2`` in the pool. An entry is charged to the writing core, or
for a snoop writeback to the core whose read it serves. Each ReadOnce, ReadClean
or CleanUnique reserves one WBQ entry, charged like an entry, from S1 until
its last CR is in, and turns the reservation into an entry only if a CR passes dirty data. The
"two pool entries" in rule 4 and in the write check cover the request in S1
in the same cycle, which can take one entry after the check was made. Both
reservations follow the credit scheme of "NOC: Networks on Chip SoC
Interconnection Structures", section Flow Control Schemes (flow control with
resource reservation).

Writes
~~~~~~

WriteBack, WriteClean, Evict, WriteNoSnoop and configuration writes are never
retried. A core holds its CR for a line while its own WriteBack or WriteClean
of that line is in progress, and a retried write would deadlock against the
snoop. S0 takes a write only when the core's write queue has a free entry and,
for WriteBack, WriteClean and WriteNoSnoop, a reserved WBQ entry of the core
or two pool entries are free beyond the reservations. Otherwise the slot is
not used.

In S1 a WriteBack, WriteClean or WriteNoSnoop *joins* the newest WBQ entry of
its line when that entry is not started, has taken fewer than 3 joins, and
all writes still waiting for data in it come from the joining write's core.
Otherwise
it allocates a new entry, which is *queued behind* the older entries of the
line. The same-core condition keeps the data of overlapping bytes in S1
order, because one core's W lines arrive in its acceptance order. The join
limit keeps an entry from being held back without end. Evict and
configuration writes take no WBQ entry.

An entry holds its line address, 32 strobes, a count of joined writes whose
data is not yet in, and the flags started, issued, done and snoop writeback.
It is *startable* when its pending count is zero, it is not started, and no
older entry of its line is valid. It is *started* once the memory port has
read its first beat from the buffer. When a join and a start fall in one
cycle, the join wins and the start waits. Join data overwrite older bytes in
the buffer through the byte masks and OR their strobes into the entry when
they are written. The memory port starts the oldest startable entry and
sends ``mem_wstrb`` from the stored strobes. The entry frees at the memory's
B.

Memory-read rule
~~~~~~~~~~~~~~~~

A memory read of a line is issued only when all of these hold.

a. All CRs of the request are in. A request that snoops nothing passes this
   in S5.
b. No WBQ entry that was valid for the line when (a) first held is still
   valid.
c. The AR FIFO has room.

Rule (b) covers a WriteBack that crosses the read's snoop. The crossing
WriteBack is accepted before its core answers the snoop and is therefore in
the WBQ when the last CR arrives. Writes accepted later are not waited for, which
keeps a stream of writes to one line from holding a read back. The memory
port issues eligible reads oldest first.

Data phase
----------

In the data slot of core *c*, exactly one line transfer of core *c* is
served. It is chosen in the cycle before the slot starts, in the order CD
(oldest owed CD), W (oldest accepted write awaiting data), then R (oldest
ready read whose older reads with the same ID are done). Each core port
counts, for W and for R, the consecutive slots of the core in which a
transfer of that kind was waiting and was not served. A kind whose count has
reached 2 goes ahead of CD, W before R when both have. A transfer that a core
left unfinished continues first in the core's next slot.

For a slot that starts in cycle *s*, WREADY or CDREADY is high in cycles *s*
to *s* + 3, and R beats are at the pins in cycles *s* + 2 to *s* + 5. A
dataless response (CleanUnique, MakeUnique, refused dataless request) uses a
slot for its single beat. A refused read with ARLEN + 1 beats sends 4 beats
per slot. The fill buffer's port 0 takes CD beats ahead of memory fill beats.
A CD for a snoop writeback is written to the writeback buffer, and also to
the fill buffer when the requester needs the data.

Memory port
-----------

The memory port moves whole lines as INCR bursts of four 64-bit beats with
IDs equal to the OQ index (reads) or the WBQ index (writes). The asynchronous
FIFOs use Gray pointers through ``sync_cell`` and have these depths: AR 4,
AW 4, W 8 beats, R 8 beats, B 4. Before it raises ARVALID or AWVALID, the
memory side copies the burst into issue registers that only ``rst_mem_n``
clears. There is one read issue register and two write issue sets (address
and four beats each) used alternately. The memory side loads one write burst
while it sends another. A write burst is started only when AW and
all four W beats are on the memory side. A burst counts as started once its
issue registers are loaded. R beats of different IDs may interleave, and a
beat count is kept per OQ entry.

Latency bounds
--------------

The bounds follow from the slot tables and the rules above. TDM scheduling is
chosen because a static schedule makes bandwidth and latency guarantees easy
to state ("NOC: Networks on Chip SoC Interconnection Structures", section
Switching Strategies, virtual circuit switching). A slot whose core has
nothing to send is lost, as noted for TDM arbitration in "Design and
Implementation of Packet Switched NoC Fabric Using YX Algorithm", section IV,
item 4.

.. list-table:: Quantities
   :header-rows: 1
   :widths: 10 60 30

   * - Symbol
     - Meaning
     - Reset tables, assumed figures
   * - G\ :sub:`c`
     - Longest distance in cycles between consecutive request slots of core
       *c*, cyclically over 16 entries
     - 4
   * - D\ :sub:`c`
     - Longest distance in cycles between consecutive data-slot starts of
       core *c* (a multiple of 4, at most 64)
     - 16
   * - A
     - Longest time a core takes to accept an AC that is at its pins
     - 2 (assumed)
   * - C
     - Longest time from an AC handshake to its CR
     - 8 (assumed)
   * - K
     - Longest time from the last R beat to RACK
     - 2 (assumed)
   * - L
     - Memory latency in ``clk_mem`` cycles from the AR or AW handshake to
       RLAST or B, with nothing queued ahead
     - 20 (assumed)

The bounds rest on these assumptions about the cores and the memory. The
cores keep RREADY and BREADY high, give WVALID and CDVALID in each cycle
that WREADY or CDREADY is high, answer each snoop within A + C without
waiting for CDREADY or for their own reads, and hold a CR only for their own
WriteBack or WriteClean of the line. The memory takes a burst on each channel
every 4 cycles and answers within L. A crossing costs at most 4 cycles each
way. ``clk_bus`` and ``clk_mem`` both run at 100 MHz, and cycles of the two
clocks are added directly.

Snoop issue
~~~~~~~~~~~

The snoop decision is loaded into the AC queue in S5 and ACVALID is at the
pins in cycle 6 after the slot, which meets the requirement of 6 cycles.
The derivation is the stage table. Moving the combine into S4 with the
decision, and loading the AC queues directly from S5 with ACVALID driven from
the queue's head register, leaves no stage to spare. When the snooped core
still has older ACs to accept, each of them adds at most A.

Data-phase bound
~~~~~~~~~~~~~~~~

A ready line that is the core's oldest eligible R waits at most D\ :sub:`c`
for the next choice. Under the counting rule it can be passed over by at most
two CDs and one aged W. It is chosen within four slots of its core, and
its last beat is at the pins 5 cycles after that slot starts.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bound
     - Reset tables
   * - R, ready line, nothing else waiting in the core
     - D\ :sub:`c` + 5 from ready to last beat
     - 21
   * - R, ready line, worst case
     - 4 D\ :sub:`c` + 5
     - 69
   * - W, oldest write of the core
     - 3 D\ :sub:`c` + 3 from acceptance to last beat
     - 51
   * - CD, with *j* older CDs owed by the core
     - (2 *j* + 3) D\ :sub:`c` + 3 from the CR
     - 51 for *j* = 0

Each further ready R line of the same core ahead of it adds one slot of that
core (D\ :sub:`c`).

Request acceptance
~~~~~~~~~~~~~~~~~~

A request at the head of its core's queue is registered in S0 at the core's
next slot, at most G\ :sub:`c` − 1 cycles later, and is accepted at the end of
S1. With no retry, the bound is G\ :sub:`c` cycles (4 with the reset tables).
Each retry costs one more slot distance. The retries are bounded as follows.

*Line conflict.* The holding time H of a line runs from the read's S1 to the
cycle after its RACK:

  H = 5 + A + C + max(T\ :sub:`CD` + 1, T\ :sub:`X` + T\ :sub:`M`) + T\ :sub:`R` + K + 1

where T\ :sub:`CD` = 3 D + 3 is the CD bound, T\ :sub:`X` = (3 D + 3) + (L + 12)
is the wait for a crossing write's data and memory write, T\ :sub:`M` = L + 12 is
the memory read path and T\ :sub:`R` = 4 D + 5. With the reset tables and the
assumed figures, H = 5 + 2 + 8 + 115 + 69 + 2 + 1 = 202 cycles. A core on the
retry list has at most the holder and two listed cores ahead of it. Each of
them holds the line for at most H after taking it at its next slot. The
wait is therefore at most 3 (H + G) = 618 cycles.

*AC level.* When rule 2a trips, at most five entries of the fullest queue
must finish. That takes at most T\ :sub:`D` = 5 + A + C + 11 D + 3 = 194
cycles, because a core serves at least two CDs in any four of its slots.
Each head of the AC wait list therefore holds it for at most T\ :sub:`D` +
G = 198 cycles, and a core with three heads ahead of it waits at most
4 x 198 = 792 cycles.

*Space.* Rules 3 and 4 and the write check cannot block a core that still
has a free reserved entry, and its reserved entries free when its own
transactions finish. The bound below assumes the core has fewer than ``OQ_DEPTH/8`` reads and
``OQ_DEPTH/8`` WBQ entries outstanding and fewer than 4 writes unfinished.
Otherwise add the time for its oldest transaction of that kind to finish.

A read can meet the AC wait list, then a line conflict, then the wait list
again at the handoff. Its acceptance bound is

  G + 2 x 792 + 618 = 2,206 cycles (about 22 us)

with the reset tables and the assumed figures, and a write's is G = 4 cycles.
The random test checks each request against this bound, computed from the
A, C, K and L of its core and memory models. Each burst queued ahead of a
memory access adds 4 cycles to L, and each CD owed ahead adds 2 D to
T\ :sub:`CD`.

Configuration
-------------

Writes from any core port to the window 0xFFFF_F000 to 0xFFFF_FFFF are
configuration packets. They do not reach memory, touch no tag and snoop
nothing. Reads of the window return the read-back. The packet is the line
written to offset 0x000. Its beat 0 carries the request and data slot tables
and its beat 1 the two pairing enables, and a field is written only when all
its bytes are strobed. Offset 0x020 is the error-injection register. The bit
layout is in the interface specification, section Configuration window.

A packet updates shadow copies of the tables and pairing when it is decoded,
after its last W beat. If the resulting shadow leaves a core that is not the
secondary of an enabled pair without at least one request slot and one data
slot, the packet is refused with SLVERR and the shadow is unchanged. Packets
are decoded in the order their data complete, and each is checked against the
shadow left by the one before.

Shadow tables and pairing take effect together at the first boundary at which
both of these hold for each pair whose enable changes.

- Neither core of the pair has an outstanding transaction or an AC queue
  entry in use. A read is outstanding until its RACK, a write until its B
  handshake and WACK.
- The valid-word counts of all four banks of the pair are zero.

The second condition means that software must clean and invalidate both
caches of a pair before it pairs or unpairs them. Without it, a core leaving
a pair would keep cached lines that no tag records, because the secondary's
tags are not written while paired. The controller refuses nothing for this
and delays the change until the caches are empty. A word left Unknown by a
double error counts as valid, and a pending change of that pair can wait until
the word is replaced or until a bus reset. Software sees a pending change in
the read-back. When no pairing changes, the tables take effect at the next
boundary. Reset gives both tables the order 0, 1, 2, 3 repeated and no
pairing.

Lockstep
--------

In pair *p* (cores 2 *p* and 2 *p* + 1) the even core is the primary. While
the pair is enabled, the odd core's port logic is idle and its slots are not
used. All inbound signals of the odd core are compared with the primary's in
each cycle, and any difference sets ``status_lockstep_mismatch[p]`` within 3
cycles. The flag stays set until ``rst_bus_n``. Both cores receive the
primary's outputs, READY signals included. Comparison starts at the boundary
at which the pairing takes effect and stops at the boundary at which it is
removed.

ECC and error injection
-----------------------

S3 decodes each looked-up word. A single error is corrected, the corrected
word is used, the word is written back corrected in S5 and
``status_tag_corrected`` is set. A double error makes the word Unknown for
that request, S5 writes it as the raw tag with state Unknown and fresh check
bits, and ``status_tag_uncorrectable`` is set. Both flags are sticky until
``rst_bus_n``. An Unknown word matches any tag. Its core is then snooped, and
memory is read when the snoop brings no data. Only a transaction of its core
through that way replaces it, because writing another core's result over it
could drop the only record of a dirty line.

A write to window offset 0x020 arms a one-shot error. The XOR mask in beat 0
bits [58:32] is applied to the next port-0 write of the selected bank after
the check bits are computed, and the arm bit then clears. A mask with one bit
set produces a single error at the next lookup of that word, and a mask with
two bits set a double error. Initialisation writes are port-0 writes and can
be hit. The valid-word count uses the intended word.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released
through ``reset_sync``. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Behaviour
   * - ``rst_bus_n`` alone
     - All outstanding transactions are dropped, including writes already
       acknowledged to a core but not yet in memory. The bus side holds its
       FIFO pointers and sends a reset request to ``clk_mem``. The memory
       side finishes the issue-register load in progress, stops loading,
       clears its FIFO pointers and acknowledges. The bus side clears its
       FIFO pointers only when the acknowledge arrives. The memory side
       finishes the bursts it has started, discards all responses to
       transactions issued before the reset, and takes no new transaction from
       the FIFOs until all those responses have arrived. After release, the
       bus side writes all eight banks Invalid (256 cycles), and the core
       ports become ready.
   * - ``rst_mem_n`` alone
     - All transactions in flight on the memory port are lost and the memory
       side is cleared, issue registers included. The bus side sees the
       synchronized reset, stops using the FIFOs, clears its pointers, marks
       issued reads without their last beat and started writes without
       their B as not issued, and acknowledges. Once the memory side is
       out of reset and has seen the acknowledge, the bus side issues those
       transactions again in age order. The core ports stay ready.
   * - Both
     - Everything is cleared. Nothing is replayed and nothing is discarded.
       If one reset is released first, the single-reset rule of the other
       applies for the remaining time.

The bus-reset handshake exists because clearing the write pointers while
the memory side is loading issue registers could corrupt them. The memory side
holds new transactions after a bus reset because the memory may complete a
write issued before the reset after a newer write of the same line, whose ID
differs. Holding them also keeps a late response from being taken for a new
transaction with the same ID.

The minimum length of either reset is 16 cycles of each clock (160 ns at
100 MHz). The bus-reset handshake needs at most 8 ``clk_mem`` cycles (3 to
synchronize the request, 4 to finish a load, 1 to acknowledge) and 4
``clk_bus`` cycles (3 to synchronize the acknowledge, 1 to clear), 12 in
all. The memory-reset handshake needs at most 6 ``clk_bus`` cycles before
the memory side may leave reset. A ``reset_sync`` needs 2 cycles. The core
ports are ready at most 260 ``clk_bus`` cycles after ``rst_bus_n`` rises (2
to synchronize, 256 to initialise the tags, 2 to raise READY). The memory
port is ready at most 8 ``clk_mem`` cycles after ``rst_mem_n`` rises.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk_bus``
     - 100 MHz
     - 25 MHz
     - Everything except the memory side of the memory port
   * - ``clk_mem``
     - 100 MHz, asynchronous to ``clk_bus``
     - 25 MHz
     - Memory side of the FIFOs, the issue registers and the AXI4 master

``clk_bus`` and ``clk_mem`` cross only through the FIFOs and the two
reset handshakes, all behind ``sync_cell``. Register groups that share an
enable (OQ entries, WBQ entries, AC queue entries, configuration tables,
issue registers) are gated through ``clock_gate``
(sky130_fd_sc_hd__sdlclkp_1), whose test enable is ``scan_en``. No other
logic sits on a clock path. Mode ``shift`` holds ``scan_en`` and
``test_mode`` at 1 and mode ``func`` holds both at 0. ``test_mode`` makes
each ``reset_sync`` pass its reset pin straight through for the tester, and
holds the chip selects of all macros inactive.

Clock plan
~~~~~~~~~~

``clk_bus`` enters at the north centre and runs down a trunk in the middle
channel to a root buffer at the centre of the central band. Branches run from
there to the leaf regions and the macro clock pins. The insertion delay must
stay at or below 4.0 ns at ss_100C_1v60 to match the cores' trees. A repeated
clock wire costs 0.8 to 0.9 ns per mm at that corner. The longest paths, with
Manhattan lengths from the clock pin through the root, are WB.hi clk0 at
3.08 mm, the corner of the core 1 column at 3.05 mm and FB.lo clk1 at
3.01 mm. In R0, FB.lo clk0 would be at 3.41 mm, which the MY orientation
avoids.

.. list-table:: ``clk_bus`` latency budget at ss_100C_1v60
   :header-rows: 1

   * - Segment
     - Longest length
     - Estimate
     - Budget
   * - Trunk, clock pin to root
     - 0.69 mm
     - 0.55 to 0.62 ns
     - 0.65 ns
   * - Branches, root to leaf region or macro
     - 2.39 mm
     - 1.91 to 2.15 ns
     - 2.20 ns
   * - Gate (sdlclkp_1 driving one leaf buffer)
     -
     - 0.31 to 0.40 ns
     - 0.40 ns
   * - Leaves (clkbuf, at most 24 flip-flops within 100 um)
     - 0.1 mm
     - 0.33 to 0.42 ns
     - 0.45 ns
   * - Total to a flip-flop
     -
     -
     - 3.70 ns, 0.30 ns in reserve
   * - Total to a macro pin (a final clkbuf of 0.25 ns instead of gate and leaf)
     -
     -
     - 3.10 ns

The first tree is checked against each line of this budget, and the
clock-tree insertion check fails when any ``clk_bus`` sink is later than
4.0 ns. The gate and leaf estimates come from the library tables at an input
slew of 0.22 ns. Only clock gates and clkbuf and clkinv cells of drive 2 to
8 are used in the tree.

``clk_mem`` enters beside ``clk_bus``, runs down the middle channels (2.06 mm,
1.65 to 1.85 ns) to the south band and branches over the memory-port logic
(at most 0.8 mm, 0.72 ns), then through gates and leaves (0.85 ns). Its
insertion delay is planned at 3.5 ns or less. It has no cap from the
specification, because the memory port's I/O delays are counted from the
mean clock arrival at the registers.

Floorplan
---------

The outline is derived from the buffer row and the starting utilization.

.. list-table:: Derivation
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Macro area
     - 8 x 479.78 x 397.5 + 4 x 683.1 x 416.54 um2 = 2.664 mm2
   * - Cell area after scan and taps (estimate)
     - 0.80 mm2
   * - Core area at 55 %
     - (2.664 + 0.80) / 0.55 = 6.298 mm2
   * - Core width from the buffer row
     - 4 x 683.1 + 3 x 60.26 + 2 x 40.02 = 2,993.22 um (6,507 sites)
   * - Core height
     - 6.298 mm2 / 2.993 mm = 2,104.1 um, rounded up to 774 rows =
       2,105.28 um
   * - Core area and utilization
     - 6.302 mm2, 54.97 %
   * - Aspect
     - 1.42 : 1
   * - Die
     - Core plus 10.12 um west and east and 10.88 um south and north:
       3,013.46 x 2,127.04 um

The channels are 60.26 um (131 sites), the smallest site multiple of at least
60 um, and the end margins 40.02 um (87 sites). The macro widths are whole
site multiples. Starting utilization is measured after scan-flop replacement
and tap insertion, before placement. The outline is fixed from the first
synthesis at RTL freeze with the same rule, and only the height changes.

From south to north the core holds these bands (core coordinates, y in um).

.. list-table::
   :header-rows: 1

   * - Band
     - y from
     - y to
     - Contents
   * - South band
     - 0
     - 119.68
     - Memory port, FIFOs, ``clk_mem`` domain, between x = 700 and 2,300
   * - Buffer row
     - 119.68
     - 536.22
     - FB.lo, FB.hi, WB.lo, WB.hi
   * - Data-phase band
     - 536.22
     - 826.88
     - Crossbar, data slot table, buffer control
   * - Bottom tag row
     - 826.88
     - 1,224.38
     - T1.0, T1.1, T3.0, T3.1 in R0
   * - Central band
     - 1,224.38
     - 1,626.56
     - Request pipeline, OQ, WBQ, snoop combine, configuration, clock root
   * - Top tag row
     - 1,626.56
     - 2,024.06
     - T0.0, T0.1, T2.0, T2.1 in MX
   * - North band
     - 2,024.06
     - 2,105.28
     - North pins, clock trunk, top banks' write drivers (81.22 um)

The core ports sit in columns 446.66 um wide on the west edge (core 0 above
core 1) and the east edge (core 2 above core 3), from the top of the buffer
row to the north band. The south band is wider than the 40 um margin
because the memory-port logic (about 0.085 mm2) sits there, under the
buffers' memory-side faces.

.. list-table:: Macro placement (lower-left corner of the placed outline)
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
     - Faces
   * - FB.lo
     - 40.02
     - 119.68
     - MY
     - Write port south to the memory port, dout1 north to the crossbar,
       clk0 on the east face
   * - FB.hi
     - 783.38
     - 119.68
     - R0
     - As FB.lo, clk0 on the west face
   * - WB.lo
     - 1,526.74
     - 119.68
     - MX
     - Write port north to the crossbar, dout1 south to the memory port
   * - WB.hi
     - 2,270.10
     - 119.68
     - R180
     - As WB.lo, clk1 at the west end of the south face
   * - T0.0, T0.1, T2.0, T2.1
     - 446.66, 986.70, 1,526.74, 2,066.78
     - 1,626.56
     - MX
     - dout1 south to the central band, port 0 north to the north band
   * - T1.0, T1.1, T3.0, T3.1
     - 446.66, 986.70, 1,526.74, 2,066.78
     - 826.88
     - R0
     - dout1 north to the central band, port 0 south to the data-phase band

Both macros have signal pins on all four faces. On the 256x32, din0, wmask0,
clk0, addr0[0] and addr1[7:4] share the south face with port 0, addr0[7:1],
csb0 and web0 are on the west face, and csb1 and addr1[3:1] on the east face.
Each macro therefore has a channel of at least 60 um on each side, stands at
least 40 um from the core edge, and has a placement halo of 10 um. The rest
of each channel holds cells and taps. The middle channels of the two tag
rows and the buffer row line up at x = 1,466.48 to 1,526.74 and carry both
clock trunks. Each bank lies within about 1.0 mm (Manhattan) of the centre of
the central band, which lets the S1 broadcast and the S4 result each take
one cycle.
The floorplan script finds the macros by query and computes these places
from their LEF sizes.

.. list-table:: Pin edges
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Layer
   * - ``core0_*`` (410)
     - West
     - y = 1,275 to 2,014 um
     - met3
   * - ``core1_*`` (410)
     - West
     - y = 546 to 1,266 um
     - met3
   * - ``core2_*`` (410)
     - East
     - y = 1,275 to 2,014 um
     - met3
   * - ``core3_*`` (410)
     - East
     - y = 546 to 1,266 um
     - met3
   * - ``mem_r*`` (76)
     - South
     - Under the fill buffer
     - met2
   * - ``mem_ar*``, ``mem_b*`` (73)
     - South
     - Middle
     - met2
   * - ``mem_aw*``, ``mem_w*`` (137)
     - South
     - Under the writeback buffer
     - met2
   * - Clocks, resets, test, status (42)
     - North
     - Centre, clocks at x = 1,496.61 um
     - met2

Core-port pins are grouped by channel, in the order AW, W, B, AR, R, AC, CR,
CD from north to south. Signals route on met1 to met4.

Power grid
----------

The grid has met1 rails on each row, met4 vertical straps and met5
horizontal straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Notes
   * - met1
     - 0.48 um
     - 2.72 um (rows)
     - Standard-cell rails
   * - met4
     - 1.6 um
     - 150 um, VDD and VSS 75 um apart
     - Cut at the macro halos
   * - met5
     - 3.2 um
     - 100 um, VDD and VSS 50 um apart
     - Die edge to die edge, over the macros

Over each macro the met5 straps form the macro's grid and drop via4 onto its
met4 supply bars, which lie along its west and east faces. The supplies are
fed at both ends of each met5 strap, on the west and east die edges, where
the abutting grids meet it.

The static IR drop must stay within 3 % per rail (54 mV). The estimate uses
6 mW per 256x32 macro and 9 mW per 512x32 macro (84 mW) and about 60 mW of
logic, to be replaced by the sustained workload's activity. A met5 strap
(26.8 ohm end to end) fed at both ends drops I x R / 8 under a uniform load.

.. list-table:: IR budget per rail
   :header-rows: 1

   * - Segment
     - Estimate
     - Budget
   * - met5, strap over the buffer row (5.9 mA)
     - 21 mV
     - 30 mV
   * - met5, strap over a tag row (5.1 mA)
     - 20 mV
     - (same)
   * - met4, 100 um between met5 straps
     - 0.1 mV
     - 6 mV
   * - Via stacks
     - 2 mV
     - 6 mV
   * - met1 rails, 150 um between met4 straps
     - 0.1 mV
     - 4 mV
   * - Reserve
     -
     - 8 mV
   * - Total
     - 23 mV
     - 54 mV

The drop is measured from the strap ends. The chip grid's drop to those ends
adds to it, and the chip's limit must leave this block its 3 %.

Scan
----

Each flip-flop is a scan flop on one of 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``). Each chain stays on one clock and is stitched by
location, and latches are excluded. Chains of one clock are within 10 % of
each other in length. The number of ``clk_mem`` chains *k* is set at RTL
freeze as the value that gives the shortest longest chain, max(F\ :sub:`mem`
/ *k*, F\ :sub:`bus` / (16 − *k*)), with *k* at least 1. With about 1,000
``clk_mem`` flops and 8,300 to 13,600 ``clk_bus`` flops this gives two ``clk_mem``
chains. The RTL drives ``scan_out`` to 0 and the layout connects
it. Shift runs at 25 MHz on both clocks.

.. list-table:: Scan chains at RTL freeze
   :header-rows: 1

   * - Clock
     - Flip-flops
     - Chains
     - Longest chain
   * - ``clk_bus``
     - open
     - open
     - open
   * - ``clk_mem``
     - open
     - open
     - open

The entries marked open are filled from the first synthesis.

Sizing parameter
----------------

``OQ_DEPTH`` sets the OQ and WBQ depth. It is a multiple of 8 from 24 to 80,
planned at 64. At full line rate each entry hides 4 cycles of memory latency,
so 64 entries hide 256 cycles. The estimate is about 78,000 cells at 64 and
51,000 at 24. After the first synthesis, ``OQ_DEPTH`` is set to the value
whose cell count is nearest 78,000, and the outline height and scan chains
are derived again. All other sizes are fixed.

.. list-table:: First synthesis
   :header-rows: 1

   * - ``OQ_DEPTH``
     - Cells
     - Cell area (mm2)
     - ``clk_bus`` flops
     - ``clk_mem`` flops
   * - 64
     - open
     - open
     - open
     - open
   * - chosen value
     - open
     - open
     - open
     - open

The entries marked open are filled from the synthesis report.

Model checking
--------------

Two Murphi models check the protocol before the RTL is written, and
``make model`` runs them. The message model has two cores, two lines and
memory, and treats any message that a state does not expect as an error. The
pipeline model steps S0 to S5 cycle by cycle with the OQ, WBQ, duplicate tags,
retry lists, AC wait list, handoff and forwarding as stated here, and with
only the stalls and bypasses stated here. Both check ownership, data, order
and deadlock. Each counterexample becomes a bench test. What each model
leaves out to stay under five minutes is recorded with its results.
