Engineering changes
===================

Two kinds of change are made on a routed database of ``spc_top``.
The ECO stage repairs timing and electrical limits on the routed design before fill, and may move the cells that it
adds or resizes.
A metal-only ECO changes the logic of a finished layout through the spare cells, and leaves every base layer as it
was, so that only metal and via masks are made again.

ECO stage
---------

``flow/scripts/eco.tcl`` reads ``build/pnr/7_route.odb`` and writes ``build/pnr/7_1_eco.odb`` (``make eco``).
The local ECO stage reads ``7_1_eco.odb``, the clock ECO stage reads its output and the final stage reads the clock
ECO stage's, so the three stages are part of every build.
It loads the slow and the fast corner together and reads ``flow/spc_flow.sdc``, as the clock tree, repair and
routing stages do.

The stage runs these steps.

1. Fill and decap cells are removed, and the global route is opened for incremental changes
   (``global_route -start_incremental``).
2. Parasitics are extracted by OpenRCX with the platform's rules (``IHP_rcx_patterns.rules``).
   One extraction is scaled for each corner by ``adjust_rc`` with the factors of the integration notes (slow 1.17,
   1.10, 1.15 and fast 0.83, 0.90, 0.85 for wire resistance, coupling and ground capacitance) and read back per
   corner.
   ``ECO_SPEF_SLOW`` and ``ECO_SPEF_FAST`` name SPEF files to read instead, and must be given together.
