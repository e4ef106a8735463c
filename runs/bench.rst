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

bench_untrusted_entry: an entry whose parity failed takes no header
-------------------------------------------------------------------

On the RTL of commit d7a69eb an entry whose stored fields failed their
parity still joined host bursts and took deltas of the stripe it held. A
flip of stripe bit 3 of entry 0, held by update A of stripe X, made the
entry hold Y = X XOR 8. With update B of Y unclosed in entry 1, entry 0
then took B's closing burst and dropped it, and entry 1 stayed OPEN; with
B closed in entry 1, entry 0 took and dropped B's old data and old P of
row 1, and entry 1 stayed CLOSED. No row of B left in either case, and no
log record named B's entry.

Commit 0cc4548 adds ``untrusted_q`` to ``spc_lock``. It is set at the
clock edge at which INJECT.ENTRY flips a bit of the entry and one cycle
after any other parity mismatch, and cleared when the entry frees. An
untrusted entry joins no host burst and takes no delta; overlap waits
still count it. A later burst of the failed update therefore opens a new
entry and fails with SLOT_MISMATCH, and a delta of it is a STRAY_DELTA.

Cases added at commits 08c5c37 and 1c34d70 (doc/verification.rst, errors
and recovery):

* recovery_flip_onto_open_update_closing_bursts: the first sequence above,
  the closing bursts sent after the log holds the flip.
* recovery_flip_onto_closed_update_deltas: the second sequence above.
* recovery_flip_header_offsets: B's closing burst checked 0 to 4 core
  cycles after the cycle in which the flip takes effect.
* model_error_join_deltas_dropped_overwrite: the protocol-model
  counterexample of model_error_join_deltas_dropped with an OVERWRITE,
  which leaves the entry trusted. It passes on both RTL versions.

The flip cycle of recovery_flip_header_offsets is found at the ports.
Update C of X opens in entry 0, and its closing burst is offered with the
INJECT.ENTRY write, 0 to 8 core cycles after a control port drive point.
The burst joins entry 0 while its check comes before the flip, and opens a
new entry (SLOT_MISMATCH) from the first check after it. From the log of
run ``test=recovery`` at commit 39bce88 on the RTL of 0cc4548 (cycles are
core cycles, the first beat counted from the INJECT write's address
handshake):

=======  ===========  ==========  =====  ============================
Round    INJECT       First beat  Delta  Outcome
=======  ===========  ==========  =====  ============================
gap 0    29049        29047       -2     joined entry 0
gap 1    29597        29596       -1     joined entry 0
gap 2    30155        30155       0      joined entry 0
gap 3    30709        30710       1      joined entry 0
gap 4    31259        31261       2      joined entry 0
gap 5    31805        31808       3      joined entry 0
gap 6    32357        32361       4      new entry, SLOT_MISMATCH
gap 7    33253        33258       5      new entry, SLOT_MISMATCH
gap 8    34143        34149       6      new entry, SLOT_MISMATCH
=======  ===========  ==========  =====  ============================

Delta 4 is offset 0. The rounds with B, each recovered and A reissued:

===============  ===========  ==========  =====  =========================
Round            INJECT       First beat  Delta  B's closing burst
===============  ===========  ==========  =====  =========================
flip offset 0    35079        35083       4      joined entry 1
flip offset 1    36107        36112       5      joined entry 1
flip offset 2    37133        37139       6      joined entry 1
flip offset 3    38155        38162       7      joined entry 1
flip offset 4    39185        39193       8      joined entry 1
===============  ===========  ==========  =====  =========================

All five offsets were reached. The same search on the RTL of d7a69eb gives
the same flip cycle (delta 4), since the mend does not change the path of
INJECT.

``signoff run signoff/spc.toml -j 4 --only lock,design,bench --out
build/signoff/bench`` at commit 39bce88 on the RTL of 0cc4548: design 14
of 14, bench 17 of 17 items in 35 s, lock N/A, figure
``bench_sustained_beats_per_kcycle`` = 1000.

