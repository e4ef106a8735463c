Floorplan, power grid and placement
===================================

The block is a 3:2 rectangle with the twelve SRAMs along the data flow.
The eight parity scratch macros form four bit slices on the east side, so that the 256-bit P and Q buses stay inside their
slice and meet the drive-read and egress ports at the east edge.
The four tag ways sit on the west side next to the host ingress.
The central logic (lock table, beat arbiter, parity control, flush control) fills the west band below the tag ways and the
centre column between the tag ways and the slices.
The control port, the test port and the scan ports enter from the south band.

The figures in this document come from one run of the stages below on the first synthesized netlist of ``spc_top``
(``1_2_yosys.v`` from the synthesis step, 55,238 cells of which 5,903 are synthesis buffers), except where a paragraph
names an earlier trial.
Coordinates are in micrometres from the lower left corner of the die.
The core starts at (5.76, 3.78).

Flow stages
-----------

Each stage is an OpenROAD script that reads the database of the stage before it and writes its own.
``IN_ODB`` and ``OUT_ODB`` override the two databases, ``SPC_NETLIST`` the netlist, ``SPC_SDC`` the constraints and
``SPC_BUILD_DIR`` the build folder (default ``build/pnr``).
A stage is run from the project root as ``openroad -exit -threads 4 flow/scripts/STAGE.tcl``.

============  ==========================  ======================  ===========================================  ========
Stage         Script                      Writes                  Work                                         Run time
============  ==========================  ======================  ===========================================  ========
floorplan     ``floorplan.tcl``           ``2_1_floorplan.odb``   removes synthesis buffers, sizes the core,   4.6 s
                                                                  rows and tracks
macros        ``macros.tcl``              ``2_2_macros.odb``      places the 12 macros, keep-outs, row cuts,   2.7 s
                                                                  density caps
pins          ``pins.tcl``                ``2_floorplan.odb``     places the 644 signal pins                   1.7 s
pdn           ``pdn.tcl``                 ``3_pdn.odb``           power grid, tap buses, supply pins           11.0 s
place         ``place.tcl``               ``4_place.odb``         global placement, port buffers, electrical   103.2 s
                                                                  repair, detailed placement, timing
============  ==========================  ======================  ===========================================  ========

``flow/scripts/common.tcl`` holds the paths, libraries, layers and the figures of the plan that several stages share.
Macros are found by master name and by the last index in their instance path (``g_slice[k]`` for P and Q,
``g_way[w]`` for the tag ways), pins by their port name prefix and bit index.

Core size
---------

The core is sized from the synthesized cell area, after ``remove_buffers`` has taken out the buffers that synthesis kept
for mapping.
The cell area expected after scan insertion, clock tree, repair and hold buffers is the synthesized area times 1.12 for
scan (the netlist holds no scan flops yet) and 1.18 for tree and repair.
The core area is that cell area plus the macro area, divided by the target utilization of 56%.
Its height at 3:2 is rounded up to whole rows of 3.78 um, and its width is 1.5 times the height on the 0.48 um site grid.

================================================  ===================
Figure                                            Value
================================================  ===================
synthesized cell area, 49,335 cells               757,458 um2
cell area after scan, tree and repair (planned)   1,001,056 um2
macro area, 12 macros                             1,360,389 um2
core height for 56%                               1,676.68 um
core                                              2,517.60 x 1,678.32 um (4.225 mm2)
die                                               2,529.12 x 1,685.88 um (ratio 1.5002)
planned utilization after tree and repair         55.9%
================================================  ===================

The macro stack sets a floor under this result.
Four slice rows of 219.77 um, two channels of at least 200 um, the 40 um gap between slices 1 and 2 and the south band
of 280 um need 1,599.08 um of height.
The west band of 800 um, a centre column of at least 200 um and one slice row of 1,428.32 um (Q, a 40 um gap, P) need
2,428.32 um of width, which is 1,618.88 um of height at 3:2.
The netlist of this run is larger than that floor, so all the extra height goes to the channels and all the extra width
to the centre column.
The synthesized cell count (49,335 without buffers) is well above the estimate of about 30,000 cells, and the core grew
from the planned 2,433 x 1,622 um to 2,517.60 x 1,678.32 um.

