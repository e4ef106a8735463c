Implementation flow
===================

The flow is ORFS synthesis followed by the project's own OpenROAD stages.
Each stage reads the database of the stage before it and writes its own under ``build/pnr``.
``flow/scripts/run_stage.py`` runs a stage only when the content of its inputs or its command line has changed.
``make gds THREADS=8`` runs every stage; ``make signoff`` runs the sign-off on the result.

Stages
------

==============  ==============================  ==============================  ==========================================
Target          Script                          Database written                Work
==============  ==============================  ==============================  ==========================================
``synth``       ORFS ``synth``                  ``1_2_yosys.v``                 Yosys with slang, hierarchy kept, ABC
                                                                                area script at 8.333 ns
``floorplan``   ``floorplan.tcl``               ``2_1_floorplan.odb``           outline, rows, tracks; every flop swapped
                                                                                to its scan twin (``scan.tcl``)
                ``macros.tcl``                  ``2_2_macros.odb``              four bit slices and two tag pairs, keep-out
                                                                                areas, channel density caps
                ``pins.tcl``                    ``2_floorplan.odb``             pins by edge
``pdn``         ``pdn.tcl``                     ``3_pdn.odb``                   Metal1 rails, TopMetal1 straps, Metal5
                                                                                straps over the macros, tap buses and taps
``place``       ``place.tcl``                   ``4_place.odb``                 global placement, scan chains by placement,
                                                                                tie cells by placement (``ties.tcl``),
                                                                                port buffers, electrical repair, detailed
                                                                                placement, setup repair
``spares``      ``spares.tcl``                  ``4_1_spares.odb``              spare cell groups on a grid
``cts``         ``cts.tcl``                     ``5_1_tree.odb``,               register trees, macro branch, clock gate
                                                ``5_2_balanced.odb``            balance, macro lead, ctl_clk match
                ``cts_repair.tcl``              ``5_cts.odb``                   SDC read again after the tree, setup repair
                                                                                at the slow corner, hold repair at the fast
                                                                                corner
``grt``         ``grt.tcl``                     ``6_grt.odb``                   global route; electrical, setup and hold
                                                                                repair on its parasitics; antenna repair,
                                                                                decap
``route``       ``route.tcl``                   ``7_route.odb``                 detailed route, antenna check and repair
``final``       ``final.tcl``                   ``8_final.odb``, DEF, Verilog   plain fill, metal fill without TopMetal2
``gds``         ``gds.sh``                      ``8_final.gds``                 KLayout stream-out with the cell and SRAM
                                                                                layouts
==============  ==============================  ==============================  ==========================================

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

Clock tree
----------

``flow/scripts/cts.tcl`` builds the trees in these steps.

1. The 40 clock pins of the 12 macros (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) leave ``core_clk`` for a
   net of their own before the tree is built.
2. The tree builder builds the register trees of every net from the clock ports through the unit clock gates, in
   clusters of at most 8 sinks (the kit's fanout limit of 8 binds clock nets too), with a buffer every 100 um.
3. The macro branch is built by the script: one ``sg13g2_buf_8`` beside each macro's clock pins, an east and a west
   group buffer, a trunk buffer at the ``core_clk`` port, and ``sg13g2_buf_16`` repeaters every 300 um along the legs.
4. Delay cells go in front of the clock gates whose leaves arrive early, until the leaf mean of every gate of one
   clock is within 0.1 ns of the latest gate.
5. The macro lead (mean register leaf arrival minus the latest macro clock pin arrival, slow corner, placement
   parasitics) is set into the band 1.05 ns to 1.35 ns: delay cells at the root of the register trees raise it,
   delay cells at the root of the macro branch lower it. The target is at least 1.0 ns (design review DR-12).
6. Delay cells at the ``ctl_clk`` port bring the ``ctl_clk`` leaf mean to within 70 ps of the ``core_clk`` leaf mean
   (target 150 ps at the crossing registers).

``build/pnr/reports/cts_arrivals*.txt`` record the leaf arrivals after each step.
``flow/scripts/measure_clock.py`` measures skew, insertion and lead at every corner on any later database.

Spare cells
-----------

``flow/scripts/spares.tcl`` places groups of one scan flop, two NAND2, two NOR2, two inverters, one MUX2 and one
BUF4, with their inputs on a tie-low cell of the group, on a grid.
The grid pitch comes from the target share of 2% of the standard cell area and is at most 200 um, so that no row
point lies more than 141 um from a grid point.
A grid point over a macro or a keep-out area is dropped; one near a row edge moves into the row.
The spares are ``dont_touch`` for every later repair.
Names follow ``spare_GROUP_KIND_INDEX`` (``doc/measurements.rst``).

Tie cells
---------

Synthesis leaves one tie cell for each constant, and every flop without a reset has its ``RESET_B`` on a tie-high
cell.
``flow/scripts/ties.tcl`` splits each tie net after global placement: the loads in one 50 um square share a new tie
cell of the same kind, at most 8 of them (the kit's fanout limit), placed at their centre.
On the layout of commit c910991, 25 tie-high cells drove these pins across the die, with slews up to 35.9 ns at
sign-off.
``repair_tie_fanout`` (one tie cell a load pin) added 6,861 cells and took the placed utilization to 56.32%, over the
56% limit; the split adds 1,435 (37 tie nets, 7,067 loads, commit 5b68bb5).

Routing
-------

Signals use Metal2 to Metal5 (Metal1 for pin access), the grid Metal1 rails, Metal5 and TopMetal1; nothing is drawn on
TopMetal2.
Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5.
After global routing, ``grt.tcl`` repairs slew, capacitance and fanout (``repair_design``), then setup at the slow
corner and hold at the fast corner (margin 0.05 ns) on global-route parasitics; each round is legalized and its nets
routed again incrementally.
``build/pnr/reports/grt_timing_summary.txt`` records the slack after each round.
Antenna repair runs on the global routes and again after detailed routing where violations remain.
Decap cells (``sg13g2_decap_8``, ``sg13g2_decap_4``) fill the free row space before detailed routing; plain fill cells
take the gaps that are narrower than ``sg13g2_decap_4`` after it.
Metal fill follows the platform's density rules without TopMetal2.
