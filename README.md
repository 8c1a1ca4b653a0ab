# Autoharp-SBC

Autoharp-SBC is the split-transaction snooping bus controller of a
lockstep-capable quad-core safety microcontroller. It connects four ACE cores
(32-bit address, 64-bit data) to one AXI4 memory port, arbitrates requests and
data from TDM slot tables so that every core has a bounded worst-case latency,
keeps eight duplicate-tag banks that filter snoops, orders outstanding lines
and writebacks, and compares lockstep core pairs. It is one flat block,
`autoharp_sbc`, on sky130hd at 100 MHz, with 78,315 synthesized cells at
`OQ_DEPTH` 56 and 12 SRAM macros (eight 256x32 tag banks, four 512x32
line-buffer macros).

![Routed layout of run r35](runs/route_r35.png)

**Release 1.1, signed off.** Release 1.1 is commit 45a88d3, and its release
run is run r35 (record: `runs/release_r35.rst`). `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of that commit gave **SIGNOFF PASS**
under the release bars (30 groups passed, the record compare included;
frozen, rebuilt, levels and faults not applicable), and every one of the
project's own checks passed, the timing abstract's optimism bound included.
Its build folder was made by the run's first steps from empty, in a fresh
clone of commit 9bb88d4: `make final views`, then `make signoff
SIGNOFF_ARGS=--record`, which wrote `runs/signoff.csv` (SIGNOFF PASS, 29
groups, every own check passed); `make equivalence` passed on that build.
Release 1.0 is history, in the release notes below.

**RTL freeze.** The RTL is frozen at commit 1dece23. An RTL change after it
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Every figure is run r35's, at release 1.1, unless its row names another run;
the records are in `runs/`. Figures on paths into the SRAM macros rest on
their typical-only timing views, and the macros' power on the
specification's figures, so those are estimates. "Sign-off" figures come
from the `signoff` command, "flow" figures from the flow's own extracted
timing, which reads late data 2 % slow.

| Target | Specification | Measured (run r35) | Status |
|---|---|---|---|
| Clocks | `clk_bus`, `clk_mem` 10 ns, asynchronous; shift 40 ns | as specified in the constraints; sign-off's clocks check 16 of 16 | met |
| Setup, `func`, ss_100C_1v60 | slack >= 0 | +0.069 ns (sign-off; flow +0.017 ns); every endpoint meets it | met |
| Setup, `func`, tt and ff | slack >= 0 | +2.672 ns (tt), +3.383 ns (ff), sign-off | met |
| Setup, `shift` | slack >= 0 | +6.095 ns at ss_100C_1v60, sign-off | met |
| Hold, every mode and corner | slack >= 0 | +0.041 ns, worst, sign-off | met |
| `clk_bus` insertion, ss_100C_1v60 | <= 4.0 ns | 3.259 to 3.882 ns (own check; 1.809 to 2.145 ns at tt, 1.221 to 1.432 ns at ff); 6.98 to 7.86 ns on r14 | met |
| Clock-pin slew, port registers near the mean | sign-off's clocks check | 121 ps at tt (limit 150 ps); port registers within 0.302 ns (`clk_bus`) of the mean at ss | met |
| Outline | rectangle, about 1.4:1, 55% starting utilization | core 2992.76 x 2235.84 um (1.34:1), die 3013.00 x 2257.60 um, 54.95% | met |
| Cells | about 78,000 | 78,315 synthesized at OQ_DEPTH 56; 130,303 placed in the flow's count, 1.425 mm2 (every cell classed by the cell accounting) | met |
| Signal layers | met1 to met4 | met1 to met4; grid on met4 and met5 | met |
| Routing, antennas | no overflow, marker, open or short | 0 overflow, 0 router markers; sign-off routing 6 of 6, antenna 1 of 1 | met |
| DRC and LVS | the kit's decks clean | sign-off drc 3 of 3 (0 markers), lvs 11 of 11 | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | sign-off electrical 19 of 19; a 30 % slew margin in every repair and halfway buffers on long nets | met |
| Static IR drop | <= 3% per rail | 0.56 % on VDD (10.0 mV), 0.53 % on VSS (9.61 mV), estimate (macro power from the specification) | met |
| Power | reported | 243.5 mW on the workload, estimate: SRAM 137.1, clock network 76.3, registers 18.1, logic 2.4, repair and long-net buffers 9.4 mW (`doc/integration.rst`) | reported |
| Per-layer R and C before routing | within 5% of extraction | R 1.000 to 1.002 on every layer; C 1.048 (met1), 1.033 (met2), 1.038 (met3), 1.009 (met4) (own check, `doc/rc_correlation.rst`) | met |
| Stage margins | no endpoint that met its stage target fails at sign-off | none does (own check) | met |
| Timing abstract | hand-off view | never more slack than flat timing (bound 10 ps; closest -0.002 ns), up to 0.334 ns pessimistic on the memory port outputs at ss (own check, `doc/views.rst`) | met |
| Sustained data rate | >= 245 lines per 1000 cycles | 250 | met |
| Bench, gate-level simulation | every run passes | bench 16 of 16; gatesim 24 of 24 | met |
| Coverage | 90% of lines and branches | 99.89% lines, 99.56% branches | met |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% of all, 85.0% in control on the release sign-off; 7 survivors listed in the sign-off notes (one of them, an age clock gate's enable held at 1, was killed on the record sign-off of the same build, 90.0%) | met |
| Scan | 16 chains, one clock each, within 10% per clock, every chain shifts | 15 x 1,319/1,320 on `clk_bus`, 1 x 1,132 on `clk_mem`; 16 of 16 shift (own check) | met |
| Four-state reset | no control output unknown after reset | none (own check) | met |
| Equivalence of the routed netlist with the RTL | proved | sign-off's rtl (7 of 7) and equiv (6 of 6, `scan_en` at 0); the project's own two-step proof (`make equivalence`, run in CI) passed on run r35's build | met |

Open: nothing in `signoff/pending`. Weaknesses, listed in
`runs/release_r35.rst`: met1 capacitance meets its bar by 0.2 %; the choice
of SRAM inputs that get a buffer of their own against the antenna rule rests
on a bound of the project's own, since what made sign-off's antenna check
withhold a diode's credit on one net of run r31 was not found; the reset
trees still pass up to 35 buffers, and their recovery checks are met by
launching them early; the worst clock-pin slew (121 ps) is the reset release
flop's; the global-route repair stage loses setup (-1.992 ns) and the routed
repair recovers it; the timing abstract is 0.334 ns pessimistic on the
memory port outputs at ss_100C_1v60, since flat timing against the budgets
credits the clock path shared with the `clk_mem` reference register, which
no register of a chip shares. One mutant of the control logic (an age clock
gate's enable held at 1) survived run r34's sign-off and run r35's release
sign-off, but was killed on run r35's record sign-off, on the same RTL and
bench; why was not traced.

## Release notes

### Release 1.1

- Version 1.1, commit 45a88d3, release run r35 (`runs/release_r35.rst`):
  SIGNOFF PASS under the release bars (30 groups) and every own check
  passed.
- Changed since 1.0, each with the run that showed the reason:
  - met1 wire capacitance refitted to 205.0 aF/um: release 1.0's run r26
    read met1 C at 1.054 against the 5 % bar; run r35 reads 1.048.
  - Clock tree, attempt 10: each quadrant tree is checked on the macro grid,
    and a tap whose way detours by more than 150 um gets a way of its own
    (run r27 reached a tap over 1,511 um of tree; `runs/clock_tree.rst`).
  - Reset release launch: the release flop of the `clk_bus` reset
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
    operating point (`scripts/calibrate_model.py`), since the written models
    carried no derate and read up to 0.498 ns more output setup slack than
    flat timing on run r32 (and the resets' arcs up to 4.04 ns more on run
    r34); `make compare-abstract` now times both modes and fails on an
    abstract that reads over 10 ps more slack than flat timing.
  - Reports: workload power by group (`make power-groups`).
- Views from run r35's routed layout by `make views`: merged GDS, LEF
  abstract, netlists, SPEF at three rules, SDC of both modes, Liberty
  abstract of both modes at three corners (`doc/views.rst`).

### Release 1.0 (history)

- Version 1.0, commit eb93557, release run r26 (`runs/release_r26.rst`):
  SIGNOFF PASS under the release bars (30 groups); every own check passed
  but one.
- Open at that release: the met1 capacitance of the per-layer wire values,
  1.054 against the 5 % bar of the RC correlation, closed in release 1.1.
- Its abstract read output setup up to 0.47 ns more optimistic than flat
  timing at ss_100C_1v60; release 1.1 replaces it.

## Building and checking

You need the installed `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. The tool commands live in `tools/`
only; everything else speaks of synthesis, place and route, simulation and
equivalence.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants groups, the flow at full size through detailed routing and the routed repair to GDS, the floorplan and route gates, the early sign-off run on the placed design, and the equivalence of the routed netlist with the RTL |
| `make signoff` | Rebuilds every stage from a clean checkout to GDS and the hand-off views, runs the whole sign-off and every one of the project's own checks; `SIGNOFF_ARGS=--release` applies the release bars, which compare with `runs/signoff.csv`, written beforehand by `signoff run signoff/autoharp_sbc.toml --record` in a run of its own |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `views` | One stage each; a stage is redone only when its inputs' content changes |
| `make checks` | The project's own checks: scan shift, four-state reset check, clock-tree insertion and slew, cell lists, RC correlation, stage margins, hand-off views, timing abstract against flat timing, cell accounting |
| `make compare-abstract` | Port slack of the timing abstract in a wrapper beside the flat routed block's, in both modes at each corner; fails where the abstract reads over 10 ps more slack |
| `make power-groups` | After a sign-off: the workload power by group of cells, with each group's count and area (a report) |
| `make equivalence` | Proof of the routed netlist against the RTL |
| `make model` | The Murphi models of the protocol and the request pipeline (outside CI) |

`build/` may be a link to a folder elsewhere; it starts empty in a fresh
clone.

Where the sign-off command does not measure a target, a script of the
project's own stands in: `scripts/check_floorplan.py` (outline, starting
utilization, pins, scan chains), `scripts/check_clock.tcl` (insertion delay
and clock slew at every corner and mode), `scripts/check_scan.py` (shift
through every chain of the final netlist), `scripts/check_x.py` (no control
output unknown after reset), `scripts/check_rc.py` (per-layer R and C against
extraction), `scripts/check_margins.py` (stage targets against sign-off),
`scripts/check_cells.py` (cell lists), `scripts/check_route.py` (the route
gate of CI), `scripts/check_views.py` (each hand-off view against the
layout) and `scripts/compare_abstract.tcl` (the timing abstract against flat
timing). Each is seen to fail once on a bad input from `tests/cases/`.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/margins.rst`: the timing margin of each flow stage and its reason
- `doc/views.rst`: the hand-off views, their checks and the abstract against flat timing
- `model/README.rst`, `tb/README.rst`, `tools/README.rst`, `runs/runs.rst`

The design has one level, so flat timing across a hierarchy does not apply.
