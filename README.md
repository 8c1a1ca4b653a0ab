# Autoharp-SBC

Autoharp-SBC is the split-transaction snooping bus controller of a
lockstep-capable quad-core safety microcontroller. It connects four ACE cores
(32-bit address, 64-bit data) to one AXI4 memory port, arbitrates requests and
data from TDM slot tables so that every core has a bounded worst-case latency,
keeps eight duplicate-tag banks that filter snoops, orders outstanding lines
and writebacks, and compares lockstep core pairs. It is one flat block,
`autoharp_sbc`, on sky130hd at 100 MHz, with 82,366 synthesized cells at
`OQ_DEPTH` 56 and 12 SRAM macros (eight 256x32 tag banks, four 512x32
line-buffer macros).

![Routed layout of run r63](runs/route_r63.png)

**Release 1.2 is not signed off, and nothing is released.** Its cell-area
goal (at most 1,300,000 um2) is missed: run r63 places 1,487,276 um2, where run
r51 placed 1,425,767 um2 before the read deferral of this release added its
state to the 56 ordering-queue entries (82,366 synthesized cells against
79,585). Its workload power goal (at most 220 mW) is met at 202.96 mW
(estimate). Run r63, the record run of commit 61f145e (a fresh clone,
`make signoff SIGNOFF_ARGS=--record`; the build folder was copied from run
r62, but the technology stage names the folder's real path, so every stage
was built again), gave **SIGNOFF OPEN**: 28 groups passed, among them drc,
lvs, routing, clocks, electrical, slack and mutants, and only the cell-area
goal is open. Of the own checks, the scan shift (16 of 16), the cell lists, the clock insertion, the four-state reset check, the stage margins, the views and the timing abstract pass, and the RC correlation fails as on run r51. Every open item stands in `signoff/pending`, and the runs
of this layout are in `runs/route_r52_r63.rst`. The signed-off release is
still release 1.1 (commit 45a88d3, run r35, `runs/release_r35.rst`). The
release notes are in `doc/release_notes.rst`.

## Targets and results

Figures are run r63's unless a row names another run. Figures on paths into
the SRAM macros rest on their typical-only timing views, and the macros'
power on the specification's figures, so those are estimates.

