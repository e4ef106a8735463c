Specification of the stripe parity cache
========================================

The stripe parity cache (``spc_top``, level ``spc``) computes RAID-6 parity
for a storage array controller in IHP SG13G2. Host writes of stripe data
enter on a 128-bit stream, the block accumulates EVENODD row and diagonal
parity in twelve SRAM macros, and finished parity rows leave on a 128-bit
egress stream. It runs at 120 MHz (core_clk) at the slow corner and
sustains one host beat per cycle on full-stripe writes. What is seen at
the ports and registers is given in the interface document; this document
gives the design behind it.

Code and update model
---------------------

The code is EVENODD with p = 5: up to five data drives, the row parity P
and the diagonal parity Q, four 64-byte symbol rows per strip. The
definitions of P_r, the diagonal accumulators D_0 to D_4, the adjuster
S = D_4 and Q_i = D_i XOR S are in the interface document. The Python
model in ``model/evenodd.py`` computes them directly and in the block's
accumulator form, and decodes any two lost drives.

The scratch memory holds, for each open update (one slot), a P
accumulator of four rows and a D accumulator of five diagonals, each row
four 128-bit words. Every beat is a read-modify-write XOR:

============================  =========================  ====================
Beat                          P accumulator              D accumulator
============================  =========================  ====================
host data a(r,d)              row r                      diagonal (r+d) mod 5
old data a(r,d)               row r                      diagonal (r+d) mod 5
old P row r                   row r                      none
old Q row i                   none                       diagonal i
============================  =========================  ====================

For a full-stripe update only host data enters, so the accumulators hold
P_r and D_k of the new stripe. For a partial update the accumulators hold
the new data, the old data and the old parity of the footprint, so they
end at the new P_r and at D_i values whose XOR with D_4 is the new Q_i.
At flush each P row is sent as it stands, and each Q row is sent as
D_i XOR D_4. A word that no beat has written reads as zero (fresh bits,
below), which makes absent drives zero without any beat.

Lock table
----------

``spc_lock`` holds ``N_OPEN`` entries in flip-flops (8 in this design: the parameter of ``spc_top``).
An entry is one update of one stripe. Its index is its slot in the
scratch memory, which is sized for 16 slots whatever ``N_OPEN`` is.

===============  ======  ===================================================
Field            Bits    Content
===============  ======  ===================================================
state            3       FREE, OPEN, CLOSED, FLUSH, ERROR
closed           1       ``hi_close`` accepted (kept through ERROR)
full             1       full-stripe update
stripe           32      stripe number
rows             4       footprint rows
diags            5       footprint diagonals; bit 4 is the whole-stripe flag
way, way_valid   3       tag way of the stripe
expect_data      20      while OPEN: symbols written; once CLOSED: old data
                         still expected
expect_p         4       old P rows still expected
expect_q         4       old Q rows still expected
parity           1       even parity over the 77 bits above
===============  ======  ===================================================

Every cycle one header (the first beat of a burst, host or drive-read) is
checked against all entries in the cycle after it reaches the head of its
ingress buffer. The check compares the 32-bit stripe with every entry,
tests row and diagonal overlap against the stripe's closed entries, and
picks the lowest free entry, all in one cycle. The stripe comparison is
registered (``rtl/spc_key_match.sv``, one for each ingress buffer): a host
beat written into its skid buffer is compared, from the stripe pins, with
the next stripe of every entry; a drive-read beat is compared in the cycle
after its write, from its stored stripe (``LATE_WRITE``), since the
drive-read pins lie on the east edge, 2.5 mm from the lock table, and a
drive-read header written in the previous cycle is not checked
(``drive_key_ready`` low, seen by both copies of the stream choice, in
``spc_beat_arb`` and ``spc_tag``). The assertion ``stream_choice_agrees``
in ``rtl/spc_top.sv`` requires the tag unit's header read to start exactly
when the arbiter checks a host header, in every bench run; on a copy of
the RTL whose ``spc_tag`` copy lacks ``drive_key_ready`` it fails at
6,630 ns of run ``test=lock``. A stored beat is compared again only
with a stripe that changes (an entry taken by a new update, a bit flipped
by INJECT; at most two in a cycle). The check reads the head beat's
comparison (``key_match``, and ``set_match`` for bits 7:0) from a head
register, which the pop loads with the next comparisons of the beat that
is the head after the clock edge.
The comparison of a beat that is not the first of its burst is not used.
Assertions in ``rtl/spc_lock.sv`` (``stripe_next_check``,
``host_match_check``, ``drive_match_check``) and
``rtl/spc_key_match.sv`` (``head_matches_entry``) require the registered
comparisons to equal those of the stored stripes with the checked header
in every bench run. An entry is unclosed while
it is OPEN, or in ERROR with ``closed`` clear, and a stripe has at most one
unclosed entry. That entry is never tested for overlap. The outcomes are:

