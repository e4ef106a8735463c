Placement runs
==============

All runs use ORFS synthesis (``make synth``) and the project's own stages
(``make place``) at the slow corner (1.08 V, 125 C) with the func
constraints, placement parasitics and ideal clocks. Scan flops, clock tree
and routing are not yet in these runs. The table of all runs is
``runs.csv``.

First placement
---------------

The first placement (commit 338bdd1, ``repair_design`` only) gave a worst
setup slack of -25.4 ns. The worst path started at the tag unit's
initialization flag, went through the header check in ``spc_lock``, the
grant in ``spc_beat_arb``, back into ``spc_lock`` for the entry update and
the error log, and ended at the log's sent-map lookup::

    u_tag/init_busy ... u_beat_arb ... u_lock ... u_beat_arb ... u_lock/error_sent[6]   -27.435

Fixes
-----

Each change below removed a stage of that path and was checked on the
Verilator smoke run before the next placement.

=========  =================================================================
Commit     Change
=========  =================================================================
338bdd1    a granted header updates its entry one cycle later; the error log
           captures a registered event
bfb7bdf    commit errors and ``hi_close`` act one cycle later
90d40d3    both stream heads are compared with the entries, so the check does
           not wait for the stream choice
e3a3a3d    the wait flag comes from per-entry flags in parallel
e758fae    the tag check result acts at c4
79d29e2    flush work is picked from registered state; fresh bits indexed like
           the scratch address
7dc986e    skid buffers address two entries by pointers, so a grant moves no
           data; the tag busy flag has its own register
=========  =================================================================

``repair_timing`` at placement was added after place_2. Run place_4 showed
440 ``rebuffer`` cells in chains on side paths; removing them gave
-10.43 ns, so the chains were hiding logic depth rather than causing the
misses.

Result
------

=====================================  ==========  ==========  ==========
Figure                                 place_1     place_5     place_6
=====================================  ==========  ==========  ==========
worst setup slack, func, ns            -25.373     -2.768      -1.421
total negative slack, ns               -32,771     -4,047      -1,977
utilization (cells and macros), %      51.62       51.67       51.77
=====================================  ==========  ==========  ==========

place_6 is ``make test`` in a clean clone at commit 1b36b35 (8 threads).
The target is -0.42 ns (5% of the period). It is missed by 1.0 ns. The
worst paths of place_6 (``place_worst_paths.txt``) start at the c2 beat
fields (P macro read enable and address) and at the drive-read skid's read
pointer (the arbiter's c2 registers). The worst paths of place_5 were of
three kinds:

* c2 beat fields through the fresh-bit lookup to the P and Q macros' read
  enable and address (-2.77 ns);
* the egress queue's read pointer through the 8-entry data multiplexer to
  ``eg_data`` against the 3.8 ns output budget (-2.72 ns);
* the lock table's pending close through the error-log selection
  (-2.72 ns).

The macro paths will lose a further 1.0 ns once the clock tree gives the
macros their planned lead, so the fresh-bit lookup must move a cycle
earlier or be registered with the c2 fields. The egress outputs need a
registered head. The error-log selection can take one more register stage.
None of these has been run yet.
