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
testbench against the reference model in every cycle of all eleven runs.
**The RTL is frozen at commit 2829112.** After freeze, an RTL change needs a
reason from a report, a design review row or a failing test, written in its
commit. The outline was fixed at freeze from the frozen netlist: die
2,718.75 x 1,706.72 um, core 2,698.36 x 1,683.68 um at (10.12, 10.88) um,
from a measured starting utilization of 45.09% (runs/r05_rtl_freeze_outline.rst,
specification section 11.1).

The flow runs through detailed placement in CI. The back-end stages (clock
tree, global and detailed routing, GDS and hand-off views) are being brought
up on the frozen netlist, and no full `signoff run` has completed yet, so
the design is **not signed off**.

`LANES` is set to 4. Synthesis gives 64,730 cells and eight SRAMs with four
lanes (runs/r05), against the planned 37,000. Three lanes would remove about
5,900 cells, which comes nearer to the estimate, but it would also cut the
filters from 64 to 48 taps and the macros from eight to six, which the
statement of work fixes. The cell count is an estimate, so the function was
kept and the miss is recorded here. The beamformer, at about 25,000 cells at
synthesis against the plan's 12,500, is most of the difference: the transmit
deadline of the plan's section 5 needs four full complex multiply-accumulate
units.

## Targets and results

The table below holds the specification's targets against what has been
measured so far. Each figure names the run and the commit it came from.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.333 ns, slack >= 0 at sign-off | not yet measured on the frozen netlist | |
| hold at ff | slack >= 0 | not yet measured on the frozen netlist | |
| throughput | one transmit set per 256 cycles | 256 (bench `frame_cycles`, workload) | `make bench`, commit 2829112 |
| receive to transmit latency | at most 270 cycles | 267 in every run (bench `latency_cycles`) | `make bench`, 2829112 |
| bench against the model | every transmit and register sample | 11 of 11 runs pass | `make bench`, 2829112 |
| mutants | 85% of all, 70% of control | 29 of 30, 17 of 20; four survivors argued equivalent (doc/verification.rst, section 8) | `make mutants`, 75f7383 |
| coverage | 90% lines and branches | 481 of 481 lines, 199 of 199 branches | `make signoff-ci`, 8ce530e |
| cells | about 37,000 | 64,730 and 8 SRAMs at synthesis | runs/r05, 2829112 |
| outline | about 1.6:1, 45% starting utilization | core 1.603:1, 45.09% measured at floorplan | runs/r05, 2829112 |
| pins | samples south in the front-end order, others west | 226 sample pins in order; all others west | `make check-floorplan`, ab10805 |
| scan | full scan, 8 chains, chain 7 on reg_clk | shift simulation passed on the placed netlist before freeze | `make scan-shift`, ab10805 |
| four-state | no control output unknown after reset | none unknown (3 scenarios, 4,546 core cycles) | `make four-state`, 2829112 |
| signals on met1 to met4 | met1 to met4 | not routed yet | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, equivalence, gate simulation | clean | not run (no routed layout) | |

The open items stand in this table and in the status above; the sign-off
configuration's pending list will be written with the first full run.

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
