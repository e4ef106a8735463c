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

![final layout of the flow of commit 0e1a441 (not clean): macros grey, cell density in colour](runs/final.png)

RTL freeze: commit 47a7c44. Later RTL changes name their reason in the
commit message. The layout below is built from the frozen RTL by the flow of
commit 0e1a441 (`make gds THREADS=8`); later commits change only documents,
run records, the pending list and the excerpt script flow/scripts/worst_paths.py.

## Targets and measured figures

Each row names the run and the commit whose sources made the figure. The
layout rows come from one `make gds THREADS=8` at commit 0e1a441 (RTL 47a7c44)
and the whole sign-off run on it (runs/signoff.csv, runs/signoff_verdict.txt).
Placement and tree figures use placement parasitics, global-route figures
global-route parasitics, sign-off figures extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sustained beats per 1000 cycles, full stripes | at least 1000 | 1000 | `make bench`, run `test=workload`, 47a7c44 |
| testbench runs | all pass | 10 of 10; gate-level runs on the synthesized and the final netlist pass (gatesim) | whole sign-off run |
| logic cells before scan, buffers and ties aside | about 30,000 | 50,302 at `N_OPEN` 8 | `make count`, runs/cell_count.txt, 5b68bb5 |
| utilization (cells and macros over the core) | 56% | 55.36% placed (check passes); 58.50% on the final layout after tree, repair and hold buffers (over) | runs/floorplan_check.txt, runs/measure.txt |
| outline | 3:2 | die 2,551.68 x 1,701.00 um, core 2,540.16 x 1,693.44 um (4.30 mm2) | `make floorplan` |
| worst setup slack, func, slow corner, placement | at least -0.42 ns | -0.818 ns (TNS -22.8 ns), with scan chains | `make place`, 5b68bb5 |
| setup and hold after the tree, flow constraints | no violation | setup -0.820 ns (TNS -20.4 ns), hold +0.050 ns | `make cts`, 5b68bb5 |
| global route overflow | none | 787 gcell edges after 15 passes (DR-11 open; runs/grt_congestion.png) | `make grt`, d772bb7, runs/route.rst grt_11 |
| timing at global route after repair | no violation | setup -1.297 ns (TNS -43.0 ns), hold -0.464 ns (no hold repair there) | `make grt`, d772bb7 |
| detailed route | no violation | 5,602 router violations after three passes; 277 antenna nets | `make route`, 0e1a441 |
| macro clock lead, slow corner | at least 1.0 ns | 1.325 ns after the tree; 1.259 ns on the final layout (typ 0.670, fast 0.354 ns) | cts_arrivals_final.txt; runs/measure.txt |
| ctl_clk insertion against core_clk at the crossing registers | within 150 ps | leaf means 3.472 and 3.439 ns after the tree; on the final layout up to 650.3 ps at the slow corner (missed) | as above |
| core_clk skew | | 0.950 ns after the tree; 1.071 ns slow, 0.897 ns typ, 0.734 ns fast on the final layout | as above |
| spare cells | about 2% of cell area, 150 um | 181 groups, 2.24% of cell area, farthest row point 110 um, no input untied | runs/measure.txt |
| decap in free row space | all | 91.8% of the free row space; the rest (8.2%) in gaps narrower than sg13g2_decap_4, filled with fill cells | runs/measure.txt |
| current density at the workload | 56% of the LEF DC limit | 4 segments over 56%, worst 61.95% (VDD Via4 beside P3), none over 70% | runs/measure.txt |
| scan chains | per clock, balanced | 6 x 1,328 core_clk, 154 ctl_clk, 436 tck; shift simulation on the final netlist passes | runs/scan_final.txt |
| four-state reset check | no control output unknown | pass, 12 control outputs | `make xprop`, 47a7c44 |
| coverage of lines and branches | 90% | 99.36% of lines, 98.12% of branches | whole sign-off run |
| mutants caught | 26 of 30, 14 of 20 | 90% of 30 and 85% of 20 (27 and 17) | whole sign-off run |
| IR drop at the workload power | 1.6% | VDD 0.80%, VSS 0.56% (power 173.2 mW on run `test=workload`) | whole sign-off run, runs/signoff_verdict.txt |
| hand-off views | written and checked | LEF, netlists, SPEF and Liberty per corner, SDC, GDS; views_check passes | runs/views.txt |
| sign-off, all groups, all modes and corners | SIGNOFF PASS | SIGNOFF FAIL: 18 checks pass; open with their reason (signoff/pending): slack, electrical, clocks, antenna, lvs; routing and drc fail, and structure, crossings, gatesim and rtl failed only on pending rows of the earlier layout, which are removed now (their items pass) | `signoff run signoff/spc.toml -j 14 --record`, 3,860 s, layout of 0e1a441; runs/signoff.csv, runs/signoff_verdict.txt, runs/signoff_failing.txt, runs/signoff_worst_paths.txt |

