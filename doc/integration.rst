Integration notes
=================

``spc_top`` is handed to the chip as a hard block: a filled GDS, an abstract LEF, gate-level netlists, parasitics and
timing models for three corners, and the functional constraints.
The block routes on Metal1 to TopMetal1.
Its GDS also holds floating TopMetal2 fill over the interior, and no TopMetal2 wire or pin.
Its supplies enter at five tap points per rail on TopMetal1, under two strips along the north and south edges that are
kept free of TopMetal2 for the chip's straps.
Its clocks are propagated through trees of its own.

The views are written by ``make views`` into ``build/views`` from the final database ``build/pnr/8_final.odb`` and the
filled GDS ``build/pnr/8_final.gds``.
``flow/scripts/views.sh`` runs ``flow/scripts/views.tcl`` in four OpenROAD sessions and copies the GDS, and
``flow/scripts/views_check.py`` then checks the views against each other, against the database and against a flat
timing run of the netlist.

Runs
----

Every figure below names one of these runs.

==============  ================================================================================================
Run             Content
==============  ================================================================================================
eco_clock_4     the final layout: the stages up to the detailed route of commit b47d92b (route_29), the ECO stage
                of commit 8c7020a, the local ECO stage of commit 2861e8b and the clock ECO stage of commit eea4ebc
                (``runs/route.rst``), its whole sign-off run (``runs/signoff_verdict.txt``), its own measurements
                (``runs/measure.txt``) and its views (``make views THREADS=8`` within ``make -k all`` at commit
                599e4f3, ``runs/views.txt``)
eco_local_8     the layout of release 1.0 (commit c595f31): route_29, the ECO stage of commit 8c7020a and the local
                ECO stage of commit 2861e8b, and its whole sign-off run and own measurements, whose figures
                ``runs/route.rst`` and ``runs/runs.csv`` keep
eco_local_6     the layout of release 1.0 before eco_local_8: route_29, the ECO stage of commit 8c7020a and the
                local ECO stage of commit 04d640b, and its whole sign-off run and own measurements, whose figures
                ``runs/route.rst`` and ``runs/runs.csv`` keep
eco_39          the layout of release 1.0 before eco_local_6: route_29 and the ECO stage of commit 8c7020a, and its
                whole sign-off run and own measurements, whose figures ``runs/route.rst`` and ``runs/runs.csv`` keep
eco_35          the layout of release 1.0 before eco_39: the ECO stage of commit a467f1f on route_29, and its whole
                sign-off run and own measurements, whose figures ``runs/route.rst`` and ``runs/runs.csv`` keep
final 50f2d78   the layout of the run of commit 50f2d78 (flow and RTL of bc1d510, route_26): ``8_final.odb`` written
                at 20:54 UTC and the filled ``8_final.gds`` (die 2,608.32 x 1,738.80 um, no router violation, 283
                antenna nets); its views by ``make views THREADS=4`` and their tests by ``make views-test
                THREADS=4``, in ``runs/views.txt``
route_16        the routed database ``7_route.odb`` of the flow of commit f11bc69 (die 2,608.32 x 1,738.80 um,
                637 router and 276 antenna violations left, before the final stage and fill), and the tap report
                ``build/pnr/reports/taps.txt`` of its floorplan
views trial     ``views.sh``, ``views.tcl``, ``views_check.py`` and ``tests/views/run.sh`` of the commit that holds
                these notes, run on a copy of the route_16 database (``IN_GDS=none``, ``--no-gds``, ``THREADS=4``
                for the views and 3 for the check)
views aa04333   ``views.sh`` of commit aa04333 (``THREADS=2``) on the ``8_final.odb`` and ``8_final.gds`` of final
                50f2d78, written to a folder of its own, then ``views_check.py --no-timing`` and
                ``tests/views/run.sh`` (``VIEWS_CHECK_JOBS=2``) on those views
0e1a441         the layout of commit 0e1a441 (die 2,551.68 x 1,701.00 um), its whole sign-off run
                (``runs/signoff_verdict.txt``), its own measurements (``runs/measure.txt``) and views written by an
                earlier ``views.tcl`` without the measured output tables
==============  ================================================================================================

Figures of the views are of the final layout (50f2d78) where marked so; the views trial figures show the output
tables of ``write_timing_model`` against the measured ones.

Views
-----

=====================  ================================================================  ====================
File                   Content                                                           Size, final 50f2d78
=====================  ================================================================  ====================
``spc_top.gds``        final layout with fill, copied from ``build/pnr/8_final.gds``     122.3 MB
``spc_top.lef``        abstract: size, pins, obstructions                                102 KB
``spc_top.v``          netlist without fill and decap cells                              11.4 MB
``spc_top.pg.v``       netlist with ``VDD`` and ``VSS`` and the decap cells              18.4 MB
``spc_top_slow.spef``  parasitics, slow corner (maximum RC)                              82.3 MB
``spc_top_typ.spef``   parasitics, typical corner (nominal RC)                           82.1 MB
``spc_top_fast.spef``  parasitics, fast corner (minimum RC)                              82.4 MB
``spc_top_slow.lib``   timing model, library ``spc_top_slow``                            446 KB
``spc_top_typ.lib``    timing model, library ``spc_top_typ``                             446 KB
``spc_top_fast.lib``   timing model, library ``spc_top_fast``                            446 KB
``spc_top.sdc``        functional constraints of the block                               287 KB
=====================  ================================================================  ====================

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
The kit has SRAM Liberty views at all three corners, so no timing figure in these notes rests on a typical-only SRAM
view.
The fast corner pairs cells at -40 C with SRAM views at -55 C, the nearest that the kit has.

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

Clocks
------

=============  ==========  ========================================  ================================
Clock          Period      Source                                    At the chip
=============  ==========  ========================================  ================================
``core_clk``   8.333 ns    port ``core_clk``                         120 MHz
``ctl_clk``    16.666 ns   port ``ctl_clk``                          ``core_clk`` divided by two
``tck``        100 ns      port ``tck``                              10 MHz, asynchronous to both
=============  ==========  ========================================  ================================