3. Chains of four or more ``rebuffer`` cells in series, left by the setup repair of an earlier stage, are taken
   out, and their loads go back to the chain's input net, whose wire is removed.
   This is done once, before the first extraction, so that the net is estimated from its placement and routed
   again.
   Each round then starts with a hold repair at a margin of -5 ns, which changes nothing, and puts the estimator's
   source back to placement (``est::set_parasitics_src``).
   The estimator marks the nets of every cell that changes outside a resizer command, and the next resizer command
   stops with EST-0104 when it finds nets marked; a resizer command ends the marking.
   A resizer command also sets the source to the global route, and the repairs would then build each net's tree
   from a route that can miss a load (RSZ-0074).
   Drivers whose output slew at the slow corner is over 0.6 ns (``ECO_DRIVER_SLEW``) and whose setup slack is
   within the setup margin are made stronger, read on the extracted wires at every output pin of the design.
   A buffer that drives such a net is sized up to ``sg13g2_buf_4``, or to ``sg13g2_buf_8`` for more than four loads
   or a slew over 1.5 ns.
   Any other driver gets a buffer of that size at its own location, which takes every load of the net.
   Macro outputs and clock nets are left as they are.
   The same is done for the driver of every pin over its slew limit at either corner, on any path.
   A net over its capacitance limit is shortened instead, since every cell of the library has the same 0.3 pF
   limit: a buffer that drives an output port from more than 40 um away is moved next to the port, and any other
   driver gets a ``sg13g2_buf_8`` halfway between it and the centre of its loads.
   A macro pin over its slew or capacitance limit, or a macro input over 0.54 ns of slew (``ECO_MACRO_SLEW``, the
   macros' 0.595 ns less 10%), gets a ``sg13g2_buf_4`` just outside the macro's pin edge, one for the listed pins
   of each net on each macro; for a macro output it takes every load of the net, and only when the read path has
   at least 1.0 ns of setup slack.
   A net with more than eight loads that are not antenna diodes gets one ``sg13g2_buf_4`` for each eight loads, at
   their centre.
4. Slew, capacitance and fanout are repaired (``repair_design``), then setup at the slow corner, then hold at the
   fast corner.
   Nets that a repair changes are estimated from their placement, and every other net keeps its extracted
   parasitics.
5. Hold endpoints that ``repair_timing -hold`` leaves get a ``sg13g2_dlygate4sd3_1`` in front of the endpoint pin
   (``insert_buffer``), where their setup slack is at least 1.0 ns.
6. Every cell that is neither new nor resized is locked, and ``detailed_placement`` legalizes the others.
7. The incremental global route is closed, which routes the nets whose pins changed or whose cells were resized or
   moved.
   It writes no congestion report: with ``-congestion_report_file`` the router wrote the report under a name of
   unreadable bytes in the project root and never under the given path.
8. Every signal wire is removed, decap and fill cells take the free row space, and ``detailed_route`` routes the
   whole design again from its guides.
9. A second round repeats steps 1 to 7 on the extracted wires of that route, in the same session, and
   ``detailed_route`` then routes only the nets that the second round changed (``ECO_ROUNDS``, 2).
10. The parasitics are extracted again, and a final round makes local changes only on those wires: the driver,
    net and macro pin changes of step 3, then hold repair with a margin of 0.1 ns (``ECO_FINAL_HOLD_MARGIN``) and
    the delay cells of step 5.
    The new and moved cells are legalized and their nets routed incrementally.
    Setup and design repair are left out of this round, because their changes are estimated from placement.
11. While antenna violations remain, up to three antenna rounds (``ECO_ANTENNA_ROUNDS``) follow in the same session,
    as in the route stage: fill and decap out, ``repair_antennas``, fill and decap back, an incremental global and
    detailed route.
    Their diodes add load to the nets that they touch, which slows those nets, so they follow the final round.
12. The parasitics are extracted once more for the report.

The stage stops with an error when the input database, the constraints, the extraction rules or a named SPEF file
is missing.

The whole design is routed again after the first round because the router of a new session keeps the wires that
it reads from the database as fixed.
On the routed database of run ``route_27``, with the wires of the 4,342 changed nets removed and every other wire
kept, the first router pass left 902,498 violations (most of them shorts of new wires with kept ones), and the
second pass had not brought them down at 30% of the die (``runs/route.rst``, ``eco_28``).
The same router on the same database without any change kept its wires and left 15 violations after its first
pass.
With global-route estimates for the changed nets, design repair left long two-pin nets unbuffered (3.97 ns of slew
on a 914 um net in run ``eco_29``), so the repairs estimate them from placement.
Design repair and setup repair estimate a net from its placement, so they do not see a net that the router has
taken on a detour.
On route_27, ``u_lock/_17333_`` (a ``sg13g2_a221oi_1``) drove 0.164 pF over a 340 um span, with 3.0 ns of slew at its
load, and both repair rounds of run ``eco_31`` left it, which set the worst path of that run (-1.626 ns).
Step 3 reads such drivers on the extracted wires, before the repairs; on route_27 it found 345 of them on the
paths within the setup margin.
Nets to macro pins are the other case that placement estimates miss.
The router reaches a macro pin at the macro's pin edge, so a driver placed on the far side of the macro drives a
wire around it: on route_29, ``load_slew6154`` (``sg13g2_buf_4``) sat 242 um north of ``B_ADDR[4]`` of slice 3's
Q macro, on the far side, and drove 1,745 um of wire (0.40 pF) at 1.76 ns of slew against the macro's 0.595 ns.
A stronger driver does not help such a net, because the wire's resistance sets the slew, and a buffer at the pin
edge does.
Buffer removal is left out of setup repair, because it merges nets that the incremental global route does not yet
hold (GRT-0013 on a net that design repair had just added).

=====================  =======  ==============================================================================
Margin                 Default  Variable and reason
=====================  =======  ==============================================================================
slew                   10%      ``ECO_SLEW_MARGIN``, covers the difference between this extraction and the
                                sign-off one
capacitance            10%      ``ECO_CAP_MARGIN``, as for slew
setup                  0.05 ns  ``ECO_SETUP_MARGIN``, as for slew
hold                   0.05 ns  ``HOLD_MARGIN``, the margin of the clock tree and global route stages
=====================  =======  ==============================================================================

``ECO_TNS_PERCENT`` (100) sets the share of failing setup endpoints that are worked on, ``ECO_SETUP_PASSES`` (10) the
passes of setup repair, and ``DRT_ITERATIONS`` (24) the last router pass, as in the route stage.
The thread count is the one given to OpenROAD (``-threads``).

======================================  ========================================================================
Report (``build/pnr/reports``)          Content
======================================  ========================================================================
``eco_summary.txt``                     setup and hold slack, slew, capacitance and fanout violations after each
                                        step, router violations, run time
``eco_checks_before.rpt``,              slew, capacitance and fanout violators before and after
``eco_checks_after.rpt``
``eco_setup_left_round_N.rpt``          ten worst setup paths at the slow corner after the setup repair of
                                        round N
``eco_timing.rpt``                      ten worst setup paths at the slow corner and hold paths at the fast
                                        corner after the stage
``eco_drc.rpt``, ``eco_drc.rpt-N.rpt``  router violations after the route and after each of its passes
``eco_drc_round2.rpt``                  router violations after the route of round 2
``eco_antenna.rpt``,                    antenna violations after the routes and after antenna round N
``eco_antenna_N.rpt``
``eco_drc_antenna_N.rpt``               router violations after antenna round N
``eco_drc_final.rpt``                   router violations after the final round
======================================  ========================================================================

The extracted SPEF files of each corner, before and after, are kept in ``build/pnr`` (``eco_before_slow.spef`` and
the others).

Local ECO stage
---------------

``flow/scripts/eco_local.tcl`` reads ``build/pnr/7_1_eco.odb`` with the ECO stage's last extraction
(``eco_after_slow.spef`` and ``eco_after_fast.spef``) and writes ``build/pnr/7_2_eco_local.odb`` (``make eco-local``),
which the clock ECO stage reads.
It makes local changes only, so that each route changes few wires and costs little of what the estimate promised.

1. Fill and decap cells are removed, the global route is opened for incremental changes, and the ECO stage's SPEF
   files are read.
2. Every ``rebuffer`` cell (a buffer that an earlier setup repair made) on the worst path to an endpoint within
   0.1 ns of failing setup at the slow corner, whose output drives one load within 30 um
   (``LOCAL_DELAY_BUFFER_DISTANCE``), is taken out with the cells of that kind in series behind it.
   The loads go back to the input net of the first cell, whose wire is removed so that the router routes it again.
   A series stays where the hold slack at its last load is under 0.1 ns a cell plus 0.1 ns.
   The cells are taken out in the database; the nets are then estimated from their placement and the SPEF files
   read again, so that the estimator holds no marked nets and the next resizer command does not stop with EST-0104.
   A merged net keeps the extracted parasitics of its old loads until the next extraction.
   Such a cell drives 3 to 6 fF and shields nothing: the ECO stage's second setup repair left four
   ``sg13g2_buf_1`` in series (``u_lock/rebuffer12252``, ``12248``, ``12247``, ``12236``; 0.51 ns) on the worst path
   of the sign-off run of eco_local_6.
   The driver of every pin over its capacitance limit at either corner then gets its loads split in two halves
   along the longer side of their box, each half driven by a ``sg13g2_buf_8`` at its centre.
3. Every stage of the worst path to each endpoint within 0.1 ns of failing setup at the slow corner
   (``LOCAL_SETUP_MARGIN``) is read on the extracted wires.
   A driver with an output slew over 0.25 ns (``LOCAL_RESIZE_SLEW``) is sized up to the cell of twice the drive
   where the library has one.
   A driver over 0.35 ns (``LOCAL_BUFFER_SLEW``) that is not a buffer gets a ``sg13g2_buf_8`` at its own location
   for all its loads.
   A path load whose input slew is more than 0.2 ns (``LOCAL_WIRE_SLEW``) above its driver's sits at the end of a
   resistive wire and gets a ``sg13g2_buf_8`` halfway between the two.
   Clock nets and macro pins are left as they are.
   Buffers are inserted before any cell is resized, and each pass starts with the hold repair that changes nothing
   (step 3 of the ECO stage), for the reasons given there.
   Up to three passes run (``LOCAL_PASSES``), each on the estimates of the one before.
4. Every cell that is neither new nor resized is locked, ``detailed_placement`` legalizes the others, fill and decap
   go back, the incremental global route is closed, and ``detailed_route`` routes the changed nets in the same
   session.
5. The parasitics are extracted in a session of their own and a second round repeats steps 2 to 4 on them
   (``LOCAL_ROUNDS``, 2); its step 2 reads that extraction.
6. While antenna violations remain, up to three antenna rounds follow, as in the ECO stage.
7. The parasitics are extracted once more for the report.

The ECO stage's driver step reads slews over 0.6 ns only, and left ``u_hi_ingress/u_skid/_1063_`` (a
``sg13g2_mux2_2``, 0.526 ns into 163 fF) and ``u_lock/_18859_`` (a ``sg13g2_nor2_2``, 0.591 ns into 89 fF) on the
worst path of eco_39; the pop of the host skid buffer reached ``u_hi_ingress/u_skid/rebuffer10614`` through
0.29 ns of wire at 0.56 ns of slew.
A router in a new session keeps the wires that it reads.
Without any wire removed, a trial on the database of eco_39 (``runs/route.rst``, eco_local_p1) routed the nets of
14 new and 21 resized cells to no violation in six passes, and its setup after the route was 0.023 ns worse than
its estimate.

