Clock tree and routing runs
===========================

Each record gives the tool's own lines, the diagnosis, the fix that followed and the figures before and after.
Figures are from the slow corner (setup) and the fast corner (hold) with placement or global-route parasitics,
as each record says.

tree_1: the tree builder alone (commit fe9802a sources, trial placement without scan)
--------------------------------------------------------------------------------------

Tool lines::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 12 sinks.
    core_clk registers  7567  leaf arrival min 2.142 mean 2.734 max 3.353 ns  skew 1.211 ns
    macro clock pins latest arrival 2.402 ns, lead on the core_clk register mean 0.332 ns

Diagnosis: the tree builder balances each clock gate's tree on its own; the leaf means of the twelve
``core_clk`` gates were 2.29 to 3.80 ns apart (slice 0 latest, flush earliest). The macro branch built by the
script ran 2.1 mm from the south-edge port with 10 buffer stages.

Fix: delay cells in front of the early clock gates until every gate's leaf mean is within 0.1 ns of the
latest (51 cells), then delay cells at the root of the register trees until the macro lead is in its band.

After (tree_2, same placement): ``core_clk`` skew 1.069 ns, macro lead 1.248 ns, ``ctl_clk`` mean 3.497 ns
against ``core_clk`` 3.536 ns.

grt_1: global route of the trial (commit fe9802a sources, no scan)
------------------------------------------------------------------

Tool lines::

    Metal2          270802        142003           52.44%             1 /  4 / 1985
    Metal4          658895        208373           31.62%             1 /  7 / 2863
    Total          2185660        983428           44.99%            12 / 13 / 6173
    [INFO GRT-0303] Global routing runtime = 00:42:01

Diagnosis from ``build/pnr/reports/grt_congestion.rpt``: 5,126 of the 6,173 overflowing edges lie in gcells
of capacity 0, 4,097 of them vertical, most over the P macros (P1 886, P2 866, P3 909 edges) and Q3. The macros
block Metal2 to Metal4, so a vertical route across a macro has no track; the nets were the east-edge ports
(``dr_stripe``, ``eg_stripe``), slice data and the slice clock trees.

Fix: the gap between the Q and P columns grew from 40 to 100 um, as a corridor for north-south routes in the
east half (commit 6d277c1).

grt_2: global route with scan and the corridor (commit 6d277c1)
---------------------------------------------------------------

Tool lines (three congestion passes, to judge the cause)::

    Metal4          659871        194669           29.50%             1 /  6 / 13691
    Total          2186215        841110           38.47%            14 / 11 / 17564

Diagnosis: 5,556 overflowing edges across P3, about 2,000 across each of the tag ways T1 to T3. The global
placer had put 5,205 of the 7,634 cells of slices 2 and 3 outside channel B (most in the south band behind
P3) and 423 of the tag unit's 2,384 cells behind the tag ways: their nets reach pins on the far side of a
macro.

Fixes tried:

- placement fences (``dbRegion``, exclusive) for the channels: the global placer computed a negative target
  density for each region (``GPL-0302 ... Automatically adjusting to uniform density -0.4700``) and stopped
  (``GPL-0307 RePlAce divergence detected``); left out;
- the channel density caps dropped before global placement, and the cells of each slice and of the tag unit
  that lie outside their channel moved into it after global placement, spread over the channel's height in
  the order of their old y (commits 36a759d to the legalization range change).

grt_7: global route of the frozen RTL (commit bf694b3 flow, RTL dcb75f8)
-------------------------------------------------------------------------

Placement without the channel move and without the channel density caps: worst setup slack -0.327 ns at
placement (runs/place_worst_paths.txt).

Tool lines (15 congestion passes, 282 s)::

    Metal2          271171        125870           46.42%             0 /  2 / 849
    Metal4          659871        187917           28.48%             1 /  3 / 1628
    Total          2186215        871501           39.86%             9 /  5 / 2577

With 30 passes (1,039 s) the overflow fell to 1,247 edges; that database was lost when the decap step
stopped (``DPL-0002 Could not fill gap of 10 sites``: decap cells alone cannot fill a 10-site gap), so the
stage now places plain fill cells after the decap cells and the run went on with 15 passes.

Diagnosis: 1,461 overflowing edges lie over the tag way T3 and 901 over P3, all vertical. The lock unit
in the west band below T3 talks to the tag unit's registers in the tag channel above T3
(``u_tag/c*_stripe_q``, ``tag_result_stripe``), and the slice 3 logic in the south band below P3 talks to
P3's pins on its north edge (``p_a_capture``, ``p_din_q``). The only north-south ways are the centre column
(x 790 to 1,057 um) and the Q to P corridor.

Timing with global-route parasitics: setup -4.197 ns (``u_tag/word_q[1][9]`` to ``u_tag/way_write_q[1]``,
the tag nets that cross T3), hold -1.467 ns at the fast corner, and the ``rst_n`` bound of 8.0 ns missed by
0.718 ns at the set pins of ``u_parity_ctrl/fresh_p_q``.

Open for the floorplan: the tag column and the south band under slice 3 need a north-south way of their own
(or the tag pairs turned so that their pins face the lock unit), and the timing repair needs a round at
global route.

The congestion picture is runs/grt_congestion.png (``make congestion``: routing-congestion heat map of the
router's grid, macros dark red; the committed copy was cropped to the die with ImageMagick before the
script drew the die alone).