``ctl_clk`` is timed as a clock synchronous to ``core_clk``, with the first rising edges of both at 0 ns.
The chip must deliver the two clocks with every rising edge of ``ctl_clk`` at its port at the same time as a rising
edge of ``core_clk`` at its port, since the paths between them are single-cycle paths without synchronizers
(*Timing constraints*, section Clocks).
The block's own trees match the two insertion delays within 150 ps at the crossing registers
(*Own measurements*, section Clocks), so any skew that the chip adds between the two ports comes straight out of the
setup or hold margin of those paths.
On the final layout (eco_clock_4) the worst crossing pair reads -130.1 ps at the slow corner (``ctl_clk`` earlier),
+94.7 ps at the typical corner and +83.9 ps at the fast corner (``runs/measure.txt``): the clock ECO stage matches
each ``ctl_clk`` crossing register to its ``core_clk`` partners (doc/eco.rst).
Before that stage, on the layout of eco_local_8 (release 1.0), ``ctl_clk`` arrived up to 302.2 ps later
than ``core_clk`` at a crossing pair at the slow corner, and up to 170.9 ps earlier at the typical corner and 212.1 ps
earlier at the fast corner (``runs/measure.txt``); on the layout of eco_local_6 it was 305.5 ps later, 171.0 ps and
212.2 ps earlier, on that of eco_39 302.9 ps later, 172.7 ps and
213.4 ps earlier, on that of eco_35 538.2 ps later, 296.0 ps later and
194.3 ps earlier, on b47d92b (eco_33) 529.2, 287.5 and 207.0 ps, on e03fe60 335.4, 256.5 and 284.1 ps, and on
50f2d78 595.1, 344.0 and 193.8 ps.

``tck`` has no timed relation to the other two clocks.
Every path between ``tck`` and ``core_clk`` or ``ctl_clk`` passes a two-flop synchronizer or carries held data, and is
bounded by ``set_max_delay 8.0 -ignore_clock_latency`` without a hold check.
The chip may run ``tck`` at any phase and at up to 10 MHz.

Insertion delay, from the clock port to the register clock pins, rising edge, in ns (final layout eco_clock_4,
``runs/measure.txt``, ``measure_clock.py`` with the whole sign-off run's parasitics):

=============  ===============  ===============  ===============
Clock          slow, min/mean/  typ, min/mean/   fast, min/mean/
               max              max              max
=============  ===============  ===============  ===============
``core_clk``   2.790 / 3.249 /  1.733 / 2.043 /  1.157 / 1.376 /
               3.694            2.360            1.613
``ctl_clk``    2.844 / 3.110 /  1.747 / 1.956 /  1.173 / 1.325 /
               3.469            2.182            1.479
``tck``        1.229 / 1.271 /  0.788 / 0.813 /  0.535 / 0.548 /
               1.289            0.824            0.559
=============  ===============  ===============  ===============

The 12 macros hang on early ``core_clk`` branches; their clock pins see 1.654 to 2.204 ns at the slow corner, 1.028
to 1.434 ns at typical and 0.688 to 1.003 ns at fast on the final layout (eco_clock_4).
The models give them as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock port, the earliest and
latest arrival at the clock's sinks, macros included.
Final layout (eco_clock_4, ``make views``, ``runs/views.txt``), rising edge, in ns:

=============  ===============  ===============  ===============
Clock          slow, min/max    typ, min/max     fast, min/max
=============  ===============  ===============  ===============
``core_clk``   1.269 / 3.328    0.805 / 2.090    0.547 / 1.368
``ctl_clk``    2.678 / 3.316    1.644 / 2.059    1.100 / 1.364
``tck``        0.997 / 1.054    0.641 / 0.674    0.428 / 0.449
=============  ===============  ===============  ===============

``tck`` also has a negative-unate clock tree path of 1.069 ns (slow), 0.689 ns (typ) and 0.456 ns (fast), from the
falling-edge flop that drives ``tdo``.
``views_check.py`` lists these arcs and does not compare them, since its flat run gives no insertion delay per port.

Port budgets
------------

The budgets are set in ``flow/spc_clocks.tcl`` as input and output delays against the mean clock arrival at the
block's registers (*Timing constraints*, section Port budgets).
The chip must keep its side of each path within the budget.
Every minimum delay is 0 ns, so each port also keeps a hold check against data that changes at the clock edge.

=============================  ================  ==================  ===================  ===================
Ports                          Mode              Clock               Input delay, max     Output delay, max
=============================  ================  ==================  ===================  ===================
``hi_*`` (host ingress)        func, mbist       ``core_clk``        3.3 ns               3.3 ns
``dr_*`` (drive-read)          func, mbist       ``core_clk``        3.8 ns               3.8 ns
``eg_*`` (flush egress)        func, mbist       ``core_clk``        3.8 ns               3.8 ns
``s_axi_*``, ``irq``           func, mbist       ``ctl_clk``         8.3 ns               8.3 ns
``tms``, ``tdi``, ``tdo``      func, mbist       ``tck``             50 ns                25 ns
``tms``, ``tdi``, ``tdo``      shift             ``tck`` at 50 ns    25 ns                12.5 ns
``scan_in[k]``, ``scan_out``   func, mbist       clock of chain k    a fifth of the       a fifth of the
                                                                     period (1.667 ns     period
                                                                     on ``core_clk``)
``scan_in[k]``, ``scan_out``   shift             clock of chain k    10 ns                10 ns
                                                 at 50 ns
=============================  ================  ==================  ===================  ===================

The interface budgets are the same in all three modes, and in ``shift`` they are timed against the 50 ns clocks.
``rst_n`` and ``trst_n`` have no clock budget: each has a maximum delay of 8.0 ns from its port to its first
registers, and no hold check.
``scan_en`` and ``test_mode`` are constants in each mode and carry no budget.

In the block's own sign-off, every input, the clock ports included, is driven by ``sg13g2_buf_4`` and every output
drives 10 fF.
The timing models assume neither.
Their input arcs are computed with an ideal transition at the port and no driving cell, and their output arcs are
tables over the load of the net that the output drives, so the chip's timer applies its own drivers and loads.
The chip's timer adds the capacitance that the model gives for each output pin (the block's own wire and pins behind
the port) to the load of the chip's net.
Each input pin's capacitance in the model is the load that the block puts on the chip's driver.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its own, with only its corner's libraries
and its own SPEF loaded, because a session with several corners gives the fast model the slow corner's
clock-to-output delays.
The session reads ``flow/spc_func.sdc`` from the project root with ``::clock_tree_built`` set to 1, and the clocks
are propagated.

