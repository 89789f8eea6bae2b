# zaurak-ics

zaurak-ics is the feedback-cancelling beamformer core of a band II on-channel
repeater. Every 256 cycles of its 75 MHz clock it takes one complex sample from
each of four receive elements, subtracts the repeater's own transmit signal as
sixteen 64-tap coupling filters estimate it, combines the cancelled signals
with constrained minimum-variance weights that keep unit gain toward the donor,
and steers the result onto four transmit elements. It is built in sky130hd with
four MAC lanes and eight sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![routed layout, run r10](runs/routed.png)

## Status

The RTL is complete at full size (four lanes, eight SRAMs) and passes the
testbench against the reference model in every cycle of all eleven runs.
**The RTL is frozen at commit 2829112.** After freeze, an RTL change needs a
reason from a report, a design review row or a failing test, written in its
commit. The outline was fixed at freeze from the frozen netlist: die
2,718.75 x 1,706.72 um, core 2,698.36 x 1,683.68 um at (10.12, 10.88) um,
from a measured starting utilization of 45.09% (runs/r05_rtl_freeze_outline.rst,
specification section 11.1).

`make flow` carries the design through clock tree, routing, a timing ECO
on the extracted route, fill and GDS, and `make views` writes the hand-off
views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC). The
placement was redesigned for routability in r08: the lanes are placed
without fences, the band's units spread over the band and the column
space below the stores at a target density of 0.44 with one site of
padding on every cell, every store read pin drives a buffer at the macro
edge, and antenna repair follows the detailed route
(runs/r08_closure_route.rst). In r10 the clock tree stage moves each clock
gate to the root of its tree, and the route ECO stage
(`flow/route_extract.tcl`, `flow/route_eco.tcl`) extracts the route at ss
and ff, splits slow nets, sizes drivers on the extracted figures, routes
the changed nets again and repeats the antenna rounds
(runs/r10_route_eco_flow.rst). The router converged to 0 markers in seven
iterations (26 minutes on twelve threads) and two antenna rounds left no
antenna violation. The ECO then took setup at ss from -0.099 to +0.073 ns
and the pins over the slew limit from 50 to 0, with 12 cells changed and
35 nets routed again.

