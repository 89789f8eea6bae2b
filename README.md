# zaurak-ics

zaurak-ics is the feedback-cancelling beamformer core of a band II on-channel
repeater. Every 256 cycles of its 75 MHz clock it takes one complex sample from
each of four receive elements, subtracts the repeater's own transmit signal as
sixteen 64-tap coupling filters estimate it, combines the cancelled signals
with constrained minimum-variance weights that keep unit gain toward the donor,
and steers the result onto four transmit elements. It is built in sky130hd with
four MAC lanes and eight sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![routed layout of the base revision, run r21](runs/routed.png)

## Status

**Signed off.** One `make signoff` from a clean checkout of commit d820912
(run r21, runs/r21_make_signoff.rst) built both revisions from their
sources to GDS, the clamped revision's ECO included, and gave **`SIGNOFF
PASS zaurak_ics-base: 29 passed`** and **`SIGNOFF PASS zaurak_ics-clamp: 30
passed`** (figures in `runs/signoff.csv`), and the project's own checks of
both passed: four-state simulation, scan shift through all eight chains,
bench figures, the floorplan check (88 of 88), the clock report at ss, tt
and ff, the views check (34 of 34) and, for the clamped revision, the
frozen items. The clamped revision is an ECO on the base that adds or moves
383 of the 400 cells allowed. Release 2.0 (commit adc4259) is made on these
layouts.

Closed: every sign-off group of both revisions, at the specification's
locked limits, in r21 and in its release runs; the pending list
(`signoff/pending`) is empty. Open, none of them a sign-off miss: the cell
count and the power are over the specification's estimates (below and in
the targets tables, r21), the SRAM figures rest on a typical-only model,
and the sign-off's proof of control mutant 100 did not end in r21, so the
control share is 85% (bar 70%). doc/integration.rst, section 9, lists
every known limitation.

The RTL is complete at full size (four lanes, eight SRAMs) and passes the
testbench against the reference model in every cycle of its eleven runs,
and the clamped revision's patched RTL in all twelve of its own. The RTL
was frozen at commit 2829112. A change after the freeze needs a reason from
a report, a design review row or a failing test, written in its commit; the
latest, 5d48a27, blocks the transmit set's load while a core reset is
asserted. The outline was fixed at freeze: die 2,718.75 x 1,706.72 um, core
2,698.36 x 1,683.68 um at (10.12, 10.88) um (specification section 11.1).

`LANES` is set to 4. Synthesis gives 64,730 cells and eight SRAMs with four
lanes, against the planned 37,000. Three lanes would remove about 5,900
cells, which comes nearer to the estimate, but it would also cut the
filters from 64 to 48 taps and the macros from eight to six, which the
statement of work fixes. The cell count is an estimate, so the function was
kept and the miss is recorded here. The beamformer, at about 25,000 cells at
synthesis against the plan's 12,500, is most of the difference: the transmit
deadline of the plan's section 5 needs four full complex multiply-accumulate
units.

## Flow

`make flow` synthesizes the RTL with its hierarchy kept, places it flat with
the lanes unfenced and every store read pin buffered at the macro edge,
builds the clock tree with each clock gate at the root of its own tree and
delay cells that bring each gated branch to the mean latency, routes on met1
to met4 with antenna repair after the detailed route, and runs a timing ECO
on the extracted route before fill and GDS. The route ECO (`flow/route_eco.tcl`,
two rounds, the second on the first's extraction) splits slow nets beside
their drivers, moves a clock buffer that is already the largest to the
median of its loads, sizes the stages of failing paths a step up or down
where the endpoint gains, moves an endpoint behind a cascade of buffers to
the earliest of them within 600 um, gives a register far ahead of the
mean clock latency delay cells ahead of its clock pin (second round), and
gives a hold miss a delay cell.
`make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at three
corners, netlist, SDC). The run records in `runs/` give the reasons for each
of these steps.

## Clamped revision

The clamped revision (the statement of work's second revision, specification
section 13) is kept as a patch, `eco/clamp.patch`, which `make eco-rtl` applies
to a copy of the RTL in `build/eco/src/rtl`. Its bench replays seven base runs
unchanged and five runs of its own from `tests/cases_clamp`, which the model
writes with `ZaurakModel(clamp=True)` (`make eco-cases`, checked by `make
eco-check-cases`).

Its layout is an ECO on the base's routed database (`make eco-finish`,
scripts `flow/eco_*`). `flow/eco_patch.py` finds the patched netlist's changed
cones against the base, moves loads onto changed nets where a proof allows and
maps the copied logic again for area; a simulation of the whole patch against
the new netlist must match at every compare point. The new cells are placed
at the median of their nets with every base cell locked, the new flops join
existing clock-gate leaves and scan chains, and the base's nets within 15 um
of a new cell are routed again with new guides. Three repair rounds then
work on the extracted route: the first sizes the patch's cells and every
driver over a limit, gives fanout and drivers that cannot grow a buffer and
sizes the stages of failing paths, the later two route only their own nets,
give a base flop's far loads to a buffer beside it and mend every pin over
0.73 ns; hold is mended in the rounds with one delay cell an endpoint. A
sizing step for setup is kept only where the endpoint gains and no slew or
capacitance limit is broken further. Each net that a later round routes is
made again before its incremental global route, so that its guides follow
its pins as they stand; a pin off its net's guides or a router marker left
stops the stage.

## Targets and results