``flow/spc_func.sdc`` drives every input with ``sg13g2_buf_4`` and loads every output with 10 fF.
``write_timing_model`` would count the driving cell into every arc from a port, and OpenSTA has no command that
removes a driving cell, so the session sets the drive cell of every input to none through
``sta::set_drive_cell_cmd`` and sets an input transition of 0.
``write_timing_model`` sets the output loads of the SDC aside itself.

The session reads the SPEF a second time just before ``write_timing_model``.
OpenSTA keeps the reduced parasitics of its first delay calculation, which ran at the 10 fF loads when the SDC found
the mean clock arrivals, and times a later load change on them until the SPEF is read again.
Without the second read each output arc counts the 10 fF load twice, once in the arrival at the port and once in the
table over the chip's load.
On the 0e1a441 layout, with the earlier ``views.tcl``, that made the output arcs 17.7 to 70.7 ps later than the flat netlist.
On the flow's ``gcd`` design, routed, the output arcs were 16.6 to 46.3 ps late without the second read and within
0.5 ps of the flat netlist with it.

The output tables that ``write_timing_model`` writes step the driving cell's own table from the port net's load to
the chip's load.
They leave out the delay of the port net's resistance to the chip's load, and they count the full load on the driver
where the port net shields part of it.
Several output ports are driven from far inside the block.
In the views trial ``eg_drive[0]`` has 288 fF on its port net and 226 ps of wire delay from its buffer to the port at
no load (slow corner), and that wire delay grows by 1.55 ps per fF of chip load.
The table of ``write_timing_model`` put that port 7.1 ps early at 10 fF and 32.6 ps early at 50 fF.
The session therefore replaces the delay and transition tables of every output arc by the port's own latest arrival
and transition, timed without derates at loads of 0, 5, 20, 50, 100 and 200 fF beyond the port net, each time with
the SPEF read again.
The index of each table is the port net's load (the pin's capacitance in the model) plus those loads.
Below 0 fF and above 200 fF the chip's timer extrapolates.

Both sessions stop when a driver with loads has no parasitics in the SPEF (``report_parasitic_annotation``), since
OpenSTA would time its net as bare pin loads.
Drivers whose nets have no load, such as the clock tree's dummy load cells and the unused address ports, have nothing
to extract and are counted only (2,101 in the views trial).

``flow/spc_func.sdc`` sets no clock source latency, which ``write_timing_model`` would add to the clock tree paths.

The models hold no derate.
``write_timing_model`` sets the derates of ``flow/spc_func.sdc`` (0.95 early, 1.05 late on cells and nets) aside
while it computes the arcs, and the check below finds every setup and hold arc equal to a flat run without derates.
The chip must apply on-chip variation to the arcs of ``spc_top`` itself, as it does to its own cells.

A model's output arc holds one figure, the latest arrival after the clock edge.
The chip's hold checks at registers fed by the block's outputs therefore see that latest arrival, not the earliest.
The check below reports the spread between the two per port group (column output spread), and the chip must
cover it in its hold margin at those registers.

The chip must time the block with propagated clocks.
With an ideal clock at the model's clock pin, OpenSTA takes the model's clock tree paths out of its clock-to-output
arcs: in a test instance of the typical model of the views trial (``eg_valid`` alone at 10 fF), the latest arrival
of ``eg_valid`` was 3.776 ns (rise) and 4.159 ns (fall) with a propagated clock and 0.802 ns and 1.185 ns with an
ideal one.

The ``area`` attribute of the cell is the sum of the cells' areas, not the die area, and does not serve floorplanning.

Model against the flat netlist
------------------------------

``views_check.py`` times the written netlist with each corner's SPEF in OpenSTA (``sta``, step ``flat`` of
``views.tcl``, one session per corner), under the conditions of the model: the clocks, case analysis and exceptions
of ``flow/spc_func.sdc``, propagated clocks, no port delay, ideal inputs, no derate and no uncertainty, and an output
load of 10 fF.
For each input and each clock that captures it, launched by that clock, the setup figure is the worst data delay less
the capture clock delay plus the register's setup time, and the hold figure the worst capture clock delay less the
data delay plus the hold time, per data transition.
For each output, the figure is the latest arrival after its launching clock edge.
The model's output tables are read at 10 fF plus the output pin's capacitance, as the chip's timer reads them.
10 fF is not a point of those tables (5 and 20 fF are), so the comparison also covers the interpolation between them.
The flat run is a session of its own on the written netlist, with the SPEF read after the last load change and the
same check of parasitic annotation as the model sessions.

==========================  ==========  ==================================================================
Figure                      Tolerance   Reason
==========================  ==========  ==================================================================
setup, hold, output delay   5 ps,       the model is written by the same timer from the same netlist and
                            both ways   parasitics, so a setup or hold arc differs only by the five
                                        decimals of the Liberty file, and an output arc, timed at the port
                                        at 5 and 20 fF, by the interpolation to 10 fF; 5 ps is a tenth of
                                        the 50 ps hold uncertainty. An early output arc hides setup misses
                                        at the chip and a late one hold misses