Macro placement
---------------

Each slice k holds Q_k (512x32) on the west and P_k (256x32) on the east, with their pin edges on one line.
All signal pins of these macros lie on one long edge (Metal2), so R0 puts the pins at the bottom and MX at the top.
Slice 0 (R0) and slice 1 (MX) face channel A, slice 2 (R0) and slice 3 (MX) face channel B, and slices 1 and 2 sit back
to back.
The tag ways form two facing pairs on the west edge, way 0 (R0) over way 1 (MX) and way 2 (R0) over way 3 (MX).
Macro origins are snapped down to the 0.48 x 0.42 um track grid, and P_k is then placed so that its pin edge matches Q_k.

==============================  ======  ========  ===========  =========  ===========  =========
Instance                        Master  Orient    x0           y0         x1           y1
==============================  ======  ========  ===========  =========  ===========  =========
``g_slice[0].u_slice/u_q_ram``  2P 512  R0        1,094.88     1,462.02   1,780.37     1,681.79
``g_slice[0].u_slice/u_p_ram``  2P 256  R0        1,820.16     1,462.02   2,522.99     1,598.99
``g_slice[1].u_slice/u_q_ram``  2P 512  MX        1,094.88     1,002.54   1,780.37     1,222.31
``g_slice[1].u_slice/u_p_ram``  2P 256  MX        1,820.16     1,085.34   2,522.99     1,222.31
``g_slice[2].u_slice/u_q_ram``  2P 512  R0        1,094.88     742.98     1,780.37     962.75
``g_slice[2].u_slice/u_p_ram``  2P 256  R0        1,820.16     742.98     2,522.99     879.95
``g_slice[3].u_slice/u_q_ram``  2P 512  MX        1,094.88     283.50     1,780.37     503.27
``g_slice[3].u_slice/u_p_ram``  2P 256  MX        1,820.16     366.30     2,522.99     503.27
``u_tag/g_way[0].u_tag_ram``    1P 256  R0        5.76         1,563.24   790.24       1,682.02
``u_tag/g_way[1].u_tag_ram``    1P 256  MX        5.76         1,217.58   790.24       1,336.36
``u_tag/g_way[2].u_tag_ram``    1P 256  R0        5.76         1,089.06   790.24       1,207.84
``u_tag/g_way[3].u_tag_ram``    1P 256  MX        5.76         743.40     790.24       862.18
==============================  ======  ========  ===========  =========  ===========  =========

Every instance name ends in ``/u_macro``.

Channels and keep-out areas
---------------------------

==========================  =====================================  ==========================
Area                        Extent                                 Size
==========================  =====================================  ==========================
channel A                   y 1,222.31 to 1,462.02, x 1,094.88 on  239.71 um between pin edges
channel B                   y 503.27 to 742.98, x 1,094.88 on      239.71 um between pin edges
tag channel 1               y 1,336.36 to 1,563.24, x 5.76 to 790  226.88 um between pin edges
tag channel 2               y 862.18 to 1,089.06, x 5.76 to 790    226.88 um between pin edges
back gap, slices 1 and 2    y 962.75 to 1,002.54                   39.79 um
gap between Q_k and P_k     x 1,780.37 to 1,820.16                 39.79 um
centre column               x 805.76 to 1,094.88, y 283.78 on      289.12 um wide
west band                   x 5.76 to 805.76, y 283.78 to 743.40   800 x 459.62 um
south band                  y 3.78 to 283.78                       280 um
==========================  =====================================  ==========================

