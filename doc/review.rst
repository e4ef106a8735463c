Design review table
===================

Each finding of the design review of the architecture plan (DR-1 to
DR-13) is listed with the testbench case or the run that covers it and
its state. Case names are those the testbench prints as ``CASE <name>``.
Bench states come from ``signoff run signoff/spc.toml --only
lock,design,bench`` on the commit that last changed this file.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Item
     - Finding
     - Case or run
     - State
   * - DR-1
     - One S register shared by all slots gives wrong Q rows.
     - dr1_interleaved_by_drive, dr1_back_to_back_egress_low_100_cycles, dr1_adjuster_last_then_first, dr1_three_stripes_egress_low, dr1_partial_off_diagonal4, dr1_workload_orders (run test=sregs)
     - closed: run test=sregs passes (signoff --only bench, commit of this file)
   * - DR-2
     - Deltas routed by footprint reject legal deltas and reach the wrong entry.
     - dr2_legal_delta_order, dr2_early_delta_flagged (run test=errors); dr2_early_delta_of_waiting_update
     - closed: run test=errors passes
   * - DR-3
     - A waiting host header blocks the drive-read stream.
     - dr3_deltas_pass_waiting_host (run test=lock)
     - closed: run test=lock passes (bench 10 of 10 runs)
   * - DR-4
     - More unclosed updates than entries, or more than four in a set, deadlock.
     - dr4_eight_unclosed_complete, dr4_overflow_past_entries, dr4_full_table_waits_for_closed, dr4_set_four_unclosed_fifth_overflows, dr4_set_fifth_waits_for_closed (run test=lock)
     - closed: run test=lock passes, every case of it reached (bench 10 of 10 runs)
   * - DR-5
     - Abort with beats and deltas in flight corrupts the reissue.
     - dr5_tag_parity_abort_reissue, rev5_1_abort_before_close (run test=errors)
     - closed: run test=errors passes
   * - DR-6
     - A reset of one domain fakes a self-test start; self-test under traffic destroys the arrays.
     - dr6_rev5_6_rst_alone_after_mbist, dr6_rev5_6_trst_alone_during_traffic, dr6_trst_alone_tck_stopped_after_mbist (run test=resets); rev5_3_mbist_refused_update_open (run test=mbist)
     - closed: runs test=resets and test=mbist pass
   * - DR-7
     - A lock-entry parity error is acted on through the corrupt stripe field.
     - dr7_entry_stripe_bit_flip (run test=errors)
     - closed: run test=errors passes
   * - DR-8
     - tck crossings under clock groups lose their bound.
     - signoff --early on the placed database (make early)
     - closed for the placed database: sdc, constrained and exceptions pass in func, shift and mbist (runs/early.txt)
   * - DR-9
     - Tag content random after power-up and self-test; stale ways pinned after reset.
     - dr9_rst_mid_traffic (run test=resets), dr9_traffic_after_mbist (run test=mbist); ``make randmem`` and ``make randmem-final``: runs test=resets, test=mbist and test=workload on the synthesized and on the final netlist with all 12 SRAM model arrays filled with random words at time 0, seeds 1 to 3 (doc/verification.rst, Random SRAM content on the synthesized netlist)
     - closed: ``make randmem`` passes 9 of 9 runs with 12 of 12 arrays filled in each on the synthesized netlist (commit 87d28a7), and ``make randmem-final`` the same 9 of 9 on the simulation netlist of the views of the layout of b47d92b (runs/randmem_final.txt); ``make randmem-test`` sees the check fail on a tag fill after the initialization (4 of 4 runs) and on a netlist without one tag macro (11 arrays filled). The bench cases also pass on the synthesized and final netlists (gatesim of the whole sign-off runs)
   * - DR-10
     - A way unpinned while its stripe still holds an entry.
     - dr10_disjoint_updates_under_set_pressure, dr10_error_way_survives_until_abort (run test=lock)
     - closed: run test=lock passes
   * - DR-11
     - The centre column cannot hold the central logic and is the only north-south route.
     - placement probes and the global route after the tree (runs/route.rst grt_12 to grt_15); congestion picture
     - closed: the detailed route of the layout of commit bc1d510 ends without a violation after 6 passes, with routing obstructions over the macros and a second global route after repair (12 overflowing gcell edges; runs/route.rst, route_26); the sign-off ``routing`` and ``lvs`` items pass on it
   * - DR-12
     - A macro clock lead of 0.5 to 0.8 ns does not cover macro input hold.
     - macro-pin hold and lead per corner after the clock tree and on the routed layout (``make measure``)
     - closed: on the final layout of commit b47d92b the macro branch leads the core_clk register mean by 1.032 ns
       at slow, 0.599 ns at typical and 0.365 ns at fast (runs/measure.txt), and sign-off hold, macro inputs
       included, is met in every mode and corner; on that of bc1d510 the lead was 1.215 ns, 0.713 ns and 0.427 ns
   * - DR-13
     - The plan's core size gives 57.6%, over the 56% top.
     - flow/scripts/utilization.py on the placed design (make check-floorplan) and on the final layout (make measure)
     - open: 52.95% placed; 56.29% on the final layout of commit b47d92b and 56.38% on that of bc1d510
       (runs/measure.txt), over the 56% of the requirements on the core held by the locked limits

