Runs r27 to r34: the met1 capacitance refitted
==============================================

On the release build (run r26) the RC correlation read met1 capacitance at
1.054 extracted over estimated, against the 5 % bar, with every other
layer within 1.7 % (:doc:`release_r26`). Runs r27 to r34 carry the refit
of that one value from 198.9 to 205.0 aF/um (the fit of
``scripts/check_rc.py`` on run r26) through the flow, and the fixes that
the changed layout asked for. All were made from the same synthesized
netlist (78,315 cells, the same netlist that the equivalence proof of the
release build used, sha256 10b1dac6...) and the same floorplan, at 8
threads, in one build folder under /var/cache. Their figures come from the
flow's logs and reports and, where named, from ``signoff run --only`` on
their final layouts.

Run r27: the refit alone
------------------------

A first start of run r27 read the old value: its build folder had taken its
technology set-up from the release build, whose kit file named the release
checkout's ``flow/layer_rc.tcl`` by absolute path. Its placement, tree and
global routes equalled run r26's to the last digit, and it was stopped. The
kit file now names the wire values from the checkout root, and the
technology stage is stamped with the build folder's resolved path.

With the refit read, placement came out different, and the tree with it:

.. code-block:: text

   timing: func setup worst slack -0.043 ns TNS -0.044 ns                       (placement; r26 -0.306 ns)
   clock_top: pin to tap 1220 to 4360 um, 7 to 13 inverters                     (r26: 1200 to 3590 um)
   tree: taps reach their registers from 2.290 to 4.520 ns, 2124 pad buffers added toward 4.520 ns
   tree: clk_bus register 19790 4.1111 4.6203 3.7                               (r26: 3.5677 to 4.1506)
   timing: 6_1_grt_before_repair func_slow setup worst slack -2.916 ns TNS -1675.430 ns
   timing: 6_1_grt func_slow setup worst slack -2.413 ns TNS -680.411 ns
   clock_balance: taps reach their registers from 4.072 to 4.677 ns on extracted wires
   clock_balance: taps reach their registers from 4.129 to 4.371 ns after balancing
   timing: 6_3_limits func_slow setup worst slack -2.037 ns TNS -911.815 ns

The routed taps stood 0.48 ns later than run r26's, which would have broken
the 4.0 ns cap, and the run was stopped in the routed repair. The cause was
the tree's detour round a line-buffer macro (attempt 10 in
:doc:`clock_tree`).

Run r28: taps given ways of their own
-------------------------------------

.. code-block:: text

   clock_top: pin to tap 1220 to 3860 um, 7 to 13 inverters
   clock_top: 2 taps given a way of their own from their root, past a detour of 150.0 um
   tree: taps reach their registers from 2.290 to 4.183 ns, 1599 pad buffers added toward 4.183 ns
   tree: clk_bus register 19790 3.7456 4.2560 3.7
   timing: 5_cts func_slow setup worst slack 0.521 ns TNS 0.000 ns, hold worst slack 0.390 ns
   timing: 6_1_grt_before_repair func_slow setup worst slack -1.474 ns TNS -562.922 ns
   timing: 6_1_grt func_slow setup worst slack -1.992 ns TNS -582.037 ns
   clock_balance: taps reach their registers from 3.752 to 4.359 ns on extracted wires, pads of 0.228 ns; 6 pads added and 161 taken out toward 4.050 ns
   clock_balance: taps reach their registers from 3.763 to 4.054 ns after balancing
   eco: 499 loads of long nets buffered halfway for the slew margin
   timing: 6_final func_slow setup worst slack -0.119 ns TNS -1.178 ns, hold worst slack 0.331 ns
   timing: 6_final func_fast setup worst slack 3.334 ns TNS 0.000 ns, hold worst slack 0.037 ns
   size: 6_final 129899 cells, 1417935 um2 of cells, utilization 61.94%
   check_clock: clk_bus insertion delay 3.385 to 3.868 ns (ss_100C_1v60), 1.842 to 2.144 ns (tt), 1.223 to 1.434 ns (ff): PASS
   check_rc: met1 C 1.045, met2 C 1.030, met3 C 1.038, met4 C 1.000; R 1.000 to 1.002: PASS

``signoff run --only slack,electrical,clocks`` on run r28: clocks passed 16
of 16; electrical failed on 111 pins at ss_100C_1v60, all but one the inputs
of halfway buffers on one leaf net of the scan-enable tree (worst 0.934 ns
against 0.75 ns): 110 slow loads of that net had each got a buffer, whose
inputs loaded its driver. Slack failed on two items: recovery at
-0.039 ns on 4 of 3,759 ends behind the ``clk_bus`` reset tree, and setup at
-0.032 ns on one input-port path, ``core2_wstrb[4]`` to
``g_core[2].u_core_port.w_beat_strb[4]``.