==========================  ==========  ==================================================================

An arc that the model has and the flat run does not, or the reverse, fails the check as well.
So does a timing group of any kind but setup, hold, clock-to-output and clock tree path.
The clock tree path arcs are listed with their values and not compared, since the flat run gives no insertion
delay per port.

Final layout (50f2d78), worst figures per port group and corner, in ns (model, flat netlist, largest difference,
and for outputs the largest spread between the latest and the earliest arrival in the flat run):

============  ======  ====  ===============  ===============  ===============  =============  ============
Ports         Figure  Arcs  slow             typ              fast             Largest diff.  Spread, slow
============  ======  ====  ===============  ===============  ===============  =============  ============
host ingress  setup   342   0.798 / 0.798    0.480 / 0.480    0.289 / 0.289    +0.0 ps
host ingress  hold    342   2.430 / 2.430    1.524 / 1.524    1.010 / 1.010    +0.0 ps
host ingress  output  2     5.361 / 5.361    3.294 / 3.294    2.116 / 2.116    +0.0 ps        0.000
drive-read    setup   338   1.177 / 1.177    0.642 / 0.642    0.397 / 0.397    +0.0 ps
drive-read    hold    338   2.162 / 2.162    1.401 / 1.401    0.950 / 0.950    +0.0 ps
drive-read    output  2     7.050 / 7.052    4.310 / 4.310    2.706 / 2.706    -1.5 ps        0.000
flush egress  setup   2     2.270 / 2.270    1.249 / 1.249    0.638 / 0.638    +0.0 ps
flush egress  hold    2     2.009 / 2.009    1.263 / 1.263    0.836 / 0.836    +0.0 ps
flush egress  output  334   7.254 / 7.254    4.452 / 4.453    2.809 / 2.809    -2.3 ps        0.438
AXI4-Lite     setup   122   2.642 / 2.642    1.459 / 1.459    0.781 / 0.781    +0.0 ps
AXI4-Lite     hold    122   2.042 / 2.042    1.309 / 1.309    0.862 / 0.862    +0.0 ps
AXI4-Lite     output  76    6.593 / 6.595    3.920 / 3.920    2.405 / 2.405    -1.8 ps        0.000
JTAG          setup   6     2.510 / 2.510    1.400 / 1.400    0.794 / 0.794    +0.0 ps
JTAG          hold    4     0.059 / 0.059    0.132 / 0.132    0.115 / 0.115    +0.0 ps
JTAG          output  2     4.600 / 4.600    2.888 / 2.888    1.829 / 1.829    -0.3 ps        0.000
scan          setup   16    0.696 / 0.696    0.238 / 0.238    0.038 / 0.038    +0.0 ps
scan          hold    16    2.409 / 2.409    1.529 / 1.529    1.014 / 1.014    +0.0 ps
scan          output  16    5.373 / 5.374    3.223 / 3.223    2.002 / 2.002    -0.9 ps        0.000
reset         setup   2     -2.366 / -2.366  -1.451 / -1.451  -0.970 / -0.970  +0.0 ps
============  ======  ====  ===============  ===============  ===============  =============  ============

On the final layout every setup and hold arc equals the flat run to within 0.05 ps, at every corner, and every
output arc is within 2.3 ps: -2.3 to +1.9 ps (slow), -1.3 to +1.0 ps (typ) and -0.6 to +0.5 ps (fast), over 432
output arcs and 1,652 setup and hold arcs per corner.
``eg_*`` outputs spread up to 0.438 ns (slow) between their earliest and latest arrival, which the chip's hold checks
must cover.
``make views THREADS=4`` took 10.6 minutes: LEF, netlists and SPEF about 2 minutes on four threads, the three models
about 4 minutes in sessions of one thread, three at once, and the check 358 s, its three flat runs at once on one
thread each.

In the views trial (route_16) the output arcs were -1.8 to +1.6 ps (slow) off the flat run with the measured
tables, and -8.5 to +0.1 ps (slow) with the tables of ``write_timing_model`` and the second SPEF read, the worst on
``eg_drive[0]``, which failed the check.

Constraints
-----------

``spc_top.sdc`` is written by ``write_sdc`` from the slow-corner session after ``flow/spc_func.sdc`` has been read,
before the driving cells are removed.
It is the functional mode as the block's sign-off reads it, with the ``-reference_pin`` of each budget resolved to
one register clock pin of the final netlist, so it holds only for that netlist.
The scan-shift and MBIST modes are in ``flow/spc_shift.sdc`` and ``flow/spc_mbist.sdc``, which source
``flow/spc_clocks.tcl`` by its path from the project root.

Resets
------

==========  ==========================  ===========================================================================
Reset       Minimum length              Effect and first access after it
==========  ==========================  ===========================================================================
``rst_n``   8 ``core_clk`` cycles,      Resets everything but the TAP, and discards every update in progress, the
            with both ``core_clk`` and  stripe cache and the error log.
            ``ctl_clk`` running         While it is low, ``hi_ready``, ``dr_ready`` and ``eg_valid`` are low and
                                        the AXI4-Lite port accepts no transfer.
                                        After the release the tag array is initialized for 256 ``core_clk``
                                        cycles with STATUS.INIT_BUSY set; the AXI4-Lite port works during it.
                                        The first host beat can be accepted at the 258th rising ``core_clk``
                                        edge after ``rst_n`` rises.
``trst_n``  2 ``tck`` cycles (or        Resets the TAP only, which then selects IDCODE and clears MBIST_CTRL.
            ``tms`` high for 5 ``tck``  Must be low at power-up.
            cycles)                     A test that runs goes on to its end without DONE, since the reset
                                        withdraws its request; the core neither starts nor ends a test on a
                                        reset of the TAP alone once ``trst_n`` has reset the TAP after
                                        power-up. Without that, a TMS reset can pass Update-DR and start a
                                        test, which runs to its end without DONE (about 11,000 ``core_clk``
                                        cycles with ``hi_ready`` and ``dr_ready`` low).
