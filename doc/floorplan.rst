Floorplan, power grid and placement
===================================

The block is a 3:2 rectangle with the twelve SRAMs along the data flow.
The eight parity scratch macros form four bit slices on the east side, so that the 256-bit P and Q buses stay inside their
slice and meet the drive-read and egress ports at the east edge.
Slices 0 and 1 face channel A, slice 2 faces channel B and slice 3 faces the south band.
The four tag ways sit on the west side next to the host ingress, with a north-south corridor of 48 um between them and
the west edge.
The central logic (lock table, beat arbiter, parity control, flush control) fills the west band below the tag ways and the
centre column between the tag ways and the slices.
The control port, the test port and the scan ports enter on the south edge west of the centre column.

The arrangement follows the architecture plan, section 6, with the changes given under Macro placement.
The figures in this document come from one run of the stages below at commit 5b68bb5 (``make place`` with
``THREADS=8``), on the synthesized netlist ``1_2_yosys.v`` of the same run, except where a paragraph names an earlier
trial.
The run is called "the run of 5b68bb5" below, and its databases are ``build/pnr/2_1_floorplan.odb`` to
``build/pnr/4_place.odb``.
Coordinates are in micrometres from the lower left corner of the die, unless a figure is marked as a core coordinate.
The core starts at (5.76, 3.78).

Flow stages
-----------

Each stage is an OpenROAD script that reads the database of the stage before it and writes its own.
``IN_ODB`` and ``OUT_ODB`` override the two databases, ``SPC_NETLIST`` the netlist, ``SPC_SDC`` the constraints and
``SPC_BUILD_DIR`` the build folder (default ``build/pnr``).
``make floorplan``, ``make pdn`` and ``make place`` run the stages from the project root as
``openroad -exit -no_init -threads $(THREADS) flow/scripts/STAGE.tcl`` (``THREADS`` is 4 by default), and a stage
runs again only when one of its input files has changed.

============  ==========================  ======================  ===============================================
Stage         Script                      Writes                  Work
============  ==========================  ======================  ===============================================
floorplan     ``floorplan.tcl``           ``2_1_floorplan.odb``   removes synthesis buffers, swaps every flop for
                                                                  its scan flop, sizes the core, rows and tracks
macros        ``macros.tcl``              ``2_2_macros.odb``      places the 12 macros, keep-outs, row cuts,
                                                                  density caps
pins          ``pins.tcl``                ``2_floorplan.odb``     places the 644 signal pins
pdn           ``pdn.tcl``                 ``3_pdn.odb``           power grid, tap buses, supply pins
place         ``place.tcl``               ``4_place.odb``         global placement, scan chains, tie cells, port
                                                                  buffers, electrical repair, detailed placement,
                                                                  setup repair, timing
============  ==========================  ======================  ===============================================

``flow/scripts/common.tcl`` holds the paths, libraries, layers and the figures of the plan that are used by several stages.
Its procedure ``floorplan_geometry`` derives every macro position, channel and band from the core size and the macro
sizes.
Macros are found by master name and by the last index in their instance path (``g_slice[k]`` for P and Q,
``g_way[w]`` for the tag ways), pins by their port name prefix and bit index.

Core size
---------

The core is sized from the synthesized cell area, after ``remove_buffers`` has taken out the buffers that synthesis kept
for mapping and every flop has been swapped for its scan flop.
The planned cell area is that area times 1.18 for the clock tree and repair.
The scan growth of 1.12 applies only to a netlist without scan flops, so it is 1.00 here.
The core area is the planned cell area plus the macro area, divided by the target utilization of 56%.
Its height at 3:2 is rounded up to whole rows of 3.78 um, and its width is 1.5 times the height on the 0.48 um site grid.

The macro stack sets a floor under this result.
Four slice rows of 219.77 um (the height of the Q macro), two channels of at least 200 um, the back gap of 40 um
between slices 1 and 2 and the south band of 280 um need 1,599.08 um of height.
The west corridor of 48 um, the west band of 800 um, a centre column of at least 200 um and one slice row of
1,488.32 um (Q of 685.49 um, a gap of 100 um, P of 702.83 um) need 2,536.32 um of width, which is 1,690.88 um of height
at 3:2.