==============================  ============================================
Host header                     Outcome
==============================  ============================================
malformed                       dropped, FORMAT error
overlaps an entry of the        waits in ``spc_hi_ingress``, also when the
stripe that is CLOSED, FLUSH,   stripe has an unclosed entry
or ERROR with ``closed`` set
stripe has an OPEN entry        joins it; footprint grows
stripe's unclosed entry is in   dropped; footprint grows, so the update's
ERROR                           deltas find the entry; the entry stays in
                                ERROR
no free entry                   waits, or OVERFLOW if all entries are
                                unclosed
fifth stripe of a set           waits, or OVERFLOW if all four ways are held
                                by unclosed updates
otherwise                       new entry, OPEN
==============================  ============================================

A waiting host header is not taken by the arbiter, so it holds neither
the symbol lock, which only a taken beat sets, nor the lock check. The
cycle in which it waits clears the host priority, and from the next cycle
a drive-read header at the head of its buffer is checked ahead of it. The
host header is checked again only in cycles without a drive-read header,
and the priority returns to the host when a drive-read header is taken.
A drive-read header therefore waits at most one cycle for a waiting host
header, and the deltas that the host header waits for keep flowing.

A drive-read header is matched by its footprint: old data and old P by
row, old Q by Q row. Entries of one stripe have disjoint footprints, so at
most one entry holds a given row or Q row. A match to a CLOSED entry whose
expect bits cover every symbol of the burst clears those bits. A match to
an ERROR entry drops the burst silently. Anything else is a STRAY_DELTA
error, and the burst is dropped with no entry changed. When a delta burst
clears the last expect bit it carries a completion mark to the end of the
pipeline, where its last write moves the entry to FLUSH. A full-stripe
update's ``hi_close`` beat carries the same mark. ``hi_close`` moves an
OPEN entry to CLOSED in the cycle it passes the arbiter. For a full-stripe
update the running dirty map must then equal every symbol of the present
drives, or the entry goes to ERROR (INCOMPLETE).

The set count uses the entries' way fields. The ways held in a set are the
OR of the ways of the entries whose stripe has that set. A stripe with no
entry may take a new way only if fewer than four are held. The same mask
tells the tag which ways are pinned.

Each entry's parity is recomputed from the next-state fields whenever an
event writes the entry, and the check tree compares it with the stored
fields every cycle. The mismatch flag is registered, and the entry goes
to ERROR in the following cycle. A flag that is raised in the cycle in
which the entry frees has no effect: the entry frees and no error is
logged or counted. An injected flip (INJECT.ENTRY) is
applied after the parity is formed, so it is always detected. The one-bit
cluster per entry follows "Parity-based soft error detection with
software-based retry vs. triplication-based soft error correction",
sections 4.2 and 5: a parity flag with retry by firmware costs one bit
and one check tree per entry against three copies and voters.

An abort (ABORT register) marks an entry in ERROR. The entry frees only
once its ``closed`` bit is set, so the rest of a failed update is dropped
rather than opening a new update that would never end. An untrusted entry
(its own parity failed) takes none of its update's bursts, so its abort
acts at once. A per-entry ``caught`` bit, outside the parity, is set when
a later host burst fails at c3 on a good-parity word that names the
untrusted entry: the new entry of that burst then drops the update's
remaining beats. The abort of an untrusted entry that is neither closed
nor caught sends the tag no checked invalidation and a sweep in mark mode,
which writes the update's own words to state ERROR instead of zero, so the
update's remaining bursts fail on the word and are logged. An abort of an
entry that is not in ERROR is ignored. One abort takes effect at a time,
the lowest entry first, and none takes effect while the tag still handles
the one before. Every abort sends the entry's slot to the tag in the next
cycle, with the set and way given by firmware, and the lock table holds
them until the tag has finished. The tag checks the given set and way only
with INVALIDATE, and sweeps all sets after every abort. The abort is done
when the sweep ends.

The error log in ``spc_lock`` is one record. Each entry has a three-bit
report field, outside the parity, that holds the source of its error from
the cycle it goes to ERROR until the log takes it, and is cleared when
the entry frees. Whenever the log is empty, or is being cleared, it loads
the lowest entry with a report from that entry's own fields (stripe, way,
set from the stripe) and the entry's sent map. A new update whose first
burst fails its tag check keeps in its way field the way that the check
named, so the report gives the same way whenever it is logged. Errors
without an entry go through a register stage and are logged only when
the log is empty and no entry has a report.

