Clock tree and routing runs
===========================

Each record gives the tool's own lines, the diagnosis, the fix that followed and the figures before and after.
Figures are from the slow corner (setup) and the fast corner (hold) with placement or global-route parasitics,
as each record says.

tree_1: the tree builder alone (commit fe9802a sources, trial placement without scan)
-------------------------------------------------------------------------------------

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
------------------------------------------------------------------------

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
------------------------------------------------------------------------------------

Tool lines::

    Completing 100% with 21613 violations.
    Completing 100% with 8928 violations.
    detailed route 2029 s
    antenna violations after routing: 277

The final stage filled and streamed this database (build/pnr/8_final.gds). The whole sign-off run on it
(runs/signoff_partial.txt) passed 17 checks and failed 9 before it was stopped; signoff/pending gives the
reason of each.

grt_8: probe global route of the slices on the south edge (uncommitted variant of 5b68bb5)
------------------------------------------------------------------------------------------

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
----------------------------------------------------------------------------------------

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
---------------------------------------------------------------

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

grt_attribution: overflowing edges of grt_11 by net and unit pair
-----------------------------------------------------------------

The global route of grt_11 was run again on a copy of ``6_grt.odb`` (layout of 0e1a441) with the
settings of ``flow/scripts/grt.tcl`` at 93d950b (no clock rule), 15 passes, 4 threads, then ``write_guides``.
``flow/scripts/grt_attribution.py`` lists, for every overflowing gcell edge of the congestion report, the nets
whose guides cross it, and traces their drivers and loads through buffers to units. Its net lists equal the
router's own source lists on 777 of the 778 edges. It stops with exit code 2 on a guide file cut inside a net
(``net tie_split_1391_net not closed at end of file``), on one cut between nets and on a cut congestion report.

Tool lines::

    Total          2187201        841049           38.45%             6 /  4 / 818
    [INFO GRT-0303] Global routing runtime = 00:06:08
    gcell 7.20 um; overflowing edges 778 (H 192, V 586), total overflow 818, capacity 0 on 612 edges
    nets crossing an overflowing edge: 1677

==========================  =====  ===  ===  ==========  ========  ======
Region                      Edges  H    V    Capacity 0  Overflow  Nets
==========================  =====  ===  ===  ==========  ========  ======
over tag way 3 (T3)         407    10   397  400         410       43
over P3                     137    2    135  136         137       11
channel B mouth             118    112  6    46          141       861
west corridor               30     0    30   0           40        149
channel B, east of mouth    25     25   0    0           27        511
west band                   25     25   0    0           25        414
over Q3                     25     11   14   25          27        8
over Q2                     3      2    1    2           3         3
over P2                     3      1    2    3           3         1
south band                  2      2    0    0           2         46
centre column               2      1    1    0           2         39
behind the P macros         1      1    0    0           1         11
all                         778    192  586  612         818       1,677
==========================  =====  ===  ===  ==========  ========  ======

Unit pairs, drivers and loads traced through buffers (a net with loads in several units counts once a pair):

==================================  =====  =========  =====  ===============================  ===========
Driver to load                      Nets   Crossings  Edges  Main regions (crossings)         Conclusion
==================================  =====  =========  =====  ===============================  ===========
u_lock to u_lock                    916    1,570      183    mouth 870, west band 344,        avoidable
                                                             channel B 267, T3 43
u_tag to u_tag                      75     363        219    T3 166, corridor 144             avoidable
hi ports to u_hi_ingress            87     270        103    corridor 121, mouth 102          data flow
u_csr to u_csr                      28     146        124    T3 96, west band 24              avoidable
u_flush to eg ports                 60     135        55     mouth 87, channel B 40           data flow,
                                                                                              entry avoidable
u_tag to u_lock                     31     134        53     corridor 109, T3 15              data flow
u_flush to u_flush                  44     128        46     mouth 97, channel B 25           as above
dr ports to u_dr_ingress            36     118        64     mouth 55, P3 38                  data flow,
                                                                                              P3 avoidable
u_hi_ingress to u_hi_ingress        47     104        54     corridor 63, P3 19               avoidable
u_beat_arb to u_beat_arb            24     89         54     mouth 50, P3 19                  avoidable
u_csr to u_lock                     17     89         79     T3 48, corridor 19               avoidable
u_parity_ctrl to u_slice0..3        13-16  68-73      65-70  mouth 46-51, Q3 13               data flow
                                    each   each       each
u_hi_ingress to u_beat_arb, u_lock  21,23  75, 66     42,41  mouth 40, 29                     data flow
port s_axi to u_csr                 14     70         30     corridor 68                      avoidable
u_parity_ctrl to Q0..Q3 macros      18-21  44-50      27-29  mouth 28-31, channel B 10-14     data flow
                                    each   each       each
