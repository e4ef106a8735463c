Implementation flow
===================

The flow is ORFS synthesis followed by the project's own OpenROAD stages.
Each stage reads the database of the stage before it and writes its own under ``build/pnr``.
``flow/scripts/run_stage.py`` runs a stage only when the content of its inputs or its command line has changed.
``make gds`` runs every stage from synthesis to the filled GDS, and ``make signoff`` runs the sign-off on the result.
The ECO and local ECO stages are part of this chain, and the metal-only ECO is not (see Engineering changes).

Run records are kept in ``runs/route.rst`` (*Clock tree and routing runs*) and ``runs/runs.csv``, and a figure
below names its record or the commit whose message gives it.

Stages
------

==============  ==============================  ==============================  ==========================================
Target          Script                          Database written                Work
==============  ==============================  ==============================  ==========================================
``synth``       ORFS ``synth``                  ``1_2_yosys.v``                 Yosys with slang, hierarchy kept, ABC
                                                                                area script at 8.333 ns
``floorplan``   ``floorplan.tcl``               ``2_1_floorplan.odb``           held outline, rows, tracks; every flop
                                                                                swapped to its scan twin (``scan.tcl``)
                ``macros.tcl``                  ``2_2_macros.odb``              four bit slices and two tag pairs, keep-out
                                                                                areas, rows cut at least 3.2 um clear of
                                                                                every macro edge, channel density caps
                ``pins.tcl``                    ``2_floorplan.odb``             pins by edge, on the track grid
``pdn``         ``pdn.tcl``                     ``3_pdn.odb``                   Metal1 rails, TopMetal1 straps, Metal5
                                                                                straps over the macros, tap buses and taps
``place``       ``place.tcl``                   ``4_place.odb``                 global placement, scan chains by placement,
                                                                                tie cells by placement (``ties.tcl``),
                                                                                port buffers, electrical repair, detailed
                                                                                placement, setup repair
``spares``      ``spares.tcl``                  ``4_1_spares.odb``              spare cell groups on a grid
``cts``         ``cts.tcl``                     ``5_1_tree.odb``,               register trees, macro branch, clock gate
                                                ``5_2_balanced.odb``            balance, macro lead, ``ctl_clk`` match
                ``cts_repair.tcl``              ``5_cts.odb``                   SDC read again after the tree, reset tree
                                                                                sized by load (``reset_tree.tcl``), two
                                                                                rounds of setup repair, rebuffer chain
                                                                                removal (``buffer_chains.tcl``), hold
                                                                                repair and legalization
``grt``         ``grt.tcl``                     ``6_1_groute.odb``,             global route; electrical, setup and hold
                                                ``6_grt.odb``                   repair on its parasitics; clock trunk nets
                                                                                on a double-spacing rule; decap
``route``       ``route.tcl``                   ``7_route.odb``                 detailed route of up to 24 passes, antenna
                                                                                check, one antenna repair and route round
``eco``         ``eco.tcl``                     ``7_1_eco.odb``                 two rounds of electrical, setup and hold
                                                                                repair on extracted parasitics, a route
                                                                                of the whole design after the first, an
                                                                                incremental route after the second, a
                                                                                final round of local changes, up to
                                                                                three antenna rounds
``eco_local``   ``eco_local.tcl``               ``7_2_eco_local.odb``           two rounds of local changes on the paths
                                                                                within the setup margin, rebuffer cells
                                                                                of one near load taken out first, and on
                                                                                nets over their capacitance limit, each
                                                                                routed in the same session; antenna
                                                                                rounds
``eco_clock``   ``eco_clock.tcl``,              ``7_3_eco_clock.odb``           ctl_clk matched to core_clk at the
                ``eco_common.tcl``                                              crossing registers: the root delay cell
                                                                                to a buffer, root buffers, leaf buffers
                                                                                per register; two routed rounds
``final``       ``final.tcl``                   ``8_final.odb``, DEF, Verilog   plain fill cells in the gaps left by decap
``gds``         ``gds.sh``, ``fill.py``         ``8_stream.gds``,               KLayout stream-out with the cell and SRAM
                                                ``8_final.gds``                 layouts, then Activ, GatPoly and metal fill
                                                                                into the GDS
==============  ==============================  ==============================  ==========================================