Stripe cache
------------

``spc_tag`` keeps four ways of 256 sets, way w in its own
RM_IHPSG13_1P_256x64_c2_bm_bist macro, set = stripe[7:0].

=========  =======  ======================================================
Bits       Field    Content
=========  =======  ======================================================
[23:0]     tag      stripe[31:8]
[24]       valid
[27:25]    state    OPEN 3'b011, FLUSH 3'b101, DONE 3'b110, ERROR 3'b000
[31:28]    slot     entry of the stripe's newest update
[51:32]    dirty    one bit per data symbol, bit d x 4 + r
[52]       parity   even parity over bits [52:0]
[54:53]    age      replacement age, outside the parity
[63:55]             zero
=========  =======  ======================================================

Every state code has even weight, so a state-only write with a bit mask
keeps the word's parity. The age bits are outside the parity because a
wrong age only changes the choice of victim.

The close of an update writes FLUSH, and the free of the stripe's last
entry writes DONE, each as a masked write of bits [27:25] with no read.
Such a state write waits in a register of its own for a port cycle in
which no host header can read the tag: the cycle after a host beat that
is not the last of its burst, the cycle after one with no host beat, or a
cycle in which host headers are held back for a lookup or for self-test.
The unit chooses the cycle one cycle ahead and holds host headers out of
it. DONE goes before FLUSH. A host header leaves the two cycles after its
read free, so in steady traffic the state writes take those cycles and
never delay a header.

A host header can read a set while a state write to it waits. Its check
then sees an OPEN word whose entry has closed, which the checks below
treat as FLUSH, or a FLUSH word whose entry is free, which they treat as
DONE unless that entry has been granted again and is in ERROR. A header
write-back to the word while the state write waits drops the state write,
and one that comes after it overwrites it. A state write therefore never
changes a word that a later header has taken.

An abort clears the aborted update's own words: valid words with good
parity that name the aborted slot in OPEN or FLUSH. DONE words and words
of other slots are left as they are, since they belong to a finished
update, to a later update of the stripe or to another stripe. The clear
has two steps.

* Checked invalidation, with INVALIDATE only. The tag waits until no
  header write-back is in flight, reads the given set and checks the given
  way when the word arrives. If the word is the update's own, fails its
  parity or is in state ERROR, the way is written to zero (even parity) two cycles later.
* Sweep, after every abort. A set count reads sets 0 to 255 in the port
  cycles that no write and no lookup takes. At c3 the four ways are
  checked, and the ways that are the update's own are written to zero
  two cycles later in one masked write, or in mark mode given their state
  ERROR by a write of bits [27:25] alone. The reads issued behind that set
  are dropped and repeated after the write.

The entry's stripe field gives the set of the checked invalidation, so a
corrupted set bit leads it to another set. The sweep finds the update's
words wherever they are. Without lookups, state writes or words to clear,
the sweep ends 260 cycles after the cycle that follows the abort's free of
the entry (256 reads and four cycles of pipeline). The checked
invalidation adds 4 cycles, or 5 when it writes, each word that the sweep
clears adds 4, and each lookup read and state write in between adds one.
No host header is checked from the cycle after the abort frees the entry
until the sweep has ended, so no new word can name the aborted slot, and
a header that finds the entry freed also finds its words invalidated. The
lock table counts the abort as done when the sweep ends.

A host header that is granted reads all four ways in the same cycle as the
lock check (c1). The words are captured at c2 and checked at c3:

* any way with a parity error: TAG_PARITY;
* a join whose stripe does not hit, or hits a way that is not OPEN or
  names another slot: SLOT_MISMATCH;
* a new update whose stripe hits a way in ERROR, a way in OPEN or FLUSH
  whose slot's entry is in ERROR, or a way in OPEN whose slot's entry is
  unclosed and has written its way: SLOT_MISMATCH;
* a join whose burst writes a symbol already in the dirty map: OVERWRITE.

Any of these puts the granted entry into ERROR and the tag is not
written. Otherwise c4 writes the way: OPEN, the granted slot, the new
dirty map, age zero, with the other ways' ages advanced by masked writes.
A new update takes the hit way if the stripe hits, else the lowest invalid
way not pinned, else the oldest way not pinned. Ages stop at 3, and of
unpinned ways of equal age the lowest-numbered is replaced. An OPEN word
whose entry has closed only waits for its FLUSH write. An OPEN word whose
entry is free, or has been granted again and not yet written its way,
names no unclosed update, and a new update takes it.