`N_OPEN` is 8: after the first synthesis the design had 49,428 logic
cells with 8 entries and 59,721 with 16 (commit da519a8), so 8 is the value
within 8 to 16 nearest to 30,000. Nothing was added or removed to reach a
count. The count per unit is in runs/cell_count.txt.

## Closed and open

Closed:

- specification (doc/spec.rst), interface (doc/interface.rst), review
  tables (doc/review.rst, doc/design_review.rst);
- reference model with 124 tests and the vectors it writes (model/, tests/cases/);
- full-size RTL of every unit (rtl/), `N_OPEN` = 8, frozen at 47a7c44;
- self-checking testbench, ten runs, all passing, and on both netlists;
  four-state reset check;
- constraints by mode (flow/spc_func.sdc, flow/spc_shift.sdc, flow/spc_mbist.sdc),
  scan ports timed on their chain's clock;
- floorplan with slice 3 facing the south band and a corridor west of the
  tag ways (doc/floorplan.rst), tie cells split by placement;
- scan insertion and chains, with the shift simulation on the final netlist
  (doc/scan.rst);
- clock trees with the macro branch, clock-gate balance and ctl_clk match (doc/flow.rst);
- a filled GDS from the frozen RTL, and a whole sign-off run on it in all three
  modes, recorded (runs/signoff.csv); every failing check is on
  signoff/pending with its reason;
- spare cells, decap and fill, own measurement scripts (doc/measurements.rst).

Open (signoff/pending gives each sign-off item's reason):

- routing: global route leaves 787 overflowing gcell edges after 15 passes
  (mouth of channel B along the west edge of Q2 and Q3, and the west corridor
  where it meets the west band; runs/route.rst grt_10, grt_11), and detailed
  routing leaves 5,602 violations after three passes of 10 to 13 minutes
  (route_12). Design review DR-11 stays open. The floorplan needs more room at
  the channel B mouth and a wider west corridor before routing can close;
- timing on the routed layout: setup -4.05 ns at the slow corner in func and
  mbist (1,673 endpoints), hold down to -0.227 ns at the fast corner (no hold
  repair after global route: it did not end its first iteration in 12
  minutes), rst_n recovery in shift -0.938 ns;
- electrical: slew on 406 pins, capacitance on 215, fanout 17 on 8 buffers
  at the tag macro outputs (slow corner);
- clocks: port registers up to 0.548 ns from the core_clk mean (limit
  0.5 ns, 10 of 1,029), clock pin slew up to 673 ps at typical on 21 pins;
  the own clock script finds ctl_clk up to 650.3 ps from core_clk at the
  crossing registers at the slow corner (limit 150 ps);
- antenna: 277 nets; the repair rounds are off in the flow, since the first
  round on the global route did not end its reroute in 16 minutes;
- routing, DRC and LVS on the filled GDS: 5,602 router violations and 1,175
  shorts (routing check); DRC spacing rules from the same route (M2.b 1,623,
  M4.b 229 and others), well rules beside the SRAMs (NW.b1 239, NBL.d 223,
  NBL.c 50), where rows end 0.96 um from the macro edge, and global and window
  density under the deck's minimum (Activ, Metal2 to Metal5, and TopMetal2,
  which the requirements keep empty in the block); LVS 743 shorts;
- utilization: 58.50% of the core on the final layout (55.36% placed), over
  the 56% of the requirements: the outline was held from a smaller netlist
  (50,302 logic cells against the planned 30,000);
- current density: 4 segments over 56% of the LEF DC limit, worst 61.95%
  (VDD Via4 beside P3), none over 70%;
- the hold repair and antenna repair at global route are off in the flow
  (above); `GRT_HOLD_REPAIR=1` and `GRT_ANTENNA_ITERATIONS` turn them on;
- mutants left: a synchronizer stage reset that no specified sequence shows,
  a redundant `c2_valid` term, an unused tag read (doc/verification.rst);
- design finding for the specification: deltas of symbols whose host bursts
  were dropped after their update went to ERROR are counted as STRAY_DELTA
  (doc/verification.rst, Limits of the bench);
- the spec's single-cycle scratch forward is not built, because whole
  symbols keep same-word beats four cycles apart (doc/spec.rst, Pipeline);
- the grid has no Metal5 straps in the channels, only over the macros.

## Layout of the repository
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
| `make pictures`, `make final-picture` | placed and final layout pictures |
| `make all` | one command that rebuilds every result from committed files: the GDS, the whole sign-off run, the own measurements, the shift simulation on the final netlist, the views and the pictures |
| `make test` | what CI runs |

Each stage reruns only when the content of its inputs or its command line
changes (flow/scripts/run_stage.py keeps a hash per stage in build/stamps).
`THREADS` is part of each OpenROAD stage's command line, so another value runs
the stages again; the figures here come from `THREADS=8`.
`build/` may be a link to a folder elsewhere; it is not committed.

## Tools

OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit (`$PDK_ROOT`). The project's sign-off is the installed
`signoff` command; only SIGNOFF PASS is signed off.

## Test command

    make test

CI runs `.ci/run`, which installs pytest and calls `make test` (16 minutes on 8 threads in a clean clone).
