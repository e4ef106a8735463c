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
     - case passes; the lock run fails later at dr4_full_table_waits_for_closed (signoff/pending)
   * - DR-4
     - More unclosed updates than entries, or more than four in a set, deadlock.
     - dr4_eight_unclosed_complete, dr4_overflow_past_entries, dr4_full_table_waits_for_closed, dr4_set_four_unclosed_fifth_overflows, dr4_set_fifth_waits_for_closed (run test=lock)
     - open: dr4_full_table_waits_for_closed fails (pending row); the cases after it in the lock run are not reached
   * - DR-5
     - Abort with beats and deltas in flight corrupts the reissue.
     - dr5_tag_parity_abort_reissue, rev5_1_abort_before_close (run test=errors)
     - closed: run test=errors passes
   * - DR-6
     - A reset of one domain fakes a self-test start; self-test under traffic destroys the arrays.
     - dr6_rev5_6_rst_alone_after_mbist, dr6_rev5_6_trst_alone_during_traffic (run test=resets); rev5_3_mbist_refused_update_open (run test=mbist)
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
     - dr9_rst_mid_traffic (run test=resets), dr9_traffic_after_mbist (run test=mbist)
     - bench cases pass; gate-level runs from random memory starts not run
   * - DR-10
     - A way unpinned while its stripe still holds an entry.
     - dr10_disjoint_updates_under_set_pressure, dr10_error_way_survives_until_abort (run test=lock)
     - open: in the lock run after the failing case, not reached
   * - DR-11
     - The centre column cannot hold the central logic and is the only north-south route.
     - placement density picture (runs/place.png); global-route congestion report and picture (runs/route.rst)
     - open: global route of commit 848b171 leaves 2,577 overflowing gcell edges after 15 passes, 91% of
       them vertical across the tag way T3 and the P3 macro; a 100 um corridor between the Q and P columns
       took the east-edge routes (runs/route.rst, grt_1 to grt_3)
   * - DR-12
     - A macro clock lead of 0.5 to 0.8 ns does not cover macro input hold.
     - macro-pin hold and lead per corner after the clock tree
     - partly closed: the macro branch leads the core_clk register mean by 1.303 ns at the slow corner with
       placement parasitics (commit 848b171, build/pnr/reports/cts_arrivals.txt); fast-corner hold after
       repair +0.043 ns; the lead on the routed design at every corner is in runs/route.rst
   * - DR-13
     - The plan's core size gives 57.6%, over the 56% top.
     - flow/scripts/utilization.py on the placed design (make check-floorplan)
     - closed at placement: 51.67% on a 2,540 x 1,693 um core sized for 55.8% after scan, tree and repair (runs/place.rst)
