Verification of the stripe parity cache
=======================================

The top-level testbench ``spc_tb`` checks ``spc_top`` through its ports
only. It was written from the interface specification (Interface of the
stripe parity cache) and checks every egress row twice: against its own
EVENODD reference, computed in SystemVerilog from the data that the bench
sent, and against the vectors that ``model/gen_cases.py`` writes to
``tests/cases``. The design is instantiated once as ``dut`` with its default
parameters. The bench uses no hierarchical reference into the design, no DPI
and no file output.

Structure
---------

====================  ========================================================
File                  Contents
====================  ========================================================
tb/spc_tb_if.sv       interface ``spc_tb_if``, every port of ``spc_top``
tb/spc_tb_pkg.sv      package ``spc_tb_pkg``: EVENODD reference
                      (``stripe_image.encode``), vector records, update
                      records, burst planning, the drive contents and the
                      egress scoreboard (class ``bench_model``)
tb/spc_tb_env.sv      package ``spc_tb_env_pkg``: class ``spc_env`` with the
                      host driver, drive-read driver, egress monitor, AXI4-Lite
                      master, JTAG master, reset sequences and the runs
tb/spc_tb.sv          module ``spc_tb``: clocks, ``dut``, vector loading,
                      watchdog and the final verdict
====================  ========================================================

The files must be compiled in the order of the table, because each package
is used by the files after it. The bench code sits in classes because
Verilator copies a module task into every place that calls it, and the
resulting C++ took more than 30 minutes to compile. As class methods the
bench compiles in about 35 s with four threads.

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``core_clk`` has the period given by ``+period_ns`` (default 8.333 ns).
``ctl_clk`` toggles on every rising edge of ``core_clk``, so it is
``core_clk`` divided by two with rising edges aligned. ``tck`` has a period
of 100 ns and starts 3.7 ns after time zero. The bench signal ``tck_stop`` of
``spc_tb_if`` holds ``tck`` low from its next falling edge until it is
cleared, as IEEE 1149.1 allows. The rising edges keep their 100 ns grid.

Every driver changes its inputs at the falling edge of its clock (the AXI4-Lite
master at the falling edge of ``core_clk`` that follows a rising edge of
``ctl_clk``; the JTAG master 1 ns after the falling edge of ``tck``). The
outputs of the design are read 10 ps later. A handshake seen there takes
place at the next rising edge. Verilator lets a process that wakes on a
rising edge see the flip-flop values of that same edge, so no bench process
reads or drives design signals on a rising edge.

Components
~~~~~~~~~~

=====================  =======================================================
Component              Behaviour
=====================  =======================================================
host driver            bursts of 1 to 4 symbols (``hi_nsym`` 0 to 3) in
                       drive-major, row-major, adjuster-first, adjuster-last
                       or shuffled order; ``hi_full`` on the first beat of a
                       full update, ``hi_close`` on the last beat of its last
                       burst; zero or random gaps before and inside bursts;
                       random values on the tag inputs where the
                       specification says they are ignored
drive-read driver      serves the deltas of each partial update after its
                       ``hi_close`` beat was accepted, reading the drive
                       contents at that moment; bursts of consecutive rows,
                       in data-first, parity-first or random order, deltas
                       of different updates interleaved; can hold the deltas
                       of one update; random gaps
drive contents         one image per stripe; egress rows are written when
                       their burst completes, data symbols when the update's
                       ``eg_end`` burst is taken
egress monitor         ``eg_ready`` always high, random, held low for a
                       number of cycles, or limited to a number of beats;
                       checks four beats per burst in word order, ``eg_last``
                       on the fourth only, ``eg_end`` only with ``eg_last``,
                       tags constant over a burst, a beat held stable while
                       ``eg_valid`` waits for ``eg_ready``
scoreboard             matches every egress burst to the update that expects
                       that row; checks the data, that its input was complete,
                       that every expected row arrives exactly once and that
                       the update's last burst carries ``eg_end``; an update
                       expected to fail must send no row, or only the burst
                       in progress at its error
AXI4-Lite master       address and data together, address first or data
                       first with a gap of 0 to 3 cycles; ``bready`` and
                       ``rready`` delayed up to 15 cycles; checks OKAY
                       responses, that ``bvalid`` follows both handshakes and
                       that a response stays stable until taken; two
                       overlapped writes, the second's data offered before
                       the first response, with two responses expected
JTAG master            IR and DR scans, DR scans without a shift, shifts
                       split by Pause-DR and Exit2-DR, waits in Pause-DR,
                       TAP reset by five cycles of ``tms`` high, ``trst_n``
                       with ``tck`` held low
reset checks           ``hi_ready``, ``dr_ready`` and ``eg_valid`` low while
                       ``rst_n`` is low and for 256 cycles after its release;
                       no AXI4-Lite handshake in that time
counters               at the end of every run ``CNT_UPDATES``,
                       ``CNT_BEATS_IN`` and ``CNT_BEATS_OUT`` must equal the
                       bench's own counts, and ``STATUS`` must show IDLE
=====================  =======================================================

Running
-------