==========  ==========================  ===========================================================================

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in each of ``core_clk`` and
``ctl_clk``; its 8 cycles cover both synchronizers and the four ``ctl_clk`` edges that the control port needs.
The block has no reset of one clock domain alone apart from ``trst_n``: ``rst_n`` resets the ``core_clk`` and
``ctl_clk`` domains together.
A ``rst_n`` during a self-test ends it without DONE, and the JTAG master then writes START = 0 and START = 1 to run
it again.
The request synchronizer of the self-test needs two ``core_clk`` cycles after the release of ``rst_n`` before a
request counts.
The figures are those of *Specification of the stripe parity cache*, section Resets, and *Interface of the stripe
parity cache*, section Resets.

Supply
------

``VDD`` and ``VSS`` are pins of 15 x 15 um on TopMetal1, five per rail, on tap buses along the north and south edges.
The chip joins them from its TopMetal2 straps through TopVia2.
These ten points are the power sources of the block's static IR drop analysis.
Coordinates are in um from the lower left corner of the die, pin centres of the final layout from
``build/pnr/reports/taps.txt``:

=======  ======  ==========  ===========  ==========================================
Net      Edge    x           y            Pin box (x0 y0 x1 y1)
=======  ======  ==========  ===========  ==========================================
VDD      north   434.720     1,725.520    427.220 1,718.020 442.220 1,733.020
VDD      north   1,304.160   1,725.520    1,296.660 1,718.020 1,311.660 1,733.020
VDD      north   2,173.600   1,725.520    2,166.100 1,718.020 2,181.100 1,733.020
VDD      south   869.440     33.280       861.940 25.780 876.940 40.780
VDD      south   1,738.880   33.280       1,731.380 25.780 1,746.380 40.780
VSS      south   434.720     13.280       427.220 5.780 442.220 20.780
VSS      south   1,304.160   13.280       1,296.660 5.780 1,311.660 20.780
VSS      south   2,173.600   13.280       2,166.100 5.780 2,181.100 20.780
VSS      north   869.440     1,705.520    861.940 1,698.020 876.940 1,713.020
VSS      north   1,738.880   1,705.520    1,731.380 1,698.020 1,746.380 1,713.020
=======  ======  ==========  ===========  ==========================================

Each bus is 15 um high and runs the width of the core; the two buses of an edge are 5 um apart.
South: ``VSS`` at y 5.78 to 20.78 and ``VDD`` at y 25.78 to 40.78.
North: ``VSS`` at y 1,698.02 to 1,713.02 and ``VDD`` at y 1,718.02 to 1,733.02
(*Floorplan, power grid and placement*, section Power grid).

TopMetal2 over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's TopMetal2 straps run along the north and south edges and land on the buses.
Two strips, each from a die edge to the inner edge of its buses, are kept free of TopMetal2 for them:

======  ==================================  ===============================================================
Strip   Extent (route_16 floorplan)         Source
======  ==================================  ===============================================================
south   y 0 to 40.78 um, the die's width    die edge and the top of the ``VDD`` bus, ``taps.txt``
north   y 1,698.02 to 1,738.80 um           bottom of the ``VSS`` bus and the die edge, ``taps.txt``
======  ==================================  ===============================================================

The interior between the strips holds floating TopMetal2 fill (GDS layer 134/22) of 5 x 10 um shapes 3 um apart,
which ``flow/scripts/fill.py`` keeps at least 5 um from each strip and from the die edge, so within y 45.78 to
1,693.02 um on the route_16 floorplan.
``fill.py`` prints the strips it found and the fill count into ``build/pnr/reports/fill.txt``.
On the final layout (50f2d78) it found the south strip at y 0 to 40.78 um and the north strip at y 1,698.02 to
1,738.80 um, and placed 40,950 TopMetal2 fill shapes (45.15% density).

The abstract LEF shows the same split.
``views.tcl`` finds the buses among the TopMetal1 special wires of ``VDD`` and ``VSS`` (lines longer than half the die
width) and adds one TopMetal2 obstruction from the die's west to its east edge, from 5 um above the top of the south
buses to 5 um below the bottom of the north buses, the kit's TM2.bR space taken from its rule table.
On the final layout (50f2d78) that is ``RECT 0.000 45.780 2608.320 1693.020``; on the 0e1a441 layout it was
``RECT 0 45.78 2551.68 1655.22``.
No pin of the LEF is on TopMetal2.
The chip's router therefore keeps TopMetal2 out of the interior and can reach the buses in both strips.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them is wider than 5 um and they run side
by side for more than 50 um.
It holds for the chip's straps when each strap lies within the y extent of the bus it lands on: a strap is then at
most 15 um wide, the two straps of one edge are at least 5 um apart (the space between the buses), and the fill is
at least 5 um beyond the inner strap.
A strap wider than its bus, or one that runs in the 5 um gap between two buses, breaks TM2.bR against its neighbour.
Straps of at most 5 um width are not wide lines and need only the normal TopMetal2 space.
``flow/scripts/check_tm2_br.py GDS`` measures TM2.bR on a GDS, fill included.
It was not run on the final GDS for these notes; on the chip's GDS it is the chip's to run.

IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows a static IR drop of 2% per rail at 1.25 times the power of the peak workload, for block and
chip together.
The specification's limit for the block is 1.6% at the workload's power, measured from the ten tap points.
The drop of the chip's grid up to the taps adds to the block's, so the chip's share of the 2% is what the block's
measured drop leaves.
On the final layout (eco_clock_4) the whole sign-off run found a worst drop of 0.58% (6.95 mV) at 159.5 mW
(``runs/signoff_verdict.txt``, power of run ``test=workload``), as on the layouts of eco_local_8 (6.94 mV at
159.3 mW), eco_local_6 (6.95 mV at
159.2 mW) and eco_39 (159.3 mW); on the layout
of eco_35 it was 0.59% (7.02 mV) at
159.1 mW, on that of b47d92b (eco_33) 0.57% at 155.7 mW with a shorter workload run, and on 50f2d78 0.62% at
172.3 mW, before the tree buffers were sized down.
At 1.25 times that power the block takes about 0.73% of the 2%, which leaves the chip about 1.27%.
These drops are estimates: the 12 SRAM macros enter the analysis only as their abstract views, supply pins and
Liberty power, without their own grid.

