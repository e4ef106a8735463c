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

![final layout of the flow of commit b47d92b: macros grey, cell density in colour](runs/final.png)

RTL freeze: commit 47a7c44. Later RTL changes name their reason in the
commit message. The layout below is that of commit b47d92b. Its stages up to
the placement with spare cells come from a clean clone of commit 9940b0b
built with `make -k all THREADS=8` in an empty build folder; the flow files of
those stages are the same at b47d92b, so their stage hashes match. The tree
stage was run again with the flow files of b47d92b, and its databases equal
byte for byte those of a second run in another build folder; the global route,
route, ECO, final and GDS stages then ran with the flow files of b47d92b
(runs/route.rst, tree_29, route_29 and eco_33), and `make gds` at b47d92b finds
every stage up to date in that build folder. The whole sign-off run, the own
measurements, the shift simulation on the final netlist and the views ran on
it from the checkout. Later commits change documents, run records, the
pending list and the Makefile (target `randmem-final`), none of them an input
of a layout stage. A clean clone of commit 2209d59, built with `make -k all THREADS=14`
in an empty build folder, gives the same synthesized netlist and the same
databases of the spare-cell, tree and global route stages, byte for byte
(md5); its detailed route and later stages had not ended when these figures
were recorded.

## Targets and measured figures