The same command on a copy of the tree at 39bce88 with rtl/spc_lock.sv of
d7a69eb, under the build folder, with its own ``--out`` folder: design 14
of 14, bench 15 of 17 items. Runs ``test=errors`` and ``test=recovery``
stop at their first failing case, so the new cases were reached in copies
whose ``test_recovery`` leaves out the calls of the cases that fail before
them. First failure lines::

    BENCH FAIL model_error_join_deltas_dropped: closing burst of the failed
      update: 0 lock entries other than entry 1 in ERROR, expected exactly
      one (seed 1, cycle 6451)
    BENCH FAIL recovery_set_flip_closed_update_reissued: Z's closing burst:
      0 lock entries other than entry 0 in ERROR, expected exactly one
      (seed 1, cycle 8759)
    BENCH FAIL recovery_flip_onto_open_update_closing_bursts: untimed: B's
      closing burst, B's entry 1: entry 1 in state 1, expected 2 (seed 1,
      cycle 11275)
    BENCH FAIL recovery_flip_onto_closed_update_deltas: B's three deltas
      accepted, B not finished 400 cycles later: entry 0 in state 4, entry 1
      in state 2 (seed 1, cycle 11663)
    BENCH FAIL recovery_flip_header_offsets: flip offset 0: B's closing
      burst, B's entry 1: entry 1 in state 1, expected 2 (seed 1, cycle
      17263)

recovery_flip_header_offsets stops at offset 0 there; offsets 1 to 4 were
not reached on d7a69eb as first failures. With ``+keep_going`` (direct
Verilator build with sign-off's build options, bench of 39bce88, RTL of
d7a69eb) the twelve runs fail in these cases only: model_error_join_deltas_dropped,
errors_log_fields_every_entry, errors_two_entry_flips_reported,
errors_clear_without_abort_reported, recovery_set_flip_closed_update_reissued,
recovery_waiting_delta_header_entry_flip_match and the three
recovery_flip cases; model_error_join_deltas_dropped_overwrite passes.

Six cases encoded the rule before the mend, that an entry whose parity
failed takes the later bursts and the deltas of its stripe. They were
changed to the outcome that Interface of the stripe parity cache, Errors,
gives for a failed update whose later burst opens a new update, with the
recovery that section gives (each record aborted from the log, IRQ_STATUS
read again after each clear). First failure on the RTL of 0cc4548 before
the change (bench of 0cc4548 for the first two, with sign-off's bench
command; the others by direct Verilator builds with sign-off's build
options, with the earlier cases already changed; errors_clear_without_abort_reported
with the call of errors_two_entry_flips_reported left out of a copy)::

    BENCH FAIL model_error_join_deltas_dropped: ERR_COUNT 23 -> 28: deltas
      of the failed update reached other entries or none (seed 1, cycle 6471)
    BENCH FAIL recovery_set_flip_closed_update_reissued: traffic not
      finished in 4000 cycles: 1 host bursts, 0 drive-read bursts, 1 updates
      pending (seed 1, cycle 13008)
    BENCH FAIL errors_log_fields_every_entry: IRQ_STATUS after clearing
      ERROR and ABORT_DONE: register 0x00c reads 0x00000001, expected
      0x00000000 under mask 0x00000003 (seed 1, cycle 30481)
    BENCH FAIL errors_two_entry_flips_reported: ERR_COUNT 79 -> 83 for two
      parity flips (seed 1, cycle 31291)
    BENCH FAIL errors_clear_without_abort_reported: ERR_COUNT 134 -> 140 for
      three parity flips (seed 1, cycle 53989)
    BENCH FAIL recovery_waiting_delta_header_entry_flip_match: E in entry 0:
      ERR_COUNT 20 -> 22 after the old data of Y passed E's entry, which
      holds Y in ERROR, expected the flip only (seed 1, cycle 13279)

====================================================  ==========================================
Case                                                  New expected outcome
====================================================  ==========================================
model_error_join_deltas_dropped                       the closing burst waits on the closed
                                                      holder, then fails with SLOT_MISMATCH in
                                                      a new entry; the three deltas of row 0
                                                      are STRAY_DELTA; ERR_COUNT up by five;
                                                      two records aborted
recovery_set_flip_closed_update_reissued              Z's closing burst fails with
                                                      SLOT_MISMATCH in a second entry, aborted
                                                      before Z's reissue; ERR_COUNT up by three
errors_log_fields_every_entry                         the rest of the flipped holder follows
                                                      the other seven and fails in a free
                                                      entry; two records aborted
errors_two_entry_flips_reported                       four records, ERR_COUNT up by four
errors_clear_without_abort_reported                   six records, each given once, ERR_COUNT
                                                      up by six
recovery_waiting_delta_header_entry_flip_match        the delta of Y is a STRAY_DELTA, counted
                                                      only; ERR_COUNT up by two in each round
====================================================  ==========================================

