Bench on the integrated RTL
===========================

The sign-off command's bench group was run on the RTL of commit cdffd23
with the twelve runs of ``design.json``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 63 s
    figures: bench_lines_per_kcycle=250 bench_window_start_ns=8790 bench_window_end_ns=28790 bench_cycles=5574

The workload keeps all four cores refilling lines and writing back dirty
victims, with the memory model's read latency at 20 ``clk_mem`` cycles, and
moves 250 lines in each 1000 ``clk_bus`` cycles of its 2,000-cycle window,
the full rate of one line every four cycles.

Before this run three runs failed. Two were the bench's: it expected a
refused read to return ARLEN + 1 beats and a read of window offset 0x020 to
return the injection register, where the specification gives four beats
and a refusal; the bench now follows the specification. One was the RTL's:
CRREADY of cores 1 and 3 fell for one cycle at the boundary that removes a
pairing (lockstep run, cycle 1877), fixed in commit cdffd23.

Not yet run: coverage, gate-level simulation on the synthesized and final
netlists, and the four-state simulator's run of the config test, which once
left a pairing change waiting with the pair idle and its banks empty (an
unknown in the pairing condition that the two-state run does not show).

Mutants
-------

The sign-off command's mutant check (30 mutants over all modules, 20 more
in control logic) caught 19 and 11 with the bench of commit 3e7b7d3, and 24
and 14 with the directed checks of commit fcf62ba (run
``--only bench,mutants``, 8 minutes). Control logic meets its bar of 70 %;
all modules (80 %) miss the bar of 85 % and stay open in the pending list,
with the survivors named there.

Bench on the frozen RTL
-----------------------

With the bench of commit c53b4c8 on the frozen RTL at ``OQ_DEPTH`` 56
(``--only design,bench,coverage,mutants``, 5 minutes)::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 92 s (the twelve runs take 17.7 s)
    PASS  coverage     lines 99.89 %, branches 99.56 %
    mutants            all: 26 of 30 caught (86.7 %, at least 85); control: 17 of 20 (85 %, at least 70)
    figures: bench_lines_per_kcycle=250

The four survivors over all modules, and why no test at the pins reaches
them:

- 1: ``room_q`` not reset. It differs only while the bus reset is asserted
  and in the cycle after, and every port stays not ready for 256 more
  cycles of tag initialization.
- 6: ``r_passed[0]`` inverted. The inverted output also feeds the
  register's own hold path, so the bit flips every cycle. Core 0's
  decisions come a multiple of four cycles apart, so each one reads what
  the previous one wrote, and the first decision after reset clears it.
- 21: ``next_valid`` not cleared when an entry frees. Every allocation
  writes the bit again, so it matters only if memory sends B for an entry
  with nothing outstanding, which the memory rules forbid.
- 23: entry 26 not counted as owned. At depth 52 the config run put core
  1's read in that entry and caught it; at 56 its read lands in entry 28.
  Placing a read in every entry would cost about 30,000 cycles of the
  config run.

In control logic 91 (entry 39's dataless flag), 93 (entry 51's attribute
gate) and 94 (``mem_replay`` during ``bus_clear``) survive.

Entry 51 can be reached. Each core has 7 reserved entries and the pool
holds 24, and entries are allocated lowest first, so the 52nd outstanding
read takes entry 51. In a simulation with a monitor on the queue, the retry
run allocates it twice and holds it for 650 cycles. Mutant 93 drops the
read term of that entry's attribute gate enable, so the entry's core, ID
and flags are also loaded while it is free and the lowest free entry, or in
handoff. Nothing reads them then, and the next allocation loads them in
both designs, so no output changes. The sign-off replaces such a mutant
when its proof finishes, and that proof needs about as much processor time
as its limit, so 93 survives on some runs of the same RTL and not on others
(:doc:`mutants_r35`).

Mutant 94 replays for the whole memory-reset handshake instead of once
after it. Nothing is taken or filled meanwhile, but S1 still accepts
writes, and a write of a line whose entry started before the reset can then
join that entry instead of queuing behind it. The interface specification
(Where requests meet) has memory receive the two in order, and the bench
judges a memory reset only by the memory contents.