``signoff`` builds the bench from ``design.json`` and runs it once for every
entry below, from the project root, with ``+period_ns=8.333`` added last.
The bench reads ``tests/cases/*.hex`` relative to the project root.

===================================  ==================================================
Plusargs                             Run
===================================  ==================================================
``+test=workload``                   back-to-back full stripes, figure
``+test=partial``                    partial updates from ``partial.hex``
``+test=lock``                       lock conflicts, the adjuster lock, limits
``+test=errors``                     error injection, aborts and reissues
``+test=recovery``                   errors, aborts and frees that meet another update
``+test=sregs``                      adjuster (S register) sequences
``+test=axi``                        registers and AXI4-Lite handshakes
``+test=mbist``                      memory test through the TAP
``+test=resets``                     resets of each domain
``+test=random +seed=1``             seeded random traffic
``+test=random +seed=2``             seeded random traffic
``+test=lock +drive_delay_max=3``    the lock run, drive-read headers 0 to 3 cycles late
===================================  ==================================================

``+drive_delay=N`` holds ``dr_valid`` low for N cycles before every
drive-read header, and ``+drive_delay_max=N`` for 0 to N cycles, drawn for
each burst from a random source of its own. Both are legal drive-read
traffic. Runs without them are unchanged. The delays shift the other
traffic of a run, since the bench draws idle port values every cycle.

A direct build, with the package of the design first:

.. code-block:: sh

   K=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -Wno-fatal --top-module spc_tb -DFUNCTIONAL \
     -Mdir build/bench/obj -j 4 \
     tb/spc_tb_if.sv tb/spc_tb_pkg.sv tb/spc_tb_env.sv tb/spc_tb.sv \
     rtl/spc_pkg.sv $(ls rtl/*.sv | grep -v spc_pkg.sv) \
     $K/RM_IHPSG13_1P_256x64_c2_bm_bist.v $K/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
     $K/RM_IHPSG13_2P_512x32_c2_bm_bist.v $K/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $K/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v build/bench/sg13g2_slgcp_1.v
   build/bench/obj/Vspc_tb +test=lock +period_ns=8.333

``build/bench/sg13g2_slgcp_1.v`` is a behavioural clock gate (GCLK = CLK AND
a latch of GATE OR SCE that is open while CLK is low), kept outside the
repository, because the kit's model uses primitives.

A run prints ``CASE name PASS`` for every named case and ends with
``BENCH PASS``. The first failure prints ``BENCH FAIL case: reason (seed,
cycle)`` and ends the run. A watchdog ends a run that is still going after
2 ms of simulated time. ``+keep_going`` is for diagnosis only: the run then
prints every failure as ``CASE name FAIL reason``, resets the design after a
failed case and goes on.

Runs and cases
--------------

The cycle counts below are core cycles. Findings DR-1 to DR-10 are those of
the design review.

workload
~~~~~~~~

``eg_ready`` stays high and the host stream has no gap. ``CONFIG`` is
written only while ``STATUS.IDLE`` is high.

=====================================  =======================================  ======
Case                                   Check                                    Review
=====================================  =======================================  ======
workload_dd5                           64 full stripes of ``full_dd5.hex`` at   DR-1
                                       DATA_DRIVES 5, 32 in drive-major order
                                       (``hi_nsym`` 0 to 3) then 32 in
                                       row-major order; prints the figure of
                                       the 64 stripes
dr1_workload_orders                    prints the figure of each order; fails   DR-1
                                       if either is below 1000
workload_dd4, workload_dd3,            32 drive-major and 32 row-major full
workload_dd2                           stripes at DATA_DRIVES 4, 3 and 2;
                                       fails if the figure of either order is
                                       below 1000
workload_dd2_entries_held              for H = 0 to 5: H partial updates of
                                       other stripes closed with their deltas
                                       held, then 32 drive-major and 32
                                       row-major full stripes at DATA_DRIVES
                                       2; ENTRY_STATE shows H entries CLOSED;
                                       fails if the figure of the 64 stripes
                                       is below 1000
workload_dd2_random_symbol_order,      at DATA_DRIVES 2, 3, 4 and 5: full
workload_dd3_random_symbol_order,      stripes of consecutive stripe numbers
workload_dd4_random_symbol_order,      back to back, each as one-symbol
workload_dd5_random_symbol_order       bursts in a random order (``hi_full``
                                       on the first, ``hi_close`` on the
                                       last), at least 2,048 host beats (64,
                                       43, 32 and 26 stripes); fails if the
                                       figure is below 1000
rev5_5_workload_every_data_drives      prints the figure of every DATA_DRIVES
                                       and ``FIGURE
                                       sustained_beats_per_kcycle``
=====================================  =======================================  ======

The figure is floor(1000 x host beats accepted / cycles from the first to the
last accepted host beat, both counted). The printed ``FIGURE
sustained_beats_per_kcycle`` is the lowest figure of the run: each order at
each DATA_DRIVES value (drive-major, row-major and random symbol order) and
each round of workload_dd2_entries_held. Sign-off judges the printed figure.
The bench also fails when the figure of one order at one DATA_DRIVES is
below 1000, the one beat per cycle on full-stripe writes that the
specification states. With the lowest free entry granted first (the
specification's lock table), the held updates of workload_dd2_entries_held
take entries 0 to H-1 and the stream runs through entries H to 7, so every
entry carries the stream in one of the six rounds. Each record is used under
several stripe numbers, which differ in ``stripe[31:24]`` only, so that no
stripe repeats while an earlier update of it may still be open. The random
symbol order cases take the records of ``full_ddN.hex`` in turn under
stripe numbers that count up from a random base with ``stripe[7:0]`` = 0, so
their egress is also checked against the vectors.

partial
~~~~~~~

Each case loads the old image of the record into the drive contents first.

==========================================  ========================================  ======
Case                                        Check                                     Review
==========================================  ========================================  ======
partial_data_first_deltas                   32 records, drive-major bursts, data
                                            deltas before parity deltas
partial_parity_first_deltas                 shuffled bursts, parity deltas first
partial_random_deltas                       row-major bursts, random delta
                                            order, drive-read gaps, ``eg_ready``
                                            70%
partial_with_diagonal4                      the 16 records that touch diagonal 4
partial_without_diagonal4                   the 16 that do not
partial_interleaved_stripes                 4 updates of different stripes
                                            interleaved, host gaps
partial_interleaved_stripes_shuffled        6 at a time, shuffled bursts
rev5_4_deltas_read_after_close              a full update and four partial
                                            updates of one stripe back to back;
                                            each reads its deltas at its
                                            ``hi_close`` and must see the parity
                                            sent on egress before; the stripe
                                            must then be a valid EVENODD stripe
==========================================  ========================================  ======

lock
~~~~

==========================================  ========================================  ======
Case                                        Check                                     Review
==========================================  ========================================  ======
dr3_deltas_pass_waiting_host                U1 = stripe 7 (d0,r0) closed with its     DR-3
                                            deltas held, U2 = stripe 7 (d1,r0)
                                            right behind it and again after 40
                                            cycles: U2 is not accepted before U1
                                            finishes, U1's deltas are accepted
                                            while U2 waits, both parities correct
lock_disjoint_updates_one_stripe            (d0,r0) and (d2,r1) of one stripe:
                                            the second opens and closes while the
                                            first waits for deltas
lock_diagonal4_locks_stripe                 a first update on diagonal 4, a
                                            second on diagonal 4, and a full
                                            update, each makes the other wait
dr4_eight_unclosed_complete                 8 full stripes interleaved one symbol     DR-4
                                            per burst; ``ENTRIES_USED`` reads 8
dr4_overflow_past_entries                   unclosed updates are opened one by        DR-4
                                            one until OVERFLOW is logged; it must
                                            come between the 9th and the 17th,
                                            which gives N_OPEN; the block then
                                            completes all open updates and the
                                            dropped stripe again
dr4_full_table_waits_for_closed             every entry held, at least one by a       DR-4
                                            closed update: the next stripe waits
                                            without an error
dr4_set_four_unclosed_fifth_overflows       4 unclosed stripes of one set             DR-4
                                            complete, a fifth is an OVERFLOW with
                                            its SET logged
dr4_set_fifth_waits_for_closed              4 stripes of one set held by closed       DR-4
                                            updates: a fifth waits
lock_set_fifth_overflows_every_entry        for each entry 0 to 7: the entries
                                            below it held by unclosed updates of
                                            other sets, the first of four
                                            unclosed stripes of set 0xd5 opens
                                            in it, the holders finish, three
                                            more stripes of the set open; a
                                            fifth is an OVERFLOW with SET 0xd5;
                                            all complete, then the fifth; rounds
                                            repeat until that first stripe has
                                            held each of the four ways (at most
                                            8 rounds per entry)
lock_first_ends_while_second_open           for each entry E: unclosed updates of
                                            other sets hold the table; U1 (d0,r0)
                                            of a stripe closes in entry E+1 with
                                            its deltas held; U2 (d1,r1) of the
                                            stripe opens in E; U1's deltas are
                                            released and U1 finishes while U2 is
                                            unclosed; LOOKUP gives HIT, OPEN,
                                            SLOT E and U2's map; U2's second
                                            burst (d2,r1) joins and closes; no
                                            error, parity correct
dr10_disjoint_updates_under_set_pressure    two disjoint updates of stripe A with     DR-10
                                            deltas held, stripe B in ERROR
                                            (overwrite), six more stripes of the
                                            set written in turn; A and B still
                                            hit at LOOKUP; A's updates complete
dr10_error_way_survives_until_abort         B still hits before the abort, misses     DR-10
                                            after it, and its reissue completes
==========================================  ========================================  ======

errors
~~~~~~

==========================================  ========================================  ======
Case                                        Check                                     Review
==========================================  ========================================  ======
dr5_tag_parity_abort_reissue                INJECT.TAG, then three bursts and the     DR-5
                                            deltas of record 5 in flight:
                                            TAG_PARITY logged, no egress; abort
                                            after the last delta, reissue correct
dr7_entry_stripe_bit_flip                   INJECT.ENTRY on stripe bit 3 of an        DR-7
                                            open entry: ENTRY_PARITY with the
                                            stripe as read, then SLOT_MISMATCH for
                                            the real stripe on its next burst; no
                                            egress; both entries aborted; reissue
errors_overwrite                            a symbol written twice: OVERWRITE,
                                            ERR_COUNT up by one, abort, reissue
errors_stray_delta_no_update                STRAY_DELTA for a stripe without an
                                            update
errors_stray_delta_open_update              STRAY_DELTA for an unclosed update,
                                            which then completes
errors_stray_delta_duplicate                a delta sent twice
errors_stray_delta_unwritten_symbol         a delta of a symbol not written
errors_stray_delta_full_update              a delta to a full update in flush
errors_incomplete_full_stripe               a full update without drive 4:
                                            INCOMPLETE, no egress, abort, reissue
errors_format_host_drive                    host drive 3 at DATA_DRIVES 3, drives
                                            5 to 7: FORMAT, nothing opens
errors_format_rows_past_three               host and drive-read bursts past row 3
errors_format_drive_read_drive7             drive-read drive 7
errors_format_misplaced_last                an early ``hi_last`` and a missing
                                            one: FORMAT twice, parity correct
rev5_1_abort_before_close                   ABORT written before the update's
                                            ``hi_close``: no ABORT_DONE and the
                                            entry held for 300 cycles; after the
                                            close beat ABORT_DONE, nothing opened,
                                            reissue correct
rev5_2_error_during_egress_burst            ``eg_ready`` stopped after the first
                                            beat of a full update, INJECT.ENTRY on
                                            its parity bit: that burst finishes
                                            four beats, no other starts, the log's
                                            rows-sent map equals the rows seen;
                                            reissue as a full stripe
dr2_legal_delta_order                       stripe 9 writes (0,0) then (3,3), the     DR-2
                                            deltas in three orders
dr2_early_delta_flagged                     old data of (3,3) before the second       DR-2
                                            burst: STRAY_DELTA, update completes
dr2_early_delta_of_waiting_update           U2's old data while U2 waits on U1:       DR-2
                                            STRAY_DELTA, both complete
model_error_join_deltas_dropped             H (d1,r1) closed, its deltas held; F
                                            (d0,r0) of the same stripe open,
                                            INJECT.ENTRY on the parity bit of F's
                                            entry: ENTRY_PARITY; F's closing
                                            burst (d0,r1) overlaps H and is not
                                            accepted in 100 cycles; H's deltas
                                            released, H finishes; the closing
                                            burst then opens another entry and
                                            fails there (ERR_COUNT up by two);
                                            F's deltas one symbol per burst, row
                                            1 then row 0: the new entry drops
                                            those of row 1, the three of row 0
                                            match no entry (STRAY_DELTA, counted
                                            only), ERR_COUNT up by five, ERR_INFO
                                            still F's first record; the log then
                                            gives the second entry, SLOT_MISMATCH;
                                            both aborted, every entry FREE, F's
                                            reissue correct
model_error_join_deltas_dropped_overwrite   the protocol-model counterexample with
                                            an entry that stays trusted: F's
                                            second burst writes (d0,r0) again
                                            (OVERWRITE); F's closing burst (d0,r1)
                                            waits on H, then joins F's entry and
                                            is dropped, no other entry in use;
                                            F's six deltas are dropped by that
                                            entry: ERR_COUNT up by one, ERR_INFO
                                            still the OVERWRITE record; abort,
                                            F's reissue correct
errors_log_fields_every_entry               8 rounds, the entries used before held
                                            by unclosed updates; an unclosed
                                            update (LOOKUP gives its entry and
                                            way) takes a stray delta: ERR_INFO
                                            names that entry if ENTRY_VALID is
                                            set; its ``hi_close`` burst writes
                                            the symbol again: OVERWRITE, ENTRY,
                                            WAY and both VALID bits as LOOKUP
                                            gave, ENTRY_STATE ERROR after the
                                            close, ERR_COUNT up by two; the
                                            abort frees the entry and LOOKUP
                                            misses; an INCOMPLETE full update in
                                            the same entry, with the same
                                            checks and SET; twice, ABORT written
                                            before the ``hi_close`` of an update
                                            in ERROR: no ABORT_DONE and the
                                            entry in ERROR after 100 cycles, the
                                            close 0 or 1 cycle later, then
                                            ABORT_DONE, entry FREE and LOOKUP
                                            misses; INJECT.TAG and TAG_PARITY
                                            on the second burst of an update,
                                            ABORT from the log before its
                                            ``hi_close``, then a second ABORT
                                            write (entry not in ERROR, SET XOR
                                            0x80); after the close ABORT_DONE,
                                            entry FREE, LOOKUP misses and the
                                            reissue completes; one more entry
                                            held. With
                                            all 8 held, INJECT.ENTRY on the
                                            parity bit of one: ENTRY, WAY and
                                            ERROR state of that entry, ERR_COUNT
                                            up by one, the other 7 stay OPEN and
                                            complete with ERR_COUNT unchanged;
                                            the rest of the flipped update then
                                            opens a free entry and fails there
                                            (ERR_COUNT up by two in all); the
                                            abort of the flipped entry frees it,
                                            the log then gives the second entry,
                                            SLOT_MISMATCH, whose abort frees it;
                                            LOOKUP misses
errors_two_entry_flips_reported             two open updates of two stripes,
                                            INJECT.ENTRY on the parity bit of both
                                            entries before the log is read; the
                                            closing burst of each opens a free
                                            entry and fails there: ERR_COUNT up
                                            by four, the flipped entries in
                                            ERROR; the first is aborted from the
                                            log and the log cleared, then the log
                                            gives the second's ENTRY, WAY, SET and
                                            ERR_STRIPE, and after its abort the
                                            two closing bursts' entries in turn
                                            (SLOT_MISMATCH, the stripe's WAY);
                                            each abort frees its entry, the log
                                            is empty after the last clear, IDLE
                                            returns and both reissues are correct
errors_stripe_flip_split_update_reported    INJECT.ENTRY on stripe bit 28 after
                                            the first of three bursts: the later
                                            bursts open a second entry, which
                                            fails, ERR_COUNT up by two; after the
                                            first entry is aborted from the log
                                            and the log cleared, the log gives the
                                            second entry with the update's stripe
                                            and SET; both entries FREE, LOOKUP
                                            misses, the reissue is correct
errors_aborted_end_burst_next_update        ``eg_ready`` low, a one-symbol update
                                            gets its deltas and its P and Q bursts
                                            wait on egress; INJECT.ENTRY on its
                                            parity bit, abort from the log:
                                            ABORT_DONE with the bursts still
                                            waiting, entry FREE; a full update of
                                            another set opens in that entry and
                                            reaches FLUSH; egress then takes eight
                                            beats: the aborted update's P row 0
                                            and Q row 0 with its stripe, the
                                            second with ``eg_end``; the next
                                            update's entry stays in FLUSH and
                                            CNT_UPDATES is unchanged; with
                                            ``eg_ready`` high the next update
                                            sends its eight rows, its entry frees,
                                            CNT_UPDATES rose by one and ERR_COUNT
                                            by one
errors_abort_done_adjacent_frees            for offsets -6 to +6 core cycles: a
                                            closed update with a parity flip,
                                            whose abort acts at once, and an
                                            update of another set in ERROR from a
                                            tag parity error, aborted before its
                                            ``hi_close``; the first's ABORT write
                                            is offered 8 core cycles after a
                                            control port drive point and the
                                            second's closing burst offset + 7;
                                            the two aborts act one tag sweep
                                            apart: IRQ_STATUS is read until
                                            ABORT_DONE has been seen and cleared
                                            twice, ``irq`` high each time with
                                            only ABORT_DONE enabled, both entries
                                            FREE; both updates reissued with no
                                            error
errors_abort_done_consecutive_frees         as errors_abort_done_adjacent_frees,
                                            with INVALIDATE clear on both aborts
                                            and OVERWRITE for the second update;
                                            for offsets -6 to +6: ABORT_DONE seen
                                            twice, ``irq`` high each time, both
                                            entries FREE, ``irq`` low after the
                                            clear
errors_clear_without_abort_reported         three open updates with INJECT.ENTRY
                                            on their parity bits; the closing
                                            burst of each opens a free entry and
                                            fails there: ERR_COUNT up by six; the
                                            log gives the lowest of the six
                                            failed entries, and each clear
                                            without an abort gives the next one
                                            (ENTRY, WAY, SET, ERR_STRIPE,
                                            SOURCE: ENTRY_PARITY for the flipped
                                            entries, SLOT_MISMATCH for the
                                            others); after the sixth clear the
                                            log is empty and does not give the
                                            first again; the six aborts free the
                                            entries, IDLE returns, ERR_COUNT is
                                            still up by six and the reissues are
                                            correct
errors_every_entry_reported_once            closed updates of separate sets, no
                                            deltas read, until one waits for an
                                            entry: the number closed is N_OPEN
                                            (8); INJECT.ENTRY on the parity bit
                                            of each: ERR_COUNT up by N_OPEN, every
                                            entry in ERROR; the log and each clear
                                            without an abort give a failed entry
                                            not given before (ENTRY, SET,
                                            ERR_STRIPE, source ENTRY_PARITY);
                                            after N_OPEN entries the log is empty
                                            after the clear; the aborts free the
                                            entries, the waiting update completes,
                                            IDLE returns and the reissues are
                                            correct
==========================================  ========================================  ======

recovery
~~~~~~~~

Each case meets an update that ends, or an abort, with another update of
the same stripe or tag set. Every update is partial and writes one symbol
per burst. Each failed update is aborted from the log and then reissued,
and the reissue must complete; only recovery_abort_sweep_time, which
measures the abort, does not reissue its update.

==============================================  ============================================
Case                                            Check
==============================================  ============================================
recovery_update_opens_at_last_egress_beat       A (d0,r0) with its deltas, its two rows held
                                                in the egress queue by ``eg_ready`` low; B
                                                (d1,r1) then (d1,r2) of the same stripe, its
                                                first beat offered 0 to 12 cycles after
                                                ``eg_ready`` rises, so that it is accepted
                                                from 7 cycles before to 5 cycles after A's
                                                last egress beat; 13 stripes of different
                                                sets. B completes with no error and its
                                                parity correct. Fails if no round accepts
                                                B's first beat 1 cycle before A's last
                                                egress beat
recovery_waiting_burst_after_abort_tag_parity   INJECT.TAG, A writes (d0,r0) and (d0,r1):
                                                TAG_PARITY on the second burst, no deltas
                                                read; B (d1,r0) (d1,r2) waits with at most
                                                two beats accepted; IRQ_STATUS.ERROR
                                                cleared, ABORT from the log, ABORT_DONE. B
                                                completes, no error logged, ERR_COUNT up by
                                                one
recovery_waiting_burst_after_abort_overwrite    the same with A in ERROR from an OVERWRITE
                                                of (d0,r0)
recovery_abort_keeps_way_of_open_update         A (d0,r0) closed, no deltas read; U (d1,r1)
                                                of the same stripe open, its closing burst
                                                (d1,r2) held; INJECT.ENTRY on A's parity
                                                bit: ENTRY_PARITY with A's entry and the
                                                stripe's way; after the abort A's entry is
                                                FREE and LOOKUP gives HIT, OPEN and U's
                                                slot; U then completes, ERR_COUNT up by one
recovery_abort_with_flipped_set_bit             U (d0,r0) (d1,r1) of stripe X closed, no
                                                deltas read; O of stripe Y, Y[7:0] = X[7:0]
                                                XOR 0x08, open in the same way of an unused
                                                set, its closing burst held; INJECT.ENTRY on
                                                stripe bit 3 of U's entry: ENTRY_PARITY with
                                                U's entry and X XOR 8; after the abort U's
                                                entry is FREE and LOOKUP of Y gives HIT,
                                                OPEN and O's slot; O then completes,
                                                ERR_COUNT up by one. The tag of X after the
                                                abort is not checked, because the set in the
                                                log comes from the corrupt entry
recovery_abort_invalidates_every_way            four closed updates of four stripes of an
                                                unused set, no deltas read: LOOKUP gives ways
                                                0 to 3 in the order they open; for each in
                                                turn INJECT.ENTRY on its parity bit:
                                                ENTRY_PARITY with its entry and way, ABORT
                                                from the log with INVALIDATE, the entry FREE
                                                and LOOKUP misses; the four reissues are
                                                correct, ERR_COUNT up by four
recovery_set_flip_open_update_reissued          U (d0,r0) of stripe X opens in entry 0, way
                                                0, no ``hi_close``; INJECT.ENTRY on stripe
                                                bit 3 of entry 0: ENTRY_PARITY, entry 0,
                                                way 0, SET X[7:0] XOR 0x08; U's closing
                                                burst (d1,r1) opens entry 1 and fails
                                                (ERR_COUNT up by two); ABORT of entry 0
                                                from the log, ABORT_DONE; the log then
                                                gives entry 1, SLOT_MISMATCH, stripe X,
                                                way 0; its ABORT, ABORT_DONE; every entry
                                                FREE; LOOKUP of X gives a miss or a state
                                                other than OPEN and FLUSH. Z (d0,r1) of
                                                another set opens in entry 0 and stays
                                                open; the reissue of U, (d1,r1) then
                                                (d0,r0) with ``hi_close``, opens entry 1
                                                with no error, its rows leave with
                                                ``eg_end`` and match the reference; Z
                                                completes; ERR_COUNT unchanged over the
                                                reissue and Z
recovery_set_flip_closed_update_reissued        U (d0,r0) (d1,r1) of X closed in entry 0,
                                                no deltas read (tag word FLUSH, slot 0);
                                                INJECT.ENTRY on stripe bit 3: ENTRY_PARITY
                                                with SET X[7:0] XOR 0x08; ABORT from the
                                                log, ABORT_DONE; LOOKUP of X gives a miss
                                                or a state other than OPEN and FLUSH; Z of
                                                another set opens in entry 0 and goes to
                                                ERROR (parity bit flip); the reissue of U
                                                completes with no error, ERR_COUNT up by
                                                the two flips only; Z's closing burst
                                                opens another entry and fails there
                                                (ERR_COUNT up by three); ABORT of entry
                                                0 from the log; the log then gives Z's
                                                second entry, SLOT_MISMATCH, stripe W
                                                and Z's way; its ABORT; every entry
                                                FREE; Z's reissue completes, ERR_COUNT
                                                still up by three
recovery_abort_sweep_time                       three rounds: T (d0,r0) closed, no deltas
                                                read, parity bit flipped; ABORT with
                                                INVALIDATE from the log with ABORT_DONE
                                                enabled in IRQ_ENABLE; 40 core cycles
                                                later 0, 1 or 2 LOOKUPs of T, each with
                                                DONE within 32 core cycles (a miss), while
                                                ``irq`` stays low; ``irq`` rises 256 to 300
                                                core cycles after the ABORT write's address
                                                handshake (prints the figure); T's entry
                                                FREE. Two LOOKUP reads move ``irq`` by
                                                exactly 2 core cycles, one read by 0 or 2
                                                (ABORT_DONE is sampled by ``ctl_clk``)
recovery_waiting_host_header_entry_flip         A (d0,r0) of X closed, no deltas read; B
                                                (d1,r0) (d1,r1) of X overlaps A's row 0 and
                                                waits with one or two beats accepted;
                                                INJECT.ENTRY on stripe bit 5 of A's entry,
                                                which then holds X XOR 0x20: B's first
                                                burst is accepted within 200 cycles of the
                                                write, with no abort; ENTRY_PARITY with A's
                                                entry, A's way and X XOR 0x20; one other
                                                entry (B's) in ERROR, ERR_COUNT up by two;
                                                ABORT of A from the log; the log then gives
                                                B's entry, SLOT_MISMATCH, stripe X and A's
                                                way, since the tag word of X names A's
                                                entry, which is in ERROR at B's tag check;
                                                ABORT of B; every entry FREE; LOOKUP of X
                                                gives a miss or a state other than OPEN and
                                                FLUSH; the reissues of A and B complete
                                                with their rows checked against the
                                                reference, ERR_COUNT unchanged over them
recovery_waiting_delta_header_entry_flip        E (d0,r0) of X closed, of its deltas only
                                                the old data of (d0,r0) read; H (d0,r0) of
                                                Y, another set, holds ``hi_valid`` low
                                                before its third beat, so the old data
                                                header waits behind H's symbol with one or
                                                two beats accepted; INJECT.ENTRY on stripe
                                                bit 5 of E's entry: ENTRY_PARITY with E's
                                                entry, way and X XOR 0x20, ERR_COUNT up by
                                                one, the delta still waiting; H resumes and
                                                the delta matches no entry: ERR_COUNT up by
                                                one more (STRAY_DELTA, counted only) and
                                                ERR_INFO still E's record; ABORT of E from
                                                the log leaves the log empty; H and E's
                                                reissue complete, ERR_COUNT up by two in all
recovery_waiting_delta_header_entry_flip_match  N_OPEN is found first: closed updates of
                                                separate sets, deltas held back, until one
                                                is not granted (8). Then one round with E in
                                                each entry: E (d0,r0) of X closed, no deltas
                                                read, the entries below it held by H's
                                                first burst and by closed updates with
                                                their deltas held back; H (d0,r0) (d1,r1)
                                                of Z, another set, holds ``hi_valid`` low
                                                before the third beat of its second burst;
                                                the old data of (d0,r0) of Y = X XOR
                                                0x20000, which has no update, waits behind
                                                H's symbol with one or two beats accepted;
                                                INJECT.ENTRY on stripe bit 17 of E's entry,
                                                which then holds Y: ENTRY_PARITY with E's
                                                entry, way and stripe Y, ERR_COUNT up by
                                                one, the delta still waiting; H resumes;
                                                E's entry holds Y and row 0 but failed its
                                                parity, so it takes no delta: the delta
                                                matches no entry, ERR_COUNT up by one more
                                                (STRAY_DELTA, counted only), ERR_INFO
                                                still E's record, E still in ERROR; ABORT
                                                of E from the log, E's entry FREE; LOOKUP
                                                of X gives a miss or a state other than
                                                OPEN and FLUSH, LOOKUP of Y a miss; the
                                                held deltas are released; H, the holding
                                                updates and E's reissue complete,
                                                ERR_COUNT up by two in each round
recovery_waiting_host_header_entry_flip_match   one round with E in each entry: E (d2,r1)
                                                of X closed, no deltas read, the entries
                                                below it held by F and by closed updates
                                                with their deltas held back; F (d0,r0) of
                                                Y = X XOR 0x100000 closed, its deltas held
                                                back; B (d3,r0) of Y overlaps F's row 0 and
                                                waits with one or two beats accepted;
                                                INJECT.ENTRY on stripe bit 20 of E's entry,
                                                which then holds Y: ENTRY_PARITY with E's
                                                entry, way and stripe Y; F's deltas
                                                released and F completes; 200 cycles later
                                                B still has at most two beats accepted,
                                                because E's entry, in ERROR with
                                                ``hi_close`` accepted, overlaps B on
                                                diagonal 3; E still in ERROR, ERR_COUNT up
                                                by one; ABORT of E from the log; LOOKUP of
                                                X gives a miss or a state other than OPEN
                                                and FLUSH; B then completes, then the
                                                holding updates and E's reissue, all with
                                                their rows checked against the reference,
                                                ERR_COUNT up by one in each round
recovery_flip_onto_open_update_closing_bursts   A (d1,r1) of X opens in entry 0, way 0, and
                                                B (d3,r3) of Y = X XOR 8 in entry 1 (LOOKUP
                                                of Y: OPEN, way 0, SLOT 1), neither closed;
                                                INJECT.ENTRY on stripe bit 3 of entry 0,
                                                which then holds Y: ENTRY_PARITY, entry 0,
                                                A's way, ERR_STRIPE Y; B's closing burst
                                                (d2,r2) with its deltas held: entry 1
                                                CLOSED, entry 0 ERROR; A's closing burst
                                                (d0,r0): entry 2 ERROR, ERR_COUNT up by
                                                two; B's deltas released; ABORT of entry 0
                                                from the log; the log then gives entry 2,
                                                SLOT_MISMATCH, stripe X, A's way; its
                                                ABORT; B finishes with its rows checked
                                                against the reference; every entry FREE;
                                                LOOKUP of X gives a miss or a state other
                                                than OPEN and FLUSH; A's reissue completes;
                                                STATUS IDLE, ERR_COUNT still up by two (the
                                                two logged records)
recovery_flip_onto_closed_update_deltas         A (d0,r1) of X opens in entry 0; B (d2,r1)
                                                of Y = X XOR 8 closes in entry 1 (LOOKUP of
                                                Y: SLOT 1, entry CLOSED), its three deltas
                                                held (old data of (d2,r1), old P of row 1,
                                                old Q of row 3); INJECT.ENTRY on stripe bit
                                                3 of entry 0, which then holds Y and row 1:
                                                ENTRY_PARITY, entry 0, A's way, ERR_STRIPE
                                                Y; the deltas released: B finishes within
                                                400 cycles of their acceptance with its
                                                rows checked, ERR_COUNT up by one; A's
                                                closing burst (d1,r0) opens another entry
                                                and fails (ERR_COUNT up by two); ABORT of
                                                entry 0 from the log; the log then gives
                                                A's second entry, SLOT_MISMATCH, stripe X,
                                                A's way; its ABORT; every entry FREE; A's
                                                reissue completes; STATUS IDLE, ERR_COUNT
                                                still up by two
recovery_flip_header_offsets                    first the flip cycle, at the ports: C
                                                (d1,r1) of X open in entry 0, its closing
                                                burst (d0,r0) offered 0 to 8 core cycles
                                                after a control port drive point, with the
                                                INJECT.ENTRY write of stripe bit 3 of entry
                                                0 from the same drive point; the burst
                                                joins entry 0 (ERR_COUNT up by one) or
                                                opens a new entry and fails (up by two);
                                                the first beat of the first burst that
                                                fails is offset 0 (the gaps must give
                                                first beats one cycle apart and one change
                                                of outcome); each round is recovered and C
                                                reissued. Then five rounds of
                                                recovery_flip_onto_open_update_closing_bursts
                                                with B's closing burst offered with the
                                                INJECT write, its first beat 0, 1, 2, 3 and
                                                4 core cycles after offset 0, with that
                                                case's checks; fails unless every offset
                                                is reached. Prints the cycles of each
                                                INJECT write's address handshake and first
                                                beat
recovery_flip_entry_in_error                    two rounds, INJECT.ENTRY on the parity bit
                                                (bit 32) and on stripe bit 3: INJECT.TAG; U
                                                (d0,r0) of X opens an entry whose tag word
                                                takes the flipped parity; U's burst (d2,r2)
                                                fails with TAG_PARITY (the log names the
                                                entry, ERR_COUNT up by one), the entry ERROR
                                                and not closed; the bit of that entry
                                                flipped: ERR_COUNT up by two 20 cycles
                                                later; U's closing burst (d1,r1) opens
                                                another entry, whose tag check reads X's
                                                word with the flipped parity and fails with
                                                TAG_PARITY; ABORT of U's entry from the log:
                                                ABORT_DONE within 200 polls, the entry FREE;
                                                the log then gives the second entry,
                                                TAG_PARITY, stripe X; its ABORT; every entry
                                                FREE; LOOKUP of X gives a miss or a state
                                                other than OPEN and FLUSH; U's reissue
                                                completes with its rows checked against the
                                                reference; STATUS IDLE, ERR_COUNT up by
                                                three
recovery_abort_entry_in_error_before_close      five rounds, each on its own stripe X,
                                                ``DATA_DRIVES`` 5: U (d0,r0) opens entry E;
                                                U's first failure logged with ENTRY E, WAY
                                                of X, SET X[7:0], ERR_COUNT up by one.
                                                Rounds 1 to 4: INJECT.TAG before U, U
                                                (d1,r1) fails with TAG_PARITY; ABORT of E
                                                (INVALIDATE) then INJECT.ENTRY of E on bit
                                                32, the same on bit 3, INJECT.ENTRY on bit
                                                32 then ABORT 50 cycles later, the same on
                                                bit 3. Round 5: U (d0,r0) again fails with
                                                OVERWRITE; ABORT then INJECT.ENTRY on bit
                                                32. With the ABORT first, ABORT_DONE stays
                                                clear and E stays ERROR for 400 cycles.
                                                Then ABORT_DONE, E FREE, ERR_COUNT up by two
                                                from before U; LOOKUP of X: rounds 1 to 4
                                                the word as it was (HIT, OPEN, slot E),
                                                round 5 HIT with state 3'b000. U's closing
                                                burst (d2,r2, ``hi_close``) fails with
                                                TAG_PARITY (rounds 1 to 4) or SLOT_MISMATCH
                                                (round 5), logged in the one entry in ERROR
                                                with WAY of X and SET X[7:0], ERR_COUNT up
                                                by one; its ABORT: every entry FREE, LOOKUP
                                                of X misses; U's reissue completes with its
                                                rows checked against the reference and no
                                                further error
==============================================  ============================================

The four cases recovery_waiting_host_header_entry_flip,
recovery_waiting_delta_header_entry_flip and their two ``_match`` cases
hold a header in its skid buffer while INJECT.ENTRY changes the stripe of
an entry, so the check of that header must use the
registered comparison that ``spc_key_match`` updates for the flipped
stripe (change B). In the first two the flip turns a match into a
mismatch, and in the two ending in ``_match`` it turns a mismatch into a
match. With the line
``end else if (change_b_hit[k]) begin`` of ``rtl/spc_key_match.sv`` made
``end else if (1'b0) begin``, recovery_waiting_host_header_entry_flip
stops at the assertion ``host_match_check`` and
recovery_waiting_delta_header_entry_flip at ``drive_match_check``.
Without assertions (``+verilator+noassert``) the host case fails because B
is not granted and the drive-read case because ERR_COUNT is one short
(runs/bench.rst, bench_key_match). Neither of the two catches the
comparison set after that line stuck at 0, because 0 is the right value
after their flips. Sign-off's mutants change one bit of that comparison,
for one lock entry and one skid entry, so the two ``_match`` cases put E
in every lock entry. A header is always written into skid entry 0, so
they reach skid entry 0 only (see Mutants, survivor 15). With the
comparison stuck at 0 for skid entry 0 and lock entry 2, or for every
entry, in one instance and without assertions,
recovery_waiting_delta_header_entry_flip_match failed for
``u_drive_match`` on the RTL before commit 0cc4548 (ERR_COUNT up by one
more, a STRAY_DELTA) and recovery_waiting_host_header_entry_flip_match
fails for ``u_host_match`` (B's burst accepted while E's entry is in ERROR)
(runs/bench.rst, bench_key_flip_match).

Since commit 0cc4548 an entry takes no drive-read header from the clock
edge at which INJECT flips one of its bits until it frees, so the
drive-read comparison of a flipped entry decides no outcome at the ports.
With change B removed from ``u_drive_match`` only, run ``test=recovery``
passes without assertions and stops at ``drive_match_check`` with them;
with change B removed from ``u_host_match`` only, it fails without
assertions at recovery_waiting_host_header_entry_flip (runs/bench.rst,
bench_untrusted_entry). Change B of ``u_drive_match`` is therefore checked
by the assertion alone, which sign-off's mutants do not run.

sregs
~~~~~

==========================================  ========================================  ======
Case                                        Check                                     Review
==========================================  ========================================  ======
dr1_interleaved_by_drive                    full stripes A and B interleaved          DR-1
                                            drive by drive, three times
dr1_back_to_back_egress_low_100_cycles      A then B with ``eg_ready`` low for        DR-1
                                            100 cycles from the start, and low
                                            until 100 cycles after B closes
dr1_adjuster_last_then_first                A with its diagonal-4 symbols last,       DR-1
                                            B with them first, with and without
                                            egress stalled
dr1_three_stripes_egress_low                three full stripes with egress            DR-1
                                            stalled 200 cycles
dr1_partial_off_diagonal4                   a partial update off diagonal 4 after     DR-1
                                            and next to full stripes
dr1_every_order_back_to_back                two full stripes in each burst order      DR-1
==========================================  ========================================  ======

axi
~~~

=======================================  =====================================
Case                                     Check
=======================================  =====================================
axi_reset_values                         every register and nine unlisted
                                         offsets after reset; ``irq`` low
axi_read_write                           CONFIG 2 to 5, IRQ_ENABLE, writes to
                                         read-only registers ignored
axi_config_range                         CONFIG values 0 to 7, upper bits
axi_write_strobes                        every strobe pattern but 4'b1111 is
                                         ignored
axi_unlisted_offsets                     writes to unlisted offsets change
                                         nothing and read back 0
axi_handshake_orders_and_backpressure    three orders, gaps 0 to 3, ``bready``
                                         and ``rready`` delays
axi_write_data_before_previous_response  two writes with the second's data
                                         offered from the cycle after the
                                         first data handshake, addresses 0 to
                                         3 cycles later: CONFIG and
                                         IRQ_ENABLE in both orders, and CONFIG
                                         twice; two OKAY responses, no
                                         response before its address and data,
                                         each register reads its own write
                                         and the later write to one register
                                         wins
axi_error_log_w1c_and_irq                log keeps the first error, ERR_COUNT
                                         counts both, RW1C, ``irq`` with each
                                         enable, ABORT_DONE
axi_lookup_present_absent_open           LOOKUP of a finished stripe (HIT,
                                         DONE state, map), an absent one and an
                                         open one (OPEN state, map so far)
axi_status_entry_states                  ENTRIES_USED, IDLE, OPEN, CLOSED and
                                         FREE entry states
axi_counters                             counters and ERR_COUNT
axi_lookup_while_host_waits              LOOKUP_RESULT read back to back after
                                         each LOOKUP write; DONE must be set by
                                         the first read whose address
                                         handshake comes 32 or more core
                                         cycles after the write's: once with
                                         no host burst waiting, then three
                                         times (HIT 1, 0, 1) while a burst
                                         waits on an overlapping closed update
                                         whose deltas are held; the waiting
                                         burst completes after the deltas
axi_lookup_replaced                      two LOOKUP writes, the second 0 to 4
                                         ``ctl_clk`` cycles after the first
                                         response (0 is the first cycle the
                                         port takes it): a hit then a miss of
                                         the same set, and the reverse; then,
                                         after a reset, the first written 8
                                         to 10 core cycles before the tag
                                         initialization ends; DONE by the
                                         first read whose address handshake
                                         comes 32 or more core cycles after
                                         the second write's, or after the
                                         initialization ends if later, with
                                         HIT and WAY of the second stripe,
                                         and LOOKUP_RESULT unchanged 32 core
                                         cycles later
=======================================  =====================================

mbist
~~~~~

The run powers up with ``trst_n`` held high, so the TAP leaves its power-up
state only by ``tms``. The gate-level runs start it from random and all-ones
states. RTL simulation starts it from zero, and
mbist_power_up_state_tms_reset builds START = 1 and FAIL_INJECT = 1 through
the ports instead.

==========================================  ========================================  ======
Case                                        Check                                     Review
==========================================  ========================================  ======
mbist_power_up_without_trst                 after power-up and a TAP reset by
                                            ``tms``, the START scan captures
                                            MBIST_CTRL 0000 and the test reaches
                                            DONE with PASS
mbist_idcode                                IDCODE after TAP reset and by IR
mbist_bypass                                BYPASS and every unlisted code
mbist_ctrl_capture                          MBIST_CTRL captures the last value
mbist_ctrl_tms_reset                        FAIL_INJECT written, then ``tms``
                                            high for 6 and for 5 ``tck`` cycles
                                            and Run-Test/Idle: IDCODE is
                                            selected and MBIST_CTRL captures 0000
jtag_dr_exit_and_pause_paths                Capture-DR, Exit1-DR, Update-DR
                                            without a shift, then IDCODE; an
                                            IDCODE shift split by Pause-DR and
                                            Exit2-DR; MBIST_CTRL keeps
                                            FAIL_INJECT through an update
                                            without a shift and takes it through
                                            a split shift
mbist_pass                                  a run passes on all 20 ports;
                                            ``hi_ready`` and ``dr_ready`` low
                                            while STATUS.MBIST_BUSY is set;
                                            START = 0 clears DONE
dr9_traffic_after_mbist                     a stripe written before the test          DR-9
                                            misses at LOOKUP; traffic correct
mbist_fail_inject                           every port fails at address 3
rev5_3_mbist_refused_update_open            request with an update open: REFUSED,
                                            the update then completes
rev5_3_mbist_refused_egress_held            request while egress holds a beat
mbist_refused_during_tag_init               request during the tag
                                            initialization after a reset
mbist_power_up_state_tms_reset              START and FAIL_INJECT written while
                                            ``rst_n`` is low: no test starts;
                                            after ``tms`` high for 6 ``tck``
                                            cycles the START scan captures 0000
                                            and the test reaches DONE with PASS;
                                            traffic correct
mbist_done_with_own_status                  after the passing test above, a
                                            FAIL_INJECT, a passing and a
                                            FAIL_INJECT test: every capture with
                                            DONE shows PASS and the fail flags of
                                            the tag ways of its own test
mbist_withdrawn_then_new_test               a test with FAIL_INJECT 0 gets START =
                                            0, then START = 1 with FAIL_INJECT 1, a
                                            TAP reset by ``tms``, START = 1,
                                            ``trst_n`` and START = 1: each START = 1
                                            scan captures 0000, no capture shows
                                            DONE until ``hi_ready`` returns after a
                                            second test, and DONE carries the
                                            FAIL_INJECT status; a TAP reset by
                                            ``tms`` then clears DONE; traffic
                                            correct
mbist_withdrawn_by_tms_reset                a TAP reset by ``tms`` during a test
                                            and no new START: ``hi_ready`` returns
                                            after one test, no capture shows DONE
                                            or BUSY, MBIST_CTRL captures 0000;
                                            traffic correct
==========================================  ========================================  ======

The last four cases poll each test with eight-bit MBIST_STAT scans back to
back, one capture every 13 ``tck`` cycles, as a tester does. A capture with
DONE 0 must show BUSY, and a capture with DONE 1 must show neither BUSY nor
REFUSED. The acknowledge reaches DONE through a two-flop synchronizer, so
the first capture that can show DONE falls on the third rising edge of
``tck`` after the acknowledge rises. The bench measures in each test the
time from the START update to the return of ``hi_ready`` at the end of the
test. From the time of the test before, it places one capture of each later
test on rising edge 2, 3, 4 and 5 of ``tck`` after the return of
``hi_ready``, in turn, so the first capture with DONE is checked even when
DONE comes one edge earlier or two edges later.

The two withdrawal cases poll in the same way, from the last withdrawal to
the end, and judge the time of each test by the time of the test before.
Every capture of all 204 bits with DONE 0 must read 0 in bits [203:2]. The
bench makes these captures while a test runs with START = 1 and the status
of a FAIL_INJECT test held, after ``trst_n``, after a TAP reset by ``tms``
that follows DONE, and after a TAP reset by ``tms`` during a test.
The last START = 1 of mbist_withdrawn_then_new_test is written 54.8 us
after the first, in a test of about 87.6 us, and the bench fails the case
if ``hi_ready`` or ``dr_ready`` rises before it. The core sees only the
first withdrawal of a test, so mbist_withdrawn_then_new_test checks the TAP
reset and ``trst_n`` after it by the MBIST_CTRL capture. In that case ``hi_ready`` is high for one core
cycle between the two tests, which the bench reports and does not check.
At the end of a test withdrawn with no new START, an acknowledge of one
core cycle reaches DONE only when a rising edge of ``tck`` falls within it,
so mbist_withdrawn_by_tms_reset does not catch such a pulse.

resets
~~~~~~

Each release of ``rst_n`` is followed by a host burst presented from the
next cycle and an AXI4-Lite read issued in the first ``ctl_clk`` cycle. The
first host beat must be accepted 257 to 280 cycles after the release, the
read must not complete within 256 cycles, and the update must complete.

==========================================  ========================================  ======
Case                                        Check                                     Review
==========================================  ========================================  ======
reset_minimum_both_power_on                 ``rst_n`` 8 cycles and ``trst_n`` 2
                                            ``tck`` cycles at power-on; IDCODE in
                                            the first ``tck`` cycles after
dr6_rev5_6_rst_alone_after_mbist            ``rst_n`` alone after a passed test,      DR-6
                                            with START still 1 and with START 0:
                                            no test starts, MBIST_STAT shows
                                            neither DONE nor BUSY
dr6_rev5_6_trst_alone_during_traffic        ``trst_n`` alone during traffic,          DR-6
                                            before and after a test: no test
                                            starts, parity correct
dr6_trst_alone_tck_stopped_after_mbist      a passed test with START held at 1        DR-6
                                            (DONE high); ``tck`` held low, then
                                            ``trst_n`` low for 400 ns; ``tck``
                                            restarts 100 ns after the release:
                                            IDCODE, all 204 bits of MBIST_STAT
                                            0, no test starts, the next START
                                            runs a test that passes, traffic
                                            correct
dr9_rst_mid_traffic                         ``rst_n`` at a random cycle of mixed      DR-9
                                            traffic, three times: registers,
                                            entries and counters at reset
                                            values, every stripe misses at
                                            LOOKUP, new traffic correct
reset_rst_minimum_during_axi                ``rst_n`` at a random cycle of a
                                            write or a read
reset_trst_minimum_during_jtag_scan         ``trst_n`` at a random cycle of an
                                            MBIST_CTRL scan of START = 1: no test
reset_both_minimum_during_transfers         both resets together during an
                                            AXI4-Lite write and an IDCODE scan
reset_rst_during_jtag_scan                  the scan completes with the IDCODE
reset_trst_during_axi                       the write completes
reset_rst_during_mbist                      ``rst_n`` ends a running test without
                                            DONE; START = 0 then 1 runs it again
reset_test_mode_direct                      ``test_mode`` 1 and ``scan_en`` 0: two
                                            ``rst_n`` pulses, each with the
                                            first accesses above, register reset
                                            values, ID and traffic; then a reset
                                            with ``test_mode`` 0
==========================================  ========================================  ======

random
~~~~~~

Six epochs, each at a random DATA_DRIVES written while idle, with 60 updates
over 18 stripes (three sets of five and three single stripes). Updates are
full (40%) or partial with 1 to 6 symbols. Bursts of up to eight open
updates are interleaved within the host contract. Host gaps, drive-read gaps,
the ``eg_ready`` rate and stalls of 20 to 150 cycles are drawn per epoch.
Each epoch (case ``random_epochN_data_drivesD``) ends with every stripe a
valid EVENODD stripe, the counters equal and no error logged.

Choices where the specification is silent
-----------------------------------------

==========================================  ==================================
Point                                       Bench choice
==========================================  ==================================
cycles of the figure                        first and last accepted beat both
                                            counted, so one beat per cycle
                                            gives 1000
rows of a full update before ``hi_close``   allowed once every symbol that
                                            feeds the row has been accepted
a burst of an unclosed update that          expected to wait like an opening
overlaps a closed update of its stripe      burst; parity must be correct
``hi_full`` on later bursts                 driven 0
egress beat while ``eg_ready`` is low       must stay valid and unchanged
overflow burst                              accepted and dropped, not held
N_OPEN                                      found from where OVERFLOW starts
ERR_INFO after clearing                     only VALID checked to be 0
rows-sent map of the log                    includes the burst in progress at
                                            the error, read after it ended
ERR_STRIPE of an entry parity error         the stripe with the flipped bit
abort of an entry whose stripe bit          completes once the update's
flipped                                     ``hi_close`` beat was accepted
log without a way                           ABORT with INVALIDATE 0
misplaced ``last``                          counted once per burst
LOOKUP_RESULT.DONE before any lookup        not checked
LOOKUP map of a DONE way                    the last update's map
tag state of a way in ERROR                 only HIT checked
write-only registers                        read 0
CONFIG bits above [2:0]                     ignored
AXI4-Lite address bits [1:0]                not tested
MBIST_STAT after ``rst_n``                  DONE 0 and BUSY 0
first host beat after ``rst_n``             257 to 280 cycles after release
first AXI4-Lite transfer after ``rst_n``    allowed once ``rst_n`` is high
TAP IR capture value                        not checked
a tag word with bad parity                  no other stripe of its set is
                                            used until the abort
MBIST_STAT after ``trst_n`` alone           all 204 bits 0 until the next DONE
``tck`` while ``trst_n`` is low             running, and held low in
                                            dr6_trst_alone_tck_stopped_after_mbist
AXI4-Lite writes outstanding                at most two; the second's data may
                                            come before the first response
LOOKUP of a stripe whose older update       HIT, state OPEN, SLOT and DIRTY of
ended while a newer one is unclosed         the newer update
figure with entries held by closed updates  1000 at DATA_DRIVES 2 with up to 5
                                            of 8 entries held
==========================================  ==================================

Results
-------

``make bench`` (``signoff run signoff/spc.toml --only lock,design,bench``)
passes on commit 28caabf: lock 2 of 2, design 14 of 14, bench 16 of 16
items (eleven runs) in 21 s, figure ``bench_sustained_beats_per_kcycle`` =
1000. Each run takes under 2 s of wall time on this machine; the bench
builds in about 40 s. runs/bench.rst gives each run's simulated time.

On commit 3e691ba (the tag sweep after every abort) ``make bench
THREADS=4`` gives design 14 of 14 and bench 16 of 16 items in 29 s, figure
``bench_sustained_beats_per_kcycle`` = 1000; the lock check had nothing to
compare in that checkout (N/A). ``make function THREADS=4`` on the same commit
gives coverage 3 of 3 items, 99.20% of lines (1,978 of 1,994) and 97.96%
of branches (722 of 737), and mutants 28 of 30 over all modules and 20 of
20 in control logic (see Mutants). recovery_abort_sweep_time measures 274, 276 and
276 core cycles from the ABORT write's address handshake to ``irq`` with
0, 1 and 2 LOOKUP reads during the sweep. The cases
recovery_set_flip_open_update_reissued,
recovery_set_flip_closed_update_reissued and recovery_abort_sweep_time fail
on the RTL of commit 0d12226, before the sweep (runs/bench.rst,
bench_tag_sweep).

On commit 20c9727 (the RTL of 91550e1, with the registered stripe
comparisons of ``spc_key_match``, and the cases
recovery_waiting_host_header_entry_flip and
recovery_waiting_delta_header_entry_flip) ``make bench THREADS=4`` gives
design 14 of 14 and bench 16 of 16 items in 26 s, figure
``bench_sustained_beats_per_kcycle`` = 1000, lock N/A. ``make function
THREADS=4`` on the same commit gives coverage 3 of 3 items, 99.22% of lines
(2,023 of 2,039) and 98.00% of branches (733 of 748), and mutants 28 of 30
over all modules and 20 of 20 in control logic (see Mutants).

On commit 5a9ffbe (the RTL of c044831, with the cases
recovery_waiting_delta_header_entry_flip_match and
recovery_waiting_host_header_entry_flip_match) ``make bench THREADS=2``
gives design 14 of 14 and bench 16 of 16 items in 65 s, figure
``bench_sustained_beats_per_kcycle`` = 1000, lock N/A. ``make function
THREADS=2`` on the same commit gives coverage 3 of 3 items, 99.22% of lines
(2,033 of 2,049) and 98.01% of branches (737 of 752), and mutants 27 of 30
over all modules and 20 of 20 in control logic (see Mutants).

On commit d7b3d84 (the drive-read header delays) ``make bench THREADS=2``
gives design 14 of 14 and bench 17 of 17 items (twelve runs) in 49 s,
figure ``bench_sustained_beats_per_kcycle`` = 1000, lock N/A. The bench
binary of that run, started by hand with each of ``+drive_delay=1``,
``+drive_delay=2``, ``+drive_delay=3`` and ``+drive_delay_max=3``, passes
the nine directed runs and ``test=random`` seeds 1 to 4 (52 runs). The run
``+test=lock +drive_delay_max=3`` fails on an RTL variant, not kept in the
repository, in which ``spc_beat_arb`` skips a drive-read header written into
its skid buffer in the previous cycle while ``spc_tag`` still counts that
header in its own copy of the choice (``read_request``). A host header of
set 0xd9 is then granted without its tag read, the port reads the set of the
last LOOKUP (0xd5), and lock_set_fifth_overflows_every_entry fails with
SLOT_MISMATCH on a joining burst.

On commit 39bce88 (the RTL of 0cc4548, in which an entry whose parity
failed takes no header, with the cases recovery_flip_onto_open_update_closing_bursts,
recovery_flip_onto_closed_update_deltas, recovery_flip_header_offsets and
model_error_join_deltas_dropped_overwrite, and six cases changed to that
rule) ``signoff run signoff/spc.toml -j 4 --only lock,design,bench``
gives design 14 of 14 and bench 17 of 17 items (twelve runs) in 35 s,
figure ``bench_sustained_beats_per_kcycle`` = 1000, lock N/A. ``signoff
run signoff/spc.toml -j 4 --only coverage,mutants`` on the same commit
gives coverage 3 of 3 items, 99.22% of lines (2,039 of 2,055) and 98.01%
of branches (740 of 755), and mutants 27 of 30 over all modules and 20 of
20 in control logic (see Mutants). The added cases, and the six changed
ones, fail on the RTL of commit d7a69eb; model_error_join_deltas_dropped_overwrite
passes there (runs/bench.rst, bench_untrusted_entry).

At commit 87da2c4 (drive-read comparison one cycle after the skid write,
the comparison choice of ``spc_key_match`` by a generate branch, assertion
``stream_choice_agrees``) ``make bench THREADS=3`` gives design 14 of 14
and bench 17 of 17 items, figure ``bench_sustained_beats_per_kcycle`` =
1000, and ``make function THREADS=4`` gives coverage 3 of 3 items, 99.13%
of lines (2,042 of 2,060) and 97.89% of branches (743 of 759), and mutants
27 of 30 over all modules and 20 of 20 in control logic. The branch
``if (holds_closing)`` of ``rtl/spc_lock.sv`` (line 504: a delta header
checked in the cycle in which its holder's close takes effect) is not
reached on this RTL; it was reached before the drive-read comparison
moved one cycle after the skid write. ``make xprop`` passes on the same
commit.

At commit e70d0b8 (the abort of an untrusted entry acts at once, a parity
mismatch of an entry in ERROR is counted; case recovery_flip_entry_in_error)
``make bench THREADS=4`` gives design 14 of 14 and bench 17 of 17 items,
figure ``bench_sustained_beats_per_kcycle`` = 1000, and ``make function
THREADS=3`` gives coverage 3 of 3 items, 99.13% of lines (2,044 of 2,062)
and 97.88% of branches (740 of 756), and mutants 27 of 30 over all modules
and 20 of 20 in control logic, survivors 2, 13 and 17. The branch of the
ERR_COUNT saturation (``rtl/spc_lock.sv`` line 1186) and the branch
``if (holds_closing)`` (line 507) are not reached. ``make xprop`` passes
on the same commit.

At commit 85378e1 with the case recovery_abort_entry_in_error_before_close
(the abort of an untrusted entry whose update is neither closed nor
caught marks the update's tag words ERROR) ``signoff run signoff/spc.toml
-j 4 --only lock,design,bench`` gives design 14 of 14 and bench 17 of 17
items, figure ``bench_sustained_beats_per_kcycle`` = 1000, and ``make
function THREADS=4`` gives coverage 3 of 3 items, 99.14% of lines (2,067
of 2,085) and 97.90% of branches (747 of 763), and mutants 27 of 30 over
all modules and 20 of 20 in control logic, survivors 2, 13 and 17. No case
reaches the rule that a word in state ERROR is never chosen as a victim.
``make xprop`` passes on the same commit.

The cases of the runs ``test=recovery``, ``test=errors``, ``test=axi``,
``test=mbist`` and ``test=workload`` that check the egress free, the error
log, the abort, the tag state writes, LOOKUP, the TAP reset, the self-test
status and the full-stripe rate in a random symbol order were each seen to
fail on the RTL before their mends (runs/bench.rst, bench_mends_old).

The first runs of the bench found these faults in the RTL, each fixed at
its cause:

* two unclosed full stripes holding both S registers stopped every other
  flush (random runs hung);
* an update opened right after another update of the same stripe closed
  failed the tag check against the stale OPEN state;
* a flush burst could start for a slot that had just gone to ERROR;
* an entry with a corrupt stripe field could never be aborted.

Four expectations of the bench changed with the interface: the ingress
buffer takes up to two beats of a waiting burst, the control port works
during the tag initialization, MBIST_STAT.BUSY stays set while START is 1
and no DONE has come, and a burst already queued on egress finishes after
an error.

To see the data checks fail once, the bench reference was changed for one
run to flip bit 0 of Q row 2 word 1. The runs workload, partial, sregs and
random (seed 2) then failed on the first Q row 2. The change was removed.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. A mutant is caught when a bench run fails or hangs. The runs
below are ``signoff run signoff/spc.toml -j 4 --only coverage,mutants --out
build/signoff/NAME``, with ``-j 2`` from commit 0132f99 on. Coverage
passes in each (3 of 3 items).

===============  ======================================  =========  ========  ==================
Run (NAME)       Bench                                   All        Control   Survivors
===============  ======================================  =========  ========  ==================
function_base    commit 2591af8                          27 of 30   16 of 20  11, 16, 21, 104,
                                                                              107, 109, 111
function1        commit c8abba7, cases for 11, 104,      28 of 30   19 of 20  16, 21, 109
                 107 and 111
function2        commit d820fcb, with                    28 of 30   20 of 20  16, 21
                 workload_dd2_entries_held
function_main    commit bf84e0d, RTL of 74edba6          25 of 30   20 of 20  12, 16, 20, 21, 22
function         commit 28caabf, with                    26 of 30   20 of 20  12, 16, 21, 22
                 errors_every_entry_reported_once and
                 recovery_abort_invalidates_every_way
function         commit 0188545, RTL with the tag        27 of 30   19 of 20  12, 16, 21, 96
                 sweep, cases of b1b654e
function         commit d5d5c6c, with the second ABORT   27 of 30   20 of 20  12, 16, 21
                 write in errors_log_fields_every_entry
function         commit 3e691ba, with 0, 1 and 2         28 of 30   20 of 20  12, 16
                 LOOKUP reads in
                 recovery_abort_sweep_time
function         commit 20c9727, RTL of 91550e1 with     28 of 30   20 of 20  12, 16
                 ``spc_key_match``, cases with a
                 header waiting while INJECT.ENTRY
                 flips its entry's stripe
function         commit 0132f99, RTL of c044831 with     27 of 30   20 of 20  12, 15, 17
                 the head register of
                 ``spc_key_match``, flip-to-match
                 cases with E in entry 0 only
function         commit 5a9ffbe, flip-to-match cases     27 of 30   20 of 20  12, 15, 17
                 with E in every lock entry
function         commit 39bce88, RTL of 0cc4548, cases   27 of 30   20 of 20  12, 15, 17
                 for an entry whose parity failed
function         commit 87da2c4, drive-read comparison   27 of 30   20 of 20  2, 13, 17
                 one cycle after the skid write
===============  ======================================  =========  ========  ==================

The mutant numbers are those of these runs. Each added case checks an
outcome given in Interface of the stripe parity cache, or the one beat per
cycle that Specification of the stripe parity cache states, and each
catches its mutant in function2:

======  ====================================  ======================================
Mutant  Change                                Case, run and failure
======  ====================================  ======================================
11      ``u_tap.u_ack_sync.sync_meta`` has    dr6_trst_alone_tck_stopped_after_mbist
        no reset (rtl/spc_sync.sv line 13)    (``test=resets``): MBIST_STAT reads
                                              PASS after ``trst_n`` alone
104     ``~slot_error[c2_slot]`` inverted in  workload_dd2 (``test=workload``):
        ``u_parity_ctrl.alloc_pipe``          drive-major 995, row-major 864
        (rtl/spc_parity_ctrl.sv line 314)
107     ``~w_full_next`` stuck at 1 in        axi_write_data_before_previous_response
        ``u_csr.s_axi_wready``                (``test=axi``): one response in
        (rtl/spc_csr.sv line 132)             4,000 ``ctl_clk`` cycles
109     ``~has_s[s]`` stuck at 1 for slot 5   workload_dd2_entries_held
        in ``u_parity_ctrl.load_any``         (``test=workload``): 906 with 3
        (rtl/spc_parity_ctrl.sv line 296)     entries held
111     ``4'(o) != done_slot`` stuck at 0     lock_first_ends_while_second_open
        for entry 7 in                        (``test=lock``): LOOKUP gives DONE
        ``u_lock.done_last_of_stripe``        and SLOT 7 while U2 in entry 7 is
        (rtl/spc_lock.sv line 811)            unclosed
======  ====================================  ======================================

Mutants 104 and 109 change only which full stripes take or keep an S
register, so the egress data stay correct. Their port effect is a lower
host beat rate, so only the figure checks of the workload run catch them.

Two survivors are equivalent at the ports and stay listed:

======  ====================================  ======================================
Mutant  Change                                Reason
======  ====================================  ======================================
16      ``c2_valid`` stuck at 1 in            ``c2_new`` is set only for a granted
        ``c2_valid & c2_new``, the            host header that opens a new update,
        ``new_event`` input of ``u_flush``    which is never dropped, so
        (rtl/spc_top.sv line 743)             ``c2_valid`` is set in the same
                                              cycle and the AND equals ``c2_new``
21      ``lookup_c3_q`` stuck at 0 in         the stuck flag enables one more read
        ``~lookup_c3_q`` of                   of the tag macros, at the LOOKUP set,
        ``u_tag.lookup_pending_next``         in the cycle after a lookup result
        (rtl/spc_tag.sv line 498)             is registered; no tag check, lookup
                                              result or MBIST compare uses that
                                              word
======  ====================================  ======================================

Sign-off's proof did not show either equivalent, and it did not set
mutant 21 aside under its rule for unused RAM reads, so both are listed as
survivors in every run.

The RTL of commit 74edba6 draws other mutants, so the runs function_main and
function number them anew; the numbers below are those of these two runs.
The added case catches its mutant in function:

======  ====================================  ======================================
Mutant  Change                                Case, run and failure
======  ====================================  ======================================
20      ``report_load & (report_entry ==      errors_every_entry_reported_once
        4'(e))`` stuck at 0 for one entry     (``test=errors``): after 4 clears
        in ``u_lock.report_source_d``         without an abort, entry 3 is reported
        (rtl/spc_lock.sv line 921)            a second time
======  ====================================  ======================================

Four survivors are equivalent at the ports:

======  ====================================  ======================================
Mutant  Change                                Reason
======  ====================================  ======================================
12      ``u_tap.u_ack_sync.sync_meta`` has    a stale 1 in the flop gives DONE for
        no reset (rtl/spc_sync.sv line 13)    at most about one ``tck`` cycle after
                                              ``trst_n`` rises; ``trst_n`` sets the
                                              IR to IDCODE, so the first capture of
                                              MBIST_STAT comes at least 12 rising
                                              ``tck`` edges after the release, when
                                              DONE is 0 and bits [203:2] read 0;
                                              the next rising acknowledge replaces
                                              the stale status copy
16      as in function2, now at               as in function2
        rtl/spc_top.sv line 755
21      as in function2, now at               as in function2
        rtl/spc_tag.sv line 571
22      ``check_write_q`` stuck at 0 in the   in the mutated netlist the flag sets
        write mask of ``u_tag`` for an        only the mask of state bits [27:25]
        abort's invalidation                  of tag way 3; the invalidation still
        (rtl/spc_tag.sv line 267)             clears valid, tag, slot, dirty,
                                              parity and age, and leaves only the
                                              state code of an invalid word. Every
                                              state code has even weight, so the
                                              parity holds; the tag checks and
                                              LOOKUP read the state of a hit way
                                              only (a miss gives the fields of way
                                              0), and the next write of the way
                                              writes the whole word.
                                              recovery_abort_invalidates_every_way
                                              passes on it
======  ====================================  ======================================

The RTL of commit 0188545 draws its mutants anew; the numbers below are
those of the three runs on it. The added checks catch their mutants in the
runs on d5d5c6c and 3e691ba:

======  ====================================  ======================================
Mutant  Change                                Case, run and failure
======  ====================================  ======================================
96      the condition that loads              errors_log_fields_every_entry
        ``abort_set_q`` of entry 5 in         (``test=errors``), round 5: after the
        ``u_lock`` inverted                   abort with a second ABORT write,
        (rtl/spc_lock.sv line 838), so the    LOOKUP gives HIT 1 (0xc6a00001), the
        entry takes the SET of every later    word with the parity error left by the
        ABORT write                           checked invalidation at the wrong set
21      as in function2, now at               recovery_abort_sweep_time
        rtl/spc_tag.sv line 616; the extra    (``test=recovery``): ``irq`` 278 core
        tag read takes a port cycle from the  cycles after the ABORT write with two
        tag sweep, so each LOOKUP during a    LOOKUP reads during the sweep and 274
        sweep adds two cycles, not one        with none, expected 2 apart
======  ====================================  ======================================

Mutant 21 is equivalent at the ports only on the RTL before the tag sweep.
Survivors 12 and 16 of the run on 3e691ba are the mutants 12 and 16 argued
above (mutant 16 now at rtl/spc_top.sv line 761); the tag sweep changes
neither the TAP synchronizer nor ``c2_valid`` and ``c2_new``.

The RTL of commit 91550e1 draws its mutants anew; the numbers below are
those of the run on 20c9727. Survivor 12 is the change argued above
(rtl/spc_sync.sv line 13) and survivor 16 the change argued above, now at
rtl/spc_top.sv line 793; ``spc_key_match`` changes neither. Mutant 19
(``~scan_en`` stuck at 1 at a tag macro's MEN) was set aside by sign-off's
rule for scan mode, and mutant 27 and control mutants 99 and 103 were
proved equivalent by sign-off. No mutant of this draw lies in the change B
path of ``spc_key_match``; mutant 18 (one stripe bit inverted in the written
entry's comparison) is caught by recovery_update_opens_at_last_egress_beat.

The RTL of commit c044831 (the head register of ``spc_key_match``) draws
its mutants anew; the numbers below are those of the runs on 0132f99 and
5a9ffbe, which draw the same mutants. Survivor 12 is the change argued
above (rtl/spc_sync.sv line 13). Survivor 17 is the change argued above as
mutant 16, now at rtl/spc_top.sv line 795. Mutant 19 (``~scan_en`` stuck
at 1 at a tag macro's MEN) was set aside by sign-off's rule for scan mode,
and mutant 27 and control mutants 99 and 103 were proved equivalent by
sign-off. Survivor 15 is equivalent at the ports:

======  ====================================  ======================================
Mutant  Change                                Reason
======  ====================================  ======================================
15      the comparison set after              every burst has 4 x (``nsym`` + 1)
        ``end else if (change_b_hit[k])``     beats, an even number, and the write
        stuck at 0 in                         pointer of ``spc_skid`` is 0 after
        ``u_lock.u_drive_match.key_next``     reset and moves once per beat, so a
        (rtl/spc_key_match.sv line 74),       header is always written into skid
        for skid entry 1 and lock entry 2     entry 0. The comparisons of skid
        only (one bit of the flattened        entry 1 reach the head register only
        netlist)                              while entry 1 holds the head, which
                                              is then a beat that is not the first
                                              of its burst, and the lock check
                                              reads the head comparison only for a
                                              header (``check_valid``)
======  ====================================  ======================================

An assertion that a header is written into skid entry 0, added to copies of
``spc_hi_ingress`` and ``spc_dr_ingress`` under the build folder, held in
all eleven runs of the bench of 5a9ffbe and failed in ``test=recovery``
when it required entry 1 instead. The same change for skid entry 1 and
lock entry 2 in ``u_host_match`` alone also passes all eleven runs. With
skid entry 0 and lock entry 2, either instance fails the bench (runs/bench.rst,
bench_key_flip_match).

The run on 39bce88 (RTL of 0cc4548) draws the same mutants: survivors 12,
15 and 17 with the same texts, mutant 19 set aside, mutant 27 and control
mutants 99 and 103 proved equivalent. In its mutated netlist survivor 15
changes the comparison with lock entry 2; the skid entry was not traced.
On that RTL the change B comparison of ``u_drive_match`` decides no
outcome at the ports for any skid entry: an entry whose stripe INJECT
flips takes no delta from the edge of the flip until it frees, and a
newly granted entry takes its comparison from change A. With change B
removed from ``u_drive_match`` for every skid and lock entry, all twelve
runs pass without assertions and ``drive_match_check`` fails with them
(runs/bench.rst, bench_untrusted_entry).

The RTL of commit 87da2c4 draws its mutants anew. Survivor 13 is the
change argued above as mutant 12 (rtl/spc_sync.sv line 13), and survivor
17 the change argued above (``c2_valid`` stuck at 1, now rtl/spc_top.sv
line 800). Survivor 2 inverts, in ``u_lock.u_host_match.key_next``
(rtl/spc_key_match.sv line 82), the comparison that a stored skid entry
takes when a lock entry is granted to a new update (change A). It is
equivalent at the ports for the same reason as survivor 15 above: only a
host header is granted a new entry, change A acts one cycle after that
header's check and pop, and the next host header reaches the skid buffer
at least four beats later, so at change A no host skid entry holds a
header that is checked before it is written again, and the lock check
reads the head comparison only for a header. The assertions
``host_match_check`` and ``head_matches_entry`` hold in every bench run;
sign-off's mutant runs simulate without assertions.

Two changes of ``rtl/spc_key_match.sv`` were also run by hand on a copy of
the file under the build folder, with the bench of 20c9727 (direct
Verilator build, every run of design.json, seed 1):

=================================  ==========================================
Change                             Result
=================================  ==========================================
``change_b_hit[k]`` replaced by    ``test=recovery`` fails in
``1'b0`` (a flipped stripe is      recovery_waiting_host_header_entry_flip
not compared again)                (``host_match_check``); with that case
                                   left out, in
                                   recovery_waiting_delta_header_entry_flip
                                   (``drive_match_check``); the other ten
                                   runs pass
``change_a_hit[k]`` replaced by    ``drive_match_check`` fails in
``1'b0`` (an entry taken by a new  ``test=partial``, ``test=mbist``,
update is not compared again)      ``test=resets`` and both random runs.
                                   With ``+verilator+noassert`` only
                                   ``test=random`` seed 2 fails, a host beat
                                   not accepted in 40,000 cycles
=================================  ==========================================

Limits of the bench
-------------------

* The expected parity of a partial update is the delta rule applied to the
  drive contents that the bench served; the vector files are compared only
  for updates made from a record.
* ``tdo`` is read at the rising edge of ``tck`` only; its change at the
  falling edge is not checked.
* ``scan_en`` and ``scan_in`` stay 0 and ``scan_out`` is not read.
  ``test_mode`` is 1 only in reset_test_mode_direct.
* ``irq`` is read at chosen moments, not every cycle.
* ERR_COUNT saturation is not reached.
* On the RTL of commit dcb75f8 one INJECT.ENTRY parity flip raised ERR_COUNT
  by 2 (66 to 68 in run ``test=errors``, at core cycle 13067), where the
  interface specification counts one error: the registered parity flag stayed
  high for the cycle before the entry read ERROR. rtl/spc_lock.sv now raises the
  flag for one cycle, and errors_log_fields_every_entry checks ERR_COUNT up by one.
* ERR_COUNT is not checked where host bursts of an update follow the burst
  that put it in ERROR (dr5_tag_parity_abort_reissue). On the RTL of commit
  dcb75f8 the deltas of the symbols of such dropped bursts are logged and
  counted as STRAY_DELTA: in a trial of errors_log_fields_every_entry with a
  third burst after the overwrite, ERR_COUNT rose from 28 to 31 with the three
  delta bursts of that burst's symbol, P row and Q row.
* A LOOKUP result is taken when DONE reads 1; a DONE left from an earlier
  lookup would not be told apart. axi_lookup_while_host_waits alternates
  HIT 1 and HIT 0 so that a stale result shows.
* A failed update that the log reports after a clear is checked for its
  entry, stripe and SET, and for WAY and SOURCE where its row in the tables
  above names them. The second entry of
  errors_stripe_flip_split_update_reported never had a way of its own, so
  neither is checked there, and its abort sets INVALIDATE as WAY_VALID gives.
* In errors_abort_done_adjacent_frees and
  errors_abort_done_consecutive_frees the second abort waits for the tag
  sweep of the first, so no offset now brings two aborts into one
  ``ctl_clk`` period; the two-bit ABORT_DONE count is reached by these
  cases only with its steps at least 260 core cycles apart.
* INJECT reaches the 32 stripe bits and the parity bit of an entry only.
  A flipped way field or WAY_VALID, which would also send the checked
  invalidation to a wrong word, cannot be made through the ports; the
  recovery cases reach the sweep through stripe bit 3 (a set bit).
* The refusal of a self-test requested while an abort's tag sweep runs is
  not reached by any case.
* No case flips a stripe bit of an unclosed entry onto the stripe of
  another update in progress. By the Errors section of the interface
  specification that update's host bursts are then accepted and dropped as
  beats of the failed update, and no log record names it.
* No case checks a header in the one or two core cycles between an
  INJECT.ENTRY flip and the entry's ERROR state. The flip-to-match cases
  release the waiting header only after the log holds the entry's
  ENTRY_PARITY.
* No case is written for a header that waits in its skid buffer while its
  stripe's entry is taken by a new update (change A of ``spc_key_match``).
  A change that drops that comparison is caught by ``drive_match_check`` in
  five runs, but at the ports only by a hang in ``test=random`` seed 2.
  Sign-off's mutant runs simulate the RTL without assertions.
* A DONE write of an older update of the stripe that lands in the four
  cycles between the sweep's read and write of a word of the aborted slot
  is overwritten with zero, so the word reads invalid instead of DONE.
  Neither value makes a tag check fail. No case reaches this timing.
* A test withdrawn by a TAP reset (``tms`` or ``trst_n``) and followed by a
  new START = 1 is checked through the MBIST_CTRL capture and the DONE of
  the one test that follows the three withdrawals; only START = 0 is
  followed by a test of its own. A withdrawn test with no new START is
  checked for ``tms`` alone. MBIST_STAT is polled once every 13 ``tck``
  cycles, so a shorter DONE pulse can pass unseen.
* The random runs contain neither errors nor resets.
* The figure is checked in drive-major, row-major and random one-symbol
  order at DATA_DRIVES 2 to 5. Random multi-symbol, whole-drive and
  adjuster-first and adjuster-last orders were measured only in probe runs
  outside the bench: on the RTL of commit 74edba6 random multi-symbol,
  whole-drive and row-major one-symbol orders gave 1000 at DATA_DRIVES 2 to
  5 (seeds 1 to 3); adjuster-first and adjuster-last orders were measured
  before the last tag port change only (1000, and 999 at DATA_DRIVES 3).
* Egress latency is not checked: the specification gives no bound for it.
* The bench was run with Verilator only. Verilator 5.046 dropped a null-handle
  test inside a compound condition of a class method, so the drivers keep an
  explicit busy flag.

Four-state reset check
----------------------

``tests/xprop/run.sh`` simulates ``spc_top`` in Icarus Verilog, a four-state
simulator, through one reset and checks that no control output is unknown
after it. No register and no macro word is initialised: each starts at X,
the simulator's default. Every input is known from time zero.

=========================  ===================================================
File                       Contents
=========================  ===================================================
tests/xprop/xprop_tb.sv    module ``xprop_tb``: clocks, resets, inputs, checks
                           and the verdict
tests/xprop/run.sh         builds with ``iverilog -g2012`` from the ``files``
                           and ``macros`` lists of ``design.json`` and the
                           kit's models, runs ``vvp`` and sets the exit status
tests/xprop/bad.sh         runs the check on copies of the RTL, each with one
                           reset removed; every copy must fail
=========================  ===================================================

Stimulus
~~~~~~~~

=============  ================================================================
Item           Value
=============  ================================================================
core_clk       8.333 ns period (low 4.166 ns, high 4.167 ns)
ctl_clk        16.666 ns, ``core_clk`` divided by two, rising edges aligned
tck            100 ns, first rising edge at 53.7 ns
rst_n          low from time zero for 8 ``core_clk`` cycles (66.664 ns), the
               minimum given in Interface of the stripe parity cache, Resets
trst_n         low from time zero for two ``tck`` cycles (200 ns), the minimum
               given in the same section
inputs         valids low; data, tags, addresses and strobes zero;
               ``scan_en``, ``test_mode``, ``scan_in`` and ``tdi`` zero;
               ``tms`` high; ``eg_ready``, ``s_axi_bready`` and
               ``s_axi_rready`` high
=============  ================================================================

The tag initialization takes 256 core cycles after the release. The bench
waits 300 ``core_clk`` cycles after the ``rst_n`` release and then samples
the outputs at the falling edge of ``core_clk`` in each of the next 100
cycles.

Checks
~~~~~~

The check in reset samples once, a quarter ``core_clk`` cycle before the
``rst_n`` release. The other checks use the 100 samples after the tag
initialization.

==============  =====================================  ========================
Check           Outputs                                Required
==============  =====================================  ========================
in reset        ``hi_ready``, ``dr_ready``,            0
                ``eg_valid``, ``s_axi_awready``,
                ``s_axi_wready``, ``s_axi_arready``
control         ``hi_ready``, ``dr_ready``,            0 or 1 in every sample
                ``eg_valid``, ``eg_last``,
                ``eg_end``, ``s_axi_awready``,
                ``s_axi_wready``, ``s_axi_bvalid``,
                ``s_axi_arready``, ``s_axi_rvalid``,
                ``irq``
tdo             ``tdo``                                0, 1 or Z in every sample
egress data     ``eg_data``, ``eg_stripe``,            known while ``eg_valid``
                ``eg_drive``, ``eg_row``               is high
read data       ``s_axi_rdata``, ``s_axi_rresp``       known while
                                                       ``s_axi_rvalid`` is high
write response  ``s_axi_bresp``                        known while
                                                       ``s_axi_bvalid`` is high
==============  =====================================  ========================

The check in reset follows Interface of the stripe parity cache, Resets:
in reset ``hi_ready``, ``dr_ready`` and ``eg_valid`` are low and the
AXI4-Lite port accepts no transfer. With ``tms`` high the TAP stays in
Test-Logic-Reset, so ``tdo`` is never shifting. IEEE 1149.1 allows high
impedance there, so Z is counted and accepted and only X fails; the design
drives 0 there. A data output that is unknown while
its valid is low is printed as ``XPROP NOTE`` and does not fail.

Each failing output prints ``XPROP FAIL name = value in n of 100 samples,
first at t ns`` (or ``in reset at t ns``). Without a failure the run prints
``XPROP PASS``. ``run.sh`` exits with 0 only when the log holds ``XPROP
PASS``, no ``XPROP FAIL`` and ``vvp`` ended normally. A missing tool or file,
a compile error, a time-out (``XPROP_SECONDS``, 240 s for each of compile and
simulation) or a log without an ``XPROP`` verdict exits with 1.

Build
~~~~~

``-DFUNCTIONAL`` selects the macro models without timing checks. The kit's
cell library (``sg13g2_stdcell.v``, for ``sg13g2_slgcp_1``) and the macro
models are read with ``-l``, so only the modules in use are elaborated.
Icarus does not support concurrent assertions (``assert property``);
``-gsupported-assertions`` leaves them out, and ``run.sh`` prints the file and
line of each. Icarus also prints ``sorry: ifnone with an edge-sensitive path``
for specify blocks of the cell library and ``sorry: constant selects in
always_* processes`` for some ``always_comb`` blocks of the RTL; the first
concerns timing paths only, the second makes a process sensitive to a whole
vector.

Removed resets
~~~~~~~~~~~~~~

``tests/xprop/bad.sh`` copies ``rtl/`` into ``build/xprop_bad``, removes one
reset assignment per copy and runs ``run.sh`` on the copy. The script fails
unless every copy fails with ``XPROP FAIL`` on the named output.

============  ===================  ========================  ==================
Copy          File                 Reset assignment removed  Output that fails
============  ===================  ========================  ==================
bvalid        rtl/spc_csr.sv       ``s_axi_bvalid <= 1'b0``  ``s_axi_bvalid``
skid_ready    rtl/spc_skid.sv      ``ready_q <= 1'b0``       ``hi_ready``, in
                                                             reset
skid_count    rtl/spc_skid.sv      ``count_q <= 2'd0``       ``hi_ready``
============  ===================  ========================  ==================

``ready_q`` drives ``hi_ready`` and takes its next state from reset
registers only, so without its reset it is unknown in reset and known from
the first clock edge after the release. The check in reset finds it; the
100 samples after the tag initialization do not.

Results
~~~~~~~

============  =================================================================
RTL           Result
============  =================================================================
6d277c1       ``run.sh``: compile error. Icarus 13 reports ``This assignment
              requires an explicit cast`` at rtl/spc_tap.sv lines 55 to 70,
              where a conditional operator of two ``tap_state_t`` values is
              assigned to ``state_next``. On a copy with casts: XPROP FAIL,
              ``eg_last`` and ``eg_end`` unknown in 100 of 100 samples; the
              queue entries that drove them have no reset.
dcb75f8       The casts are in rtl/spc_tap.sv and the egress framing flags
              ``head_last_q`` and ``head_end_q`` of rtl/spc_flush.sv have a
              reset. ``run.sh``: XPROP PASS, 12 control outputs are 0 or 1 in
              100 of 100 samples, 6 are 0 in reset; compile 0.2 s,
              simulation 0.5 s. ``bad.sh``: each of the 3 copies fails on its
              named output.
============  =================================================================

``eg_data``, ``eg_stripe``, ``eg_drive`` and ``eg_row`` are unknown while
``eg_valid`` is low (printed as notes); they are qualified by ``eg_valid``.

Random SRAM content on the synthesized netlist
----------------------------------------------

Design review finding DR-9 is covered by gate-level runs from a random
memory start. ``make randmem`` runs the testbench on the synthesized netlist
(``build/synth/results/ihp-sg13g2/spc_top/base/1_2_yosys.v``, from ``make
synth``) with every word of the 12 SRAM model arrays set to a random value at
time 0, before reset. ``make randmem-final`` runs the same tests on the
simulation netlist of the views (``build/views/spc_top.v``, the final netlist
without physical-only cells); on the layout of commit b47d92b it passes 9 of
9 runs (``runs/randmem_final.txt``). ``make randmem-test`` runs the same check
on two bad inputs, each of which it must fail. None of these targets is part
of ``make test``.
Outputs go to ``build/randmem``.

=========================  ===================================================
File                       Contents
=========================  ===================================================
tb/spc_tb_randmem.sv       modules bound into the kit's core models
                           ``SRAM_1P_behavioral_bm_bist`` (tag ways) and
                           ``SRAM_2P_behavioral_bm_bist`` (P and Q scratch);
                           each writes its instance's array (``memory``,
                           ``mem_arr``) by hierarchical reference at time 0
                           and prints one ``RANDMEM fill`` line
tests/randmem/run.sh       builds the netlist with the bench, runs each test
                           and seed, and judges every run
tests/randmem/bad.sh       the two bad inputs
=========================  ===================================================

tb/spc_tb_randmem.sv is not in the bench of ``design.json``, so the bench that
sign-off runs still has no hierarchical reference into the design.

Build and runs
~~~~~~~~~~~~~~

``run.sh`` builds with Verilator (``--binary --timing``, ``-DFUNCTIONAL``,
``--x-initial unique``, 4 build jobs). The standard cells are modelled from
the typical Liberty by Yosys ``read_liberty``, without delays. The clock
gate ``sg13g2_slgcp_1`` is the model of the scan check
(tests/scan/sg13g2_slgcp_1.v). The macro models are read from the kit with
``-DFUNCTIONAL``. The bench files are those of ``design.json``, in its order,
followed by tb/spc_tb_randmem.sv.

Each run is started with ``+verilator+rand+reset+2 +verilator+seed+N
+randmem_seed=N +test=T +period_ns=8.333``, so the flip-flops also start from
random values of the same seed. The fill values come from a splitmix64
sequence seeded by N and by a hash of the instance path, so each array gets
its own values and a run repeats exactly. Tests ``resets``, ``mbist`` and
``workload`` each run with seeds 1, 2 and 3 (9 runs, at most 4 at a time).

A run passes when it exits with 0, its last ``BENCH`` line is ``BENCH PASS``,
it prints no ``BENCH FAIL``, ``%Error`` or ``%Fatal``, and exactly 12 arrays
report one fill each at time 0 with the run's seed: 4 of 256x64, 4 of 256x32
and 4 of 512x32. A missing tool, netlist, model or bench file, a failed build,
a time-out (900 s for the build, 300 s for each run) or an unparsed fill line
fails the target.

Bad inputs
~~~~~~~~~~

=========  =======================================  ==========================
Input      Change                                   Expected result
=========  =======================================  ==========================
late       the four tag arrays are filled again     every run ends in
           with random words when ``hi_ready``      ``BENCH FAIL``
           first rises after the ``rst_n``
           release, after the tag initialization
           (``+randmem_late_tag``); tests
           ``resets`` and ``workload``, seeds 1
           and 2
missing    a copy of the netlist without the        the run reports 11 arrays
           macro instance of tag way 3; test        filled and fails
           ``resets``, seed 1
=========  =======================================  ==========================

Results
~~~~~~~

Runs on commit 87d28a7, 4 threads.

==================  ==========================================================
Target              Result
==================  ==========================================================
make randmem        ``RANDMEM PASS: 9 of 9 runs``. Build 130 s. Each run
                    fills 12 of 12 arrays. Test ``resets`` 87,428 core
                    cycles (4.0 to 4.5 s per run), ``mbist`` 60,602 (3.4 to
                    3.6 s), ``workload`` 10,428 (0.8 to 1.1 s) with
                    ``FIGURE sustained_beats_per_kcycle 1000`` for each seed.
                    Whole target 2 min 19 s.
make randmem-test   ``RANDMEM BAD TEST PASS: 2 of 2 bad inputs fail``. Whole
                    target 4 min 55 s (two builds of 144 s).
                    late: 4 of 4 runs fail. ``resets`` (seeds 1 and 2) at
                    reset_minimum_both_power_on, the first update after
                    power-on not finished in 4000 cycles. ``workload``
                    (seeds 1 and 2) at workload_dd5, a host beat not
                    accepted in 40,000 cycles.
                    missing: 11 arrays filled (three of 256x64), the run
                    fails. The bench also fails there, at
                    dr6_rev5_6_rst_alone_after_mbist (MBIST did not pass).
==================  ==========================================================

Before the fill, every word of the 12 arrays was already nonzero in all 9
runs of ``make randmem`` (the fill lines count them). ``--x-initial unique``
with ``+verilator+rand+reset+2`` gives the model arrays random values of
Verilator's own. The fill puts the content under the run's seed and makes
the filled arrays countable.

Not run with the fill: the final netlist, the other seven runs of the bench,
and a start with unknown (X) array content.