The drive-read cases no longer check change B of ``u_drive_match`` at the
ports: the entry whose stripe INJECT flips takes no delta until it frees.
A copy of the RTL of 0cc4548 whose ``u_drive_match`` instantiates a copy
of ``spc_key_match`` with ``end else if (change_b_hit[k]) begin`` made
``end else if (1'b0) begin`` passes all twelve runs of the bench of
39bce88 with ``+verilator+noassert``, and stops at ``drive_match_check``
(rtl/spc_lock.sv line 775) in ``test=recovery`` with assertions. The same
change in ``u_host_match`` alone fails without assertions::

    BENCH FAIL recovery_waiting_host_header_entry_flip: B's first burst not
      accepted 200 cycles after the INJECT write that flipped stripe bit 5
      of A's entry 0 (2 beats) (seed 1, cycle 11217)

``make function THREADS=4`` (``signoff run signoff/spc.toml -j 4 --only
coverage,mutants --out build/signoff/function``) at commit 39bce88: coverage
3 of 3 items, lines 99.22% (2,039 of 2,055), branches 98.01% (740 of 755);
mutants 27 of 30 over all modules and 20 of 20 in control logic. Survivors
12 (rtl/spc_sync.sv line 13), 15 (rtl/spc_key_match.sv line 74, in
``u_lock.u_drive_match.key_next``) and 17 (rtl/spc_top.sv line 795), the
numbers and texts of the runs on 5a9ffbe. ``make xprop`` on the RTL of
0cc4548: XPROP PASS, and each of the 3 copies of ``bad.sh`` fails on its
named output.

======================  ==================  ==================
Run (39bce88)           Simulated time      Wall time
======================  ==================  ==================
test=workload           305 us              0.48 s
test=partial            168 us              0.32 s
test=lock               269 us              0.64 s
test=errors             517 us              0.81 s
test=recovery           334 us              0.69 s
test=sregs              36 us               0.15 s
test=axi                64 us               0.15 s
test=mbist              1 ms                1.69 s
test=resets             1 ms                1.10 s
test=random, seed 1     365 us              0.49 s
test=random, seed 2     367 us              0.77 s
test=lock, delays 0-3   282 us              0.35 s
======================  ==================  ==================

Not changed with the RTL: Interface of the stripe parity cache, Errors,
still states that every host burst of the stripe that a flipped entry
holds is accepted and dropped while the entry is unclosed, and that a
delta burst whose rows it holds is dropped without an error; the lock
table of Specification of the stripe parity cache still gives the old
outcome for a header whose stripe's unclosed entry is in ERROR, without
the case of an entry whose parity failed. The bench follows the RTL of
0cc4548 there. Not run for this change: the gate-level runs (gatesim),
synthesis and the layout stages.

bench_error_entry_flip: an entry in ERROR whose parity then fails
-----------------------------------------------------------------

On the RTL of commit adf3d0a an entry that was already in ERROR when its
parity failed was never freed by its abort. ``untrusted_q`` kept the entry
from taking its update's ``hi_close``, but ``abort_ready`` let the abort of
an unclosed entry act only through ``parity_failed_q``, which was set from
``parity_error_q``, and ``parity_error_q`` is raised only for an entry not
in ERROR. The same gate kept that mismatch out of ERR_COUNT.

Commit e70d0b8: ``abort_ready`` takes ``closed_q | untrusted_q``, so every
entry that takes no beat of its update has its abort act at once;
``parity_failed_q`` is removed. ``parity_late_q`` counts the mismatch of an
entry in ERROR once, in the cycle after it is first seen (``mismatch_q``
holds the mismatch of the cycle before). An entry in ERROR is not written
again, so its mismatch stays until the entry is freed.

Case added at commit e70d0b8 (doc/verification.rst, recovery):
recovery_flip_entry_in_error, one round with INJECT.ENTRY on the parity
bit (bit 32), one on stripe bit 3. U's closing burst fails with TAG_PARITY
in both rounds: the tag word of X still carries the parity bit flipped by
INJECT.TAG when the new entry's tag check reads it (Interface of the
stripe parity cache, Errors, source 1).

``signoff run signoff/spc.toml -j 4 --only lock,design,bench`` at commit
e70d0b8: design 14 of 14, bench 17 of 17 items in 30 s, figure
``bench_sustained_beats_per_kcycle`` = 1000.

The same command on copies of the tree at e70d0b8, each with its own
``--out`` folder outside the checkout, bench 16 of 17 items each; first
failure lines:

* rtl/spc_lock.sv of adf3d0a::

    BENCH FAIL recovery_flip_entry_in_error: parity bit: ERR_COUNT 70 -> 71
      20 cycles after bit 32 of entry 0 in ERROR flipped, expected the flip
      counted (seed 1, cycle 40759)

