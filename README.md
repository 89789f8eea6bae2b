# zaurak-ics

zaurak-ics is the feedback-cancelling beamformer core of a band II on-channel
repeater. Every 256 cycles of its 75 MHz clock it takes one complex sample from
each of four receive elements, subtracts the repeater's own transmit signal as
sixteen 64-tap coupling filters estimate it, combines the cancelled signals
with constrained minimum-variance weights that keep unit gain toward the donor,
and steers the result onto four transmit elements. It is built in sky130hd with
four MAC lanes and eight sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![placed layout](runs/placed.png)

## Status

The RTL is complete at full size (four lanes, eight SRAMs) and passes the
testbench against the reference model in every cycle. The flow runs through
detailed placement on a designed floorplan. The clock tree, routing, GDS and
the full sign-off run are not done yet, so the design is **not signed off**.
No run of `signoff run` without `--only` or `--early` has been made. The
back-end scripts (`flow/cts.tcl`, `flow/global_route.tcl`,
`flow/route_repair.tcl`, `flow/detail_route.tcl`, `flow/finish.tcl`,
`flow/gds.py`, `flow/views.tcl`, with their rules in `flow/backend.mk`) are
under development: they have run through clock tree and global routing on a
copy of the placed database (runs/cts_clock_balance.rst,
runs/global_route_repair.rst), are not yet included from the Makefile, and
have not produced a routed GDS.

`LANES` is set to 4. The first synthesis gave 63,946 cells with four lanes
(runs/r02_synthesis_adders.rst), against the planned 37,000. Three lanes
would remove about 5,900 cells, which comes nearer to the estimate, but it
would also cut the filters from 64 to 48 taps and the macros from eight to
six, which the statement of work fixes. The cell count is an estimate, so
the function was kept and the miss is recorded here. The beamformer, at
about 25,000 cells at synthesis against the plan's 12,500, is most of the
difference: the transmit deadline of the plan's section 5 needs four full
complex multiply-accumulate units.

## Targets and results

The table below holds the specification's targets against what has been
measured so far. Each figure names the run and the commit it came from.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.333 ns, slack >= 0 at sign-off | +0.029 ns WNS, TNS 0, after placement (flow, ideal clock, placement parasitics; the bar after placement is -0.67 ns, 5% of the period) | runs/r03_placement_fences.rst, flow of commit 942a9fe |
| hold at ff | slack >= 0 | +0.166 ns after placement (flow estimate) | r03, ab10805 |
| throughput | one transmit set per 256 cycles | 256 (bench `frame_cycles`, workload) | `make bench`, commit 1fccd9e |
| receive to transmit latency | at most 270 cycles | 267 in every run (bench `latency_cycles`) | `make bench`, 1fccd9e |
| bench against the model | every transmit and register sample | 10 of 10 runs pass | `make bench`, 1fccd9e |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make mutants`, 1fccd9e |
| coverage | 90% lines and branches | 474 of 474 lines, 195 of 195 branches | `signoff --only coverage`, 1fccd9e |
| cells | about 37,000 | 63,946 at synthesis | r02, ab10805 |
| outline | about 1.6:1, 45% starting utilization | core 1.601:1, 45% set at floorplan, 48.3% after placement | `make check-floorplan`, ab10805 |
| pins | samples south in the front-end order, others west | 226 sample pins in order at 9.2 um pitch; all others west | `make check-floorplan`, ab10805 |
| scan | full scan, 8 chains, chain 7 on reg_clk | 5,238 scan flops, chains of 741 or 742 flops on clk and 47 on reg_clk; shift simulation passes | `make scan-shift`, `make check-floorplan`, ab10805 |
| four-state | no control output unknown after reset | none unknown | `make four-state`, 9777761 |
| signals on met1 to met4 | met1 to met4 | not routed yet | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, equivalence, gate simulation | clean | not run (no routed layout) | |

The open items stand in this table and in the closing state above; the
sign-off configuration's pending list will be written with the first full
run.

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
| `doc/` | specification, interface, design review, verification plan |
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

`make test` runs the model's tests, checks that the committed cases are what the
model gives, runs `signoff run --only lock,design,bench,mutants,coverage`, then
the flow through detailed placement (its stages stop on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the floorplan and scan check `scripts/check_floorplan.tcl` and
`signoff run --early` on the placed database.