On the database of eco_39 the stage of commit 2861e8b (run eco_local_8, ``runs/route.rst``) took 13 rebuffer cells
out before its first round (-0.378 ns to -0.267 ns estimated) and 2 before its second, and ended at -0.021 ns at one
endpoint on its own extraction, with 0 router violations, one antenna round from 4 nets to 0, and 789 um2 of cells
added.
Its first round ended at +0.044 ns estimated and -0.067 ns after its route, its second at -0.017 ns and -0.021 ns.
The whole sign-off run of that layout gives setup +0.048 ns at the slow corner and SIGNOFF PASS
(``runs/signoff_verdict.txt``).
The same stage without the removal (commit 04d640b, run eco_local_6) ended at -0.109 ns on its own extraction and
-0.043 ns in its sign-off run, with the four rebuffer cells in series still on the worst path.
Two other forms were tried.
Setup repair by sizing and pin swaps at the start of each pass estimated +0.048 ns and ended its first route at
-0.465 ns (eco_local_5), because the repair estimates the nets of a resized cell from their placement and a swapped
net no longer fits its extracted wire.
Sizing alone, with the SPEF read again after it, gave -0.113 ns after the first route but -0.287 ns after the
second (eco_local_7).

======================================  ========================================================================
Report (``build/pnr/reports``)          Content
======================================  ========================================================================
``eco_local_summary.txt``               setup and hold slack and cell area after each pass and route, router
                                        and antenna violations, run time
