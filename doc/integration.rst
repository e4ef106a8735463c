Integration notes
=================

``spc_top`` is handed to the chip as a hard block: a filled GDS, an abstract LEF, gate-level netlists, parasitics and
timing models for three corners, and the functional constraints.
The block uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip.
Its supplies enter at five tap points per rail on TopMetal1, and its clocks are propagated through trees of its own.

The views are written by ``make views`` into ``build/views`` from the final database ``build/pnr/8_final.odb``.
``flow/scripts/views.sh`` runs ``flow/scripts/views.tcl`` in four OpenROAD sessions and copies the GDS, and
``flow/scripts/views_check.py`` then checks the views against each other and against the database.

Figures in this document marked *test run* come from one run of ``flow/scripts/views.sh`` on ``5_cts.odb``, the
database of the clock tree stage, with parasitics estimated from placement (``VIEWS_PARASITICS=estimate``) and no GDS
(``IN_GDS=none``).
That database is not routed, its scan chains are not stitched (``scan_in[7:0]`` reach no cell, ``scan_out[7:0]``
share one tied-low net), and the clock tree stage's own report gives it a worst setup slack of -3.035 ns at the slow
corner.
The figures of the final database replace them once it is built.

Views
-----

=====================  ================================================================  =====================
File                   Content                                                           Size, test run
=====================  ================================================================  =====================
``spc_top.gds``        final layout with fill, copied from ``build/pnr/8_final.gds``     not written
``spc_top.lef``        abstract: size, pins, obstructions                                100 KB
``spc_top.v``          netlist without fill and decap cells                              10.7 MB
``spc_top.pg.v``       netlist with ``VDD`` and ``VSS`` and the decap cells              12.6 MB
``spc_top_slow.spef``  parasitics, slow corner (maximum RC)                              49.6 MB
``spc_top_typ.spef``   parasitics, typical corner (nominal RC)                           49.3 MB
``spc_top_fast.spef``  parasitics, fast corner (minimum RC)                              49.7 MB
``spc_top_slow.lib``   timing model, library ``spc_top_slow``                            445 KB
``spc_top_typ.lib``    timing model, library ``spc_top_typ``                             445 KB
``spc_top_fast.lib``   timing model, library ``spc_top_fast``                            445 KB
``spc_top.sdc``        functional constraints of the block                               274 KB
=====================  ================================================================  =====================

The kit has no tap cell, so ``spc_top.v`` omits only ``sg13g2_fill_*`` and ``sg13g2_decap_*``.
``spc_top.pg.v`` is the netlist for the chip's LVS and for power-aware simulation.
It keeps the decap cells because they hold devices, and omits the fill cells, which hold none.

Corners
-------

=======  ==================================  ======================================  ==========  =========  ======
Corner   Cell library                        SRAM libraries                          Wire R      Coupling   Ground
                                                                                                 C          C
=======  ==================================  ======================================  ==========  =========  ======
slow     ``sg13g2_stdcell_slow_1p08V_125C``  ``RM_IHPSG13_*_slow_1p08V_125C``        1.17        1.10       1.15
typ      ``sg13g2_stdcell_typ_1p20V_25C``    ``RM_IHPSG13_*_typ_1p20V_25C``          1.00        1.00       1.00
fast     ``sg13g2_stdcell_fast_1p32V_m40C``  ``RM_IHPSG13_*_fast_1p32V_m55C``        0.83        0.90       0.85
=======  ==================================  ======================================  ==========  =========  ======

The cell libraries are the platform's (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), and the SRAM libraries are the kit's
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``).

