Reference model
===============

The reference model in ``model/evenodd.py`` computes the P and Q strips of the
stripe parity cache with the EVENODD code for the prime 5, and the parity that
a partial-stripe update produces from old data and old parity. The generator
``model/gen_cases.py`` uses it to write the testbench vectors in
``tests/cases``. Both use the Python 3.11 standard library only, and the tests
in ``model/test_evenodd.py`` run under pytest.

The code follows "EVENODD: An Efficient Scheme for Tolerating Double Disk
Failures in RAID Architectures" (M. Blaum, J. Brady, J. Bruck, J. Menon, IEEE
Transactions on Computers, 1995), with four symbol rows and an imaginary fifth
row of zeros.

Stripe
------

A stripe has four rows of 64-byte symbols on up to five data drives and two
parity drives. The model addresses a symbol by its row ``r`` (0 to 3) and its
drive code ``d``.

.. list-table:: Drive codes
   :header-rows: 1

   * - Code
     - Drive
   * - 0 to 4
     - Data drive ``d``. Drives at and above ``DATA_DRIVES`` are absent and hold zero.
   * - 5
     - P, the row parity
   * - 6
     - Q, the diagonal parity

``DATA_DRIVES`` ranges from 2 to 5. A symbol is four 128-bit beats (words 0
to 3), and beat ``w`` holds bytes ``16w`` to ``16w+15`` of the symbol. The
model keeps each beat as a 128-bit unsigned integer. Every parity operation is
a bitwise XOR of whole symbols, so the byte order inside a beat does not change
any result.

Parity
------

Data symbol ``a(r,d)`` lies on diagonal ``(r + d) mod 5``.

.. list-table:: Diagonal of each data symbol
   :header-rows: 1
   :stub-columns: 1

   * - Row
     - Drive 0
     - Drive 1
     - Drive 2
     - Drive 3
     - Drive 4
   * - 0
     - 0
     - 1
     - 2
     - 3
     - 4
   * - 1
     - 1
     - 2
     - 3
     - 4
     - 0
   * - 2
     - 2
     - 3
     - 4
     - 0
     - 1
   * - 3
     - 3
     - 4
     - 0
     - 1
     - 2

The model computes, with XOR over the present drives only:

* ``P_r`` = XOR over ``d`` of ``a(r,d)``, for rows 0 to 3.
* ``D_k`` = XOR of every ``a(r,d)`` on diagonal ``k``, for ``k`` = 0 to 4.
* ``S`` = ``D_4``, the adjuster.
* ``Q_i`` = ``D_i`` XOR ``S``, for ``i`` = 0 to 3.

Diagonal 4 holds four symbols, (0,4), (1,3), (2,2) and (3,1). A change to any
of them changes ``S`` and therefore every Q row.

Partial updates
---------------

A partial update replaces a set of data symbols of a stripe whose parity is
already on the drives. Its footprint is the set of rows ``R`` of the changed
symbols and the set of diagonals ``K`` that they lie on. The affected Q rows
are the members of ``K`` below 4, or all four rows when ``K`` contains 4 (the
whole-stripe case). P rows outside ``R`` and Q rows outside the affected set do
not change.

The model computes the new parity in two forms, and the tests require them to
give the same symbols.

Delta form (``delta_rule``). For each changed symbol the delta is old data XOR
new data. ``delta_k`` is the XOR of the deltas on diagonal ``k``. Then:

* new ``P_r`` = old ``P_r`` XOR the deltas in row ``r``, for ``r`` in ``R``.
* new ``Q_i`` = old ``Q_i`` XOR ``delta_i`` XOR ``delta_4``, for each affected Q row ``i``.

Accumulator form (``UpdateEntry``). This follows the block's P and diagonal
scratch for one slot, which starts at zero:

* Each new data symbol and each old data symbol is XORed into P accumulator row ``r`` and into ``D_k`` for its diagonal ``k``.
* Old ``P_r`` is XORed into P accumulator row ``r``.
* Old ``Q_k`` is XORed into ``D_k``, for ``k`` = 0 to 3.
* At flush, P row ``r`` is the P accumulator row and ``Q_i`` = ``D_i`` XOR ``D_4``.

For a full-stripe update there are no old symbols, so the accumulator form
reduces to the parity equations above. When a partial update does not touch
diagonal 4, ``D_4`` stays zero and ``Q_i`` = ``D_i``.

The entry expects, after close, these deltas on the drive-read stream: the old
data of every written symbol, old ``P_r`` for every row in ``R``, and old
``Q_i`` for every affected Q row. It flushes once all of them are in, in any
order. A full-stripe update expects no deltas.

Errors
------

An update that meets an error keeps the first error code and produces no
parity at flush. The codes are the model's own and are not the encoding of any
register field.

.. list-table:: Error codes of ``evenodd.Error``
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 0
     - ``NONE``
     - No error.
   * - 1
     - ``OVERWRITE``
     - A data symbol is written twice in one update.
   * - 2
     - ``INCOMPLETE``
     - A full-stripe update is closed without every symbol of the present drives.
   * - 3
     - ``STRAY``
     - A delta arrives that the entry does not expect. This covers a delta
       outside the footprint, a second copy of a delta, any delta to a
       full-stripe update, and a delta before the update is closed.

Calls outside the model's contract raise ``ValueError`` instead of returning a
code. These are a host write to an absent drive or to a closed update, a symbol
that is not four 128-bit beats, and a flush while deltas are outstanding.

Recovery
--------

``recover`` rebuilds one or two lost drives of a stripe with five data drives
from the remaining drives with the EVENODD decoding steps:

.. list-table:: Decoding by lost pair
   :header-rows: 1

   * - Lost drives
     - Method
   * - P and Q
     - Both are recomputed from the data.
   * - One data drive and Q
     - The data drive is rebuilt from P by row parity, then Q is recomputed.
   * - One data drive ``j`` and P
     - ``S`` is taken from diagonal ``(j - 1) mod 5``, which has no symbol on
       drive ``j``. Each symbol of drive ``j`` is then rebuilt from its
       diagonal and ``S``, and P is recomputed.
   * - Two data drives ``i < j``
     - ``S`` is the XOR of every P and Q symbol. The row and diagonal
       syndromes are formed, and the zig-zag recovery starts on the diagonal
       that meets drive ``i`` in the imaginary row 4 and alternates between
       a diagonal and a row until every symbol of both drives is rebuilt.

The decoder is used only by the tests, to show that P and Q as computed form a
code that survives any two lost drives.

Vector files
------------

The files are plain text for ``$readmemh``. The first line is the comment
``// generated by model/gen_cases.py``. Every further line is one 128-bit word
as 32 lower-case hexadecimal digits without prefix. A file is a sequence of
records of 225 words each.

.. list-table:: Record layout
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Record header
   * - 1 + (d*4 + r)*4 + w
     - Old data symbol (r,d), beat w (words 1 to 80)
   * - 81 + r*4 + w
     - Old P row r, beat w
   * - 97 + i*4 + w
     - Old Q row i, beat w
   * - 113 + (d*4 + r)*4 + w
     - New data symbol (r,d), beat w (words 113 to 192)
   * - 193 + r*4 + w
     - New P row r, beat w
   * - 209 + i*4 + w
     - New Q row i, beat w

.. list-table:: Record header (word 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Changed-symbol mask, bit ``d*4 + r`` for symbol (r,d)
   * - 31:20
     - Zero
   * - 35:32
     - ``DATA_DRIVES``
   * - 95:36
     - Zero
   * - 127:96
     - Stripe number

Both images are complete, consistent stripes. The new image holds the new data
and the parity that ``encode`` computes for it, so its P and Q rows outside the
footprint equal the old ones. Absent drives are zero in both images. A
full-stripe record has an all-zero old image and a mask with every symbol of
the present drives set. A testbench that runs a partial record sends the old
symbols of the footprint as deltas and compares egress with the new P rows in
``R`` and the new Q rows of the affected set.

.. list-table:: Files in ``tests/cases``
   :header-rows: 1

   * - File
     - Records
     - ``DATA_DRIVES``
     - Content
     - Stripe numbers
   * - ``full_dd2.hex``
     - 16
     - 2
     - Full-stripe updates, random data
     - Random, distinct ``stripe[7:0]``
   * - ``full_dd3.hex``
     - 16
     - 3
     - Full-stripe updates, random data
     - Random, distinct ``stripe[7:0]``
   * - ``full_dd4.hex``
     - 16
     - 4
     - Full-stripe updates, random data
     - Random, distinct ``stripe[7:0]``
   * - ``full_dd5.hex``
     - 16
     - 5
     - Full-stripe updates, random data
     - Random, distinct ``stripe[7:0]``
   * - ``partial.hex``
     - 32
     - 5
     - Partial updates of 1 to 6 random symbols on a random old stripe. Even
       records include a symbol on diagonal 4, odd records have none. The
       symbol count steps through 1 to 6 for both kinds.
     - Random, distinct ``stripe[7:0]``
   * - ``same_set.hex``
     - 8
     - 5
     - Full-stripe updates, random data
     - One ``stripe[7:0]`` for all records, distinct ``stripe[31:8]``

Each file has its own fixed seed. The generator draws every random value with
``random.Random.getrandbits`` only, so the files do not depend on the sampling
functions of a particular Python release.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Action
   * - ``python3 model/gen_cases.py``
     - Rewrites the six files.
   * - ``python3 model/gen_cases.py --check``
     - Regenerates the files in memory, writes nothing, and exits with 1 when
       a file is missing or differs from the committed one.
   * - ``python3 -m pytest model -q``
     - Runs the model tests.

``--directory`` selects another folder for either mode.

Tests
-----

.. list-table:: Test groups in ``model/test_evenodd.py``
   :header-rows: 1

   * - Group
     - What a pass shows
   * - Encoding
     - A single non-zero symbol gives the P row and Q rows that the parity
       equations predict, for each of the 20 positions. ``encode`` equals a
       term-by-term evaluation of the equations for ``DATA_DRIVES`` 2 to 5.
   * - Full-update accumulator
     - The accumulator form equals ``encode`` for ``DATA_DRIVES`` 2 to 5 with
       drive-major, row-major and shuffled write orders.
   * - Recovery
     - Each of the 21 pairs of the seven drives, and each single drive, is
       rebuilt exactly from the others on random stripes.
   * - Partial updates
     - The delta form and the accumulator form both equal the re-encoded new
       stripe on the footprint rows, and rows outside the footprint keep
       their old parity. This runs for every single symbol, every pair of
       symbols (190), random masks for ``DATA_DRIVES`` 2 to 5, and a chain of
       50 updates applied one after another.
   * - Errors
     - Each error condition returns its code, the code stays, and flush gives
       no parity. Flush waits for the last delta.
   * - Vector files
     - The committed files equal a fresh generation and parse back. Every
       record satisfies the layout, the header fields, the file's
       constraints, and the model's delta and accumulator forms. ``--check``
       exits with 1 on a changed digit and on a missing file, and the parser
       rejects a wrong first line, a short line, upper-case digits and a
       partial record.
