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

![Routed layout of run r32](runs/route_r32.png)

**Signed off on main.** Run r32 (record: `runs/route_r27_r32.rst`) is
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit f10fa67:
**SIGNOFF PASS** (29 groups passed; frozen, rebuilt, levels and faults not
applicable, record written rather than compared), and every one of the
project's own checks passed, the RC correlation included. It is not a
release: the release bars were not run on it. The flow from commit
2342285 on differs from f10fa67 in one setting of its routed repair stage, whose
setup aim rose from 0.05 to 0.10 ns so that the flow's own final timing,
which CI's route gate judges, meets on every end (run r34: +0.017 ns in the
flow, two ends at -0.011 ns on run r32). On run r34 the sign-off groups
antenna, slack (+0.069 ns) and electrical passed, with the route gate, the
clock-tree, RC correlation and equivalence checks; the whole sign-off was
not run on it, and the figures below stay run r32's.

**Release 1.0** is commit eb93557, and its release run is run r26
(record: `runs/release_r26.rst`). `make signoff SIGNOFF_ARGS=--release` at
that commit gave SIGNOFF PASS under the release bars (30 groups passed); of
the project's own checks, all passed but the RC correlation, whose met1
capacitance read 1.054 against 5 %. The met1 value was refitted after it,
which changed the layout; runs r27 to r32 close that item.

**RTL freeze.** The RTL is frozen at commit 1dece23. An RTL change after it
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Every figure is run r32's, at commit f10fa67, unless its row names
another run; the records are in `runs/`. Figures on paths into the SRAM
macros rest on their typical-only timing views, and the macros' power on
the specification's figures, so those are estimates. "Sign-off" figures come
from the `signoff` command, "flow" figures from the flow's own extracted
timing, which reads late data 2 % slow.

| Target | Specification | Measured (run r32) | Status |
|---|---|---|---|
| Clocks | `clk_bus`, `clk_mem` 10 ns, asynchronous; shift 40 ns | as specified in the constraints; sign-off's clocks check 16 of 16 | met |
| Setup, `func`, ss_100C_1v60 | slack >= 0 | +0.064 ns (sign-off; flow -0.011 ns on two ends, within its 2 % pessimism); every endpoint meets it at sign-off | met |
| Setup, `func`, tt and ff | slack >= 0 | +2.672 ns (tt), +3.383 ns (ff), sign-off | met |
| Setup, `shift` | slack >= 0 | +6.095 ns at ss_100C_1v60, sign-off | met |
| Hold, every mode and corner | slack >= 0 | +0.041 ns, worst, sign-off | met |
| `clk_bus` insertion, ss_100C_1v60 | <= 4.0 ns | 3.258 to 3.880 ns (own check; 1.808 to 2.144 ns at tt, 1.220 to 1.432 ns at ff); 3.180 to 3.709 ns on r26, 6.98 to 7.86 ns on r14 | met |
| Clock-pin slew, port registers near the mean | sign-off's clocks check | 121 ps at tt (limit 150 ps); port registers within 0.302 ns (`clk_bus`) and 0.163 ns (`clk_mem`) at ss of the mean | met |
| Outline | rectangle, about 1.4:1, 55% starting utilization | core 2992.76 x 2235.84 um (1.34:1), die 3013.00 x 2257.60 um, 54.95% | met |
| Cells | about 78,000 | 78,315 synthesized at OQ_DEPTH 56; 130,048 placed in the flow's count, 1.424 mm2 (every cell classed in `runs/route_r27_r32.rst`) | met |
| Signal layers | met1 to met4 | met1 to met4; grid on met4 and met5 | met |
| Routing, antennas | no overflow, marker, open or short | 0 overflow, 0 router markers; sign-off routing 6 of 6, antenna 1 of 1 | met |
| DRC and LVS | the kit's decks clean | sign-off drc 3 of 3 (0 markers), lvs 11 of 11 | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | sign-off electrical 19 of 19; a 30 % slew margin in every repair and halfway buffers on long nets | met |
| Static IR drop | <= 3% per rail | 0.56 % on VDD (10.0 mV), 0.53 % on VSS (9.61 mV), estimate (macro power from the specification) | met |
| Power | reported | 243.4 mW on the workload, estimate | reported |
| Per-layer R and C before routing | within 5% of extraction | R 1.000 to 1.002 on every layer; C 1.048 (met1), 1.033 (met2), 1.038 (met3), 1.008 (met4) (own check, `doc/rc_correlation.rst`); met1 1.054 on r26 | met |
| Stage margins | no endpoint that met its stage target fails at sign-off | none does (own check) | met |
| Sustained data rate | >= 245 lines per 1000 cycles | 250 | met |
| Bench, gate-level simulation | every run passes | bench 16 of 16; gatesim 24 of 24 | met |
| Coverage | 90% of lines and branches | 99.89% lines, 99.56% branches | met |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% of all, 85.0% in control; 7 survivors listed in the sign-off notes | met |
| Scan | 16 chains, one clock each, within 10% per clock, every chain shifts | 15 x 1,319/1,320 on `clk_bus`, 1 x 1,132 on `clk_mem`; 16 of 16 shift (own check) | met |
| Four-state reset | no control output unknown after reset | none (own check) | met |
| Equivalence of the routed netlist with the RTL | proved | sign-off's rtl (7 of 7) and equiv (6 of 6, `scan_en` at 0); the project's own two-step proof (`make equivalence`, run in CI) passed on run r32 | met |