Parasitics are extracted by OpenRCX with the platform's rules (``rcx_patterns.rules``), which hold one nominal set.
The slow and fast SPEF files are the same extraction scaled by ``adjust_rc`` with the factors above.
The factors are the median ratios of the kit's maximum and minimum OpenRCX rule sets to its nominal set
(``libs.tech/librelane/openrcx``), taken separately for wire resistance, coupling capacitance and ground capacitance.
``adjust_rc`` scales the extracted values each time, not the values of the previous call.
On a routed test layout (the flow's ``gcd`` design) the slow and fast files held 1.138 and 0.862 times the typical
total capacitance and 1.170 and 0.830 times the typical total resistance (46,776.2 ohm).

The SPEF files carry no via resistance.
On the ``gcd`` layout, cut resistances of 2 ohm (the database's) and of 1,000 ohm per cut gave the same extracted
total resistance.

A database without routed wires has nothing to extract, and the script then stops.
``VIEWS_PARASITICS=estimate`` writes placement estimates instead, from the platform's layer RC scaled by the wire
resistance and ground capacitance factors.
Those are test views only.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with only its corner's libraries
and its own SPEF loaded, because a session with several corners gives the fast model the slow corner's
clock-to-output delays.
The session reads ``flow/spc_func.sdc`` from the project root with ``::clock_tree_built`` set to 1, so the port
budgets count from the mean clock arrival at the registers, and the clocks are propagated.

``flow/spc_func.sdc`` drives every input, the clock ports included, with ``sg13g2_buf_4``.
``write_timing_model`` would count that cell into every arc from a port.
OpenSTA has no command that removes a driving cell, and ``set_input_transition`` does not override one.
The session therefore sets the drive cell of every input to none through ``sta::set_drive_cell_cmd`` and then sets an
input transition of 0.
In the test run at the slow corner this moved the ``core_clk`` clock tree paths by 48.7 ps and the hold constraint of
``dr_last`` by 62.2 ps.
With ``set_input_transition 0`` alone the model was unchanged to the last digit.

``flow/spc_func.sdc`` sets no clock source latency, which ``write_timing_model`` would add to the clock tree paths.

The models keep the derates of ``flow/spc_func.sdc`` (0.95 early, 1.05 late on cells and nets) inside their arcs.
The chip must not derate the arcs of ``spc_top`` a second time.
The ``area`` attribute of the cell (2,371,093.75 in the test run) is not the die area and does not serve floorplanning.

Clocks
------

=============  ==========  ========================================  ================================
Clock          Period      Source                                    At the chip
=============  ==========  ========================================  ================================
``core_clk``   8.333 ns    port ``core_clk``                         120 MHz
``ctl_clk``    16.666 ns   port ``ctl_clk``                          ``core_clk`` divided by two
``tck``        100 ns      port ``tck``                              asynchronous to both
=============  ==========  ========================================  ================================

``ctl_clk`` is timed as a clock synchronous to ``core_clk``, with the first rising edges of both at 0 ns.
The chip must deliver the two clocks with their rising edges aligned at the ports, since the paths between them are
single-cycle paths without synchronizers.

The models give the insertion delay of each clock as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on its
port.
The minimum is the earliest arrival at the clock's sinks and the maximum the latest, with the derates applied.
Test run, rising edge, in ns:

=============  ===========  ===========  ===========  ===========  ===========  ===========
Clock          slow min     slow max     typ min      typ max      fast min     fast max
=============  ===========  ===========  ===========  ===========  ===========  ===========
``core_clk``   1.402        4.021        0.906        2.609        0.612        1.771
``ctl_clk``    3.274        3.550        1.962        2.196        1.245        1.413
``tck``        0.944        1.293        0.617        0.865        0.420        0.595
=============  ===========  ===========  ===========  ===========  ===========  ===========

``tck`` also has a negative-unate clock tree path of 1.228 ns (slow), 0.811 ns (typ) and 0.552 ns (fast), from the
falling-edge flop ``u_tap/tdo``.
The clock port capacitances in the slow model are 0.0164 pF (``core_clk``), 0.0132 pF (``ctl_clk``) and 0.1058 pF
(``tck``).

Port budgets
------------

The budgets are set in ``flow/spc_clocks.tcl`` as input and output delays against the mean clock arrival at the
block's registers.
The chip must keep its side of each path within the budget.
Every minimum delay is 0 ns.

===================================  ==============  ===================  ===================
Ports                                Clock           Input delay, max     Output delay, max
===================================  ==============  ===================  ===================
``hi_*`` (host ingress)              ``core_clk``    3.3 ns               3.3 ns
``dr_*`` (drive-read)                ``core_clk``    3.8 ns               3.8 ns
``eg_*`` (flush egress)              ``core_clk``    3.8 ns               3.8 ns
``s_axi_*``, ``irq``                 ``ctl_clk``     8.3 ns               8.3 ns
``tms``, ``tdi``, ``tdo``            ``tck``         50 ns                25 ns
``scan_in*``, ``scan_out*``          ``core_clk``    1.667 ns             1.667 ns
===================================  ==============  ===================  ===================

``rst_n`` and ``trst_n`` have no clock budget: each has a maximum delay of 8.0 ns from its port, and no hold check.
Outputs are timed with a load of 0.010 pF.
The AXI4-Lite budget is 8.3 ns of the 16.666 ns ``ctl_clk`` period.

Constraints
-----------

``spc_top.sdc`` is written by ``write_sdc`` from the slow-corner session after ``flow/spc_func.sdc`` has been read,
before the driving cells are removed.
It is the functional mode as the block's sign-off reads it, with the ``-reference_pin`` of each budget resolved to
one register clock pin of the final netlist, so it holds only for that netlist.
The scan-shift and MBIST modes are in ``flow/spc_shift.sdc`` and ``flow/spc_mbist.sdc``, which source
``flow/spc_clocks.tcl`` by its path from the project root.

Supply
------

``VDD`` and ``VSS`` are pins of 15 x 15 um on TopMetal1, five per rail, on tap buses along the north and south edges.
The chip joins them from its TopMetal2 straps through TopVia2.
These ten points are the power sources of the block's static IR drop analysis.
Coordinates are in um from the lower left corner of the die (2,551.68 x 1,701.00 um), pin centres from
``build/pnr/reports/taps.txt``:

=======  ======  ==========  ===========
Net      Edge    x           y
=======  ======  ==========  ===========
VDD      north   425.280     1,687.720
VDD      north   1,275.840   1,687.720
VDD      north   2,126.400   1,687.720
VDD      south   850.560     33.280
VDD      south   1,701.120   33.280
VSS      south   425.280     13.280
VSS      south   1,275.840   13.280
VSS      south   2,126.400   13.280
VSS      north   850.560     1,667.720
VSS      north   1,701.120   1,667.720
=======  ======  ==========  ===========

Layers and pins
---------------

=============  ====================================================================
Layer          Use in the block
=============  ====================================================================
Metal1         cell pins and supply rails
Metal2-Metal5  signal routing; Metal5 also carries the grid straps over the macros
TopMetal1      grid straps over the core, the tap buses and the supply pins
TopMetal2      none; it belongs to the chip
=============  ====================================================================

The LEF is written with ``write_abstract_lef -bloat_occupied_layers``.
Each layer that the block uses, Metal1 to TopMetal1, is one obstruction over the block, so the chip routes over it
only on TopMetal2 and reaches the block only at its pins.
In the test run the obstruction spans 0 to 2,551.68 um in x and 0 to 1,697.14 um in y, and the LEF has no TopMetal2
shape.

=======  ==========  ====  ======================================================================
Edge     Layer       Pins  Ports
=======  ==========  ====  ======================================================================
west     Metal3      172   ``hi_*``
east     Metal3      339   ``dr_*``, ``eg_*``
south    Metal2      133   ``s_axi_*``, ``irq``, clocks, resets, JTAG, ``scan_*``, ``test_mode``
=======  ==========  ====  ======================================================================

Pin counts are from the test run.

Test and self-test entry
------------------------

In functional use ``scan_en`` and ``test_mode`` are held at 0.
Scan shift runs with both at 1 at 50 ns on every scan clock, over eight chains from ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 5 on ``core_clk``, chain 6 on ``ctl_clk``, chain 7 on ``tck`` (*Scan*, section Chains).
The tester drives ``scan_in`` and samples ``scan_out`` in the low phase of the clock.

Memory self-test is started from JTAG.
``trst_n`` resets the TAP, which then selects IDCODE (0x1005_C001).
The MBIST_CTRL instruction (4'b1000) writes START, and MBIST_STAT (4'b1001) reads DONE, PASS, REFUSED and the
results per macro port (*Interface of the stripe parity cache*, section Memory built-in self-test).
A test is refused when, after the beat pipeline has drained, a lock entry is in use or egress holds a beat.
A test takes about 11,000 core cycles.

Checks
------

``flow/scripts/views_check.py FOLDER --odb DATABASE`` fails (exit 1) when a view is missing or empty, when the LEF has
no ``MACRO spc_top``, a ``SIZE`` more than 0.01 um off the database die, a TopMetal2 shape, or lacks a netlist port,
when the netlist lacks a LEF pin, when a timing model lacks a netlist port or its library name, cell name, nominal
voltage or temperature does not match its file's corner, and when a SPEF lacks the ``*D_NET`` of a port's net.
A port that reaches no cell pin has no net to extract, and the check lists it as a note.
``--no-gds`` leaves the GDS out, for a test database.

``tests/views/run.sh`` runs the check on the written views and on five broken copies.
Test run on the views of ``5_cts.odb``:

====================  ========================================================  ==========
Case                  Copy                                                      Result
====================  ========================================================  ==========
``written``           the views as written                                      pass
``pin_removed``       LEF without ``PIN core_clk``                              fails, as expected
``empty_model``       ``spc_top_typ.lib`` empty                                 fails, as expected
``size_off``          LEF ``SIZE`` 0.02 um wider                                fails, as expected
``wrong_library``     ``spc_top_typ.lib`` named ``spc_top_slow``                fails, as expected
``spef_net_missing``  ``spc_top_fast.spef`` without the net of ``core_clk``     fails, as expected
====================  ========================================================  ==========

Not run
-------

The views of the final database, the extracted SPEF of ``spc_top`` and the GDS copy have not been written, since the
final database does not exist yet.
The removal of fill and decap cells from the netlist was run only on the flow's ``gcd`` design, because the test
database holds neither.
No chip-level run has read the LEF or the timing models.
