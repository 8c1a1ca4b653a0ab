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