u_csr to u_tag                      3      48         48     T3 48                            avoidable
clock nets (all)                    60     201        -      T3 74, mouth 64                  avoidable
tie nets (all)                      57     134        -      mouth 46, T3 18, channel B 18    avoidable
scan nets (all)                     24     62         -      P3 19, mouth 19                  avoidable
capture bits to u_mbist             5      24         -      T3 16, mouth 4                   no cause
==================================  =====  =========  =====  ===============================  ===========

Long by the data flow: host data from the west edge to the slices, ``hi_stripe`` and ``dr_stripe`` to the
header registers beside the lock check, the egress header to the east edge, ``host_beat`` and ``drive_beat``
to the arbiter and lock, and the slice control buses of u_parity_ctrl (22 source nets to two or more slices,
about 3% of all crossings).

Avoidable: u_lock has 5,090 of its 14,310 cells outside the west band (1,788 in channel B, 953 in the mouth),
where its own nets cross the mouth; u_tag has 310 cells below tag way 3; u_csr sits in tag channel 2 and the
centre column instead of the south band beside its AXI pins; u_flush sits in the west band and reaches the
east edge through the mouth; ``ties_split`` took a load at its instance's centre, so the tied pins of a macro
fell on the macro's centre and their tie cells on its far side (57 tie nets, 134 crossings). The 768 MBIST
capture bits are not a cause: their nets have a median half-perimeter of 63.8 um, and 5 of them cross
overflowing edges.

Fixes that followed: tie loads taken at their pins (``flow/scripts/ties.tcl``); more room at the channel B
mouth (grt_12 to grt_14). The unit placement (u_lock, u_csr, u_flush) was not changed.

grt_12 to grt_14: placement probes of the outline held by the locked limits (commit 37fe9b2)
--------------------------------------------------------------------------------------------

