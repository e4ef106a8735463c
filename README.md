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

![final layout of commit c910991 (not clean): macros grey, cell density in colour](runs/final.png)

RTL freeze: commit 47a7c44. Later RTL changes name their reason in the
commit message. The layout figures below come from the RTL of commit dcb75f8
(the flow of commits 848b171 to c910991); 47a7c44 changes one line of
rtl/spc_lock.sv after it (one ERR_COUNT step per entry parity error, found by
a bench check), so the layout is one fix behind the frozen RTL.

## Targets and measured figures

Each row names the run and the commit whose sources made the figure.
Placement and tree figures use placement parasitics at the slow corner (setup) and the fast
corner (hold); global-route figures use global-route parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sustained beats per 1000 cycles, full stripes | at least 1000 | 1000 | `make bench`, run `test=workload`, 47a7c44 |
| testbench runs | all pass | 10 of 10 | `make bench`, 47a7c44 |
| logic cells before scan, buffers and ties aside | about 30,000 | 49,356 at `N_OPEN` 8 | `make count`, runs/cell_count.txt, 848b171 |
| utilization (cells and macros over the core) | at most 56% | 53.1% of the netlist before the tree; 57.0% planned | build/pnr/reports/floorplan.txt, 848b171 |
| outline | 3:2 | die 2,551.68 x 1,701.00 um, core 2,540.16 x 1,693.44 um (4.30 mm2) | `make floorplan`, 848b171 |
| worst setup slack, func, slow corner, placement | at least -0.42 ns | -0.327 ns (TNS -3.2 ns), with scan chains | `make place`, 848b171 |
| macro clock lead at the slow corner | at least 1.0 ns | 1.303 ns (placement parasitics, after the tree) | `make cts`, build/pnr/reports/cts_arrivals.txt, 848b171 |
| ctl_clk insertion against core_clk | within 150 ps | leaf means 3.653 and 3.698 ns (45 ps) | as above |
| core_clk skew | | 1.323 ns (leaf arrivals 2.940 to 4.263 ns) | as above |
| setup and hold after the tree, flow constraints | no violation | setup -0.690 ns (TNS -13.4 ns), hold +0.043 ns | `make cts`, 848b171 |
| spare cells | about 2% of cell area, 150 um | 186 groups, 2.33% of cell area, farthest row point 103 um, no input untied | `measure_spares.py` on 6_grt.odb, bf694b3 |
| decap in free row space | all | 92.1% of the free row space; the rest in gaps narrower than sg13g2_decap_4 | `measure_decap.py` on 6_grt.odb, bf694b3 |
| macro lead and ctl_clk match, own script | 1.0 ns; 150 ps | lead 1.012 ns; ctl_clk 430.7 ps early at the crossing registers (missed); this script reads the core_clk mean 1.27 ns lower than the tree stage on the same database, not traced | `measure_clock.py --corners slow` on 5_cts.odb, bf694b3 |
| global route overflow | none | 2,577 gcell edges after 15 passes (DR-11 open) | `make grt`, runs/route.rst |
| scan chains | per clock, balanced | 6 x 1,328 core_clk, 154 ctl_clk, 436 tck; shift simulation passes | `make scan`, 848b171 |
| constraints: sdc, constrained, exceptions in func, shift, mbist | no failure | pass in all three modes | `make early`, 848b171 |
| four-state reset check | no control output unknown | pass, 12 control outputs | `make xprop`, 47a7c44 |
| coverage of lines and branches | 90% | 99.4% of lines, 98.1% of branches | `make function`, 47a7c44 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30 and 17 of 20 | `make function`, 47a7c44 |
| IR drop at the workload power, typical corner | 1.6% | VDD 0.60%, VSS 0.98% (power and ir pass) | whole sign-off run, runs/signoff_partial.txt, d7bc461 checkout with the c910991 layout |
| current density at the workload | 56% of the LEF DC limit | 128.5% worst (VSS Metal1, 0.25 um), 64 segments over 56% (missed) | `measure_current.py` on that run's ir/ |
| detailed route | no violation | 8,928 router violations after two passes; 277 antenna nets | `make route` (DRT_ITERATIONS=1), c910991 |
| sign-off, all groups, all modes and corners | SIGNOFF PASS | run whole on the dirty layout and stopped before drc and routing ended: 17 checks pass, 9 fail (runs/signoff_partial.txt, signoff/pending) | d7bc461 checkout with the c910991 layout |

`N_OPEN` is 8: after the first synthesis the design had 49,428 logic
cells with 8 entries and 59,721 with 16 (commit da519a8), so 8 is the value
within 8 to 16 nearest to 30,000. Nothing was added or removed to reach a
count. The count per unit is in runs/cell_count.txt; the largest units are
the four parity slices (13,754 cells together), the lock table (12,336) and
the parity control (8,764).

## Closed and open

Closed:

- specification (doc/spec.rst), interface (doc/interface.rst), review
  tables (doc/review.rst, doc/design_review.rst);