The tag macro is single-ported. The initialization and the header
write-back at c4 come first, then the read and the write of an abort's
checked invalidation, then the sweep's writes, then DONE and FLUSH writes,
then firmware lookups, then the sweep's reads and the host header's read
at c1, which never meet, since host headers are held during a sweep. A
host header is not checked in a cycle that a state write takes, while a
lookup waits for its read, or from the cycle after an abort frees an
entry until its sweep has ended. A lookup reads only when no state write
waits, and a waiting lookup lets the state writes take the next cycles.
A host header that the lock table keeps waiting is presented again in
every cycle, and the lookup's turn ahead of it answers LOOKUP within a few
cycles however long the header waits. Host headers are at least four
cycles apart (a burst is at least one symbol), so a header's read never
meets the previous header's write, and the dirty map needs no forwarding. After reset and after every self-test the
unit writes all 256 sets of all four ways to zero (256 cycles) while the
ingress ports are held not ready.

Parity engine
-------------

Pipeline
~~~~~~~~

A host beat takes six cycles from acceptance to its scratch write:

=====  =====================================================================
Cycle  Action
=====  =====================================================================
c0     beat accepted into the ingress skid buffer
c1     arbiter picks the beat; a header is checked by the lock table and
       granted; the tag read is issued; the beat's fresh bits are looked up
       and registered with its c2 fields
c2     scratch read on port A of the P and Q macros, skipped for a fresh
       word; fresh bits cleared; tag words captured
c3     scratch words captured in the slices; tag compare, parity and dirty
       check, a failing burst's entry goes to ERROR
c4     XOR of the beat with the old words (zero if fresh) into the DIN
       registers; tag write-back
c5     scratch write on port B
=====  =====================================================================

Symbols enter the pipeline whole, because the arbiter switches between
the host and drive-read streams only at symbol boundaries. Two beats on
the same scratch word therefore come at least four cycles apart, and the
earlier beat's write at the end of its c5 lands one cycle before the later
beat's read at the end of its c2. A same-word beat one to three cycles
behind cannot occur, so the pipeline has no forwarding path and the
macros' same-cycle read and write of one address is never used. The
architecture's single-cycle forward covers a case that this order of
beats rules out.

Fresh bits
~~~~~~~~~~

``spc_parity_ctrl`` holds one fresh bit per scratch word: 16 slots x 4 rows
x 4 words for P (256 bits) and 16 x 5 diagonals x 4 words for Q (320
bits). A new entry sets all of its slot's bits at its first beat. The
first beat on a word reads no scratch, takes zero as the old value and
clears the bit. Flush reads of a fresh word also read zero. A first write
frees the read port for that cycle.

S registers
~~~~~~~~~~~

Two S registers, each four 128-bit words spread over the slices, hold the
adjuster of a slot. A full-stripe update takes a free register at its
first beat on diagonal 4, which clears it, and every later write of that
slot's D_4 is copied into it at c4. The register then equals D_4 when the
update completes. A slot that reaches FLUSH without a register (a partial
update, or a full stripe that found both registers busy) takes a free one
at flush and loads D_4 by four flush reads before its Q rows. A register
is freed in the cycle in which the read of its slot's last Q word issues,
and when its entry goes to ERROR or frees. That word takes the register at
c4, two cycles later, and a new owner clears the register at the end of
the cycle after it takes it, so the clear never comes before that use. A
slot in FLUSH that finds both registers held by full stripes that have not
completed takes one of them, and that stripe loads its S from D_4 at its
own flush. Without this, two unclosed full stripes holding both registers
would stop every other flush, and the host, whose next burst waits on one
of those flushes, would never close them. Flush work is picked from the
previous cycle's state; a burst keeps the assembler busy for at least four
cycles, so a pick is never stale for the row just started.

Egress assembler
~~~~~~~~~~~~~~~~

Flush reads use port A cycles that the update pipeline leaves free: fresh
first writes, drive-read beats that do not use one of the two macros, and
bubbles. The assembler in ``spc_parity_ctrl`` builds one four-beat egress
burst at a time. When it is idle, at a symbol boundary and with room for
four words in the egress queue, it starts, in this order:

#. a Q row of a slot in FLUSH that has its S register, if the Q read port
   is free;
#. a P row that is final and unsent, if the P read port is free;
#. an S load of a slot in FLUSH without a register, if the Q port is free
   and a register is free;
#. a P row of a full-stripe update passed straight from the pipeline: the
   row's last data symbol is at c2 and its four XOR results go to egress
   at c4 as they are written.

A P row of a full-stripe update is final when ``DATA_DRIVES`` symbols of
the row have passed c2 and no beat of its slot is between c2 and c5. Rows
of a partial update, and all Q rows, are final when the entry is in
FLUSH. Slots in ERROR start no burst. A burst once started always
finishes its four words.

