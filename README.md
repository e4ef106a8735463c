# spc: RAID-6 stripe parity cache in IHP SG13G2

The stripe parity cache sits between the host DMA engine and the drive
channels of a storage array controller. It takes host writes of stripe data
on a 128-bit stream, accumulates EVENODD (p = 5) row parity P and diagonal
parity Q in twelve SRAM macros, folds in old data and old parity for
partial-stripe updates, and sends finished parity rows on a 128-bit egress
stream. It is built for 120 MHz at the slow corner (1.08 V, 125 C) and
sustains one 128-bit beat per cycle on full-stripe writes in simulation.
It is controlled over AXI4-Lite, with memory self-test driven from JTAG.
One level (`spc`), flat, top module `spc_top`.

The RTL of this commit mends faults of the lock table, the tag state
writes, the egress free, the abort, the control port, the TAP and the
full-stripe rate at `DATA_DRIVES` 2 that were found after release 1.1
(section Release 1.1 lists them). Every abort sweeps the tag RAM for
words of the aborted update; a lock entry whose own parity failed takes no
host burst and no delta, and its abort acts at once, also when the entry
was already in ERROR, whose parity mismatch ERR_COUNT then counts; when
such an abort acts before the update is closed, its tag sweep marks the
update's words ERROR, so the update's remaining bursts fail and are logged;
the header check reads registered stripe
comparisons (rtl/spc_key_match.sv), made for a drive-read beat one cycle
after its skid write. The floorplan keeps the space behind P_3 empty and
puts the port buffers of the east pins level with the keep-out behind P_2
and P_1 at the west end of the back gap. The layout of this RTL, mend_6
(`make -k all THREADS=8`: synthesis to the tree at commit 85378e1, the
global route and route stages at commit adac521; runs/route.rst), has not
finished: it ran to the route stage (0 router violations, 36 nets over
the antenna ratio left to the ECO stage), and its later stages and its
whole sign-off run have no result in this commit. The last layout that ran to the GDS is mend_5
(`make -k all THREADS=8` at commit e70d0b8, runs/route.rst), from the RTL
before the marking of the abort above, which that RTL lacks (section
Release 1.1). Its whole sign-off run gives SIGNOFF FAIL: setup misses
by 0.803 ns at slow on the loop of skid head, lock check, grant and pop;
the ctl_clk port registers miss the port skew limit (0.911 ns at slow
against 0.5); four pins miss the slew limit at slow (2.531 ns against
2.507); the tie net `spare_59_low` of one spare group has partial
parasitics, which also stops the hand-off views; the filled GDS misses
rule M2Fil.h (Metal2 coverage of 25% in one 800 um window). The design of this commit
is not signed off (see Open).
Release 1.1, the layout of eco_clock_4, was built from the RTL of
commit 8036f94, before the mends; its whole sign-off run and its release
run give SIGNOFF PASS, one target that sign-off does not measure is missed
(utilization), and current density stands on an own measurement of the
Metal1 rails in place of the IR solver's figures, which do not add up on
Metal1.

![final layout of eco_clock_4: macros grey, cell density in colour](runs/final.png)

![final layout of mend_5, not signed off: macros grey, cell density in colour](runs/mend_5_final.png)

