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
(four 64-bit beats) every 4 cycles. Each phase is arbitrated from its own
slot table, so you can compute a latency bound for each core from the tables
(see `Latency bounds`_). What you see at the pins is specified in the
interface specification. This document specifies the behaviour behind the
pins and the physical plan.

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
       read entries in arrival order, the R output registers, an 8-entry AC
       queue, CR and CD capture, and a B queue of 4 entries.
   * - ``lockstep_compare``
     - 2
     - Compares all inbound signals of cores 0 and 1 (and of cores 2 and 3)
       in each cycle that the pair is enabled and sets a sticky mismatch flag.
   * - ``request_phase``
     - 1
     - Request slot table, the pipeline S0 to S5, the write admission in S0,
       retry rules 2 and 4, and the lookup broadcast.
   * - ``ordering_queue``
     - 1
     - ``OQ_DEPTH`` entries in age order (age matrix). Holds every
       outstanding read by line, compares a new line with all entries in S1,
       keeps the retry lists and the per-core reservations, and offers
       memory reads and ready lines.
   * - ``writeback_queue``
     - 1
     - ``OQ_DEPTH`` entries for lines on their way to memory, each with 32
       byte strobes, the room count and the probe of the memory-read rule.
   * - ``tag_bank``
     - 8
     - One L1 way of one core. Wraps a 256x32 SRAM with the lookup capture
       registers, SEC-DED correction, the tag compare, the forwarding
       registers and the error-injection mask.
   * - ``snoop_combine``
     - 1
     - Combines the eight bank results in S4, applies the centre forwarding
       rule, gives the snoop decision and the tag words to write, keeps the
       valid-word counts, and matches each CR to its snoop.
   * - ``data_phase``
     - 1
     - Data slot table, the choice of transfer in each slot, the W job
       queues, the snoop data queues, the RACK queues and the 64-bit crossbar
       between the core ports and the two line buffers.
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
     - Slot counter, shadow and active tables and pairing, the
       error-injection register, the status flags and the read-back.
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
data after the falling edge, so figures that rest on their timing are
estimates. The line buffers drive every macro input (chip selects, masks,
addresses and data) straight from registers.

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
   * - 27
     - 1 when the state is not Invalid, outside the code
   * - 31:28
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
error, and a syndrome above 26 is treated as a double error. The all-zero
word is Invalid with valid check bits.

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
       there is no room or no turn (see `Writes`_). The request is not yet
       removed from the port.
   * - S1
     - 1
     - The line is compared with all OQ and WBQ entries and the request is
       accepted or retried in this cycle. An accepted read is given an OQ
       entry, an accepted write joins or allocates a WBQ entry and pushes a
       W job, and the request leaves the port at the end of the cycle. The
       set and tag are driven to port 1 of all eight banks.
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
       applied, and the snoop decision is made: which cores to snoop and
       the tag words to be written.
   * - S5
     - 5
     - The snoops are loaded into the AC queues of the snooped cores, all tag
       writes of the request are issued on port 0 of their banks, and the
       ordering-queue entry takes the decision. ACVALID is at the snooped
       cores' pins in cycle 6.

An entry allocated in S1 is written at the end of that cycle. The next
request's S1 compares against it, so back-to-back requests to one line see
each other. A core does not use a slot while its previous request is in S1,
because S0 cannot yet know whether that request will be retried. A retried
request also reads the banks, and its result is dropped after S1.

Tag writes
~~~~~~~~~~

The tag words that a request changes are written in its S5, for the
requester's way and for the snooped holders, in request order. Nothing is
written when a CR arrives, because a late CR could otherwise overwrite the
word of a newer refill. A word with a single-bit error is written back
corrected in the same S5 unless that request writes the bank anyway. A word
with a double error is written as the raw tag bits with state Unknown and
fresh check bits.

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
     - In the bank in S3. The bank keeps its previous port-0 write, captures
       the one issued in Y's S2 and sees the one issued in Y's S3, and
       replaces the read word when the set matches.
   * - *u* + 3
     - The request directly ahead of Y
     - At the centre in S4. ``snoop_combine`` compares that request's S5
       writes (bank, set, word) with Y's set and re-evaluates the result of
       each matching bank for Y.

When several writes match, the newest wins. A forwarded word carries no
error flag.

Valid-word counts
~~~~~~~~~~~~~~~~~

Each bank has a 9-bit count of its words that are not Invalid (Unknown
counts). S5 increments it for a write that turns an Invalid word into any
other state and decrements it for the reverse, using the old word as the
request saw it after correction and forwarding. When the old word had a
double error, bit 27 as read tells whether it was counted, so the count is
right again once the word is replaced. The counts saturate at 0 and 511 and
are zero after reset. They serve the read-back.

Transactions
------------

The requester is core *r* using way *w* (``aruser[0]`` or ``awuser[0]``),
with set *s* and tag *t*. A *holder* is a bank of another core whose word at
*s* is valid with tag *t*, or is Unknown. The requester's banks are not
snooped. The encodings and the handling of other requests are listed in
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
- A Unique holder of a ReadShared or ReadClean is written Shared, even when
  it then answers IsShared = 0. A Shared holder is left as it is.
- RRESP[3] is 0 for ReadShared and ReadClean when there is no holder.
- RRESP[2] is 1 only for ReadShared and ReadUnique whose data came from a CD
  with CRRESP[2] = 1. For ReadOnce and ReadClean, a CR with DataTransfer = 1
  and PassDirty = 1 makes the controller write that CD line to memory as
  well as to the fill buffer, and the requester receives PassDirty = 0. For
  CleanUnique such a line goes to memory only, and other CD lines of a
  CleanUnique or MakeUnique are dropped. This *snoop writeback* takes a WBQ
  entry with all 32 strobes set when its CR arrives (see `Writes`_).
- A CR with PassDirty = 1 and DataTransfer = 0 is treated as having
  PassDirty = 0. CRRESP[1] (Error) and CRRESP[4] (WasUnique) are not used. A
  CR is ignored unless its core has taken an AC in an earlier cycle that has
  had no CR yet.
- When any beat of a memory read returns SLVERR or DECERR, all four beats of
  the line are returned with zero data and RRESP[1:0] = SLVERR.