Q rows come first because a full stripe keeps its S register until its
last Q read, and its Q rows can start only when it reaches FLUSH, at the
start of the next stripe. They must leave within that next stripe, so
that the register is free again when the stripe after it writes diagonal
4, which can be its first symbol. A stripe that finds no free register
needs an S load at flush, a burst that carries no egress. A P row that
misses its pass is read back later, in a cycle in which the P read port is
free.

Port A budget per full stripe of 80 beats at ``DATA_DRIVES`` = 5: P 64
update reads and 16 first writes, Q 60 update reads, 20 first writes and
16 flush reads of the previous stripe's Q rows. Egress carries 32 beats
per 80 cycles.

At ``DATA_DRIVES`` = 2 a full stripe is eight symbols in 32 cycles, and
egress carries its eight rows in 32 beats, so a burst must start at every
symbol boundary. Five of the eight symbols are the first write of their
diagonal and leave the Q read port free. One of them is the stripe's first
symbol, which comes before the previous stripe is in FLUSH. The other four
carry the previous stripe's four Q rows. The P rows whose last symbol is
one of those four are read back in later symbols that leave only the P
read port free (the first write of a row that is not the first write of a
diagonal) and in the first symbol of a stripe, and each stripe has as many
of these symbols as it has such rows. The other P rows pass from the
pipeline. Port A per stripe: P 16 update reads, and 16 first writes that
carry up to 16 read-back words; Q 12 update reads, 20 first writes and 16
flush reads.

Egress queue
~~~~~~~~~~~~

``spc_flush`` keeps an eight-entry queue. The data sits in the slices, 32
bits each, and the tags (stripe, drive, row, last, end, slot) in
``spc_flush``. The egress outputs come from the queue head. The unit keeps
a sent map per slot (four P rows, four Q rows), which the error log
reports. A burst carries ``eg_end`` when the entry is in FLUSH and no other
row of its footprint is unsent. When that burst's last beat is taken, the
entry of its slot frees if it is in FLUSH and its sent map covers its
footprint, and CNT_UPDATES counts the update. The second condition keeps a
queued end burst of an aborted update from freeing a new update that has
taken the slot meanwhile. The new update's bursts queue behind that burst,
and the eight-word queue cannot hold all of them at once, so the new
update's end burst has not started and its sent map is incomplete.

Protocol and pipeline models
----------------------------

The update protocol and the beat pipeline that reads and writes its state
are checked by two Murphi models in ``model/murphi``. ``make model`` runs
``model/murphi/run.sh``, which generates each verifier with rumur, compiles
it with ``cc -O2 -mcx16 -pthread``, runs it on four threads with a limit of
five minutes, and fails on any error, deadlock or time-out. It then runs
each model once more with the rule of the first design (constant
``ERROR_JOIN`` false, see Results), where the verifier must stop at the
counterexample; a run of the first design that passes is a failure, so the
checks are seen to fire. A last run gives the pipeline model an arbiter
in which a waiting host header keeps the lock check (constant
``HOST_KEEPS_CHECK`` true), where the drive-read wait bound must fire.
Both models are at the smallest size at which requests collide: two lock
entries, two stripes in one tag set, and three data symbols per stripe,
two of which share P row 0. The pipeline model has a fourth symbol, the
one symbol off row 0 and diagonal 4, because its first-design
counterexample needs a second update that misses the failed update's
first symbol but not its second. The other symbols of a stripe are absent,
and data is one bit per symbol.

======  ============  ===  ========  =============================
Symbol  Drive, row    P    Diagonal  Q rows affected
======  ============  ===  ========  =============================
0       0, 0          0    0         0
1       1, 0          0    1         1
2       2, 2          2    4         0 to 3 (whole-stripe flag)
3       1, 1          1    2         2 (pipeline model only)
======  ============  ===  ========  =============================

Message model
~~~~~~~~~~~~~

``messages.m`` holds the lock entries with their states (FREE, OPEN,
CLOSED, FLUSH, ERROR), footprints, dirty maps, expected deltas and P and D
accumulators; the host, which makes up to three updates of one or two
symbols or of the whole stripe and sends one burst per symbol with
``hi_close`` on the last; the drive channel, which returns the deltas of each
closed partial update with the values on the drives and takes egress
bursts onto the drives; one parity error at any moment on any entry in use;
and firmware, which aborts by entry and reissues. Each host and
drive-read burst is checked and applied in one step. A message that the
state of its entry does not expect stops the model: a delta that no entry
holds, that a non-closed or full-stripe entry receives or that its entry
does not expect, a host burst that joins another update's entry, an
overflow or an overwrite under the host contract. The checks are:

