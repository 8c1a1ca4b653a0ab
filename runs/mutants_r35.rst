Mutant survivors of release 1.1
===============================

The sign-off's mutants group draws the same 50 mutants on the frozen RTL,
and the same seven survive, with one exception. Survivor 93 survived run
r34's sign-off and the release step of run r35, and was counted as killed
in the record step of run r35, on the same RTL and bench. This record lists
the survivors as weaknesses of the release, with the sequence at the pins
that reaches each one and the test that would catch it, and traces the
varying verdict of 93. The testbench is not changed.

Five runs of the group are compared:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Run
     - RTL
     - Result
   * - r34 sign-off
     - commit 633da0b
     - control 17 of 20 (85.0 %), survivors 1, 6, 21, 23, 91, 93, 94
   * - r35 record step
     - commit 9bb88d4
     - control 18 of 20 (90.0 %), survivors 1, 6, 21, 23, 91, 94 (its
       folder was overwritten, so only the summary is known)
   * - r35 release step
     - commit 45a88d3
     - control 17 of 20 (85.0 %), survivors as on r34
   * - repeat 1
     - commit 962de43
     - control 18 of 20 (90.0 %), survivors as on the record step, 93
       replaced as equivalent
   * - repeat 2
     - commit a38d824
     - control 17 of 20 (85.0 %), survivors as on r34

Commits 633da0b, 9bb88d4, 45a88d3 and a38d824 have the same RTL, bench
and sign-off configuration. Commit 962de43 adds the SRAM port clock gates
and leaves the ordering queue as it was. Its draw differs in the SRAM
wrappers (16 and 17 of the draw over all modules were set aside as SRAM-pin
mutants, and control mutant 105 is new), and its survivors are the same
mutants. Repeat 2 has the release step's draw and verdicts row for row.
Each repeat ran ``signoff run signoff/autoharp_sbc.toml --only mutants -v``
alone, repeat 2 from an export of commit a38d824 rather than the working
tree, which held uncommitted RTL changes at the time.

Survivors
---------

Entries of the ordering queue are allocated lowest free index first. A
core's new entry is charged to its 7 reserved entries and then to the pool
of 24 (the specification, Ordering-queue reservations), so 52 reads can be
outstanding and the 52nd takes entry 51. Entries 52 to 55 are reached only
while handoff entries, which no core is charged for, hold lower ones. A
simulation of the release RTL and the unchanged bench, with a monitor bound
into the ordering queue in a build outside the repository, gave these
counts over the twelve runs. The retry run allocates entry 51 twice and
holds it for 650 cycles, no run allocates entries 52 to 55, entry 39 takes
no CleanUnique or MakeUnique, and entry 26 is never the only entry that a
core owns.

.. list-table::
   :header-rows: 1
   :widths: 5 12 17 12 27 27

   * - No.
     - Module
     - Change
     - Survived on
     - Sequence that reaches it
     - Test that would catch it
   * - 1
     - ``writeback_queue``
     - ``room_q`` loses its reset
     - all five runs
     - Any bus reset. The flag reads 1 instead of 0 while ``rst_bus_n`` is
       low and in the first cycle after.
     - None at the pins. Every core port is not ready for the 256 cycles
       of tag initialisation after the reset, so no request reads the flag
       while it differs. No output changes, and the proof does not finish.
   * - 6
     - ``data_phase``
     - bit 0 of core 0's R pass count inverted at its output
     - all five runs
     - Any traffic. The inverted bit also feeds the hold path, so it flips
       in every cycle between writes.
     - None. Core 0's decisions come a multiple of 4 cycles after the first
       one, which the slot count fixes at each bus reset, so every decision
       reads the value last written. No output changes.
   * - 21
     - ``writeback_queue``
     - an entry's next-entry link is kept when the entry frees
     - all five runs
     - Two writes of one line queued behind each other, then the first
       one's B. The freed entry keeps its link until it is allocated again.
     - None within the memory rules. Only a B for an AWID with no write
       outstanding would read the stale link, and the interface
       specification (Memory port) excludes that.
   * - 23
     - ``ordering_queue``
     - entry 26 not counted as owned, so its core can look idle
     - all five runs
     - Cores 0 and 1 cleaned. With memory latency 240, cores 2 and 3 open
       13 slow ReadNoSnoop reads each (7 reserved and 6 from the pool),
       which take entries 0 to 25. Core 1 then reads one line, which takes
       entry 26, and a packet pairs cores 0 and 1 with new tables.
     - The config run's pairing case with 13 slow reads per core instead
       of ``OQ_DEPTH``/4 = 14. The pairing must stay pending in the
       read-back until core 1's read has its last R beat. The mutant lets
       it take effect while the read is open.
   * - 91
     - ``ordering_queue``
     - entry 39 does not record a dataless decision
     - all five runs
     - With a slow memory, cores 1 to 3 open 13 slow ReadNoSnoop reads
       each, which take entries 0 to 38. Core 0 then stores to a line that
       it holds Shared (CleanUnique) or writes a whole line that it does
       not hold (MakeUnique), which takes entry 39.
     - Core 0 must get one R beat with RLAST, and memory must see no read
       of that line. The mutant answers with four beats, and after a snoop
       that brings no data it also reads memory.
   * - 93
     - ``ordering_queue``
     - read term of entry 51's attribute gate enable held at 1
     - r34, r35 release step, repeat 2
     - 52 slow reads outstanding, 13 from each core (7 reserved and 6
       from the pool), behind a slow memory. The 52nd takes entry 51, as
       the retry run does.
     - None. See below. No output changes, so the rules replace it when
       its proof finishes in time.
   * - 94
     - ``memory_port``
     - ``mem_replay`` held high for the whole memory-reset handshake
       instead of one cycle after it
     - all five runs
     - Memory holds back its write handshakes until the memory port has
       taken (started) writes of two different lines, which then have no
       B. ``rst_mem_n`` is held low for 16 cycles, and late in it a core
       writes both lines again, which S1 accepts.
     - Memory must receive four bursts after the reset, the two replayed
       writes and then the two new ones queued behind them (the interface
       specification, Where requests meet, a write arriving when the
       queued write of its line has started). The mutant clears the
       started flags early in the reset, so a new write joins an entry
       that is not the memory port's offer, and memory receives fewer
       bursts. The bench judges a memory reset only by the memory
       contents, which are the same.

