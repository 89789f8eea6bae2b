# zaurak-ics

zaurak-ics is the feedback-cancelling beamformer core of a band II on-channel
repeater. Every 256 cycles of its 75 MHz clock it takes one complex sample from
each of four receive elements, subtracts the repeater's own transmit signal as
sixteen 64-tap coupling filters estimate it, combines the cancelled signals
with constrained minimum-variance weights that keep unit gain toward the donor,
and steers the result onto four transmit elements. It is built in sky130hd with
four MAC lanes and eight sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![routed layout, first pass](runs/routed.png)

## Status

The RTL is complete at full size (four lanes, eight SRAMs) and passes the
testbench against the reference model in every cycle of all eleven runs.
**The RTL is frozen at commit 2829112.** After freeze, an RTL change needs a
reason from a report, a design review row or a failing test, written in its
commit. The outline was fixed at freeze from the frozen netlist: die
2,718.75 x 1,706.72 um, core 2,698.36 x 1,683.68 um at (10.12, 10.88) um,
from a measured starting utilization of 45.09% (runs/r05_rtl_freeze_outline.rst,
specification section 11.1).

`make flow` carries the design through clock tree, routing, fill and GDS,
and `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at
three corners, netlist, SDC). The first layout was made with the detailed
router stopped after its fourth iteration, because it had not converged in
the time available (runs/r06_frozen_route.rst). The first full `signoff run`
on that layout passed the function, logic, power, IR and constraint groups
and failed routing, LVS, antenna, DRC, slack, electrical and clocks, each
listed with its figure in `signoff/pending` (runs/r07_first_signoff.rst,
`SIGNOFF FAIL` with 22 groups passed; the pending list was written after
the run, which has not been repeated with it).
The design is **not signed off**. A converged detailed route is the next
step.

`LANES` is set to 4. Synthesis gives 64,730 cells and eight SRAMs with four
lanes (runs/r05), against the planned 37,000. Three lanes would remove about
5,900 cells, which comes nearer to the estimate, but it would also cut the
filters from 64 to 48 taps and the macros from eight to six, which the
statement of work fixes. The cell count is an estimate, so the function was
kept and the miss is recorded here. The beamformer, at about 25,000 cells at
synthesis against the plan's 12,500, is most of the difference: the transmit
deadline of the plan's section 5 needs four full complex multiply-accumulate
units.

## Clamped revision

The clamped revision (the statement of work's second revision, specification
section 13) is kept as a patch, `eco/clamp.patch`, which `make eco-rtl` applies
to a copy of the frozen RTL in `build/eco/src/rtl`. Its bench replays seven
base runs unchanged and five runs of its own from `tests/cases_clamp`, which
the model writes with `ZaurakModel(clamp=True)` (`make eco-cases`, checked by
`make eco-check-cases`). `signoff run signoff/zaurak_ics.toml -D
revision=clamp --only lock,design,bench,mutants,coverage` passes on the
patched RTL: 12 of 12 runs, mutants 29 of 30 and 17 of 20, coverage 489 of
489 lines and 204 of 204 branches (verification plan, section 10). The
ECO on the routed database and the clamped revision's layout sign-off are
not done yet.

## Targets and results

The table below holds the specification's targets against what has been
measured so far. Each figure names the run and the commit it came from.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.333 ns, slack >= 0 at sign-off | -0.151 ns, 75 endpoints, on the unfinished route's extracted parasitics; +0.004 ns after repair at global route | runs/r07 and r06, RTL 2829112 |
| hold at ff and ss | slack >= 0 | met in both modes at every corner (sign-off) | runs/r07, RTL 2829112 |
| throughput | one transmit set per 256 cycles | 256 (bench `frame_cycles`, workload) | `make bench`, 2829112 |
| receive to transmit latency | at most 270 cycles | 267 in every run (bench `latency_cycles`) | `make bench-figures`, 2829112 |
| bench against the model | every transmit and register sample | 11 of 11 runs pass, on the RTL and on both netlists (gatesim) | runs/r07, RTL 2829112 |
| mutants | 85% of all, 70% of control | 29 of 30, 17 of 20; four survivors argued equivalent (doc/verification.rst, section 8) | `make mutants`, 75f7383 |
| coverage | 90% lines and branches | 481 of 481 lines, 199 of 199 branches | `make signoff-ci`, 8ce530e |
| cells | about 37,000 | 64,730 and 8 SRAMs at synthesis | runs/r05, 2829112 |
| outline | about 1.6:1, 45% starting utilization | core 1.603:1, 45.09% measured at floorplan, 49.4% in the final database | runs/r05, runs/r07 |
| pins | samples south in the front-end order, others west | 226 sample pins in order; all others west (floorplan check on the final database) | runs/r07, RTL 2829112 |
| scan | full scan, 8 chains, chain 7 on reg_clk | 5,377 scan flops; shift simulation passes on the final netlist | `make scan-shift`, runs/r07 |
| four-state | no control output unknown after reset | none unknown (3 scenarios, 4,546 core cycles) | `make four-state`, 2829112 |
| signals on met1 to met4 | met1 to met4 | no signal wire on met5 in the final database | runs/r07 |
| static IR drop | 3% per rail | 0.40% on VPWR, 0.42% on VGND, fed at the met5 strap ends | runs/r07 |
| DRC, LVS, antennas | clean | not met on the unfinished route: 4,366 DRC violations (all wiring rules), 846 LVS shorts, 169 antenna nets | runs/r07, `signoff/pending` |
| power at the check | about 112 mW estimated (specification section 12.2) | 136.8 mW on the workload: SRAMs 87.3, logic and clock 49.5 (estimate, typical-only SRAM model) | runs/r07 |
| equivalence, gate simulation | pass | pass (final netlist against the synthesized one and the RTL) | runs/r07 |

Every miss of the sign-off run stands in `signoff/pending` with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `zaurak_ics` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact, cycle-exact reference model (Python) |
| `tests/` | scenarios, generated test cases, model tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | per-stage Tcl flow for Yosys and OpenROAD, driven by make |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools

The project needs, installed on the machine: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, the sky130A PDK
with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, the sky130hd
platform files of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run`
counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (see below) |
| `make cases` | regenerates `tests/cases/` from the model and the scenarios |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | the flow through detailed placement |
| `make flow` | the flow to the routed, filled GDS |
| `make views` | the hand-off views under `build/flow/handoff` |
| `make checks` | the project's own four-state, scan shift and bench-figure checks |
| `make signoff` | the flow, the views and the full `signoff run` |

