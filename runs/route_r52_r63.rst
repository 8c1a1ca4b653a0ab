Runs r52 to r63: the read deferral laid out
==========================================

Runs r52 to r61 lay out the RTL that defers a memory read whose probe finds
writes of its line (commit ac5d354 and the clock-gate form of commit
91a9b95), at the outline held from RTL freeze, 8 threads, from the build
folder of the run before unless noted. Runs r62 and r63 are record runs. The
RTL adds 2,793 synthesized cells to run r51's 79,585 and 521 registers,
most of them the deferral state of the 56 ordering-queue entries.

Placements of the new netlist
-----------------------------

With the default seed, the first two layouts (runs r52 and r53) put the
writeback queue into the band above the line buffers, beside the memory
port, where runs r48 to r51 had it east of the central band. Global routing
then read 18 to 20 % of the die over capacity, and the global-route repair
stopped far from the clock::

   timing: 6_1_grt func_slow setup worst slack -1.737 ns TNS -286.099 ns
   [WARNING GRT-9012] 20% of the die asks for more than detailed routing can fill, up to 148% near (1407.6, 717.6) um.

Run r52 had its deferral index as enable registers (sedfxtp) and the tail's
index passed through the memory port; in run r53 the writeback queue
registers the index itself. Region guides that held the two queues in their
halves of the central band (trial t9) kept every other cell out of the band
as well, and placement read -2.765 ns, so they were dropped. The placer's
draw was then compared over its seed (``PLACE_SEED``, the placer's
``-random_seed``), judged at placement by the queues' places and the cells in
the strip under the line buffers, and at global route:

.. list-table:: Draws, ``func`` at ss_100C_1v60
   :header-rows: 1

   * - Run
     - RTL, seed
     - Placement
     - Global route, after its repair
     - End
   * - r52
     - first form, 1
     - writeback queue south, -0.017 ns
     - -2.777 ns
     - routed repair stopped, GRT-0232 (466 % near (1449, 55) um)
   * - r53
     - ac5d354, 1
     - ordering queue east, writeback queue south, +0.249 ns
     - -1.737 ns, 20 % of the die over capacity
     - not taken further
   * - r54
     - ac5d354, 3
     - as run r51, +0.456 ns, 2,561 cells in the strip
     - repair filled the strip: GRT-0232, 322 % near (2277, 55) um
     - stopped
   * - r55
     - ac5d354, 4
     - writeback queue low, +0.601 ns
     - first global route overflowed (GRT-0116)
     - stopped
   * - r56
     - 91a9b95, 1
     - as run r51, +0.379 ns
     - -1.201 ns
     - routed, 0 markers, -0.976 ns after the routed repair
   * - r57
     - 91a9b95, 2
     - as run r51, +0.468 ns, 2,262 cells in the strip
     - first global route overflowed: 739 nets across the strip's top
       edge against 505 tracks
     - stopped
   * - r58
     - 91a9b95, 1, repair effort high
     - +0.379 ns
     - -1.759 ns
     - stopped
   * - r59
     - 91a9b95, 3
     - as run r51, +0.342 ns
     - -1.573 ns
     - stopped
   * - r60
     - 91a9b95, 5
     - as run r51, +0.257 ns
     - -2.587 ns
     - detailed route left 1,080 markers after 6 rounds, stopped
   * - r61
     - 91a9b95, 6
     - as run r51, +0.364 ns, 2,016 cells in the strip
     - -2.758 ns (a few nets, TNS -242 ns)
     - routed, 0 markers, +0.081 ns

With the deferral index behind one clock gate per entry (commit 91a9b95),
every draw of seeds 1, 2, 3, 5, 6 and 7 placed the ordering queue west and
the writeback queue east, as runs r48 to r51 did; with the enable registers
the queues had moved between draws. Draws that left over about 2,200 cells
in the 42 um strip under the line buffers overflowed there, since those
cells' nets leave the strip only through the channels between the macros
and round their ends. A soft blockage of density 0.30 over the strip (trial
t10) emptied it to 572 cells, but the queues then moved south again, so it
was not kept.

Trial t11 moved the deferral index out of the ordering queue into the
memory port, as one entry per writeback entry holding the read's OQ index,
released at the entry's B (81,565 synthesized cells). Both of its draws
(seeds 1 and 3) overflowed at the first global route in the channel between
the writeback-buffer macros (317 % and 562 % near (2277, 55) and (2277,
428) um), where the memory port's nets already crowd, so it was not kept.

Raising the repair effort (run r58) gave +0.585 ns after the clock tree but
left the global-route repair at -1.759 ns, and it was not kept either.

Run r61
-------