Open: nothing in `signoff/pending`. Weaknesses found and listed in
`runs/route_r27_r32.rst`: met1 capacitance meets its bar by 0.2 %; the
choice of SRAM inputs that get a buffer of their own against the antenna
rule rests on a bound of the project's own, since what made sign-off's
antenna check withhold a diode's credit on one net of run r31 was not
found; the reset trees still pass up to 35 buffers, and their recovery
checks are met by launching them early; the worst clock-pin slew (121 ps)
is the reset release flop's. Closed since run r14: the `clk_bus` insertion
cap (built by script and balanced on its routes, `runs/clock_tree.rst`),
setup at ss, the slew limit, both DRC classes, the stage-margin rule and,
since run r26, the met1 capacitance.

## Release notes, release 1.0

- Version 1.0, commit eb93557, release run r26 (`runs/release_r26.rst`).
- Signed off: the whole sign-off under the release bars, SIGNOFF PASS, and
  the project's own checks but one (below).
- Open at the release: the met1 capacitance of the per-layer wire values,
  1.054 against the 5 % bar of the RC correlation; closed on main by runs
  r27 to r32, which are not part of release 1.0.
- Views, from run r26's routed layout by `make views` (`doc/views.rst`
  now gives run r32's comparison; run r26's is in git history at ba18892):
  the merged GDS that passed sign-off's DRC and LVS; the LEF abstract; the
  netlist without and with supply pins; SPEF at the max, nominal and min
  rules; the SDC of `func` and `shift` with resolved values; the Liberty
  timing abstract of both modes at ss_100C_1v60, tt_025C_1v80 and
  ff_n40C_1v95, each corner written in a session of its own. The abstract
  reads output setup up to 0.47 ns more optimistic than flat timing at
  ss_100C_1v60, and figures through the SRAMs are estimates.
- Integration: `doc/integration.rst` (clock insertion by corner, port
  budgets, pins, power hook-up and IR share, resets, scan, SRAM caveats,
  software rules).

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
| `make checks` | The project's own checks: scan shift, four-state reset check, clock-tree insertion and slew, cell lists, RC correlation, stage margins, hand-off views |
| `make compare-abstract` | Port slack of the timing abstract in a wrapper beside the flat routed block's, at each corner |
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
gate of CI) and `scripts/check_views.py` (each hand-off view against the
layout). Each is seen to fail once on a bad input from `tests/cases/`.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/margins.rst`: the timing margin of each flow stage and its reason
- `doc/views.rst`: the hand-off views, their checks and the abstract against flat timing
- `model/README.rst`, `tb/README.rst`, `tools/README.rst`, `runs/runs.rst`

The design has one level, so flat timing across a hierarchy does not apply.