## Continuous integration

`make test` is the test command. CI runs `.ci/run` on a clean clone, which
installs `make`, `patch`, `tcl` and `python3-pytest` from the distribution
(and pytest with pip where the `python3` on the path is not the
distribution's), checks that the machine's EDA tools and kits are there, and
runs `make -j6 -k -O test`. The six parts of the test run side by side:

| part | what it runs |
|---|---|
| `model-test` | the model's tests (pytest) |
| `check-cases` | the cases regenerated into `build/cases` and compared with `tests/cases` |
| `signoff-ci` | `signoff run --only lock,design,bench,mutants,coverage` |
| `eco-check-cases` | the clamped revision's cases regenerated and compared with `tests/cases_clamp`, and the base cases given by the clamped model |
| `eco-function` | the same sign-off groups on the clamped revision's patched RTL (`-D revision=clamp`) |
| `flow-ci` | synthesis, floorplan, scan insertion, power grid and global placement without timing (`FLOW_PLACE_PLAIN=1`), whose stages stop on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, then the floorplan and scan check `scripts/check_floorplan.tcl` and `signoff run --early` on the globally placed database |

On a database from global placement the floorplan check holds the store
halos by the rows, because the cells are legalized only later. From
legalization on it also counts the cells in the halos.

CI does not run legalization and repair (`make place`), the clock tree,
routing, fill, GDS, the hand-off views, the full `signoff run` (gate-level
simulation, equivalence, crossings, timing with parasitics, IR drop, DRC,
LVS and the rest), the project's own checks of `make checks` or the clamped
revision's physical ECO. `make signoff` runs them outside CI.

A CI run took 58 min 31 s in its rehearsal at 91f2cef, of which 51 min 48 s
was timing-driven global placement (runs/ci_global_place.rst). CI now places
without timing, which takes about two minutes; its slack is not judged, and
the plain placement is stamped apart so that `make place` never starts from
it. The flow part then took about 8 minutes after synthesis on this machine.