The outline is held at 2,540.16 x 1,693.44 um (``fixed_core_width`` and ``fixed_core_height`` in ``common.tcl``,
``SPC_OUTLINE=fixed`` by default), so that the tap points of the grid and the supply sources of sign-off stay in place.
The floorplan stage still computes and reports the size from the netlist.

===================================================  ======================================
Figure (run of 5b68bb5, ``reports/floorplan.txt``)   Value
===================================================  ======================================
synthesis buffers removed                            6,092
cells after buffer removal                           50,340, of which 8,558 scan flops
synthesized cell area                                931,996 um2
planned cell area (x 1.00 scan, x 1.18 tree and      1,099,755 um2
repair)
macro area, 12 macros                                1,360,389 um2
core height for 56%                                  1,711.36 um
core height floor of the macro stack                 1,599.08 um (height), 1,690.88 um (width)
core computed from the netlist                       2,568.96 x 1,712.34 um
core held                                            2,540.16 x 1,693.44 um (4.302 mm2, 448 rows)
die                                                  2,551.68 x 1,701.00 um (ratio 1.5001)
planned utilization in the held core                 57.2%
utilization of this netlist in the held core         53.3%
rows removed under the supply buses                  26
===================================================  ======================================

The netlist of this run is larger than the held outline was sized for.
Its planned utilization of 57.2% lies above the target of 56%, while the placed figure (see Placement) is 55.36%
before the clock tree and hold repair.

Macro placement
---------------

Each slice k holds Q_k (512x32) on the west and P_k (256x32) on the east, with their pin edges on one line.
All signal pins of these macros lie on one long edge (Metal2), so R0 puts the pins at the bottom and MX at the top.
Slice 0 (R0) and slice 1 (MX) face channel A, and slices 1 and 2 sit back to back.
Slice 2 (R0) faces channel B.
Slice 3 stands on the south band in R0, so its pins face down into the south band, and channel B lies between the back
of slice 3 and the pin edge of slice 2.
The tag ways form two facing pairs, way 0 (R0) over way 1 (MX) and way 2 (R0) over way 3 (MX), at core x 48.
Macro origins are snapped down to the 0.48 x 0.42 um track grid, and P_k is then placed so that its pin edge matches Q_k.

====================================  ======  ========  ===========  =========  ===========  =========
Instance (run of 5b68bb5, macros      Master  Orient    x0           y0         x1           y1
stage)
====================================  ======  ========  ===========  =========  ===========  =========
``g_slice[0].u_slice/u_q_ram``        2P 512  R0        1,057.44     1,477.14   1,742.93     1,696.91
``g_slice[0].u_slice/u_p_ram``        2P 256  R0        1,842.72     1,477.14   2,545.55     1,614.11
``g_slice[1].u_slice/u_q_ram``        2P 512  MX        1,057.44     1,010.10   1,742.93     1,229.87
``g_slice[1].u_slice/u_p_ram``        2P 256  MX        1,842.72     1,092.90   2,545.55     1,229.87
``g_slice[2].u_slice/u_q_ram``        2P 512  R0        1,057.44     750.54     1,742.93     970.31
``g_slice[2].u_slice/u_p_ram``        2P 256  R0        1,842.72     750.54     2,545.55     887.51
``g_slice[3].u_slice/u_q_ram``        2P 512  R0        1,057.44     283.50     1,742.93     503.27
``g_slice[3].u_slice/u_p_ram``        2P 256  R0        1,842.72     283.50     2,545.55     420.47
``u_tag/g_way[0].u_tag_ram``          1P 256  R0        53.76        1,578.36   838.24       1,697.14
``u_tag/g_way[1].u_tag_ram``          1P 256  MX        53.76        1,225.14   838.24       1,343.92
``u_tag/g_way[2].u_tag_ram``          1P 256  R0        53.76        1,096.62   838.24       1,215.40
``u_tag/g_way[3].u_tag_ram``          1P 256  MX        53.76        743.40     838.24       862.18
====================================  ======  ========  ===========  =========  ===========  =========