The floorplan, macro, pin and grid stages are described in *Floorplan, power grid and placement*.

Thread counts
-------------

The result of an OpenROAD stage can depend on its thread count, so each layout stage runs at a count fixed in the
Makefile, and ``THREADS`` does not change it.
Detailed routing is expected to run alone on the machine, while the other stages leave room for a second run beside
them.

==================  =======  ===============================================================================
Variable            Threads  Stages
==================  =======  ===============================================================================
``PLACE_THREADS``   4        ``floorplan``, ``macros``, ``pins``, ``pdn``, ``place``, ``spares``
``TREE_THREADS``    8        ``cts``, ``cts_repair``, ``grt``, ``final``
``ROUTE_THREADS``   14       ``route``, ``eco``, ``eco_local``, ``eco_metal``
==================  =======  ===============================================================================

``THREADS`` (default 4) still sets the jobs of the ``signoff`` command, the Murphi models, the scan simulations, the
views and the congestion picture.
Before commit 37fe9b2, ``THREADS`` set the thread count of every stage.

Constraints in the flow
-----------------------

Placement repair reads ``flow/spc_func.sdc``.
The clock tree and later stages read ``flow/spc_flow.sdc``: the func clocks with ``scan_en``, ``test_mode`` and the
macros' ``BIST_EN`` left free, so that one session repairs functional, scan-shift and self-test paths.
Sign-off reads one SDC per mode (``flow/spc_func.sdc``, ``flow/spc_shift.sdc``, ``flow/spc_mbist.sdc``).
Port budgets count from the registers' mean clock arrival; the clock stage sets ``::clock_tree_built`` and reads the
SDC again before timing repair, so that the budgets follow the tree.
The clock tree, repair and routing stages load the slow and the fast corner together
(``read_libraries_corners`` in ``flow/scripts/common.tcl``): setup is repaired at the slow corner, hold at the fast
one.
The repair margins of each stage and their derivation are given in *Timing constraints*, section Margins for
routing.

Clock tree
----------

``flow/scripts/cts.tcl`` builds the trees in these steps.

1. The 40 clock pins of the 12 macros (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) leave ``core_clk`` for a
   net of their own before the tree is built.