Review of the first full pass
-----------------------------

The first full layout of the frozen RTL (flow commit 0e1a441) and its whole
sign-off run gave the findings R3-1 to R3-12. Each is listed with the run or
test that covers it and its state when this file was last changed.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Item
     - Finding
     - Case or run
     - State
   * - R3-1
     - The core was held at 2,540 x 1,693 um, sized for a smaller netlist; utilization 58.50% on the final layout.
     - outline goals of the locked limits (``goals`` in the sign-off run); flow/scripts/utilization.py
     - open: core 2,596.80 x 1,731.24 um, die 4.535 mm2 at 1.5001 (commit 37fe9b2), the sign-off ``goals`` pass; 52.95% placed; on the final layout 56.38% (bc1d510), 57.05% (e03fe60), 56.29% (b47d92b, eco_33), 56.34% (eco_35), 56.61% (eco_39), 56.63% (eco_local_6) and 56.63% (eco_local_8, the release layout), where the tree buffers sized down by the tree stage save 39,754 um2 (runs/route.rst, tree_29) and the ECO stage adds 0.7% to 1.0% of the core; 56.66% on the layout of eco_clock_4; a chain order by clock arrival after the tree (trial scan_order_1, runs/route.rst) took 5,000 um2 off by the clock ECO stage (56.55%) and left setup at -0.387 ns
   * - R3-2
     - Overflowing gcell edges of the post-tree global route, and their cause, were not known.
     - runs/route.rst grt_attribution, grt_12 to grt_15; doc/design_review.rst R3R-1 to R3R-15
     - closed: edges attributed to nets and unit pairs; floorplan changed at the cause; 12 overflowing edges after the second global route and a detailed route without violations (route_26, commit bc1d510); the MBIST capture bits are not a cause
   * - R3-3
     - Setup was not met after the tree before detailed routing.
     - ``cts_timing_summary.txt`` and ``grt_timing_summary.txt`` of the run; skid head pointer copies (commit 3620db7)
     - open: detailed routing of the release layout started at -0.142 ns after the tree (tree_29, commit b47d92b), not with setup met and a routing margin as the finding asks; sign-off setup is met on the release layout (eco_clock_4): +0.048 ns at slow, hold +0.048 ns at fast, SIGNOFF PASS, as on the layout of eco_local_8 (+0.048 ns, hold +0.091 ns), after the local ECO stage of commit 2861e8b takes out rebuffer cells of one near load on paths within the setup margin (runs/route.rst, eco_local_8; doc/eco.rst). Before it: setup after the tree +0.088 ns (cts_27) and -0.142 ns (tree_29, commit b47d92b); sign-off setup -0.872 ns at slow on the layout of b47d92b (72 endpoints, 32.86 ns in all; u_hi_ingress/u_skid/head_ptr_n_q[4] to u_beat_arb/c2_valid), after the ECO stage with stronger slow drivers (runs/route.rst, eco_33), and -1.017 ns (85 endpoints, 32.7 ns) on the layout of eco_35, whose antenna rounds slow the same paths; -0.274 ns (20 endpoints, 1.884 ns) on the layout of eco_39, whose ECO stage takes rebuffer chains out and reads slow drivers at every output pin; -0.043 ns (3 endpoints, 0.076 ns) on the layout of eco_local_6, after the local ECO stage of commit 04d640b, with four rebuffer cells in series (0.51 ns) on its worst path; -1.596 ns on the layout of e03fe60, -4.946 ns on that of bc1d510. Every failing path runs around the loop of skid head, lock check, grant and skid pop in one cycle; a registered skid head (commit 2591af8, tree_30, route_30, eco_34) gave -0.045 ns after the tree but -1.211 ns at sign-off (134 endpoints), because the pop's fanout to the head register moved to the end of the loop, and was taken out (commit 2c58e4b). the ECO and local ECO stages close it after the route
   * - R3-4
     - No skew target; clock nets detoured; port register skew, clock pin slew and the ctl_clk match missed.
     - ``make measure`` (flow/scripts/measure_clock.py); sign-off ``clocks``
     - open: on the layout of b47d92b port register skew and clock pin slew pass at sign-off, after the tree stage's leaf buffers for registers on branch nets and its sized-down buffers (runs/route.rst, tree_29); core_clk skew 0.903 ns at slow (1.237 ns on e03fe60); ctl_clk up to 529.2 ps from core_clk at the crossing registers (335.4 ps on e03fe60; limit 150 ps); macro lead 1.032 ns at slow; on the layout of eco_39 core_clk skew 0.906 ns at slow, ctl_clk up to 302.9 ps from core_clk at slow and 213.4 ps at fast, macro lead 1.048 ns at slow; on the layout of eco_local_6 ctl_clk up to 305.5 ps from core_clk at slow; on the layout of release 1.0 (eco_local_8) ctl_clk up to 302.2 ps from core_clk at slow and 212.1 ps at fast; on the release layout (eco_clock_4, the clock ECO stage of eea4ebc, doc/eco.rst) ctl_clk within 150 ps of core_clk at every corner (-130.1 ps at slow, +94.7 ps at typ, +83.9 ps at fast), core_clk skew 0.903 ns at slow, ctl_clk skew 0.625 ns at slow, macro lead 1.046 ns at slow (runs/measure.txt), port register skew 0.423 ns and clock pin slew pass at sign-off; no skew target built yet
   * - R3-5
     - Hold repaired only after the tree; the test-mode reset tree missed its 8.0 ns bound in shift.
     - hold repair after the tree and at global route; flow/scripts/reset_tree.tcl; sign-off ``slack``
     - closed: sign-off hold met in every mode and corner, recovery in shift included, on the layouts of eco_32 and of b47d92b (eco_33), after the ECO stage's hold round on extracted wires; -0.134 ns at fast on the layout of e03fe60, whose last hold repair came before the last routes; reset tree sized by load (flow/scripts/reset_tree.tcl)
   * - R3-6
     - Antenna repair was off in the flow.
     - route stage antenna round; sign-off ``antenna``
     - closed: no net over the ratio on the release layout (eco_local_8) after the local ECO stage's antenna round (4 nets before it, commit 2861e8b), sign-off ``antenna`` passes; 0 also on the layout of eco_local_6 (3 nets before its antenna round, commit 04d640b); 0 also on the layout of eco_39 after the ECO stage's three antenna rounds (127, 8 and 1 nets before them, commit 8c7020a); 0 also on the layout of eco_35 after two rounds (232 and 19 diodes, commit a467f1f); 0 also on the layout of eco_34; 5 nets on the layout of b47d92b after one round, 12 on that of e03fe60, 283 on that of bc1d510, whose antenna round stopped on DPL-0036, fixed by commit 9b09d84 (decap and fill out first)
   * - R3-7
     - Well rules beside the SRAMs (NW.b1, NBL.c, NBL.d) with rows 0.96 um from the macros.
     - ``make check-floorplan`` (row clearance on four edges); DRC of the filled GDS
     - closed: the DRC of the filled GDS of the layouts of bc1d510 and e03fe60 has no violation (sign-off ``drc``, whole runs); rows end 3.36 um beside and 3.2 um above and below each macro (commits 37fe9b2, 1e5cb31)
   * - R3-8
     - Density under the deck's minimum; TopMetal2 empty; TM2.bR not measured.
     - flow/scripts/fill.py in ``make gds``; flow/scripts/check_tm2_br.py in ``make measure``
     - closed: on the filled GDS of the layouts of bc1d510 and e03fe60 the sign-off ``drc`` check, density rules included, has no violation, and flow/scripts/check_tm2_br.py finds no TM2.bR violation (runs/measure.txt)
   * - R3-9
     - Current density over 56% on 4 segments (Via4 beside P3).
     - ``make measure`` (flow/scripts/measure_current.py, flow/scripts/measure_rail_current.py)
     - open ('tool:' on signoff/pending): flow/scripts/measure_rail_current.py, which takes the rail currents from the Via1 segments and the cells' power, finds the worst Metal1 rail at 45.83% and none over 56% on the release layout (eco_clock_4); on the IR solver's CSV, on the release layout (eco_clock_4) 4 segments over 56% of the LEF DC limit, worst 68.95%, and on those of eco_local_8, eco_local_6 and eco_39 worst 69.00% on a 0.20 um VDD Metal1 segment at x 1,955.4 um y 61.2 um, none over 70% (runs/measure.txt); 68.90% on the layout of eco_35; 79.15% and 1 over 70% on the layout of bc1d510; Via4 beside the macros no longer among them; all 4 segments of eco_local_8 and of eco_clock_4 end at a Metal1 node where the IR solver's currents do not add up, and its Metal1 pin voltages step along one continuous rail, so the Metal1 figures of this solver do not measure the rail currents; the largest Via1 current is 18.3% of a rail's limit (doc/measurements.rst)
   * - R3-10
     - The update protocol had no model check.
     - ``make model``
     - closed: two Murphi models; the fault they found is fixed (case model_error_join_deltas_dropped, commit 87b5035); 5 of 5 runs pass (commit f4d6ac0)
   * - R3-11
     - The single-cycle forward of the requirements is left out without a proof.
     - pipeline model; assertions same_word_write_spacing and read_meets_no_earlier_write in every bench run
     - closed: the model finds no same-word beats within three cycles, and the assertions hold in 10 of 10 runs
   * - R3-12
     - This table was out of date.
     - this file
     - closed with the states above (layouts of bc1d510, e03fe60, b47d92b, eco_34, eco_35, eco_39, eco_local_6, eco_local_8 and eco_clock_4 and their whole sign-off runs)
