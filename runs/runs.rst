Runs
====

Each row is one run of the flow on the full-size design (OQ_DEPTH 52 up to
run r9, 56 from run r10). Slack
is at ss_100C_1v60 in ``func`` unless noted, hold at ff_n40C_1v95. Figures
on paths into the SRAM macros rest on their typical-only timing views, so
they are estimates. Other records: :doc:`placement_closure`,
:doc:`clock_tree`, :doc:`bench`, :doc:`route_r5_r6`, :doc:`route_r7`, :doc:`route_r8_r13`, :doc:`route_r14`, :doc:`route_r15_r16`, :doc:`route_r17_r19`,
:doc:`route_r20_r25`, :doc:`release_r26`, :doc:`route_r27_r32`, :doc:`release_r35`,
:doc:`baseline_r35`, :doc:`mutants_r35`, :doc:`route_r36_r38`, :doc:`record_r39`,
:doc:`route_r42_r47`, :doc:`route_r48_r51`, :doc:`route_r52_r63`.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Cell area (mm2)
     - Record
   * - trial-place
     - placement
     - -1.128
     - -56.985
     - +0.003
     - not routed
     - not routed
     - 1.169
     - :doc:`trial_place`
   * - trial-route
     - detailed route, GDS
     - -2.580 (sign-off)
     - -1412 (flow)
     - +0.067 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.344
     - :doc:`trial_route`
   * - r2
     - placement
     - -1.277
     - -172.5
     - +0.409
     - not routed
     - not routed
     - not recorded
     - :doc:`placement_closure`
   * - r3
     - placement
     - -1.436
     - -415.4
     - +0.369
     - not routed
     - not routed
     - not recorded
     - :doc:`placement_closure`
   * - r4
     - clock tree
     - +0.012 (estimates)
     - 0
     - +0.100
     - not routed
     - not routed
     - 1.180
     - :doc:`placement_closure`
   * - r5
     - detailed route
     - -0.160 (flow, extracted)
     - -0.54
     - +0.082
     - 0 edges over free tracks
     - 0
     - 1.300
     - :doc:`route_r5_r6`
   * - r6
     - detailed route, GDS
     - -1.367 (flow, extracted)
     - -36.6
     - +0.033
     - 0 edges over free tracks
     - 0
     - 1.279
     - :doc:`route_r5_r6`
   * - r7
     - detailed route, GDS, partial sign-off
     - -0.434 (sign-off)
     - -8.31 (sign-off)
     - +0.089 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.309
     - :doc:`route_r7`
   * - r8
     - routed repair, GDS, partial sign-off
     - -0.924 (sign-off)
     - -18.9 (sign-off)
     - +0.077 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.327
     - :doc:`route_r8_r13`
   * - r9
     - routed repair, GDS
     - -0.979 (flow, 2 % slow)
     - -63.3
     - +0.033
     - 0 edges over free tracks
     - 0
     - 1.316
     - :doc:`route_r8_r13`
   * - r10
     - routed repair, GDS
     - -1.688 (flow, 2 % slow)
     - -893
     - +0.032
     - 0 edges over free tracks
     - 0
     - 1.373
     - :doc:`route_r8_r13`
   * - r11
     - routed repair, GDS
     - -1.832 (flow, 2 % slow)
     - -1037
     - +0.067
     - 0 edges over free tracks
     - 0
     - 1.422
     - :doc:`route_r8_r13`
   * - r12
     - routed repair, GDS
     - -0.278 (flow, 2 % slow)
     - -1.02
     - +0.114
     - 0 edges over free tracks
     - 0
     - 1.387
     - :doc:`route_r8_r13`
   * - r13
     - routed repair, GDS, whole sign-off
     - -0.0033 (sign-off)
     - -0.0033 (sign-off)
     - +0.059 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.336
     - :doc:`route_r8_r13`
   * - r14
     - routed repair, GDS, whole sign-off
     - -0.114 (sign-off)
     - -0.222 (sign-off)
     - +0.059 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.334
     - :doc:`route_r14`
   * - r15
     - routed repair, GDS (scripted clock tree, slew margin in every repair)
     - -0.133 (flow)
     - -0.171 (flow)
     - +0.048 (flow)
     - 0 edges over free tracks
     - 0
     - 1.352
     - :doc:`route_r15_r16`
   * - r16
     - routed repair, GDS (r15 with the cut obstructions and the padding fill)
     - -0.081 (flow)
     - -0.222 (flow)
     - +0.048 (flow)
     - 0 edges over free tracks
     - 0
     - 1.352
     - :doc:`route_r15_r16`
   * - r17
     - routed repair, GDS, whole sign-off (sector trunks)
     - +0.157 (flow); setup met (sign-off)
     - 0.000 (flow)
     - +0.067 (flow)
     - 0 edges over free tracks
     - 0
     - 1.424
     - :doc:`route_r17_r19`
   * - r18
     - routed repair, GDS (tie cells, SRAM diodes)
     - -1.122 (flow)
     - not read
     - not read
     - 0 edges over free tracks
     - 0
     - not read
     - :doc:`route_r17_r19`
   * - r19
     - routed repair, GDS (sub-sectors)
     - -0.496 (flow)
     - -6.7 (flow)
     - +0.048 (flow)
     - 0 edges over free tracks
     - 0
     - 1.382
     - :doc:`route_r17_r19`
   * - r20
     - routed repair, GDS (sub-sectors, gate copies at 0.032 pF)
     - +0.026 (flow)
     - 0.000 (flow)
     - +0.113 (flow)
     - 0 edges over free tracks
     - 0
     - 1.414
     - :doc:`route_r20_r25`
   * - r21
     - routed repair, GDS (8 sectors)
     - -1.057 (flow)
     - -32.690 (flow)
     - +0.076 (flow)
     - 0 edges over free tracks
     - 0
     - 1.391
     - :doc:`route_r20_r25`
   * - r23
     - routed repair, GDS (area price, routed balance)
     - +0.025 (flow)
     - 0.000 (flow)
     - +0.036 (flow)
     - 0 edges over free tracks
     - 0
     - 1.420
     - :doc:`route_r20_r25`
   * - r24
     - routed repair, GDS (as r23, 8 sectors)
     - +0.002 (flow)
     - 0.000 (flow)
     - +0.021 (flow)
     - 0 edges over free tracks
     - 0
     - 1.454
     - :doc:`route_r20_r25`
   * - r25
     - routed repair stage of r23 with the long-net buffers
     - +0.217 (sign-off)
     - 0.000 (flow)
     - +0.042 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.426
     - :doc:`route_r20_r25`
   * - r26
     - release run: clean clone, GDS, views, whole sign-off
     - +0.217 (sign-off)
     - 0.000 (flow)
     - +0.042 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.426
     - :doc:`release_r26`
   * - r27
     - met1 capacitance refitted; stopped in the routed repair (tree 4.11-4.62 ns on estimates)
     - -2.037 (flow, before the last repair)
     - -911.815 (flow)
     - not reached
     - not reached
     - not reached
     - not reached
     - :doc:`route_r27_r32`
   * - r28
     - taps given ways of their own round the macros; GDS
     - -0.039 (sign-off, recovery)
     - -1.178 (flow)
     - +0.036 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.418
     - :doc:`route_r27_r32`
   * - r29
     - routed repair stage of r28 with shared halfway buffers
     - -0.032 (sign-off, recovery)
     - -1.080 (flow)
     - +0.038 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.418
     - :doc:`route_r27_r32`
   * - r30
     - routed repair stage with the reset tree launched early
     - -0.039 (sign-off)
     - -3.348 (flow)
     - +0.037 (flow)
     - 0 edges over free tracks
     - 0
     - 1.420
     - :doc:`route_r27_r32`
   * - r31
     - routed repair stage with the limits repaired after the halfway buffers; whole sign-off stopped on one antenna net
     - +0.064 (sign-off)
     - -0.021 (flow)
     - +0.041 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.423
     - :doc:`route_r27_r32`
   * - r32
     - routed repair stage with SRAM input buffers; clean clone, views, whole sign-off with ``--record``: SIGNOFF PASS
     - +0.064 (sign-off)
     - -0.021 (flow)
     - +0.041 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.424
     - :doc:`route_r27_r32`
   * - r33
     - routed repair stage with the period priced at 30 % of area (taken back)
     - -0.125 (flow)
     - -2.344 (flow)
     - +0.039 (flow)
     - 0 edges over free tracks
     - 0
     - 1.422
     - :doc:`route_r27_r32`
   * - r34
     - routed repair stage aiming setup at 0.10 ns; later, from an empty build folder (CI rehearsal at commit 633da0b) and a whole sign-off with ``--record`` in a fresh clone of that commit: SIGNOFF PASS, every own check passed
     - +0.069 (sign-off)
     - 0.000 (flow)
     - +0.041 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.425
     - :doc:`route_r27_r32`
   * - r35
     - release 1.1: every stage from an empty build folder at commit 9bb88d4 (views with the calibrated abstract), whole sign-off with ``--record`` (SIGNOFF PASS, 29 groups), then ``--release`` at the release commit 45a88d3: SIGNOFF PASS, 30 groups, every own check passed
     - +0.069 (sign-off)
     - 0.000 (flow)
     - +0.041 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.425
     - :doc:`release_r35`
   * - r36
     - SRAM port clock gates and ``clkbuf_2`` pad chains: the incremental global route after the repair on global routes overflowed; stopped
     - -5.798 (global routes, before repair)
     - -9,983 (flow)
     - not routed
     - 5,095 gcell edges short of free tracks
     - not routed
     - 1.333 (clock-tree stage)
     - :doc:`route_r36_r38`
   * - r37
     - run r36 with placement's early repair dropped; halfway buffers kept 70 um from the macros' corners
     - +0.057 (flow)
     - 0.000 (flow)
     - +0.048 (flow)
     - 0 edges over free tracks
     - 0
     - 1.384
     - :doc:`route_r36_r38`
   * - r38
     - run r37 with the repair's default price and spent slack; stopped after the routed limit repair
     - -1.301 (flow)
     - -114 (flow)
     - not finished
     - 0 edges over free tracks
     - not finished
     - 1.419 (routed limit repair)
     - :doc:`route_r36_r38`
   * - r39
     - record run of release 1.2 at commit f5acadc from an empty build folder: flow to GDS and views; the sign-off was killed after 21 groups (electrical failed, 5 pins over the slew limit), no report
     - +0.132 (sign-off files)
     - 0.000 (flow)
     - +0.054 (sign-off files)
     - 0 edges over free tracks
     - 0
     - 1.384
     - :doc:`record_r39`
   * - r40
     - run r39's flow with the tap repeaters, routed stage redone on run r37's build; partial sign-off: clocks and slack passed, electrical 8 pins over
     - +0.161 (sign-off, partial)
     - 0.000 (flow)
     - +0.051 (sign-off, partial)
     - 0 edges over free tracks
     - 0
     - 1.384
     - :doc:`record_r39`
   * - r41
     - record run of commit ebfa2c7 from an empty build folder: SIGNOFF OPEN (27 passed; electrical and the area goal open), every own check passed but the RC correlation
     - +0.161 (sign-off)
     - 0.000 (flow)
     - +0.051 (sign-off)
     - 0 edges over free tracks
     - 0
     - 1.384
     - :doc:`record_r39`
   * - r42
     - wire values refitted to run r41, from an empty build folder, with far-load buffers before the last routed repair; stopped in that repair
     - -0.829 (flow, after the routed limit repair)
     - -7.453 (flow)
     - not reached
     - 0 edges over free tracks
     - not reached
     - 1.427 (after the routed limit repair)
     - :doc:`route_r42_r47`
   * - r43
     - run r41's build, routed stage redone with far-load buffers after the last repair, halfway along the straight way
     - not reached
     - not reached
     - not reached
     - 0 edges over free tracks
     - 25 markers, 24 antenna faults
     - not recorded
     - :doc:`route_r42_r47`
   * - r44
     - as r43, halfway along the way round the first macro
     - not reached
     - not reached
     - not reached
     - 0 edges over free tracks
     - 3 markers, 23 antenna faults
     - not recorded
     - :doc:`route_r42_r47`
   * - r45
     - as r44, only new buffers and sized drivers legalized
     - not reached
     - not reached
     - not reached
     - 0 edges over free tracks
     - 1 marker, 14 antenna faults
     - not recorded
     - :doc:`route_r42_r47`
   * - r46
     - as r45, before the last routed repair; stopped
     - -0.054 (flow, last repair stalled)
     - -0.145 (flow)
     - +0.053 (flow)
     - 0 edges over free tracks
     - not reached
     - not recorded
     - :doc:`route_r42_r47`
   * - r47
     - wire values refitted to run r41, routed stage as run r41's, from an empty build folder; sign-off without --record: SIGNOFF FAIL (antenna 1 net, 217 slew pins, area 1,427,553 um2)
     - +0.113 (sign-off; flow +0.061)
     - 0.000 (flow)
     - +0.004 (sign-off)
     - 0 edges over free tracks
     - 0 markers, 1 antenna fault
     - 1.428
     - :doc:`route_r42_r47`
   * - r48
     - the frozen outline on the RTL of 3abe16f, 6 threads; detailed route, stopped at the routed repair's extraction
     - -3.841 (flow, global routes)
     - -44.13 (flow, global routes)
     - +0.438 (flow, global routes)
     - 0 edges over free tracks
     - 63 markers at tag bank 2's north-west corner (15 after a second call)
     - 1.381 (global routes)
     - :doc:`route_r48_r51`
   * - r49
     - the mended RTL of 5e38081; detailed route, stopped
     - -4.716 (flow, global routes)
     - -2477 (flow, global routes)
     - +0.220 (flow, global routes)
     - 0 edges over free tracks
     - 54 markers at tag bank 2's north-west corner
     - 1.366 (global routes)
     - :doc:`route_r48_r51`
   * - t7
     - as r49, routability-driven placement; global route
     - -4.716 (flow, global routes)
     - -2477 (flow, global routes)
     - +0.220 (flow, global routes)
     - 0 edges over free tracks
     - not reached
     - 1.366 (global routes)
     - :doc:`route_r48_r51`
   * - t8
     - as r49, placement density 0.50; global route
     - -3.277 (flow, global routes)
     - -543.2 (flow, global routes)
     - +0.408 (flow, global routes)
     - 4 edges over their tracks
     - not reached
     - 1.511 (global routes)
     - :doc:`route_r48_r51`
   * - r50
     - the mended RTL of 66c9ff2 with soft blockages on the lower tag row's outer top corners, from an empty build folder; sign-off SIGNOFF OPEN (electrical 4 pins on one clock tap, area)
     - +0.348 (sign-off; flow +0.078)
     - 0.000 (flow)
     - +0.037 (sign-off)
     - 0 edges over free tracks
     - 0 markers, 0 antenna faults
     - 1.423
     - :doc:`route_r48_r51`
   * - r51
     - record run of b7da811: r50 with taps repeated after the clock balance and router antenna buffers on clock nets made clock buffers; SIGNOFF OPEN, 28 passed, area goal open
     - +0.141 (sign-off; flow +0.084)
     - 0.000 (flow)
     - +0.036 (sign-off)
     - 0 edges over free tracks
     - 0 markers, 0 antenna faults
     - 1.426
     - :doc:`route_r48_r51`
   * - r52
     - deferral RTL, first form (enable registers), seed 1; routed repair stopped at GRT-0232
     - -2.777 (flow, global route)
     - -1921 (flow)
     - -0.143 (flow, global route)
     - 2 % of the die over capacity, 466 % at the strip
     - not reached
     - 1.526
     - :doc:`route_r52_r63`
   * - r53
     - ac5d354, seed 1: writeback queue south
     - -1.737 (flow, global route)
     - -286.1 (flow)
     - -0.123 (flow, global route)
     - 20 % of the die over capacity
     - not checked
     - 1.473
     - :doc:`route_r52_r63`
   * - r54
     - ac5d354, seed 3; global-route repair overflowed the strip (GRT-0232)
     - -2.206 (flow, before the repair)
     - -585.7 (flow)
     - not reached
     - 12 % of the die over capacity
     - not reached
     - 1.397 (clock tree)
     - :doc:`route_r52_r63`
   * - r55
     - ac5d354, seed 4; first global route overflowed (GRT-0116)
     - not reached
     - not reached
     - not reached
     - 13 % of the die over capacity
     - not reached
     - 1.408 (clock tree)
     - :doc:`route_r52_r63`
   * - r56
     - 91a9b95, seed 1; routed and repaired
     - -0.976 (flow)
     - -219.8 (flow)
     - +0.298 (flow, slow)
     - 0 edges over free tracks
     - 0 markers
     - 1.476
     - :doc:`route_r52_r63`
   * - r57
     - 91a9b95, seed 2; first global route overflowed at the strip (GRT-0116)
     - not reached
     - not reached
     - not reached
     - 7 % of the die over capacity
     - not reached
     - 1.390 (clock tree)
     - :doc:`route_r52_r63`
   * - r58
     - 91a9b95, seed 1, repair effort high; stopped
     - -1.759 (flow, global route)
     - -167.2 (flow)
     - not recorded
     - 13 % of the die over capacity
     - not reached
     - not recorded
     - :doc:`route_r52_r63`
   * - r59
     - 91a9b95, seed 3; stopped
     - -1.573 (flow, global route)
     - -217.0 (flow)
     - not recorded
     - 13 % of the die over capacity
     - not reached
     - not recorded
     - :doc:`route_r52_r63`
   * - r60
     - 91a9b95, seed 5; detailed route left 1,080 markers, stopped
     - -2.587 (flow, global route)
     - -34.0 (flow)
     - not recorded
     - 7 % of the die over capacity
     - 1,080 markers
     - 1.421 (clock tree)
     - :doc:`route_r52_r63`
   * - r61
     - 91a9b95, seed 6; routed and repaired; sign-off slack 42 of 42 and electrical 19 of 19 (partial run)
     - +0.081 (flow)
     - 0.000 (flow)
     - +0.033 (flow, fast)
     - 0 edges over free tracks
     - 0 markers, 0 antenna faults
     - 1.487
     - :doc:`route_r52_r63`
   * - r62
     - record run of 1adb449 (r61's layout from an empty build folder); SIGNOFF FAIL, 26 passed, mutants 25 of 30 and clock port skew 0.551 ns failed, area goal open
     - +0.032 (sign-off; flow +0.081)
     - 0.000 (flow)
     - +0.026 (sign-off)
     - 0 edges over free tracks
     - 0 markers, 0 antenna faults
     - 1.487
     - :doc:`route_r52_r63`
   * - r63
     - record run of 61f145e: r62 with deep_snoop and the early gate clocks; SIGNOFF OPEN, 28 passed, area goal open
     - +0.110 (sign-off; flow +0.090)
     - 0.000 (flow)
     - +0.054 (sign-off)
     - 0 edges over free tracks
     - 0 markers, 0 antenna faults
     - 1.487
     - :doc:`route_r52_r63`
``runs/signoff.csv`` holds the main figures of the last whole sign-off run
(run r63, written by ``make signoff SIGNOFF_ARGS=--record``; run r35's, which release
1.1's release run compared with, stands at commit 45a88d3; run r26's record, which release 1.0's
release run compared with, stands at commit eb93557); ``signoff run --record`` writes it, and the record check compares
later runs with it.