Every macro keeps a hard placement blockage of 40 um in front of its pin edge, over its full width, so that a channel of
239.71 um leaves 159.71 um for logic between the two halos.
The gap between Q_k and P_k over the macros and the 10 um gap between tag ways 1 and 2 are hard blockages as well, which
keeps the vertical tracks between Q_k and P_k free for north-south routes.
The back gap between slices 1 and 2 and the spaces behind the shorter P macros (between P_2 and P_1, and above P_0) are
hard blockages too.
They reach the channels only across macros, where no vertical track is free.
In an earlier trial without these blockages (previous synthesis of the RTL), global placement filled the space between P_2 and P_1 with logic, and global
routing overflowed by 12,761 over the macros of slices 1 and 2, most of it on nets of ``g_slice[1]``, ``u_hi_ingress``
and ``u_beat_arb``.
The empty back gap carries the east headers and handshakes to the centre column.
The rows are cut around every macro body with two sites of clearance at the sides, and under every hard blockage, so no
rail or via stack lies in a pin halo.

Global placement sees density caps (partial blockages):

=====================================================  ===========
Area                                                   Maximum
=====================================================  ===========
first 100 um of channels A and B from the centre        40%
rest of channels A and B, between the halos             60%
last 100 um of each tag channel towards the centre      40%
rest of each tag channel, between the halos             60%
centre column                                           55%
=====================================================  ===========

The detailed placer treats a partial blockage as a hard one.
In an earlier trial it failed on 1,683 cells with the caps in place (DPL-0036), so ``place.tcl`` removes them once global
placement has used them, and ``4_place.odb`` no longer holds them.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge.
Nothing lies on the north edge except the supply pins.
Data bits are placed in ascending order from north to south, so the bits of the slice above a channel are the upper half
of its pins, and drive-read and egress bits alternate.

=====  =======  =====  ====================  ======  =====================================================
Edge   Layer    Pins   Span                  Step    Ports
=====  =======  =====  ====================  ======  =====================================================
west   Metal3   64     y 1,336.72..1,462.33  1.68    ``hi_data[63:0]``, where channel A and tag channel 1 overlap
west   Metal3   64     y 503.55..743.17      3.36    ``hi_data[127:64]``, level with channel B
west   Metal3   44     y 862.56..1,089.16    5.04    other ``hi_*``, in tag channel 2
east   Metal3   128    y 1,222.71..1,462.33  1.68    ``dr_data[63:0]``, ``eg_data[63:0]``, channel A
east   Metal3   128    y 503.55..743.17      1.68    ``dr_data[127:64]``, ``eg_data[127:64]``, channel B
east   Metal3   83     y 884.95..1,080.34    2.10    other ``dr_*`` and ``eg_*``, between P_2 and P_1
south  Metal2   3      x 920.40..980.40      19.68   ``core_clk``, ``rst_n``, ``ctl_clk``, centre column
south  Metal2   107    x 25.76..785.76       6.72    ``s_axi_*``, ``irq``
south  Metal2   23     x 1,115.04..1,575.04  19.68   ``tck`` ``tms`` ``tdi`` ``tdo`` ``trst_n`` ``test_mode``
                                                     ``scan_en`` ``scan_in[7:0]`` ``scan_out[7:0]``
=====  =======  =====  ====================  ======  =====================================================

Tag channel 1 reaches only from y 1,336.36 upwards, so ``hi_data[63:0]`` uses the 125.61 um where it overlaps channel A.
A port that matches no group stops ``pins.tcl``.

Power grid
----------

====================  ==========  ===================================================================
Layer                 Direction   Shapes
====================  ==========  ===================================================================
Metal1                horizontal  rails of 0.44 um on every row
Metal4                vertical    the macros' own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
Metal5                horizontal  straps of 2 um over every macro, 30 um pitch per rail, rails 15 um apart
TopMetal1             vertical    straps of 6 um over the whole core, 45 um pitch per rail, rails 22.5 um
                                  apart, first VDD strap at x 25.76
TopMetal1             horizontal  one tap bus of 15 um per rail along the north edge and one along the south
                                  edge, 5 um apart
TopMetal2             none
====================  ==========  ===================================================================