The tests for 23, 91 and 94 were derived from the RTL and the
specifications and were not run. Entry 26 and entry 39 were reached in the
monitored simulation only by other kinds of request.

Survivor 93
-----------

The change reads::

   93,control,survived,,"rtl/ordering_queue.sv:530: u_ordering_queue.g_age[0].g_gate.u_age_gate.enable stuck at 1 in 's1_read_cycle && (free_onehot[i] || is_handoff[i])', in the logic of u_ordering_queue.g_entry[51].u_attr_gate.enable"

The net is named after one of the age gates, whose enable is the same
``s1_read_cycle``, but the changed logic is the enable of entry 51's
attribute gate. With the mutant, the core, ID, configuration and
shared-allowed flags of entry 51 are also loaded in cycles without a read in
S1, while the entry is free and the lowest free one, or in handoff. Nothing
reads them in those states, and the allocation or take that ends the state
loads them in both designs, so no output changes and only the clock power
of those registers rises. In the monitored retry run the extra loads happen
3 times, and in each of the 650 cycles in which entry 51 is owned its
attributes equal those that the mutant would hold. The mutant is therefore
one that the rules replace when a proof shows that it changes no output.

All twelve bench runs pass with the mutant (``runs/93.log`` of each
folder, last run reset_both, ``BENCH PASS`` at 2.2 to 2.5 s of processor
time), each well inside its limit of 11 to 25 s, beyond which a run counts
as hung. Then the analysis that follows the difference to the outputs,
with clock gates taken as enables, asks a PDR query on a model of the whole
design (13,748 flip-flops), first over the registers next to the mutant and
then over all of them, each with a limit of 39 s of processor time, and
stops after two undecided answers. Last comes the equivalence proof, limited to 20 s, which
cannot prove 93 because it compares the enable pin of every clock gate.

On run r34 and the release step, both queries and the proof stopped at
their limits, so 93 survived. The release step's second query log ends
with::

   2 : 0 946 234                                                           8  1206      9.39 sec
   2 : 0 977 300                                                           7  1257      9.69 sec

and ``proof93.log`` is empty. Repeat 2 repeated this, and its first query
stopped with::

   6 : 0 71 43 37 23 53 142                                                3   336     20.90 sec
   7 : 0 71 43 37 27 44 61 213                                            11   381     29.19 sec

On repeat 1 (a slightly different model, since the SRAM wrappers changed)
both queries finished within the limit::

   Property proved.  Time =    29.02 sec
   Property proved.  Time =    18.31 sec
   93,control,equivalent,,...
   pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

93 was replaced and the next spare of the control draw was counted and
caught, which gives 18 of 20. The record step's summary has the same
figures and survivors, and no run of 93 can fail, so it replaced 93 in the
same way. Its csv row is gone with its folder.

Repeat 2's first query, copied before the sign-off command deleted it, was
run again on its own without the limit. It proves that the difference dies
every time, with the same frames, but needs more processor time than the
limit allows, and the time varies with the rest of the machine's work.

.. list-table::
   :header-rows: 1

   * - Run of the first query
     - Load average (1 min)
     - Frame 7 reached (s)
     - Processor time (s)
     - Outcome
   * - repeat 1 (its own model)
     - 12.1 to 15.0
     - other frames
     - under 39
     - proved in 29.02 s of search
   * - repeat 2
     - 18.4 to 22.4
     - 29.19
     - 39, stopped
     - undecided
   * - alone, 1
     - 7.9
     - 21.35
     - 42.9
     - proved
   * - alone, 2 (a compile beside it)
     - 7.1
     - 22.79
     - 46.7
     - proved
   * - alone, 3
     - 4.0 to 6.0
     - 26.63
     - 56.6
     - proved
   * - alone, 4
     - 5.4 to 5.7
     - 29.30
     - 52.8
     - proved

The layout runs of the flow shared the machine (15 processors) in every
one of these runs. The second query, on the same model, reached the same
point after 8.82 s on r34 and 9.69 s on the release step. The load of those
steps and of the record step was not recorded.

The cause is the time limit of the proof, not the bench. The query that
settles 93 needs 43 to 57 s of processor time on this machine against its
limit of 39 s, and that time changes by a third with what else runs, which
the load average does not predict. The record step ran it fast enough and
replaced 93, and the other runs did not. Ruled out: a different draw (93
has the same number and change in every run), a bench run that failed or hung
(every run of 93 passes, well inside its limit), and any change of RTL or
bench between the steps. No run here finished the release model's query
within 39 s, so the record step's time for it is inferred, not measured.

No test at the pins can catch 93. Its verdict will go on varying between
runs of the same RTL until the RTL or the sign-off command changes, and the
control draw passes its bar of 70 % either way.