Every instance name ends in ``/u_macro``.

Three changes to this arrangement follow from the global routes recorded in runs/route.rst.
Slice 3 was MX in the flow of commit c910991, with its pins facing channel B, while the placer put most of its logic in the south
band behind the macros.
Its nets then had to cross P_3 and Q_3, where Metal2 to Metal4 have no free track (run record grt_7 in
runs/route.rst).
With slice 3 in R0 its logic sits in the south band in front of its own pins, and channel B serves slice 2 alone
(run record grt_9 in runs/route.rst).
The tag ways moved 48 um east to open a north-south corridor along the west edge, taken from the centre column,
because the nets from tag channel 2 to the lock unit below tag way 3 had no way around the tag column (run record grt_7
in runs/route.rst and the comment on ``west_corridor`` in ``common.tcl``).
The gap between Q_k and P_k is 100 um, as a corridor for north-south routes in the east half (run record grt_1 in
runs/route.rst).
An arrangement with the slices on the south edge, without a south band under them and with a Q-P gap of 52 um, was left
out because the lock unit spread out of the west band with its nets across tag way 3, and the 52 um gap overflowed
between P_1 and P_2 (run record grt_8 in runs/route.rst).

Channels and keep-out areas
---------------------------

==========================  ======================================  ===============================
Area (run of 5b68bb5)       Extent                                  Size
==========================  ======================================  ===============================
channel A                   y 1,229.87 to 1,477.14, x 1,057.44 on   247.27 um between pin edges
channel B                   y 503.27 to 750.54, x 1,057.44 on       247.27 um from the back of slice 3
                                                                    to the pin edge of slice 2
space behind P_3            y 420.47 to 503.27, x 1,842.72 on       82.80 um, open to channel B
tag channel 1               y 1,343.92 to 1,578.36, x 53.76 to 838  234.44 um between pin edges
tag channel 2               y 862.18 to 1,096.62, x 53.76 to 838    234.44 um between pin edges
back gap, slices 1 and 2    y 970.31 to 1,010.10                    39.79 um
gap between tag ways 1, 2   y 1,215.40 to 1,225.14                  9.74 um
gap between Q_k and P_k     x 1,742.93 to 1,842.72                  99.79 um
west corridor               x 5.76 to 53.76, y 283.78 on            48 um wide
centre column               x 853.76 to 1,057.44, y 283.78 on       203.68 um wide
west band                   x 5.76 to 853.76, y 283.78 to 743.40    848 x 459.62 um
south band                  y 3.78 to 283.78                        280 um, rows from y 49.78
==========================  ======================================  ===============================

The centre column is 48 um narrower than it would be without the west corridor, and it stays above its floor of
200 um.
Every macro keeps a hard placement blockage of 40 um in front of its pin edge, over its full width.
For slice 3 this halo lies in the south band (y 243.50 to 283.50), so its logic sits between the supply buses and the
halo.
The gap between Q_k and P_k over the macros and the gap between tag ways 1 and 2 are hard blockages as well, which
keeps the vertical tracks between Q_k and P_k free for north-south routes.
The back gap between slices 1 and 2 and the spaces behind the shorter P macros between P_2 and P_1 and above P_0 are
hard blockages too, because they reach the channels only across macros, where no vertical track is free.
The empty back gap carries the east headers and handshakes to the centre column.
The space behind P_3 is not blocked, since it opens onto channel B.
The rows are cut around every macro body with two sites of clearance at the sides, and under every hard blockage, so no
rail or via stack lies in a pin halo.
The macros stage cut 306 rows.

The macros stage writes nine density caps (partial blockages) into ``2_2_macros.odb``.
``place.tcl`` removes the eight channel caps before global placement, because they pushed slice and tag cells out of
their channels (run record grt_2 in runs/route.rst), and removes the centre column cap after global placement, because the detailed placer treats a partial
blockage as a hard one (``DPL-0036`` on 1,683 cells in the first trial).
``4_place.odb`` holds no density cap.