route_7: detailed route of grt_7 (stopped)
------------------------------------------

Tool lines::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 90% with 15997 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 37334 violations.

Diagnosis: the router starts from guides that cross T3 and P3 where Metal2 to Metal4 have no track, and
from the 2,577 overflowing gcell edges; the first pass left 37,334 violations, and one repair pass takes
about 20 minutes at 8 threads. The run was stopped in its second pass: the floorplan fix of grt_7 comes
first. No routed database, fill, GDS or whole sign-off run exists for this pass.

route_7b: detailed route of grt_7 with two passes (commit c910991, DRT_ITERATIONS=1)
-------------------------------------------------------------------------------------

Tool lines::

    Completing 100% with 21613 violations.
    Completing 100% with 8928 violations.
    detailed route 2029 s
    antenna violations after routing: 277

The final stage filled and streamed this database (build/pnr/8_final.gds). The whole sign-off run on it
(runs/signoff_partial.txt) passed 17 checks and failed 9 before it was stopped; signoff/pending gives the
reason of each.

grt_8: probe global route of the slices on the south edge (uncommitted variant of 5b68bb5)
-------------------------------------------------------------------------------------------

Variant: slice 3 (MX) on the core's south edge, no south band under the slices, channels of 386.9 um, a
48 um corridor west of the tag ways and a Q-P gap of 52 um; tie cells by ``repair_tie_fanout``.
Probe: ``flow/scripts/grt_probe.tcl`` on the placed database (no tree), 15 passes, 4 threads.

Tool lines::

    Metal2          270049        145535           53.89%             1 /  3 / 2824
    Metal4          655868        173108           26.39%             1 /  7 / 5407
    Total          2183320        813565           37.26%            16 / 12 / 8830

Diagnosis (``flow/scripts/region_cells.tcl`` on the same database): every slice sat in its channel, but the
parity control unit (9,714 cells) filled the west band, and the lock unit spread over it into the centre
column (3,371 cells), tag channel 2 (2,119) and channel A (1,501). Its own nets then crossed tag way 3
(about 3,600 overflowing edges there) and tag way 2; the 52 um Q-P gap overflowed between P1 and P2 on the
east headers. Left out.

grt_9: probe global route of slice 3 turned to R0 (5b68bb5 with one tie cell a load pin)
---------------------------------------------------------------------------------------

Variant: the south band of 280 um kept; slice 3 R0, its pins facing the south band; ``dr_data`` and
``eg_data`` bits 96 to 127 at the east end of the south band; the 48 um corridor west of the tag ways taken
from the centre column (Q-P gap 100 um). Same probe.

Tool lines::

    Metal2          271253        131682           48.55%             0 /  2 / 39
    Metal4          660085        157776           23.90%             0 /  1 / 10
    Total          2187201        800386           36.59%             2 /  3 / 54

Diagnosis: 5,055 slice-3 cells sit behind P3 and Q3 in the south band, now in front of their pins; the lock
unit stays in the west band (11,693 cells) and channel B (2,278). The 54 edges left are on nets from tag
channel 2 to the lock (``u_tag/c2_stripe_q``, ``tag_result_stripe``). Taken into the flow (5b68bb5), with
tie cells split by placement (``flow/scripts/ties.tcl``): one tie cell a load pin added 6,861 cells and
the placed utilization was 56.32%, over the 56% limit.

grt_10: global route stage of 5b68bb5 (50 passes, repair round)
----------------------------------------------------------------

Tool lines::

    Total          2187201        861511           39.39%            16 / 12 / 427
    [INFO GRT-0303] Global routing runtime = 00:30:09
    global route             setup wns -4.995 tns -748.8 (slow)  hold wns -0.874 tns -458.6 (fast)
    after design repair      setup wns -4.137 tns -575.4 (slow)  hold wns -1.412 tns -478.9 (fast)

Diagnosis: 311 of the 427 overflowing edges are horizontal at the mouth of channel B and along the west edge
of Q2 and Q3 (x 1,050 to 1,150 um, y 400 to 850 um), 69 vertical in the west corridor where it meets the west
band; 50 passes did not bring the overflow down to the probe's 54. ``repair_design`` on global-route
parasitics took about 12 minutes. On the same flow with one tie cell a load pin (the grt_9 placement),
setup repair took setup from -2.733 to -1.416 ns, and hold repair on global-route parasitics had not ended its
first iteration (481 endpoints) after 12 minutes; both runs were stopped there.
Fix: 15 passes by default, the global route saved as ``6_1_groute.odb`` before the repair round, and hold
repair at global route off by default (``GRT_HOLD_REPAIR``); hold stays repaired after the tree only.

route_12: detailed route of grt_11 (commit 0e1a441, three passes)
-----------------------------------------------------------------

Tool lines::

    Completing 100% with 15895 violations.
    Completing 100% with 6238 violations.
    Completing 100% with 5602 violations.
    detailed route 2682 s
    antenna violations after routing: 277

Diagnosis: each pass took 10 to 13 minutes at 8 threads; with the 787 overflowing gcell edges of grt_11 the
count falls slowly (a run of 24 passes was stopped in its second pass for time). The final stage filled and
streamed this database, and the whole sign-off run ran on it (runs/signoff_summary.txt): router violations
and shorts are listed by the routing check. Open: the overflow at the mouth of channel B and in the west
corridor (grt_10), so that detailed routing converges.
