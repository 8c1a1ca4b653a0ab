# Autoharp-SBC

Autoharp-SBC is the split-transaction snooping bus controller of a
lockstep-capable quad-core safety microcontroller. It connects four ACE cores
(32-bit address, 64-bit data) to one AXI4 memory port, arbitrates requests and
data from TDM slot tables so that every core has a bounded worst-case latency,
keeps eight duplicate-tag banks that filter snoops, orders outstanding lines
and writebacks, and compares lockstep core pairs. It is one flat block,
`autoharp_sbc`, on sky130hd at 100 MHz, with 77,554 synthesized cells at
`OQ_DEPTH` 56 and 12 SRAM macros (eight 256x32 tag banks, four 512x32
line-buffer macros).

![Routed layout of run r39, which equals run r41's up to the routed repair](runs/route_r39.png)

**Release 1.2 is not signed off, and nothing is released.** Its cell-area
goal (at most 1,300,000 um2) is missed after three attempts: run r41 places
1,384,216 um2. Its workload power goal (at most 220 mW) is met at 196.46 mW.
Run r41, the record run of commit ebfa2c7 (a fresh clone with an empty build
folder, `make signoff SIGNOFF_ARGS=--record`), gave **SIGNOFF OPEN**: 27
groups passed, and the slew limit (8 pins over, worst 0.805 ns) and the
area goal are open. Every own check passed but the RC correlation of the
wire values, which is open too (`signoff/pending`, `runs/record_r39.rst`).
The earlier record run r39 was killed during its sign-off. Runs r42 to r47
tried refitted wire values and buffers for the far loads of long nets, and
neither is kept (`runs/route_r42_r47.rst`), so the flow is run r41's. The signed-off
release is still release 1.1 (commit 45a88d3, run r35,
`runs/release_r35.rst`). The release notes are in `doc/release_notes.rst`.

## Targets and results

Figures are run r41's unless a row names another run. Figures on paths into
the SRAM macros rest on their typical-only timing views, and the macros'
power on the specification's figures, so those are estimates.

| Target | Specification | Run r41 | Status |
|---|---|---|---|
| Setup, `func`, ss_100C_1v60 | slack >= 0 | +0.161 ns (sign-off; flow +0.010 ns) | met |
| Setup, tt, ff and `shift` | slack >= 0 | slack 42 of 42 items passed (run r39: +2.169 ns at tt, +3.038 ns at ff, +3.967 ns in `shift`) | met |
| Hold, every mode and corner | slack >= 0 | +0.051 ns | met |
| `clk_bus` insertion, ss_100C_1v60 | <= 4.0 ns | 3.066 to 3.636 ns (own check) | met |
| Clock-pin slew | sign-off's clocks check, 150 ps | clocks 16 of 16 on run r41 (153.4 ps at tt on run r37, before the tap repeaters) | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 8 pins over 0.75 ns at ss (worst 0.805 ns); run r39: 5 | open |
| Workload power | <= 220 mW | 196.46 mW, estimate (run r35: 243.46) | met |
| Cell area | <= 1,300,000 um2 | 1,384,216 um2 (run r35: 1,425,129) | open |
| Cells | about 78,000 | 77,542 synthesized at OQ_DEPTH 56 (sign-off's count); 124,552 placed | met |
| Routing, antennas | no overflow, marker, open or short | 0 router markers, 0 antenna faults, route gate passed | met |
| DRC and LVS | the kit's decks clean | drc 3 of 3, lvs 11 of 11, routing 6 of 6 on run r41 | met |
| Static IR drop | <= 3 % per rail | ir 2 of 2 (run r39: 0.44 % VDD, 0.45 % VSS), estimate | met |
| Per-layer R and C before routing | within 5 % of extraction | R within 0.3 %; C 1.054 to 1.101 (own check; run r47 with refitted values: 1.011 to 1.037) | open |
| Stage margins | no endpoint that met its stage target fails at sign-off | holds (own check) | met |
| Timing abstract | never more slack than flat timing | within 0.002 ns (bound 0.010 ns) | met |
| Sustained data rate | >= 245 lines per 1000 cycles | 250 | met |
| Bench, gate-level simulation, coverage, mutants | sign-off's bars | bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2 | met |
| Scan | 16 chains, every chain shifts | 16 of 16 shift (own check) | met |
| Equivalence of the routed netlist with the RTL | proved | sign-off's equiv and rtl passed; `make equivalence` passed | met |

## Open

- Cell area: 1,384,216 um2 against 1,300,000 (`signoff/pending`). Repair
  buffers and rebuilt logic that the long routes of this floorplan need, and
  the clock-gate copies that the load bound of a copy keeps small, make up
  most of it (`runs/route_r36_r38.rst`).
- Slew limit: 8 pins over 0.75 ns at ss on run r41, far loads of long
  nets that the flow reads at 0.68 to 0.73 ns. Buffering such loads in the
  routed stage left router markers and antenna faults, or stalled the last
  setup repair (runs r43 to r46, `signoff/pending`).
- RC correlation: wire capacitance reads 5 to 10 % over the per-layer
  values on every layer. Values refitted to run r41 meet the bar on run r47
  (1.011 to 1.037) but cost 43,337 um2 of cell area and left one antenna
  fault that the routed stage cannot mend, so they are not used
  (`signoff/pending`).
- Weaknesses, listed in `runs/record_r39.rst`: the timing abstract is up to 0.315 ns (run r39) pessimistic on the memory port
  outputs at ss; the mutant check's survivors and the tests that would catch
  them are in `runs/mutants_r35.rst`.

## Building and checking

You need the installed `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. The tool commands live in `tools/`
only. `build/` may be a link to a folder elsewhere; it starts empty in a
fresh clone.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants groups, the flow to GDS, the floorplan and route gates, the early sign-off run on the placed design, and the equivalence of the routed netlist with the RTL |
| `make signoff` | Every stage from a clean checkout to GDS and the hand-off views, the whole sign-off and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `views` | One stage each, redone only when its inputs' content changes |
| `make checks` | The project's own checks (below) |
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