Each row names the run and the commit whose sources made the figure. Layout
rows come from the layout above (runs/route.rst, eco_33) and its whole
sign-off run (runs/signoff.csv, runs/signoff_verdict.txt). Tree figures use
placement parasitics, global-route figures global-route parasitics, sign-off
and measurement figures extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sustained beats per 1000 cycles, full stripes | at least 1000 | 1000 | whole sign-off run, bench `test=workload` |
| testbench runs | all pass | 10 of 10; gate-level runs on the synthesized and the final netlist pass (gatesim) | whole sign-off run |
| gate-level runs from random SRAM content (DR-9) | all pass | 9 of 9 on the synthesized netlist and 9 of 9 on the final netlist (resets, mbist, workload; seeds 1 to 3) | `make randmem`, 87d28a7; `make randmem-final`, runs/randmem_final.txt, b47d92b |
| logic cells before scan, buffers and ties aside | about 30,000 | 50,302 at `N_OPEN` 8 | `make count`, runs/cell_count.txt, 5b68bb5 |
| outline | die at most 4.54 mm2, width over height 1.49 to 1.51 | die 2,608.32 x 1,738.80 um (4.535 mm2, 1.5001), core 2,596.80 x 1,731.24 um | `make floorplan`, 37fe9b2; sign-off `goals` |
| utilization (cells without fill and decap, plus macros, over the core) | at most 56% | 52.95% placed; 55.59% after the tree; 56.29% on the final layout (over) | tree_29 and runs/measure.txt, b47d92b |
| setup after the tree, flow constraints | no violation | -0.142 ns, hold +0.100 ns | tree_29, b47d92b |
| global route overflow | none | 10 gcell edges after the second global route (14 for grt_27) | route_29, b47d92b |
| detailed route | no violation | 0 in the route stage and after each route of the ECO stage | route_29, eco_33; sign-off `routing` |
| antenna | no violation | 5 nets over the ratio after the ECO stage's antenna round | eco_33; sign-off `antenna` |
| setup, slow corner, func and mbist | at least 0 | -0.872 ns (72 of 19,201 endpoints, 32.86 ns in all), u_hi_ingress/u_skid/head_ptr_n_q[4] to u_beat_arb/c2_valid | whole sign-off run |
| hold, all modes and corners | at least 0 | met, worst +0.087 ns at fast | whole sign-off run |
| slew, capacitance, fanout | Liberty limits | slow: 39 pins over slew (worst 1.573 ns at a Q scratch macro's B_ADDR[4], limit 0.595 ns), 35 over capacitance (410.7 fF), 8 over fanout (17) | whole sign-off run |
| clock pin slew, typical | 150 ps | met (sign-off figure clock_slew_ps 58.5) | whole sign-off run |
| port register skew | 0.5 ns | 0.431 ns | whole sign-off run |
| macro clock lead, slow corner | at least 1.0 ns | 1.032 ns (typ 0.599, fast 0.365 ns) | runs/measure.txt |
| ctl_clk insertion against core_clk at the crossing registers | within 150 ps | up to 529.2 ps at slow, 287.5 ps at typ, -207.0 ps at fast (missed) | runs/measure.txt |
| core_clk skew | not set | 0.903 ns slow, 0.632 ns typ, 0.461 ns fast; mean insertion 3.249 ns slow | runs/measure.txt |
| spare cells | about 2% of cell area, 150 um | 189 groups, 2.315% of cell area, farthest row point 102.33 um, no input untied | runs/measure.txt |
| decap in free row space | all | 92.5% of the free row space; the rest (7.5%) in gaps narrower than sg13g2_decap_4, filled with fill cells | runs/measure.txt |
| current density at the workload | 56% of the LEF DC limit | 4 segments over 56%, worst 66.05% (VDD Metal1, 0.20 um, at x 1,955.4 um y 61.2 um), none over 70% | runs/measure.txt |
| IR drop at the workload power | 2% at 1.25 times | 0.57% (6.79 mV) at 155.7 mW on run `test=workload` | whole sign-off run |
| TM2.bR on the filled GDS | none | 0 | runs/measure.txt |
| DRC of the filled GDS | no violation | 0 violations; the drc items all pass | whole sign-off run |
| LVS | clean | clean (the macros are black boxes) | whole sign-off run |
| scan chains | per clock, balanced | 6 chains of 1,340 or 1,341 core_clk flops, 154 ctl_clk, 436 tck; shift simulation on the final netlist passes, 4,096 bits a chain | runs/scan_final.txt |
| four-state reset check | no control output unknown | pass, 12 control outputs | `make xprop`, in CI |
| coverage of lines and branches | 90% | 99.37% of lines, 98.13% of branches | whole sign-off run |
| mutants caught | 26 of 30, 14 of 20 | 90% of 30 and 85% of 20 in the whole sign-off run; 28 of 30 and 20 of 20 with the bench of d820fcb | whole sign-off run; `signoff run signoff/spc.toml -j 4 --only coverage,mutants` (build/signoff/function2) |
| protocol and pipeline models | no error, no deadlock | 5 of 5 Murphi runs (three that must find their counterexample find it) | `make model`, f4d6ac0 |
| hand-off views | written and checked | GDS, LEF (obstructions on Metal1 to TopMetal1 over the whole die), netlists, SPEF and Liberty per corner, SDC; views check passes on this layout (model minus flat: checks 0.0 ps, outputs -1.3 to +1.0 ps); 13 of 13 test cases on the views of 50f2d78 | runs/views.txt |
| sign-off, all groups, all modes and corners | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, clocks, routing, drc, lvs and ir among them; antenna, slack and electrical open on signoff/pending | `signoff run signoff/spc.toml -j 10 --record`; runs/signoff.csv, runs/signoff_verdict.txt, runs/signoff_failing.txt, runs/signoff_worst_paths.txt |
| release bars | nothing open | SIGNOFF FAIL: 27 checks pass; antenna, slack and electrical fail, the open items of the whole sign-off run | `signoff run signoff/spc.toml -j 4 --release` |

`N_OPEN` is 8: after the first synthesis the design had 49,428 logic
cells with 8 entries and 59,721 with 16 (commit da519a8), so 8 is the value
within 8 to 16 nearest to 30,000. Nothing was added or removed to reach a
count. The count per unit is in runs/cell_count.txt.

## Deviation from the requirements

The requirements fix a same-word forward of the prior beat's XOR result in
the next cycle. The design has no such forward: whole symbols keep same-word
scratch writes at least four cycles apart, so a read never meets an earlier
write still in flight. The pipeline model (`make model`) finds no same-word
beats within three cycles, and the assertions `same_word_write_spacing` and
`read_meets_no_earlier_write` at the scratch ports hold in every bench run
(doc/spec.rst, Pipeline; doc/model.rst).

## Release 1.0

Release 1.0 is the layout of commit b47d92b with its hand-off views
(`make views`), integration notes (doc/integration.rst) and ECO scripts
(doc/eco.rst). It is not signed off: the whole sign-off run gives SIGNOFF
OPEN, and the release run (`signoff run signoff/spc.toml --release`) gives
SIGNOFF FAIL on antenna, slack and electrical, the items listed as open
below with their best figures. The hand-off goes ahead from this layout as
the best routed database.

Closed:

- specification (doc/spec.rst), interface (doc/interface.rst), review
  tables (doc/review.rst, doc/design_review.rst);
- reference model with its tests and vectors (model/, tests/cases/), and
  two Murphi models of the update protocol and the beat pipeline (model/murphi);
- full-size RTL of every unit (rtl/), `N_OPEN` = 8;
- self-checking testbench, ten runs, all passing, and on both netlists;
  coverage and mutants; four-state reset check; gate-level runs from random
  SRAM content on the synthesized and the final netlist (DR-9);
- constraints by mode (flow/spc_func.sdc, flow/spc_shift.sdc, flow/spc_mbist.sdc);
- outline at the goals of the locked limits; floorplan with rows clear of
  the macros' wells, pins on the track grid (doc/floorplan.rst);
- detailed routes without violations, the ECO stage's included; DRC with no
  waiver and LVS clean on the filled GDS;
- hold in every mode and corner, after the ECO stage's hold round on
  extracted wires; clock pin slew and port register skew, after the tree's
  leaf buffers for branch-net registers and its sized-down buffers;
- power grid, IR drop, TM2.bR, fill, spare cells and decap;
- scan insertion and chains, with the shift simulation on the final netlist
  (doc/scan.rst);
- hand-off views and their check, with LEF obstructions over the whole die
  (doc/integration.rst); per-macro activity and power of the workload run
  (runs/macro_activity.txt); ECO scripts: the timing ECO stage between route
  and final, and the metal-only ECO with its base-layer check (doc/eco.rst).

Open (signoff/pending gives each sign-off item's reason):

- setup: -0.872 ns at the slow corner in func and mbist (72 of 19,201
  endpoints), from the host skid head pointer through the lock check and
  the arbiter's grant (u_hi_ingress/u_skid/head_ptr_n_q to u_beat_arb and
  u_dr_ingress/u_skid); three forms of the ECO stage leave this path group
  (eco_31, eco_32, eco_33), and a registered skid head is the next change;
- electrical: slew on 39 pins at slow (long nets off the setup-critical
  paths, among them the inputs of a Q scratch macro), capacitance on 35,
  fanout 17 on 8 buffers at the tag macro outputs;
- antenna: 5 nets after the ECO stage's antenna round (one repair
  iteration);