RTL freeze: commit 47a7c44. Later RTL changes name their reason in the
commit message. The layout shown is eco_clock_4 (runs/route.rst): the
stages up to the detailed route of commit b47d92b (route_29), the ECO stage
of commit 8c7020a (eco_39), the local ECO stage of commit 2861e8b and the
clock ECO stage of commit eea4ebc. The main line had the RTL and every
stage file of b47d92b again from commit 2c58e4b to commit 8036f94, so
`make gds` at 8036f94 builds that layout; at this commit it builds the
layout of the mended RTL. A clean clone of 2ba080b built by make from an
empty build folder gave the synthesized netlist and the placement, tree,
global route and route databases of route_29 byte for byte (md5;
runs/route.rst, eco_36); the same clone, pulled to 3d9c0e1, rebuilt the
ECO and final stages of eco_35 byte for byte and ran every target of
`make all` and the release run; pulled to 1a9be77 it rebuilt the ECO stage
of eco_39, pulled to c595f31 the local ECO stage of eco_local_8, and
pulled to 599e4f3 the clock ECO and final stages of eco_clock_4, byte for
byte (7_3_eco_clock.odb, 8_final.odb and 8_final.def; runs/route.rst), and
ran the release run of eco_clock_4. The figures below come from the
targets of `make -k all THREADS=8` at commit 599e4f3 in a second checkout
whose databases equal the clean clone's.

## Targets and measured figures