Metal1 rails join the TopMetal1 straps through via stacks of at most four cut columns.
Metal5 straps join the macro pins (Via4) and the TopMetal1 straps (TopVia1).
``VDD!`` and ``VDDARRAY!`` connect to ``VDD``, ``VSS!`` to ``VSS``.
A first trial also had Metal5 straps over the cell rows in the channels.
Those straps run parallel to the Metal1 rails and blocked the rails' via stacks to TopMetal1 (PDN-0178 and PDN-0179), so
Metal5 straps lie over the macros only.
The first grid had 10 um TopMetal1 straps at 90 um per rail.
On an earlier placement (previous synthesis of the RTL, no keep-outs behind the P macros), with an input activity of 0.2
at the slow corner (38 mW), ``analyze_power_grid`` read a worst drop of 0.65% on VDD and 1.03% on VSS with that grid, and
0.34% and 0.50% with the 6 um straps at 45 um.
On ``4_place.odb`` the same analysis reads 0.52% on VDD and 0.46% on VSS at 38.0 mW, worst in the rows below P_3 and
right under Q_3.
These figures rest on estimated activity, ideal clocks and placement parasitics, and the limit of 1.6% applies at the
power of the peak workload, which the plan puts at about 150 mW, four times as high.

Each edge holds two buses in the 46 um of the core next to it, where no rows are placed.
On the north edge VDD runs outside (y 1,665.10 to 1,680.10) and VSS inside (y 1,645.10 to 1,660.10).
On the south edge VSS runs outside (y 5.78 to 20.78) and VDD inside (y 25.78 to 40.78).
A strap of the inner rail ends inside its bus.
A strap of the outer rail ends 3 um short of the inner bus and continues on a Metal5 jumper of its own width under the
inner bus, with a TopVia1 array of 6 x 6 cuts at the strap end and one of 6 x 17 cuts under the outer bus.
In this run 56 straps per rail reach both buses, through 112 strap extensions and 112 jumpers.
Every TopMetal1 line wider than 5 um keeps at least 5 um to its neighbours: the straps are 16.5 um apart and the buses
5 um.

The supply pins are 15 um wide TopMetal1 boxes on the bus of their rail at the tap points.
W is the die width of 2,529.12 um.

=====  =====  ======  ===========  ===========  ==============================
Net    Edge   Tap     x            y (centre)   Pin box
=====  =====  ======  ===========  ===========  ==============================
VDD    north  W/6     421.520      1,672.600    414.020 1,665.100 429.020 1,680.100
VDD    north  W/2     1,264.560    1,672.600    1,257.060 1,665.100 1,272.060 1,680.100
VDD    north  5W/6    2,107.600    1,672.600    2,100.100 1,665.100 2,115.100 1,680.100
VDD    south  W/3     843.040      33.280       835.540 25.780 850.540 40.780
VDD    south  2W/3    1,686.080    33.280       1,678.580 25.780 1,693.580 40.780
VSS    south  W/6     421.520      13.280       414.020 5.780 429.020 20.780
VSS    south  W/2     1,264.560    13.280       1,257.060 5.780 1,272.060 20.780
VSS    south  5W/6    2,107.600    13.280       2,100.100 5.780 2,115.100 20.780
VSS    north  W/3     843.040      1,652.600    835.540 1,645.100 850.540 1,660.100
VSS    north  2W/3    1,686.080    1,652.600    1,678.580 1,645.100 1,693.580 1,660.100
=====  =====  ======  ===========  ===========  ==============================

These ten points on TopMetal1 are the power sources for the static drop analysis.
``check_power_grid`` finds every shape of VDD and of VSS connected.

Placement
---------

``place.tcl`` reads ``flow/spc_func.sdc`` and runs global placement at a target density of 65% with timing-driven and
routability-driven modes off.
It then removes the density caps, estimates placement parasitics, buffers the ports, runs ``repair_design`` and legalizes
with ``detailed_placement``.
Port buffering added 614 buffers and ``repair_design`` 6,920 buffers in 1,897 nets (+2.9% area).
``check_placement`` is clean.

