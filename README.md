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

![final layout of the flow of commit bc1d510: macros grey, cell density in colour](runs/final.png)

RTL freeze: commit 47a7c44. Later RTL changes name their reason in the
commit message. The layout below is built by `make gds THREADS=4` at commit
50f2d78 (flow of commit bc1d510, RTL of commit 87b5035); its whole sign-off
run was started at the same commit on the same build. Later commits change
documents, run records and the pending list, and add two changes that this
layout does not have (see *Not yet in the layout*).

## Targets and measured figures

Each row names the run and the commit whose sources made the figure. Layout
rows come from the layout above (runs/route.rst, route_26) and its whole
sign-off run (runs/signoff.csv, runs/signoff_verdict.txt). Tree figures use
placement parasitics, global-route figures global-route parasitics, sign-off
and measurement figures extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sustained beats per 1000 cycles, full stripes | at least 1000 | 1000 | whole sign-off run, bench `test=workload` |
| testbench runs | all pass | 10 of 10; gate-level runs on the synthesized and the final netlist pass (gatesim) | whole sign-off run |
| logic cells before scan, buffers and ties aside | about 30,000 | 50,302 at `N_OPEN` 8 | `make count`, runs/cell_count.txt, 5b68bb5 |
| outline | die at most 4.54 mm2, width over height 1.49 to 1.51 | die 2,608.32 x 1,738.80 um (4.535 mm2, 1.5001), core 2,596.80 x 1,731.24 um | `make floorplan`, 37fe9b2; sign-off `goals` |
| utilization (cells without fill and decap, plus macros, over the core) | at most 56% | 52.95% placed; 56.38% on the final layout (over) | runs/measure.txt, bc1d510 |
| setup after the tree, flow constraints | no violation | -0.298 ns (TNS -5.6 ns), hold +0.100 ns | cts_16, f11bc69 |
| global route overflow | none | 12 gcell edges after the second global route | grt_26, bc1d510 |
| detailed route | no violation | 0 after 6 passes (27 min at 14 threads) | route_26, bc1d510; sign-off `routing` |
| antenna | no violation | 283 nets over the ratio: the antenna round stopped on DPL-0036 | route_26; sign-off `antenna` |
| setup, slow corner, func and mbist | at least 0 | -4.946 ns (1,874 of 19,073 endpoints, TNS -1,243 ns), u_csr/inject_entry_tgl to u_lock/parity_q[4] | whole sign-off run |
| hold, all modes and corners | at least 0 | met; worst +0.002 ns at fast in func and mbist | whole sign-off run |
| slew, capacitance, fanout | Liberty limits | slow: 346 pins over slew (worst 4.193 ns in u_lock), 163 over capacitance (618 fF), 4 over fanout (17); typ and fast: BIST address pins of Q3 over slew | whole sign-off run |
| clock pin slew, typical | 150 ps | 280.65 ps on 8 of 8,568 pins (u_tag word registers) | whole sign-off run |
| port register skew | 0.5 ns | 0.392 ns | whole sign-off run |
| macro clock lead, slow corner | at least 1.0 ns | 1.215 ns (typ 0.713, fast 0.427 ns) | runs/measure.txt |
| ctl_clk insertion against core_clk at the crossing registers | within 150 ps | up to 595.1 ps at slow, 344.0 ps at typ, 193.8 ps at fast (missed) | runs/measure.txt |
| core_clk skew | not set | 0.859 ns slow, 0.605 ns typ, 0.457 ns fast; mean insertion 3.440 ns slow | runs/measure.txt |
| spare cells | about 2% of cell area, 150 um | 189 groups, 2.31% of cell area, farthest row point 102.3 um, no input untied | runs/measure.txt |
| decap in free row space | all | 92.8% of the free row space; the rest (7.2%) in gaps narrower than sg13g2_decap_4, filled with fill cells | runs/measure.txt |
| current density at the workload | 56% of the LEF DC limit | 5 segments over 56%, worst 79.15% (VDD Metal1, 0.26 um, at x 1,931.7 um y 83.8 um), 1 over 70% | runs/measure.txt |
| IR drop at the workload power | 2% at 1.25 times | 0.62% (7.49 mV) at 172.3 mW on run `test=workload` | whole sign-off run |
| TM2.bR on the filled GDS | none | 0 | runs/measure.txt |
| DRC of the filled GDS | no violation | 0 violations; the drc items all pass | whole sign-off run |
| LVS | clean | clean (the macros are black boxes) | whole sign-off run |
| scan chains | per clock, balanced | 6 chains of 1,329 or 1,330 core_clk flops, 154 ctl_clk, 436 tck; shift simulation on the final netlist passes | runs/scan_final.txt |
| four-state reset check | no control output unknown | pass, 12 control outputs | `make xprop`, in CI |
| coverage of lines and branches | 90% | 99.37% of lines, 98.12% of branches | whole sign-off run |
| mutants caught | 26 of 30, 14 of 20 | 90% of 30 and 85% of 20 | whole sign-off run |
| protocol and pipeline models | no error, no deadlock | 5 of 5 Murphi runs (three that must find their counterexample find it) | `make model`, f4d6ac0 |
| hand-off views | written and checked | GDS, LEF, netlists, SPEF and Liberty per corner, SDC; views check passes, 12 of 12 test cases | runs/views.txt |
| sign-off, all groups, all modes and corners | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; antenna, slack, clocks and electrical open on signoff/pending; routing, drc and lvs pass every item and failed only on the pending rows of the earlier layout, which are removed now | `signoff run signoff/spc.toml -j 14 --record`, 2,677 s; runs/signoff.csv, runs/signoff_verdict.txt, runs/signoff_failing.txt, runs/signoff_worst_paths.txt |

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
  coverage and mutants; four-state reset check;