===================================================  ===========  ===========================
Area                                                 Maximum      Held in global placement
===================================================  ===========  ===========================
first 100 um of channels A and B from the centre     40%          no
rest of channels A and B, between the halos          60%          no
last 100 um of each tag channel towards the centre   40%          no
rest of each tag channel, between the halos          60%          no
centre column, from the south band to the north      55%          yes
===================================================  ===========  ===========================

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge.
Nothing lies on the north edge except the supply pins.
Data bits are placed in ascending order from north to south within a group, and drive-read and egress bits alternate.
Slice k holds bits 32k to 32k+31, so each group of data pins sits level with the area that holds its slice's logic.
``hi_data[63:0]`` uses the part of channel A that overlaps tag channel 1.
``dr_data`` and ``eg_data`` bits 96 to 127 enter at the east end of the south band, between the supply buses and the
pin halo of slice 3.
The control port and the test port both lie on the south edge west of the centre column, because slice 3 stands on
the south edge east of it.
A port that matches no group stops ``pins.tcl``.

The table gives the range that ``pins.tcl`` spreads each group over and its pin step, from the console of the pins
stage of the run of 5b68bb5.

=====  =======  =====  ======================  ======  ==========================================================
Edge   Layer    Pins   Range                   Step    Ports
=====  =======  =====  ======================  ======  ==========================================================
west   Metal3   64     y 1,344.28..1,477.45    1.68    ``hi_data[63:0]``, channel A inside tag channel 1
west   Metal3   64     y 503.55..743.78        3.36    ``hi_data[127:64]``, level with channel B
west   Metal3   44     y 862.56..1,096.72      5.04    other ``hi_*``, in tag channel 2
east   Metal3   128    y 1,230.27..1,477.45    1.68    ``dr_data[63:0]``, ``eg_data[63:0]``, channel A
east   Metal3   64     y 503.55..750.73        3.78    ``dr_data[95:64]``, ``eg_data[95:64]``, channel B
east   Metal3   64     y 51.78..243.78         2.94    ``dr_data[127:96]``, ``eg_data[127:96]``, south band
east   Metal3   83     y 892.51..1,087.90      2.10    other ``dr_*`` and ``eg_*``, between P_2 and P_1
south  Metal2   3      x 925.68..985.68        19.68   ``core_clk``, ``rst_n``, ``ctl_clk``, centre column
south  Metal2   107    x 25.76..537.76         4.32    ``s_axi_*``, ``irq``
south  Metal2   23     x 557.76..833.76        12.00   ``tck`` ``tms`` ``tdi`` ``tdo`` ``trst_n`` ``test_mode``
                                                       ``scan_en`` ``scan_in[7:0]`` ``scan_out[7:0]``
=====  =======  =====  ======================  ======  ==========================================================

Power grid
----------

====================  ==========  ===================================================================
Layer                 Direction   Shapes
====================  ==========  ===================================================================
Metal1                horizontal  rails of 0.44 um on every row
Metal4                vertical    the macros' own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
Metal5                horizontal  straps of 2 um over every macro, 30 um pitch per rail, rails 15 um
                                  apart, kept out of the bus zones
TopMetal1             vertical    straps of 6 um over the whole core, 45 um pitch per rail, rails
                                  22.5 um apart, offset 20 um from the core edge
TopMetal1             horizontal  one tap bus of 15 um per rail along the north edge and one along the
                                  south edge, 5 um apart
TopMetal2             none
====================  ==========  ===================================================================

Metal1 rails join the TopMetal1 straps through via stacks of at most four cut columns.
Metal5 straps join the macro pins (Via4) and the TopMetal1 straps (TopVia1).
``VDD!`` and ``VDDARRAY!`` connect to ``VDD``, ``VSS!`` to ``VSS``.
Metal5 straps lie over the macros only.
Over the cell rows they would run parallel to the Metal1 rails and block the rails' via stacks to TopMetal1
(``PDN-0179`` in the first trial).
The strap width and pitch were chosen on an earlier trial, where 6 um straps at 45 um per rail halved the worst static
drop of 10 um straps at 90 um (comment in ``pdn.tcl``).
No static IR drop analysis was run on the databases of the run of 5b68bb5.

