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

![final layout of the flow of commit e03fe60: macros grey, cell density in colour](runs/final.png)

RTL freeze: commit 47a7c44. Later RTL changes name their reason in the
commit message. The layout below was built in a clean clone with an empty
build folder: `make -k all THREADS=8` at commit 9940b0b ran synthesis to the
detailed route, and `make -k all THREADS=14` at commit e03fe60 found those
stages up to date (their inputs are the same), then ran the ECO stage, final,
GDS, the whole sign-off run, the own measurements, the shift simulation on
the final netlist and the views. `make measure` stops at its clock step,
which fails on the ctl_clk match, so its current density and TM2.bR steps
and the final picture (the `final-picture` command) were run by hand on the
same build. The detailed route of that
clone equals, byte for byte, the one of the build of commit feda796
(runs/route.rst, eco_30). Later commits change documents, run records and
the pending list.

## Targets and measured figures

Each row names the run and the commit whose sources made the figure. Layout
rows come from the layout above (runs/route.rst, eco_31) and its whole
sign-off run (runs/signoff.csv, runs/signoff_verdict.txt). Tree figures use
placement parasitics, global-route figures global-route parasitics, sign-off
and measurement figures extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sustained beats per 1000 cycles, full stripes | at least 1000 | 1000 | whole sign-off run, bench `test=workload` |
| testbench runs | all pass | 10 of 10; gate-level runs on the synthesized and the final netlist pass (gatesim) | whole sign-off run |
| gate-level runs from random SRAM content (DR-9) | all pass | 9 of 9 on the synthesized netlist (resets, mbist, workload; seeds 1 to 3) | `make randmem`, 87d28a7 |
| logic cells before scan, buffers and ties aside | about 30,000 | 50,302 at `N_OPEN` 8 | `make count`, runs/cell_count.txt, 5b68bb5 |
| outline | die at most 4.54 mm2, width over height 1.49 to 1.51 | die 2,608.32 x 1,738.80 um (4.535 mm2, 1.5001), core 2,596.80 x 1,731.24 um | `make floorplan`, 37fe9b2; sign-off `goals` |
| utilization (cells without fill and decap, plus macros, over the core) | at most 56% | 52.95% placed; 57.05% on the final layout (over) | runs/measure.txt, e03fe60 |
| setup after the tree, flow constraints | no violation | +0.088 ns, hold +0.100 ns | cts_27, feda796 |
| global route overflow | none | 14 gcell edges after the second global route | grt_27, feda796 |
| detailed route | no violation | 0 in the route stage (route_27) and after each route of the ECO stage | eco_31, e03fe60; sign-off `routing` |
| antenna | no violation | 12 nets over the ratio after the ECO stage's antenna round | eco_31; sign-off `antenna` |
| setup, slow corner, func and mbist | at least 0 | -1.596 ns (470 of 19,201 endpoints, TNS -146.4 ns), u_lock/full_data_q[15] to u_lock/log_stripe_q[21] | whole sign-off run |
| hold, all modes and corners | at least 0 | -0.134 ns at fast (24 endpoints), -0.070 ns at typical (3), u_beat_arb/c2_slot[1] to u_parity_ctrl/slot3_q[1]; met at slow | whole sign-off run |
| slew, capacitance, fanout | Liberty limits | slow: 34 pins over slew (worst 2.996 ns in u_lock; SRAM address and byte-mask inputs over 0.595 ns), 36 over capacitance (370.4 fF), 8 over fanout (17) | whole sign-off run |
| clock pin slew, typical | 150 ps | 222.59 ps on 6 of 8,632 pins | whole sign-off run |
| port register skew | 0.5 ns | 0.602 ns at slow, 0.511 ns at typical (u_dr_ingress skid entries) | whole sign-off run |
| macro clock lead, slow corner | at least 1.0 ns | 1.171 ns (typ 0.690, fast 0.416 ns) | runs/measure.txt |
| ctl_clk insertion against core_clk at the crossing registers | within 150 ps | up to 335.4 ps at slow, -256.5 ps at typ, -284.1 ps at fast (missed) | runs/measure.txt |
| core_clk skew | not set | 1.237 ns slow, 0.939 ns typ, 0.741 ns fast; mean insertion 3.446 ns slow | runs/measure.txt |
| spare cells | about 2% of cell area, 150 um | 189 groups, 2.249% of cell area, farthest row point 102.14 um, no input untied | runs/measure.txt |
| decap in free row space | all | 92.5% of the free row space; the rest (7.5%) in gaps narrower than sg13g2_decap_4, filled with fill cells | runs/measure.txt |
| current density at the workload | 56% of the LEF DC limit | 5 segments over 56%, worst 73.42% (VDD Metal1, 0.26 um, at x 1,894.3 um y 151.9 um), 1 over 70% | runs/measure.txt |
| IR drop at the workload power | 2% at 1.25 times | 0.62% (7.38 mV) at 173.5 mW on run `test=workload` | whole sign-off run |
| TM2.bR on the filled GDS | none | 0 | runs/measure.txt |
| DRC of the filled GDS | no violation | 0 violations; the drc items all pass | whole sign-off run |
| LVS | clean | clean (the macros are black boxes) | whole sign-off run |
| scan chains | per clock, balanced | 6 chains of 1,340 or 1,341 core_clk flops, 154 ctl_clk, 436 tck; shift simulation on the final netlist passes, 4,096 bits a chain | runs/scan_final.txt |
| four-state reset check | no control output unknown | pass, 12 control outputs | `make xprop`, in CI |
| coverage of lines and branches | 90% | 99.37% of lines, 98.13% of branches | whole sign-off run |
| mutants caught | 26 of 30, 14 of 20 | 90% of 30 and 85% of 20 | whole sign-off run |
| protocol and pipeline models | no error, no deadlock | 5 of 5 Murphi runs (three that must find their counterexample find it) | `make model`, f4d6ac0 |
| hand-off views | written and checked | GDS, LEF (obstructions on Metal1 to TopMetal1 over the whole die), netlists, SPEF and Liberty per corner, SDC; views check passes on this layout (model minus flat: checks 0.0 ps, outputs -2.3 to +2.0 ps); 13 of 13 test cases on the views of 50f2d78 | runs/views.txt |
| sign-off, all groups, all modes and corners | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, routing, drc and lvs among them; antenna, slack, clocks and electrical open on signoff/pending | `signoff run signoff/spc.toml -j 14 --record`, 2,751 s; runs/signoff.csv, runs/signoff_verdict.txt, runs/signoff_failing.txt, runs/signoff_worst_paths.txt |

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