2. The tree builder builds the register trees of every net from the clock ports through the unit clock gates, in
   clusters of at most 8 sinks (the kit's fanout limit of 8 binds clock nets too), with a buffer every 100 um.
3. Registers that the builder hangs on a branch net instead of a leaf net get a ``sg13g2_buf_8`` leaf buffer per
   group of up to 8 within 60 um, so that they are a leaf level deep like the others.
   Every tree buffer is then sized down to the smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
   ``sg13g2_buf_16`` that keeps the slew at each of its loads under 0.07 ns at the slow corner (``TREE_SLEW``),
   since the builder uses ``sg13g2_buf_16`` everywhere (``runs/route.rst``, tree_28 and tree_29).
4. The macro branch is built by the script: one ``sg13g2_buf_8`` beside each macro's clock pins, an east and a west
   group buffer, a trunk buffer at the ``core_clk`` port, and ``sg13g2_buf_16`` repeaters every 300 um along the legs.
5. Delay cells go in front of the clock gates whose leaves arrive early, until the leaf mean of every gate of one
   clock is within 0.1 ns of the latest gate.
6. The macro lead (mean register leaf arrival minus the latest macro clock pin arrival, slow corner, placement
   parasitics) is set into the band 1.05 ns to 1.35 ns: delay cells at the root of the register trees raise it,
   delay cells at the root of the macro branch lower it. The target is at least 1.0 ns (design review DR-12).
7. Delay cells at the ``ctl_clk`` port bring the ``ctl_clk`` leaf mean to within 70 ps of the ``core_clk`` leaf mean
   at the slow corner (target 150 ps at the crossing registers). The clock ECO stage, after the route, turns them
   into buffers and matches each crossing register at the slow and the fast corner (doc/eco.rst).

``build/pnr/reports/cts_arrivals*.txt`` record the leaf arrivals after each step.
``flow/scripts/measure_clock.py`` measures skew, insertion and lead at every corner on any later database.

Repair after the tree
---------------------

``flow/scripts/cts_repair.tcl`` reads the flow SDC again with the tree in place and works on placement parasitics.

The reset tree is sized first (``size_reset_tree`` in ``flow/scripts/reset_tree.tcl``).
``rst_n`` reaches every ``RESET_B`` pin through its port buffer, the test-mode multiplexer of each reset synchronizer
and the fanout buffers that ``repair_design`` added at placement.
``repair_design`` builds that tree of ``sg13g2_buf_1`` cells.
On the layout of commit 0e1a441 it had eight stages and a delay of 8.6 ns, against the 8.0 ns bound of ``rst_n`` in
``shift``, and setup repair does not reach it while other paths are worse.
Each buffer of the tree is therefore sized by its load, which is the sum of the input pin capacitances plus 0.2 fF per
micrometre of the net's half perimeter.

=================  ==================
Load               Buffer
=================  ==================
up to 30 fF        ``sg13g2_buf_2``
up to 90 fF        ``sg13g2_buf_4``
up to 220 fF       ``sg13g2_buf_8``
over 220 fF        ``sg13g2_buf_16``
=================  ==================

With the sizing, the path from ``rst_n`` to ``RESET_B`` was 2.96 ns against 8.6 ns before (commit 37fe9b2).

Setup and hold are then repaired in two rounds.
Each round repairs setup at every failing endpoint (``-repair_tns 100``) with a margin of 0.2 ns, takes out chains of
rebuffer cells, repairs hold at the fast corner with a margin of 0.1 ns and legalizes with ``detailed_placement``.
The first round runs up to 10 setup passes and may add hold buffers up to 20% of the cells, the second 4 passes and
5%.
The second round is there because legalization moves the cells that repair sized or added, up to 287 um in the dense
west band on a trial (comment in ``cts_repair.tcl``), and loses part of the repair.

``repair_timing`` can string a chain of rebuffer cells on one net and then fail on it.
On a trial of the tree of commit 37fe9b2 such a chain from ``eg_ready`` to ``u_flush/taken_q`` held setup at
-1.416 ns, and with the chains taken out setup was +0.192 ns (TNS 0) and hold +0.101 ns after the second round
(commit 1b02069).
``remove_rebuffer_chains`` in ``flow/scripts/buffer_chains.tcl`` finds every chain of four or more cells whose names
contain ``rebuffer``, moves their loads back onto the chain's input net and deletes the cells.
When it removes any, setup is repaired once more (4 passes) before hold repair.

======================================  =============  =============  ============  ============
Point (run cts_15, commit 1b02069)      Setup WNS, ns  Setup TNS, ns  Hold WNS, ns  Hold TNS, ns
======================================  =============  =============  ============  ============
after the tree                          -0.942         -90.2          -0.690        -69.2
round 1, chains out                     +0.002         0.0            -0.690        -78.3
round 2, legalized                      -0.384         -1.2           +0.100        0.0
======================================  =============  =============  ============  ============

In cts_15 the chain removal found two chains, the longest of 16 cells, and removed 22 cells.
Setup was met before legalization in both rounds and lost again by it, on ``eg_ready`` to the egress counters of
``u_flush`` (*Clock tree and routing runs*, grt_15 and route_15).
``build/pnr/reports/cts_timing_summary.txt`` records the slack after each step.

Spare cells
-----------

``flow/scripts/spares.tcl`` places groups of one scan flop, two NAND2, two NOR2, two inverters, one MUX2 and one
BUF4, with their inputs on a tie-low cell of the group, on a grid.
The grid pitch comes from the target share of 2% of the standard cell area and is at most 200 um, so that no row
point lies more than 141 um from a grid point.
A grid point over a macro or a keep-out area is dropped; one near a row edge moves into the row.
The spares are ``dont_touch`` for every later repair.
Names follow ``spare_GROUP_KIND_INDEX`` (*Own measurements*, section Spare cells).

Tie cells
---------

Synthesis leaves one tie cell for each constant, and every flop without a reset has its ``RESET_B`` on a tie-high
cell.
``flow/scripts/ties.tcl`` splits each tie net after global placement: the loads in one 50 um square share a new tie
cell of the same kind, at most 8 of them (the kit's fanout limit), placed at their centre.
A load is taken at its pin.
Until commit 37fe9b2 it was taken at the centre of its instance, so the tied pins of a macro fell on the macro's
centre and their tie cells on its far side (57 tie nets across overflowing gcell edges, *Clock tree and routing
runs*, grt_attribution).
On the layout of commit c910991, 25 tie-high cells drove these pins across the die, with slews up to 35.9 ns at
sign-off.
``repair_tie_fanout`` (one tie cell a load pin) added 6,861 cells and took the placed utilization to 56.32%, over the
56% limit; the split adds 1,435 (37 tie nets, 7,067 loads, commit 5b68bb5).

Global route
------------

Signals use Metal2 to Metal5 (Metal1 for pin access), the grid Metal1 rails, Metal5 and TopMetal1; no wire is drawn on
TopMetal2.
Global routing holds back 40% of Metal2, 30% of Metal3 and 15% of Metal4 and Metal5, and runs 15 congestion passes.
With 65% and 50% held back, the tree of commit 85378e1 overflowed 777 gcell edges, most of them north-south across
tag way 3 between the lock table and the tag channel, where no vertical signal layer crosses a macro, and the detailed
route stalled at 421 shorts with the macro's obstructions and supply pins (*Clock tree and routing runs*, mend_6).
Over each macro, from one gcell (7.2 um) inside its edges, ``grt.tcl`` puts routing obstructions on Metal2 to
Metal4 (``GRT_MACRO_EDGE_UM``), so that signals cross a macro only on Metal5.
The macro views cover those layers with obstructions and supply pins, but the global route of commit f11bc69 gave
27 nets guides across P1, P2 and Q2, and the detailed route ended on 637 violations on those nets (*Clock tree and
routing runs*, route_16).
A capacity adjustment over the same areas (commit 2df53e5) held for the first global route, but the incremental
routes of the repair round put 18 nets back over P1 and P2 (route_17).
The route is saved as ``6_1_groute.odb`` before the repair round.
After the repair round, a second full global route of the repaired netlist takes the place of the incremental
routes (``GRT_REROUTE``, on by default), before the clock rule is set: the incremental routes of the repair round
keep no detour round a macro, and on commit 7e39d9d they ended the stage on 316 overflowing edges, 19 on each of 18
east header nets across P1 and P2 (grt_18).
The second route has no repair after it: on commit bc1d510 it moved setup from -1.379 ns to -2.474 ns and hold from
-0.018 ns to -0.283 ns at global-route parasitics (grt_26).

After global routing, ``grt.tcl`` repairs slew, capacitance and fanout (``repair_design``), then setup at the slow
corner and hold at the fast corner on global-route parasitics; each step is legalized and its nets routed again
incrementally.
``build/pnr/reports/grt_timing_summary.txt`` records the slack after each step.
Hold repair at this stage is on by default (``GRT_HOLD_REPAIR``, margin 0.05 ns).
On commit 5b68bb5, with 787 overflowing gcell edges, it had not finished its first iteration after 12 minutes and was
turned off (*Clock tree and routing runs*, grt_10).
Without it the sign-off of the layout of commit 0e1a441 read hold -0.227 ns at the fast corner (run route_12 in
``runs/runs.csv``).
On the floorplan of commit 37fe9b2 it took 268 endpoints from -0.304 ns to +0.031 ns within the 616 s of the whole
repair round (commit 0cb9013).

====================================  =============  =============  ============  ============
Point (run grt_15, commit 0cb9013)    Setup WNS, ns  Setup TNS, ns  Hold WNS, ns  Hold TNS, ns
====================================  =============  =============  ============  ============
global route, before repair           -3.718         -586.0         -0.602        -15.8
after setup repair                    -0.858         -28.4          -0.602        -15.8
after hold repair and legalization    -0.857         -28.8          +0.047        0.0
====================================  =============  =============  ============  ============

The global route of grt_15 left 3 overflowing gcell edges, against 787 in grt_11 on the outline before commit 37fe9b2.
Setup is not met at the end of the stage.

Antenna repair on the global routes is off by default (``GRT_ANTENNA_ITERATIONS`` 0).
Each round reroutes over a thousand nets: on commit d772bb7 the first round inserted 224 diodes and had not ended its
reroute after 16 minutes, and on the floorplan of commit 37fe9b2 the second of three rounds had not ended after
8 minutes (commit 0cb9013).
Antennas are repaired after detailed routing instead.

After the repair, the clock trunk nets get a non-default rule, ``clock_double_spacing``, with twice the layer's
spacing on Metal3 to Metal5 and the normal spacing on Metal1 and Metal2.
A trunk net is a clock net that drives no clock pin of a flop or latch (``sg13g2_sdf*``, ``sg13g2_df*``,
``sg13g2_dll*``, ``sg13g2_dlh*``); 753 of the 2,040 clock nets are trunk nets (commit 0cb9013).
The rule makes the detailed router keep other nets off the trunks, because clock pin slew reached 673 ps at typical
on detoured clock nets of commit 0e1a441.
It is set after the tree's timing repair, which stops on clock nets that carry a rule (ODB-0445).
It is also set after the global route: with the rule on all 2,044 clock nets, the global route of commit 37fe9b2
dropped it from 19 nets in four rounds of 15 passes and had not ended after 35 minutes, and with it on the 753 trunk
nets it started a second round.
The global route therefore does not see the rule, and only the detailed router applies it.

Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) then fill the free row space, and plain fill cells
(``sg13g2_fill_2``, ``sg13g2_fill_1``) take the gaps that decap cannot fill exactly.

Detailed route
--------------

``route.tcl`` runs the detailed router for up to 24 passes (``DRT_ITERATIONS``); the router stops at the first pass
without violations.
With the 787 overflowing gcell edges of grt_11, one pass took 10 to 13 minutes at 8 threads, and from commit 0e1a441
the limit was three passes, which left 5,602 violations (*Clock tree and routing runs*, route_12).
Commit 0cb9013 set the limit to 24 again for the global route of the held outline, which leaves 3 overflowing edges
(grt_15).
The routed database is saved before the antenna round, so that a failure there loses no routing.
With the obstructions over the macros and the second global route, the route of commit bc1d510 ended without a
violation after 6 passes, 27 min at 14 threads (route_26).
The router writes its violation report after every pass (``route_drc.rpt-N.rpt``).

``check_antennas`` then counts the nets over the antenna ratio.
When any remain, one round repairs them (``repair_antennas``, 3 iterations, ratio margin 10%) and routes again, with
the same pass limit (``ROUTE_ANTENNA_ROUND``, on by default).
A round with overflow left took over 16 minutes on commit d772bb7.
On the layout of commit 0e1a441, without the round, 277 nets remained over the ratio.

Fill and stream-out
-------------------

``final.tcl`` places plain fill cells in the row gaps that decap left and writes ``8_final.odb``, its DEF and its
Verilog netlist.
The database carries no metal fill.
Until commit 0bf6182 the final stage ran OpenROAD ``density_fill`` with the platform's rules less TopMetal2, which left
Metal2 to Metal5 at 26% to 33% global density on the layout of commit 0e1a441, under the kit's 35% minimum.

``gds.sh`` streams the final DEF to ``8_stream.gds`` with KLayout, merging the cell and SRAM layouts, and
``flow/scripts/fill.py`` writes the filled ``8_final.gds`` from it.
The fill script reads its shape sizes and spaces from the kit's rule tables (``sg13g2_tech_default.json`` with
``sg13g2_tech_mod.json`` over it), as the kit's DRC deck does.