- reference model with 124 tests and the vectors it writes (model/, tests/cases/);
- full-size RTL of every unit (rtl/), `N_OPEN` = 8, frozen at dcb75f8;
- self-checking testbench, ten runs, all passing; four-state reset check;
- constraints by mode (flow/spc_func.sdc, flow/spc_shift.sdc, flow/spc_mbist.sdc);
- placement timing at 8.333 ns within 5% of the period, with scan;
- scan insertion and chains with a shift simulation (doc/scan.rst);
- clock trees with the macro branch, clock-gate balance and ctl_clk match (doc/flow.rst);
- spare cells, decap and fill, hand-off views (doc/integration.rst), own
  measurement scripts (doc/measurements.rst).

Open:

- global routing overflows: 2,577 gcell edges after 15 passes on the frozen
  RTL, 91% of them vertical across the tag way T3 and the P3 macro, where the
  lock unit and the slice 3 logic sit behind those macros from the pins they
  use (design review DR-11; runs/route.rst, runs/grt_congestion.png). The
  floorplan needs a north-south way through the tag column and under slice 3;
- timing with global-route parasitics: setup -4.197 ns on those crossing nets,
  hold -1.467 ns at the fast corner (no repair round at global route yet), and
  the `rst_n` bound of 8.0 ns missed by 0.718 ns;
- detailed routing of that global route left 8,928 violations after two
  passes and 277 antenna nets; the filled GDS of it exists (build/pnr/8_final.gds)
  but is not clean. The whole sign-off run on it was stopped before drc
  and routing finished, so runs/signoff.csv is not recorded; the failing
  checks are on signoff/pending with their reasons: structure (constant and
  unread AXI bits, no [[allow]] entries yet), electrical (tie cells on
  RESET_B, slew up to 35.9 ns), slack (setup -8.47 ns, hold -1.53 ns, rst_n
  recovery -2.09 ns), crossings and shift timing of scan ports 6 and 7,
  antenna, clocks (port skew 1.62 ns, clock slew 957 ps), gatesim and rtl
  (layout one fix behind the frozen RTL), lvs (787 shorts from the router
  violations);
- current density: 64 segments over 56% of the LEF DC limit, worst 128.5%;
- core_clk skew is 1.323 ns after the clock-gate balance; the tree builder
  leaves up to 0.75 ns inside one gate's tree;
- the layout is one RTL fix behind the freeze (47a7c44);
- own measurements (spares, decap, clock, current density) and the hand-off
  views are written and tested on trial databases, not yet on a final one;
- mutants left: a synchronizer stage reset that no specified sequence shows,
  a redundant `c2_valid` term, an unused tag read (doc/verification.rst);
- design finding for the specification: deltas of symbols whose host bursts
  were dropped after their update went to ERROR are counted as STRAY_DELTA
  (doc/verification.rst, Limits of the bench);
- the spec's single-cycle scratch forward is not built, because whole
  symbols keep same-word beats four cycles apart (doc/spec.rst, Pipeline);
- the grid has no Metal5 straps in the channels, only over the macros.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | EVENODD reference model, its tests and the vector generator |
| tests/cases/ | vectors written by model/gen_cases.py |
| tests/scan/, tests/xprop/, tests/measure/, tests/views/ | own checks and their bad-input cases |
| flow/ | constraints by mode, ORFS synthesis settings, own stage scripts |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, constraints, floorplan, flow, scan, integration, measurements, verification, review tables |
| runs/ | run records, report excerpts and pictures |

## Make targets

| Target | Does |
|---|---|
| `make model` | model tests (pytest) |
| `make cases` | checks that tests/cases/ equals what model/gen_cases.py writes |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | coverage and mutants through `signoff` |
| `make xprop` | four-state reset check (Icarus) and its runs on copies with one reset removed |
| `make synth`, `make count` | ORFS synthesis; logic cells per unit |
| `make floorplan`, `pdn`, `place`, `spares`, `cts`, `grt`, `route`, `final`, `gds` | own stages, one database each under build/pnr (doc/flow.rst) |
| `make scan`, `make scan-final` | chain check and shift simulation on the placed and on the final netlist |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan targets on the placed database |
| `make congestion` | global-route congestion picture |
| `make measure`, `make measure-test` | own measurements on the final layout; the scripts on good and bad inputs |
| `make views`, `make views-test` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and their check |
| `make signoff` | the whole sign-off run, recorded in runs/signoff.csv |
| `make all` | every stage to the GDS: one command rebuilds every result from committed files |
| `make test` | what CI runs |

Each stage reruns only when the content of its inputs changes
(flow/scripts/run_stage.py keeps a hash per stage in build/stamps).
`build/` may be a link to a folder elsewhere; it is not committed.

## Tools

OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit (`$PDK_ROOT`). The project's sign-off is the installed
`signoff` command; only SIGNOFF PASS is signed off.

## Test command

    make test

CI runs `.ci/run`, which installs pytest and calls `make test` (16 minutes on 8 threads in a clean clone).