==================================================  ======================
Figure (``4_place.odb``)                            Value
==================================================  ======================
cells, without fill and decap                       56,869
cell area                                           822,761 um2
utilization, cells and macros over core             51.67%
cell share of the core outside the macros           28.72%
worst setup slack, func, slow corner                -25.373 ns
total negative slack                                -32,771 ns
flop data inputs below -0.42 ns                     4,075 of 8,698
==================================================  ======================

Utilization comes from ``flow/scripts/utilization.py``.
Timing uses the slow Liberty views of the cells and macros, ideal clocks and placement parasitics.
The ten worst paths all start at ``u_tag/init_busy`` and end in the error log of ``u_lock`` (``log_stripe_q``,
``log_way_q``, ``log_way_valid_q``, ``log_entry_q``) with slacks from -23.82 to -25.37 ns.
The worst, to ``u_lock/log_stripe_q[20]``, has 68 cells, 46 of them logic with 21.5 ns of delay, and runs from ``u_tag`` through ``u_beat_arb`` and
``u_lock``, back through ``u_beat_arb`` and into ``u_lock`` again.
That depth lies in the RTL, which has no register between these units on this path, and placement cannot recover it.
The slack target of -0.42 ns at placement is missed.
The report is ``build/pnr/reports/place_timing.rpt``.

Of 768 connections from a macro output to its first cell, 208 are longer than 100 um (Manhattan, pin to cell centre),
the median is 66 um and the longest is 396 um (``g_slice[3].u_slice/u_p_ram`` ``A_DOUT[30]`` to a repair buffer).

A global route of ``4_place.odb`` (Metal2 to Metal5, layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5,
20 congestion iterations) took 539 s and ended with an overflow of 1,228 (Metal2 473, Metal3 59, Metal4 600, Metal5 96).
An earlier placement (previous synthesis of the RTL) without the keep-outs behind the P macros ended the same global
route with 13,579.
Of the remaining overflow, 753 is vertical demand over the slice macros and 156 over the tag macros, where Metal2 and
Metal4 are blocked, 81 lies in the gap between Q_k and P_k and 70 in the centre column.
Most of it is on nets of ``g_slice[1]``, ``u_tag`` and ``u_dr_ingress``.

``flow/scripts/layout_image.py`` draws the placed database with its macros, keep-out areas, pins and the cell density
in bins of 20 um (``build/pnr/reports/place.png``).

Checks
------

``flow/scripts/floorplan_check.py`` holds a placed database to the floorplan targets and exits with 1 on any miss:

- utilization of cells and macros over the core of at most 56%, every instance placed;
- four macros of each master with indices 0 to 3, orientation R0 for indices 0 and 2 and MX for 1 and 3;
- slices from north to south, Q west of P with equal pin edges, slices east of x = 1,000 um in the core, tag ways west
  of x = 800 um and above y = 735 um, slices 1 and 2 back to back;
- at least 80 um between facing pin edges, and no cell within 40 um in front of a pin edge;
- ``hi_*`` on the west edge, ``dr_*`` and ``eg_*`` on the east, control, test, scan, clock and reset ports on the south;
  data bits 0 to 63 level with channel A and 64 to 127 with channel B; ``core_clk``, ``ctl_clk`` and ``rst_n`` between
  the tag ways and the slices;
- signal pins on Metal2 to Metal5, no signal wire above Metal5, nothing on TopMetal2 or TopVia2;
- VDD and VSS pins on TopMetal1 at their five tap points;
- 5 um between TopMetal lines where one is wider than 5 um and they run side by side for more than 50 um.

On ``4_place.odb`` all 52 items pass.
A copy of that database with P_1 turned to R0, ``hi_data[3]`` moved to the east edge and one TopMetal2 strap added
failed with four misses (orientation, pin side, pin position, TopMetal2) and exit status 1, and a missing database
stops the check with exit status 1.
The signal wire item has nothing to judge before routing.
