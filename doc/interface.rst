Interface of the stripe parity cache
====================================

The stripe parity cache (``spc_top``) sits between the host DMA engine and
the drive channels of a RAID-6 storage array controller. The host writes
stripe data into it. The block computes the EVENODD row parity (P) and
diagonal parity (Q) of each updated stripe and sends the finished parity
rows to the drive channels. For partial-stripe updates the drive channels
return old data and old parity (deltas), which the block folds into the
parity. This document gives what is seen at every port and register.

Code
----

EVENODD with prime p = 5. A stripe has up to five data drives (0 to 4),
the P drive (code 5) and the Q drive (code 6). Each drive holds four
symbol rows (r = 0 to 3) of 64 bytes. A symbol is four 128-bit beats
(word w = 0 to 3), beat w carrying bytes 16w to 16w+15 of the symbol.
Drives at or above ``DATA_DRIVES`` (CONFIG register, 2 to 5) are absent
and count as zero.

========================  ===================================================
Quantity                  Definition
========================  ===================================================
a(r,d)                    data symbol of row r on data drive d
P row r                   XOR of a(r,d) over all d
diagonal of a(r,d)        k = (r + d) mod 5
D_k                       XOR of the data symbols on diagonal k, k = 0 to 4
S (adjuster)              D_4
Q row i                   D_i XOR S, i = 0 to 3
========================  ===================================================

Ports
-----

All ports except JTAG are sampled and driven on the rising edge of their
clock. Every output comes from a flip-flop or from a multiplexer of
flip-flops.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  =========  ==========================================
Port             Dir   Width      Description
===============  ====  =========  ==========================================
core_clk         in    1          120 MHz core clock
ctl_clk          in    1          60 MHz, core_clk divided by two, rising
                                  edges aligned with core_clk
tck              in    1          JTAG clock, up to 10 MHz, asynchronous
rst_n            in    1          block reset, active low, asynchronous
                                  assertion, released synchronously inside
                                  each of core_clk and ctl_clk
trst_n           in    1          TAP reset, active low, asynchronous
tms, tdi         in    1          JTAG inputs, sampled on rising tck
tdo              out   1          JTAG output, changes on falling tck
scan_en          in    1          scan shift enable (0 in functional use)
test_mode        in    1          test mode (0 in functional use)
scan_in          in    8          scan chain inputs
scan_out         out   8          scan chain outputs
===============  ====  =========  ==========================================