==============  ===========================================================================================
Layer           Fill
==============  ===========================================================================================
Activ, GatPoly  pairs of an Activ square and a GatPoly bar across it with the GFil.j end cap of 0.18 um,
                placed outside every cell
Metal1          squares of 5 um, then bars of 5 x 2 um and squares of 2 um into the gaps, clear of every
                cell and macro
Metal2 to       as Metal1, clear of the macros on the layers that they use
Metal5
TopMetal1       squares of 10 um, then bars of 5 x 10 um and squares of 5 um
TopMetal2       shapes of 5 x 10 um, in the interior only
==============  ===========================================================================================

TopMetal2 belongs to the chip.
The chip's straps run over the north and south tap buses, so the strips from each die edge to the inner edge of its
buses stay free of TopMetal2, and the fill keeps the TM2.bR space of 5 um to them.
No TopMetal2 fill shape is wider than 5 um, so TM2.bR never applies between fill shapes.
The strips are found as the TopMetal1 bars longer than half the die, and *Integration notes* give their extent.

``fill.py`` prints the fill count and the global density of each layer into ``build/pnr/reports/fill.txt`` and fails
when a layer lies outside the kit's global density limits (*Own measurements*, section Fill).
On the GDS of commit 0e1a441 the kit's density deck reported no marker after this fill: Activ 39.94%, Metal2 to Metal5
37.17% to 49.24% and TopMetal2 45.42% (commit 0bf6182).