Each edge holds two buses in the 46 um of the core next to it, where no rows are placed.
On the north edge VDD runs outside (y 1,680.22 to 1,695.22) and VSS inside (y 1,660.22 to 1,675.22).
On the south edge VSS runs outside (y 5.78 to 20.78) and VDD inside (y 25.78 to 40.78).
A strap of the inner rail ends inside its bus.
A strap of the outer rail ends 3 um short of the inner bus and continues on a Metal5 jumper of its own width under the
inner bus, with a TopVia1 array of 6 x 6 cuts at the strap end and one of 6 x 17 cuts under the outer bus.
In the run of 5b68bb5, 113 straps of the two rails reach both buses, through 113 strap extensions, 113 Metal5 jumpers
and 226 TopVia1 arrays (console of the pdn stage).
Every TopMetal1 line wider than 5 um keeps at least 5 um to its neighbours: the straps are 16.5 um apart and the buses
5 um.

The supply pins are 15 um wide TopMetal1 boxes on the bus of their rail at the tap points.
W is the die width of 2,551.68 um.

===========  =====  ======  ===========  ===========  ==================================
Net (run of  Edge   Tap     x            y (centre)   Pin box
5b68bb5)
===========  =====  ======  ===========  ===========  ==================================
VDD          north  W/6     425.280      1,687.720    417.780 1,680.220 432.780 1,695.220
VDD          north  W/2     1,275.840    1,687.720    1,268.340 1,680.220 1,283.340 1,695.220
VDD          north  5W/6    2,126.400    1,687.720    2,118.900 1,680.220 2,133.900 1,695.220
VDD          south  W/3     850.560      33.280       843.060 25.780 858.060 40.780
VDD          south  2W/3    1,701.120    33.280       1,693.620 25.780 1,708.620 40.780
VSS          south  W/6     425.280      13.280       417.780 5.780 432.780 20.780
VSS          south  W/2     1,275.840    13.280       1,268.340 5.780 1,283.340 20.780
VSS          south  5W/6    2,126.400    13.280       2,118.900 5.780 2,133.900 20.780
VSS          north  W/3     850.560      1,667.720    843.060 1,660.220 858.060 1,675.220
VSS          north  2W/3    1,701.120    1,667.720    1,693.620 1,660.220 1,708.620 1,675.220
===========  =====  ======  ===========  ===========  ==================================

These ten points on TopMetal1 are the power sources for the static drop analysis (``build/pnr/reports/taps.txt``).
In the pdn stage of the run of 5b68bb5, ``check_power_grid`` reported every shape of VDD and of VSS connected
(``PSM-0040``).

Placement
---------

``place.tcl`` reads ``flow/spc_func.sdc`` and runs global placement at a target density of 65% with timing-driven and
routability-driven modes off, with only the centre column cap in place.
The scan chains are then stitched by placement, one set per clock, before any repair buffer exists (Scan document).
``ties_split`` (``flow/scripts/ties.tcl``) follows.
Synthesis leaves one tie cell for each constant, so the ``RESET_B`` pins of the flops without a reset hang on a few
tie-high cells spread across the die.
The procedure splits every tie net by location: the loads in one 50 um square are connected to a new tie cell of the same
kind, at most 8 of them, placed at their centre, and a tie cell that drives a port keeps the port.
One tie cell per load pin (``repair_tie_fanout``) took the placed utilization over the 56% limit (run record grt_9 in
runs/route.rst and the comment at the top of ``ties.tcl``).
The stage then removes the last density cap, estimates placement parasitics, buffers the ports, runs ``repair_design``,
legalizes with ``detailed_placement``, repairs setup with ``repair_timing`` and legalizes again.
``check_placement`` stops the stage on a violation, and the stage wrote ``4_place.odb``.
The procedure ``move_into_channels`` in ``place.tcl`` is defined but not called (comment in ``place.tcl`` and run
record grt_2 in runs/route.rst).