The specification limits the supply current density to 70% of the LEF DC limit at 1.25 times the workload's power,
which is 56% at the workload itself.
On the final layout (eco_clock_4), with Metal5 straps of 3 um, ``measure_current.py`` found four segments over 56%,
the worst at 68.95% on a 0.20 um VDD Metal1 segment at x 1,955.4 um, y 61.2 um, and none over 70%
(``runs/measure.txt``), as on the layouts of eco_local_8 (69.00%), eco_local_6 and eco_39; the block misses the limit
at the workload itself (68.90% at the same segment on the layout of eco_35, 66.05% on that of b47d92b).
On the layout of 50f2d78 it found five over 56%, the worst at 79.15%, and on the 0e1a441 layout, with Metal5 straps
of 2 um, four over 56%, the worst at 61.95% on a Via4 cut beside P_3.
These figures are estimates for the same reason as the drop.
Each of the four segments ends at a Metal1 node where the IR solver's segment currents do not add up, and the
solver's Metal1 pin voltages step along one continuous rail, so its Metal1 figures do not measure the rail currents;
the largest Via1 current, whose Metal2 node balances, is 18.3% of a 0.44 um rail's limit (*Own measurements*,
section Supply current density).
``measure_rail_current.py`` measures the rails in their place, from the Via1 currents with their directions found by
Kirchhoff's current law and from the cells' power: on the same run the worst rail current is 45.83% of the limit, on
the VDD rail at y 52.92 um next to the south tap at x 1,738.9 um, and no rail segment is over 56% (*Own
measurements*, section Metal1 rail current).
Rails near the taps also carry current from one strap to the next, and the top should not add load to the rails of
the south and north bands.

Macro activity and power
~~~~~~~~~~~~~~~~~~~~~~~~

The power of the IR and current density figures is that of the bench run ``test=workload`` on the final netlist of
the final layout (eco_clock_4), from the whole sign-off run recorded in ``runs/signoff.csv``.
``flow/scripts/macro_activity.py`` reads that run's activity and power table (*Own measurements*, section Macro
activity and power).
``runs/macro_activity.txt`` holds the output of the same script on the whole sign-off run of the final layout: the
12 macros take 64.013 mW of the block's 159.459 mW (40.14%); on the layout of eco_local_8 they took 64.013 mW of
159.260 mW, on that of eco_local_6 they took 64.013 mW of
159.249 mW, on that of eco_39 64.013 mW of
159.270 mW, on that of eco_35 64.009 mW of
159.109 mW, and on that of b47d92b, with the shorter workload run of the bench before commit c8abba7, 62.820 mW of
155.691 mW.
The activity is averaged over the whole run: 234,519 ns, 28,140 ``core_clk`` cycles at 8.334 ns, 26,684 host beats
and 20,600 egress beats (the bench's count in the run's log), on stripes of 5, 4, 3 and 2 data drives, with a reset
at the end.
Rates are per 1000 ``core_clk`` cycles.
P is the row parity scratch (``u_p_ram``) and D the diagonal scratch (``u_q_ram``), each macro k holding beat bits
32k+31 to 32k.
An access is a cycle with ``A_MEN`` or ``B_MEN`` high; the toggles are those of that pin.
Power is at the typical corner (``typ_1p20V_25C``).

======================================  ==========  =================  ================  ==========  ===========
Instance                                Use         Port A             Port B            ``MEN``     Power,
                                                                                         toggles,    estimate
                                                                                         A / B
======================================  ==========  =================  ================  ==========  ===========
``g_slice[0].u_slice/u_p_ram/u_macro``  P, k = 0    774.1 reads        952.5 writes      54.3 / 2.6  5.702 mW
``g_slice[1].u_slice/u_p_ram/u_macro``  P, k = 1    774.1 reads        952.5 writes      54.3 / 2.6  5.692 mW
``g_slice[2].u_slice/u_p_ram/u_macro``  P, k = 2    774.1 reads        952.5 writes      54.3 / 2.6  5.689 mW
``g_slice[3].u_slice/u_p_ram/u_macro``  P, k = 3    774.1 reads        952.5 writes      54.3 / 2.6  5.689 mW
``g_slice[0].u_slice/u_q_ram/u_macro``  D, k = 0    863.7 reads        952.5 writes      46.3 / 2.7  8.020 mW
``g_slice[1].u_slice/u_q_ram/u_macro``  D, k = 1    863.7 reads        952.5 writes      46.3 / 2.7  8.013 mW
``g_slice[2].u_slice/u_q_ram/u_macro``  D, k = 2    863.7 reads        952.5 writes      46.3 / 2.7  8.023 mW
``g_slice[3].u_slice/u_q_ram/u_macro``  D, k = 3    863.7 reads        952.5 writes      46.3 / 2.7  8.021 mW
``u_tag/g_way[0].u_tag_ram/u_macro``    tag way 0   377.2 accesses     none              430.7       2.244 mW
``u_tag/g_way[1].u_tag_ram/u_macro``    tag way 1   377.1 accesses     none              430.3       2.242 mW
``u_tag/g_way[2].u_tag_ram/u_macro``    tag way 2   377.0 accesses     none              423.1       2.338 mW
``u_tag/g_way[3].u_tag_ram/u_macro``    tag way 3   377.0 accesses     none              424.9       2.340 mW
======================================  ==========  =================  ================  ==========  ===========