Run r29: halfway buffers shared
-------------------------------

The slow loads of one net now share a halfway buffer per 200 um tile, at
most 8 to a buffer (``flow/eco.tcl``). The routed repair stage alone was
made again:

.. code-block:: text

   eco: 499 loads of long nets behind 247 halfway buffers for the slew margin
   timing: 6_3_limits func_slow setup worst slack -0.741 ns TNS -16.452 ns
   timing: 6_final func_slow setup worst slack -0.109 ns TNS -1.080 ns, hold worst slack 0.331 ns

Sign-off (``--only slack,electrical``): electrical passed 19 of 19; slack
failed on recovery alone, -0.032 ns on 3 of 3,759 ends (for example
``u_reset_sync_bus.u_release.q`` to
``u_data_phase.g_core[3].snoop_tail[1]``); setup and hold passed (hold
+0.038 ns). In the flow's final report these recovery checks were the only
misses (-0.109 ns on ten ends). Read on the routed database, the worst of
them runs through 35 buffers, each net of one load, over 4,800 um from the
release flop at (1158, 753) to an end at (2244, 1284); at the clock-tree
stage it had +0.91 ns. The routed repair's rounds named data pins only, and
making the buf_1 cells on that path larger was tried on the routed
database and made it slower (buf_4's intrinsic delay at that load: 0.27 ns
against 0.21 ns), so it was not kept. The release flop was clocked at
3.85 ns behind the gate copy of a late tap, and the missed ends at 3.43 ns.

Run r30: the reset tree launched early
--------------------------------------

The routed repair stage now hangs the release flop's clock pin on the
earliest leaf net of the tree within 150 um (``flow/reset_launch.tcl``):

.. code-block:: text

   eco: clock of u_reset_sync_bus.u_release.q$_DFF_PN0_ moved from clock_stand_in_12_clock (3.840 ns) to clock_leaf_133_clock (3.403 ns), 2 nets to route again
   eco: 2836 loads of long nets behind 894 halfway buffers for the slew margin
   timing: 6_final func_slow setup worst slack -0.146 ns TNS -3.348 ns, hold worst slack 0.321 ns

The recovery checks met with +0.90 ns in the flow. More loads than before
were read within the margin ahead of the halfway buffers (2,836 against
499; not traced further), 503 of them on leaf nets of the scan-enable tree.
Sign-off (``--only slack,electrical``) failed electrical on 1,235 pins:
a buf_1 of the scan-enable tree was left driving six halfway buffers
(8.44 ns of slew at ss_100C_1v60), since every repair after the halfway
buffers timed that tree under case analysis. Setup missed by 0.039 ns on 3
ends (``u_request_phase.s1_line_q[10]`` to ``u_writeback_queue.room_q``).

Run r31: limits repaired after the halfway buffers
--------------------------------------------------

The limit repair with the test controls' case analysis lifted now comes
after the halfway buffers, so that it mends what they load, and still
before the last setup repair:

.. code-block:: text

   eco: clock of u_reset_sync_bus.u_release.q$_DFF_PN0_ moved from clock_stand_in_12_clock (3.840 ns) to clock_leaf_133_clock (3.403 ns), 2 nets to route again
   eco: 2836 loads of long nets behind 894 halfway buffers for the slew margin
   timing: 6_3_limits func_slow setup worst slack -0.598 ns TNS -11.688 ns, hold worst slack 0.177 ns
   timing: 6_3_eco func_slow setup worst slack 0.001 ns TNS 0.000 ns, hold worst slack 0.321 ns
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack -0.011 ns TNS -0.021 ns, hold worst slack 0.321 ns
   timing: 6_final func_fast setup worst slack 3.341 ns TNS 0.000 ns, hold worst slack 0.039 ns
   timing: 6_final shift_slow setup worst slack 5.804 ns TNS 0.000 ns
   size: 6_final 130019 cells, 1423306 um2 of cells, utilization 62.02%
   check_floorplan: 130 passed, 0 failed
   check_clock: clk_bus insertion delay 3.258 to 3.880 ns (ss_100C_1v60), 1.808 to 2.144 ns (tt), 1.220 to 1.432 ns (ff): PASS
   check_clock: clk_mem insertion delay 4.125 to 4.487 ns (ss_100C_1v60), 2.224 to 2.403 ns (tt), 1.457 to 1.580 ns (ff)
   check_rc: met1 C 1.048, met2 C 1.033, met3 C 1.038, met4 C 1.008 (5,597, 4,701, 4,350 and 3,141 nets); R 1.000 to 1.002: PASS