Each row names the run and the commit whose sources made the figure. The
rows of the bench, the gate-level runs on the synthesized netlist,
coverage and mutants come from the mended RTL. Layout rows give mend_5,
the last layout of the mended RTL that ran to the GDS (RTL of e70d0b8),
where the whole sign-off run of mend_5 measured them, and otherwise come from
release 1.1, the layout above (runs/route.rst, eco_clock_4), built from the
RTL before the mends, and its whole sign-off run (runs/signoff.csv,
runs/signoff_verdict.txt). Tree figures use
placement parasitics, global-route figures global-route parasitics, sign-off
and measurement figures extracted parasitics.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| sustained beats per 1000 cycles, full stripes | at least 1000 | mended RTL: 1000, the lowest of `DATA_DRIVES` 2 to 5 in drive-major, row-major and random symbol order (release 1.1 RTL: 876 at `DATA_DRIVES` 2 in a random symbol order) | `make bench`, e70d0b8, run `test=workload` |
| testbench runs | all pass | mended RTL: 17 of 17 items (twelve runs) at 78d59d5 (e70d0b8: the same); gatesim 24 of 24 on the synthesized and the final netlist of mend_5 (whole sign-off run of mend_5). Release 1.1: 15 of 15 items, gatesim 20 of 20 on the synthesized and the final netlist | `signoff run --only lock,design,bench`, 78d59d5; `signoff run --only gatesim`, 74edba6, runs/bench.rst; whole sign-off run of mend_5 and of eco_clock_4 |
| gate-level runs from random SRAM content (DR-9) | all pass | mended RTL: 9 of 9 on its synthesized netlist (resets, mbist, workload; seeds 1 to 3); release 1.1: 9 of 9 on the synthesized and 9 of 9 on the final netlist | `make randmem`, 17c3847 (netlist of 74edba6); `make randmem-final`, runs/randmem_final.txt, eco_clock_4 |
| logic cells before scan, buffers and ties aside | about 30,000 | 50,489 at `N_OPEN` 8 on the mended RTL (50,202 at e70d0b8; 50,423 at 87da2c4; 50,121 at c044831; 48,304 at 74edba6; 50,302 on the frozen RTL, 5b68bb5) | `make count`, runs/cell_count.txt, 85378e1 |
| outline | die at most 4.54 mm2, width over height 1.49 to 1.51 | die 2,608.32 x 1,738.80 um (4.535 mm2, 1.5001), core 2,596.80 x 1,731.24 um | `make floorplan`, 37fe9b2; sign-off `goals` |
| utilization (cells without fill and decap, plus macros, over the core) | at most 56% | mend_5: 53.33% placed, 55.84% after the tree, 56.78% on the final layout (over). Release 1.1: 52.95% placed; 55.59% after the tree; 56.66% on the final layout (over; eco_local_8: 56.63%, eco_39: 56.61%) | tree_29; runs/measure.txt, eco_clock_4 |
| setup after the tree, flow constraints | no violation | -0.142 ns, hold +0.100 ns | tree_29, b47d92b |
| global route overflow | none | 10 gcell edges after the second global route (14 for grt_27) | route_29, b47d92b |
| detailed route | no violation | 0 in the route stage and after each route of the ECO, local ECO and clock ECO stages | route_29, eco_39, eco_local_8, eco_clock_4; sign-off `routing` |
| antenna | no violation | 0 nets after the clock ECO stage (1 net after its first route, 0 after its antenna round; the local ECO stage: 4 and 0; the ECO stage's three rounds: 127, 8 and 1) | eco_clock_4; sign-off `antenna` passes |
| setup, slow corner, func and mbist | at least 0 | mend_5: -0.803 ns (missed), u_hi_ingress/u_skid/head_ptr_n_q[1] to u_beat_arb/c2_q, 51 endpoints. Release 1.1: +0.048 ns, u_beat_arb/c2_slot[1] to u_parity_ctrl/asm_word_q[1]; the skid head loop next at +0.058 ns (eco_local_8: +0.048 ns; eco_local_6: -0.043 ns) | whole sign-off run |
| hold, all modes and corners | at least 0 | mend_5: +0.015 ns. Release 1.1: met, worst +0.048 ns at fast, u_csr/lookup_stripe[17] to u_csr/inject_bit[0] (ctl_clk; eco_local_8: +0.091 ns) | whole sign-off run |
| slew, capacitance, fanout | Liberty limits | mend_5: slew missed at slow, 4 pins, worst 2.531 ns against 2.507 ns (ANTENNA_194/A). Release 1.1: met | whole sign-off run |
| clock pin slew, typical | 150 ps | met (sign-off figure clock_slew_ps 58.3) | whole sign-off run |
| port register skew | 0.5 ns | mend_5: ctl_clk 0.911 ns at slow, 0.540 ns at typ (missed). Release 1.1: 0.423 ns | whole sign-off run |
| macro clock lead, slow corner | at least 1.0 ns | 1.046 ns (typ 0.608, fast 0.372 ns) | runs/measure.txt |
| ctl_clk insertion against core_clk at the crossing registers | within 150 ps | mend_5: -419.1 ps at slow, -121.7 ps at fast on the clock ECO stage's extraction (missed; runs/measure.txt not written for mend_5). Release 1.1: -130.1 ps at slow, +94.7 ps at typ, +83.9 ps at fast, worst pair of 824 at each corner (eco_local_8: +302.2, -170.9, -212.1 ps) | runs/measure.txt, eco_clock_4 |
| core_clk skew | not set | 0.903 ns slow, 0.627 ns typ, 0.456 ns fast; mean insertion 3.249 ns slow; ctl_clk skew 0.625 ns slow (eco_local_8: 0.188 ns), since its crossing registers are matched one by one | runs/measure.txt |
| spare cells | about 2% of cell area, 150 um | 189 groups, 2.283% of cell area, farthest row point 102.33 um, no input untied | runs/measure.txt |
| decap in free row space | all | 92.3% of the free row space; the rest (7.7%) in gaps narrower than sg13g2_decap_4, filled with fill cells | runs/measure.txt |
| current density at the workload | 56% of the LEF DC limit | Metal1 rails: worst 45.83% (VDD rail at y 52.92 um), none over 56%, by the own stand-in measure_rail_current.py; the IR solver's CSV: 4 Metal1 segments over 56%, worst 68.95% (VDD, 0.20 um, x 1,955.4 um y 61.2 um), all at Metal1 nodes where its currents do not add up, none on another layer (pending row 'tool:') | runs/measure.txt |
| IR drop at the workload power | 2% at 1.25 times | 0.58% (6.95 mV) at 159.5 mW on run `test=workload` | whole sign-off run |
| TM2.bR on the filled GDS | none | 0 | runs/measure.txt |
| DRC of the filled GDS | no violation | mend_5: M2Fil.h in one 800 um window (missed). Release 1.1: 0 violations; the drc items all pass | whole sign-off run |
| LVS | clean | clean (the macros are black boxes) | whole sign-off run |
| scan chains | per clock, balanced | 6 chains of 1,340 or 1,341 core_clk flops, 154 ctl_clk, 436 tck; shift simulation on the final netlist passes, 4,096 bits a chain | runs/scan_final.txt, eco_clock_4 |
| four-state reset check | no control output unknown | pass, 12 control outputs | `make xprop`, 78d59d5; in CI |
| coverage of lines and branches | 90% | mended RTL: 99.14% of lines (2,067 of 2,085), 97.90% of branches (747 of 763) (release 1.1: 99.37%, 98.13%) | `make function`, 78d59d5; whole sign-off run of eco_clock_4 |
| mutants caught | 26 of 30, 14 of 20 | mended RTL: 90% of 30 and 100% of 20; survivors 2, 13 and 17, each equivalent at the ports (doc/verification.rst, Mutants); release 1.1: 93.3% and 100% | `make function`, 78d59d5; whole sign-off run of eco_clock_4 |
| protocol and pipeline models | no error, no deadlock | 5 of 5 Murphi runs (three that must find their counterexample find it) | `make model`, f4d6ac0 |
| hand-off views | written and checked | GDS, LEF (obstructions on Metal1 to TopMetal1 over the whole die), netlists, SPEF and Liberty per corner, SDC; views check passes on this layout (model minus flat: checks 0.0 ps, outputs -1.5 to +1.9 ps); 13 of 13 test cases on the views of 50f2d78 | runs/views.txt, eco_clock_4 |
| sign-off, all groups, all modes and corners | SIGNOFF PASS | mend_5 (layout of e70d0b8, run at commit a8d22f5 of the tree): SIGNOFF FAIL, 24 checks pass; drc, parasitics, slack, clocks and electrical fail (runs/mend_5_signoff_verdict.txt). Release 1.1: SIGNOFF PASS: 29 checks pass, none fails (eco_local_8: the same) | `make signoff THREADS=8` (`signoff run signoff/spc.toml -j 8 --record`) within `make -k all THREADS=8`, eco_clock_4, commit 599e4f3; runs/signoff.csv, runs/signoff_verdict.txt, runs/signoff_failing.txt, runs/signoff_worst_paths.txt |
| release bars | nothing open | eco_clock_4: SIGNOFF PASS, 30 checks pass, record among them, in the clean clone at commit 599e4f3 (eco_local_8: the same at c595f31) | `signoff run signoff/spc.toml -j 6 --release`; runs/runs.csv, eco_clock_4_release, eco_local_8_release |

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

## Release 1.1

Release 1.1 is the layout of eco_clock_4 (the route of commit b47d92b, the
ECO stage of commit 8c7020a, the local ECO stage of commit 2861e8b and the
clock ECO stage of commit eea4ebc, built as described above, at the files
of this commit) with its hand-off views (`make views`), integration notes
(doc/integration.rst) and ECO scripts (doc/eco.rst). It replaces release
1.0, the layout of eco_local_8 (commit c595f31), whose ctl_clk insertion
missed the core_clk insertion at the crossing registers by up to 302.2 ps
at slow and 212.1 ps at fast: the clock ECO stage now turns the delay cell
at the ctl_clk root into a buffer, puts buffers in front of it, and puts
buffers in front of the clock pins of early crossing registers, in two
routed rounds, so that the pairs stay within 150 ps at every corner
(-130.1 ps at slow, +94.7 ps at typ, +83.9 ps at fast).
The whole sign-off run gives SIGNOFF PASS with 29 checks passing (setup
+0.048 ns at slow, hold +0.048 ns at fast).
The release run (`signoff run signoff/spc.toml -j 6 --release`), in the
clean clone at commit 599e4f3 after its clock ECO, final and GDS stages,
gives SIGNOFF PASS with 30 checks passing, record among them (runs/runs.csv,
eco_clock_4_release). Later commits change documents, runs/, the reason
texts of signoff/pending and the own measurements (a Metal1 rail current
step in `make measure`) only; the layout and its sign-off runs are those of
599e4f3.
One target of the requirements that sign-off does not measure stays
missed, with its reason on signoff/pending: utilization. Current density
stays on signoff/pending with a reason that starts with 'tool:', and the
own stand-in passes. doc/integration.rst gives the figures of earlier layouts where it
names their runs.

The RTL of release 1.1 (commit 8036f94) has these faults, mended since;
runs/bench.rst names the bench case that shows each on that RTL:

- a new update can fail with SLOT_MISMATCH when another update of its
  stripe finishes as it starts, since a late DONE or FLUSH tag write lands
  on the new update's word;
- a host burst waiting on a failed update fails when the abort frees that
  update;
- an abort with INVALIDATE can clear the way of a live update of the same
  stripe, or, after a flipped set bit, a way of another stripe;
- a second failed update before the log is cleared is never reported, and
  its entry stays in ERROR;
- a queued `eg_end` burst of an aborted update frees the entry of the next
  update that took its slot;
- LOOKUP is not answered while a host burst waits, and a second LOOKUP
  write during the tag initialization leaves DONE at 0;
- ABORT_DONE is lost when two aborts take effect on consecutive core
  cycles;
- after a flipped stripe bit of a lock entry, the recovery leaves the
  failed update's own tag word, and the reissue fails with SLOT_MISMATCH;
- a lock entry whose own parity failed still matches headers by its
  stored stripe, so after a flipped stripe bit that gives it the stripe of
  another open update it takes that update's later bursts and deltas, and
  that update never finishes and is never logged (the match of
  rtl/spc_lock.sv at 8036f94, read; the bench cases ran on the RTL of
  d7a69eb);
- the abort of a lock entry that was in ERROR when a stripe bit of it
  flipped never takes effect: the abort waits for the update's `hi_close`,
  which the entry no longer matches, and a flip in ERROR does not count as
  the entry's own parity failure; that mismatch is not counted in
  ERR_COUNT (rtl/spc_lock.sv of 8036f94, read; the bench case
  recovery_flip_entry_in_error ran on the RTL of adf3d0a, where a flip of
  the parity bit fails the same way);
- a TMS reset does not clear MBIST_CTRL, the first MBIST_STAT capture with
  DONE can show the previous test's status, and a test withdrawn by
  START = 0 or a TAP reset still raises its acknowledge;
- full-stripe writes at `DATA_DRIVES` 2 in a random symbol order run at
  876 host beats per 1000 cycles.

The RTL of mend_5 (commit e70d0b8, unchanged up to d02ab14) has one more
fault, mended at commit 85378e1: an abort of an entry in ERROR written
before its update's `hi_close`, with the entry's own parity failing before
or after it, takes effect at once and clears the stripe's tag word, and
the update's closing burst then opens an update that no log record names,
so the stripe stays blocked (bench case
recovery_abort_entry_in_error_before_close, run on the RTL of d02ab14;
runs/bench.rst, bench_abort_before_close; not run on the RTL of 8036f94).

Closed (layout items for release 1.1, function items for the mended RTL):

- specification (doc/spec.rst), interface (doc/interface.rst), review
  tables (doc/review.rst, doc/design_review.rst);
- reference model with its tests and vectors (model/, tests/cases/), and
  two Murphi models of the update protocol and the beat pipeline (model/murphi);
- full-size RTL of every unit (rtl/), `N_OPEN` = 8;
- self-checking testbench, 17 items (twelve runs), all passing on the
  mended RTL (the gate-level runs on the synthesized netlist of 74edba6) (release 1.1: 15 items, on both
  its netlists); coverage and mutants on the mended RTL, every survivor
  caught but three that are equivalent at the ports; four-state reset check;
  gate-level runs from random SRAM content on the synthesized and the final
  netlist of release 1.1 (DR-9);
- constraints by mode (flow/spc_func.sdc, flow/spc_shift.sdc, flow/spc_mbist.sdc);
- outline at the goals of the locked limits; floorplan with rows clear of
  the macros' wells, pins on the track grid (doc/floorplan.rst);
- detailed routes without violations, the ECO stages' included; DRC with
  no waiver and LVS clean on the filled GDS;
- antenna: no net over the ratio after the antenna rounds;
- setup and hold in every mode and corner at sign-off (+0.048 ns at slow,
  +0.048 ns at fast); clock pin slew and port register skew;
- ctl_clk against core_clk at the crossing registers within 150 ps at
  every corner (own script; the clock ECO stage, doc/eco.rst);
- slew, capacitance and fanout within their limits, after the local ECO
  stage split the one net over its capacitance limit;
- power grid, IR drop, TM2.bR, fill, spare cells and decap;
- scan insertion and chains, with the shift simulation on the final netlist
  (doc/scan.rst);
- hand-off views and their check, with LEF obstructions over the whole die
  (doc/integration.rst); per-macro activity and power of the workload run
  (runs/macro_activity.txt); ECO scripts: the timing ECO stage, the local
  ECO stage and the clock ECO stage between route and final, and the
  metal-only ECO with its base-layer check (doc/eco.rst);
- the clean clone built by make from an empty build folder: every target
  of `make all` and the release run at commit 3d9c0e1 (ECO stage of
  eco_35); at 1a9be77 the ECO stage of eco_39; at c595f31 the local ECO
  and final stages of eco_local_8, its release run and every target of
  `make -k all`; at 599e4f3 the clock ECO and final stages of eco_clock_4
  and its release run; the databases and DEF of each equal by md5 those of
  the checkout that ran the whole sign-off run (runs/route.rst).

Open (signoff/pending gives each sign-off item's reason):

- layout and whole sign-off run of the mended RTL: mend_6, the layout of
  commit 85378e1, has not finished: it ran to the route stage (0 router
  violations, 36 antenna nets, utilization 56.13%); the ECO, local ECO,
  clock ECO, final and GDS stages and the whole sign-off run have no
  result in this commit. A probe of its route-stage database filled by
  flow/scripts/fill.py gives 24.75% of Metal2 in the window that mend_5
  missed, so M2Fil.h is expected to fail again; the same probe found no
  net with a pin outside its extracted resistor graph. Its first
  global route, with 65% of Metal2 and 50% of Metal3 held back, overflowed
  620 gcell edges across tag way 3, and its route stage stalled at 421
  shorts there; the global route stage now holds back 40% and 30%
  (commit adac521, 0 overflow; runs/route.rst, mend_6). The ECO stage now
  takes out the rebuffer chains of every round, and the clock ECO stage
  keeps each ctl_clk port register within 0.4 ns of the earliest; neither
  change has run to a result. mend_5 (`make -k all
  THREADS=8` at commit e70d0b8; runs/route.rst, runs/runs.csv) ran every
  stage to the GDS with 0 router violations and 0 antenna nets. Its whole
  sign-off run (`make signoff THREADS=8`, runs/signoff.csv) gives SIGNOFF
  FAIL. Missed: setup at slow, -0.803 ns in func and mbist, 51 of 19,502
  endpoints, TNS -14.27 ns, every path from
  `u_hi_ingress/u_skid/head_ptr_n_q[1]` (the loop of skid head, lock
  check, grant and pop; mend_1 missed the same loop by 1.135 ns); port
  skew of ctl_clk, 0.911 ns at slow and 0.540 ns at typ against 0.5 ns
  (9 of 85 port registers, `u_csr/s_axi_rdata[29]` latest), after the
  clock ECO stage's leaf buffers on the crossing registers; slew at slow,
  4 pins over, worst the antenna diodes ANTENNA_194/A and ANTENNA_195/A at
  2.531 ns against 2.507 ns; parasitics at each corner, the tie net
  `spare_59_low` of spare group 59 partly without parasitics (its wire
  reaches all 20 pins in the database; not diagnosed further); DRC, rule
  M2Fil.h, Metal2 and Metal2 fill coverage under 25% in the 800 x 800 um
  window at (800, 800) um. Hold is met, +0.015 ns. The same
  net stops the timing models of the hand-off views (`make views`), so the
  views, `make randmem-final` and the measurements that read the sign-off
  outputs have no result on mend_5. The clock ECO stage leaves ctl_clk up
  to 419.1 ps early at the crossing registers at slow (own aim 120 ps;
  release 1.1: -130.1 ps). Utilization 56.78% on the final layout.
  That run passes 24 checks, bench, gatesim, coverage, mutants, equiv,
  lvs, routing, antenna, ir and power among them
  (runs/mend_5_signoff_verdict.txt). mend_1
  to mend_4 (commits 74edba6 to 87da2c4) stopped earlier (runs/route.rst).
  The hand-off layout stays release 1.1 with the faults listed above;
- weaknesses of the mended RTL found by reasoning, without a failing case:
  the free of an entry by its `eg_end` burst relies on the 8-word egress
  queue (a queued burst of the slot's earlier user leaves before the
  present user's last burst can start); the order of tag state writes
  against host headers is argued and held by assertions in every bench run,
  not proved; a header that reads a FLUSH word while its DONE write waits
  gets SLOT_MISMATCH if the freed entry has been granted again and is in
  ERROR within about two cycles; a DONE write of an older update of the
  same stripe that lands in the four core cycles between the sweep's read
  and write of that word is overwritten with an invalid word (no tag check
  fails on either value; no case reaches it); host headers wait about 265
  core cycles for each abort's tag sweep; the refusal of a self-test during
  a sweep is reached by no case; the stream choice of a header check stands
  in two copies, `check_is_host` in `spc_beat_arb` and `read_request` in
  `spc_tag`, tied by the assertion `stream_choice_agrees` in every bench
  run, not proved; a drive-read header waits one cycle after its skid
  write before it can be checked (`drive_key_ready`), and no figure of
  drive-read throughput is measured; the update of the drive-read
  comparisons for a stripe flipped by INJECT decides nothing at the ports,
  since a flipped entry takes no delta (mutant 15 survives on it); the
  comparisons of `spc_key_match` (32 match bits a stream) carry no parity,
  so an upset of one of them is not detected; a TAG_PARITY error of a join on another stripe's way
  is logged with the join's own way, so its abort leaves the bad word and
  the set fails once more before it recovers; `hi_ready` is high for one
  core cycle between a test withdrawn by START = 0 and the test that a
  new START = 1 starts; no case reaches the rule that a tag word in
  state ERROR is never chosen as a victim;
- setup before detailed routing: -0.142 ns after the tree (tree_29), not
  met with a routing margin as review finding R3-3 asks; the ECO and local
  ECO stages close setup after the route (doc/review.rst); the chain order
  trial scan_order_1 gave +0.053 ns after the tree; the layout of the
  mended RTL gives -0.293 ns after the tree (mend_1);
- utilization: 56.66% on the final layout, over the 56% of the
  requirements (52.95% placed, 55.59% after the tree; the mended RTL's
  layout: 52.74% placed, 55.15% after the tree, 55.36% after the global
  route, mend_1); sizing down
  buffers with slack saves less than half of the 29,700 um2 needed
  (eco_local_2); a chain order by clock arrival after the tree, tried
  with a new route and ECO stages (scan_order_1, runs/route.rst; scripts
  not in this line), takes 200 delay cells out at the tree and 5,000 um2
  by the clock ECO stage (56.55%), a sixth of what is needed, and leaves
  setup at -0.387 ns and 3 ctl_clk registers 396 ps early at slow;
- no skew target is built into the trees (core_clk skew 0.903 ns at slow;
  ctl_clk 0.625 ns, from the per-register match of the clock ECO stage);
- current density (pending, 'tool:'): the IR solver that the sign-off run
  uses writes Metal1 segment currents that do not add up at about 1,500
  nodes a net, and its CSV gives 4 Metal1 segments over 56% of the LEF DC
  limit (worst 68.95%), each at such a node; the own stand-in
  flow/scripts/measure_rail_current.py takes the rail currents from the
  solver's Via1 segments, which balance, and from the cells' power: worst
  45.83%, none over 56% (doc/measurements.rst, Metal1 rail current);
- mutants left on the mended RTL (87da2c4): a redundant `c2_valid` term,
  the missing reset of a synchronizer's first stage in the TAP
  acknowledge, and an inverted change-A comparison of the host skid
  entries, each equivalent at the ports by argument (doc/verification.rst,
  Mutants); release 1.1: a redundant `c2_valid` term and an unused tag
  read;
- code: the chain removal of flow/scripts/eco.tcl repeats the chain walk
  of flow/scripts/buffer_chains.tcl; the router violation count, the
  antenna rounds and the extraction call of flow/scripts/eco_local.tcl
  repeat those of eco.tcl, and its session set-up lines those of
  cts_repair.tcl and grt.tcl; its rebuffer removal repeats the load
  reconnection of eco.tcl and buffer_chains.tcl; flow/scripts/eco_common.tcl
  holds these procedures for the clock ECO stage, and eco.tcl and
  eco_local.tcl keep their own copies, since a change of their files runs
  those stages again; the crossing-pair search of
  flow/scripts/eco_clock.tcl repeats that of flow/scripts/measure_clock.tcl,
  and its loop that takes root buffers out stands in both of its rounds;
  its search of the ctl_clk port registers has the shape of its
  crossing-pair search;
  a change of eco_clock.tcl runs its stage and the sign-off run again;
  flow/scripts/grt_probe.tcl repeats the routing obstructions of
  flow/scripts/grt.tcl, since a change of grt.tcl runs its stage again;
  the bench tasks recovery_set_flip_open_update and
  recovery_set_flip_closed_update (tb/spc_tb_env.sv) repeat their
  recovery steps, and the two tasks of a header waiting while INJECT flips
  its entry repeat their set-up.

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
| `make floorplan`, `pdn`, `place`, `spares`, `cts`, `grt`, `route`, `eco`, `eco-local`, `eco-clock`, `final`, `gds` | own stages, one database each under build/pnr (doc/flow.rst); `eco` repairs on extracted parasitics in two rounds, a final round of local changes and up to three antenna rounds; `eco-local` then takes out rebuffer cells that drive one load nearby on the paths within the setup margin and makes local changes on those paths and on nets over their capacitance limit, in two rounds routed in the same session; `eco-clock` matches ctl_clk to core_clk at the crossing registers with root and leaf buffers, in two rounds routed in the same session (doc/eco.rst) |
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

CI runs `.ci/run`, which installs pytest and calls `make test` (10.9 minutes in a clean clone of commit 514109f with an empty HOME; 15.4
minutes at commit 060f67a with two layout runs beside it; 12.2 minutes at commit 17ab1ae with a release run beside it; 12.0 minutes at commit 0122997 with a release run beside it; 12.5 minutes at commit c595f31 with a sign-off run beside it; 9.7 minutes at commit 433f061 alone; 8.5 minutes at commit 6ab4ba3 alone; 7.7 minutes at commit 371a35b alone; 11.8 minutes at commit 5e523a6, 11.7 minutes at commit 9674b79 and 13.3 minutes at commit 475f91d, 14.8 minutes at commit 560ef83 and 10.3 minutes at commit 1e5682e, and 21.0 minutes at commit 162a399, each with a layout run beside it).
