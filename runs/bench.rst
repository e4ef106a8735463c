Bench runs on the mended RTL and on the RTL before the mends
============================================================

bench_mends_old: the bench of commit 74edba6 on the RTL of commit 8036f94
-------------------------------------------------------------------------

Cases were added to the runs ``test=recovery`` (new), ``test=errors``, ``test=axi``, ``test=mbist`` and
``test=workload`` for faults of the lock table, the tag state writes, the egress free, the control port, the TAP
and the full-stripe rate at ``DATA_DRIVES`` 2. Each case was written from the rule of Interface of the stripe
parity cache or Specification of the stripe parity cache that the fault breaks.

To see each case fail before the mends, the bench of commit 74edba6 ran on the RTL of commit 8036f94: a detached
worktree of 74edba6 with ``rtl/`` taken from 8036f94 (``git checkout 8036f94 -- rtl``), ``+keep_going`` appended to
every plusargs entry of design.json in that worktree only, and
``signoff run signoff/spc.toml -j 2 --only lock,design,bench``. The design check passes and the bench check fails
in five runs: recovery (30 failures), errors (34), mbist (25), axi (5) and workload. The runs partial, lock,
sregs, resets and random (seeds 1 and 2) pass. First failure line of each case (seed 1)::

    CASE recovery_update_opens_at_last_egress_beat FAIL B of stripe 0x0026d086, first beat -1 cycles from A's
      last egress beat: unexpected error, ERR_INFO 0x886003c1 (cycle 1515)
    CASE recovery_waiting_burst_after_abort_tag_parity FAIL tag parity: B after the abort freed A: unexpected
      error, ERR_INFO 0x8a0001c0 (cycle 5205)
    CASE recovery_waiting_burst_after_abort_overwrite FAIL overwrite: B after the abort freed A: unexpected
      error, ERR_INFO 0x8a1003c0 (cycle 11873)
    CASE recovery_abort_keeps_way_of_open_update FAIL LOOKUP of 0x000637a2 gives 0x80000000 after the abort of A,
      expected HIT, OPEN and SLOT 1 of U (cycle 18385)
    CASE recovery_abort_with_flipped_set_bit FAIL LOOKUP of 0x00ec62ab gives 0x80000000 after the abort of U,
      expected HIT, OPEN and SLOT 1 of O (cycle 24987)
    CASE errors_two_entry_flips_reported FAIL second flip: no error in the log after the clear (ERR_COUNT 67),
      entry 1 of stripe 0x00d93282 failed and was not reported (cycle 14851)
    CASE errors_stripe_flip_split_update_reported FAIL split update second entry: no error in the log after the
      clear (ERR_COUNT 2), entry 1 of stripe 0x000c9c83 failed and was not reported (cycle 23325)
    CASE errors_clear_without_abort_reported FAIL after clear 1 without an abort: no error in the log after the
      clear (ERR_COUNT 3), entry 1 of stripe 0x00f171e2 failed and was not reported (cycle 44971)
    CASE errors_aborted_end_burst_next_update FAIL next update after the aborted update's eg_end burst: entry 0
      in state 0, expected 3 (cycle 31735)
    CASE errors_abort_done_adjacent_frees FAIL offset 0: IRQ_STATUS 0x00000000 after both aborts took effect,
      ABORT_DONE not set (cycle 39571)
    CASE errors_abort_done_consecutive_frees FAIL offset 0: IRQ_STATUS 0x00000000 after both aborts without
      INVALIDATE took effect, ABORT_DONE not set (cycle 42719)
    CASE axi_lookup_while_host_waits FAIL burst waiting, stripe of the closed update: LOOKUP of 0x00d79c53, DONE
      still 0 32 core cycles after the write's address handshake (cycle 4723)
    CASE axi_lookup_replaced FAIL during the tag initialization, gap 0: LOOKUP_RESULT 32 core cycles after DONE:
      register 0x028 reads 0x00000000, expected 0x80000000 under mask 0xffffffff (cycle 6147)
    CASE mbist_ctrl_tms_reset FAIL MBIST_CTRL captured 0010 after FAIL_INJECT 1 and tms high for 6 tck cycles,
      expected 0000 (cycle 19289)
    CASE mbist_power_up_state_tms_reset FAIL START after START and FAIL_INJECT held through rst_n and a TAP reset
      by tms: MBIST_CTRL captured 0011 by the START scan, expected 0000 (cycle 75780)
    CASE mbist_done_with_own_status FAIL FAIL_INJECT test after a passing test: MBIST_STAT[7:0] 00001001 with
      DONE, 879 tck cycles after START (cycle 117801)
    CASE mbist_withdrawn_then_new_test FAIL START = 0, tms and trst_n during a test, each followed by START = 1:
      first test running: MBIST_STAT[203:2] not 0 with DONE 0 (PASS 0, REFUSED 0, fail flags 0xfffff)
      (cycle 144775)
    CASE mbist_withdrawn_by_tms_reset FAIL TAP reset by tms during a test, no new START: TAP reset by tms during
      the test: MBIST_STAT DONE 0 BUSY 1, expected DONE 0 BUSY 0 (cycle 161766)
    CASE workload_dd2_random_symbol_order FAIL sustained_beats_per_kcycle 876 at DATA_DRIVES 2 with one-symbol
      bursts in a random order, expected 1000 (cycle 30588)