The core grew to 2,596.80 x 1,731.24 um (the outline goals of the locked limits) and the west corridor to
80 um. Each variant was placed with ``make place`` at 4 threads and routed globally by
``flow/scripts/grt_probe.tcl`` (15 passes, the grt stage's layer adjustments, 4 threads, no tree).

Tool lines (final congestion report, total overflow)::

    grt_12  south band 280 um, channels equal          Total  2320787   793911   34.21%   4 /  0 /  61
    grt_13  south band 240 um, channels equal          Total  2322495   809249   34.84%   6 /  5 / 318
    grt_14  south band 240 um, channel B 58%           Total  2320325   820580   35.36%   1 /  0 /   1

Diagnosis: in grt_12, 45 of the 53 overflowing edges are horizontal at the west mouth of channel B (die x 1,100
to 1,150 um, y 450 to 800 um), on u_lock nets and top-level nets between the west band and the channel, and 10
lie in the west band at x 200 to 300 um, where the host data enters. The south band held cells on 24% of its
rows (``flow/scripts/region_cells.tcl``: 180,000 um2 of cells in it, u_parity_ctrl and slice 3), while the
channel B mouth had 1,360 u_lock cells. Taking 40 um from the south band and giving both channels 20 um more
(grt_13) left 318 edges, a different placement with the same hot spots; giving channel B 58% of the channel
height (332 um against 240 um for channel A) left one edge (Metal5, x 1,250 um, y 450 um).

Fix: south band 240 um and ``channel_b_share`` 0.58 in ``common.tcl``. Placement of grt_14: setup -0.389 ns
(TNS -6.4 ns) with placement parasitics, utilization 53.01%, floorplan check 0 failed. The probe does not hold
the tree, the repair buffers or the clock rule; the stage's global route after the tree is the judge (grt_15).

============  ===========  ===========  ==========  ===========
Run           South band   Channel B    Channel A   Overflow
============  ===========  ===========  ==========  ===========
grt_9         280 um       247 um       247 um      54 (old outline)
grt_12        280 um       266 um       266 um      61
grt_13        240 um       286 um       286 um      318
grt_14        240 um       332 um       240 um      1
============  ===========  ===========  ==========  ===========

grt_15 and route_15: the tree and global route of the held outline (commits 1b02069 and 0cb9013)
--------------------------------------------------------------------------------------------------

The floorplan of grt_14 with the skid head pointer copies and the lock fix in the RTL, the tree repair in two
rounds with rebuffer chains taken out, hold repair at global route, and the trunk clock rule after the route.

Tool lines::

    after tree             setup wns -0.942 tns -90.2 (slow)  hold wns -0.690 tns -69.2 (fast)
    rebuffer chains of 4 or more: 2, longest 16, 22 cells removed
    round 1 chains out     setup wns 0.002 tns 0.0 (slow)  hold wns -0.690 tns -78.3 (fast)
    round 2 legalized      setup wns -0.384 tns -1.2 (slow)  hold wns 0.100 tns 0.0 (fast)
    Total          2316801        838098           36.17%             1 /  0 /  3
    global route             setup wns -3.718 tns -586.0 (slow)  hold wns -0.602 tns -15.8 (fast)
    after setup repair       setup wns -0.858 tns -28.4 (slow)  hold wns -0.602 tns -15.8 (fast)
    after legalization       setup wns -0.857 tns -28.8 (slow)  hold wns 0.047 tns 0.0 (fast)
    [ERROR DRT-0416] Term dr_data[0] contains offgrid pin shape. Pin shape ( 2607320 1501533 ) ( 2608320 1501733 ) is not a multiple of the manufacturing grid 5.

Diagnosis: the global route after the tree overflowed on 3 gcell edges (787 on the layout of 0e1a441), so the
floorplan serves the route. Setup after the tree is met before legalization in both rounds and lost again
by it (-0.384 ns on eg_ready to the egress queue counters of u_flush, which the placer put in the west band).
At global route the worst paths end at the tag macro address pins and the slice 3 S registers; setup repair
took -2.320 ns to -0.857 ns. The detailed route stopped at once: the pin placer mirrors each west and east pin
group from its upper end, and with channel edges that are no longer on the 0.42 um grid the pins of channel A
landed between grid points.

Fix: the mirrored positions are put back on the track grid (``pins.tcl``), and the floorplan check tests the
pin grid; it fails on this database (``dr_data[0]`` and others) and passes on the next. The review fixes
R3R-2 and R3R-8 went into the same restart of the floorplan.

grt_16 and route_16: the tree, global route and detailed route of commit f11bc69
--------------------------------------------------------------------------------

The floorplan of grt_15 with the rows cut above and below the macros, the pins on the track grid, and the
detailed route up to 24 passes at 14 threads with a violation report after every pass.

Tool lines::

    round 2 legalized      setup wns -0.298 tns -5.6 (slow)  hold wns 0.100 tns 0.0 (fast)
    Total          2317062        841160           36.30%             2 /  1 / 11
    global route             setup wns -2.446 tns -286.1 (slow)  hold wns -0.738 tns -32.1 (fast)
    after legalization       setup wns -1.500 tns -126.3 (slow)  hold wns -0.033 tns -0.0 (fast)
    [INFO DRT-0199]   Number of violations = 37556.
    [INFO DRT-0199]   Number of violations = 878.
    [INFO DRT-0199]   Number of violations = 606.
    [INFO DRT-0199]   Number of violations = 637.
    detailed route 2000 s
    antenna violations after routing: 276

Violations after each of the 25 passes: 37,556, 6,755, 6,144, 878, 720, 689, 664, 633, 630, 628, 615, 614, 612,
609, 608, 606, 606, 818, 778, 697, 679, 666, 650, 646, 637. The first pass took 8 min 6 s, the next two 5.6 min
each, the later ones 0.5 to 1 min.

The report of the last pass (``route_drc.rpt``), by kind and by what the signal wire meets:

===========================  ========  =====
Kind                         Layer     Count
===========================  ========  =====
short with VDD or VSS        Metal4    500
spacing to VDD or VSS        Metal5    32
short with VDD or VSS        Metal5    24
cut spacing to VDD or VSS    Via4      23
spacing to a macro           Metal4    20
spacing to VDD or VSS        Metal4    15
short with a macro           Metal4    14
short between signal nets    Metal5    9
===========================  ========  =====

Diagnosis: every violation lies over P1, P2 or Q2 (x 1,899 to 2,602 um) on one of 27 nets: dr_stripe, eg_stripe,
eg_drive[0], dr_nsym[1], dr_valid, dr_ready and the leaf net clknet_leaf_1_core_clk. Their pins sit on the east
edge between P1 and P2, and their port buffers north of P1 or south of P2. The global route gave each of them a
guide straight across a P or Q macro on Metal2 or Metal4 (for eg_stripe[10]: Metal2 at x 2,232 um from y 763 to
943 um across P2). In the macro views, Metal2 and Metal3 are covered by obstructions and Metal4 by obstructions
and the VDD!, VSS! and VDDARRAY! pins, with no gap over 0.26 um. The detailed router followed the guides and
ended on the supply pins and the Metal5 straps.

Fix (commit 2df53e5): the global route gets no capacity on Metal2 to Metal4 over each macro, one gcell (7.2 um)
in from its edges (``set_global_routing_region_adjustment``), so such nets go round the macros or cross them on
Metal5. The run was stopped in its antenna round; its routed database was kept outside the build.

grt_17 and route_17: the global route with no capacity over the macros (commit 2df53e5)
----------------------------------------------------------------------------------------

The database of cts_16 with the global-route capacity on Metal2 to Metal4 set to zero over each macro, one gcell
in from its edges (``set_global_routing_region_adjustment``).

Tool lines::

    Total          2316911        840718           36.29%             4 /  2 / 13
    global route             setup wns -2.900 tns -451.6 (slow)  hold wns -0.477 tns -9.8 (fast)
    after legalization       setup wns -1.379 tns -60.0 (slow)  hold wns -0.018 tns -0.0 (fast)
    [INFO DRT-0199]   Number of violations = 428.

Nets with guides more than 8 um inside a macro on Metal2 to Metal4: 1 in ``6_1_groute.odb`` (before the repair
round), 18 in ``6_grt.odb`` (after it), over P1, P2 and Q2.
Violations after each of the first 9 passes: 36,296, 6,586, 5,700, 624, 515, 473, 448, 437, 428.
The report of pass 9: 372 Metal4 shorts with VDD or VSS, 24 spacing violations to VDD or VSS on Metal4 and Metal5,
16 shorts and spacing violations with P1, 6 Via4 cut spacing, 6 Metal5 shorts; all on dr_stripe, eg_stripe,
eg_drive[0], dr_valid and dr_ready over P1 and P2.

Diagnosis: the incremental global routes of the repair round do not keep the capacity adjustment. The east
headers and handshakes have their pins in the keep-out between P1 and P2, which has no rows, so their port buffers
stand north of P1 or south of P2, and the shortest route from pin to buffer crosses a P macro.

Fix (commit 7e39d9d): routing obstructions on Metal2 to Metal4 over each macro, one gcell in from its edges, which
the incremental routes and the detailed router see too. The route was stopped after pass 9.

grt_18: routing obstructions over the macros (commit 7e39d9d)
-------------------------------------------------------------

The database of cts_16 with routing obstructions on Metal2 to Metal4 over each macro, one gcell in from its
edges, in place of the capacity adjustment of grt_17.

Tool lines::

    routing obstructions over macros: 36
    Total          2316911        840718           36.29%             4 /  2 / 13
    after legalization       setup wns -1.379 tns -60.0 (slow)  hold wns -0.018 tns -0.0 (fast)

The first route and the repair round gave the same figures as grt_17. After the repair round the congestion report
held 316 overflowing gcell edges, 19 on each of 18 east header nets (dr_stripe, eg_stripe, dr_ready,
eg_drive[0]) over P1 and P2, and ``6_grt.odb`` again had 18 nets with guides across P1, P2 and Q2.

Diagnosis: the repair round touches these nets (port buffers resized or moved), and its incremental routes take
them straight across the macros through the obstructed gcells, overflow allowed, instead of round them.
A full route of ``6_grt.odb`` in a separate session, with the clock rule already on the trunk nets, dropped the
rule net by net (GRT-0273) and was stopped after 15 minutes.

Fix (commit bc1d510): a full global route of the repaired netlist at the end of the repair round, before the
clock rule is set. The detailed route of grt_18 was stopped at its start.

cts_19 to grt_25: the control port crossings and the lock check (commit db3109a and side-branch trials)
-------------------------------------------------------------------------------------------------------

The layout of f11bc69 read -0.937 ns at placement, -0.298 ns (TNS -5.6 ns) after the tree and its two repair
rounds, and -1.500 ns (TNS -126.3 ns) after repair at global route. Its 30 worst paths per endpoint fell into
three causes.

Tool lines (f11bc69, slow corner)::

    4_place      u_csr/cfg_data_drives[2] (ctl_clk) to u_lock/log_stripe_q[19]          -0.937 ns  27 levels
    global route u_csr/inject_entry_tgl (ctl_clk) to u_lock/parity_q[0], before repair  -2.446 ns  778 um
    global route g_slice[3].u_slice/c4_s_index to egress_data[7], before repair          -2.405 ns  804 um
    after repair u_hi_ingress/u_skid/head_ptr_n_q[4] to u_dr_ingress/u_skid/in_ready     -1.500 ns  43 cells, 1,540 um
    after repair u_parity_ctrl/s_slot_q[6] to g_slice[3].u_slice/s_q[1][19]              -1.256 ns  20 cells, 1,205 um

Diagnosis: the control port commands and ``DATA_DRIVES`` left a ctl_clk register in the south band and fanned
out over every lock entry in the same core cycle. After repair at global route, 22 of the 30 worst endpoints
were the lock check: the host skid head pointer, the header multiplexers, the 32-bit stripe compare of every
entry (a nand4_1 of the compare drove a long net in 1.4 ns), ``decision_wait``, the arbiter's take and the pops
of both skid buffers and the arbiter's burst registers, 1.1 to 1.6 mm from the start. The other 8 were the
S register tag compare in ``u_parity_ctrl`` broadcast to slice 3, with two hold delay cells on it.

Fix: the lock table registers the toggles, their held data and the full-drive mask on core_clk before they
reach its entries (db3109a). cts_19 and grt_19 took the layout to +0.088 ns after the tree and -0.382 ns
(TNS -3.8 ns, hold +0.012 ns, 20 overflowing edges) at global route, with the repair at global route down
from about half an hour to 364 s.

Four changes aimed at the lock check were then built in turn and taken out again (on a side branch whose trial
commits, named below by their hashes there, are not in this repository's history), because none of them
gave a better figure at global route than grt_19, whose placement is that of the unchanged check:

=====================================================  =========  =========  ==========  =
Change (commit)                                        After tree Global     Global TNS  Overflow
                                                                  route
=====================================================  =========  =========  ==========  ========
commands registered in the lock table (db3109a)        +0.088     -0.382     -3.8        20
second drive-read skid beside the arbiter (7388a71)    -0.115     -0.860     -34.8       18
beat data read at c2 from the popped entry (d1d0da0)   +0.032     -0.878     -7.3        528
skid head and spare registers (fc9a55d)                -0.339     -1.170 *   -88.3 *     726
tag result registered in ``spc_tag`` (173908f)         +0.167     -1.671 *   -225.5 *    2,334
d1d0da0 and 173908f without fc9a55d (d13b4c4)          +0.034     -0.435     -23.1       751
7388a71 and 173908f (db11b3c)                          +0.142     -1.117     -21.4       92
=====================================================  =========  =========  ==========  ========

Figures in ns, slow corner; * after setup repair, the stage stopped in hold repair. The second drive-read
buffer took the drive-read pointers off the worst paths, but the check from the host skid head pointer stayed
the worst path in three of its four layouts. Reading the data at c2 moved 256 entry flip-flops of the drive-read
skid next to the east-edge ports, and the route overflowed on the ``dr_stripe`` and ``eg_stripe`` nets. Head
and spare registers put the pop on 52 flip-flop enables at the end of the check. The tag result register moved
the tag's worst path inside ``spc_tag``: the four ways' words lie about 1 mm apart, so the compare spans the
distance at either end. Each change moved the placement: fc9a55d and 173908f, which differ only in the tag
result register, read -0.339 and +0.167 ns after the tree, so one layout per change judges only large effects.

Not run: the detailed route and extraction of these layouts. Setup reads about 0.6 ns better after extraction
than at global route on this kit, which is not measured on them. The lock check (about 33 cells from the host skid to the arbiter's
registers) is what is left for sign-off slack.
=======
grt_26 and route_26: a full global route after the repair round (commit bc1d510)
---------------------------------------------------------------------------------

The database of cts_16 (RTL 87b5035) with the routing obstructions over the macros and a full global route
after the repair round. The layout of this run is the one that the whole sign-off run of this commit's records
judges.

Tool lines::

    Total          2316911        840718           36.29%             4 /  2 / 13
    after legalization       setup wns -1.379 tns -60.0 (slow)  hold wns -0.018 tns -0.0 (fast)
    Total          2316911        841851           36.34%             3 /  1 / 12
    after second route       setup wns -2.474 tns -239.3 (slow)  hold wns -0.283 tns -8.8 (fast)
    second global route 220 s
    clock nets 2016, trunk nets on clock_double_spacing (...): 756
    [INFO DRT-0199]   Number of violations = 0.
    detailed route 1814 s
    antenna violations after routing: 283
    [ERROR DPL-0036] Detailed placement failed.
    WARNING: antenna round failed, routed database kept as it was: DPL-0036

Violations after each pass: 34,310, 5,902, 5,041, 162, 11, 0. The router stopped after its sixth pass, 27 min
14 s of routing at 14 threads, without a violation.
Overflowing gcell edges: 12 after the second global route (316 after the incremental routes of grt_18).

Diagnosis: the east header nets now go round P1 and P2, and the detailed route converges. The detours cost
setup and hold: the full route after the repair round moved -1.379 ns to -2.474 ns (TNS -60.0 to -239.3 ns) and
hold -0.018 ns to -0.283 ns, with no repair after it. The antenna round failed: ``repair_antennas`` found no room
for the 550 diodes of 283 nets, since decap and fill cells take all free row space before the detailed route.

Fixes that follow: the antenna round takes decap and fill out before the diodes and puts them back before the
incremental route (commit 9b09d84); a repair on the parasitics of the second global route, or on extracted
parasitics after the detailed route (the ECO stage), is still to be built into the chain.

cts_27, grt_27 and route_27: the lock table change laid out (flow of 9b09d84, RTL db3109a)
------------------------------------------------------------------------------------------

``make gds THREADS=4`` at commit feda796 (flow and RTL as at commit 7fe82b4, whose only later change is the shared
ECO wire helper), in a build of its own, then ``signoff run signoff/spc.toml -j 14 --only
parasitics,slack,clocks,electrical,antenna``. No whole sign-off run, DRC or LVS of this layout.

Tool lines::

    wns_ns -0.412   (placement)
    round 2 legalized      setup wns 0.088 tns 0.0 (slow)  hold wns 0.100 tns 0.0 (fast)
    Total          2316911        842458           36.36%             3 /  2 / 21
    after legalization       setup wns -0.264 tns -2.2 (slow)  hold wns -0.067 tns -0.1 (fast)
    Total          2316911        841670           36.33%             2 /  1 / 14
    after second route       setup wns -0.815 tns -44.1 (slow)  hold wns -0.626 tns -14.7 (fast)
    detailed route 1842 s
    antenna violations after routing: 326
    [INFO GRT-0015] Inserted 572 diodes.
    antenna violations after the second round: 21

Router violations after each pass: 35,468, 5,609, 4,937, 57, 2, 2, 0; after the antenna round's diodes: 12,752,
874, 593, 0. Utilization of ``8_final.odb`` 56.70% (flow/scripts/utilization.py; the diodes count as cells).

Sign-off items on extracted parasitics:

- setup -3.045 ns at the slow corner in func and mbist (1,823 of 19,201 endpoints),
  u_lock/pending_close_slot_q[0] to u_lock/log_stripe_q[21]; output setup -0.462 ns at ``eg_drive[0]``;
- hold -0.123 ns at fast and -0.005 ns at typical (6 and 1 endpoints), u_hi_ingress/u_skid/entry_q[1][89] to the
  scan input of u_dr_ingress/u_skid/entry_q[0][86];
- slew over the limit on 235 pins at slow (worst 4.741 ns at u_lock/inject_stripe_bit_q[0]/D), capacitance on
  152, fanout 17 on 8 buffers at the tag macro outputs;
- antenna: 21 nets, all east header inputs (``dr_stripe``) at their input buffers;
- clocks: clock pin slew 211.53 ps at typical on 5 of 8,632 pins (limit 150 ps), port register skew 0.612 ns at
  slow (6 of 1,029 port registers) and 0.514 ns at typical (limit 0.5 ns).

Diagnosis: the command crossing no longer limits setup. The second global route changes the wires after the last
repair, and nothing repairs on them: the estimate at global route (-0.815 ns) and the extracted figure (-3.045 ns)
both come after the repair, with unbuffered long nets in u_lock (slew 4.7 ns). The next step is a repair on the
routes of the second global route, or the ECO stage on extracted parasitics between route and final.

grt_28: a second repair round after the second global route (trial, not in the flow)
------------------------------------------------------------------------------------

The database of cts_27 through a copy of ``grt.tcl`` of commit 9b09d84 with, after the second global route,
``repair_design``, setup repair (4 passes), hold repair and the incremental legalization of the repair round, in a
build folder of its own at 8 threads. Stopped after the repair, during a count of the guides over the macros.

Tool lines::

    after second route       setup wns -0.815 tns -44.1 (slow)  hold wns -0.626 tns -14.7 (fast)
    after design repair 2    setup wns -0.815 tns -44.0 (slow)  hold wns -0.626 tns -14.7 (fast)
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    after repair 2           setup wns -0.273 tns -3.0 (slow)  hold wns -0.032 tns -0.1 (fast)

The second repair takes the estimate back to the figures before the second route (-0.264 ns, -0.067 ns), but its
incremental routes end with congestion, as those of the first repair round did (grt_18: 316 overflowing edges,
east header nets across P1 and P2). ``repair_design`` changed nothing on global-route parasitics, while the
extracted layout of route_27 has slew up to 4.741 ns in u_lock: the global-route estimate does not see those nets.
Not run: the detailed route and extraction of this trial. The cause of the east header detours (pins in the keep-out
between P1 and P2, port buffers north of P1 and south of P2) stays the thing to fix before a repair round can follow
the last global route.

eco_28: the ECO stage on route_27, routing only the changed nets (failed)
-------------------------------------------------------------------------

``make eco`` of commit b7a963f on the routed database of route_27, in its build folder, at 14 threads. The stage
removed the wires of the changed nets and of the nets with extension points, kept every other wire, and routed in a
new session.

Tool lines::

    before                 setup wns -3.052 tns -1444.3 (slow)  hold wns -0.038 tns -0.1 (fast)  slew 244  cap 159  fanout 37
    after design repair    setup wns -2.470 tns -1555.8 (slow)  hold wns -0.089 tns -0.2 (fast)  slew 72  cap 61  fanout 8
    after setup repair     setup wns -1.011 tns -58.6 (slow)  hold wns -0.089 tns -0.2 (fast)  slew 65  cap 57  fanout 8
    after hold repair      setup wns -1.011 tns -58.6 (slow)  hold wns 0.051 tns 0.0 (fast)  slew 65  cap 57  fanout 8
    nets routed again: 1697 changed, 2645 with extension points
    [INFO DRT-0199]   Number of violations = 902498.
    Completing 30% with 896538 violations.

The extraction of the stage agrees with sign-off on setup (-3.052 ns against -3.045 ns); hold reads -0.038 ns
against -0.123 ns. The first router pass left 902,498 violations (Short 610,588, Min Area 239,343, Metal Spacing
49,393, most on Metal3 and Metal5); the second pass had 896,538 at 30% of the die, and the run was stopped there.

Diagnosis, from three probes on copies of the databases:

- ``detailed_route`` in a new session on route_27's routed database without any change left 15 violations after
  its first pass: the router keeps the wires it reads.
- With the wires of the 4,342 changed nets removed, the first pass left 902,366 to 902,498 violations whether the
  guides of the 9,713 kept nets that the incremental global route had changed were put back as they were or not:
  the guides are not the cause.
- The report names shorts between new wires and kept ones (for example ``hi_data[117]`` against the kept wire of
  ``net381`` on Metal3 at x 4.2 um). The router keeps every wire that it read from the database (first probe), so the new
  wires cannot get past them.

Fix (commit 9940b0b): after the repairs and the incremental global route, every signal wire is removed and the
whole design is routed again from its guides, with decap placed before the route as in the global route stage, and
one antenna round in the same session. The final stage reads the ECO stage's database.

eco_29: the ECO stage with a route of the whole design (one repair round)
------------------------------------------------------------------------

``make eco`` of commit 9940b0b (with 10 setup passes and pin swapping) on the routed database of route_27, at 14
threads, beside another build's global route and detailed route.

Tool lines::

    before                 setup wns -3.052 tns -1444.3 (slow)  hold wns -0.038 tns -0.1 (fast)  slew 244  cap 159  fanout 37
    after design repair    setup wns -2.470 tns -1555.8 (slow)  hold wns -0.089 tns -0.2 (fast)  slew 72  cap 61  fanout 8
    after setup repair     setup wns -0.499 tns -9.0 (slow)  hold wns -0.089 tns -0.2 (fast)  slew 63  cap 57  fanout 8
    after hold repair      setup wns -0.499 tns -9.0 (slow)  hold wns 0.051 tns 0.0 (fast)  slew 63  cap 57  fanout 8
    signal wires removed: 64796
    detailed route 1513 s
    antenna violations after the eco route: 106
    [INFO GRT-0015] Inserted 221 diodes.
    after the antenna round: router violations 0, antenna violations 12
    after                  setup wns -2.142 tns -777.7 (slow)  hold wns 0.012 tns 0.0 (fast)  slew 163  cap 130  fanout 25
    stage 3038 s

Router violations after each pass of the whole route: 36,013, 6,500, 5,556, then 0 after the ninth pass; after the
antenna round's diodes: 0. The route of the whole design converges as the route stage does.

The repair does not hold through the new route: setup goes from -0.499 ns (estimate after repair) to -2.142 ns
(extracted after the route). Two causes are seen in the reports:

- design repair left long two-pin nets unbuffered. ``g_slice[0].u_slice/_3694_`` (sg13g2_nand3_1 at x 897.6 um)
  drives ``_3698_`` (x 1,809.1 um) over 914 um of wire, with 3.97 ns of slew after the stage and 3.52 ns before it.
  In a separate session on the stage's output, ``repair_design`` with global-route estimates stopped on RSZ-0074
  (a global route that reaches 1 of 2 pins); with placement estimates it buffered 400 nets (167 buffers) and took
  the slew at ``_3694_/Y`` from 3.97 ns to 0.97 ns;
- the nets that the repair changed are judged on estimates, while the route of the whole design gives every
  net new wires; the worst path after the stage (u_lock/slot_stripe[110] to u_parity_ctrl/c2_p_fresh_q) read
  -2.457 ns in the sign-off run of route_27.

Fixes (commit 3ce1580): repairs on placement estimates for the changed nets; a second repair round on the
extracted wires of the new route, in the same session, with an incremental route, before the antenna round.

eco_30: the ECO stage with two repair rounds
--------------------------------------------

``make eco`` of commit 3ce1580 on the routed database of route_27, at 14 threads. A clean clone of commit 9940b0b,
built with ``make all`` in a build folder of its own, wrote a ``7_route.odb`` equal byte for byte to route_27's
(md5 ac98566f82281e3132eb9193f8e4b0a7), so this stage's input is what a clean checkout builds.

Tool lines (``build/pnr/reports/eco_summary.txt``)::

    before                 setup wns -3.052 tns -1444.3 (slow)  hold wns -0.038 tns -0.1 (fast)  slew 244  cap 159  fanout 37
    round 1 design repair  setup wns -3.364 tns -2750.7 (slow)  hold wns -0.087 tns -0.2 (fast)  slew 49  cap 50  fanout 8
    round 1 setup repair   setup wns -0.468 tns -9.1 (slow)  hold wns -0.087 tns -0.2 (fast)  slew 39  cap 45  fanout 8
    round 1 hold repair    setup wns -0.468 tns -9.1 (slow)  hold wns 0.051 tns 0.0 (fast)  slew 39  cap 45  fanout 8
    round 1 router violations 0
    round 2 before         setup wns -3.395 tns -975.6 (slow)  hold wns -0.028 tns -0.0 (fast)  slew 147  cap 120  fanout 8
    round 2 design repair  setup wns -3.395 tns -919.8 (slow)  hold wns -0.028 tns -0.0 (fast)  slew 79  cap 90  fanout 8
    round 2 setup repair   setup wns -0.727 tns -45.0 (slow)  hold wns -0.030 tns -0.0 (fast)  slew 64  cap 87  fanout 8
    round 2 hold repair    setup wns -0.727 tns -45.0 (slow)  hold wns 0.050 tns 0.0 (fast)  slew 64  cap 87  fanout 8
    round 2 router violations 0
    after                  setup wns -2.320 tns -485.0 (slow)  hold wns -0.003 tns -0.0 (fast)  slew 71  cap 79  fanout 22
    antenna violations 15
    stage 3950 s

=======================  ===============================================  =============================================
Step                     Round 1                                          Round 2
=======================  ===============================================  =============================================
design repair            208 buffers in 408 nets, 73 cells resized        68 buffers in 365 nets, 32 cells resized
setup repair             146 buffers, 706 cells resized                   215 buffers, 688 cells resized
hold repair              28 buffers                                       7 buffers
new or resized cells     1,004                                            905
route                    whole design (64,570 wires removed), 1,659 s;    incremental in the session, 1,027 s;
                         37,100, 6,682, 5,905, 110, 19, 1, 0              25,263, 4,019, 3,307, 173, 12, 12, 0
=======================  ===============================================  =============================================

The antenna round inserted 221 diodes; its route went 7,512, 566, 443, 6, 0, and 15 antenna nets are left.

With placement estimates for the changed nets, design repair leaves 49 slew pins in round 1 against 72 with
global-route estimates (eco_28). The stage ends at -2.320 ns (TNS -485.0 ns) against -2.142 ns (TNS -777.7 ns) with
one round (eco_29): the total is lower, the worst path is not.

Both rounds lose most of their gain in the route that follows: -0.468 ns estimated after round 1 reads -3.395 ns
on the extracted wires of the new route, and -0.727 ns after round 2 reads -2.320 ns after its incremental route.
The worst paths after the stage are u_lock/last_error_host_q to u_lock/log_stripe_q[21] (-2.320 ns, through
u_lock/_17333_, a sg13g2_a221oi_1 with 3.42 ns of slew that both design repairs left) and
u_hi_ingress/u_skid/head_ptr_n_q[3] to u_beat_arb (-2.254 ns on drive_slot_q[0], 20 endpoints of u_beat_arb and
u_dr_ingress). These are paths between units that sit far apart; the repair estimates their new nets from
placement, which the routed wires exceed. Slew is left at the SRAM input pins (limit 0.6 ns): the A_BM bits 25 to
27 of the tag macros and BIST address pins of slice 3.

Not done here: a change at the cause, which is the RTL of those two path groups (register the skid buffer's head
state and the error-log source selection where they are used) and their placement.