``eco_local_drc_roundN.rpt``            router violations after the route of round N
``eco_local_antenna.rpt``,              antenna violations after the rounds and after antenna round N
``eco_local_antenna_N.rpt``
``eco_local_checks.rpt``                slew and capacitance violators after the stage
``eco_local_timing.rpt``                ten worst setup paths at the slow corner and hold paths at the fast
                                        corner after the stage
======================================  ========================================================================

Clock ECO stage
---------------

``flow/scripts/eco_clock.tcl`` reads ``build/pnr/7_2_eco_local.odb`` with the local ECO stage's last extraction
(``eco_local_after_slow.spef`` and ``eco_local_after_fast.spef``) and writes ``build/pnr/7_3_eco_clock.odb``
(``make eco-clock``), which the final stage reads.
Its procedures for the session, the route, the antenna rounds and the extraction are in
``flow/scripts/eco_common.tcl``.
It matches the ``ctl_clk`` insertion to the ``core_clk`` insertion at the crossing registers, at the slow and the
fast corner, within 120 ps (``CLOCK_MATCH_TARGET``, 0.12 ns), which leaves 30 ps of the specification's 150 ps to
the route and to the typical corner.

The tree stage matches the ``ctl_clk`` register mean to the ``core_clk`` register mean at the slow corner only, with
one ``sg13g2_dlygate4sd1_1`` and two ``sg13g2_buf_2`` at the ``ctl_clk`` port (``flow/scripts/cts.tcl``).
On the layout of eco_local_8 with its sign-off parasitics the delay cell takes 1.161 ns at slow, 0.656 ns at typ and
0.366 ns at fast, 1.77 and 0.56 times its typical delay, while the ``core_clk`` register mean is 1.59 and 0.67 times
its typical value.
The crossing pairs then read +302.2 ps at slow and -212.1 ps at fast (``runs/measure.txt`` of eco_local_8).
The pairs spread by 429 ps at slow, so no root delay meets the limit, but the ``core_clk`` partners of each ``ctl_clk``
crossing register spread by at most 152 ps at slow and 93 ps at fast.

A crossing pair is a ``ctl_clk`` register and a ``core_clk`` register that a timed path joins in either direction,
found as by the measurement script.
A register's latency at a corner is the capture clock delay of the worst hold check at its data pin, read with
``-corner``; the two corners are loaded together.
The window of a ``ctl_clk`` crossing register is the range of its own latency that keeps it within the target of each
of its partners.

1. Fill and decap cells are removed, the global route is opened for incremental changes and the local ECO stage's
   SPEF files are read.
2. Each delay cell between the ``ctl_clk`` port and the tree becomes the ``sg13g2_buf_4`` of its footprint, in place,
   so that the root net keeps its extracted wire and gets a steeper edge.
3. ``sg13g2_buf_2`` cells go in front of it, beside the port, as many as keep every crossing register at or under
   its window's upper end at both corners: one cell gives the step per cell, the count follows from it, and the
   last cell is taken out again while a register is over.
4. A crossing register under its window's lower end at either corner gets a ``sg13g2_buf_1`` in front of its clock
   pin, one a pass for up to four passes; a cell that takes its register over the upper end is taken out again.
5. Where hold slack is under 0.05 ns at either corner (``ECO_CLOCK_HOLD_MARGIN``), hold repair runs with that margin.
6. Every other cell is locked but the root delay cells and the hold buffers (a name whose last part is ``hold``
   and a number, at the top or inside a module), the new cells are legalized, fill goes back and the changed nets are routed in the
   same session; antenna rounds follow while violations remain; the parasitics are extracted in a session of their
   own.
7. A second round (``ECO_CLOCK_ROUNDS``, 2) works on that extraction: root buffers are taken out while a register is
   over its upper end, then the last leaf cell of a register still over, and steps 4 to 6 run again.

Each cell changes the wires of its nets only: the leaf driver net of a register that gets a leaf cell, and the root
nets beside the port, lose their wires and are routed again.
``ECO_CLOCK_PLAN_ONLY=1`` stops the stage before its first hold repair and prints the figures of the changes, for a
probe.

Runs on the database of eco_local_8 (``runs/route.rst``, eco_clock_1 to eco_clock_4; figures on the stage's own
extraction unless marked estimated):

============  ================================  =======================  =======================  ==================
Run           Stage form                        Estimate before the      After the route          Setup, hold (ns)
                                                route, slow / fast (ps)  slow / fast (ps)