Cases that do not fail on the RTL of 8036f94 in this run:

* ``mbist_power_up_without_trst`` passes, since Verilator starts the TAP's registers at zero with seed 1. With
  ``+verilator+rand+reset+2`` seeds 3 and 5 fail there (MBIST_CTRL captured 0010 and 0011 by the START scan);
  seeds 1, 2 and 6 stop at 4 ns on the assertions ``way_writes_are_current`` and ``busy_means_write_pending``
  of rtl/spc_tag.sv, which judge the tag before reset has acted. The gate-level runs of sign-off start from
  random states.
* ``workload_dd3_random_symbol_order``, ``workload_dd4_random_symbol_order`` and
  ``workload_dd5_random_symbol_order`` give 1000 on both RTL versions; the rate at ``DATA_DRIVES`` 3 to 5 was met
  before the mends.
* The ABORT_DONE cases fail at offset 0 only, of the 13 offsets swept from -6 to +6 core cycles.

Checks that these runs do not reach were each seen to fail once on a changed copy of the mended RTL, outside the
repository: ``errors_clear_without_abort_reported`` with the report clear of ``spc_lock`` tied to 0,
``errors_aborted_end_burst_next_update`` with ``sent_all`` removed from the free condition,
``errors_abort_done_consecutive_frees`` with the one-bit ABORT_DONE toggle of 8036f94, and
``mbist_done_with_own_status`` with only the Test-Logic-Reset mend in rtl/spc_tap.sv.

bench_mends: the bench of commit 28caabf on the mended RTL
----------------------------------------------------------

``make bench function THREADS=4`` at commit 28caabf (the RTL of 74edba6 with the bench cases for two mutant
survivors): lock 2 of 2, design 14 of 14, bench 16 of 16 items in 21 s, figure
``bench_sustained_beats_per_kcycle`` = 1000; coverage 3 of 3 items (99.18% of lines, 97.92% of branches);
mutants 26 of 30 over all modules and 20 of 20 in control logic, survivors 12, 16, 21 and 22, each equivalent
at the ports (doc/verification.rst, Mutants). The gate-level runs of the bench on the synthesized netlist of
74edba6 (``signoff run signoff/spc.toml -j 3 --only gatesim``) pass 11 of 11; the final netlist does not exist
yet, so that item of the check fails with "there is no file build/pnr/8_final.odb".

======================  ==================  ==================
Run                     Simulated time      Wall time
======================  ==================  ==================
test=workload           305 us              0.73 s
test=partial            168 us              0.21 s
test=lock               266 us              0.35 s
test=errors             200 us              0.24 s
test=recovery           40 us               0.07 s
test=sregs              36 us               0.11 s
test=axi                62 us               0.09 s
test=mbist              1.37 ms             1.33 s
test=resets             1.01 ms             1.08 s
test=random, seed 1     365 us              0.41 s
test=random, seed 2     367 us              0.40 s
======================  ==================  ==================

The run ``test=mbist`` took 505 us on commit 8036f94; it now runs nine March C- tests.

bench_tag_sweep: the tag sweep after every abort
------------------------------------------------

A stripe set bit flipped in a lock entry (INJECT.ENTRY, BIT 3) gives the
log, and so the ABORT written from it, the set X[7:0] XOR 8. The checked
invalidation of the abort read that set, and the word of stripe X stayed
OPEN (or FLUSH for a closed update) with the aborted slot. A reissue of X
then failed with SLOT_MISMATCH while the slot's next user was unclosed or
in ERROR. The RTL of commit 0188545 sweeps all 256 tag sets after every
abort and clears each valid word with good parity that names the aborted
slot in OPEN or FLUSH; ABORT_DONE is set when the sweep has ended.

