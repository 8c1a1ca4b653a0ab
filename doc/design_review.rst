=============
Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below has its failing case, its severity and the fix now
in the specification. R1 to R16 come from the first review and C1 to C6 from
the second. None of the covering tests or models has been run yet, and
the last column marks each of them as planned.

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
     - test=coherence, the message model (planned)
   * - R2
     - With a full AW skid, a refill was accepted before its victim's
       WriteBack and overwrote the victim's tag.
     - blocks
     - One request queue for AR and AW in arrival order, and a read never
       passes an older write.
     - test=coherence, the pipeline model (planned)
   * - R3
     - A retried WriteBack waited for an entry that waited for the writer's
       CR, which waited for the WriteBack.
     - blocks
     - Writes are never retried and may pass waiting reads. The read waits
       for the write in the memory-read rule.
     - test=writes, test=retry, the message model (planned)
   * - R4
     - Six snoops reached one core within 7 cycles and had nowhere to wait.
     - likely
     - An 8-entry AC queue per core, and reads are retried while a queue has
       fewer than 6 free entries.
     - test=retry, test=workload (planned)
   * - R5
     - A one-word WriteNoSnoop reached memory with every strobe set.
     - likely
     - 32 strobes per WBQ entry, byte-masked buffer writes, ``mem_wstrb``
       from the stored strobes.
     - test=writes (planned)
   * - R6
     - A WriteClean replaced buffer data that the memory port had already
       read, and the new data did not reach memory.
     - likely
     - An entry is started at its first beat read, and a later write of the
       line queues behind it.
     - test=writes (planned)
   * - R7
     - Three cores on one lock line, and a retried core was refused without
       end.
     - blocks
     - Ordered retry list per line with handoff, per-core reservations, and
       no read retry on a WBQ match.
     - test=retry, test=random, the pipeline model (planned)
   * - R8
     - Two adjacent slots of one core registered its next request before the
       previous one's retry was known.
     - likely
     - A core does not use a slot while its previous request is in S1.
     - test=config, test=retry, the pipeline model (planned)
   * - R9
     - A double error in a dirty line's tag was overwritten by another line's
       request, and the line was lost.
     - likely
     - The word becomes Unknown with valid check bits, matches every tag,
       and is replaced only by its own core's transaction through that way.
     - test=ecc (planned)
   * - R10
     - Tables switched before the pairing, and a read of the new secondary had
       no data slot to return in.
     - likely
     - Tables and pairing apply together at a 64-cycle boundary, and the
       refusal rule checks the combined result.
     - test=config, test=lockstep (planned)
   * - R11
     - A bus reset emptied the W FIFO under a started burst, and all later
       writes hung.
     - likely
     - Issue registers on the memory side hold each burst from before VALID
       and are cleared only by ``rst_mem_n``.
     - test=reset_bus (planned)
   * - R12
     - The top tag row's port-0 pins faced the north core edge with no room
       to route.
     - blocks
     - A north band of at least 60 um, 40 um margins and a channel on each
       macro face.
     - floorplan check script and the placed layout (planned)
   * - R13
     - A registered combine and an AC skid put ACVALID at the pins in cycle
       8.
     - likely
     - Combine and decision share S4 and S5 loads the AC queues, so ACVALID
       is at the pins in cycle 6.
     - test=coherence and setup timing at sign-off (planned)
   * - R14
     - At 1.4:1 the core was 2,931 um wide for a 2,912 um buffer row.
     - likely
     - The buffer row sets the width (2,993.22 um) and the height follows from
       55 % utilization after scan.
     - floorplan check script (planned)
   * - R15
     - FB.lo clk0 and WB.hi clk1 were 3.5 mm from the clock pin, leaving too
       little of the 4.0 ns cap.
     - likely
     - FB.lo in MY and WB.hi in R180 bring all macro clock pins within
       3.1 mm, with a latency budget per segment.
     - clock-tree insertion check (planned)
   * - R16
     - 16 chains on two clocks of very different flop counts cannot all be
       within 10 %.
     - minor
     - The 10 % rule applies among chains of one clock, and the ``clk_mem``
       chain count is set at RTL freeze.
     - floorplan check script (planned)
   * - C1
     - A late CR of an old snoop rewrote the holder's tag after that core's
       newer refill of the way.
     - blocks
     - No tag write at CR time. All tag writes are made in S5, in request
       order.
     - the pipeline model, test=coherence (planned)
   * - C2
     - Waiting reads filled the common request skid, so no core could issue
       the WriteBack that a snoop needed.
     - blocks
     - A write entry that reads cannot use, writes pass waiting reads, and a
       read never passes an older write.
     - test=retry, test=random, the pipeline model (planned)
   * - C3
     - A WriteBack crossed a read's snoop, and the read fetched memory before
       the write arrived.
     - blocks
     - The memory read waits until all CRs are in and no WBQ entry that held
       the line at that time is left.
     - the message model, test=coherence, test=writes (planned)
   * - C4
     - After unpairing, the odd core kept cached lines that no tag recorded.
     - blocks
     - A pairing change waits until the valid-word counts of the pair's four
       banks are zero, and software flushes both caches first. Nothing is
       refused.
     - test=lockstep, test=config (planned)
   * - C5
     - A write issued before a bus reset completed after a newer write made
       after the reset and overwrote it.
     - likely
     - After a bus reset the memory side takes no new transaction until all
       responses to the earlier ones have arrived.
     - test=reset_bus, test=reset_both (planned)
   * - C6
     - The asynchronous bus reset cleared the FIFO pointers while the memory
       side was loading issue registers.
     - likely
     - The reset request is synchronized to ``clk_mem``, loads stop, the stop
       is acknowledged, and only then are the pointers cleared. The minimum
       reset length covers the handshake.
     - test=reset_bus, test=reset_both (planned)