============  ================================  =======================  =======================  ==================
eco_clock_1   delay cell taken out, one round   -135.6 / +101.3          +1,291.3 / +500.8        -0.722, -0.369
eco_clock_2   delay cell to buffer, one round   -118.4 / +84.5           stopped after the route  not measured
eco_clock_3   as eco_clock_2                    -118.4 / +84.5           +245.8 / +134.2          -0.020, +0.041
eco_clock_4   two rounds (commit eea4ebc)       -146.2 / +81.5           -137.8 / +83.9           -0.020, +0.048
============  ================================  =======================  =======================  ==================

- eco_clock_1: with the delay cell taken out, the first ``sg13g2_buf_2`` drove the 1,320 um root net, which the
  stage estimated from its placement; routed and extracted, it was 1.3 ns later at slow.
- eco_clock_2: the script was edited while the stage ran, and the session stopped with STA-0341 after its route.
- eco_clock_3: the extracted root chain was 0.25 ns later at slow than its estimate (the ``sg13g2_buf_4`` on the root
  net 0.295 ns for 0.147 ns, each ``sg13g2_buf_2`` 13 ps more), and the leaf cells 117 ps for 96 ps on average.
- eco_clock_4: the second round took 2 of 8 root buffers out and added 78 leaf cells; the stage ends with 6 root
  buffers and 170 leaf cells on 90 registers, 1,375 um2 of cells, 0 router violations and 0 antenna nets, in
  2,233 s at 14 threads.

The whole sign-off run of that layout (``make -k all THREADS=8`` at commit 599e4f3) gives SIGNOFF PASS, setup
+0.048 ns at slow and hold +0.048 ns at fast, and ``make measure`` reads the crossing pairs at -130.1 ps at slow,
+94.7 ps at typ and +83.9 ps at fast (``runs/measure.txt``), within the 150 ps of the specification.
The hold margin left is on ``ctl_clk`` paths into registers with leaf cells (``u_csr/lookup_stripe[17]`` to
``u_csr/inject_bit[0]``), against +0.091 ns on the layout of eco_local_8.
The ``ctl_clk`` skew is 0.625 ns at slow (0.188 ns before), since each crossing register follows its own partners.

======================================  ========================================================================
Report (``build/pnr/reports``)          Content
======================================  ========================================================================
``eco_clock_summary.txt``               match, setup and hold slack and cell area after each step, pass and
                                        route, router and antenna violations, cell counts, run time
``eco_clock_drc_roundN.rpt``            router violations after the route of round N
``eco_clock_roundN_antenna.rpt``        antenna violations after the route of round N, and after its antenna
                                        rounds
``eco_clock_timing.rpt``                ten worst setup paths at the slow corner and hold paths at the fast
                                        corner after the stage
======================================  ========================================================================

Runs on the routed database of route_27
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The records are in ``runs/route.rst``.
Setup is at the slow corner, hold at the fast corner; the stage's figures come from its own extraction and the
sign-off figures from the whole sign-off run on the final layout.

========  =======  ===================================  =================  ================  =====================
Run       Commit   Stage form                           Stage setup, hold  Sign-off setup,   Router violations,
                                                        (ns)               hold (ns)         antenna nets
========  =======  ===================================  =================  ================  =====================
route_27  feda796  no ECO stage                         not run            -3.045, -0.123    0, 21
eco_28    b7a963f  one round, changed nets routed       stopped in route   not run           902,498 after the
                                                                                             first pass
eco_29    9940b0b  one round, whole design routed       -2.142, +0.012     not run           0, 12
eco_30    3ce1580  two rounds, extraction in session    -2.320, -0.003     -1.631, -0.020    0, 15; 19,554
                                                                                             minimum-area at
                                                                                             sign-off
eco_31    e03fe60  two rounds, extraction apart         -1.626, -0.081     -1.596, -0.134    0, 12
eco_32    4d27ac8  slow drivers, hold round after the   -1.008, +0.146     -0.967, +0.107    0, 27
                   antenna round
========  =======  ===================================  =================  ================  =====================

The sign-off figures of route_27 come from a partial run (parasitics, slack, clocks, electrical, antenna).
eco_32 ran a form of the stage in which the hold round followed the antenna round (margin 0.15 ns); its route left
27 antenna nets, so the committed stage runs the hold round first.

Run on the routed database of route_29
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route_29 is the route of the tree of commit b47d92b (``runs/route.rst``, tree_29 and route_29).

========  =======  ===================================  =================  ================  =====================
Run       Commit   Stage form                           Stage setup, hold  Sign-off setup,   Router violations,
                                                        (ns)               hold (ns)         antenna nets
========  =======  ===================================  =================  ================  =====================
eco_33    b47d92b  slow drivers, hold round before the  -0.929, +0.066     -0.872, met       0, 5
                   antenna round