- Memory is read for a data-carrying read exactly when no CR of it carried
  data or nothing was snooped. With an Unknown holder the core is snooped
  first, and memory is read only when its CR carries no data.
- Reads of the configuration window and refused reads snoop nothing, write
  no tag and read no memory. They take an OQ entry for ID order and RACK,
  are never compared with other lines, and are ready at allocation.

Retry and ordering rules
------------------------

Core port order
~~~~~~~~~~~~~~~

The request queue of each core holds one write and two reads in arrival
order. AWREADY is high while the write entry is free and ARREADY while a read
entry is free, outside the pairing hold of section Configuration. When AR and
AW handshake in the same cycle, the write counts as older. S0 is offered the
write entry when it is valid, even ahead of older
waiting reads, and otherwise the oldest read. The offered request is
reloaded a cycle after an arrival, so an entry is offered from the second
cycle after its handshake. A read never passes an older
write, because the next read is offered only after the write has left.
Waiting reads cannot fill the entry that a write needs. Without that entry, a
core whose WriteBack is needed to answer a snoop could deadlock all cores.

Read retry rules
~~~~~~~~~~~~~~~~

Only reads are retried. A retried read stays at the head of its core's reads
and is presented again at a later slot. S1 retries a read when any of these
rules applies.

1. **Line conflict.** Its line matches a valid OQ entry, including one in
   handoff whose list head is another core. The core then starts to wait on
   that entry if it does not wait already, whatever the other rules say.
   Window reads and refused reads skip this rule.
2. **AC level.** Some core's AC queue has fewer than 6 free entries.
3. **OQ space.** The core has used its reserved entries and the shared pool
   is full, or no entry is free.
4. **Snoop-writeback room.** It is a ReadOnce, ReadClean or CleanUnique, and
   fewer than 2 WBQ entries are spare beyond the entries in use and the
   reservations, or the core does not have its turn on the room list.

An AC queue entry is in use from S5 until its CR arrives, or until the last
CD beat when the CR carried data. A read passes rule 2 only while each queue
has at most 2 entries in use, and at most 5 more can then arrive from the
requests in S1 to S5, so the queue of 8 cannot overflow. Rule 2 keeps no
order among the cores that it retries. See `Request acceptance`_ for what
this means for the bound.

A read of a line that has a WBQ entry is accepted normally. The memory-read
rule below makes it wait.

Retry lists and handoff
~~~~~~~~~~~~~~~~~~~~~~~

A retried read stays at the head of its core's reads, so a core waits on one
line at a time. The retry lists are therefore kept per core: each core holds
the index of the entry that it waits on, and the order in which the cores
began to wait gives each line's list. The list's head is the core that began
to wait first.

When an entry that a core waits on frees (at RACK), it stays valid in
*handoff* state and keeps the line. Only a read of the head core for that
line can take it, and that read re-allocates the entry in place. The other
cores keep waiting on it in their order. Other reads of the line are retried
by rule 1. The head's read is still subject to rules 2 to 4, and the entry
stays in handoff until it passes them.

Ordering-queue reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each core has ``OQ_DEPTH/8`` entries reserved (integer division). The shared
pool holds ``OQ_DEPTH`` − 4 x (``OQ_DEPTH/8``) − 4 entries, and the last 4
entries cover the handoff entries, which are charged to no core (at most one
per head core). A core's new entry is charged to its reserve first and then
to the pool. At ``OQ_DEPTH`` = 56 this gives 7 reserved entries per core and
a pool of 24.

Configuration reads and refused reads take an entry like any other read.
They are subject to rules 2 and 3 but never conflict.

Writes
~~~~~~

WriteBack, WriteClean, Evict, WriteNoSnoop and configuration writes are never
retried. A core holds its CR for a line while its own WriteBack or WriteClean
of that line is in progress, and a retried write would deadlock against the
snoop.

The writeback queue counts its valid entries plus the open reservations
and registers two flags from that count, which does not yet include the
request in S1: *room* when at least 2 entries are free beyond it, and *write
room* when at least 1 is. S0 registers a write of any kind only when the
core's W job queue has a free entry, the core has its turn on the room list
or may take room out of turn, and write room is set, or room while S1 holds
a write that needs a WBQ entry. A write is therefore admitted when at least one entry is spare beyond
the reservations and beyond a write already in S1. Rule 4 reads room and the
turn for the reserving read in S1, which so needs two spare entries. There
are no per-core WBQ reservations.

The *room list* orders the cores that wait for WBQ room, and a core has its
turn when the list is empty or the core is first on it. A core joins the
back of the list when its write in S0, or its ReadOnce, ReadClean or
CleanUnique in S1, finds no room or no turn. It leaves the list when such a
request finds room on its turn, even if the W job check or retry rules 1 to
3 then refuse it, so a first core that waits for something else does not
keep the entries from the others. A read that joins in S1 is placed ahead
of a write that joins in S0 in the same cycle. Freed entries therefore reach
the waiting cores in the order in which they began to wait, whatever the
point of the round at which they free.

A write may also take write room *out of turn* while its core has a snoop
outstanding, that is, while an entry of its AC queue is in use. Only such a
core can be holding a CR for the write, and the reservations that keep the
first core waiting can be waiting for that CR. The write then leaves the list
as it would on its turn. Each core takes at most two entries out of turn
while one request is first on the list, which covers the WriteBack or
WriteClean of a held CR and one write of the core ahead of it. The counts
restart when a request finds room on its turn or the list is empty. Reads
never take room out of turn.

Each ReadOnce, ReadClean or CleanUnique reserves one WBQ entry from S1. The
reservation is released when the request snoops nothing, or once its last CR
is in and its snoop data (if any) are done.

A snoop writeback takes its own entry at its CR, because the CR fixes the
age of its data. From the second cycle after the CR is at the pins, the data
phase requests these entries one per cycle, the core of the next data slot
first, and each is allocated in the cycle after its request. S0 takes no
write in a cycle in which two or more snoop writebacks wait for their
request. Each such cycle requests one of them, so n snoop writebacks that
wait together hold S0 for n − 1 cycles. When these cycles cover the core's
slot, the write waits for the next slot, and the hold adds at most (n − 1) +
G − 1 cycles to its acceptance (4 for two snoop writebacks with the reset
tables). A write of the line whose
S1 comes 3 or more cycles after the CR is therefore queued behind the snoop
writeback, and an earlier one ahead of it. The entry is pending until its CD
line is in the buffer.