- constraints by mode (flow/spc_func.sdc, flow/spc_shift.sdc, flow/spc_mbist.sdc);
- outline at the goals of the locked limits; floorplan with rows clear of
  the macros' wells, pins on the track grid (doc/floorplan.rst);
- a detailed route without violations; DRC with no waiver and LVS clean on
  the filled GDS;
- power grid, IR drop, TM2.bR, fill, spare cells and decap;
- scan insertion and chains, with the shift simulation on the final netlist
  (doc/scan.rst);
- hand-off views and their check (doc/integration.rst); ECO scripts: the
  timing ECO stage, which runs on its own and is not yet between route and
  final, and the metal-only ECO with its base-layer check (doc/eco.rst).

Open (signoff/pending gives each sign-off item's reason):

- setup: -4.946 ns at the slow corner in func and mbist (1,874 of 19,073
  endpoints), worst u_csr/inject_entry_tgl (ctl_clk) to u_lock/parity_q[4]:
  the control port commands fan out over every lock entry in the cycle they
  cross to core_clk. Commit db3109a registers them (laid out in route_27
  only, below). The second global route after repair has no repair after it (setup -1.379
  to -2.474 ns at global route), and the ECO stage on extracted parasitics is
  not yet between route and final;
- electrical: slew on 346 pins, capacitance on 163, fanout 17 on 4 buffers at
  the tag macro outputs (slow corner), from the same cause;
- clocks: clock pin slew up to 280.65 ps at typical on 8 u_tag word
  registers (limit 150 ps); ctl_clk up to 595.1 ps from core_clk at the
  crossing registers (own script, limit 150 ps); no skew target built;
- antenna: 283 nets; the antenna round stopped on DPL-0036 with the rows full
  of decap and fill (commit 9b09d84 takes them out first: 21 nets left in
  route_27);
- utilization: 56.38% on the final layout, over the 56% of the requirements
  (52.95% placed); 56.70% in route_27 with its antenna diodes;
- current density: 5 segments over 56% of the LEF DC limit, worst 79.15% on
  a 0.26 um VDD Metal1 segment at x 1,931.7 um y 83.8 um, 1 over 70%;
- the abstract LEF leaves a band of 3.86 um along the north edge without
  obstructions on Metal1 to TopMetal1 (the macros' tops end at y 1,734.94 um);
- design review DR-9: gate-level runs from a random memory start are not run;
- mutants left: a synchronizer stage reset that no specified sequence shows,
  a redundant `c2_valid` term, an unused tag read (doc/verification.rst);
- release 1.0 waits for sign-off.

Not yet in the layout: commit db3109a registers the lock table's control
port commands and `DATA_DRIVES` on core_clk before they reach the entries
(the worst sign-off path above is such a command), and commit 9b09d84 takes
decap and fill out before the antenna diodes and puts them back before the
incremental route. Both were laid out to GDS in a build of their own
(runs/route.rst, route_27): 0 router violations, 21 antenna nets (283
before), and with `signoff run --only parasitics,slack,clocks,electrical,antenna`
setup -3.045 ns at slow (u_lock/pending_close_slot_q[0] to
u_lock/log_stripe_q[21]), hold -0.123 ns at fast, port register skew
0.612 ns; no whole sign-off run, DRC or LVS of that layout. In both layouts
the second global route changes the wires after the last repair: a repair on
its wires, or the ECO stage between route and final, is the next step.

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
| `make floorplan`, `pdn`, `place`, `spares`, `cts`, `grt`, `route`, `final`, `gds` | own stages, one database each under build/pnr (doc/flow.rst) |
| `make eco` | timing ECO on the routed database (extracted parasitics, repair, incremental route); not yet between route and final (doc/eco.rst) |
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

CI runs `.ci/run`, which installs pytest and calls `make test` (10.4 minutes on 8 threads in a clean clone of commit 752c1a5).