On the extracted tt_025C_1v80 wires, the register clock pins' slew reaches
0.126 ns at most, the release flop's 0.119 ns (limit 0.150 ns).

``signoff run --only slack,electrical`` on run r31: both passed, setup
+0.064 ns and hold +0.041 ns. ``make equivalence``: both steps passed.
A whole ``make signoff SIGNOFF_ARGS=--record`` was started on run r31 in a
fresh clone of commit c3fe29f. It passed lock, design, size, structure,
bench, grid, crossings, equiv, coverage, placement, macros, mutants,
gatesim, parasitics, electrical, slack, corners, power, ir and rtl, and
failed antenna on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net34518 on met3 at u_data_phase.u_writeback_buffer.u_sram_lo.u_macro/addr0[5] (ratio 1690.40, at most 400.00)

The run was stopped there, before its DRC, LVS and clocks groups, since
the layout had to change. The net runs from an inverter 180 um north of the
macro to the pin on met3, with the input's diode on its met1 trunk 12 um
from the pin and 60 um of met3 joined to the pin through met1 and met2. The
flow's antenna check read a met3 side-area ratio of 1,711 and allowed
2,952, crediting diode and driver; sign-off's check allowed 400, crediting
neither, while at via2 on the same net it credited the diode (allowed
21.65). On other inputs it did credit the diode on met3: ``addr1[3]`` of
tag bank 0 reads 2,344 against an allowed 2,774 and passes. What tells the
two apart was not found.

Run r32: a buffer of its own for exposed SRAM inputs
----------------------------------------------------

After the routed repair, every SRAM input whose met3 side-area ratio the
flow reads over 400, the rule's bound without any diode's credit, gets a
buf_4 of its own beside its diode (``flow/macro_inputs.tcl``): the net from
there to the pin is a few um long, and the long net ends on a standard
cell's input, whose antenna credit the two checks share.

The routed repair stage alone was made again:

.. code-block:: text

   eco: 2836 loads of long nets behind 894 halfway buffers for the slew margin
   macro_inputs: u_data_phase.u_writeback_buffer.u_sram_lo.u_macro/addr0[5] read a met3 side-area ratio of 1711; buffered
   eco: 29 SRAM inputs given a buffer of their own against the met3 antenna ratio, 29 cells placed or moved, 56 nets to route again
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack -0.011 ns TNS -0.021 ns, hold worst slack 0.321 ns
   timing: 6_final func_fast setup worst slack 3.341 ns TNS 0.000 ns, hold worst slack 0.039 ns
   size: 6_final 130048 cells, 1423524 um2 of cells, utilization 62.02%

The 29 inputs read met3 side-area ratios of 403 to 2,658 in the flow; 28
of them had passed sign-off on run r31, so the bound buffers more inputs
than sign-off fails. The buffers cost no setup in the flow (the same two
ends at -0.011 ns as on run r31).

Sign-off of run r32
~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit f10fa67
under /work, with ``build/`` linked to the build folder of these runs, in
which every stage was up to date: make wrote the hand-off views, ran the
whole sign-off, which wrote ``runs/signoff.csv``, and ran the project's own
checks. It exited 0. Excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS autoharp_sbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup +0.064 ns at ss_100C_1v60 (+2.672 ns at tt_025C_1v80,
+3.383 ns at ff_n40C_1v95; ``shift`` +6.095 ns at ss), hold +0.041 ns at
ff_n40C_1v95; register clock-pin slew at most 121 ps at tt_025C_1v80, at
the release flop of the ``clk_bus`` reset synchronizer (limit 150 ps);
port registers within 0.302 ns (``clk_bus``) and 0.163 ns (``clk_mem``) of
the mean arrival at ss_100C_1v60 (limit 0.5 ns); power 243.4 mW on the
workload (estimate); IR drop 0.555 % on VDD and 0.534 % on VSS (estimate);
0 DRC markers; 130,048 placed cells, 1.424 mm2.

The project's own checks in the same make: check_scan 16 of 16 chains
shift; check_x passed; check_clock ``clk_bus`` 3.258 to 3.880 ns at ss
(PASS); check_cells 12 passed; check_rc passed on every layer (met1 C
1.048); check_margins passed (every end that met its placement or
clock-tree target meets its late checks at sign-off); check_views passed;
cell accounting classes every cell (0 left over). ``make equivalence`` on
the same build: both steps passed. ``make compare-abstract``: worst
abstract-minus-flat difference 0.498 ns (core 3 outputs, setup at
ss_100C_1v60).