In S1 a WriteBack, WriteClean or WriteNoSnoop *joins* a WBQ entry only when
that entry is the youngest valid entry of the line, its data are complete,
it is not started and not offered to the memory port, and it has had fewer
than 3 joins. Otherwise the write allocates a new entry, *queued behind* the
youngest entry of the line. Evict, configuration writes and refused writes
take no WBQ entry.

An entry holds its line address, 32 strobes, a pending flag (a write's data
is not yet in), a join count, a started flag and a link to the next entry of
its line. It is *startable* when it is valid, not pending, not started and
no older entry of its line is valid. The memory port takes startable entries
round robin by index, and the links keep the entries of one line in order.
An entry is started when the memory port takes it, the cycle before the
first beat is read from the buffer. Write data overwrite older bytes in the
buffer through the byte masks and OR their strobes into the entry when the
last beat is written. The memory port sends ``mem_wstrb`` from the stored
strobes, and the entry frees at the memory's B.

Memory-read rule
~~~~~~~~~~~~~~~~

A memory read of a line is issued only when every CR of the request is in
(a request that snoops nothing passes this in S5) and every WBQ entry of the
line that was valid at the read's deciding probe, the one that lets it be
taken or defers it, has had its B. The ordering queue
offers the oldest entry that waits for memory and is not deferred. The
memory port probes the WBQ with that line in a registered compare and takes
the read in the next cycle if the probe found no entry and the AR path has
room. If the probe found entries, the read is *deferred*: the queue records
the youngest valid entry of the line (the tail of its links) and offers the
next read from the following cycle. A deferred read waits until the
recorded entry frees at its B, which takes every older entry of the line
with it, and is then offered again by age and taken without a probe. A read
is probed in each cycle in which it is offered until it is taken or
deferred. After its deferral or its first issue it is taken without a
probe, also when a memory reset replays it. A memory reset withdraws the
offer, so the replayed reads and the waiting reads are offered again
oldest first.

The rule covers a WriteBack that crosses the read's snoop, since that write
is queued before the read's last CR. A write of the line that is queued
after the deciding probe holds the read only by joining the recorded entry
(Writes), at most three times, and its data then reach memory ahead of the
read. A stream of writes to one line therefore can neither starve the read
nor hold back reads of other lines. Reads behind an offered read wait while
it is offered, that is until the AR path takes it or, when it is deferred,
for 2 cycles plus one for each probe answered busy without a tail (in a
cycle that allocates a snoop writeback, or while the line's last entry
frees).

Data phase
----------

In the data slot of core *c*, at most one line transfer of core *c* is
served. It is chosen in the last cycle of the previous slot, in this order.