* rtl/spc_lock.sv of adf3d0a, the parity-bit round left out of the case::

    BENCH FAIL recovery_flip_entry_in_error: stripe bit 3: ERR_COUNT 70 -> 71
      20 cycles after bit 3 of entry 0 in ERROR flipped, expected the flip
      counted (seed 1, cycle 40765)

* rtl/spc_lock.sv of adf3d0a with the counting of e70d0b8 added and the
  abort rule of adf3d0a kept::

    BENCH FAIL recovery_flip_entry_in_error: parity bit: abort of U's entry 0
      from the log: ABORT_DONE not set (seed 1, cycle 42957)

The abort of the stripe-bit round was not reached on the RTL of adf3d0a as
a first failure. The Murphi model of the beat pipeline (model/murphi)
already sets its ``parity_failed`` for an entry in ERROR and was not
changed; ``make model`` was not run for this change.

bench_abort_before_close: an abort written before the update's close, and the entry's own parity failure
--------------------------------------------------------------------------------------------------------

On the RTL of commit e70d0b8 (unchanged at d02ab14) an abort of an entry
in ERROR acts once the entry is closed or untrusted. When the abort was
written before the update's ``hi_close`` and the entry's own parity then
failed (or failed first, with the abort after it), the abort acted at
once: its checked invalidation and tag sweep cleared the stripe's word,
and the update's closing burst, which the untrusted entry no longer
takes, found no word and opened a new update that no log record names.
That update waited for deltas that no drive channel sends, and the
reissue never finished.

Commit 85378e1: the abort of an untrusted entry whose update is neither
closed nor caught skips the checked invalidation, and its sweep sets the
update's own words to state ERROR (a write of the state bits alone, which
keeps the parity) in place of clearing them. A word with bad parity is
left. The update's remaining bursts then fail on the word (SLOT_MISMATCH
or TAG_PARITY) and are logged. The bit ``caught_q`` of an untrusted entry
is set when a later host burst fails at c3 on a good-parity word that
names the entry; that burst's new entry drops the update's remaining
beats, so the abort clears the words as for a closed update. INVALIDATE
clears a word in state ERROR, and such a word is never a victim. The first
version of the mend had no ``caught_q`` and failed bench case
dr7_entry_stripe_bit_flip: there firmware aborts the closing burst's
update first, then the flipped entry, whose sweep marked the word, and the
reissue failed on it (``BENCH FAIL dr7_entry_stripe_bit_flip: traffic not
finished in 4000 cycles``).

Case recovery_abort_entry_in_error_before_close (doc/verification.rst,
recovery), five rounds: the abort before the flip and after it, on the
parity bit and on stripe bit 3, and one round with OVERWRITE as U's first
failure, so that X's word keeps good parity.

``signoff run signoff/spc.toml -j 4 --only lock,design,bench`` at commit
85378e1 with the case: design 14 of 14, bench 17 of 17 items in 60 s,
figure ``bench_sustained_beats_per_kcycle`` = 1000.

The same command on a copy of the tree with rtl/ of d02ab14: bench 16 of
17 items, ``run/test=recovery`` fails. Each round alone on that RTL, first
failure lines (before the exact ERR_COUNT check of the flip was set; the
LOOKUP check comes first)::

    abort then parity bit: LOOKUP of 0x0050d737 gives 0x80000000 after ABORT_DONE,
      expected the word with bad parity as it was: HIT, WAY 0, OPEN, SLOT 0
    abort then stripe bit 3: LOOKUP of 0x0050d738 gives 0x80000000 after ABORT_DONE, ...
    parity bit then abort: LOOKUP of 0x0050d739 gives 0x8c208400 after ABORT_DONE,
      expected ... HIT, WAY 1, OPEN, SLOT 0
    stripe bit 3 then abort: LOOKUP of 0x0050d73a gives 0x80000000 after ABORT_DONE, ...
    overwrite, abort then parity bit: LOOKUP of 0x0050d73b gives 0x80000000 after
      ABORT_DONE, expected HIT, WAY 0, STATE 3'b000

Run on past its first failure, every round then fails on the closing
burst: ``U's closing burst (d2,r2) logged no error 40 cycles after its
hi_close (ERR_COUNT 78 -> 78, ENTRY_STATE0 0x00000002)``, entry 0 CLOSED
with no log record, and U's reissue does not close. The Murphi models were
not changed for this mend and ``make model`` was not run.