The cases recovery_set_flip_open_update_reissued,
recovery_set_flip_closed_update_reissued and recovery_abort_sweep_time were
added in commit b1b654e, on the RTL of commit 0d12226.
``make bench THREADS=4`` (``signoff run signoff/spc.toml -j 4 --only
lock,design,bench``) at b1b654e: design 14 of 14, bench 15 of 16 items in
24 s, run ``test=recovery`` fails::

    BENCH FAIL recovery_set_flip_open_update_reissued: U after the aborts of
      entries 0 and 1: LOOKUP of 0x0004bec1 gives 0xc6000001 (HIT, WAY 0,
      STATE 011, SLOT 0), expected a miss or a state other than OPEN and
      FLUSH (seed 1, cycle 5105)

With ``+keep_going`` (direct Verilator build, same sources) the same run
also gives::

    CASE recovery_set_flip_open_update_reissued FAIL first burst of U's
      reissue with Z open in entry 0: unexpected error, ERR_INFO 0x8c1003c1
      (cycle 5233)
    CASE recovery_set_flip_closed_update_reissued FAIL U after the abort of
      entry 0: LOOKUP of 0x0018f3c4 gives 0xca000021 (HIT, WAY 0, STATE 101,
      SLOT 0), expected a miss or a state other than OPEN and FLUSH
      (cycle 13843)
    CASE recovery_set_flip_closed_update_reissued FAIL ERR_COUNT 0 -> 3 for
      the two flips and U's reissue, expected the two flips only
      (cycle 13991)
    CASE recovery_abort_sweep_time FAIL irq 19 core cycles after the ABORT
      write's address handshake, expected 256 to 300 (cycle 22454)

ERR_INFO 0x8c1003c1 is SLOT_MISMATCH of entry 1, way 0, SET 0xc1: the
reissue of U fails in its first burst.

