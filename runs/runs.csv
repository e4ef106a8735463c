run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
place_1,338bdd1,placement,-25.373,-32771.1,not run,not run,not run,822761,51.62,repair_design only; grant path through arbiter and lock twice
place_2,bfb7bdf,placement,-22.443,-27367.1,not run,not run,not run,,51.54,repair_design only; commit errors and close registered
place_3,e758fae,placement + repair_timing,-4.07,-6134.6,not run,not run,not run,,,repair_timing added in a scratch script; tag result registered
place_4,79d29e2,placement + repair_timing,-5.66,-7953.0,not run,not run,not run,,,flush picks registered; 440 rebuffer cells on side paths; -10.43 without them
place_5,7dc986e,placement + repair_timing,-2.768,-4047.5,not run,not run,not run,,51.67,skid by pointers; tag busy registered; same figure from make place at 1b36b35
place_6,1b36b35,placement + repair_timing,-1.421,-1976.8,not run,not run,not run,,51.77,make test in a clean clone (.ci/run THREADS=8)
grt_1,fe9802a,global route,-3.035,-1430.6,-0.043,6173,not run,,,trial without scan; 50 passes in 42 min; 83% of the overflow over the macros (runs/route.rst)
grt_2,6d277c1,global route (3 passes),-4.368,-3946.6,0.050,17564,not run,,,scan and 100 um Q-P corridor; slice 3 and tag logic behind the macros
grt_2b,36a759d,placement,,,,,,,,placement fences: global placer diverged (GPL-0302 negative density; GPL-0307)
grt_2c,86ef3b5,global route (3 passes),-4.424,-5000.7,,204053,not run,,,cells moved into their channels after global placement; left out
place_7,848b171,placement + repair_timing,-0.327,-3.2,not run,not run,not run,1002639,53.1,RTL dcb75f8 with scan chains; make gds in a clean worktree
cts_7,848b171,clock tree + repair,-0.690,-13.4,0.043,not run,not run,,,macro lead 1.303 ns; ctl_clk within 45 ps; core_clk skew 1.323 ns; flow SDC
grt_7,bf694b3,global route (15 passes),-4.197,-1320.5,-1.467,2577,not run,,,global-route parasitics; 91% of the overflow across T3 and P3
route_7b,c910991,detailed route (2 passes),-8.468,-4102,-1.531,2577,8928,,,sign-off timing on extracted parasitics; 277 antenna nets; 787 LVS shorts
grt_8,5b68bb5 variant,global route probe (15 passes),,,,8830,not run,,,slices on the south edge; lock spilled over tag way 3; left out
grt_9,5b68bb5 variant,global route probe (15 passes),,,,54,not run,,,slice 3 R0 and west corridor; one tie a load pin (placed utilization 56.32%)
place_10,5b68bb5,placement + repair_timing,-0.818,-22.8,not run,not run,not run,1020907,55.36,ties split by placement (1435 tie cells)
cts_10,5b68bb5,clock tree + repair,-0.820,-20.4,0.050,not run,not run,,,flow SDC; placement parasitics
grt_10,5b68bb5,global route (50 passes) + design repair,-4.137,-575.4,-1.412,427,not run,,,30 min for 50 passes; stopped in the repair round
grt_11,d772bb7,global route (15 passes) + design and setup repair,-1.297,-43.0,-0.464,787,not run,,,global-route parasitics; no hold repair at global route
route_12,0e1a441,detailed route (3 passes) + fill + GDS,-4.051,-945.4,-0.227,787,5602,1156040,58.50,sign-off timing on extracted parasitics (func slow setup; hold fast); 277 antenna nets
grt_attr,93d950b,global route of grt_11 again + attribution to nets,not run,not run,not run,778,not run,,,flow/scripts/grt_attribution.py; 1677 nets on overflowing edges
grt_12,37fe9b2,placement + probe global route (south band 280; channels equal),-0.283,-2.0,not run,61,not run,,53.0,new outline 2596.80 x 1731.24
grt_13,37fe9b2,placement + probe global route (south band 240; channels equal),-0.468,-9.4,not run,318,not run,,53.0,4 threads
grt_14,37fe9b2,placement + probe global route (south band 240; channel B 58%),-0.389,-6.4,not run,1,not run,,53.01,taken into the flow
cts_15,1b02069,clock tree + two repair rounds (chains out),-0.384,-1.2,0.100,not run,not run,,,placement parasitics; 0.2 ns setup margin; eg_ready to u_flush worst
grt_15,0cb9013,global route (15 passes) + design/setup/hold repair,-0.857,-28.8,0.047,3,not run,,,global-route parasitics; trunk clock rule after the route
route_15,0cb9013,detailed route,not run,not run,not run,3,not run,,,stopped at start: DRT-0416 dr_data[0] pin off the 5 nm grid
cts_16,f11bc69,clock tree + two repair rounds,-0.298,-5.6,0.100,not run,not run,,,placement parasitics; after tree -1.265
grt_16,f11bc69,global route (15 passes) + design/setup/hold repair,-1.500,-126.3,-0.033,11,not run,,,global-route parasitics; before repair -2.446
route_16,f11bc69,detailed route (25 passes),not run,not run,not run,11,637,,,all violations on 27 nets with guides across P1 P2 Q2; 276 antenna nets; stopped in antenna round
grt_17,2df53e5,global route (15 passes) + design/setup/hold repair; no capacity over macros,-1.379,-60.0,-0.018,13,not run,,,global-route parasitics; before repair -2.900; 18 nets back over P1 P2 after repair
route_17,2df53e5,detailed route (9 passes; stopped),not run,not run,not run,13,428,,,372 Metal4 shorts of east header nets with P1 supply pins
grt_18,7e39d9d,global route + repair; routing obstructions over macros,-1.379,-60.0,-0.018,316,not run,,,13 overflowing edges after the first route and 316 after the incremental routes of the repair round
cts_19,db3109a,clock tree + two repair rounds (chains out),0.088,0.0,0.100,not run,not run,,,placement parasitics; lock table commands registered on core_clk; f11bc69 on the same flow read -0.298 / -5.6
grt_19,db3109a,global route (15 passes) + design/setup/hold repair,-0.382,-3.8,0.012,20,not run,,,global-route parasitics; f11bc69 read -1.500 / -126.3; dr_valid to u_dr_ingress counters worst then the lock check
cts_20,7388a71,clock tree + two repair rounds (chains out),-0.115,-1.1,0.100,not run,not run,,,second drive-read skid buffer beside the arbiter (side-branch trial commit; not in the history)
grt_20,7388a71,global route (15 passes) + design/setup/hold repair,-0.860,-34.8,0.027,18,not run,,,lock check from the host skid head pointer to the arbiter worst; taken out in ac67615 (side-branch trial commit; not in the history)
cts_21,d1d0da0,clock tree + two repair rounds (chains out),0.032,0.0,0.100,not run,not run,,,beat data read at c2 from the popped skid entry (side-branch trial commit; not in the history)
grt_21,d1d0da0,global route (15 passes) + design/setup/hold repair,-0.878,-7.3,0.050,528,not run,,,overflow on east-edge dr_stripe and eg_stripe nets; taken out in db11b3c (side-branch trial commit; not in the history)
cts_22,fc9a55d,clock tree + two repair rounds (chains out),-0.339,-16.1,0.100,not run,not run,,,skid head and spare registers; pop to 52 head enables worst; taken out in d13b4c4 (side-branch trial commit; not in the history)
grt_22,fc9a55d,global route (15 passes) + design/setup repair,-1.170,-88.3,-1.220,726,not run,,,stopped in hold repair (values after setup repair) (side-branch trial commit; not in the history)
cts_23,173908f,clock tree + two repair rounds (chains out),0.167,0.0,0.100,not run,not run,,,tag result registered in spc_tag (on top of fc9a55d) (side-branch trial commit; not in the history)
grt_23,173908f,global route (15 passes) + design/setup repair,-1.671,-225.5,-0.592,2334,not run,,,stopped in hold repair (values after setup repair) (side-branch trial commit; not in the history)
cts_24,d13b4c4,clock tree + two repair rounds (chains out),0.034,0.0,0.100,not run,not run,,,c6319ef + 7388a71 + d1d0da0 + 173908f
grt_24,d13b4c4,global route (15 passes) + design/setup/hold repair,-0.435,-23.1,0.050,751,not run,,,lock check worst then eg_ready to slice egress registers (side-branch trial commit; not in the history)
cts_25,db11b3c,clock tree + two repair rounds (chains out),0.142,0.0,0.100,not run,not run,,,c6319ef + 7388a71 + 173908f
grt_25,db11b3c,global route (15 passes) + design/setup/hold repair,-1.117,-21.4,-0.165,92,not run,,,u_tag/word_q to u_tag/result_error worst (1058 um); branch back to db3109a (side-branch trial commit; not in the history)
grt_26,bc1d510,global route + repair + full global route again,-2.474,-239.3,-0.283,12,not run,,,global-route parasitics after the second route; -1.379 / -60.0 before it
route_26,bc1d510,detailed route (6 passes) + final + fill + GDS,see signoff,see signoff,see signoff,12,0,,56.38,283 antenna nets (antenna round failed on DPL-0036); utilization by flow/scripts/utilization.py on 8_final.odb
cts_27,feda796,clock tree + two repair rounds (RTL db3109a),0.088,0.0,0.100,not run,not run,,,placement parasitics; placement -0.412
grt_27,feda796,global route + repair + second global route,-0.815,-44.1,-0.626,14,not run,,,global-route parasitics after the second route; -0.264 / -2.2 before it
route_27,feda796,detailed route (7 passes) + antenna round (4 passes) + final + fill + GDS,-3.045,-1348,-0.123,14,0,,56.70,partial sign-off (parasitics slack clocks electrical antenna); 21 antenna nets; no DRC or LVS run
grt_28,9b09d84,trial: second repair round after the second global route (copy of grt.tcl),-0.273,-3.0,-0.032,not run,not run,,,global-route parasitics; incremental routes end with congestion (GRT-0115); stopped before detailed route
eco_28,b7a963f,trial: ECO stage routing only the changed nets in a new session,-1.011,-58.6,0.051,not run,902498 after pass 1,,,ECO estimate after setup repair (4 passes); stopped in the second router pass
eco_29,9940b0b,ECO stage: one repair round + route of the whole design (9 passes) + antenna round,-2.142,-777.7,0.012,not run,0,,,stage extraction after the route; estimate after repair -0.499; 12 antenna nets; 163 slew 130 cap 25 fanout
eco_30,3ce1580,ECO stage: two repair rounds + route of the whole design + incremental route + antenna round,-2.320,-485.0,-0.003,not run,0,,,stage extraction; estimates -0.468 (round 1) and -0.727 (round 2); 15 antenna nets; 71 slew 79 cap 22 fanout
eco_30_signoff,1d09557,whole sign-off run on the layout of eco_30,-1.631,-107.3,-0.020,not run,19558 router (minimum area),,57.13,SIGNOFF FAIL: routing and drc on minimum area (patches dropped by extraction); 15 antenna nets
eco_31,e03fe60,ECO stage: extraction in a separate session; two repair rounds + route of the whole design + incremental route + antenna round,-1.626,-184.6,-0.081,not run,0,,,stage extraction; 12 antenna nets; 39 slew 37 cap 25 fanout
eco_31_signoff,e03fe60,whole sign-off run on the layout of eco_31 (clean clone),-1.596,-146.4,-0.134,not run,0,1204379,57.05,SIGNOFF OPEN: routing drc lvs pass; antenna slack clocks electrical open
tree_28,b47d92b,tree stage trial: leaf buffers for registers on branch nets; tree buffers sized down at a 0.1 ns slew bound,-0.129,-1.0,0.100,not run,not run,,55.23,placement estimates; core_clk skew 1.457 ns mean 3.979 ns; 1792 buf_4 172 buf_8 9 buf_16
tree_29,b47d92b,tree stage trial: as tree_28 at a 0.07 ns slew bound,-0.142,-0.2,0.100,not run,not run,,55.59,placement estimates; core_clk skew 0.850 ns mean 3.351 ns; 264 buf_4 1656 buf_8 53 buf_16; 5_cts.odb equal to the rerun with the bound as default
eco_32,4d27ac8,ECO stage on route_27: slow drivers strengthened before each round; hold round after the antenna round,-1.008,-62.1,0.146,not run,0,,,stage extraction; 27 antenna nets (hold round after the antenna round); 32 slew 32 cap 23 fanout
eco_32_signoff,4d27ac8,whole sign-off run on the layout of eco_32 (not recorded),-0.967,-64.33,0.107,not run,0,1214000,57.26,SIGNOFF FAIL on record only (figures of eco_31 in runs/signoff.csv); routing drc lvs ir pass; antenna (27) slack clocks electrical open
route_29,b47d92b,global route and detailed route of tree_29 + antenna round,-1.929,-70.4,-0.226,10,0,,,global-route parasitics after the second route; 291 antenna nets before the antenna round and 25 after
eco_33,b47d92b,ECO stage on route_29: slow drivers; hold round before the antenna round,-0.929,-36.2,0.066,not run,0,,56.29,stage extraction; 5 antenna nets; 48 slew 36 cap 26 fanout
eco_33_signoff,b47d92b,whole sign-off run on the layout of eco_33 (make signoff THREADS=10; recorded),-0.872,-32.86,0.087,10,0,1170217,56.29,SIGNOFF OPEN: 26 pass incl. clocks routing drc lvs ir; antenna (5) slack electrical open
eco_33_release,b47d92b,release run on the layout of eco_33 (signoff run --release -j 4),-0.872,-32.86,0.087,10,0,1170217,56.29,SIGNOFF FAIL under the release bars: antenna slack electrical; 27 pass
tree_30,2591af8,tree stage of the registered skid head (clean clone),-0.045,-0.1,0.101,not run,not run,1150901,55.86,placement parasitics; core_clk skew 1.056 ns; worst path skid head through the lock check to the drive-read pop
route_30,2591af8,global route and detailed route of tree_30 + antenna round,-1.294,-55.9,-0.188,247,0,1156638,55.99,global-route parasitics after the second route; 247 zero-capacity gcells used once each by east pin nets (overflow table 0); 320 antenna nets before the antenna round and 18 after
eco_34,a467f1f,ECO stage on route_30: slow and violating drivers; macro pin buffers; nets split; three antenna rounds,-1.220,-117.5,0.095,not run,0,1185797,56.64,stage extraction; 0 antenna nets; 2 slew 7 cap
eco_34_signoff,a1b0e13,whole sign-off run on the layout of eco_34 (make -k all THREADS=10 in a clean clone; recorded in the clone only),-1.211,-116.7,0.081,0,0,1185797,56.64,SIGNOFF FAIL from the antenna pending row with nothing failing under it; slack and electrical (1 slew 7 cap) open; drc lvs ir pass
eco_35,a467f1f,ECO stage on route_29: slow and violating drivers; macro pin buffers; nets split; antenna rounds,-1.066,-36.1,0.057,not run,0,1172451,56.34,stage extraction; 0 antenna nets after two rounds; 2 slew 7 cap
eco_35_signoff,2c58e4b,whole sign-off run on the layout of eco_35 (make signoff THREADS=8; recorded),-1.017,-32.7,0.085,10,0,1172451,56.34,SIGNOFF OPEN: 27 pass incl. antenna clocks routing drc lvs ir; slack and electrical (2 slew 6 cap) open
eco_35_release_1,2c58e4b,release run on the layout of eco_35 (signoff run --release -j 4) started beside the whole run,-1.017,-32.7,0.085,10,0,1172451,56.34,SIGNOFF FAIL: slack electrical and record (power compared with the eco_33 line that runs/signoff.csv held at its start); 27 pass
eco_35_release,2c58e4b,release run on the layout of eco_35 (signoff run --release -j 12) after the whole run,-1.017,-32.7,0.085,10,0,1172451,56.34,SIGNOFF FAIL under the release bars: slack and electrical; 28 pass (record included)
eco_36,6163375,ECO stage in a clean clone of 2ba080b (chains out; slow drivers at every pin; long nets shortened; macro inputs near the slew limit); stopped in round 2 by EST-0104,-0.743,-28.7,-0.003,not run,not run,not measured,not measured,round 2 before figures on the extraction after the route of round 1 (eco_35: -1.317 and -94.7); 0 left by the round 1 route
eco_37,fc4600d,ECO stage of eco_36 with the chain removal in round 1 only; same clean clone; stopped in round 2 by EST-0104,-0.744,-28.7,-0.003,not run,not run,not measured,not measured,round 2 before figures on the extraction after the route of round 1; the stage goes back to the form of eco_35
eco_35_clean,17579d3,ECO and final stages of eco_35 rebuilt by make in the clean clone of eco_36 pulled to 17579d3,-1.066,-36.1,0.057,not run,0,1172451,56.34,stage extraction; 7_1_eco.odb 8_final.odb and 8_final.def equal the release layout's byte for byte (md5); GDS and sign-off not finished in the session
eco_35_clean_all,3d9c0e1,make -k all THREADS=8 and the release run (signoff run --release -j 4) in the clean clone of eco_36 pulled to 3d9c0e1,-1.017,-32.7,0.085,not run,0,1172451,56.34,whole run SIGNOFF OPEN (27 pass) with runs/signoff.csv equal to the committed file; release run SIGNOFF FAIL (28 pass; slack and electrical); measure fails on utilization clock and current; scan-final views and randmem-final pass; congestion picture stopped after 2 h 17 min of CPU time (fixed in 8c14f14)
eco_38,8c7020a less one line,ECO stage of eco_37 with a hold repair that changes nothing at the start of each round; stopped in round 2 by RSZ-0074,-0.702,-21.1,0.001,not run,not run,not measured,not measured,round 2 before figures on the extraction after the route of round 1; 0 left by the round 1 route
eco_39,8c7020a,ECO stage of eco_38 with the estimator's source back to placement after the hold repair that starts each round; whole sign-off run (make signoff THREADS=8),-0.274,-1.884,0.089,not run,0,1184722,56.61,stage -0.378 and -3.2 on its own extraction; SIGNOFF OPEN (27 pass); 20 endpoints miss; 1 capacitance pin over (307.5 fF); slew and fanout met; three antenna rounds leave 0 nets
eco_39_release,8c7020a,release run on the layout of eco_39 (signoff run --release -j 6) after the whole run,-0.274,-1.884,0.089,not run,0,1184722,56.61,SIGNOFF FAIL under the release bars: slack and electrical; 28 pass with record (a first release run that ended before the whole run had recorded failed record as well)
eco_local_p1,1a9be77 with a probe script,local changes on the database of eco_39 and a route in a new session (probe),-0.159,-0.598,0.091,not run,0,1185126,56.62,estimate -0.136 after 14 buffers and 21 resized cells; the router of a new session routed the changed nets to 0 violations in 1814 s
eco_local_1,trial before 04d640b,local ECO stage with nets over 85% of their capacitance limit split; stopped before the route,-0.200,not run,0.090,not run,not run,1199123,56.93,estimate after three passes; 559 nets split by 552 buffers
eco_local_2,trial before 04d640b,local ECO stage with nets over 95% split and buffers with 1.0 ns of slack sized down; stopped before the route,-7.462,-45.1,0.090,not run,not run,1181155,56.53,worst_slack after the size-down step while report_checks in a probe gave -0.379 per group; cause not found; step taken out
eco_local_3,04d640b,local ECO stage with one round (make eco-local),-0.134,-0.394,0.091,not run,0,1185491,56.63,stage extraction; estimate -0.038 before the route; 3 antenna nets left
eco_local_4,04d640b,local ECO stage with two rounds; stopped in the route of round 2,-0.134,-0.394,0.091,not run,0,1185544,56.63,round 2 on the extraction of round 1 changed 3 cells (estimate -0.110); a probe beside it: sizing and pin swaps alone +0.060 estimated
eco_local_5,b4581c3,local ECO stage with sizing and pin swaps before the slew rules in each pass; stopped in round 2,-0.465,-3.263,0.091,not run,0,1185201,56.62,round 2 before figures on the extraction after the route of round 1; estimate +0.048 before that route
eco_local_6,04d640b,local ECO stage: two rounds of the slew rules and one antenna round (make eco-local),-0.109,-0.312,0.091,not run,0,1185560,56.63,stage extraction; 0 router violations; 3 antenna nets after the rounds and 0 after the antenna round
eco_local_7,trial after b4581c3,local ECO stage with sizing alone and the SPEF read again at the start of each round,-0.287,-0.675,0.091,not run,0,1185790,56.63,stage extraction; -0.113 after the route of round 1 and -0.048 estimated in round 2
eco_local_6_signoff,f31e5a3,whole sign-off run on the layout of eco_local_6 (make -k all THREADS=8 in the checkout of eco_39; recorded),-0.043,-0.076,0.090,not run,0,1185560,56.63,SIGNOFF FAIL: 27 pass; slack open (3 endpoints); electrical fails only on its stale pending row (nothing fails under it); drc lvs antenna routing clocks ir pass
eco_local_6_release,2dc0e84,release run on the layout of eco_local_6 (signoff run -j 6 --release) after the whole run; ended in 43 min,-0.043,-0.076,0.090,not run,0,1185560,56.63,SIGNOFF FAIL: 29 checks pass (electrical drc goals and record among them); slack fails (3 endpoints); an earlier start at f31e5a3 had not ended at its stop
eco_local_8,2861e8b,local ECO stage with rebuffer cells of one load within 30 um taken out before each round (make eco-local),-0.021,-0.021,0.091,not run,0,1185511,56.63,stage extraction; 13 cells out before round 1 (-0.378 to -0.267 estimated) and 2 before round 2; 0 router violations; 4 antenna nets after the rounds and 0 after the antenna round; the clean clone gave the same databases (md5)
eco_local_8_signoff,c595f31,whole sign-off run on the layout of eco_local_8 (make -k all THREADS=8; recorded),0.048,0.000,0.091,not run,0,1185511,56.63,SIGNOFF PASS: 29 checks pass; setup +0.048 ns at slow (func and mbist); hold +0.091 ns at fast; own measurements: utilization clock match and current density fail
eco_local_8_release,c595f31,release run on the layout of eco_local_8 in the clean clone (signoff run -j 6 --release) after its make eco-local final gds; 36 min,0.048,0.000,0.091,not run,0,1185511,56.63,SIGNOFF PASS: 30 checks pass (record among them); the clean clone's local ECO and final databases and DEF equal those of the whole run by md5
eco_local_8_clean_all,c595f31,make -k all THREADS=8 in the clean clone after its release run (whole sign-off run measurements shift simulation views random-content runs),0.048,0.000,0.091,not run,0,1185511,56.63,SIGNOFF PASS: 29 checks; runs/signoff.csv and the own measurements equal those of the second checkout; make all errors only at the measure target (utilization clock and current fail)
eco_clock_1,trial before eea4ebc,clock ECO stage with the ctl_clk root delay cell taken out and one round (make eco-clock),-0.722,-40.047,-0.369,not run,0,1185986,56.64,stage extraction; ctl_clk minus core_clk -135.6 / +101.3 ps estimated and +1291.3 / +500.8 ps after the route at slow / fast: the 1320 um root net estimated from its placement
eco_clock_2,trial before eea4ebc,clock ECO stage with the delay cell swapped for a sg13g2_buf_4 and one round; stopped after its route,not run,not run,not run,not run,0,not measured,not measured,the script was edited while the stage ran (STA-0341); estimate -118.4 / +84.5 ps
eco_clock_3,trial before eea4ebc,clock ECO stage of eco_clock_2 with hold repair at a 0.05 ns margin; one round,-0.020,-0.020,0.041,not run,0,1186289,56.65,stage extraction; -118.4 / +84.5 ps estimated and +245.8 / +134.2 ps after the route (root chain 0.25 ns later at slow on its extraction)
eco_clock_4,eea4ebc,clock ECO stage with a second round on the extraction of the first (make eco-clock),-0.020,-0.020,0.048,not run,0,1186886,56.66,stage extraction; ctl_clk minus core_clk -137.8 / +83.9 ps at slow / fast (limit 150 ps); 6 root buffers and 170 leaf cells on 90 registers; 0 router violations; 0 antenna nets
eco_clock_4_signoff,599e4f3,whole sign-off run on the layout of eco_clock_4 (make -k all THREADS=8; recorded),0.048,0.000,0.048,not run,0,1186886,56.66,SIGNOFF PASS: 29 checks pass; setup +0.048 ns at slow; hold +0.048 ns at fast; own measurements: ctl_clk match -130.1 / +94.7 / +83.9 ps passes; utilization and current density fail
eco_clock_4_release,599e4f3,release run on the layout of eco_clock_4 in the clean clone (signoff run -j 6 --release) after its make eco-clock final gds; 31 min,0.048,0.000,0.048,not run,0,1186886,56.66,SIGNOFF PASS: 30 checks pass (record among them); the clean clone's 7_3_eco_clock.odb 8_final.odb and 8_final.def equal the second checkout's by md5
scan_order_1_tree,trial on a branch (scan_order.tcl),tree repair stage of tree_29 with the scan chains reordered by clock arrival ahead of hold repair,0.053,0.0,0.100,not run,not run,1135339,55.51,placement estimates; 4937 scan data pins moved; hold -0.399 / -42.9 to -0.222 / -11.8 ns before repair; 754 delay cells (954 on tree_29)
scan_order_1_grt,trial on a branch,global route stage as at b47d92b,-0.918,-112.1,-0.274,15,not run,1143507,55.70,global-route parasitics after the second route (route_29: -1.929 / -70.4 / -0.226 at 55.82%)
scan_order_1_route,trial on a branch,route stage as at b47d92b,not run,not run,not run,not run,0,1146757,55.77,35503 to 0 router violations in 7 passes (1505 s); 306 antenna nets and 31 after its antenna round
scan_order_1_eco,trial on a branch (eco.tcl on eco_common.tcl),ECO stage,-0.334,-10.5,0.022,not run,0,1179975,56.51,stage extraction; before -3.223 / -2392.5; 1 antenna net left after 3 rounds; 6517 s (eco_39: -0.378 / -3.2 / 0.090 at 56.61%)
scan_order_1_eco_local,trial on a branch (eco_local.tcl on eco_common.tcl),local ECO stage,-0.387,-2.494,0.023,not run,0,1181323,56.54,stage extraction; dr_row[0] to u_dr_ingress/u_skid/entry_q through three buf_8 of the stage; 0 antenna nets; 2632 s
scan_order_1_eco_clock,trial on a branch (eco_clock.tcl of eea4ebc),clock ECO stage; stopped,not run,not run,0.057,not run,not run,not measured,not measured,DPL-0033 in round 1: two hold buffers named inside modules kept locked and off the site grid; 3 ctl_clk registers 377 ps early at slow on estimates
scan_order_1_eco_clock_2,trial on a branch (eco_clock.tcl with hold buffers found by the last part of their name),clock ECO stage,-0.387,-2.496,0.057,not run,0,1181886,56.55,stage extraction; ctl_clk minus core_clk -395.9 / -164.9 ps at slow / fast on 3 registers that no leaf cell brings into their window; 0 router violations and 0 antenna nets; 2744 s
mend_1_place,74edba6,placement,-0.374,-1.264,not run,not run,not run,1010826,52.74,mended RTL; placement estimates after repair_design and repair_timing
mend_1_tree,74edba6,tree repair stage,-0.293,-2.3,0.100,not run,not run,1118757,55.15,placement estimates; core_clk skew 0.921 ns mean 3.380 ns; macro lead 1.148 ns; 908 delay cells
mend_1_grt,74edba6,global route stage,-1.598,-183.7,-0.627,50,not run,1128570,55.36,global-route parasitics after the second route (route_29: -1.929 / -70.4 / -0.226 at 55.82% with 10 edges)
mend_1_route,74edba6,route stage,not run,not run,not run,not run,0,1131863,55.44,35443 to 0 router violations in 7 passes (1826 s); 301 antenna nets and 30 after its antenna round
mend_1_eco,74edba6,ECO stage (13676 s),-0.975,-53.5,0.041,not run,0,not measured,not measured,stage extraction: before -3.210 / -1179.2; round 1 detailed route 7171 s; 0 antenna nets
mend_1_eco_local,74edba6,local ECO stage (3162 s),-1.122,-46.930,0.042,not run,0,not measured,not measured,stage extraction; -0.609 after round 1 sizing estimated
mend_1_eco_clock,74edba6,clock ECO stage (2967 s),-1.135,-47.858,0.037,not run,0,not measured,not measured,stage extraction; ctl_clk minus core_clk -395.1 / -180.2 ps at slow / fast against 120 ps; final and GDS stages ran; the whole sign-off run was stopped with the session
key_1_place,3217ec5,placement (trial),-0.885,not measured,not run,not run,not run,not measured,not measured,u_lock parity tree; 53477 logic cells
key_1_tree,3217ec5,tree repair stage (trial),-0.518,-10.5,0.100,not run,not run,not measured,not measured,worst dr_stripe to u_dr_ingress/u_skid/key_match_q; loop paths met
key_1_grt,3217ec5,global route stage (trial),-1.323,-309.6,-0.447,2309,not run,not measured,not measured,u_tag/word_q to u_lock/tag_result_error; comparators in the skid buffers
key_2_place,b48891f,placement (trial),-0.655,-15.573,not run,not run,not run,not measured,not measured,49956 logic cells
key_2_tree,b48891f,tree repair stage (trial),-0.314,-5.9,0.100,not run,not run,not measured,not measured,worst from the match pointer u_hi_ingress/u_skid/head_sel
key_2_grt,b48891f,global route stage (trial),-2.001,-137.0,-0.166,1619,not run,not measured,not measured,match pointer and multiplexer at the west pins; header pointers -0.321
mend_2_place,c044831,placement,-0.213,-3.904,not run,not run,not run,not measured,53.33,placement estimates
mend_2_tree,c044831,tree repair stage,-0.050,-0.1,0.100,not run,not run,not measured,55.89,placement estimates; core_clk skew 1.140 ns mean 3.307 ns; macro lead 1.082 ns
mend_2_grt,c044831,global route stage,-1.347,-93.8,-0.407,1317,not run,not measured,56.18,global-route parasitics after the second route; worst dr_stripe pins to u_lock/u_drive_match; skid head loop +0.016
mend_2_route,c044831,route stage; stopped,not run,not run,not run,not run,712,not measured,not measured,25697 to 630 (pass 17) to 712 router violations in 22 passes (about 98 min); not converging; no database written
late_1_place,trial on 1e5682e,placement (trial),-0.812,not measured,not run,not run,not run,not measured,not measured,drive-read comparison one cycle after the skid write
late_1_tree,trial on 1e5682e,tree repair stage (trial),-0.485,-6.4,0.100,not run,not run,not measured,not measured,worst u_dr_ingress/u_skid/head_ptr_n_q to u_beat_arb
late_1_grt,trial on 1e5682e,global route stage (trial),-1.032,-63.3,-0.498,1130,not run,not measured,56.06,worst host skid flag pointer to the tag macro address
grt_probe_m2_e0,c044831,first global route of the grt stage on 5_cts.odb (scratch),not run,not run,not run,1405,not run,not measured,not measured,15 passes; 1081 edges in gcells without capacity over P3 and P2 on 78 nets
grt_probe_m2_e1,c044831,first global route of the grt stage on 5_cts.odb (scratch),not run,not run,not run,1699,not run,not measured,not measured,40 passes; 1147 s
grt_probe_m2_e2,c044831,first global route of the grt stage on 5_cts.odb (scratch),not run,not run,not run,1195,not run,not measured,not measured,15 passes; port buffers and macro pin buffers moved before the route; detailed placement moved the east port buffers back below P2
fix_a_grt,30577cd,global route stage,-1.347,-22.7,-0.338,563,not run,not measured,not measured,keep-out behind P3 and port buffers at the back gap; worst dr_stripe to the drive-read comparisons; 536 first-route edges over tag way 3
mend_3_place,9598533 (RTL of bf246d9),placement,-0.692,not measured,not run,not run,not run,1036153,53.31,late_1 with the keep-out behind P3 and the port buffers at the back gap
mend_3_tree,9598533 (RTL of bf246d9),tree repair stage,-0.561,-18.3,0.099,not run,not run,1147316,55.78,core_clk skew 0.858 ns
mend_3_grt,9598533 (RTL of bf246d9),global route stage,-0.764,-11.7,-0.138,48,not run,1153877,55.93,worst u_lock/report_source_q[5] to u_lock/error_stripe[16]
mend_4_place,87da2c4,placement,-0.446,not measured,not run,not run,not run,1037352,53.33,generate branch in spc_key_match; assertion stream_choice_agrees
mend_4_tree,87da2c4,tree repair stage,-0.247,-11.3,0.096,not run,not run,1154078,55.93,core_clk skew 1.349 ns
mend_4_grt,87da2c4,global route stage,-1.333,-5.8,-0.024,82,not run,1162297,56.11,worst u_lock/report_source_q[5] to u_lock/error_stripe[28]: one nor2_1 2.984 ns on a long net
mend_4_route,87da2c4,route stage,not measured,not measured,not measured,not run,0,not measured,not measured,32657 to 0 router violations in 8 passes; 336 then 20 nets over the antenna ratio
mend_5_place,e70d0b8,placement,-0.352,-3.900,not run,not run,not run,not measured,53.33,abort of an untrusted entry at once; parity mismatch of an entry in ERROR counted
mend_5_tree,e70d0b8,tree repair stage,-0.459,-25.3,0.100,not run,not run,not measured,55.84,core_clk skew 1.065 ns
mend_5_grt,e70d0b8,global route stage,-1.842,-8.5,-0.095,120,not run,not measured,55.97,112 overflowing edges after the first route
mend_5_route,e70d0b8,route stage (1412 s detailed route),not measured,not measured,not measured,not run,0,not measured,56.04,33268 to 0 router violations in 7 passes; 315 then 32 antenna nets
mend_5_eco,e70d0b8,ECO stage (9772 s),-1.306,-49.5,0.086,not run,0,1188401,56.69,stage extraction: before -3.555 / -470.5; worst head_ptr_n_q[1] to u_beat_arb/c2_q through a chain of 17 rebuffer cells added in round 2; 0 antenna nets
mend_5_eco_local,e70d0b8,local ECO stage (1705 s),-0.851,-17.369,0.086,not run,0,1189236,56.71,stage extraction; 19 rebuffer series taken out; every path left starts at u_hi_ingress/u_skid/head_ptr_n_q[1]
mend_5_eco_clock,e70d0b8,clock ECO stage (2894 s),-0.852,-17.276,0.017,not run,0,not measured,56.78,stage extraction; ctl_clk minus core_clk -419.1 / -121.7 ps at slow / fast against 120 ps; 7 root buffers and 284 leaf cells on 67 registers
mend_5_signoff,a8d22f5 (layout of e70d0b8),whole sign-off run on the layout of mend_5 (make -k all THREADS=8; recorded),-0.803,-14.27,0.015,not run,0,1192000,56.78,SIGNOFF FAIL: 24 checks pass; fail drc (M2Fil.h) parasitics (spare_59_low) slack (setup) clocks (ctl_clk port skew 0.911 ns) electrical (slew 2.531 ns)
mend_6_place,85378e1,placement,-0.503,-9.426,not run,not run,not run,1038134,53.35,abort of an untrusted unclosed entry marks its words ERROR
mend_6_tree,85378e1,tree repair stage,-0.341,-29.5,0.100,not run,not run,not measured,55.93,core_clk skew 1.199 ns
mend_6_grt_1,85378e1,global route stage (Metal2 0.65 Metal3 0.5 held back),-2.796,-14.9,-0.044,620,not run,not measured,56.06,660 overflowing edges after the first route; most north-south across tag way 3
mend_6_route_1,85378e1,route stage (stopped after 13 passes),not measured,not measured,not measured,not run,421,not measured,not measured,33623 to 421 router violations; 404 shorts on Metal4 inside tag way 3 with its obstructions and supply pins; stopped as not converging
mend_6_grt,adac521,global route stage (Metal2 0.4 Metal3 0.3 held back),-1.009,-9.6,-0.170,0,not run,not measured,56.04,0 overflowing edges after both routes
mend_6_route,adac521,route stage (3593 s detailed route; 1422 s antenna reroute),not measured,not measured,not measured,not run,0,1163170,56.13,43491 to 0 router violations in 6 passes; 414 then 36 antenna nets