- utilization: 56.29% on the final layout, over the 56% of the
  requirements (52.95% placed, 55.59% after the tree); the ECO stage adds
  0.7% of the core;
- ctl_clk against core_clk at the crossing registers: up to 529.2 ps at
  slow (own script, limit 150 ps); no skew target is built into the tree
  (core_clk skew 0.903 ns at slow);
- current density: 4 segments over 56% of the LEF DC limit, worst 66.05% on
  a 0.20 um VDD Metal1 segment at x 1,955.4 um y 61.2 um, none over 70%;
- mutants left: a redundant `c2_valid` term and an unused tag read, both
  equivalent at the ports (doc/verification.rst, Mutants);
- sign-off of release 1.0: the release run fails on the three open sign-off
  items above.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | EVENODD reference model, its tests and the vector generator; model/murphi: Murphi models of the update protocol and the beat pipeline |
| tests/cases/ | vectors written by model/gen_cases.py |
| tests/scan/, tests/xprop/, tests/randmem/, tests/measure/, tests/views/, tests/eco/ | own checks and their bad-input cases |
| flow/ | constraints by mode, ORFS synthesis settings, own stage scripts |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, constraints, floorplan, flow, scan, integration, measurements, verification, review tables |
| runs/ | run records, report excerpts and pictures |

## Make targets

| Target | Does |
|---|---|
| `make refmodel` | reference model tests (pytest) |
| `make model` | Murphi models of the protocol and the pipeline (outside CI; Debian package rumur) |
| `make cases` | checks that tests/cases/ equals what model/gen_cases.py writes |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | coverage and mutants through `signoff` |
| `make xprop` | four-state reset check (Icarus) and its runs on copies with one reset removed |
| `make randmem` | testbench runs resets, mbist and workload on the synthesized netlist with random SRAM content at time 0, seeds 1 to 3 (DR-9) |
| `make randmem-final` | the same runs on the final netlist of the views |
| `make randmem-test` | the random-content check on a tag fill after the initialization and on a netlist without one tag macro; both must fail |
| `make synth`, `make count` | ORFS synthesis; logic cells per unit |
| `make floorplan`, `pdn`, `place`, `spares`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | own stages, one database each under build/pnr (doc/flow.rst); `eco` repairs on extracted parasitics in two rounds and a hold round between route and final (doc/eco.rst) |
| `make eco-metal`, `make eco-test` | metal-only ECO of a small change on spare cells, and the base-layer check of the two GDS files on good and bad copies |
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
Each layout stage has a fixed thread count (placement stages 4, tree and
global route 8, detailed route 14; Makefile), so a stage repeats exactly
whatever `THREADS` says; `THREADS` sets the sign-off run's jobs and the
simulations.
`build/` may be a link to a folder elsewhere; it is not committed.

## Tools

OpenROAD, ORFS (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout
(`$PYTHON_EXE` with its Python module), Rumur for `make model`, and the IHP
SG13G2 kit (`$PDK_ROOT`). The project's sign-off is the installed `signoff`
command; only SIGNOFF PASS is signed off.

## Test command

    make test

CI runs `.ci/run`, which installs pytest and calls `make test` (10.2 minutes in a clean clone of commit b47d92b with an empty HOME).
