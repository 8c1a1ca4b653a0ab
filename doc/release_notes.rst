Release notes
=============

Each release names its commit and its release run. The changes of a release
each give the run that showed their reason. The runs are recorded in
``runs/``.

Release 1.2 (not released)
--------------------------

Release 1.2 recovers power and area in the clock network, the SRAMs and the
repair, and mends the defects that simulation from the pins found. It is
not signed off, and nothing is released. Run r63, the record run of commit
61f145e, gave SIGNOFF OPEN: 28 groups passed, and only the cell-area goal
is open (1,487,276 um2 against 1,300,000; 1,425,767 um2 on run r51 before the
read deferral). The workload power goal of 220 mW is met (202.96 mW on run
r63, estimate, against 243.46 mW on run r35). The RC correlation of the wire
values, a check of the project's own, is over its bar (met4 1.116 on run r63). Every open item
stands in ``signoff/pending`` (``runs/route_r52_r63.rst``).

- Changed since 1.1, each with the run that showed the reason:

  - Each SRAM port is clocked through a clock gate that opens when the port
    is selected and for one cycle after, and through reset: on run r35 the
    macros' Liberty charged 38.79 mW of its clock-pin energy in cycles in
    which the port was not selected (``runs/baseline_r35.rst``).
  - Early clock taps are padded with ``clkbuf_2`` chains that end in one
    ``clkbuf_8``, and the routed balance edits a chain at its head: run
    r35's 1,444 ``clkbuf_8`` pad buffers drew 22.5 mW.
  - Placement keeps none of the repair that it runs while cells still
    overlap: on run r35 that repair added 233,480 um2, and 20,154 of its
    buffers stayed to the end.
  - A ``clk_bus`` tap that reaches its leaf drivers round a macro gets a
    ``clkbuf_8`` halfway along the way: run r39 read 0.832 ns at the leaf
    drivers of one such tap, and run r37 153.4 ps at six register clock pins
    at tt.
  - The drivers of the test controls' trees that read over 85 % of the slew
    limit with case analysis lifted are sized up after the last setup
    repair: run r37 read 103 SCE pins over the limit at sign-off.
  - Long-net halfway buffers keep 70 um from the macros' corners: run r37's
    first routed repair left 3 router markers at tag bank 2's north-west
    corner, where 13 of them had landed.
  - Defects found by simulation from the pins, each with a directed run of
    the extra bench that fails on the RTL before its mend:

    - A snoop writeback takes its WBQ entry when its CR arrives, so a
      WriteBack of the line accepted before its CD data no longer reaches
      memory first (``test=snoop_order``).
    - A pairing change waits for both cores to be idle, not for their tag
      banks to be empty, which stale words could keep non-empty for ever
      (``test=pair_stale``). Tag words carry a valid bit outside the code,
      so a word replaced after a double error is counted again.
    - A CR is taken only against an AC handshaken and not yet answered;
      eight stray CRs had stopped every read (``test=stray_cr``).
    - Freed WBQ entries go to waiting cores in the order in which they
      began to wait, and a write whose core has a snoop outstanding may
      take write room out of turn, at most twice per waiting head
      (``test=read_room``, ``test=write_fair``, ``test=room_m2``).
    - The W FIFO holds 16 beats and a write burst may start as the previous
      one's last beat leaves, which sustains a write stream at one line
      every 4 cycles (153.9 lines per 1000 cycles before,
      ``test=write_rate``).
    - AWREADY and ARREADY of a pair whose enable changes are low from cycle
      61 to the boundary, since a request taken after the busy check
      crossed it and was lost (``test=pair_window``).
    - A memory read whose probe finds writes of its line is deferred until
      the youngest of them has its B, and the next read is offered
      meanwhile. A read of a line that two cores kept writing had stopped
      every memory read for as long as the writes went on. A memory reset
      withdraws the offer, so the interrupted reads are reissued first,
      oldest first (334 ``clk_mem`` cycles after the release before,
      ``test=held_read``).

  - The outline is held from RTL freeze (822 rows, 3,013.00 x 2,257.60 um)
    and the floorplan check compares the die with it: run r41 had 821 rows.
  - Soft blockages keep logic off the outer top corners of the lower tag
    row, and the detailed router is called again while markers are left:
    runs r48 and r49 left 63 and 54 markers at tag bank 2's north-west
    corner (``runs/route_r48_r51.rst``).
  - The routed repair repeats the clock taps that still reach their leaf
    drivers round a macro after the clock balance, and makes a clock buffer
    of every buffer that the router's antenna repair hangs on a clock net:
    run r50 read four pins of one such tap over the slew limit, and a
    ``buf_1`` on a macro's gated clock failed the cell-list check.
  - The placer's seed is a make variable (``PLACE_SEED``). Seed 6 is used,
    the one draw of five on the deferral RTL that routed and met timing
    (run r61, ``runs/route_r52_r63.rst``).
  - The routed repair hangs each clock-gate copy that the clock reaches
    after 3.90 ns on the earliest leaf net within 150 um: run r62 clocked 11
    port registers at 4.124 ns, 0.551 ns after the registers' mean.
  - The wire values stamp every stage that reads them, and the FIFO-row
    crossing waiver names its readers, each loaded under the FIFO's valid.
  - Reports: the baseline of run r35 (clock gating, SRAM selection, repair
    by cause), and the trace of the mutant check's survivors
    (``runs/mutants_r35.rst``). The RC correlation's fit brings each
    layer's median to 1, since on run r41 the least-squares fit read close
    to the values in use while every median read 5 to 10 % high.