Engineering changes
-------------------

Two ECO flows run on the layout and are described in *Engineering changes*.

``make eco`` runs ``flow/scripts/eco.tcl`` on ``7_route.odb`` and writes ``7_1_eco.odb``.
It repairs slew, capacitance, fanout, setup and hold on extracted parasitics in two rounds.
After the first round every signal wire is removed and the whole design is routed again, because a router in a new
session keeps the wires it reads as fixed (``runs/route.rst``, eco_28 and eco_29).
The second round repairs on the extracted wires of that route and routes the changed nets incrementally in the same
session.
``make eco-local`` then runs ``flow/scripts/eco_local.tcl`` on ``7_1_eco.odb`` and the ECO stage's last extraction,
and writes ``7_2_eco_local.odb``, which the clock ECO stage reads.
Its changes are local (rebuffer cells of one near load taken out, stronger drivers and buffers on the paths within
the setup margin, split nets over their capacitance limit), and each of its two rounds routes only the changed nets in
the same session.
``make eco-clock`` then runs ``flow/scripts/eco_clock.tcl`` on ``7_2_eco_local.odb`` and the local ECO stage's last
extraction, and writes ``7_3_eco_clock.odb``, which the final stage reads.
It matches ``ctl_clk`` to ``core_clk`` at the crossing registers at the slow and the fast corner: the root delay cell
becomes a buffer, buffers go in front of it, and buffers go in front of the clock pins of the early registers, in
two rounds, each routed in the same session (doc/eco.rst).
The metal-only ECO is not part of ``make gds``, ``make signoff`` or ``make all``.