The tables below hold the specification's targets against what run r21
measured (runs/r21_make_signoff.rst): both revisions built by one `make
signoff` from a clean checkout of commit d820912 and signed off by its
`signoff run --record` of each (figures in `runs/signoff.csv`). The layouts
of earlier runs, and their figures, are in the run records.

### Base revision

| target | specification | measured, run r21 |
|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.333 ns, slack >= 0 at sign-off | met: +0.051 ns worst in `func` (+3.521 ns in `shift`); +3.448 ns at tt, +4.897 ns at ff |
| hold at ff and ss | slack >= 0 | met: worst +0.029 ns at ff, +0.187 ns at ss |
| held register-port fields into `clk` | one core period (13.333 ns), specification section 9.4 | met: +3.52 ns at ss, `core_addr[2]` to `core_rdata[11]` (hand-off SPEF of r21, `report_checks -from` the fields) |
| throughput | one transmit set per 256 cycles | 256 (bench `frame_cycles`, workload) |
| receive to transmit latency | at most 270 cycles | 267 in every run (bench `latency_cycles`) |
| bench against the model | every transmit and register sample | 11 of 11 runs pass on the RTL; gate simulation of both netlists passes |
| mutants | 85% of all, 70% of control | 96.7% and 85% (r21; doc/verification.rst, section 8) |
| coverage | 90% lines and branches | 100% of lines and 100% of branches |
| cells | about 37,000 | 64,730 and 8 SRAMs at synthesis; 82,613 placed with antenna diodes, buffers and clock cells |
| outline | about 1.6:1, 45% starting utilization, fixed at freeze | die 4,640,145 um2 as frozen, core 1.603:1, 49.7% in the final database |
| scan | full scan, 8 chains, chain 7 on reg_clk | 5,377 scan flops; shift simulation passes through all eight chains of the final netlist (`make scan-shift`) |
| four-state | no control output unknown after reset | none unknown (3 scenarios, 4,546 core cycles; `make four-state`) |
| clock-pin slew | 150 ps at tt | 110 ps worst |
| skew at port registers | within 0.5 ns of their mean at every corner | met: 0.422 ns at ss |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner (electrical, 19 of 19 items) |
| static IR drop | 3% per rail at ss | 0.52% (8.35 mV) worst rail at ss, fed at the met5 strap ends |
| DRC, LVS, antennas | clean | 0 router markers, 0 DRC violations of the kit's deck, LVS clean (10 of 10 items), antennas 0 antenna nets |
| power at the check | about 112 mW estimated (specification section 12.2) | 127.4 mW at ss on the workload: SRAMs 87.2, clock 12.7 (estimate, typical-only SRAM model) |
| equivalence, gate simulation | pass | pass (equivalence 6 of 6, gate simulation 22 of 22) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make views`; views check 34 of 34, floorplan check and clock report at three corners pass |

### Clamped revision

![clamped revision: the ECO's new and changed cells on the base, run r21](runs/eco_changes.png)

| target | specification | measured, run r21 |
|---|---|---|
| sign-off | SIGNOFF PASS at the base's limits | `SIGNOFF PASS zaurak_ics-clamp: 30 passed` |
| ECO size | at most 400 cells added or moved, SRAMs, pins, grid and clock tree as the base has them | 383 (351 added, 32 moved; 219 resized, 30 removed); frozen items 7 of 7 and `make eco-check-frozen` pass |
| core clock, setup at ss_100C_1v60 | slack >= 0 | met: +0.037 ns in `func` (+2.961 ns in `shift`); +3.506 ns at tt, +4.892 ns at ff |
| hold | slack >= 0 | met: +0.025 ns at ff, +0.169 ns at ss |
| bench against the model | every transmit and register sample | 12 of 12 runs pass on the patched RTL; gate simulation passes |
| skew at port registers | within 0.5 ns of their mean | met: 0.426 ns at ss |
| clock-pin slew | 150 ps at tt | 110 ps worst |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met at every corner |
| static IR drop | 3% per rail at ss | 0.52% (8.36 mV) |
| DRC, LVS, routing | clean | 0 router markers, 0 shorts, 0 DRC violations, LVS clean |
| power | about 112 mW estimated | 127.8 mW at ss on the workload (estimate, typical-only SRAM model) |
| own checks | pass | four-state, scan shift (8 chains, 5,395 flops), bench figures, floorplan, clock report at three corners, views 34 of 34, frozen items |

## Release

Release 2.0 is made at commit adc4259 on the layouts of run r21: the
release runs (`signoff run --release`) of both revisions give `SIGNOFF PASS
zaurak_ics-base: 30 passed` and `SIGNOFF PASS zaurak_ics-clamp: 31 passed`,
every figure within the record. Release 1.0 (commit 623a627, run r18,
before the transmit-load change) is superseded. doc/release.rst gives the
verdicts, and the known limitations are in doc/integration.rst, section 9.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `zaurak_ics` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact, cycle-exact reference model (Python) |
| `tests/` | scenarios, generated test cases, model tests |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | per-stage Tcl flow for Yosys and OpenROAD, driven by make |
| `scripts/` | the project's own checks; `scripts/probe/`, the measurement scripts of the ECO trials (runs/eco_clamp_trial.rst, sections 13 and 15), which ran on the layouts of commits 056899f to 04e8df5 and which no check or flow stage runs |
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
it. A rehearsal of `.ci/run`
from a fresh clone with an empty HOME at d820912 passed in 5 min 17 s (the
lock group reads as not applicable there, because the clone had no locked
limits beside it); later commits change only documents, records and
pictures.