The 12 macros take 64.013 mW of the block's 159.459 mW (40.14%): 22.772 mW in the P scratch, 32.077 mW in the D
scratch and 9.164 mW in the tag ways (final layout eco_clock_4, ``runs/macro_activity.txt``).
The activity of the tag ports does not give the split between reads and writes.

Against the architecture plan, section 5 (Budgets):

- Each scratch macro takes 952.5 writes per 1000 cycles; the run carries 948.3 host beats per 1000 cycles (26,684
  in 28,140 cycles).
- P reads are 774.1 per 1000 cycles, 65.0 per 80 writes, against 64 per 80 in a full stripe plus the flush
  reads of P words that egress could not take.
- D reads are 863.7 per 1000 cycles, 72.5 per 80 writes, against 76 per 80 in the drive-major and row-major
  orders of a full stripe.
- A scratch macro takes 1,726.7 (P) and 1,816.2 (D) accesses per 1000 cycles, below the two accesses a cycle on which
  the plan's estimate of about 80 mW for the 8 scratch macros rests; they take 54.845 mW.
- A tag way takes 377.0 to 377.2 accesses per 1000 cycles, within the bound of 2 in 4 cycles (500 per 1000).
  The tag port also carries the initialization after reset and the state writes, besides the read and write of
  each burst.
  The 4 tag ways take 9.164 mW, against about 10 mW in the plan.

The macro power figures are estimates.
The power check computes them from the kit's typical SRAM Liberty alone, so no slow or fast figure exists.
It weights each state of a macro's clock-pin internal power by the product of the duties of the state's pins, as
if they were independent, while ``A_MEN`` and ``A_REN`` of a scratch macro are driven from one signal.
The same Liberty clock-pin energies, applied to the counted accesses, give 68.211 to 70.709 mW for the clock pins
of the 12 macros alone, 4.2 to 6.7 mW above the power check's 64.009 mW; the range comes from the unknown split
of the tag accesses.
The IR drop and current density figures above rest on the power check's 159.1 mW.
The activity comes from a simulation without cell delays, so glitch power is left out.

Layers and pins
---------------

=============  ====================================================================
Layer          Use in the block
=============  ====================================================================
Metal1         cell pins and supply rails
Metal2-Metal5  signal routing; Metal5 also carries the grid straps over the macros
TopMetal1      grid straps over the core, the tap buses and the supply pins
TopMetal2      floating fill over the interior only; no wire and no pin. The strips over the tap buses
               are free for the chip's straps
=============  ====================================================================

The LEF is written with ``write_abstract_lef -bloat_occupied_layers``, which ends the obstructions at the bounding box
of the block's shapes.
``views.tcl`` replaces them by one obstruction over the whole die on each layer that the block uses, Metal1 to
TopMetal1, from the database's die area, so the chip reaches the block only at its pins.
TopMetal2 has the obstruction of the interior described above.
On the final layout (run views aa04333) each of those six obstructions is ``RECT 0.000 0.000 2608.320 1738.800``.
The LEF of run final 50f2d78 was written before this change: its obstructions of Metal1 to TopMetal1 end at the top
of the north macros, y 1,734.94 um, and leave a band of 3.86 um along the north edge open.

Pins of the LEF of the final layout (``VDD`` and ``VSS`` five pins each on TopMetal1, as under Supply):

=======  ==========  ====  ======================================================================
Edge     Layer       Pins  Ports
=======  ==========  ====  ======================================================================
west     Metal3      172   ``hi_*``
east     Metal3      339   ``dr_*``, ``eg_*``
south    Metal2      133   ``s_axi_*``, ``irq``, clocks, resets, JTAG, ``scan_*``, ``test_mode``
=======  ==========  ====  ======================================================================

The pin ranges of each group are in *Floorplan, power grid and placement*, section Pins.

Test
----

In functional use ``scan_en`` and ``test_mode`` are held at 0.

Scan
~~~~

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and every scan clock at 50 ns (20 MHz), over eight chains from
``scan_in[i]`` to ``scan_out[i]`` (*Scan*, section Chains):

=====  ==========  ============================================================
Chain  Clock       Flops (final layout eco_clock_4, ``runs/scan_final.txt``)
=====  ==========  ============================================================
0-5    core_clk    1,341 in chains 0 and 1 and 1,340 in 2 to 5, core flops west
                   to east
6      ctl_clk     154, control registers and the ``ctl_clk`` reset synchronizer
7      tck         436, the TAP, one of them on the falling edge
=====  ==========  ============================================================

``test_mode`` selects ``rst_n`` in place of the reset synchronizer outputs, and ``scan_en`` opens every clock gate and
holds every macro disabled.
The tester drives ``scan_in`` and samples ``scan_out`` in the low phase of the clock.

JTAG and memory self-test
~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP has a 4-bit instruction register (*Interface of the stripe parity cache*, section Memory built-in
self-test).

========  ==========  ====  =================================================
Code      Name        Bits  Data register
========  ==========  ====  =================================================
4'b0001   IDCODE      32    0x1005_C001, selected after ``trst_n``
4'b1111   BYPASS      1     bypass; also every unlisted code
4'b1000   MBIST_CTRL  4     [0] START, [1] FAIL_INJECT
4'b1001   MBIST_STAT  204   [0] DONE, [1] BUSY, [2] PASS, [3] REFUSED,
                            [23:4] fail flag per macro port,
                            [203:24] first failing address per port
========  ==========  ====  =================================================

A self-test runs as follows.

1. The master writes MBIST_CTRL with START = 1 (FAIL_INJECT = 1 makes every port fail at address 3).
2. The block stops accepting host and drive-read beats and drains its beat pipeline.
3. The master reads MBIST_STAT until DONE is 1. A test takes about 11,000 ``core_clk`` cycles.
4. The master reads the outcome, then writes START = 0, which clears DONE.

=========  ===============================  ===================================================================
Outcome    MBIST_STAT                       Meaning
=========  ===============================  ===================================================================
pass       DONE 1, PASS 1, REFUSED 0        March C- found no fault on any port of the 12 macros; the tag
                                            array is initialized and traffic resumes