- Tried and not kept: the repair's default price of period in area with
  spent slack (run r38), clock-gate copies by load alone (trial t1), copies
  by register group before placement (trial t4), registers priced by their
  clocks (trial t3), other placement densities (trial t5) and
  routability-driven placement (trial t6), all in
  ``runs/route_r36_r38.rst``. Buffers for the far loads of long nets that
  the flow reads over 85 % of the slew limit (runs r43 to r46) and wire
  values refitted to run r41 (run r47), both in
  ``runs/route_r42_r47.rst``. For the deferral RTL: region guides for the
  two queues (trial t9), a partial blockage over the strip under the line
  buffers (trial t10), the deferral index kept in the memory port (trial
  t11) and a higher repair effort (run r58), all in
  ``runs/route_r52_r63.rst``.

Release 1.1
-----------

- Version 1.1, commit 45a88d3, release run r35 (``runs/release_r35.rst``):
  SIGNOFF PASS under the release bars (30 groups) and every own check
  passed.
- Changed since 1.0, each with the run that showed the reason:

  - met1 wire capacitance refitted to 205.0 aF/um: release 1.0's run r26
    read met1 C at 1.054 against the 5 % bar; run r35 reads 1.048.
  - Clock tree, attempt 10: each quadrant tree is checked on the macro grid,
    and a tap whose way detours by more than 150 um gets a way of its own
    (run r27 reached a tap over 1,511 um of tree; ``runs/clock_tree.rst``).
  - Reset release launch: the release flop of the ``clk_bus`` reset
    synchronizer is clocked from the earliest nearby leaf net, since the
    routed repair mends setup at data pins only and run r31's recovery
    checks missed by 0.032 ns at sign-off.
  - Long-net buffers shared per 200 um tile, at most eight loads each: run
    r29's per-load halfway buffers overloaded a scan-enable leaf net; the
    limit repair now follows them (run r30 left a buf_1 driving six, 8.4 ns
    slew).
  - SRAM-input antenna buffers: an SRAM input over a met3 side-area ratio
    of 400 without diode credit gets a buffer of its own (run r31 failed
    sign-off's antenna check on one such input; 24 on run r35).
  - The routed repair aims setup at 0.10 ns instead of 0.05 ns: run r32's
    flow ended at -0.011 ns on two ends, which CI's route gate fails; run
    r34 and run r35 end at +0.017 ns.
  - The timing abstract: each model is set to flat timing at the block's
    operating point (``scripts/calibrate_model.py``), since the written models
    carried no derate and read up to 0.498 ns more output setup slack than
    flat timing on run r32 (and the resets' arcs up to 4.04 ns more on run
    r34); ``make compare-abstract`` now times both modes and fails on an
    abstract that reads over 10 ps more slack than flat timing.
  - Reports: workload power by group (``make power-groups``).

- Views from run r35's routed layout by ``make views``: merged GDS, LEF
  abstract, netlists, SPEF at three rules, SDC of both modes, Liberty
  abstract of both modes at three corners (``doc/views.rst``).

Release 1.0 (history)
---------------------

- Version 1.0, commit eb93557, release run r26 (``runs/release_r26.rst``):
  SIGNOFF PASS under the release bars (30 groups); every own check passed
  but one.
- Open at that release: the met1 capacitance of the per-layer wire values,
  1.054 against the 5 % bar of the RC correlation, closed in release 1.1.
- Its abstract read output setup up to 0.47 ns more optimistic than flat
  timing at ss_100C_1v60; release 1.1 replaces it.
