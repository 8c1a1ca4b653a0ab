=============
Design review
=============

The plan was checked against the requirements in independent passes, each
working concrete cases through it. Each row below has its failing case, its severity and the fix now in
the specification. R1 to R16 come from the first review, C1 to C6 from the
second, and M1 to M3 were found by the protocol models. D1 to D3 come from a
review of the later changes to the snoop-writeback entries, the hand-out of
freed WBQ entries, the pairing condition, the CR check and the memory-port
write path, which found no fault in the CR check or the write path. The last column names
the bench run (``+test=`` of the testbench), model or check that covers the
case. Every case has one.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 35 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store to a Unique line needs no transaction, so a WriteBack whose
       tag did not show dirty was dropped and memory kept old data.
     - blocks
     - Shared and Unique count as possibly dirty, all WriteBacks and
       WriteCleans write memory, a read snoops the holders and reads memory
       only if no CR carries data.
     - test=coherence, the message model
   * - R2
     - With a full AW skid, a refill was accepted before its victim's
       WriteBack and overwrote the victim's tag.
     - blocks
     - One request queue for AR and AW in arrival order, and a read never
       passes an older write.
     - test=coherence, the pipeline model
   * - R3
     - A retried WriteBack waited for an entry that waited for the writer's
       CR, which waited for the WriteBack.
     - blocks
     - Writes are never retried and may pass waiting reads. The read waits
       for the write in the memory-read rule.
     - test=coherence, test=retry, the message model
   * - R4
     - Six snoops reached one core within 7 cycles and had nowhere to wait.
     - likely
     - An 8-entry AC queue per core, and reads are retried while a queue has
       fewer than 6 free entries.
     - test=retry, test=workload
   * - R5
     - A one-word WriteNoSnoop reached memory with every strobe set.
     - likely
     - 32 strobes per WBQ entry, byte-masked buffer writes, ``mem_wstrb``
       from the stored strobes.
     - test=writes
   * - R6
     - A WriteClean replaced buffer data that the memory port had already
       read, and the new data did not reach memory.
     - likely
     - An entry is started when the memory port takes it, and a later write
       of the line queues behind it.
     - test=writes
   * - R7
     - Three cores on one lock line, and a retried core was refused without
       end.
     - blocks
     - Retry lists with handoff, per-core OQ reservations, and no read retry
       on a WBQ match.
     - test=retry, test=random, the pipeline model
   * - R8
     - Two adjacent slots of one core registered its next request before the
       previous one's retry was known.
     - likely
     - A core does not use a slot while its previous request is in S1.
     - test=retry, the pipeline model
   * - R9
     - A double error in a dirty line's tag was overwritten by another line's
       request, and the line was lost.
     - likely
     - The word becomes Unknown with valid check bits, matches every tag,
       and is replaced only by its own core's transaction through that way.
     - test=ecc
   * - R10
     - Tables switched before the pairing, and a read of the new secondary had
       no data slot to return in.
     - likely
     - Tables and pairing apply together at a 64-cycle boundary, and the
       refusal rule checks the combined result.
     - test=config, test=lockstep
   * - R11
     - A bus reset emptied the W FIFO under a started burst, and all later
       writes hung.
     - likely
     - Issue registers on the memory side hold each burst from before VALID
       and are cleared only by ``rst_mem_n``.
     - test=reset_bus, test=reset_both
   * - R12
     - The top tag row's port-0 pins faced the north core edge with no room
       to route.
     - blocks
     - A north band of at least 60 um, 40 um margins and a channel on each
       macro face.
     - ``scripts/check_floorplan.py``
   * - R13
     - A registered combine and an AC skid put ACVALID at the pins in cycle
       8.
     - likely
     - Combine and decision share S4 and S5 loads the AC queues, so ACVALID
       is at the pins in cycle 6.
     - setup timing at sign-off, and test=coherence, which checks that
       every snoop of core 1's reads raises ACVALID 6 cycles after its
       request slot.
   * - R14
     - At 1.4:1 the core was 2,931 um wide for a 2,912 um buffer row.
     - likely
     - The buffer row sets the width (2,992.76 um) and the height follows from
       55 % utilization after scan.
     - ``scripts/check_floorplan.py``
   * - R15
     - FB.lo clk0 and WB.hi clk1 were 3.5 mm from the clock pin, leaving too
       little of the 4.0 ns cap.
     - likely
     - FB.lo in MY and WB.hi in R180 turn the outer clock pins inward, with a
       latency budget per segment.
     - the clock-tree check (``scripts/check_clock.tcl``)
   * - R16
     - 16 chains on two clocks of very different flop counts cannot all be
       within 10 %.
     - minor
     - The 10 % rule applies among chains of one clock, and the ``clk_mem``
       chain count follows from the flop counts.
     - ``scripts/check_floorplan.py``
   * - C1
     - A late CR of an old snoop rewrote the holder's tag after that core's
       newer refill of the way.
     - blocks
     - Fixed. Tag writes are made only in S5.
     - the pipeline model, test=coherence
   * - C2
     - Waiting reads filled the common request skid, so no core could issue
       the WriteBack that a snoop needed.
     - blocks
     - Fixed. One write entry that reads cannot use, and S0 admits writes
       as in M2.
     - test=coherence, test=random, the message model
   * - C3
     - A WriteBack crossed a read's snoop, and the read fetched memory before
       the write arrived.
     - blocks
     - Fixed by the memory-read rule.
     - the message model, test=coherence, test=writes
   * - C4
     - After unpairing, the odd core kept cached lines that no tag recorded.
     - blocks
     - Fixed. Software cleans and invalidates both caches before a pairing
       change (interface rule 9). The tags cannot show an empty cache, so
       the change waits only for the pair to be idle.
     - test=config, test=lockstep
   * - C5
     - A write issued before a bus reset completed after a newer write made
       after the reset and overwrote it.
     - likely
     - Fixed. The memory side drains the responses from before the reset
       before it takes new transactions.
     - test=reset_bus, test=reset_both
   * - C6
     - The asynchronous bus reset cleared the FIFO pointers while the memory
       side was reading them.
     - likely
     - Fixed. A bus-reset handshake runs before the FIFO pointers clear.
     - test=reset_bus, test=reset_both
   * - M1
     - A write joined a WBQ entry whose data were still arriving. The older
       write's beats came in a later data slot than the newer one's, and
       memory kept stale bytes.
     - blocks
     - A write joins only an entry whose data are complete, that is neither
       started nor offered to the memory port and that has had fewer than
       3 joins.
     - the message model, test=writes
   * - M2
     - Two ReadOnce requests held the last two WBQ entries as reservations
       while the snooped cores held their CRs for their own WriteBacks,
       which S0 would not admit without two spare entries.
     - blocks
     - S0 admits a write when at least one entry is spare beyond the
       reservations and beyond a write already in S1. Reserving reads still
       need two.
     - the message model, and test=writes, where ``OQ_DEPTH`` − 3 writes
       and two ReadOnce reservations leave one spare entry and both
       WriteBacks must get B with memory writes stalled.
   * - M3
     - A write joined the oldest entry of its line while a younger entry of
       the line was queued behind it, and memory received the bytes out of
       order.
     - blocks
     - A write joins only the youngest valid entry of its line.
     - the message model, test=writes
   * - D1
     - Two snoop writebacks that waited together held S0 in the cycle of a
       write's slot, which cost the write a whole slot distance, more than
       the stated cycle per snoop writeback.
     - degrades
     - The write bound states it. *n* snoop writebacks waiting together
       hold S0 for *n* − 1 cycles and add at most (*n* − 1) + G − 1 cycles.
     - test=snoop_order (the ordering, not the figure)
   * - D2
     - With the room list, a third ReadOnce that reached S1 with no room
       became first on the list, and the WriteBacks whose CRs the two
       reservations waited for had no turn, so M2's deadlock came back
       while memory writes were stalled.
     - blocks
     - A write whose core has a snoop outstanding takes write room out of
       turn, at most twice per core while one request is first on the list.
     - test=room_m2
   * - D3
     - A request that a core of a changing pair handed over in cycles 61 to
       63, after the busy check, crossed the boundary. A read was dropped
       at the next slot, or accepted with no data slot left to answer it,
       and its OQ entry never freed.
     - blocks
     - AWREADY and ARREADY of both cores of a pair whose enable changes are
       low from cycle 61 to the boundary.
     - test=pair_window