1. A CD line that the core left unfinished in an earlier slot.
2. A W line that the core left unfinished.
3. W, when W was passed over in the core's two previous slots.
4. R, when R was passed over in the core's two previous slots.
5. CD (the oldest owed CD line).
6. W (the head of the core's W job queue, while its data are due).
7. R (a ready line of the core).

A line is unfinished once at least one of its beats has been taken. When a
core owns two consecutive slots, the line in transfer in the first is not a
candidate for the second.

The passed-over counts are kept per core for W and for R. A count rises in
each slot of the core in which that kind was waiting and not chosen, stops
at 2, and clears when the kind is chosen or nothing of it waits. A data slot
of a paired secondary is not used.

An R line is ready when its entry is ready and every older read of the core
with the same ID has started on R. Among ready lines the core's lines are
served round robin by OQ index. An R transfer is chosen only while fewer than
4 lines of the core wait for RACK. A dataless response (CleanUnique,
MakeUnique) uses a slot for its single beat.

For a slot that starts in cycle *s*, WREADY or CDREADY is high in cycle *s*,
and in each of *s* + 1 to *s* + 3 in which the beats of the line taken two or
more cycles before, plus one for READY in the cycle before, are fewer than
four. A core that gives a beat in every READY cycle therefore sees READY for
exactly the beats due. A refused write with data is given one beat at a
time, with WREADY in cycles *s* and *s* + 2 of each of its slots until its
WLAST beat is taken. R beats are at the pins in cycles *s* + 3 to *s* + 6. A beat not taken in the slot is
taken in the core's next slot, where the transfer continues first. The fill
buffer's port 0 takes CD beats ahead of memory fill beats.

Each core has a W job queue of 4 entries, pushed in S1 for every accepted
write and popped when its B is queued. B is queued once the last W beat is
in the writeback buffer, once a configuration packet is decoded, at WLAST
for a refused write with data, and 5 cycles after S1 for an Evict and a
refused write without data. The core port holds up to 4 B responses. Only
one configuration packet is in flight at a time: a W transfer of a packet
is not chosen while another core's packet waits for its B.

Memory port
-----------

The memory port moves whole lines as INCR bursts of four 64-bit beats.

.. list-table:: Fixed fields of the memory port
   :header-rows: 1

   * - Field
     - Value
   * - AxLEN, AxSIZE, AxBURST
     - 3, 3 (8 bytes), INCR
   * - AxLOCK, AxCACHE, AxPROT
     - 0, 0011, 000
   * - ARID
     - OQ index of the read
   * - AWID
     - WBQ index of the write

The asynchronous FIFOs use Gray pointers through ``sync_cell`` and have
these depths: AR 4, AW 4, W 16 beats, R 8 beats, B 4. The bus side takes a
write only when the W FIFO has room for its four beats, reads them from the
writeback buffer and pushes AW a cycle after the start. It reserves room for
the line when it takes the write and sees that room free again 12 to 14
cycles later, once the buffer read, the crossing and the pop have passed
both synchronizers. At a line every 4 cycles four lines are then in flight,
so the W FIFO holds 16 beats. While the memory accepts no AW and no W beat,
the memory port takes five startable writes (one for the AW issue register
and four for the AW FIFO) and no more, and the writeback queue offers a
sixth. The memory side copies a write's address into its AW issue register
and its four beats into four beat registers, each refilled from the FIFO as
its beat leaves. ``mem_wdata``, ``mem_wstrb`` and ``mem_wlast`` come from
registers. The memory side copies each read into the AR issue register
before ARVALID. Only ``rst_mem_n`` clears the issue registers. R beats of different IDs may interleave, and a beat count is kept
per OQ entry.

AWVALID of a write burst rises once the memory side holds its address and
all four beats, never before the cycle in which the previous burst's WLAST
beat is first on the pins, and never in the cycle after an AW handshake, so
AWVALID is low for at least one cycle between bursts. The burst's first W
beat is on the pins in the cycle after its AWVALID rises, or in the cycle
after the previous WLAST beat is accepted if that is later. The four beats
then follow without gaps while ``mem_wready`` is high. With ``mem_awready``
and ``mem_wready`` high and the writes queued, AWVALID of each burst
therefore rises in the cycle in which the previous WLAST beat is on the
pins, and one burst starts every 4 ``clk_mem`` cycles with no gap on W.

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
   * - G
     - Longest distance in cycles between consecutive request slots of the
       core, cyclically over 16 entries
     - 4
   * - D
     - Longest distance in cycles between consecutive data-slot starts of
       the core (a multiple of 4, at most 64)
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
that WREADY or CDREADY is high, take each AC within A and answer it within
C without waiting for CDREADY or for their own reads, and hold a CR only for
their own WriteBack or WriteClean of the line. The memory takes a burst on
each channel every 4 cycles and answers within L. A crossing costs at most 4
cycles each way. ``clk_bus`` and ``clk_mem`` both run at 100 MHz, and cycles
of the two clocks are added directly.

Snoop issue
~~~~~~~~~~~

The snoop decision is loaded into the AC queue in S5 and ACVALID is at the
pins in cycle 6 after the slot, which meets the requirement of 6 cycles.
The combine and the decision share S4, and S5 loads the AC queues directly
with ACVALID driven from the queue's head register, so no stage is left to
spare. When the snooped core still has older ACs to accept, each of them
adds at most A.

Data-phase bound
~~~~~~~~~~~~~~~~

With no transfer left unfinished, a waiting R line can be passed over in at
most three slots of its core (two CDs and then an aged W) before the R count
wins. Its last beat is at the pins 6 cycles after the start of the slot that
serves it.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bound
     - Reset tables
   * - R, ready line, nothing else waiting in the core
     - D + 6 from ready to last beat
     - 22
   * - R, ready line, worst case
     - 4 D + 6
     - 70
   * - W, oldest write of the core, not refused
     - 3 D + 3 from acceptance to last beat
     - 51
   * - CD, with *j* older CD lines owed by the core
     - (3 *j* + 3) D + 3 from the CR
     - 51 for *j* = 0

Each further ready R line of the same core that the round robin serves first
adds one R transfer of that core, and a core with 4 lines waiting for RACK
adds the time to its oldest RACK. The W bound does not hold for a refused
write, which needs a slot for every two of its beats.

Request acceptance
~~~~~~~~~~~~~~~~~~

A request is presented to S0 from the second cycle after its handshake and
is registered at the core's first slot from then on. So it is accepted at
most G + 1 cycles after the cycle that follows its handshake (5 with the
reset tables). For a read, the bound counts from the first cycle in which no
write of its core waits. Each retry costs one more slot distance. The retries are bounded as follows.

*Line conflict.* The holding time H of a line runs from the read's S1 to the
cycle after its RACK:

  H = 5 + A + C + max(T\ :sub:`CD` + 1, T\ :sub:`X` + T\ :sub:`M`) + T\ :sub:`R` + K + 1

where T\ :sub:`CD` = 3 D + 3 is the CD bound, T\ :sub:`X` = (3 D + 3) + (L +
14) is the wait for a crossing write's data and memory write (buffer read,
crossings, W register and B), T\ :sub:`M` = L + 13 is the memory read path
(probe, crossings and fill) and T\ :sub:`R` = 4 D + 6. With the reset tables
and the assumed figures, H = 5 + 2 + 8 + 118 + 70 + 2 + 1 = 206 cycles. A
core waiting on a line has at most the holder and two waiting cores ahead of
it. Each of them holds the line for at most H after taking it at its next
slot, so the wait is at most 3 (H + G) = 630 cycles.

*AC level.* When rule 2 trips, at most five entries of the fullest queue
must finish. That takes at most T\ :sub:`D` = 5 + A + C + 15 D + 3 = 258
cycles, because a core serves at least one CD line in any three of its
slots, and the retried read is presented again within G. Rule 2 keeps no
order among the cores it retries, and the bound counts one drain before a
line conflict and one at the handoff. It therefore holds only while the cores
take AC and answer CR within A and C and no other core's accepted reads
bring an AC queue back to the threshold before the waiting core's slot.

*Space.* Rule 3 cannot block a core that has a free reserved entry, and its
reserved entries free when its own reads finish. Rule 4 and the write check
wait for WBQ entries, which free at the memory's B. The bound assumes that
the core has fewer than ``OQ_DEPTH/8`` reads outstanding and that WBQ room
is set. Otherwise add the time for the core's oldest read to finish, or,
for a request that waits for WBQ room, the time for the entries and
reservations held when it is first refused to free, plus 4 G. For a write
whose core has a snoop outstanding, leave the reservations out, because they
can be waiting for its own core's CR and the write takes its entry out of
turn. At most three cores are ahead of it on the room list, and each of them
takes its entry, or gives up its place, at its next slot once room is set
for it. While each of them and then the request itself is first, every other
core takes at most two entries out of turn, so add the time for up to 24
more entries to free.

Under these assumptions the acceptance bound of a read is

  G + 1 + 2 (T\ :sub:`D` + G) + 3 (H + G) = 5 + 524 + 630 = 1,159 cycles (about 12 us)

with the reset tables and the assumed figures, and a write's is G + 1 = 5
cycles. The random test checks each request against this bound, computed
from the A, C, K and L of its core and memory models. Each burst queued
ahead of a memory access adds 4 cycles to L, and each CD owed ahead adds 3 D
to T\ :sub:`CD`.

Memory reads
~~~~~~~~~~~~