Cell accounting of the final layout (``make cell-accounting``), count and
area in um2:

.. code-block:: text

   synthesized, unchanged        39088     247927.8
   synthesized, scan flops       20922     577084.7
   synthesized, resized           8354      83090.9
   clock-gate copies              4609     103742.0
   clock tree                     1513      21830.9
   clock pad buffers              1444      19874.1
   clock stand-in buffers          704       5285.1
   fan-out trees                  1376      14062.2
   port buffers                   1568       7591.0
   repair buffers                31722     226504.7
   logic rebuilt by repair       13359      83398.7
   long-net slew buffers           894      13304.0
   SRAM input buffers               29        217.7
   hold cells                     2815      14167.3
   tie cells added                 204        765.7
   antenna diodes                 1149       2875.3
   antenna repeaters                95       1039.7
   antenna loads                   203        762.0
   cells the flow counts        130048    1423524.0

Weaknesses left by these runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- met1 capacitance meets the 5 % bar by 0.2 % (1.048), and every layer
  reads 1.5 to 2.3 % higher than on run r26; not analysed further.
- The rule that picks SRAM inputs for a buffer of their own rests on the
  flow's ratio without diode credit, since what made sign-off's antenna
  check withhold the credit on one net was not found. An input under that
  bound that sign-off judged without credit would still fail.
- Why run r30 read 2,836 loads within the slew margin ahead of the halfway
  buffers, against 499 on run r29, was not traced.
- The worst register clock-pin slew is now the reset release flop's,
  121 ps at tt_025C_1v80 against 150 ps, since it hangs on a leaf net.
- The reset trees still run through up to 35 buffers; the early launch
  covers their recovery checks, it does not shorten them.



Runs r33 and r34: the route gate of CI
--------------------------------------

CI's route gate judges the flow's own final timing, which reads late data
2 % slow, and on run r32 two ends read -0.011 ns there
(``u_request_phase.s1_line_q[12]`` to ``u_writeback_queue.room_q`` and
``write_room_q``; sign-off +0.064 ns), so CI failed on the flow that was
signed off. The routed repair had stopped at +0.010 ns against its 0.05 ns
margin, pricing further steps above their gain, and the fill and the final
extraction took 0.012 ns more. Two changes of the routed repair stage were
tried, each from run r32's routed database:

.. code-block:: text

   r33  period priced at 30 % of area in the routed repair (was 10 %)
   r33  timing: 6_3_eco func_slow setup worst slack -0.107 ns TNS -1.248 ns
   r33  timing: 6_final func_slow setup worst slack -0.125 ns TNS -2.344 ns          (taken back)
   r34  routed repair aiming setup at 0.10 ns (was 0.05 ns)
   r34  eco: 24 SRAM inputs given a buffer of their own against the met3 antenna ratio
   r34  timing: 6_3_eco func_slow setup worst slack 0.029 ns TNS 0.000 ns
   r34  route: 0 router markers, 0 antenna violations
   r34  timing: 6_final func_slow setup worst slack 0.017 ns TNS 0.000 ns, hold worst slack 0.321 ns
   r34  timing: 6_final func_fast setup worst slack 3.341 ns TNS 0.000 ns, hold worst slack 0.039 ns
   r34  size: 6_final 130303 cells, 1425129 um2 of cells, utilization 62.05%
   r34  check_route: PASS
   r34  check_clock: clk_bus insertion delay 3.259 to 3.882 ns (ss_100C_1v60): PASS
   r34  check_rc: met1 C 1.048, met2 1.033, met3 1.038, met4 1.009: PASS
   r34  equivalence: both steps PASS

``signoff run --only antenna,slack,electrical`` on run r34: all three
passed (setup +0.069 ns, hold +0.041 ns, 19 of 19 electrical, antenna 1 of
1).

Run r34's layout is what the flow of commit 633da0b builds. Later, the
same layout built from an empty build folder by a rehearsal of CI at that
commit went through ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of it: SIGNOFF PASS (29 groups passed; frozen, rebuilt, levels and faults
not applicable, record written), with every own check passing (insertion
3.259 to 3.882 ns at ss_100C_1v60, 16 of 16 chains, no unknown control
output, cell lists, RC correlation, stage margins, views, cell accounting).
Release 1.1's run r35 rebuilt it from empty with equal flow figures
(:doc:`release_r35`).