eco_35    a467f1f  slow and violating drivers, macro    -1.066, +0.057     -1.017, met       0, 0
                   pin buffers, nets split, antenna
                   rounds (two needed)
eco_36    6163375  chains out, slow drivers at every    stopped in round   not run           0 after round 1
                   pin, long nets shortened, macro      2 (EST-0104);
                   inputs near the limit                -0.743, -0.003
                                                        after round 1
eco_37    fc4600d  as eco_36, chains out in round 1     stopped in round   not run           0 after round 1
                   only                                 2 (EST-0104);
                                                        -0.744, -0.003
                                                        after round 1
eco_38    trial    as eco_37, a hold repair that        stopped in round   not run           0 after round 1
                   changes nothing at the start of      2 (RSZ-0074);
                   each round                           -0.702, +0.001
                                                        after round 1
eco_39    8c7020a  as eco_38, estimator's source back   -0.378, +0.090     -0.274, met       0, 0 (three
                   to placement after that hold repair                                       antenna rounds)
========  =======  ===================================  =================  ================  =====================

Run on the routed database of route_30
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route_30 is the route of commit 2591af8, whose skid buffers hold the header bits in a head register
(``runs/route.rst``, tree_30 and route_30), built in a clean clone.

========  =======  ===================================  =================  ================  =====================
Run       Commit   Stage form                           Stage setup, hold  Sign-off setup,   Router violations,
                                                        (ns)               hold (ns)         antenna nets
========  =======  ===================================  =================  ================  =====================
eco_34    a467f1f  slow and violating drivers, macro    -1.220, +0.095     -1.211, met       0, 0
                   pin buffers, nets split, three
                   antenna rounds
========  =======  ===================================  =================  ================  =====================