A read that needs memory is offered once its last CR is in, or from S5 when
it snoops nothing, and reaches its fill within T\ :sub:`M` of being taken.
Each read offered ahead of it, older reads and the read already on offer
when it becomes ready, adds its wait for the AR path, or its deferral as
stated in the memory-read rule. A deferred read also waits for the *n* WBQ
entries of its line that were valid at its deciding probe, which are at most
the writes of the line accepted and not yet answered by memory's B, and
never more than ``OQ_DEPTH``. These start one at a time, each within
T\ :sub:`X` of the B of the one before, and the youngest can still take 3
joins, each adding the W bound of the joining write. The wait is therefore
at most (*n* + 3) T\ :sub:`X`, which is 340 cycles for *n* = 1 with the
reset tables and the assumed figures. The figure takes each of these writes
as the oldest of its core, as T\ :sub:`X` does, and a write with *k* older
writes of its core waiting adds *k* (3 D + 3). Later writes of the line
lengthen the wait only through those joins, and no read of another line
waits for it beyond its deferral.

Configuration
-------------

Writes from any core port to the window 0xFFFF_F000 to 0xFFFF_FFFF are
configuration packets. They do not reach memory, touch no tag and snoop
nothing. Reads of offset 0x000 return the read-back. The packet is the line
written to offset 0x000. Its beat 0 carries the request and data slot tables
and its beat 1 the two pairing enables, and a field is written only when all
its bytes are strobed. Offset 0x020 is the error-injection register. The bit
layout is in the interface specification, section Configuration window.

A packet is decoded 3 cycles after its last W beat, or in cycle 63 when that
falls in cycle 61 or 62. B is queued 2 cycles after the decode. Only one packet is in flight at a
time. If the resulting shadow leaves a core that is not the secondary of an
enabled pair without at least one request slot and one data slot, the packet
is refused with SLVERR and the shadow is unchanged. Otherwise the shadow is
updated and B is OKAY. Each packet is checked against the shadow left by the
one before.

In cycle 61 of each round the decoder checks each pair whose enable differs
between the shadow and the active copy. When neither core of any such pair
is busy, the shadow tables and pairing all take effect at the next boundary.
A core is busy while it has a request queued at its port, a snoop in S4 or
S5, an AC queue entry in use or a snoop outstanding, an OQ entry (handoff
entries aside), a W or CD job, a line waiting for RACK, a B response queued,
or a B taken whose WACK has not come.
AWREADY and ARREADY of both cores of a pair whose enable differs are low
from cycle 61 to the boundary, whatever the check decides, so that no request
of the pair arrives after the check. A packet decoded in cycle 60 counts for this hold.

Software must clean and invalidate both caches of a pair before it pairs or
unpairs them. Otherwise a core leaving a pair would keep cached lines that
no tag records, because the secondary's tags are not written while paired.
The controller cannot check this, because a tag word can outlive its line (a
clean line dropped silently, a Unique holder written Shared after it
answered IsShared = 0, or a word left Unknown by a double error). The change
therefore does not wait for the tag banks, and such words stay in them. A
secondary's banks give no holder from the cycle after the check that pairs
it until the boundary at which the pairing is removed, because its port
takes no AC. Software sees a pending change in the read-back. When no
pairing changes, the tables take effect at the next boundary, or at the one
after it for a packet decoded in cycle 63. Reset gives
both tables the order 0, 1, 2, 3 repeated and no pairing.

Lockstep
--------

In pair *p* (cores 2 *p* and 2 *p* + 1) the even core is the primary. While
the pair is enabled, the odd core's port logic is held idle and its slots are
not used. All inbound signals of the odd core are compared with the
primary's in each cycle, and any difference sets
``status_lockstep_mismatch[p]`` 2 cycles later. The flag stays set until
``rst_bus_n``. From the boundary at which a pairing takes effect, the secondary's pins
carry the primary's outputs, READY signals included. From the boundary at
which it is removed, they carry its own port's, whose AWREADY and ARREADY
rise a cycle later. Comparison covers the cycles from the boundary at which the pairing
takes effect to the boundary at which it is removed.

ECC and error injection
-----------------------

Configuration and refused requests do not look up the tags. Every other
accepted request, ReadNoSnoop and WriteNoSnoop included, corrects and flags
the errors that its lookup finds. S3 decodes each looked-up word. A single error is corrected, the corrected
word is used, the word is written back corrected in S5 and
``status_tag_corrected`` is set. A double error makes the word Unknown for
that request, S5 writes it as the raw tag with state Unknown and fresh check
bits, and ``status_tag_uncorrectable`` is set. Both flags are sticky until
``rst_bus_n``. An Unknown word matches any tag. Its core is then snooped, and
memory is read when the snoop brings no data. Only a transaction of its core
through that way replaces it, because writing another core's result over it
could drop the only record of a dirty line.

A write to window offset 0x020 with arm = 1 arms a one-shot error in the
selected bank, and a write with arm = 0 disarms it. The XOR mask is applied
to the next port-0 write of that bank after the check bits are computed,
and the bank then disarms. The forwarding paths and the valid-word count use the intended word,
so a lookup forwarded that write sees no error. The first lookup that reads
the macro after the write sees it, which is the lookup of a request whose
slot is at least 5 cycles after the slot of the request that made the write.
A mask with one bit set then gives a single error and a mask with two bits a
double error.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released
through ``reset_sync`` (two flip-flops). Both clocks must run during either
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Behaviour
   * - ``rst_bus_n`` alone
     - All outstanding transactions are dropped, including writes already
       acknowledged to a core but not yet in memory. The memory side sees
       the reset through its own synchronizer, clears its FIFO pointers,
       drops the write beats and address of a burst not yet started, and
       acknowledges. The bus side holds its FIFO pointers until the
       acknowledge arrives and only then clears them. The memory side
       finishes a burst whose VALID is already high, accepts and discards
       every response to a transaction issued before the reset, and takes
       nothing new from the FIFOs until all of them have arrived. After
       release, the bus side writes all eight banks Invalid (256 cycles),
       and the core ports become ready.
   * - ``rst_mem_n`` alone
     - All transactions in flight on the memory port are lost and the memory
       side is cleared, issue registers included. The bus side sees the
       synchronized reset, holds its FIFO pointers at zero, stops reading the
       writeback buffer and acknowledges. Once the memory side is out of
       reset and the handshake has cleared, OQ entries whose memory read was
       taken but not filled wait for memory again, and WBQ entries that were
       started and have no B become startable again. Reads are reissued
       oldest first, and writes round robin with the entries of one line in
       order. The core ports stay ready.
   * - Both
     - Everything is cleared. Nothing is replayed and nothing is discarded.
       If one reset is released first, the single-reset rule of the other
       applies for the remaining time.