## Closed and open

Closed:

- specification (doc/spec.rst), interface (doc/interface.rst), review
  tables (doc/review.rst, doc/design_review.rst);
- reference model with its tests and vectors (model/, tests/cases/), and
  two Murphi models of the update protocol and the beat pipeline (model/murphi);
- full-size RTL of every unit (rtl/), `N_OPEN` = 8;
- self-checking testbench, ten runs, all passing, and on both netlists;
  coverage and mutants; four-state reset check; gate-level runs from random
  SRAM content (DR-9, synthesized netlist);
- constraints by mode (flow/spc_func.sdc, flow/spc_shift.sdc, flow/spc_mbist.sdc);
- outline at the goals of the locked limits; floorplan with rows clear of
  the macros' wells, pins on the track grid (doc/floorplan.rst);
- detailed routes without violations, the ECO stage's included; DRC with no
  waiver and LVS clean on the filled GDS;
- power grid, IR drop, TM2.bR, fill, spare cells and decap;
- scan insertion and chains, with the shift simulation on the final netlist
  (doc/scan.rst);
- hand-off views and their check, with LEF obstructions over the whole die
  (doc/integration.rst); per-macro activity and power of the workload run
  (runs/macro_activity.txt); ECO scripts: the timing ECO stage between route
  and final, and the metal-only ECO with its base-layer check (doc/eco.rst).

Open (signoff/pending gives each sign-off item's reason):

- setup: -1.596 ns at the slow corner in func and mbist (470 of 19,201
  endpoints), u_lock/full_data_q[15] to u_lock/log_stripe_q[21] through the
  error-log source selection, and the host skid head pointer to u_beat_arb:
  units placed far apart, which both repair rounds of the ECO stage leave;
- hold: -0.134 ns at fast on 24 endpoints (u_beat_arb/c2_slot to
  u_parity_ctrl), after the incremental route and antenna round that follow
  the ECO stage's last hold repair;
- electrical: slew on 34 pins (a weak gate on a long u_lock net that design
  repair leaves, SRAM address and byte-mask inputs), capacitance on 36,
  fanout 17 on 8 buffers at the tag macro outputs (slow corner);
- clocks: port register skew 0.602 ns at slow (limit 0.5 ns), clock pin slew
  222.59 ps at typical on 6 pins (limit 150 ps); core_clk skew 1.237 ns at
  slow; ctl_clk up to 335.4 ps from core_clk at the crossing registers (own
  script, limit 150 ps); no skew target built;
- antenna: 12 nets after the ECO stage's antenna round;
- utilization: 57.05% on the final layout, over the 56% of the requirements
  (52.95% placed); the ECO stage adds or resizes 1,489 cells and adds 205
  diodes;
- current density: 5 segments over 56% of the LEF DC limit, worst 73.42% on
  a 0.26 um VDD Metal1 segment at x 1,894.3 um y 151.9 um, 1 over 70%;
- design review DR-9 on the final netlist: the random-content runs use the
  synthesized netlist only;
- mutants left: a synchronizer stage reset that no specified sequence shows,
  a redundant `c2_valid` term, an unused tag read (doc/verification.rst);
- release 1.0 waits for sign-off.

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
| `make randmem-test` | the random-content check on a tag fill after the initialization and on a netlist without one tag macro; both must fail |
| `make synth`, `make count` | ORFS synthesis; logic cells per unit |
| `make floorplan`, `pdn`, `place`, `spares`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | own stages, one database each under build/pnr (doc/flow.rst); `eco` repairs on extracted parasitics in two rounds between route and final (doc/eco.rst) |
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

CI runs `.ci/run`, which installs pytest and calls `make test` (11.6 minutes on 8 threads in a clean clone of commit 1d09557).