`make signoff`, run in a fresh clone of commit 3e11de7 whose `build`
links to the flow's folder (so that the stages whose inputs were unchanged
were taken as made, placement rebuilt byte for byte equal), routed the ECO,
wrote the views and gave **`SIGNOFF PASS zaurak_ics-base: 29 passed`**.
Setup at ss is met with +0.070 ns, hold with +0.053 ns at ff, the port
registers stay within 0.467 ns of their mean, and no pin is over a slew,
capacitance or fanout limit. The project's own checks in the same `make
signoff` passed: four-state, scan shift through all eight chains, bench
figures, the floorplan check, the clock report at ss, tt and ff, and the
views check.

The machine that held that layout was later replaced. `make flow views`
built the base again from its committed sources into an empty folder
(about two hours) and gave the same figures: setup +0.073 ns and hold
+0.046 ns after the route ECO, 0 router markers, 0 antenna nets. Its
sign-off at commit 61e1919 (`signoff run signoff/zaurak_ics.toml
--record`, the locked limits checked) gave **`SIGNOFF PASS
zaurak_ics-base: 29 passed`** with the figures above, unchanged in
`runs/signoff.csv`. The base revision is **signed off**, and so is the
clamped revision. Run r18 (runs/eco_clamp_trial.rst, section 17, layouts
of commit af35e7f) made the clamped layout as an ECO on the routed base
with three repair rounds on its extracted route, the later two routing
only their own nets and giving a base scan flop's far loads to a buffer
beside it. `make signoff` at b2e276e gave **`SIGNOFF PASS zaurak_ics-base:
29 passed`** and **`SIGNOFF PASS zaurak_ics-clamp: 30 passed`**, with the
own checks of both revisions passing: for the clamped revision setup
+0.216 ns at ss, hold +0.056 ns at ff, no pin over a slew, capacitance or
fanout limit, the frozen items and the size goal (389 of 400 cells added
or moved) met, routing, DRC, LVS, antennas, equivalence and gate
simulation clean. That `make signoff` ran in a checkout whose build folder
held the stages already made from the same sources (taken as made, their
inputs' checksums unchanged), not from an empty folder. The release state
is in the release section below.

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
physical ECO (`make eco`, scripts `flow/eco_*`) first added 1,037 cells on
r07's capped route, against the 400 that the specification allows, because
the patch gated every term of the base's error select and synthesis rebuilt
it (runs/eco_clamp_trial.rst, sections 1 to 7). The patch was then
restructured so that the base's select stays as it is and a two-way select
ahead of it takes the shifted limit (specification section 13.3), and
`flow/eco_patch.py` learned to move loads onto changed nets under proof and
to map the copied logic again for area. The synthesized netlists now
differ by 300 cells in place of 474. On r08's snapshot the lean patch
placed with 293 cells added and 1 moved, setup +0.026 ns at ss on
placement parasitics (section 8).

On the signed-off base, rebuilt at 61e1919, a sign-off of the ECO's placed
database (`--only equiv,rtl,structure,frozen,goals`) first failed
equivalence: 58 registers of the error ring differed from the patched RTL.
`flow/eco_patch.py` had proved the error select on moves that a second
round had given up (runs/eco_clamp_trial.rst, section 10, item 8). With the
prover mended and a final simulation of the whole patch against the new
netlist (seen to fail on the old prover at the same 58 points), the ECO
adds 308 cells (290 patch cells and 18 flops) and removes 37.

The ECO's route now converges. Reading the router's markers showed that
routes which kept the released nets' old guides stalled at about 3,000
markers in one 100 um window beside stage E, whether the new cells stood
there or were spread up to 90 um (which cost 1.4 ns of setup). With the
base's nets within 15 um of an ECO cell released and every net given new
guides by one global route, 3,292 nets routed to 0 markers in six
iterations (11 minutes on twelve threads), and two antenna rounds left 0
antenna nets after adding 341 diodes; the antenna repair had crashed on
the base's diode names until they were set aside. The new cells are
placed by setup slack, those under 1 ns beside stage E and the rest where
the fill stays under 0.45 (-0.006 ns on placement parasitics, 11 cells
moved, 25 resized). runs/eco_clamp_trial.rst, section 10, items 10 to 18,
and section 11.

The flow's route ECO stage, which splits and sizes the slow nets on the
extracted route, changed 685 nets there and its incremental route stood at
11,481 markers after one iteration, so the ECO has a repair stage of its
own (`flow/eco_repair.tcl`, run by `make eco-finish`). On the extraction
of the ECO's route it sizes the patch's drive-0 cells and every driver
over a slew or capacitance limit, gives fanout over 20 and drivers that
cannot grow a buffer, and sizes stages of the failing paths a step at a
time, keeping a step only where the endpoint gains; base cells grow where
they stand when their row has room, and are moved by the legalizer when
not. Its changed nets are routed by the ECO's route stage with the base's
nets within 15 um released and new guides (7,196 nets, 0 markers in six
iterations, three antenna rounds, 430 diodes, 0 antenna nets). Setup at ss
on the extraction went from -5.305 ns to -0.527 ns and the timing view's
slew and capacitance misses from 944 to 422. A second sizing round, and the
same repair routed without releasing the base's nets, were both worse
(runs/eco_clamp_trial.rst, section 12).

The full sign-off of that layout (r13, at 056899f) left setup at -0.527 ns
and 417 slew pins, and missed the size goal by one cell (401). Reading it
showed where the cells and the time went (runs/eco_clamp_trial.rst,
section 13): 9 base cells and 34 base diodes had been moved by the
legalizer that the antenna repair runs for its diodes, 11 base cells by the
placement's local repair, and the repair's split of a driver that cannot
grow had left the critical load on the driver, at the end of a 524 um
wire. Four ways to route the window beside stage E more directly were
tried at global route (other layer adjustments, timing-driven global
routing, every net released, a wider spread of the patch) and none was
better. The r14 layout therefore changes the cells, not the routes: every
standing cell is locked during the antenna rounds, the placement keeps a
base cell's new size only where its row has room, a driver that cannot
grow gives all its loads to the buffer beside it, the repair reads the
fanout lines with a blank slack, and any room left under the size goal
goes to single-load drivers over a limit, counted against the base as the
sign-off counts.

Run r14 was made step by step on another machine; its full sign-off
(`signoff run signoff/zaurak_ics.toml -D revision=clamp
-D eco_flow=build/eco/flow -D eco_base=build/flow --record`,
`build/signoff_clamp_r14`, on the scripts of 5fa922d)
passed 28 groups, among them routing, DRC, LVS, antennas, equivalence with
the patched RTL and its netlist, gate simulation, the frozen items, clocks,
power, IR and the size goal: 395 cells added or moved against 400 (346
added, 49 moved). It leaves open setup at ss (-0.419 ns, 14 of 16,503
endpoints, 2.02 ns in all, stage E's loop path through the patch's
select), 358 pins over the slew limit at ss (70 at tt, none at ff) and 1
over the capacitance limit; no driver is over the fanout limit. Verdict:
`SIGNOFF OPEN zaurak_ics-clamp (not signed off): 28 passed; open: slack,
electrical`, both under rows of the pending list. A second repair round on this layout,
which spent the goal's last five cells, was worse in setup whether its
nets were routed with the region released (-0.828 ns) or with nothing
released (-2.670 ns), and was not kept (section 13.4). The hand-off views
of the clamped revision are written (`make eco-views`) and pass the view
check (34 of 34); scan shift through its 8 chains and the frozen-item check
pass.

## Targets and results

The tables below hold the specification's targets against what has been
measured so far. Each figure names the run and the commit it came from.
The base revision's figures were measured again at 61e1919 on the layout
rebuilt from its sources, and again by `make signoff` in a clean checkout
of 15b03ae (run r15, SIGNOFF PASS, 29 groups), and again on a new machine
by `make flow views` from fa48583 and `signoff run --record` (run r16,
SIGNOFF PASS, 29 groups, own checks passed), by `make signoff` at b2e276e
(run r18, SIGNOFF PASS, 29 groups) and by its release run at 623a627
(`signoff run --release`, SIGNOFF PASS, 30 groups), with the same
values.

### Base revision

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.333 ns, slack >= 0 at sign-off | met: +0.070 ns worst in `func` and `shift`; +3.47 ns at tt, +4.70 ns at ff | sign-off of r10, 3e11de7 |
| hold at ff and ss | slack >= 0 | met in both modes at every corner, worst +0.053 ns at ff, +0.262 ns at ss | sign-off of r10, 3e11de7 |
| throughput | one transmit set per 256 cycles | 256 (bench `frame_cycles`, workload) | sign-off of r10, 3e11de7, `make bench-figures` |
| receive to transmit latency | at most 270 cycles | 267 in every run (bench `latency_cycles`) | sign-off of r10, 3e11de7, `make bench-figures` |
| bench against the model | every transmit and register sample | 11 of 11 runs pass, on the RTL and on both netlists (gatesim 22 of 22) | sign-off of r10, 3e11de7 |
| mutants | 85% of all, 70% of control | 29 of 30, 17 of 20; four survivors argued equivalent (doc/verification.rst, section 8) | sign-off of r10, 3e11de7 |
| coverage | 90% lines and branches | 100% of lines and branches (481 and 199 at r08, RTL unchanged since) | sign-off of r10, 3e11de7 |
| cells | about 37,000 | 64,730 and 8 SRAMs at synthesis; 82,083 placed with 5,645 antenna diodes, buffers and clock cells | runs/r05, sign-off of r10, 3e11de7 |
| outline | about 1.6:1, 45% starting utilization, fixed at freeze | die 4,640,145 um2 as frozen, core 1.603:1, 45.09% at floorplan, 49.6% in the final database | runs/r05, floorplan check on r10 |
| pins | samples south in the front-end order, others west | 226 sample pins in order, all others west (floorplan check) | floorplan check on r10 |
| scan | full scan, 8 chains, chain 7 on reg_clk | 5,377 scan flops; shift simulation passes through all eight chains of the final netlist | `make scan-shift` in `make signoff` on r10 |
| four-state | no control output unknown after reset | none unknown (3 scenarios, 4,546 core cycles) | `make four-state` in `make signoff` on r10 |
| signals on met1 to met4 | met1 to met4 | routing check passes, no signal wire on met5 | sign-off of r10, 3e11de7 |
| clock-pin slew | 150 ps at tt | 107 ps worst | sign-off of r10, 3e11de7 |
| skew at port registers | within 0.5 ns of their mean at every corner | met: 0.467 ns at ss (0.629 ns in r08, before the clock gates moved to their tree roots) | sign-off of r10, 3e11de7 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner (145 slew misses in r08, 50 before the route ECO of r10, 0 after it) | sign-off of r10, 3e11de7 |
| static IR drop | 3% per rail at ss | 0.52% (8.36 mV) worst rail at ss, fed at the met5 strap ends | sign-off of r10, 3e11de7 |
| DRC, LVS, antennas | clean | 0 router markers, 0 DRC violations of the kit's deck, LVS clean with the SRAMs as black boxes, 0 antenna nets | sign-off of r10, 3e11de7 |
| power at the check | about 112 mW estimated (specification section 12.2) | 127.6 mW at ss on the workload: SRAMs 87.2, clock 12.9 (estimate, typical-only SRAM model) | sign-off of r10, 3e11de7 |
| equivalence, gate simulation | pass | pass (final netlist against the synthesized one and the RTL) | sign-off of r10, 3e11de7 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for the base by `make views` in `make signoff` on r10 | `make check-views` in `make signoff` on r10: LEF and Liberty agree with the layout, 34 of 34 |

The figures of r10 come from `build/signoff_full/report.json` of the run at
3e11de7 and were recorded in `runs/signoff.csv` at 9a6b709; the sign-off
of the rebuilt layout at 61e1919 (`build/signoff_base_r12`) gave the same.

### Clamped revision

![clamped revision: the ECO's new and changed cells on the base, run r18](runs/eco_changes.png)

Figures from run r18: the layout of commit af35e7f (`make eco-repair-report
eco-finish eco-views eco-image` on the base rebuilt in r16 from fa48583),
signed off by `make signoff` at b2e276e (`build/signoff_clamp`, figures
recorded in `runs/signoff.csv`; the release run at 623a627 gave every
recorded figure again), unless named otherwise. Earlier runs: r15
(`make signoff` at 15b03ae) 412 cells added or moved, setup -0.322 ns, 431
slew pins at ss; r16 (median placement, one repair round) 368, -0.144 ns,
176 pins; r17a (two rounds) 379, -0.053 ns, 38 pins; r17 (three rounds)
381, +0.215 ns, 8 pins (runs/eco_clamp_trial.rst, sections 14 to 17).

| target | specification | measured | source |
|---|---|---|---|
| bench against the clamped model | every transmit and register sample, at most twelve runs | 12 of 12 runs pass on the patched RTL; gate simulation of the final netlist passes | r18 |
| mutants, coverage | as the base | mutants 29 of 30 and 17 of 20, 100% of lines and branches, on the patched RTL | r18 |
| ECO size | `cells_added + cells_moved` at most 400 | met: 389 (352 added, 37 moved; 123 resized, 36 removed); the ECO's antenna diodes not counted | r18 |
| equivalence | layout equal to the patched RTL and its netlist | pass (equiv, rtl, structure) | r18 |
| frozen items | ports, pins, outline, clock tree, met5, stores, grid | pass (the 18 new flops on existing leaves and chains, as listed); own frozen check passes | r18 |
| setup at ss | slack >= 0 | met: +0.216 ns in `func` (+10.31 ns in `shift`); +3.56 ns at tt, +4.70 ns at ff | r18 |
| hold | slack >= 0 | met, worst +0.056 ns at ff | r18 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner (8 slew pins at ss in r17) | r18 |
| skew at port registers, clock-pin slew | as the base | 0.489 ns at ss; 105 ps at tt | r18 |
| routing, DRC, LVS, antennas | clean | 0 router markers, 0 DRC violations, LVS clean, 0 antenna nets | r18 |
| power, IR | as the base | 127.84 mW at ss (estimate, typical-only SRAM model); IR 0.52% at ss | r18 |
| scan | the new flops on existing chains | shift simulation passes through all 8 chains (5,395 flops) of the final netlist | `make eco-checks` in `make signoff`, r18 |
| hand-off views | as the base | written by `make eco-views`; views check 34 of 34 | r18 |

## Release

**Release 1.0 is made at commit 623a627.** Both revisions' release runs
(`signoff run --release`, each a run of its own after the recording runs
of `make signoff`) were made at that commit: base **`SIGNOFF PASS
zaurak_ics-base: 30 passed`**, clamped revision **`SIGNOFF PASS
zaurak_ics-clamp: 31 passed`**, every figure equal to the record in
`runs/signoff.csv`. The pending list is empty. What is closed, what rests
on estimates and what was not run (a `make signoff` from an empty build
folder on the release commit) is in doc/release.rst and in the known
limitations of doc/integration.rst, section 9.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `zaurak_ics` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact, cycle-exact reference model (Python) |
| `tests/` | scenarios, generated test cases, model tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | per-stage Tcl flow for Yosys and OpenROAD, driven by make |
| `scripts/` | the project's own checks; `scripts/probe/`, the measurement scripts of the ECO trials (runs/eco_clamp_trial.rst, section 13), which no check or flow stage runs |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, verification plan, integration notes, release notes |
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
| `make eco-finish`, `make eco-views` | the clamped revision: the ECO on the base's routed database, its repair on the extracted route, fill and GDS in `build/eco/flow`; its hand-off views under `build/eco/flow/handoff` (doc/integration.rst, section 8.2) |
| `make signoff` | both revisions built (the base's flow and views, the ECO and its views), the full `signoff run` of each side by side, and the own checks of each |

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
it. A rehearsal of `.ci/run` from a fresh clone with an empty HOME at
363e271 passed in 9 min 11 s (the lock
group reads as not applicable there, because the clone had no locked
limits beside it).