The bus-reset handshake exists because clearing the write pointers while
the memory side reads them could corrupt a transaction. The memory side
holds new transactions after a bus reset because the memory may complete a
write issued before the reset after a newer write of the same line, whose ID
differs. Holding them also keeps a late response from being taken for a new
transaction with the same ID.

The minimum length of either reset is 16 cycles of each clock (160 ns at
100 MHz). The requests and acknowledges of both handshakes pass through
two-flop synchronizers and take a few cycles of each clock, well within
that length. A ``reset_sync`` needs 2 cycles. The core ports are ready at
most 260 ``clk_bus`` cycles after ``rst_bus_n`` rises (2 to synchronize, 256
to initialise the tags, 2 to raise READY).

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
enable (queue entries, pipeline stages, configuration tables, issue
registers) are gated through ``clock_gate`` (sky130_fd_sc_hd__sdlclkp_1),
whose test enable is ``scan_en``. No other logic sits on a clock path. Mode
``shift`` holds ``scan_en`` and ``test_mode`` at 1 and mode ``func`` holds
both at 0. ``test_mode`` makes each ``reset_sync`` pass its reset pin straight
through, so that the tester controls the resets and scan shifting cannot
reset a flip-flop. The macros' chip selects are not held in test mode.

Clock plan
~~~~~~~~~~

``clk_bus`` enters at the north centre. The insertion delay must stay at or
below 4.0 ns at ss_100C_1v60 to match the cores' trees. The farthest clock
pins, at the south edge of the line-buffer row and in the south corners, lie
3.2 to 3.6 mm from the clock pin by way of the channels, so the tree is
built for the shortest way to every pin rather than for equal wire length.

Repeated wire
^^^^^^^^^^^^^

``scripts/wire_rate.py`` derives the delay of a repeated clock wire at
ss_100C_1v60 from the slow Liberty tables and the flow's per-layer values
(fitted to extraction, see RC correlation). It chains twenty equal stages
and reads the settled edge. At the same spacing an inverter stage is about
twice as fast as a buffer, because ``clkbuf_8`` is two stages inside.

.. list-table:: Repeated clock wire at ss_100C_1v60, default width and spacing
   :header-rows: 1

   * - Cell, layer
     - Spacing (um)
     - Load (pF)
     - Stage (ns)
     - Slew (ns)
     - ns per mm
   * - ``clkinv_8``, met4
     - 300
     - 0.079
     - 0.196
     - 0.158
     - 0.66
   * - ``clkinv_8``, met4
     - 400
     - 0.098
     - 0.238
     - 0.193
     - 0.59
   * - ``clkinv_8``, met4
     - 500
     - 0.118
     - 0.279
     - 0.227
     - 0.56
   * - ``clkinv_8``, met3
     - 400
     - 0.101
     - 0.243
     - 0.198
     - 0.61
   * - ``clkinv_4``, met4
     - 400
     - 0.088
     - 0.368
     - 0.314
     - 0.92
   * - ``clkbuf_8``, met4
     - 400
     - 0.082
     - 0.435
     - 0.236
     - 1.09
   * - ``clkbuf_8``, met4
     - 600
     - 0.121
     - 0.551
     - 0.332
     - 0.92

The tree uses ``clkinv_8`` stages that drive at most 500 um of wire, each
input counted as 100 um of wire, on met3 and met4 at twice the default
spacing. A branch point adds the second branch's wire to the stage that
drives it, so stages near the pin, where the tree branches often, run slower
than the table.

Structure
^^^^^^^^^

The clock-tree stage builds the ``clk_bus`` tree by script
(``flow/clock_top.tcl``) in six steps, and the routed repair stage balances
its taps once more on the routed wires (step 7, ``flow/clock_balance.tcl``).

1. Each clock gate is copied once for every 100 um tile of its registers,
   with at most 16 registers a copy, placed at their centre and given drive
   4, so that it drives its registers directly. A group is halved across its
   longer side until its estimated load (0.0025 pF a register pin and
   0.0002 pF a um of spanning wire) stays within 0.032 pF, so that a
   ``sdlclkp_4`` output stays under the clock-pin slew limit of 0.15 ns at
   tt_025C_1v80 once routed (with 0.040 pF, routed groups reached 0.049 to
   0.052 pF and 0.162 ns).
2. The registers that no gate serves get a ``clkbuf_4`` stand-in buffer,
   grouped in the same way, so that every register sees one stage like a
   gate's. Each SRAM port has a clock gate of its own in its wrapper, which
   opens in the cycles in which the port is selected and in the cycle after,
   and is placed at the macro's clock pin.
3. The gates and stand-ins are split into 128 regions of equal count by
   cuts across the longer side, with a tap at each region's centre. The
   regions are grouped into 8 sectors of equal count, and each sector into
   4 sub-sectors.
4. From the pin, a fan-out stage for every four sectors drives one trunk
   for each sector: an unbranched way of ``clkinv_8`` stages that drive at
   most 650 um of wire, to a root in the sector, and from there one trunk to
   a root in each sub-sector. A root is the point that makes the latest tap
   earliest, by distances on a 10 um grid that goes round the macros, with
   trunks at 0.6 ns/mm and trees at 0.95 ns/mm. From a sub-sector's root, a
   tree of shortest ways (a rectilinear arborescence, one for each quadrant
   around the root) on that grid joins its taps with ``clkinv_8`` stages
   that drive at most 500 um of wire, each input counted as 100 um. A tap
   whose way through the tree's branch points would exceed its own way
   from the root by more than 150 um, round a macro, gets a way of its own
   from the root.
5. Each tap ends in as many tap stages as its leaf drivers need, so that no
   tap stage carries more than 500 um of wire and inputs counted as a star,
   and on an odd count of inverters. Below them a ``clkinv_8`` leaf driver
   serves the gates and stand-ins of each 120 um tile, at most 16 of them.
6. Early leaves of a tap get a smaller driver, and early taps get a chain
   of pad buffers toward the latest tap, on placement estimates: ``clkbuf_2``
   buffers of about 0.18 ns each and one ``clkbuf_8`` at the end, which
   drives the tap's leaf drivers. A ``clkbuf_2`` draws about a third of a
   ``clkbuf_8``'s power for a similar delay. The tree's stages and nets are then kept from
   repair, and its nets are routed on met3 and met4 at twice the default
   spacing.