Run r61 (seed 6) reached the global route with -1.359 ns on few ends, its
repair left a few long nets at up to -2.758 ns (the tag banks' initializing
flags to the cores' CRREADY, through a buffer driving 1.21 pF), and the
routed repair closed them::

   timing: 6_3_limits func_slow setup worst slack -0.159 ns TNS -0.534 ns
   timing: 6_3_eco func_slow setup worst slack 0.115 ns TNS 0.000 ns
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.081 ns TNS 0.000 ns, hold worst slack 0.352 ns
   timing: 6_final func_fast setup worst slack 2.888 ns TNS 0.000 ns, hold worst slack 0.033 ns
   size: 6_final 137638 cells, 1487358 um2 of cells, utilization 62.98%

Its cell area is 61,591 um2 over run r51's, of which about 27,600 are the
synthesized deferral state and the rest repair and clock-tree cells, so the
cell-area goal stays missed by more. Seed 6 is the make default
(``PLACE_SEED`` in the Makefile).

Run r62
-------

Run r62 is the record run of commit 1adb449 (a fresh clone with an empty
build folder, ``make signoff SIGNOFF_ARGS=--record``). Its layout equals run
r61's, stage by stage. The sign-off gave SIGNOFF FAIL, with 26 groups
passed, setup +0.032 ns and hold +0.026 ns, and a workload power of 202.91
mW (estimate)::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           note: survivor 31 (all): rtl/ordering_queue.sv:519: u_ordering_queue.data_next[42] stuck at 1
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk_bus: 0.55091 ns (at most 0.5),
           g_core[1].u_core_port.cd_beat_data[37]$_DFF_P_/CLK at 4.124, mean 3.574; 11 of 1800 port registers over
   OPEN  goals        4 of 5 items passed
           fail cell_area_um2: 1.4874e+06 (at most 1.3e+06)

The mutant draw follows the RTL's lines, so the new RTL drew survivor 31:
ordering-queue entry 42 taking every CR as carrying data. A read in that
entry whose snoop brings no data then skips memory and returns the fill
buffer's old line. No run had a snooped read without data in so high an
entry. The directed run ``deep_snoop`` fills the queue with slow reads and
puts such a read into each entry from 51 down to 36, and it fails on that
mutant (commit aadfa77). Entries 52 to 55 take a new read only while handoff
entries hold lower ones, and the run does not reach them.

The 11 port registers sat behind two gate copies on leaf net
``clock_leaf_132``, whose tap ends in a pad of 0.53 ns into 0.23 pF. They
also broke the specification's 4.0 ns ``clk_bus`` insertion. The routed
repair now hangs each gate copy that the flow reaches after 3.90 ns on the
earliest leaf net within 150 um (``flow/early_gates.tcl``, commit b3f2f25),
as it already did for the reset release flop. On run r61's routed design
that moved 13 copies, and the clocks group then passed (16 of 16, partial
run)::

   eco: 13 gate copies hung on earlier leaf nets, 8 nets to route again
   timing: 6_final func_slow setup worst slack 0.090 ns TNS 0.000 ns, hold worst slack 0.353 ns
   timing: 6_final func_fast setup worst slack 2.885 ns TNS 0.000 ns, hold worst slack 0.035 ns
   PASS  clocks       16 of 16 items passed

The make target stops at a failing sign-off, so run r62's own checks did not
run.

Run r63
-------

Run r63 is the record run of commit 61f145e, which adds the directed run
``deep_snoop`` and the early gate clocks to run r62. It ran in a fresh clone
with run r62's build folder copied in; the technology stage's stamp names
the build folder's real path, so every stage was built again. Its placement,
clock tree and routed design up to the new step equal run r61's. Sign-off
gave SIGNOFF OPEN, with 28 groups passed, clocks 16 of 16 and mutants 26 of
30 and 17 of 20 among them, and only the cell-area goal open::

   eco: 13 gate copies hung on earlier leaf nets, 8 nets to route again
   route: 0 router markers, 0 antenna violations
   timing: 6_final func_slow setup worst slack 0.090 ns TNS 0.000 ns, hold worst slack 0.353 ns
   size: 6_final 137647 cells, 1487276 um2 of cells, utilization 62.98%
   SIGNOFF OPEN autoharp_sbc (not signed off): 28 passed; open: goals

.. list-table:: Sign-off figures, runs r51, r62 and r63
   :header-rows: 1

   * - Figure
     - r51
     - r62
     - r63
   * - Setup, ``func`` at ss_100C_1v60 (ns)
     - +0.141
     - +0.032
     - +0.110
   * - Hold, worst (ns)
     - +0.036
     - +0.026
     - +0.054
   * - Port skew of ``clk_bus`` (ns, at most 0.5)
     - 0.247
     - 0.551
     - 0.350
   * - Workload power (mW, estimate)
     - 198.91
     - 202.91
     - 202.96
   * - Cell area (um2)
     - 1,425,767
     - 1,487,358 (flow)
     - 1,487,276
   * - Synthesized cells
     - 79,585
     - 82,366
     - 82,366
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20

The mutant check's survivors on run r63 are 1, 6, 21, 23, 91, 94 and 95, as
listed by the sign-off. The own checks that follow passed but one: scan
shift 16 of 16, the four-state reset check, ``clk_bus`` insertion 3.246 to
3.721 ns at ss_100C_1v60, cell lists 12 of 12, stage margins, views, and the
abstract at most 0.002 ns optimistic (0.288 ns pessimistic on the memory
port outputs). The RC correlation fails as before: C met1 1.054, met2
1.061, met3 1.082, met4 1.116, all long nets 1.091, R within 0.2 %.

What was not done
-----------------

Only one draw (seed 6) met timing, so the closure of this RTL rests on one
placement draw; the cause of the spread between draws (about 2 ns at the
global route) was not found beyond the strip and the queues' places.
