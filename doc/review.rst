Design review table
===================

Each finding of the design review of the architecture plan (DR-1 to
DR-13) is listed with the testbench case or the run that covers it and its
state. Case names are those printed by ``tb/spc_tb.sv`` as ``CASE <name>``;
runs are ``signoff`` runs or the project's own flow stages. The state names
the run that closed the finding, or says what is still missing.

=====  ==========================================  ==================================  ========================================
Item   Finding                                     Case or run                         State
=====  ==========================================  ==================================  ========================================
DR-1   one S register shared by all slots gives    dr1_interleaved_by_drive,           see the bench record in runs/bench.rst
       wrong Q rows                                dr1_back_to_back_egress_low_100_
                                                   cycles, dr1_adjuster_last_then_
                                                   first, dr1_partial_off_diagonal4,
                                                   dr1_workload_orders
DR-2   deltas routed by footprint reject legal     dr2_legal_delta_order,              see runs/bench.rst
       deltas and reach the wrong entry            dr2_early_delta_flagged,
                                                   dr2_early_delta_of_waiting_update
DR-3   a waiting host header blocks the            dr3_deltas_pass_waiting_host        see runs/bench.rst
       drive-read stream
DR-4   more unclosed updates than entries, or      dr4_eight_unclosed_complete,        see runs/bench.rst
       more than four in a set, deadlock           dr4_overflow_past_entries,
                                                   dr4_set_four_unclosed_fifth_
                                                   overflows, dr4_full_table_waits_
                                                   for_closed, dr4_set_fifth_waits_
                                                   for_closed
DR-5   abort with beats and deltas in flight       dr5_tag_parity_abort_reissue,       see runs/bench.rst
       corrupts the reissue                        rev5_1_abort_before_close
DR-6   a reset of one domain fakes a self-test     dr6_rev5_6_rst_alone_after_mbist,   see runs/bench.rst
       start; self-test under traffic destroys     dr6_rev5_6_trst_alone_during_
       the arrays                                  traffic, rev5_3_mbist_refused_
                                                   update_open
DR-7   a lock-entry parity error acted on          dr7_entry_stripe_bit_flip           see runs/bench.rst
       through the corrupt stripe field
DR-8   tck crossings under clock groups lose       ``make early``: signoff --early     closed for the synthesized netlist:
       their bound                                 on the placed database              sdc, constrained and exceptions pass in
                                                                                       func, shift and mbist (early check on
                                                                                       1_2_yosys.v, see runs/early.txt)
DR-9   tag content random after power-up and       dr9_rst_mid_traffic,                see runs/bench.rst; the gate-level runs
       self-test; stale ways pinned after reset    dr9_traffic_after_mbist             from random memory starts are not run
                                                                                       yet
DR-10  a way unpinned while its stripe still       dr10_disjoint_updates_under_set_    see runs/bench.rst
       holds an entry                              pressure, dr10_error_way_survives_
                                                   until_abort
DR-11  the centre column cannot hold the central   placement density picture           open: placement picture in
       logic and is the only north-south route     (runs/place.png); global-route      runs/place.png; global route not run
                                                   congestion picture
DR-12  a macro clock lead of 0.5 to 0.8 ns does    macro-pin hold and lead per corner  open: needs the clock tree
       not cover macro input hold                  after the clock tree
DR-13  the plan's core size gives 57.6%            utilization from                    see runs/place.rst
                                                   flow/scripts/utilization.py on the
                                                   placed design
=====  ==========================================  ==================================  ========================================