fail       DONE 1, PASS 0, REFUSED 0        at least one port failed; its flag is set and its first failing
                                            address is in bits 24 + 9n (port n); the tag array is
                                            initialized
refused    DONE 1, REFUSED 1                a lock entry was in use or egress held a beat after the drain;
                                            nothing was tested and traffic resumes
=========  ===============================  ===================================================================

Spare cells and engineering changes
-----------------------------------

The block holds spare groups of one scan flop, two NAND2, two NOR2, two inverters, one MUX2 and one BUF4, with their
inputs tied, so that no row point lies more than 150 um from a group.
On the final layout (eco_clock_4) there are 189 groups (1,890 cells, 2.283% of the cell area, farthest row point
102.33 um; ``runs/measure.txt``).
A logic change to the finished layout is made as a metal-only ECO through these spares with
``flow/scripts/eco_metal.tcl`` and ``make eco-metal``, which keeps every base layer unchanged
(*Engineering changes*, section Metal-only ECO).
After such a change the views must be written again with ``make views``, since the netlists, parasitics and models
change with it.

Checks
------

``flow/scripts/views_check.py FOLDER --odb DATABASE`` fails (exit 1) when a view is missing or empty, when the LEF has
no ``MACRO spc_top``, a ``SIZE`` more than 0.01 um off the database die, or lacks a netlist port, when the netlist
lacks a LEF pin, when a timing model lacks a netlist port or its library name, cell name, nominal voltage or
temperature does not match its file's corner, and when a SPEF lacks the ``*D_NET`` of a port's net.
On TopMetal2 it fails when a LEF pin has a TopMetal2 shape, when the LEF has no TopMetal2 obstruction, when one reaches
into a strip or its 5 um clearance, and when none covers the interior; the die and the bus edges come from the
database, the clearance from the kit's rule table.
On each of Metal1 to TopMetal1 it fails when the LEF's obstructions together leave any part of the die uncovered, at
an edge or inside, down to one database unit, and names the layer, the uncovered area and its rectangles.
It also fails on a line of the LEF's obstructions that it cannot parse.
Then it compares the models with the flat netlist as above and fails on an arc beyond the tolerance, an arc without
a counterpart, a timing group that it does not compare, and a flat run that stops on a driver without parasitics.
A port that reaches no cell pin has no net to extract, and the check lists it as a note.
It fails with exit 1 when it cannot run (a missing file, an OpenROAD or OpenSTA session that fails).
``--no-gds`` leaves the GDS out, for a test database, and ``--no-timing`` leaves the flat comparison out.
The flat tables are kept in ``FOLDER/flat`` (``--flat-dir``) under a key of the netlist's and SPEF's paths, sizes
and times and of the contents of ``views.tcl``, ``common.tcl`` and the constraints, and are used again while those
are unchanged.
``--jobs`` times that many corners at once, one thread each; its default is ``THREADS``, at most 3.

``tests/views/run.sh`` runs the check on the written views and on broken copies, and fails unless each case gives its
expected exit code and message.
Final layout (50f2d78), ``make views-test THREADS=4``, 108 s with the flat tables kept, all 12 cases as expected
(the views trial gave the same 12 results).
Run views aa04333 added ``metal3_cut_back`` and gave all 13 cases as expected in 712 s, with the three flat runs
made anew, two at a time:

========================  ============================================================  ========  ==========
Case                      Copy                                                          Expected  Result
========================  ============================================================  ========  ==========
``written``               the views as written                                          pass      pass
``pin_removed``           LEF without ``PIN core_clk``                                  fail      fails
``empty_model``           ``spc_top_typ.lib`` empty                                     fail      fails
``size_off``              LEF ``SIZE`` 0.02 um wider                                    fail      fails
``wrong_library``         ``spc_top_typ.lib`` named ``spc_top_slow``                    fail      fails
``spef_net_missing``      ``spc_top_fast.spef`` without the net of ``core_clk``         fail      fails
``topmetal2_pin``         a TopMetal2 shape in a port of ``VDD``                        fail      fails
``obstruction_on_strip``  the TopMetal2 obstruction taken down to y 0                   fail      fails
``metal3_cut_back``       the Metal3 obstruction 3 um short of the east edge            fail      fails
``arc_edited``            the slow setup arc of ``hi_valid`` (rise) 0.1 ns later        fail      fails
``output_arc_early``      the slow rising output table of ``eg_valid`` 0.1 ns earlier   fail      fails
``arc_type_unknown``      the first setup arc of ``spc_top_typ.lib`` (``dr_last``)      fail      fails
                          made a recovery arc
``spef_unannotated``      ``spc_top_typ.spef`` without the first net that reaches no    fail      fails
                          port (driver ``_18_/Y``)
========================  ============================================================  ========  ==========

Not run
-------

The IR, current-density, clock, scan and spare-cell figures above come from the whole sign-off run and the own
measurements of the final layout (``runs/signoff_verdict.txt``, ``runs/measure.txt``, ``runs/scan_final.txt``);
``check_tm2_br.py`` finds no TM2.bR violation on its filled GDS.
The final layout (eco_clock_4) has no antenna violation at sign-off.
``make views`` wrote and checked the views of the final layout within ``make -k all THREADS=8`` at commit 599e4f3
(``runs/views.txt``); the test cases of the views check (``make views-test``, 13 cases) last ran on the views of
run final 50f2d78 and of run views aa04333, which differ from each other only in the six obstructions of the LEF
(their SPEF files differ in the ``*DATE`` line only).
The removal of fill and decap cells from the netlist was run only on the flow's ``gcd`` design.
No chip-level run has read the LEF or the timing models; the only instance of a model that was timed is the test
instance of ``eg_valid`` named under Timing models, on the views trial.
The clock tree path arcs of the models are not compared with a flat run.