The bench of commit 3e691ba on the RTL of 0d12226 (a copy under the build
folder, direct Verilator build, ``+keep_going``) fails these three cases with
the same first lines, and also errors_abort_done_adjacent_frees and
errors_abort_done_consecutive_frees ("ABORT_DONE seen 1 times in 400 reads
of IRQ_STATUS"): these two cases now clear ABORT_DONE between the two aborts
and expect it twice, which holds only when the aborts act one sweep apart.

Results on the RTL with the sweep, ``make bench THREADS=4`` and ``make
function THREADS=4``:

==========  ==================  ==============  ================  ===========  ===========
Commit      bench               lines           branches          mutants all  control
==========  ==================  ==============  ================  ===========  ===========
0188545     16 of 16, 24 s      99.20%          97.96%            27 of 30     19 of 20
d5d5c6c     16 of 16, 30 s      99.20%          97.96%            27 of 30     20 of 20
3e691ba     16 of 16, 29 s      99.20%          97.96%            28 of 30     20 of 20
==========  ==================  ==============  ================  ===========  ===========

Survivor 96 of the run on 0188545 and survivor 21 of the run on d5d5c6c
were answered by the checks added in d5d5c6c and 3e691ba
(doc/verification.rst, Mutants). Survivors 12 and 16 of the run on 3e691ba
are equivalent at the ports. recovery_abort_sweep_time on 3e691ba measures
274, 276 and 276 core cycles from the ABORT write's address handshake to
``irq`` with 0, 1 and 2 LOOKUP reads during the sweep.

======================  ==================  ==================
Run (3e691ba)           Simulated time      Wall time
======================  ==================  ==================
test=workload           305 us              0.49 s
test=partial            168 us              0.32 s
test=lock               269 us              0.41 s
test=errors             488 us              0.59 s
test=recovery           86 us               0.17 s
test=sregs              36 us               0.08 s
test=axi                64 us               0.09 s
test=mbist              1 ms                2.12 s
test=resets             1 ms                1.00 s
test=random, seed 1     365 us              0.42 s
test=random, seed 2     367 us              0.43 s
======================  ==================  ==================

Verilator prints the times of ``test=mbist`` and ``test=resets`` to 1 ms
only. The run ``test=errors`` took 200 us on b1b654e: every abort now lasts
about 265 core cycles, and the run has more aborts and reissues.

Not run for this change: the gate-level runs (gatesim), synthesis and the
layout stages. The refusal of a self-test during a sweep is not reached by
any case.

bench_key_match: a header waiting while INJECT.ENTRY flips its entry's stripe
------------------------------------------------------------------------------

The lock table compares the stripe of each skid buffer entry with every
entry's stripe in registers (``rtl/spc_key_match.sv``, RTL of commit
91550e1). A stored beat is compared again only with a stripe that changes:
an entry taken by a new update (change A) or a stripe bit flipped by
INJECT.ENTRY (change B). On 91550e1 the bench passed 16 of 16 items with
change B removed (``end else if (change_b_hit[k]) begin`` made
``end else if (1'b0) begin``): no case held a header in a skid buffer while
INJECT flipped a stripe bit of the entry it waits on.

Commit 20c9727 adds recovery_waiting_host_header_entry_flip and
recovery_waiting_delta_header_entry_flip to ``test=recovery``
(doc/verification.rst, recovery). The mutated file was a copy under the
build folder; the bench was built from it directly with Verilator, with the
build options of sign-off's bench check, and run with ``+verilator+seed+1
+test=recovery +period_ns=8.333``. First failure lines::

    [88253000] %Error: spc_lock.sv:762: Assertion failed in
      spc_tb.dut.u_lock.g_match_check[0].host_match_check: 'assert' failed.
    (+verilator+noassert)
    BENCH FAIL recovery_waiting_host_header_entry_flip: B's first burst not
      accepted 200 cycles after the INJECT write that flipped stripe bit 5 of
      A's entry 0 (2 beats) (seed 1, cycle 10789)

With the host case left out of a copy of the bench::

    [86836000] %Error: spc_lock.sv:764: Assertion failed in
      spc_tb.dut.u_lock.g_match_check[0].drive_match_check: 'assert' failed.
    (+verilator+noassert)
    BENCH FAIL recovery_waiting_delta_header_entry_flip: ERR_COUNT 15 -> 16
      after the old data of X passed E's flipped entry, expected the flip and
      one STRAY_DELTA (seed 1, cycle 10511)

The ERR_COUNT values are read before the flip and after the delta passed;
the check after the flip alone (up by one) passed.

The same build with change A removed (``change_a_hit[k]`` made ``1'b0``)
fails ``drive_match_check`` in ``test=partial`` (case
rev5_4_deltas_read_after_close), ``test=mbist``, ``test=resets`` and both
random runs. With ``+verilator+noassert`` only ``test=random`` seed 2 fails:
``host beat 2 of a burst of stripe 0x92ec9707 drive 0 row 0 not accepted in
40000 cycles``.

On the unchanged RTL, at commit 20c9727:

=========================================  ==========================================
Command                                    Result
=========================================  ==========================================
``make bench THREADS=4``                   design 14 of 14, bench 16 of 16 items
                                           in 26 s, lock N/A,
                                           ``bench_sustained_beats_per_kcycle``
                                           = 1000
``make function THREADS=4``                coverage 3 of 3 items, lines 99.22%
                                           (2,023 of 2,039), branches 98.00%
                                           (733 of 748); mutants 28 of 30 all,
                                           20 of 20 control, survivors 12 and 16
=========================================  ==========================================

``test=recovery`` now takes 101 us of simulated time (86 us on 3e691ba) and
0.13 s of wall time. Not run for this change: the gate-level runs
(gatesim), synthesis and the layout stages.

bench_key_flip_match: an INJECT.ENTRY flip onto the stripe of a waiting header
------------------------------------------------------------------------------

Sign-off's mutant check on the RTL of commit c044831 (``make function
THREADS=2`` on 0132f99 and on 5a9ffbe) reports::

    note: survivor 15 (all): rtl/spc_key_match.sv:74: the value after
      'end else if (change_b_hit[k]) begin' stuck at 0, in the logic of
      u_lock.u_drive_match.key_next

In the mutated netlist of that run the change is one bit: the next
comparison of drive-read skid entry 1 (``u_dr_ingress.u_skid.entry_q[1]``)
with lock entry 2. The cases of bench_key_match flip a stripe that matched
the waiting header, so 0 is also the right value there. Commit 64f048c adds
recovery_waiting_delta_header_entry_flip_match and
recovery_waiting_host_header_entry_flip_match to ``test=recovery``
(doc/verification.rst, recovery), in which the flip turns a mismatch into a
match. Commit 5a9ffbe runs each with E in every lock entry.

The trials use copies of the RTL under the build folder. For one instance,
the copy of ``rtl/spc_lock.sv`` instantiates a renamed copy of
``spc_key_match`` whose line 75 sets ``key_next[s][k]`` to 0 for the chosen
skid entry s and lock entry k, or for all of them. The bench was built from
the copies directly with Verilator, with the build options of sign-off's
bench check, and run with ``+verilator+seed+1 +test=recovery
+period_ns=8.333 +verilator+noassert``, or every run of design.json where
the table says 11 runs.

===================================  =======  ====================================
Change (instance, skid, lock entry)  Bench    Result
===================================  =======  ====================================
``u_drive_match``, all, all          98b3f29  11 runs pass
``u_host_match``, all, all           98b3f29  11 runs pass
``u_drive_match``, all, all          64f048c  fails, line 1 below
``u_host_match``, all, all           64f048c  fails, line 2 below
both instances, all, all             64f048c  fails, line 1 below
``u_drive_match``, 0, 2              5a9ffbe  fails, line 3 below
``u_host_match``, 0, 2               5a9ffbe  fails, line 4 below
``u_drive_match``, 1, 2              5a9ffbe  11 runs pass
(survivor 15)
``u_host_match``, 1, 2               5a9ffbe  11 runs pass
none                                 5a9ffbe  ``test=recovery`` passes, with
                                              assertions and without
===================================  =======  ====================================

First failure lines::

    1  BENCH FAIL recovery_waiting_delta_header_entry_flip_match: ERR_COUNT
       19 -> 21 after the old data of Y passed E's entry, which holds Y in
       ERROR, expected the flip only (seed 1, cycle 12293)
    2  BENCH FAIL recovery_waiting_host_header_entry_flip_match: 4 beats of
       B accepted after F finished, expected at most 2 while E's entry holds
       Y in ERROR and overlaps B (seed 1, cycle 13303)
    3  BENCH FAIL recovery_waiting_delta_header_entry_flip_match: E in entry
       2: ERR_COUNT 21 -> 23 after the old data of Y passed E's entry, which
       holds Y in ERROR, expected the flip only (seed 1, cycle 14181)
    4  BENCH FAIL recovery_waiting_host_header_entry_flip_match: E in entry
       2: 4 beats of B accepted after F finished, expected at most 2 while
       E's entry holds Y in ERROR and overlaps B (seed 1, cycle 20839)

With assertions, the all-entry changes on 64f048c stop at
``drive_match_check`` (``spc_lock.sv:768``) and ``host_match_check``
(``spc_lock.sv:766``). The first version of the cases, in 64f048c, put E
in entry 0 only and left the change for lock entry 2 untested, so 5a9ffbe
runs one round per lock entry.

Survivor 15 changes skid entry 1 only, and a header is always written into
skid entry 0, so it is equivalent at the ports (doc/verification.rst,
Mutants). An assertion ``(push & ~in_burst_q) |-> (key_write == 2'b01)``
added to copies of ``spc_hi_ingress`` and ``spc_dr_ingress`` held in all 11
runs of the bench of 5a9ffbe, and with ``2'b10`` it failed in
``test=recovery`` at its first drive-read header::

    [3196000] %Error: spc_dr_ingress.sv:123: Assertion failed in
      spc_tb.dut.u_dr_ingress.header_in_entry0: 'assert' failed.

On the unchanged RTL, at commit 5a9ffbe:

=========================================  ==========================================
Command                                    Result
=========================================  ==========================================
``make bench THREADS=2``                   design 14 of 14, bench 16 of 16 items
                                           in 65 s, lock N/A,
                                           ``bench_sustained_beats_per_kcycle``
                                           = 1000
``make function THREADS=2``                coverage 3 of 3 items, lines 99.22%
                                           (2,033 of 2,049), branches 98.01%
                                           (737 of 752); mutants 27 of 30 all,
                                           20 of 20 control, survivors 12, 15
                                           and 17
=========================================  ==========================================

``make function THREADS=2`` on 0132f99 (E in entry 0 only) gave the same
figures and survivors. ``test=recovery`` now takes 221 us of simulated time
(101 us on 98b3f29) and 0.41 s of wall time; it finds N_OPEN = 8 at the
ports. Not run for this change: the gate-level runs (gatesim), synthesis
and the layout stages.