| Target | Specification | Run r63 | Status |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60 | slack >= 0 | +0.110 ns (sign-off; flow +0.090 ns) | met |
| Setup, tt, ff and `shift` | slack >= 0 | +2.238 ns at tt, +2.944 ns at ff, +6.253 ns in `shift` | met |
| Hold, every mode and corner | slack >= 0 | +0.054 ns | met |
| `clk_bus` insertion, ss_100C_1v60 | <= 4.0 ns | 3.246 to 3.721 ns (own check) | met |
| Clock-pin slew and port skew | sign-off's clocks check, 150 ps, 0.5 ns | clocks 16 of 16 (worst clock-pin slew 124.2 ps, port skew 0.350 ns; run r62: 0.551 ns, mended) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | electrical 19 of 19 | met |
| Workload power | <= 220 mW | 202.96 mW, estimate (run r51: 198.91) | met |
| Cell area | <= 1,300,000 um2 | 1,487,276 um2 (run r51: 1,425,767) | open |
| Cells | about 78,000 | 82,366 synthesized at OQ_DEPTH 56 (sign-off's count); 137,647 placed | met |
| Outline | held from RTL freeze | die 3,013.00 x 2,257.60 um (6,802,148.80 um2), 822 rows | met |
| Routing, antennas | no overflow, marker, open or short | 0 router markers, 0 antenna faults, routing 6 of 6 | met |
| DRC and LVS | the kit's decks clean | drc 3 of 3, lvs 11 of 11 | met |
| Static IR drop | <= 3 % per rail | 0.44 % (ir 2 of 2), estimate | met |
| Per-layer R and C before routing | within 5 % of extraction | R within 0.2 %; C met1 1.054, met2 1.061, met3 1.082, met4 1.116 (own check) | open |
| Stage margins | no endpoint that met its stage target fails at sign-off | holds at placement and clock tree (own check) | met |
| Timing abstract | never more slack than flat timing | within 0.002 ns (bound 0.010 ns) | met |
| Sustained data rate | >= 245 lines per 1000 cycles | 250 on the workload; `test=write_rate` (bound 245 lines per 1000 cycles on the write stream) passed | met |
| Bench, gate-level simulation, coverage, mutants | sign-off's bars | bench 16 of 16 (twelve runs and ten directed runs), gatesim 24 of 24, coverage 3 of 3, mutants 26 of 30 and 17 of 20 | met |
| Scan | 16 chains, every chain shifts | 16 of 16 shift (own check) | met |
| Equivalence of the routed netlist with the RTL | proved | sign-off's equiv and rtl passed | met |

## Open

- Cell area: 1,487,276 um2 against 1,300,000 (`signoff/pending`). Repair
  buffers and rebuilt logic that the long routes of this floorplan need, and
  the clock-gate copies that the load bound of a copy keeps small, make up
  most of it (`runs/route_r36_r38.rst`); the mends of this release add the
  deeper W FIFO and the read deferral's state. Run r63, on the one placement
  draw of the deferral RTL that met timing, places 61,509 um2 more than run
  r51 (`runs/route_r52_r63.rst`).
- RC correlation: wire capacitance reads 4.6 to 8.5 % (met1 1.046, met2 1.048, met3 1.085, met4 1.059 on run r51; met1 1.054, met2 1.061, met3 1.082, met4 1.116 on run r63) over the per-layer
  values. Values refitted to run r41 met the bar on run r47 but cost cell
  area and left one antenna fault that the routed stage could not mend, so
  they are not used (`signoff/pending`).
- Weaknesses: the timing abstract is up to 0.288 ns pessimistic
  on the memory port outputs; the mutant check's survivors are listed in
  `runs/route_r48_r51.rst`; a pairing change relies on software cleaning and
  invalidating both caches (interface rule 9), which the controller cannot
  check; the write bound of the room list (24 entries taken out of turn) is
  argued and not measured; the bound that `test=held_read` holds a deferred
  read to counts writes rather than WBQ entries, so it is loose (498 cycles
  measured against 3,883); after a memory reset an older read that was not
  yet issued goes ahead of the reissued reads, which no bench run drives;
  the pipeline model keeps the stricter memory-read rule, and neither model
  checks that a stream of writes cannot starve a read; timing of this RTL
  was met by one placement draw of five (`runs/route_r52_r63.rst`).

## Building and checking

You need the installed `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. The tool commands live in `tools/`
only. `build/` may be a link to a folder elsewhere; it starts empty in a
fresh clone. The layout needs no ECO or metal-change script beside the
flow's own routed-repair stage (`make eco`), and the tree holds none.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants groups, the flow to GDS, the floorplan and route gates, the early sign-off run on the placed design, and the equivalence of the routed netlist with the RTL |
| `make signoff` | Every stage from a clean checkout to GDS and the hand-off views, the whole sign-off and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `views` | One stage each, redone only when its inputs' content changes |
| `make checks` | The project's own checks (below) |
| `make -f tools/bench.mk bench`, `bench-extra` | The twelve bench runs of `design.json`, and the nine directed runs that the sign-off runs as an extra bench |
| `make power-groups` | After a sign-off: the workload power by group of cells |
| `make equivalence` | Proof of the routed netlist against the RTL |

Where the sign-off command does not measure a target, a script of the
project's own stands in: `scripts/check_floorplan.py` (outline, pins, scan
chains), `scripts/check_clock.tcl` (insertion delay and clock slew),
`scripts/check_scan.py` (shift through every chain), `scripts/check_x.py`
(no control output unknown after reset), `scripts/check_rc.py` (per-layer R
and C against extraction), `scripts/check_margins.py` (stage targets against
sign-off), `scripts/check_cells.py` (cell lists), `scripts/check_route.py`
(CI's route gate), `scripts/check_views.py` and
`scripts/compare_abstract.tcl` (hand-off views and the timing abstract).
Each is seen to fail once on a bad input from `tests/cases/`.

## Documents

`doc/spec.rst` (specification, floorplan and clocking), `doc/interface.rst`,
`doc/integration.rst`, `doc/views.rst`, `doc/margins.rst`,
`doc/rc_correlation.rst`, `doc/design_review.rst`,
`doc/release_notes.rst`, `model/README.rst`, `tb/README.rst`,
`tools/README.rst` and `runs/runs.rst`. The design has one level, so flat
timing across a hierarchy does not apply.