In every run each route takes back most of what the estimates of the repair before it promised (eco_33: -0.131 ns
estimated after round 2, -0.893 ns on the wires of its route).
The path group left after eco_33 runs from the host skid head pointer through the lock check and the arbiter's
grant; on its worst path in eco_32 two chains of five and six ``rebuffer`` cells of setup repair took 0.76 ns and
0.87 ns, and the stage does not take such chains out as the tree stage does (``flow/scripts/buffer_chains.tcl``).
The slew and capacitance violations left at sign-off on the layout of eco_33 were on nets off the setup-critical
paths, which step 3 then did not read; with the steps for every violator, eco_35 leaves 2 slew and 6 capacitance pins
at sign-off (39 and 35 for eco_33), the capacitance ones on port buffers that step 3 sizes up only to
``sg13g2_buf_8``, and its antenna rounds leave no antenna net.
Its setup is 0.145 ns worse than that of eco_33 with the same total (32.7 ns), most of it from the diodes of the
antenna rounds (-0.984 ns before them, -1.066 ns after, at the stage's extraction).

eco_36 and eco_37 ran a form of the stage that takes out chains of four or more ``rebuffer`` cells before the first
extraction, reads slow drivers at every output pin instead of on the worst path of each endpoint, shortens nets over
their capacitance limit (a port buffer moved next to its port, or a buffer halfway on any other net) and buffers
macro inputs within 10% of their slew limit.
On the sign-off parasitics of eco_35 the worst path had lost 1.53 ns in ``u_lock/_19057_`` (a ``sg13g2_nand4_1``
that drove 98 fF at 1.76 ns of slew, never the worst path of its endpoint in any round, so step 3 did not read it)
and 1.4 ns in a chain of twelve ``rebuffer`` cells within 40 um in ``u_beat_arb``.
With that form, setup after the route of round 1 was -0.744 ns with 28.7 ns in all, against -1.317 ns and 94.7 ns
in eco_35, but both runs stopped at the first resizer command of round 2 with EST-0104 (inconsistent parasitics
state), the second one without the chain removal in round 2.
The cause was found by probes on the layout of eco_35 (``runs/route.rst``, eco_38): ``replace_cell`` outside a
resizer command leaves nets marked for the estimator, and the slow-driver step of round 2 sized up a buffer before
its first ``insert_buffer``.
eco_38 started each round with a hold repair that changes nothing, which ends the marking; round 2 then ran its
driver steps and design repair stopped with RSZ-0074, because the hold repair had set the estimator's source to the
global route and the global route of ``u_hi_ingress/u_skid/_0411_`` reaches one of its two loads.
The stage now puts the source back to placement after that hold repair (step 3).
With it, eco_39 ran every round: setup -0.378 ns with 3.2 ns in all after the stage on its own extraction, and
-0.274 ns with 1.884 ns in all (20 endpoints) in the whole sign-off run, against -1.017 ns and 32.7 ns for eco_35;
slew is met and one flop output is over its capacitance limit (307.5 fF against 300 fF).
The stage adds more buffers than that of eco_35: utilization 56.61% against 56.34%.
Each detailed route of the stage costs setup against the estimate of its round: -0.074 ns estimated in round 1 and
-0.702 ns after its route, +0.012 ns estimated in round 2 and -0.364 ns after its route.

Earlier trial runs
~~~~~~~~~~~~~~~~~~

The stage was run twice on a copy of the routed database of run ``route_12`` (commit 0e1a441, ``runs/route.rst``),
at 4 threads with the default margins.
The second run routed the extension-point nets again, placed decap before the route instead of after it, and was
given ``DRT_ITERATIONS=0``.
Both runs gave the same figures up to the route.
Setup is at the slow corner and hold at the fast corner, and the counts are pins that violate their limit at either
corner.

=====================  =============  =============  ============  ============  =====  ====  ======
Point                  Setup WNS, ns  Setup TNS, ns  Hold WNS, ns  Hold TNS, ns  Slew   Cap   Fanout
=====================  =============  =============  ============  ============  =====  ====  ======
before (extracted)     -4.041         -1192.2        -0.178        -2.9          442    220   8
after design repair    -3.659         -706.0         -0.460        -10.2         158    92    8
after setup repair     -2.232         -106.4         -0.460        -10.2         140    84    8
after hold repair      -2.232         -106.3         +0.050        0.0           140    84    8
=====================  =============  =============  ============  ============  =====  ====  ======

The rows after the repairs rest on global-route estimates for the nets that changed, and on the first extraction
for the others.
With the sign-off SPEF of run ``route_12`` read instead, the same session reported setup -4.051 ns (TNS -1091.3 ns),
hold -0.227 ns (TNS -6.4 ns), 439 slew and 218 capacitance violations.
Those SPEF files were extracted from the final database, which carries metal fill, while the stage extracts the
routed database without it.

=====================================  ===================================================================
Step                                   Result
=====================================  ===================================================================
extraction                             72 s and 77 s, 65,010 nets
design repair                          154 buffers in 494 nets, 85 cells resized, 104 s to 123 s
setup repair                           228 buffers, 515 cells resized, 93 s to 109 s, 102 of 1,441
                                       endpoints still failing (worst ``u_lock/tag_result_error``)
hold repair                            170 buffers, 20 s to 22 s, no endpoint left for a delay cell
legalization                           1,040 new or resized cells, largest move 129.2 um
nets routed again                      2,203 changed and 2,469 with extension points, the two sets
                                       overlapping (second run)
=====================================  ===================================================================

The eight fanout violations are the outputs of ``load_slew`` buffers in ``u_tag`` (fanout 16 and 17 against the
kit's limit of 8), which design repair did not split.

Neither run finished its route.
In the first run the router stopped with DRT-1010 after 20% of its first pass (10 min 10 s), and the stage ended
after 29 min in all.
In the second run the router met no DRT-1010, but its first pass counted 238,835 violations at 30% of the die
(19 min), and it was stopped 30 minutes after the route began.
Decap is therefore placed after the route, as in the first run.
The stage in its present form (extension-point nets routed again, decap after the route) has not been run to its
end.
No ``7_1_eco.odb`` was written, so the slack, slew and capacitance after the route are not known.

Metal-only ECO
--------------

``flow/scripts/eco_metal.tcl`` applies a change file to ``build/pnr/8_final.odb`` and writes the changed database,
its DEF and its Verilog netlist into ``build/pnr/eco_metal``.
The change file (``ECO_CHANGE``) is a Tcl file of the commands below.
Each spare that a change takes is the unused spare of its kind nearest to the change.
A spare is unused while every signal input is on a tie cell and its output drives nothing.

==========================================  ==================================================================
Command                                     Change
==========================================  ==================================================================
``eco_insert_inverter NET PATTERN``         an inverter from the spares between ``NET`` and those of its loads
                                            whose instance name matches ``PATTERN``
``eco_take_spare KIND INSTANCE``            takes the unused spare of ``KIND`` (``inv``, ``nand2``, ``nor2``,
                                            ``mux2``, ``buf4``, ``sdff``) nearest to ``INSTANCE``, and returns
                                            its name
``eco_connect INSTANCE PIN NET``            moves a pin onto ``NET``, which is created when it does not exist
==========================================  ==================================================================

A change to a cone of logic takes the spares it needs with ``eco_take_spare`` and wires them with ``eco_connect``.
A spare input that the change does not use stays on its tie cell.

The script runs these steps.

1. The global route is opened for incremental changes and the change file is applied.
   A change that moves no pin stops the script.
2. Fill that the database carries is removed.
   Fill belongs to the streamed GDS (``flow/scripts/fill.py`` in ``flow/scripts/gds.sh``).
3. The database is written as ``8_final_unrouted.odb``, so that a failed route loses no change.
   The incremental global route routes the nets that the change touched, the spares' tie nets included.
4. Every signal wire is removed and ``detailed_route`` routes the whole design again from its guides, for the
   reason given under the ECO stage.
5. The placement of every cell (master, place, orientation and status) is compared with its state before the
   change, and any difference stops the script.

A spare that a change takes loses its ``dont_touch``, which kept it out of repair as a spare.

``make eco-metal`` runs the script, streams the changed database to GDS with ``flow/scripts/gds.sh`` and compares the
base layers of the two GDS files.

Example change
~~~~~~~~~~~~~~

``tests/eco/status_busy.tcl`` inverts bit 2 of ``STATUS`` as read over AXI4-Lite, so that the bit reads as busy
instead of idle.
The net ``idle`` leaves the top-level idle logic and has loads in ``u_csr`` only in the ``STATUS`` read data, so one
spare inverter between the net and those loads makes the change.

The example change was run by ``make eco-metal`` on the final database of run ``eco_30`` (layout of commit 3ce1580,
``runs/route.rst``), at 14 threads, partly beside a whole sign-off run and another ECO stage, and stopped for about
50 minutes in between to leave them the machine.

==========================================  ==================================================================
Item                                        Result
==========================================  ==================================================================
spare taken                                 ``spare_80_inv_1``, 61.4 um from the change
connections                                 ``spare_80_inv_1/A`` on ``idle``, ``spare_80_inv_1/Y`` and
                                            ``u_csr/_1454_/A`` on ``eco_idle_n`` (new)
nets of the change                          ``idle``, ``eco_idle_n``, ``spare_80_low`` (the group's tie net)
signal wires removed                        67,192
router violations after each pass           38,208, 8,224, 7,213, 248, 1, 0
detailed route                              5,574 s (wall time, with the pause)
placement                                   unchanged, 181,206 cells compared
stream and fill of the changed database     every global density within the kit's limits
base-layer check against the final GDS      191 cells compared, 0 differences, PASS
==========================================  ==================================================================

The changed netlist was neither simulated nor timed.
An earlier trial on the final database of run ``route_12`` (commit 0e1a441), with only the changed nets and the
nets with extension points routed again, did not end its route within 30 minutes: its first pass left 9,085
violations against the 5,602 that the input held.

Base-layer check
----------------

::

    python3 flow/scripts/base_layers_check.py REFERENCE.gds CHANGED.gds [--layer-table FILE] [--top CELL]

The base layers are the layers that the kit's layer table (``libs.tech/klayout/tech/sg13g2.lyp``) lists ahead of
Metal1, with every datatype of each.

===========  ==========  ===========  ==========  ===========  ==========
Layer        GDS layer   Layer        GDS layer   Layer        GDS layer
===========  ==========  ===========  ==========  ===========  ==========
Activ        1           nSD          7           nBuLay       32
GatPoly      5           pSD          14          Substrate    40
Cont         6           SalBlock     28          ThickGateOx  44
NWell        31          PolyRes      128         PWell        46
===========  ==========  ===========  ==========  ===========  ==========

The two files are compared cell by cell from the top cell down.
In each cell the base shapes are compared by an exclusive OR of the two regions of each layer, and their labels as
text and place.
The placements of every child cell that holds base shapes, itself or below it, must be the same in name, place,
orientation and array.
Cells that hold no base shapes, such as via cells, are not compared.
A layout whose base geometry is the same after flattening but whose hierarchy differs (a cell renamed or flattened)
fails the check.

The exit code is 0 when the base layers are equal, 1 when they differ and 2 when a file or the layer table cannot be
read, or a file has more than one top cell.

``tests/eco/base_layers.sh REFERENCE.gds [CHANGED.gds]`` runs the check on a GDS file against itself, against
copies written by ``tests/eco/damage_gds.py`` with one cell moved by one site, with one extra Activ box and with one
extra Metal2 box, and on a truncated, an empty and a missing file.

Results of ``tests/eco/base_layers.sh`` with the GDS streamed from run ``route_12``'s final DEF as reference and the
GDS of the example change as second file (14.5 s for the comparison of the two files, 124 MB and 116 MB):

=================  ==============================================  =========
Case               Input                                           Exit code
=================  ==============================================  =========
``same``           the reference against itself                    0
``moved_cell``     one ``sg13g2_xnor2_1`` moved by one site        1
``extra_activ``    one Activ box of 0.3 um x 0.3 um added          1
``metal_only``     one Metal2 box added over a cell                0
``truncated``      the first 100,000 bytes of the reference        2
``empty``          an empty file                                   2
``missing``        no file                                         2
``eco_pair``       the GDS of the example change                   0
=================  ==============================================  =========