=============================================================  ==========================================
Step (run of 5b68bb5, console of the place stage)              Result
=============================================================  ==========================================
global placement                                               432 iterations, 41 s
scan chains                                                    8,558 flops on 8 chains: six on
                                                               ``core_clk`` of 1,328 flops, chain 6 on
                                                               ``ctl_clk`` of 154, chain 7 on ``tck`` of
                                                               436
``ties_split``                                                 37 tie nets, 7,067 loads on 1,435 new tie
                                                               cells
``buffer_ports``                                               415 input and 216 output buffers
``repair_design``                                              8,470 buffers in 2,050 nets, 151 cells
                                                               resized, +3.0% area
first ``detailed_placement``                                   average displacement 4.7 um, maximum
                                                               316.2 um, 11 s
``repair_timing -setup``                                       worst slack -10.400 to -0.786 ns, 167
                                                               buffers added, 42 removed, 649 cells
                                                               resized, 86 endpoints left, 65 s
second ``detailed_placement``                                  maximum displacement 53.5 um, 3 s
=============================================================  ==========================================

==================================================  ======================
Figure (run of 5b68bb5, ``4_place.odb``)            Value
==================================================  ======================
cells, without fill and decap                       60,965
cell area                                           1,020,907 um2
utilization, cells and macros over core             55.36%
cell share of the core outside the macros           34.71%
worst setup slack, func, slow corner                -0.818 ns
total negative slack                                -22.848 ns
==================================================  ======================

Utilization comes from ``openroad -python -exit flow/scripts/utilization.py build/pnr/4_place.odb``.
Timing uses the slow Liberty views of the cells and macros, ideal clocks and placement parasitics
(``build/pnr/reports/place_timing.rpt`` and ``place_timing_summary.txt``).
The ten worst paths all start at ``u_hi_ingress/u_skid/head_ptr_n_q`` and end in ``u_dr_ingress/u_skid``
(``in_ready``, ``flag_ptr_q``, ``read_ptr_q``, ``head_ptr_n_q``), at ``u_lock/pending_close_slot_q[3]`` and in
``u_beat_arb`` (``drive_slot_q``, ``c2_slot``), with slacks from -0.669 to -0.818 ns.

``flow/scripts/region_cells.tcl`` counts the standard cells of each unit by the lower left corner of the cell in a box
(``REGION_ODB=build/pnr/4_place.odb REGIONS="name x0 y0 x1 y1 ..." openroad -exit -no_init
flow/scripts/region_cells.tcl``).
On ``4_place.odb`` of the run of 5b68bb5 it gives the following counts, where "other" is every cell outside a named
unit (port buffers, repair buffers, tie cells).

=======================  ====================================  =======  ===============================================
Area                     Box (x0 y0 x1 y1)                     Density  Largest units (cells)
=======================  ====================================  =======  ===============================================
south band under the     1,057.44 3.78 2,545.92 283.50         0.32     ``g_slice[3]`` 3,911, ``u_parity_ctrl`` 2,682,
slices                                                                  other 549
south band west of the   5.76 3.78 1,057.44 283.78             0.25     ``u_parity_ctrl`` 4,528, other 363, ``u_flush``
slices                                                                  72
channel B                1,057.44 503.27 2,545.92 750.54       0.55     ``g_slice[2]`` 3,936, ``u_lock`` 2,690,
                                                                        ``u_tap`` 1,165, other 1,092, ``u_mbist`` 835
space behind P_3         1,842.72 420.47 2,545.92 503.27       0.64     ``u_tap`` 719, ``u_mbist`` 231, other 221
channel A                1,057.44 1,229.87 2,545.92 1,477.14   0.41     ``g_slice[1]`` 3,284, ``g_slice[0]`` 2,666,
                                                                        other 880
west band                53.76 283.78 853.76 743.40            0.61     ``u_lock`` 9,416, ``u_flush`` 3,139,
                                                                        ``u_parity_ctrl`` 1,936, other 930
west corridor            5.76 283.78 53.76 1,697.22            0.21     ``u_hi_ingress`` 279, other 228, ``u_lock`` 166
centre column            853.76 283.78 1,057.44 1,697.22       0.27     ``u_lock`` 1,471, ``g_slice[0]`` 739,
                                                                        ``g_slice[1]`` 595, ``u_parity_ctrl`` 557