7. Routed and extracted, the tree's nets carry 0.82 to 1.36 times their
   estimated wire capacitance, and the way to a leaf driver came out up to
   0.32 ns faster or 0.13 ns slower than estimated (run r20). After
   detailed routing, each tap's chain of pad buffers is therefore made
   shorter or longer at its head by ``clkbuf_2`` buffers, on extracted
   wires of the slow rules, so that every tap reaches its latest register
   within one small pad's delay under the earliest time at which the latest
   tap can be reached, and the changed nets are routed again before the
   routed repair. The ``clkbuf_8`` at the tap stays, and a tap without pads
   that needs some gets a chain ending in one.

``clk_mem`` gets the same gate copies and stand-in buffers (steps 1 and 2),
and the tree builder then builds its tree from its pin to them, so that its
registers sit one stage below a balanced tree. Only clock gates and
``clkbuf`` and ``clkinv`` cells of drive 2 to 8 are used in either tree.

The table gives the latencies at ss_100C_1v60 at the clock-tree stage of run
r39 on placement estimates, and on its routed layout. A gate is timed at
its clock pin.

.. list-table:: ``clk_bus`` latency at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Point
     - Budget
     - Clock-tree stage, run r39
     - Routed, run r39
   * - Gate clock pins
     - 2.85
     - 3.25 to 3.62
     - not read
   * - Gate outputs
     - 3.25
     - 3.55 to 3.99
     - not read
   * - Registers
     - 3.85
     - 3.55 to 3.99
     - 3.06 to 3.60
   * - Macro clock pins (behind their port gates)
     - 2.96
     - 3.61 to 3.92
     - not read

The segment budgets of the plan are missed before the gates (the trunk and
branches take 3.25 to 3.62 ns against 2.85 ns), and the whole tree meets the
cap: routed, ``scripts/check_clock.tcl`` reads 3.064 to 3.602 ns at
ss_100C_1v60 and 1.701 to 1.973 ns at tt_025C_1v80 on run r39 (3.259 to
3.882 ns at ss on run r35, with ``clkbuf_8`` pad chains). The release flop
of the ``clk_bus`` reset synchronizer is clocked from a leaf net ahead of
the gates (``flow/reset_launch.tcl``), which launches the reset tree about
0.35 ns earlier. The earlier trees, built by the tree builder from the pin,
reached 6.98 to 7.86 ns on run r14. runs/clock_tree.rst records every
structure tried.

.. list-table:: ``clk_bus`` tree size, run r39, clock-tree stage
   :header-rows: 1

   * - Part
     - Cells
   * - Gate copies, drive 4
     - 4,243
   * - Stages and taps
     - 546
   * - Leaf drivers
     - 706
   * - Pad buffers
     - 1,535 (1,229 ``clkbuf_2``, 306 ``clkbuf_8``, before the routed balance)
   * - Stand-in buffers
     - 682

The clock-tree check (``scripts/check_clock.tcl``) reads the built tree in
each mode and corner and fails when a ``clk_bus`` sink is later than 4.0 ns
or a clock-path slew is over its limit.

``clk_mem`` enters beside ``clk_bus`` and runs down the middle channels to
the memory-port logic. It has no insertion cap from the specification,
because the memory port's I/O delays are counted from the mean clock arrival
at the registers.

Floorplan
---------

The floorplan script (``flow/floorplan.tcl``) is the authority on the
outline, the bands, the macro places and the pin regions. It finds the
macros by query, computes every place from their LEF sizes and prints the
outline it made. The rules it applies are these: a core width set by the
buffer row, a height held from RTL freeze, 60 um channels
between macros, 40 um from every macro to the core edge, a north band of at
least 60 um, a 10 um halo round each macro and macro tops 0.8 um above a
6.9 um grid.

.. list-table:: Outline of the placed design
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Macro area
     - 8 x 479.78 x 397.50 + 4 x 683.10 x 416.54 um2 = 2.664 mm2
   * - Core width from the buffer row
     - 4 x 683.10 + 3 x 60 + 2 x 40 = 2,992.40 um, rounded up to 6,506
       sites = 2,992.76 um
   * - Core height
     - (cell area with scan flops + macro area) / (core width x 55 %) on the
       frozen RTL, with the tap area credited, rounded up to 822 rows =
       2,235.84 um and held from then on
   * - Aspect
     - 1.34 : 1
   * - Die
     - Core plus 22 sites (10.12 um) west and east and 4 rows (10.88 um)
       south and north: 3,013.00 x 2,257.60 um (6,802,148.80 um2)
   * - Starting utilization
     - 54.95 % after scan-flop replacement and tap insertion, before
       placement (1.013 mm2 of cells and taps, 6.691 mm2 of core)

The outline was made from the synthesized netlist of the frozen RTL at
``OQ_DEPTH`` = 56 (run r13) and is fixed from RTL freeze. From south to north the core
holds these bands (die coordinates, y in um).

.. list-table::
   :header-rows: 1

   * - Band
     - y from
     - y to
     - Contents
   * - Buffer row
     - 53.46
     - 470.00
     - FB.lo, FB.hi, WB.lo, WB.hi, lowest place at least 40 um above the
       core edge with the top on the grid
   * - Data-phase band
     - 470.00
     - 831.50
     - Two fifths of the height between the buffer row and the top tag row
   * - Bottom tag row
     - 831.50
     - 1,229.00
     - T1.0, T1.1, T3.0, T3.1 in R0
   * - Central band
     - 1,229.00
     - 1,783.70
     - Three fifths of that height, round the clock root
   * - Top tag row
     - 1,783.70
     - 2,181.20
     - T0.0, T0.1, T2.0, T2.1 in MX, highest place at least 60 um below
       the core top
   * - North band
     - 2,181.20
     - 2,246.72
     - North pins, clock trunk, top banks' write pins (65.52 um)

