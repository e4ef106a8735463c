# spc: RAID-6 stripe parity cache in IHP SG13G2

The stripe parity cache sits between the host DMA engine and the drive
channels of a storage array controller. It takes host writes of stripe data
on a 128-bit stream, accumulates EVENODD (p = 5) row parity P and diagonal
parity Q in twelve SRAM macros, folds in old data and old parity for
partial-stripe updates, and sends finished parity rows on a 128-bit egress
stream. It is built for 120 MHz at the slow corner (1.08 V, 125 C) and
sustains one 128-bit beat per cycle on full-stripe writes in simulation.
It is controlled over AXI4-Lite, with memory self-test driven from JTAG.
One level (`spc`), flat, top module `spc_top`. It is not signed off.

![placed design: macros grey, cell density in colour](runs/place.png)

## Targets and measured figures

Placement figures are estimates from placement parasitics at the slow
corner with ideal clocks, before scan stitching, clock tree and routing.
Each row names the run and the commit whose sources made the figure.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sustained beats per 1000 cycles, full stripes | at least 1000 | 1000 (DATA_DRIVES 5; 1000 also at 4, 3 and 2) | `make bench`, run `test=workload`, 4071707 |
| testbench runs | all pass | 10 of 10 | `make bench`, 4071707 |
| logic cells before scan, buffers and ties aside | about 30,000 | 51,250 at `N_OPEN` 8 | `make count`, runs/cell_count.txt, 1b36b35 |
| cell ceiling of the synthesized netlist | 1.5 x 60,000 | 51,250 | as above |
| utilization at placement | at most 56% | 51.77% | `make check-floorplan`, 1b36b35 |
| outline | 3:2 | die 2,551.68 x 1,701.00 um, core 2,540.16 x 1,693.44 um (4.30 mm2) | runs/place.rst, 1b36b35 |
| worst setup slack, func, slow corner, placement | at least -0.42 ns | -1.421 ns (missed) | `make place`, 1b36b35 |
| total negative slack, func, slow corner, placement | | -1,976.8 ns | `make place`, 1b36b35 |
| constraints: sdc, constrained, exceptions in func, shift, mbist | no failure | pass in all three modes | `make early`, runs/early.txt, 1b36b35 |
| coverage of lines and branches | 90% | 99.3% of lines, 97.4% of branches | `make function`, 4071707 |
| mutants caught | 26 of 30, 14 of 20 | not judged: the check's own run fails before any mutant (signoff/pending) | `make function`, 4071707 |
| setup and hold, all modes and corners, routed | no violation | not run | |
| IR drop at 1.25 x peak power | 2% per rail | not run | |
| current density | 70% of the LEF DC limit | not run | |
| antenna, DRC, LVS, fill density | clean | not run | |
| spare cells, decap | 2% of cell area, all free row space | not built | |

`N_OPEN` is 8: after the first synthesis the design had 49,428 logic
cells with 8 entries and 59,721 with 16 (commit da519a8), so 8 is the value
within 8 to 16 nearest to 30,000. Nothing was added or removed to reach a count. The count per
unit is in runs/cell_count.txt; the largest units at 1b36b35 are the four
parity slices (15,213 cells together), the lock table (12,447) and the
parity control (8,222).

The design is not signed off.

## Closed and open

Closed:

- specification (doc/spec.rst), interface (doc/interface.rst), review
  tables (doc/review.rst, doc/design_review.rst);
- reference model with 124 tests, including the recovery of every pair of
  lost drives, and the vectors it writes (model/, tests/cases/);
- full-size RTL of every unit (rtl/), `N_OPEN` = 8;
- self-checking testbench, ten runs, all passing (tb/, doc/verification.rst);
- constraints by mode (flow/spc_func.sdc, flow/spc_shift.sdc,
  flow/spc_mbist.sdc, doc/constraints.rst);
- ORFS synthesis and the project's floorplan, macro, pin, grid and
  placement stages (flow/scripts/, doc/floorplan.rst).

Open:

- setup slack at placement is -1.421 ns against -0.42 ns; the path
  families and the fixes planned for them are in runs/place.rst;
- mutants: the check's own baseline run fails (signoff/pending);
- the global-route congestion picture (DR-11) and the macro clock lead
  (DR-12) need global routing and the clock tree;
- the size is 51,250 logic cells against the estimate of about 30,000;
- scan stitching, clock trees, spare cells, decap, routing, fill, GDS and
  the whole sign-off run are not built yet; the Makefile has no targets
  for them and no hand-off views;
- the spec's single-cycle scratch forward is not built, because whole
  symbols keep same-word beats four cycles apart (doc/spec.rst, Pipeline);
- the grid has no Metal5 straps in the channels, only over the macros
  (doc/floorplan.rst);
- gate-level simulation, equivalence and the four-state reset check are
  not run.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | EVENODD reference model, its tests and the vector generator |
| tests/cases/ | vectors written by model/gen_cases.py |
| flow/ | constraints by mode, ORFS synthesis settings, own stage scripts |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, constraints, floorplan, model, verification, review tables |
| runs/ | run records, report excerpts and pictures |

## Make targets

| Target | Does |
|---|---|
| `make model` | model tests (pytest) |
| `make cases` | checks that tests/cases/ equals what model/gen_cases.py writes |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | coverage and mutants through `signoff` |
| `make synth` | ORFS synthesis into build/synth |
| `make count` | logic cells per unit |
| `make floorplan`, `make pdn`, `make place` | own stages, one database each under build/pnr |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design against the floorplan targets |
| `make test` | all of the above that CI runs |
| `make signoff` | the whole sign-off run |

Each stage reruns only when the content of its inputs changes
(flow/scripts/run_stage.py keeps a hash per stage in build/stamps).
`build/` may be a link to a folder elsewhere; it is not committed.

## Test command

    make test

CI runs `.ci/run`, which installs pytest and calls `make test` (about 13 minutes on 8 threads).

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its
SIGNOFF PASS verdict is sign-off), Yosys with read_slang, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Python 3.11 with
pytest, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.