Host ingress (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  =====  ================================================
Port             Dir   Width  Description
===============  ====  =====  ================================================
hi_valid         in    1      beat valid
hi_ready         out   1      beat accepted when high with hi_valid
hi_data          in    128    beat data
hi_stripe        in    32     stripe number (first beat of a burst)
hi_drive         in    3      data drive 0 to 4 (first beat)
hi_row           in    2      first row of the burst (first beat)
hi_nsym          in    2      number of symbols minus one (first beat)
hi_full          in    1      first burst of a full-stripe update (first
                              beat of the update's first burst); must be
                              low on every later burst of the update
hi_close         in    1      closes the update (last beat of a burst);
                              ignored on other beats
hi_last          in    1      last beat of the burst
===============  ====  =====  ================================================

Drive-read stream (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  =====  ================================================
Port             Dir   Width  Description
===============  ====  =====  ================================================
dr_valid         in    1      beat valid
dr_ready         out   1      beat accepted when high with dr_valid
dr_data          in    128    old data, old P or old Q
dr_stripe        in    32     stripe (first beat)
dr_drive         in    3      0 to 4 old data of that drive, 5 old P,
                              6 old Q (first beat)
dr_row           in    2      first row, or first Q row for drive 6
dr_nsym          in    2      symbols minus one
dr_last          in    1      last beat of the burst
===============  ====  =====  ================================================

Flush egress (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~

===============  ====  =====  ================================================
Port             Dir   Width  Description
===============  ====  =====  ================================================
eg_valid         out   1      beat valid
eg_ready         in    1      beat taken when high with eg_valid
eg_data          out   128    P or Q row beat
eg_stripe        out   32     stripe, constant over a burst
eg_drive         out   3      5 for a P row, 6 for a Q row
eg_row           out   2      row r of P, or row i of Q
eg_last          out   1      fourth beat of the burst
eg_end           out   1      with eg_last: last burst of the update
===============  ====  =====  ================================================

Control (ctl_clk)
~~~~~~~~~~~~~~~~~

AXI4-Lite slave, 12-bit address, 32-bit data, no protection signals:
``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata``,
``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``,
``s_axi_rready``. ``irq`` is an active-high level. Every response is
OKAY. A write takes effect only with all four strobes set.

Bursts
------

A burst is one to four whole symbols of one drive: ``nsym`` + 1 symbols of
rows ``row`` to ``row + nsym``, four beats per symbol in word order, so
4 x (``nsym`` + 1) beats. The tags (stripe, drive, row, nsym, full) are
sampled on the first beat and ignored on the others. ``last`` must be high
on the final beat and only there. The block counts beats from the first
beat's ``nsym``. A ``last`` in the wrong place is a format error, and the
beat count decides where the burst ends. A burst whose rows pass row 3, a
host burst with a drive of 5 or more or at or above ``DATA_DRIVES``, or a
drive-read burst with drive 7 is a format error and is dropped. A valid
may drop between beats of a burst.

Egress bursts are always four beats, words 0 to 3 in order, with
``eg_last`` on the fourth. ``eg_valid`` can drop between the beats of a
burst. While ``eg_valid`` is high and ``eg_ready`` low, every ``eg_*``
output holds its value. The order of bursts, and of the rows of one
update, is free.

Updates
-------

An update is one write of one stripe by the host. It begins with the first
burst that finds no open update of its stripe, and ends with the beat that
carries ``hi_close``.

* A full-stripe update has ``hi_full`` on its first burst. It must write
  all ``DATA_DRIVES`` x 4 symbols of the stripe before or with
  ``hi_close``. It takes no deltas. The block sends all four P rows and all
  four Q rows.
* A partial update writes some symbols. After its ``hi_close`` beat has
  been accepted the drive channels send the deltas: the old data of every
  symbol it wrote, the old P row of every row it wrote, and the old Q row of
  every affected Q row. The affected Q rows are the rows i for which a
  written symbol lies on diagonal i, or all four rows if a written symbol
  lies on diagonal 4. The block then sends the new P of every written row
  and the new Q of every affected Q row.

The footprint of an update is its set of rows and its set of diagonals.
An update that touches diagonal 4, and every full-stripe update, covers the
whole stripe. Two updates of one stripe overlap if their row sets meet,
their diagonal sets meet, or either covers the whole stripe.

Host contract
~~~~~~~~~~~~~

* At most 8 updates are unclosed at a time, and at most 4 of them share one
  value of ``stripe[7:0]``. This holds for every size of the lock table.
* An update writes each symbol at most once.
* The host does not start a second update of a stripe while its first is
  unclosed: every burst of a stripe with an unclosed update belongs to
  that update.
* Deltas are read from the drives only after their update's ``hi_close``
  beat has been accepted, and the reads return all parity that the block
  sent on egress earlier (the drive channel writes an egress burst before it
  serves a later read of that row).
* Each drive-read burst carries deltas of one update.

Outcome at the ports
~~~~~~~~~~~~~~~~~~~~

* A host burst of a stripe with an unclosed update joins it.
* A host burst of a stripe without one opens a new update, unless it
  overlaps a closed update of the same stripe that has not finished (still
  waiting for deltas, still flushing, or in error). Then it waits in the
  two-beat ingress buffer: at most its first two beats are accepted, and
  ``hi_ready`` then stays low until that update has finished. Drive-read
  beats keep flowing meanwhile.
* If no lock entry is free, the burst waits while some entry is held by a
  closed update, and is an overflow error if all are held by unclosed
  updates. Likewise, a fifth stripe of one set waits while some stripe of
  the set has only closed updates, and is an overflow error if all four
  have an unclosed update. An overflow burst is dropped.
* When all expected input of an update has arrived, its rows leave on
  egress. The update's last burst carries ``eg_end``. The update is
  finished when that burst has been accepted.

Errors
~~~~~~

Every error is counted in ERR_COUNT. The log (ERR_INFO, ERR_STRIPE) holds
one error at a time, and IRQ_STATUS.ERROR is set while it holds one. Every
update that goes to ERROR (sources 1 to 5) is logged once. If the log
already holds an error, the update waits to be logged. When firmware
clears the log, the log takes in the same cycle the waiting update with
the lowest lock entry, so IRQ_STATUS.ERROR stays set while updates wait.
An error that puts no update into ERROR (sources 6 to 8) is logged only if
the log is empty and no update waits, and is otherwise only counted. A
further error of an update that is already in ERROR is only counted.

======  ==================  ==================================================
Source  Name                Cause and outcome
======  ==================  ==================================================
1       TAG_PARITY          a tag word read for a host burst fails its
                            parity; the update goes to ERROR
2       ENTRY_PARITY        a lock entry fails its parity; its update goes to
                            ERROR. A failure found in the cycle in which the
                            entry frees is ignored. From the INJECT flip, or
                            from one cycle after any other parity mismatch,
                            until it is freed, the entry takes no host burst
                            and no delta
3       SLOT_MISMATCH       the tag of the stripe names another unclosed
                            update than the one granted or an update in
                            error, or is in state ERROR (see the abort
                            below), or a later burst of an update finds no
                            tag of its own; the requesting update goes to
                            ERROR. The tag sweep of an abort clears every
                            word of the aborted update before ABORT_DONE,
                            so such a word never fails a later update
4       OVERWRITE           a symbol written twice in one update; ERROR
5       INCOMPLETE          a full-stripe update closes without all its
                            symbols; ERROR
6       STRAY_DELTA         a delta that no closed update expects: no
                            update, an unclosed one, a flushing one, a
                            full-stripe one, a duplicate or a symbol the
                            update did not write. The burst is dropped; no
                            update changes state
7       OVERFLOW            see the host contract; the burst is dropped
8       FORMAT              a malformed burst; it is dropped (a misplaced
                            ``last`` only logs)
======  ==================  ==================================================

An update in ERROR holds its egress. The burst on the egress port and at
most one burst already in the egress queue finish their four beats, and no
other burst of that update starts. The rows-sent map counts both. These
bursts leave whenever ``eg_ready`` takes them, also after the abort has
taken effect (after ABORT_DONE) and after a later update has started, and keep their tags,
``eg_end`` included. They free no lock entry and are not counted in
CNT_UPDATES. The update's further host beats, up to and including its
``hi_close``, and its deltas are accepted and dropped, unless its entry
failed its own parity (below). The log gives the
lock entry, the source, the stripe as read and its set, the rows already
sent, and the tag way that the update holds. For an update whose first
burst failed its tag check the way is the one that the check named (the way
with the parity error or the way hit), and WAY_VALID is clear if the check
named none.

Firmware recovers an update in ERROR as follows. It waits until the drive
channels have returned every read issued for that update. It writes ABORT
with the entry, the set and way from the log, and INVALIDATE set when the
log gives a way. The abort takes effect once the update is closed (its
``hi_close`` beat accepted). Until then the entry keeps dropping the
update's host beats, so beats still in flight never open a new update. An
entry whose own parity failed takes none of those beats, so its abort
takes effect at once, whether it was written before or after the parity
failure.

When the abort takes effect, the entry is freed and the tag words of the
update are cleared in two steps:

* With INVALIDATE, the word at the SET and WAY written to ABORT is read
  and invalidated if it is the update's own, fails its parity, or is in
  state ERROR.
* With or without INVALIDATE, the tag sweep then reads all 256 sets and
  invalidates every word that is the update's own.

The abort of an entry whose own parity failed clears nothing while its
update may still have bursts in flight, that is, when the update's
``hi_close`` was not accepted before the parity failure and no later burst
of the update has failed with SLOT_MISMATCH on a word that names the entry.
Such an abort skips the checked invalidation, and its sweep sets every word
of the update's own to state ERROR in place of invalidating it. A word that
fails its parity is left as it is. The update's remaining bursts then fail
on that word, with SLOT_MISMATCH or TAG_PARITY, as a new update in ERROR
that is logged, and the abort of that update with INVALIDATE clears the
word. A word in state ERROR is never chosen as a victim.

A word is the update's own when it is valid, has good parity and names the
aborted entry in state OPEN or FLUSH. DONE words and words that name
another entry (a later update of the stripe, or another stripe given by a
corrupted stripe field) are left as they are. IRQ_STATUS.ABORT_DONE is set
when the sweep has ended. From then on, until the entry is granted again,
no valid word with good parity names the entry in OPEN or FLUSH, whichever
field of the entry was corrupted.

While the sweep runs, no host burst header is checked: a host burst that
starts waits in the two-beat ingress buffer until the sweep has ended.
Drive-read beats and egress continue, and a LOOKUP is answered between
sweep reads, within a few core cycles. A further abort takes effect only
after the sweep has ended. The sweep takes 260 core cycles from the core
cycle after the entry is freed. The checked invalidation with INVALIDATE
adds 4 core cycles, or 5 when it clears its word. Each word that the sweep
clears adds 4 core cycles, and each LOOKUP read and tag state write during
the sweep adds one. ABORT_DONE is set within two core cycles of the end of
the sweep.

The drive channels send no delta for an update that firmware has aborted;
a delta that arrives after its entry was freed matches no entry and is
logged as STRAY_DELTA.
An entry whose own parity failed takes no host burst and no delta, from
the core cycle in which INJECT flips one of its bits (a stripe bit or the
parity bit), or from one cycle after a parity mismatch of any other cause,
until it is freed. A later host burst of its update is checked as a burst
of a stripe without an unclosed update: it is granted a new entry, and
fails with SLOT_MISMATCH when the stripe's tag word names the failed
entry. A delta burst of its update matches no entry and is STRAY_DELTA.
After a stripe bit flip the entry holds the stripe with the flipped bit.
Bursts and deltas of that other stripe still go to that stripe's own
update, as before the flip. A host burst of either stripe that overlaps
the failed entry waits while the entry is closed (its ``hi_close`` was
accepted before the flip), until the abort frees it.
Firmware recovers each of these updates from the log as above.
Firmware then reissues the update. If the log shows rows already sent, the
reissue is a full-stripe update. After it clears the log, firmware reads
IRQ_STATUS again, because the log may already hold the next update in
ERROR.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================  ========================================
Case                                  Outcome
====================================  ========================================
two beats on one scratch word         applied in acceptance order; each sees
                                      the result of the one before
two bursts of one stripe              joined in acceptance order into the
                                      stripe's unclosed update
two stripes of one tag set            handled in acceptance order; a fifth
                                      stripe of a set waits or overflows as
                                      above
a host burst overlapping a closed     the host burst waits; drive-read bursts
update of its stripe                  pass it
host and drive-read beats together    the block alternates between the two
                                      streams at symbol boundaries; the order
                                      between streams is free
a delta before its update's           stray delta; the delta is dropped and
``hi_close`` is accepted              the update is unchanged
an AXI4-Lite lookup during host       the lookup sees the tag array at one
bursts of that stripe                 cycle; its order against the bursts is
                                      free
flush reads and update reads of one   update reads take the scratch read port
scratch macro                         first; flush reads use the cycles it
                                      leaves free, so egress order is free
an abort while the update's beats     the abort waits for ``hi_close``; the
are in flight                         update's beats are dropped until then
the same, and the entry's own         the abort takes effect at once in
parity fails before ``hi_close``,     either order; the remaining bursts
in either order with the abort        fail and are logged (see Errors)
two aborts that can take effect in    they take effect one after the other;
one cycle or close together           the second takes effect when the tag
                                      sweep of the first has ended, and
                                      each sets ABORT_DONE
a host burst or a LOOKUP during the   the host burst waits until the sweep
tag sweep of an abort                 has ended; the LOOKUP is answered
                                      between sweep reads
an error while an egress burst of     the burst finishes its four beats with
the update is being sent              its tags; no further burst starts
a test request during traffic         ``hi_ready`` and ``dr_ready`` go low;
                                      the test is refused if any update is
                                      in progress, the tag sweep of an
                                      abort runs or egress holds a beat
a test request during the tag         refused unless the initialization has
initialization                        ended eight core cycles after the
                                      request reaches the core
two updates go to ERROR before        the log holds one; the other is logged
firmware clears the log               when the log is cleared
====================================  ========================================

Registers
---------

Offsets from the base of the AXI4-Lite window. Unlisted offsets read 0 and
ignore writes.

======  ==============  ======  ============================================
Offset  Name            Access  Fields
======  ==============  ======  ============================================
0x000   ID              RO      0x5350_0100
0x004   CONFIG          RW      [2:0] DATA_DRIVES, reset 5; values outside
                                2 to 5 are ignored
0x008   STATUS          RO      [0] INIT_BUSY, [1] MBIST_BUSY, [2] IDLE,
                                [8:4] ENTRIES_USED
0x00C   IRQ_STATUS      RW1C    [0] ERROR (log holds an error; writing 1
                                clears the log, see Errors),
                                [1] ABORT_DONE
0x010   IRQ_ENABLE      RW      [1:0], reset 0; irq = OR of enabled
                                IRQ_STATUS bits
0x014   ERR_INFO        RO      the logged error (see Errors for which):
                                [31] VALID, [3:0] ENTRY, [5:4] WAY,
                                [6] ENTRY_VALID, [7] WAY_VALID,
                                [11:8] SOURCE, [15:12] P rows sent,
                                [19:16] Q rows sent, [27:20] SET
0x018   ERR_STRIPE      RO      stripe as read
0x01C   ERR_COUNT       RO      [15:0] errors since reset, logged or
                                not, saturating
0x020   ABORT           WO      [3:0] ENTRY, [5:4] WAY, [15:8] SET,
                                [16] INVALIDATE
0x024   LOOKUP          WO      stripe to look up in the stripe cache
0x028   LOOKUP_RESULT   RO      [31] DONE, [30] HIT, [29:28] WAY,
                                [27:25] STATE, [24:21] SLOT, [19:0] DIRTY
0x02C   INJECT          WO      [0] TAG: flip the parity bit of the next
                                tag write of a host burst; [1] ENTRY: flip
                                bit BIT of lock entry ENTRY now;
                                [7:4] ENTRY; [13:8] BIT (0 to 31 stripe
                                bit, 32 parity bit); a flip of a free
                                entry has no effect
0x030   ENTRY_STATE0    RO      4 bits per entry 0 to 7
0x034   ENTRY_STATE1    RO      4 bits per entry 8 to 15
0x040   CNT_UPDATES     RO      updates finished
0x044   CNT_BEATS_IN    RO      host beats accepted
0x048   CNT_BEATS_OUT   RO      egress beats taken
======  ==============  ======  ============================================

Entry states: 0 FREE, 1 OPEN, 2 CLOSED, 3 FLUSH, 4 ERROR. Entries above
``N_OPEN`` read FREE. Tag states in LOOKUP_RESULT: 3'b011 OPEN,
3'b101 FLUSH, 3'b110 DONE, 3'b000 ERROR. DIRTY is one bit per data symbol,
bit d x 4 + r. IDLE is high when no entry is in use, the beat pipeline is
empty and egress is empty.

In ERR_INFO, ENTRY_VALID is set for sources 1 to 5, and for source 6 when
an entry holds the burst's rows. WAY_VALID is set when the log names a tag
way, never for sources 6 to 8. SET is ERR_STRIPE[7:0].

A lookup reads the four ways of the set of the given stripe. DONE reads 0
from the LOOKUP write until the result is ready, a few core cycles after
the write. A LOOKUP write while a lookup is pending replaces it: DONE
rises once, within a few core cycles of the last write, with the result
for the last stripe written. The result reflects the tag array at the
cycle of the read; its order against host bursts in flight is free.

CONFIG.DATA_DRIVES may be changed only while STATUS.IDLE is high.

Resets
------

``rst_n`` resets everything but the TAP. It must stay low for at least 8
core_clk cycles with both clocks running. While the block is in reset
``hi_ready``, ``dr_ready`` and ``eg_valid`` are low and the AXI4-Lite port
accepts no transfer. During the tag initialization that follows,
``hi_ready`` and ``dr_ready`` stay low and the AXI4-Lite port works, with
STATUS.INIT_BUSY set. The tag initialization takes 256 core cycles after the
release. STATUS.INIT_BUSY is high during it. The first host beat can be
accepted at the 258th rising core_clk edge after rst_n rises. A reset discards all updates in
progress, the stripe cache and the error log.

``trst_n`` resets the TAP only. It must be low at power-up, and it must
stay low for at least two tck cycles. Five rising tck edges with ``tms``
high reach Test-Logic-Reset from any state. In Test-Logic-Reset, however
it is reached, the TAP selects IDCODE and clears MBIST_CTRL. Once the TAP
has been reset by ``trst_n``, a reset of either side alone never starts
or ends a test on the other side. After a power-up without ``trst_n``,
the walk to Test-Logic-Reset with ``tms`` high can pass Update-DR with
MBIST_CTRL selected and START set, which starts a test; that test runs to
its end without DONE, and ``hi_ready`` and ``dr_ready`` stay low for
about 11,000 core cycles.

Memory built-in self-test
-------------------------

The TAP has a 4-bit instruction register.

========  ==========  ====  =================================================
Code      Name        Bits  Data register
========  ==========  ====  =================================================
4'b0001   IDCODE      32    0x1005_C001 (selected after reset)
4'b1111   BYPASS      1     bypass; also every unlisted code
4'b1000   MBIST_CTRL  4     [0] START, [1] FAIL_INJECT (read back on capture)
4'b1001   MBIST_STAT  204   [0] DONE, [1] BUSY (START 1, DONE 0),
                            [2] PASS, [3] REFUSED,
                            [23:4] fail flag per macro port,
                            [203:24] first failing address per port,
                            9 bits each, port n at 24 + 9n
========  ==========  ====  =================================================

Macro ports: 0 to 3 the tag ways; 4 + 2k and 5 + 2k ports A and B of the
P scratch macro of slice k; 12 + 2k and 13 + 2k ports A and B of the Q
scratch macro of slice k.

A test runs as a level handshake. The JTAG master writes MBIST_CTRL with
START = 1. The block stops accepting host and drive-read beats. If, after
the beat pipeline has drained, any lock entry is in use, the tag sweep of
an abort runs or egress holds a beat, the test is refused: DONE rises with
REFUSED set and traffic resumes. Otherwise March C- runs over every port
of all 12 macros, the tag array is initialized, and DONE rises with the
results. The master reads
MBIST_STAT and writes START = 0, which clears DONE. A capture of
MBIST_STAT with DONE 1 holds the status of the test that DONE answers, and
while DONE is 0 bits [203:2] read 0. START = 0 during a test, or a TAP
reset during it, withdraws the request: the test runs to its end without
DONE, and a START = 1 written meanwhile starts a new test after it.
FAIL_INJECT makes the first write of address 3 on every port carry a wrong
bit, so every port reports a failure at address 3. A test takes about
11,000 core cycles. A core reset during a test ends it without a DONE; the
master then writes START = 0 and START = 1 to run it again.