* entries of one stripe have disjoint footprints, and a stripe has at most
  one unclosed entry;
* every delta reaches the entry of its own update, which is CLOSED, or an
  entry in ERROR that drops it;
* no egress burst leaves before the update's last delta is in, and none
  leaves from an entry in ERROR;
* when an update ends, its P and Q rows on the drives equal the EVENODD
  parity of the data on the drives, and so do all rows of every stripe
  with no update in progress;
* every update ends: the run uses deadlock detection, and the only state
  without a transition is the one in which the host has made all its
  updates and each has ended.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` fires one rule per core_clk cycle. It holds both ingress
skid buffers (two beats each), the arbiter with its symbol lock and
priority, the lock check and grant of c1 with the entry updates that act
one cycle later (new, join, delta match, close), the registered entry
parity flag and the abort, the tag word of each stripe read at c1, checked
at c3 and written at c4, the stages c2 to c5, the fresh bits of every P and
Q scratch word of both slots, the two S registers with their slot tags,
and flush reads. The host sends update A of stripe 0 (one or two symbols,
or all four as a full-stripe update) and then update B of one symbol,
four beats per symbol. On stripe 0 update B takes any symbol. On stripe 1
it takes symbol 0 or symbol 2, since every symbol off diagonal 4 behaves
alike on a stripe that update A does not touch. The drive channel returns the deltas
of each partial update from one cycle after its ``hi_close`` beat was
accepted at the port. Every cycle chooses freely whether each port offers a
beat, whether a state write takes the tag port, whether a parity error
strikes an entry and whether firmware aborts an entry in ERROR. Every
grant of a slot starts a new epoch of it, and every beat carries the epoch
it was granted in. The checks are:

* the beat at c2 has no beat at c3, c4 or c5 on the same P or Q scratch
  word, so same-word beats are at least four cycles apart and the earlier
  write lands before the later read;
* a flush read finds no beat of its slot between c2 and c5;
* the tag read of a granted host header meets no write-back of the set in
  flight, so the dirty map needs no forwarding;
* the dirty map taken at ``hi_close`` holds every granted burst of the
  update;
* no beat of an ended update reaches c2 after its slot was granted again,
  and an S register takes D_4 writes of its own update only;
* every delta reaches its own update's entry, no stray delta arises from
  the window between an accepted ``hi_close`` and its lock update, and the
  program always ends (deadlock detection, as above);
* a host header at the head of its buffer never holds the symbol lock, and
  a drive-read header at the head waits at most one cycle while a host
  header waits (``DRIVE_WAIT_LIMIT``), so deltas pass a waiting host
  header.

Decisions
~~~~~~~~~

==================================  ==========================================
Question                            Decision in the models
==================================  ==========================================
order of the deltas of one update   fixed (old data, old P, old Q, each
and of the egress rows of one       ascending); the reads of different
entry                               updates interleave freely, and no lock
                                    rule depends on either order
data values                         every update writes the complement of the
                                    newest data, so every delta is nonzero
when new data reaches the drives    with the update's last egress burst
drive read latency                  one cycle from the accepted ``hi_close``
                                    beat to the first delta beat, the
                                    shortest possible
abort                               after ``hi_close`` and after the drive
                                    channel has returned every read of the
                                    update, as the interface requires
reissue                             carries the newest host data of its
                                    symbols, since a later update of the
                                    stripe that waited on the failed one
                                    passes it; the parity of that stripe is
                                    checked against its data once the
                                    reissue has ended
==================================  ==========================================

Between an abort and the end of its reissue, a later update of the stripe
that waited on the failed one can run on parity that the failed update had
partly written, and then writes rows that do not match the data. The
full-stripe reissue rewrites every row afterwards. Firmware must therefore
reissue with the newest data of each symbol, not with the data of the
failed update.

Deadlock detection finds a state with no successor, or whose successors
are all itself, but not a loop of two or more states that never ends.
Rumur's ``liveness`` property (every state can reach the end) would cover
such a loop, but its final pass runs on one thread and proved only a few
hundred states a second. At that rate neither model can finish within
five minutes (10.6 and 3.7 million states were still unproved when the
trial runs were stopped). The models
therefore check progress by the deadlock detection and the drive-read wait
bound above, and a loop of two or more states is not checked.

The models leave out the way choice and the set count (one way per
stripe), tag parity and slot mismatch (the parity error stands for every
error source, and its entry keeps matching its update's bursts and deltas
as after a tag parity error; the rule that an entry whose own parity
failed takes no burst and no delta is not modelled), bursts of more than one symbol, the egress assembler,
the egress queue and the flush schedule (two flush reads stand for a
slot's rows), S loads at flush and the taking of an S register from an
unfinished stripe, data values in the pipeline model (an epoch stands for
them), reissue in the pipeline model, update B on stripe 1 with symbol 1 or 3
(symbol 0 stands for both), more than one error per run,
``DATA_DRIVES`` other than three present drives, resets, self-test and the
timing of the control port.

Results
~~~~~~~

In the first design, a burst of an update whose entry is in ERROR was
dropped at the lock check without the overlap check, and its rows and
diagonals were not added to the entry. The deltas of its symbol then
matched no entry (message model), or the closed entry of another update of
the stripe whose footprint holds that row took them as its own (pipeline
model: update A of symbols 0 and 3 fails after its first burst, update B
writes symbol 3, and A's old data of symbol 3 reaches B's entry). With the
change that such a burst waits on overlap like any join and adds its
footprint to the entry, while its beats are still dropped, both models
pass, and ``spc_lock`` follows that rule. Case
``model_error_join_deltas_dropped_overwrite`` of run ``test=errors``
repeats the counterexample on the RTL with a closed update of drive 1 row
1, whose deltas the drive channel holds, and a failed update of drive 0
rows 0 and 1 whose second burst writes its first symbol again (OVERWRITE).
It checks that the failed update's ``hi_close`` burst, which overlaps row
1, is not accepted while the closed update waits for deltas; it then
releases those deltas and sends the failed update's deltas one symbol per
burst, and checks that ERR_COUNT rose by the one OVERWRITE only. An entry
whose parity failed takes no later burst and no delta;
``model_error_join_deltas_dropped`` checks that outcome with a parity flip
of the failed update's entry.

The pipeline model finds no schedule in which a same-word beat follows
within three cycles, in which a read meets a write in flight, or in which
the tag read, the close or a delta outruns the lock update of the cycle
before. The single-cycle forward of the architecture is therefore left out,
and the lock check and grant stay within c1. Two assertions at the scratch
ports of ``spc_parity_ctrl`` hold the rule in every bench run:
``same_word_write_spacing`` (two writes of one word at least four cycles
apart) and ``read_meets_no_earlier_write`` (no read of a word in the cycle
of an earlier beat's write to it or in the two cycles before). With the
write spacing raised to five cycles every run fails, because consecutive
symbols of one row write the same P word four cycles apart.

The figures below are from one run of ``model/murphi/run.sh`` on four
threads (``make model``). A run that must fail stops at its first error,
so its state count depends on the thread schedule.

=========================  ==========  =========  ==========================
Run                        States      Time       Result
=========================  ==========  =========  ==========================
messages                   10,676,617  111 s      no error
pipeline                   2,455,264   120 s      no error
messages_first_design      1,798       under 1 s  stray delta, as expected
pipeline_first_design      74,466      3 s        delta taken by another
                                                  update's entry, as expected
pipeline_host_keeps_check  1,370       under 1 s  drive-read header kept
                                                  waiting, as expected
=========================  ==========  =========  ==========================

The whole of ``make model`` took 4 min 53 s, compilation included.

Memories
--------

=================================  =====  =====================  ==========================
Macro                              Count  Use                    Address
=================================  =====  =====================  ==========================
RM_IHPSG13_1P_256x64_c2_bm_bist    4      tag way w              stripe[7:0]
RM_IHPSG13_2P_256x32_c2_bm_bist    4      P, bits 32k+31:32k     {slot, row, word}
RM_IHPSG13_2P_512x32_c2_bm_bist    4      D_0 to D_4, bits       {slot, diagonal, word}
                                          32k+31:32k
=================================  =====  =====================  ==========================

Port A of a two-port macro reads and port B writes. The wrappers
(``spc_tag_ram``, ``spc_p_ram``, ``spc_q_ram``) tie A_DLY and B_DLY high,
clock the functional and BIST ports from the ungated core_clk, hold every
MEN low while ``scan_en`` is high, and contain no flip-flops. Every read
port is captured by a flip-flop with no logic in front of it, in the slice
or in ``spc_tag``.

Control
-------

``spc_csr`` is the AXI4-Lite slave on ctl_clk. ctl_clk is core_clk divided
by two with aligned rising edges, so the paths between the two clocks are
ordinary timed paths. A ctl_clk register is seen by core_clk for two
cycles, so every command to the core is a toggle: the core compares it
with a copy of its last value and acts once on a change. Data held with a
command (abort entry, lookup stripe, injection bit) is written before the
toggle and stays stable. The lock table registers the toggles, their
held data and ``DATA_DRIVES`` on core_clk before they fan out over its
entries, so its commands act one core cycle after the ctl_clk edge. Core
status is read by ctl_clk directly. The error log, entry states and
counters are core_clk registers. The one event from the core, an abort
done, is a two-bit count that the lock table raises by one in the core
cycle in which the tag sweep after an abort ends. ``spc_csr`` sets
ABORT_DONE when the count differs from its sample of the previous ctl_clk
cycle. A ctl_clk cycle spans two core cycles, so the count moves by at
most two between samples and never returns to the sampled value. Sweeps
end at least 260 core cycles apart, so it moves by at most one between
samples.

Test
----

Memory self-test
~~~~~~~~~~~~~~~~

``spc_mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; up r0) with a solid background on every port of all 12 macros
through their BIST ports. Phase A covers the tag port and port A of the
eight scratch macros, phase B port B of the scratch macros. The address
runs 0 to 511, and the 256-word macros take part below 256. MEN and
BIST_MEN are low for one cycle on each side of every BIST_EN change. The
read data is compared two cycles after the read, at the capture
flip-flops. Each port records a fail flag and its first failing address.

``spc_tap`` and ``spc_mbist`` meet through a level request and a level
acknowledge. The request passes a two-flop synchronizer into core_clk and
the acknowledge a two-flop synchronizer into tck. The fail-injection bit
and the 202-bit status are held data, stable while the request or the
acknowledge that qualifies them is high. The TAP clears the request and
the fail-injection bit on ``trst_n`` and in Test-Logic-Reset, and leaving
Test-Logic-Reset changes neither, so a TMS reset withdraws a request as
``trst_n`` does. The TAP copies the status on the tck edge after its
synchronized acknowledge rises, and DONE is the flip-flop that rises on
that same edge, so DONE and the copy enter a capture together. The copy
enters a capture only with DONE. The core starts a test only on a rising
request that it has seen low since its own reset, after its synchronizer
has filled. It acknowledges a test only if that request has stayed high
since the start. A test whose request fell returns to idle at its end
without an acknowledge, so a request raised again during it starts a new
test. A reset of one side alone therefore never reads as a request or as
an answer. A test starts only when, eight cycles after the request, the
lock table is empty, the pipeline and egress are empty, no abort's tag
sweep runs and the tag initialization is over. Otherwise it is refused.
The self-test is followed by the tag initialization.

Scan
~~~~

Full scan, with chains per clock domain: core_clk, ctl_clk and tck, eight
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. The scan ports stand in
the RTL, and ``scan_out`` is tied low until the chains are stitched after
synthesis. Each unit's registers sit behind one ``spc_icg``
(sg13g2_slgcp_1) whose test enable is ``scan_en``. The reset synchronizers
pass ``rst_n`` straight through in ``test_mode``. The macros are disabled
while ``scan_en`` is high.

Clock gates
~~~~~~~~~~~

=====================  ===============  ====================================
Unit                   Clock            Enable
=====================  ===============  ====================================
``spc_parity_slice``   core_clk (x4)    a beat or flush word in c2 to c4, an
                                        S register clear, or self-test
every other unit       its clock        always; the gate carries the scan
                                        enable and the tree branch
=====================  ===============  ====================================

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each of core_clk and ctl_clk. Its minimum length of 8
core cycles covers both synchronizers and the four ctl_clk edges the
control port needs. ``trst_n`` resets the TAP alone. The request
synchronizer and the armed flag of ``spc_mbist`` need two core cycles
after the release before a request counts.

Budgets
-------

==============================  ===========================================
Item                            Budget
==============================  ===========================================
core_clk period                 8.333 ns; setup uncertainty 0.25 ns, hold
                                0.05 ns; 5% derate early and late
host ports                      3.3 ns input and output delay
drive-read and egress ports     3.8 ns
AXI4-Lite                       8.3 ns of the 16.666 ns ctl_clk period
tck crossings                   8.0 ns maximum delay, no hold check
macro read access               5.2 ns (256x64), 6.6 ns (512x32) at the
                                slow corner
macro clock lead                at least 1.0 ns before the register
                                leaves at the slow corner
==============================  ===========================================

The read path of the 512x32 macro leaves 8.333 - 6.6 - 0.25 (uncertainty)
- 5% derate = about 1.1 ns for the wire and the capture flip-flop's setup
without clock lead. The lead of at least 1.0 ns, which the macro input
hold of 1.02 to 1.14 ns at the slow corner needs anyway, adds to it. The
constraints and their derivation are in the constraints document, the
floorplan and grid in the floorplan document.

Size
----

About 30,000 cells before scan and about 6,500 flip-flops. The lock table
grows with ``N_OPEN``, and the count per unit from the first synthesis is
in the README.