.. list-table:: Macro placement (lower-left corner, die coordinates in um)
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Faces
   * - FB.lo, FB.hi
     - 50.30, 793.40
     - 53.46
     - MY, R0
     - Write port south, dout1 north to the crossbar, clock pins inward
   * - WB.lo, WB.hi
     - 1,536.50, 2,279.60
     - 53.46
     - MX, R180
     - Write port north to the crossbar, dout1 south, clock pins inward
   * - T0.0, T0.1, T2.0, T2.1
     - 456.94, 996.72, 1,536.50, 2,076.28
     - 1,783.70
     - MX
     - dout1 south to the central band, port 0 north to the north band
   * - T1.0, T1.1, T3.0, T3.1
     - 456.94, 996.72, 1,536.50, 2,076.28
     - 831.50
     - R0
     - dout1 north to the central band, port 0 south

Each row is centred on the core, so the buffer row stands 40.18 um from the
west and east core edges. The middle channels of all three rows line up at
x = 1,476.50 to 1,536.50 um. Soft blockages keep logic out of the channels
between the macros of a row, and off the outer top corners of the lower tag
row (80 um out from the halo and 150 um along each edge), where the wires
between the side strips and the central band turn. Both macros have signal pins on all four faces.
On the 256x32, din0, wmask0, clk0, addr0[0] and addr1[7:4] share the south
face with port 0, addr0[7:1], csb0 and web0 are on the west face, and csb1
and addr1[3:1] on the east face, which is why every macro has a channel on
each side. The read port of each bank lies within about 0.85 mm (Manhattan)
of the centre of the central band, which lets the S1 broadcast and the S4
result each take one cycle.

.. list-table:: Pin regions (die coordinates in um)
   :header-rows: 1

   * - Pins
     - Edge
     - Span
     - Layer
   * - ``core0_*``
     - West
     - y = 1,363.80 to 2,197.60
     - met3
   * - ``core1_*``
     - West
     - y = 530.00 to 1,363.80
     - met3
   * - ``core2_*``
     - East
     - y = 1,363.80 to 2,197.60
     - met3
   * - ``core3_*``
     - East
     - y = 530.00 to 1,363.80
     - met3
   * - ``mem_ar*``, ``mem_r*``
     - South
     - x = 40.00 to 1,506.50, under the fill buffer
     - met2
   * - ``mem_aw*``, ``mem_w*``, ``mem_b*``
     - South
     - x = 1,506.50 to 2,973.00, under the writeback buffer
     - met2
   * - ``rst_*``, ``scan_*``, ``test_mode``, ``status_*``
     - North
     - x = 1,106.50 to 1,906.50
     - met2
   * - ``clk_bus``, ``clk_mem``
     - North
     - x = 1,486.50 and 1,526.50
     - met2

The core-port regions start 60 um above the buffer row and end 60 um below
the die top. The pin placer orders the pins within each region and keeps
them 40 um from the corners. Signals and clocks route on met1 to met4.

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
each other in length. The number of ``clk_mem`` chains *k* is the value that
gives the shortest longest chain, max(F\ :sub:`mem` / *k*, F\ :sub:`bus` /
(16 − *k*)), with *k* at least 1. With about 1,000 ``clk_mem`` flops and more
than 15 times as many ``clk_bus`` flops at ``OQ_DEPTH`` = 56, this gives one
``clk_mem`` chain. The RTL drives ``scan_out`` to 0 and the layout connects
it. Shift runs at 25 MHz on both clocks.

Sizing parameter
----------------

``OQ_DEPTH`` sets the OQ and WBQ depth. It is a multiple of 4 from 24 to 80.
A read holds its OQ entry for about 45 cycles besides the memory latency
(probe, crossings, fill, R slot and RACK), and 4 entries are kept for
handoffs. At the full rate of one line every 4 cycles, reads of all cores
therefore keep the line rate up to a memory latency (AR handshake to RLAST)
of about 4 (``OQ_DEPTH`` − 4) − 45 ``clk_mem`` cycles, 163 at 56 and 35 at
24. ``OQ_DEPTH`` is 56, the value whose cell count is nearest
78,000 on the frozen RTL. All other sizes are fixed.

The first synthesis set the depth to 52. The RTL timing fixes that followed
removed about 4,000 cells at that depth, so the depth was measured again at
RTL freeze and moved to 56.

.. list-table:: Synthesized cell counts (the project's synthesis script, ss_100C_1v60)
   :header-rows: 1

   * - ``OQ_DEPTH``
     - First synthesis
     - Frozen RTL
   * - 48
     - 73,164
     - not run
   * - 52
     - 78,078
     - 74,394
   * - 56
     - 81,783
     - 78,315
   * - 60
     - not run
     - 81,257
   * - 64
     - 94,244
     - not run

Model checking
--------------

Two Murphi models check the protocol, and ``make model`` runs them. The
message model has two cores, two lines and memory, and treats any message
that a state does not expect as an error. The pipeline model steps S0 to S5
cycle by cycle with the OQ, WBQ, duplicate tags, retry lists, handoff and
forwarding, and only the stalls and bypasses stated here. Both check
ownership, data, order and deadlock. Their sizes, run times and what each
leaves out to stay under five minutes are recorded with the models (Protocol
models, sections Results and Limits).

The models settled these rules. Each counterexample is a bench test or is
listed as planned in the design review.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - ID
     - Finding
     - Rule that followed
   * - M1
     - A write joined an entry whose data were still arriving. The W beats
       of two cores come in their own data slots, so the older write's data
       landed after the newer one's and memory kept stale bytes.
     - A write joins only an entry whose data are complete.
   * - M2
     - With two spare WBQ entries needed for any write, two ReadOnce
       requests reserved the last entries while the snooped cores held their
       CRs for their own WriteBacks, which could then never be accepted.
     - S0 takes a write with one entry spare beyond the reservations and the
       write in S1. Reserving reads still need two. A write whose core has a
       snoop outstanding takes that entry even when another core is first on
       the room list, at most twice while one request is first.
   * - M3
     - A write joined the oldest entry of its line while a younger entry of
       that line was queued behind it, and memory received the bytes out of
       order.
     - A write joins only the youngest entry of its line.
   * -
     - A holder's word written when its CR arrived could overwrite that
       core's newer refill of the way.
     - Holder words are written in S5.
   * -
     - A memory read that waited only for older writes missed a WriteBack
       accepted after the read, which crossed its snoop.
     - The read waits for every WBQ entry of its line that is valid at its
       probe, whether its data are complete or not.
   * -
     - Without forwarding at the centre, a lookup missed the S5 write of the
       request directly ahead.
     - S4 forwards the write in S5.