tag channel 1            53.76 1,343.92 838.24 1,578.36        0.16     ``g_slice[0]`` 385, ``u_tag`` 368
tag channel 2            53.76 862.18 838.24 1,096.62          0.38     ``u_tag`` 2,136, ``u_lock`` 544, ``u_csr`` 528
=======================  ====================================  =======  ===============================================

Over the whole die the same script counts 3,979 cells of ``g_slice[3]``, 3,941 of ``g_slice[2]``, 3,905 of
``g_slice[1]``, 3,897 of ``g_slice[0]``, 14,298 of ``u_lock`` and 2,901 of ``u_tag``.
Of the slice 3 cells, 3,911 lie in the south band under slice 3, in front of its pins.
Routing results of this run are not given here.

``flow/scripts/layout_image.py`` draws the placed database with its macros, keep-out areas, pins and the cell density
in bins of 20 um (``make pictures``, ``build/pnr/reports/place.png``).
No picture was drawn for the run of 5b68bb5.

Checks
------

``flow/scripts/floorplan_check.py`` holds a placed database to the floorplan targets and exits with 1 on any miss
(``make check-floorplan``).
Its rules, in core coordinates:

- utilization of cells (without fill and decap) and macros over the core of at most 56%, and every instance placed;
- four macros of each master with indices 0 to 3;
- orientation per macro kind: tag ways R0, MX, R0, MX for indices 0 to 3, and P and Q macros R0, MX, R0, R0;
- in every slice Q west of P with equal pin edges, and Q at x 1,000 um or more;
- every tag way with its east edge at x 850 um or less (east of the 48 um corridor) and its lower edge at y 735 um
  or more;
- slices in order 0 to 3 from north to south, and tag ways in order 0 to 3 from north to south;
- at least 80 um in channel A and in each tag channel between the facing pin edges, and in channel B between the top
  of slice 3 and the pin edge of slice 2;
- slices 1 and 2 back to back, and no cell within 40 um in front of the pin edge of any of the 12 macros;
- ``hi_*`` on the west edge, ``dr_*`` and ``eg_*`` on the east, control, test, scan, clock and reset ports on the
  south, no signal pin elsewhere;
- signal pins on Metal2 to Metal5;
- ``hi_data`` bits 0 to 63 level with channel A and 64 to 127 with channel B; ``dr_data`` and ``eg_data`` bits 0 to
  63 level with channel A, 64 to 95 with channel B and 96 to 127 with the 280 um below the pin edge of slice 3;
  ``core_clk``, ``ctl_clk`` and ``rst_n`` between the east edge of the tag ways and the west edge of the Q macros;
- VDD and VSS pins on TopMetal1 within 1 um of their five tap points;
- no signal wire above Metal5, nothing on TopMetal2 or TopVia2;
- 5 um between TopMetal lines where one is wider than 5 um and they run side by side for more than 50 um.

On ``4_place.odb`` of the run of 5b68bb5 all 52 items pass and the exit status is 0
(``openroad -python -exit flow/scripts/floorplan_check.py build/pnr/4_place.odb``).
The signal wire item has nothing to judge before routing (0 wired nets).

A copy of that database was changed in two places: P_1 (``g_slice[1].u_slice/u_p_ram``) turned to R0 on the same
lower left corner, and ``dr_data[100]`` moved on the east edge from y 216.60 to y 600.00, into channel B.
The check on the copy failed with three misses and exit status 1 (its figures are core coordinates):

==========================  ==============================================================================
Item                        Output
==========================  ==============================================================================
``orientation p1``          ``FAIL orientation p1: R0, planned MX``
``slice 1``                 ``FAIL slice 1: Q at x 1051.68, P at x 1836.96, pin edges 1226.09 and 1089.12 um``
``pin positions``           ``FAIL pin positions: ... misses ['dr_data[100] at y 596.22']``
==========================  ==============================================================================

The other 49 items passed on the copy.
A database path that does not exist stops the check with ``ERROR: database not found`` and exit status 1.
