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

![Routed layout of run r16](runs/route_r16.png)

**The design is not signed off.** The last whole sign-off run, on the routed layout of run r14, passed 26 groups and
ended SIGNOFF FAIL: setup at ss_100C_1v60 missed by 0.114 ns on 4 of 44,355
endpoints, 20 pins exceeded the slew limit, and the DRC deck found 34
markers of two rules. Since then the `clk_bus` tree is built by script
(runs r15 and r16), which takes its insertion delay at ss_100C_1v60 from
6.98-7.86 ns to 3.28-4.33 ns, still 0.33 ns over the cap; every repair
keeps a slew margin; both DRC classes are fixed at their cause; and the
project's own equivalence proof decides and passes. Runs r15 and r16 have
not been through the whole sign-off, so the setup, slew and DRC figures of
the sign-off command below are still run r14's. Every open item stands in
`signoff/pending` with its figure and cause, and in the table below.

**RTL freeze.** The RTL is frozen at commit 1dece23. An RTL change after it
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Figures name the run that made them; the records are in `runs/`. Figures on
paths into the SRAM macros rest on their typical-only timing views, and the
macros' power on the specification's figures, so those are estimates.
"Sign-off" figures come from the `signoff` command, "flow" figures from the
flow's own extracted timing, which reads late data 2 % slow.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Clocks | `clk_bus`, `clk_mem` 10 ns, asynchronous; shift 40 ns | as specified in the constraints; sign-off's clocks check 16 of 16 | r14 | met |
| Setup, `func`, ss_100C_1v60 | slack >= 0 | -0.114 ns, 4 endpoints, TNS -0.222 ns (sign-off, r14); -0.081 ns, TNS -0.222 ns (flow, r16) | r14, r16 | open |
| Setup, `func`, tt and ff | slack >= 0 | +2.532 ns (tt), +3.293 ns (ff) | r14 | met |
| Setup, `shift` | slack >= 0 | +6.128 ns at ss_100C_1v60 | r14 | met |
| Hold, every mode and corner | slack >= 0 | +0.059 ns at ff_n40C_1v95, worst | r14 | met |
| `clk_bus` insertion, ss_100C_1v60 | <= 4.0 ns | 3.28 to 4.33 ns (own check; 1.81 to 2.37 ns at tt, 1.21 to 1.59 ns at ff); 6.98 to 7.86 ns on r14 | r16 | open |
| Clock-pin slew, port registers near the mean | sign-off's clocks check | 97 ps at tt; port registers within 0.488 ns of the mean | r14 | met |
| Outline | rectangle, about 1.4:1, 55% starting utilization | core 2992.76 x 2235.84 um (1.34:1), die 3013.00 x 2257.60 um, 54.95% | r14 | met |
| Cells | about 78,000 | 78,315 synthesized at OQ_DEPTH 56 (sign-off counts 77,318 logic cells on r14); 126,620 placed, 1.352 mm2 (every cell classed in runs/route_r15_r16.rst) | r16 | met |
| Signal layers | met1 to met4 | met1 to met4; grid on met4 and met5 | r14 | met |
| Routing, antennas | no overflow, marker, open or short | 0 overflow, 0 router markers, 0 opens (r16); sign-off routing 6 of 6, antenna 1 of 1 (r14) | r14, r16 | met |
| DRC and LVS | the kit's decks clean | LVS 11 of 11 and DRC 34 markers (npc.2 18, ct.1_b 16) on r14; both classes fixed at their cause, DRC 0 on a rerouted copy of r14; r16 not yet judged | r14 | open until a sign-off run |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 20 slew pins over at ss_100C_1v60, worst 0.885 ns (r14); a 20 % slew margin in every repair from r15, not yet judged | r14 | open |
| Static IR drop | <= 3% per rail | 0.516% (9.3 mV), estimate (macro power from the specification) | r14 | met |
| Power | reported | 204.1 mW on the workload, estimate | r14 | reported |
| Per-layer R and C before routing | within 5% of extraction | medians 0.979 to 1.046 (C), 1.001 to 1.004 (R) | r14 | met |
| Stage margins | no endpoint that met its stage target fails at sign-off | 4 (placement) and 3 (clock tree) do | r14 | open |
| Sustained data rate | >= 245 lines per 1000 cycles | 250 | r14 | met |
| Bench, gate-level simulation | every run passes | 12 of 12; gatesim 24 of 24 | r14 | met |
| Coverage | 90% of lines and branches | 99.89% lines, 99.56% branches | r14 | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | r14 | met |
| Scan | 16 chains, one clock each, within 10% per clock, every chain shifts | 15 x 1,319/1,320 on `clk_bus`, 1 x 1,132 on `clk_mem`; 16 of 16 shift | r14 | met |
| Four-state reset | no control output unknown after reset | none | r14 | met |
| Equivalence of the routed netlist with the RTL | proved | own proof in two steps passes in 24 s (RTL against the synthesized netlist, then against the layout's, `scan_en` at 0); sign-off's rtl and equiv checks pass on r14 | r16 | met |

## Building and checking

You need the installed `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. The tool commands live in `tools/`
only; everything else speaks of synthesis, place and route, simulation and
equivalence.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants groups, the flow at full size through detailed routing and the routed repair to GDS, the floorplan and route gates, the early sign-off run on the placed design, and the equivalence of the routed netlist with the RTL |
| `make signoff` | Rebuilds every stage from a clean checkout to GDS and the hand-off views, runs the whole sign-off and the project's own checks |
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
