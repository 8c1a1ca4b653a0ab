# Autoharp-SBC

Autoharp-SBC is the split-transaction snooping bus controller of a
lockstep-capable quad-core safety microcontroller. It connects four ACE cores
(32-bit address, 64-bit data) to one AXI4 memory port, arbitrates requests and
data from TDM slot tables so that every core has a bounded worst-case latency,
keeps eight duplicate-tag banks that filter snoops, orders outstanding lines
and writebacks, and compares lockstep core pairs. It is one flat block,
`autoharp_sbc`, on sky130hd at 100 MHz, with about 74,000 synthesized cells
and 12 SRAM macros (eight 256x32 tag banks, four 512x32 line-buffer macros).

![Routed layout of run r7](runs/route_r7.png)

**The design is not signed off.** The routed layout misses the clock-tree
insertion cap and setup at the slow corner by a small margin, the mutant
score over all modules is below its bar, and no whole run of the sign-off
command has been made yet. Every open item stands in `signoff/pending` with
its figure and cause, and in the table below.

## Targets and results

Figures name the run that made them; the records are in `runs/`. Figures on
paths into the SRAM macros rest on their typical-only timing views and are
estimates. "Flow" figures come from the flow's own extracted timing, not
from the sign-off command.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Clocks | `clk_bus`, `clk_mem` 10 ns, asynchronous; shift 40 ns | as specified in the constraints | constraints | met |
| Setup, `func`, ss_100C_1v60 | slack >= 0 | -0.434 ns, 64 endpoints (sign-off); -0.282 ns (flow) | r7 | open |
| Hold, every corner | slack >= 0 | +0.089 ns at ff_n40C_1v95 (sign-off) | r7 | met |
| Setup, `shift` | slack >= 0 | +6.587 ns at ss_100C_1v60 (sign-off) | r7 | met |
| Placed setup, `func`, ideal clocks | within about 5% of the period | +0.575 ns | r7 | met |
| `clk_bus` insertion, ss_100C_1v60 | <= 4.0 ns | 5.67 to 6.60 ns on the final layout (own check; 3.51 ns at tt, 2.29 ns at ff); best tree attempt 5.81 ns mean | r7, clock_tree | open |
| Outline | rectangle, about 1.4:1, 55% starting utilization | core 2992.76 x 2205.92 um (1.36:1), 54.95% | r7 | met |
| Cells | about 78,000 (ceiling 156,000) | 74,071 synthesized at OQ_DEPTH 52 | r7 | met |
| Signal layers | met1 to met4 | met1 to met4 | r7 | met |
| Routing, antennas | no marker, open or short | routing 6 of 6, antenna 1 of 1 (sign-off) | r7 | met |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 119 slew pins over at ss, 1 port without buffer (sign-off) | r7 | open |
| Static IR drop | <= 3% per rail | not run | | open |
| Per-layer R and C before routing | within 5% of extraction | fitted to the trial route; not rechecked | trial-route | open |
| Sustained data rate | >= 245 lines per 1000 cycles | 250 | bench | met |
| Bench | every run passes | 12 of 12 | bench | met |
| Mutants | 85% of 30, 70% of 20 in control | 24 of 30, 14 of 20 | bench | open (all modules) |
| Scan | 16 chains, one clock each, within 10% per clock | 15 x 1,267/1,268 on `clk_bus`, 1 x 1,132 on `clk_mem`, every flop on a chain | r7 | stitched; shift not yet simulated |
| Equivalence of the routed netlist with the RTL | proved | not yet proved | | open |

## Building and checking

You need the installed `signoff` command, which is the project's sign-off,
and the tools named in `tools/README.rst`. The tool commands live in `tools/`
only; everything else speaks of synthesis, place and route, simulation and
equivalence.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design and bench groups, the flow at full size through detailed routing, the early sign-off run on the placed design, the floorplan and route gates, and the equivalence of the last netlist with the RTL |
| `make signoff` | Rebuilds every stage from a clean checkout to GDS and the hand-off views, runs the whole sign-off and the project's own checks |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `route`, `final`, `views` | One stage each; a stage is redone only when its inputs' content changes |
| `make checks` | The project's own checks: scan shift, four-state reset check, clock-tree insertion, cell lists, RC correlation, stage margins |
| `make model` | The Murphi models of the protocol and the request pipeline (outside CI) |

`build/` may be a link to a folder elsewhere; it starts empty in a fresh
clone.

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/margins.rst`: the timing margin of each flow stage and its reason
- `model/README.rst`, `tb/README.rst`, `tools/README.rst`, `runs/runs.rst`

The design has one level, so flat timing across a hierarchy does not apply.