``make eco-metal`` applies a gate-level change on spare cells to a copy of the final database in
``build/pnr/eco_metal``, streams it through ``gds.sh`` with the same fill, and compares the base layers of the two GDS
files.
``make eco-test`` runs the base-layer check on good and bad copies of the final GDS.

Runs of this flow
-----------------

The release layout eco_clock_4 comes from the stages of commit b47d92b up to the detailed route (tree_29, route_29),
the ECO stage of commit 8c7020a (eco_39), the local ECO stage of commit 2861e8b (eco_local_8) and the clock ECO stage
of commit eea4ebc; its whole sign-off run (``make -k all THREADS=8`` at commit 599e4f3) is recorded in
``runs/signoff.csv``.
Each figure comes from ``runs/runs.csv`` and ``runs/route.rst``.

=============================  ===========  ====================================================================
Stage                          Record       State
=============================  ===========  ====================================================================
floorplan to place             tree_29      Placed utilization 52.95%.
cts, cts_repair                tree_29      Setup -0.142 ns, hold +0.100 ns on placement estimates; 55.59%
                                            utilization after the tree.
grt, route                     route_29     10 overflowing gcell edges after the second global route; 0 router
                                            violations; 25 antenna nets after the antenna round.
eco                            eco_39       Setup -0.378 ns on the stage's own extraction; 0 antenna nets after
                                            three antenna rounds.
eco_local                      eco_local_8  Setup -0.021 ns on the stage's own extraction; 0 router violations;
                                            0 antenna nets after one antenna round.
eco_clock                      eco_clock_4  ctl_clk minus core_clk at the crossing registers -137.8 ps at slow and
                                            +83.9 ps at fast on the stage's own extraction; setup -0.020 ns; 0
                                            router violations; 0 antenna nets.
final, gds with ``fill.py``    eco_clock_4  Sign-off: setup +0.048 ns at slow, hold +0.048 ns at fast, drc, lvs and
                                            antenna pass, SIGNOFF PASS; TM2.bR 0; utilization 56.66%; ctl_clk
                                            match -130.1, +94.7 and +83.9 ps at slow, typ and fast.
=============================  ===========  ====================================================================
