Floorplan, power grid and placement
===================================

The block is a 3:2 rectangle with the twelve SRAMs along the data flow.
The eight parity scratch macros form four bit slices on the east side, so that the 256-bit P and Q buses stay inside their
slice and meet the drive-read and egress ports at the east edge.
Slices 0 and 1 face channel A, slice 2 faces channel B and slice 3 faces the south band.
The four tag ways sit on the west side next to the host ingress, with a north-south corridor of 80 um between them and
the west edge.
The central logic (lock table, beat arbiter, parity control, flush control) fills the west band below the tag ways and the
centre column between the tag ways and the slices.
The control port, the test port and the scan ports enter on the south edge west of the centre column.

The arrangement follows the architecture plan, section 6, with the changes given under Macro placement.
The figures in this document come from one run of the stages below at commit 37fe9b2 (``make place``, 4 threads), on the
synthesized netlist ``1_2_yosys.v`` of the same run, except where a paragraph names an earlier run.
The run is called "the run of 37fe9b2" below, and its databases are ``build/pnr/2_1_floorplan.odb`` to
``build/pnr/4_place.odb``.
The clock tree, the global route after the tree and the detailed route of this floorplan are not yet recorded, and no
figure of them is given here.
Coordinates are in micrometres from the lower left corner of the die, unless a figure is marked as a core coordinate.
The core starts at (5.76, 3.78).

Flow stages
-----------

Each stage is an OpenROAD script that reads the database of the stage before it and writes its own.
``IN_ODB`` and ``OUT_ODB`` override the two databases, ``SPC_NETLIST`` the netlist, ``SPC_SDC`` the constraints and
``SPC_BUILD_DIR`` the build folder (default ``build/pnr``).
``make floorplan``, ``make pdn`` and ``make place`` run the stages from the project root as
``openroad -exit -no_init -threads 4 flow/scripts/STAGE.tcl``.
The thread count of each layout stage is fixed in the Makefile (``PLACE_THREADS`` for these stages), so that a stage
repeats its result whatever ``THREADS`` says.
A stage runs again only when one of its input files or its command line has changed.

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

The core is held at 2,596.80 x 1,731.24 um (``fixed_core_width`` and ``fixed_core_height`` in ``common.tcl``,
``SPC_OUTLINE=fixed`` by default), so that the tap points of the grid and the supply sources of sign-off stay in place.
This outline meets the two outline goals of the locked sign-off limits: a die area of at most 4,540,000 um2 and a die
width over height of 1.49 to 1.51.
The goals come from the architecture plan, section 5, which sizes the core for the cells of the first full layout of the
frozen RTL at the utilization of 56% that the requirements give.
The table derives the outline from them.

=======================================================  ==================================================
Step                                                     Value
=======================================================  ==================================================
cells of the final layout of commit 0e1a441 (run         1,156,040 um2
record route_12), fill and decap aside
macro area, 12 macros                                    1,360,389 um2
core area at 56%                                         4,493,623 um2
core height at 3:2                                       1,730.82 um, rounded up to 458 rows of 3.78 um:
                                                         1,731.24 um
core width, 1.5 times the height                         2,596.86 um, rounded to 5,410 sites of 0.48 um:
                                                         2,596.80 um
core area                                                4,495,684 um2
die, with margins of 5.76 um west and east and 3.78 um   2,608.32 x 1,738.80 um
south and north
die area                                                 4,535,347 um2 (goal at most 4,540,000 um2)
die width over height                                    1.5001 (goal 1.49 to 1.51)
=======================================================  ==================================================

With the cell area of that layout, this core would stand at 55.97% utilization.
The outline before commit 37fe9b2 was 2,540.16 x 1,693.44 um, sized from the placed cell area of commit 5b68bb5.
The final layout of commit 0e1a441 reached 58.50% in it after the clock tree, repair and hold buffers (run record
route_12), over the 56% of the requirements.

The floorplan stage still computes a size from the netlist and reports it beside the held one.
It starts from the synthesized cell area, after ``remove_buffers`` has taken out the buffers that synthesis kept for
mapping and every flop has been swapped for its scan flop.
The planned cell area is that area times 1.18 for the clock tree and repair.
The scan growth of 1.12 applies only to a netlist without scan flops, so it is 1.00 here.
The core area is the planned cell area plus the macro area, divided by the target utilization of 56%.
Its height at 3:2 is rounded up to whole rows of 3.78 um, and its width is 1.5 times the height on the 0.48 um site grid.

The macro stack sets a floor under this result.
Four slice rows of 219.77 um (the height of the Q macro), two channels of at least 200 um, the back gap of 40 um
between slices 1 and 2 and the south band of 240 um need 1,559.08 um of height.
The west corridor of 80 um, the west band of 800 um, a centre column of at least 200 um and one slice row of
1,488.32 um (Q of 685.49 um, a gap of 100 um, P of 702.83 um) need 2,568.32 um of width, which is 1,712.21 um of height
at 3:2.
In the run of 37fe9b2 this width floor, not the utilization, sets the computed size.

===================================================  ======================================
Figure (run of 37fe9b2, ``reports/floorplan.txt``)   Value
===================================================  ======================================
synthesis buffers removed                            6,092
cells after buffer removal                           50,340, of which 8,558 scan flops
synthesized cell area                                931,996 um2
planned cell area (x 1.00 scan, x 1.18 tree and      1,099,755 um2
repair)
macro area, 12 macros                                1,360,389 um2
core height for 56%                                  1,711.36 um
core height floor of the macro stack                 1,559.08 um (height), 1,712.21 um (width)
core computed from the netlist                       2,568.96 x 1,712.34 um
core held                                            2,596.80 x 1,731.24 um (4.496 mm2, 458 rows)
die                                                  2,608.32 x 1,738.80 um (ratio 1.5001)
planned utilization in the held core                 54.7%
utilization of this netlist in the held core         51.0%
rows removed under the supply buses                  26
===================================================  ======================================

The planned utilization of 54.7% lies below the target of 56%, and the placed figure (see Placement) is 53.03% before
the clock tree and hold repair.

Macro placement
---------------

Each slice k holds Q_k (512x32) on the west and P_k (256x32) on the east, with their pin edges on one line.
All signal pins of these macros lie on one long edge (Metal2), so R0 puts the pins at the bottom and MX at the top.
Slice 0 (R0) and slice 1 (MX) face channel A, and slices 1 and 2 sit back to back.
Slice 2 (R0) faces channel B.
Slice 3 stands on the south band in R0, so its pins face down into the south band, and channel B lies between the back
of slice 3 and the pin edge of slice 2.
The tag ways form two facing pairs, way 0 (R0) over way 1 (MX) and way 2 (R0) over way 3 (MX), at core x 80.
Macro origins are snapped down to the 0.48 x 0.42 um track grid, and P_k is then placed so that its pin edge matches Q_k.
The snap puts the tag ways at core x 79.68.

====================================  ======  ========  ===========  =========  ===========  =========
Instance (run of 37fe9b2, macros      Master  Orient    x0           y0         x1           y1
stage)
====================================  ======  ========  ===========  =========  ===========  =========
``g_slice[0].u_slice/u_q_ram``        2P 512  R0        1,114.08     1,514.94   1,799.57     1,734.71
``g_slice[0].u_slice/u_p_ram``        2P 256  R0        1,899.36     1,514.94   2,602.19     1,651.91
``g_slice[1].u_slice/u_q_ram``        2P 512  MX        1,114.08     1,055.04   1,799.57     1,274.81
``g_slice[1].u_slice/u_p_ram``        2P 256  MX        1,899.36     1,137.84   2,602.19     1,274.81
``g_slice[2].u_slice/u_q_ram``        2P 512  R0        1,114.08     795.06     1,799.57     1,014.83
``g_slice[2].u_slice/u_p_ram``        2P 256  R0        1,899.36     795.06     2,602.19     932.03
``g_slice[3].u_slice/u_q_ram``        2P 512  R0        1,114.08     243.60     1,799.57     463.37
``g_slice[3].u_slice/u_p_ram``        2P 256  R0        1,899.36     243.60     2,602.19     380.57
``u_tag/g_way[0].u_tag_ram``          1P 256  R0        85.44        1,616.16   869.92       1,734.94
``u_tag/g_way[1].u_tag_ram``          1P 256  MX        85.44        1,244.04   869.92       1,362.82
``u_tag/g_way[2].u_tag_ram``          1P 256  R0        85.44        1,115.52   869.92       1,234.30
``u_tag/g_way[3].u_tag_ram``          1P 256  MX        85.44        743.40     869.92       862.18
====================================  ======  ========  ===========  =========  ===========  =========

Every instance name ends in ``/u_macro``.
The positions are read from ``4_place.odb`` and equal the console of the macros stage.

Several changes to this arrangement follow from global routes recorded in the clock tree and routing runs.
Slice 3 was MX in the flow of commit c910991, with its pins facing channel B, while the placer put most of its logic in
the south band behind the macros.
Its nets then had to cross P_3 and Q_3, where Metal2 to Metal4 have no free track (Clock tree and routing runs, grt_7).
With slice 3 in R0 its logic sits in the south band in front of its own pins, and channel B serves slice 2 alone
(Clock tree and routing runs, grt_9).
The tag ways moved east to open a north-south corridor along the west edge, taken from the centre column, because the
nets from tag channel 2 to the lock unit below tag way 3 had no way around the tag column (Clock tree and routing runs,
grt_7, and the comment on ``west_corridor`` in ``common.tcl``).
The corridor was 48 um wide at first, and the global route of commit 5b68bb5 still overflowed 69 vertical gcell edges in
it where it meets the west band (Clock tree and routing runs, grt_10).
On the outline of 37fe9b2 it is 80 um wide.
The outline grew by 56.64 um in width, of which the corridor took 32 um and the centre column 24.64 um.
The gap between Q_k and P_k is 100 um, as a corridor for north-south routes in the east half (Clock tree and routing
runs, grt_1).
An arrangement with the slices on the south edge, without a south band under them and with a Q-P gap of 52 um, was left
out because the lock unit spread out of the west band with its nets across tag way 3, and the 52 um gap overflowed
between P_1 and P_2 (Clock tree and routing runs, grt_8).

The south band is 240 um high, and channel B takes 58% of the height that the south band, the four slice rows and the
back gap leave for the two channels (``south_band`` and ``channel_b_share`` in ``common.tcl``).
On the layouts of commits 5b68bb5 and 0e1a441 the west mouth of channel B overflowed, with lock unit cells spread into
it (Clock tree and routing runs, grt_10 and grt_attribution), while the south band of 280 um of the layout of 0e1a441
held cells on only 24% of its rows (comment on ``south_band`` in ``common.tcl``).
Three placements of the new outline, each routed globally by ``flow/scripts/grt_probe.tcl`` (15 passes, the layer
adjustments of the global route stage, no clock tree, 4 threads), compare the split of the height
(Clock tree and routing runs, grt_12 to grt_14).

==============  ===========  ===========  ===========  ===============  ==================================
Run record      South band   Channel B    Channel A    Total overflow   Overflowing gcell edges
==============  ===========  ===========  ===========  ===============  ==================================
grt_9           280 um       247 um       247 um       54               outline of 5b68bb5, on nets from
                                                                        tag channel 2 to the lock unit
grt_12          280 um       266 um       266 um       61               53, all horizontal: 43 at the west
                                                                        mouth of channel B (x 1,123 to
                                                                        1,174 um, y 497 to 770 um), 10 in
                                                                        the west band (x 223 to 346 um)
grt_13          240 um       286 um       286 um       318              267: 82 in the west band, 67 over
                                                                        tag way 3, 57 at the west mouth
                                                                        of channel B, 35 in channel B east
                                                                        of it, 19 in the west corridor, 7
                                                                        elsewhere
grt_14          240 um       332 um       240 um       1                1, horizontal on Metal5 in channel
                                                                        B (x 1,260 to 1,267 um, y 497 to
                                                                        504 um)
==============  ===========  ===========  ===========  ===============  ==================================

The edge counts and boxes are read from the congestion reports of the probes.
The placement of grt_14 has the floorplan of the run of 37fe9b2 (the same macro positions, rows and blockages), but it
was made before the tie cells took their loads at the load pins (see Placement), with 1,394 new tie cells against 1,523.
The database of the run of 37fe9b2 itself has no recorded global route yet.
A probe holds neither the clock tree nor the repair buffers of the later stages.

Channels and keep-out areas
---------------------------

==========================  ======================================  ===============================
Area (run of 37fe9b2)       Extent                                  Size
==========================  ======================================  ===============================
channel A                   y 1,274.81 to 1,514.94, x 1,114.08 on   240.13 um between pin edges
channel B                   y 463.37 to 795.06, x 1,114.08 on       331.69 um from the back of
                                                                    slice 3 to the pin edge of
                                                                    slice 2
space behind P_3            y 380.57 to 463.37, x 1,899.36 on       82.80 um, a keep-out
tag channel 1               y 1,362.82 to 1,616.16, x 85.44 to 870  253.34 um between pin edges
tag channel 2               y 862.18 to 1,115.52, x 85.44 to 870    253.34 um between pin edges
back gap, slices 1 and 2    y 1,014.83 to 1,055.04                  40.21 um
gap between tag ways 1, 2   y 1,234.30 to 1,244.04                  9.74 um
gap between Q_k and P_k     x 1,799.57 to 1,899.36                  99.79 um
west corridor               x 5.76 to 85.44, y 243.78 on            79.68 um wide
centre column               x 885.76 to 1,114.08, y 243.78 on       228.32 um wide
west band                   x 5.76 to 885.76, y 243.78 to 743.40    880 x 499.62 um
south band                  y 3.78 to 243.78                        240 um, rows from y 52.92
==========================  ======================================  ===============================

Without the snap to the track grid, the channels would be 240.31 um (channel A) and 331.85 um (channel B), 42% and 58%
of the 572.16 um that remain of the core height after the south band of 240 um, four slice rows of 219.77 um and the
back gap of 40 um.
The centre column stays above its floor of 200 um.
Every macro keeps a hard placement blockage of 40 um in front of its pin edge, over its full width.
For slice 3 this halo lies in the south band (y 203.60 to 243.60), so its logic sits between the supply buses and the
halo.
The gap between Q_k and P_k over the macros and the gap between tag ways 1 and 2 are hard blockages as well, which
keeps the vertical tracks between Q_k and P_k free for north-south routes.
The back gap between slices 1 and 2 and the spaces behind the shorter P macros between P_2 and P_1 and above P_0 are
hard blockages too, because they reach the channels only across macros, where no vertical track is free.
The empty back gap carries the east headers and handshakes to the centre column.
The space behind P_3, up to the top of Q_3, is a hard blockage as well: cells placed there reach the south band and
P_3's pins only across P_3 (on the layout of commit c044831, mend_2, about 25 such nets gave 475 overflowing gcell
edges at the first global route).
``4_place.odb`` holds 21 hard blockages.
The port buffers of the east pins level with the keep-out behind P_2 and P_1 (the other ``dr_*`` and ``eg_*`` ports)
have no row near their pins. ``place.tcl`` puts them in the centre column at the west end of the back gap, 30 um west of
Q_2, before the electrical repair, so that each port net runs along the back gap and the keep-out; legalized below
P_2, their nets crossed P_2 (340 overflowing gcell edges at mend_2's first global route).

The rows are cut around every macro body and under every hard blockage, so no rail or via stack lies in a pin halo.
Beside a macro a row ends 3.36 um (7 sites) short of the macro's left or right edge.
The NWell of the macros reaches their left and right edges, and the NWell of a row runs to the row's end, so the gap
between the two falls under the well rules of the kit's deck: NW.b1 (1.8 um between wells of different nets), NBL.d
(2.2 um) and NBL.c (3.2 um).
The widest of them, 3.2 um, rounded up to whole sites of 0.48 um gives 3.36 um.
Before commit 37fe9b2 the rows ended two sites (0.96 um) from a macro, which was enough to keep ``check_placement``
from failing (``DPL-0011``) on a cell that abutted a macro in the first trial, but not enough for the well rules.
A row segment shorter than 10 sites is dropped.
The macros stage of the run of 37fe9b2 cut 302 rows into 657 segments on 432 row positions, from y 52.92 to
y 1,685.88.

The macros stage writes nine density caps (partial blockages) into ``2_2_macros.odb``.
``place.tcl`` removes the eight channel caps before global placement, because they pushed slice and tag cells out of
their channels (Clock tree and routing runs, grt_2), and removes the centre column cap after global placement, because
the detailed placer treats a partial blockage as a hard one (``DPL-0036`` on 1,683 cells in the first trial).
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
``hi_data[127:64]`` uses the part of channel B below the west band's top edge.
``dr_data`` and ``eg_data`` bits 96 to 127 enter at the east end of the south band, between the supply buses and the
pin halo of slice 3.
The control port and the test port both lie on the south edge west of the centre column, because slice 3 stands on
the south edge east of it.
A port that matches no group stops ``pins.tcl``.

The table gives the range that ``pins.tcl`` spreads each group over and its pin step, from the console of the pins
stage of the run of 37fe9b2.

=====  =======  =====  ======================  ======  ==========================================================
Edge   Layer    Pins   Range                   Step    Ports
=====  =======  =====  ======================  ======  ==========================================================
west   Metal3   64     y 1,363.18..1,515.25    2.10    ``hi_data[63:0]``, channel A inside tag channel 1
west   Metal3   64     y 463.55..743.78        4.20    ``hi_data[127:64]``, level with channel B
west   Metal3   44     y 862.56..1,115.62      5.46    other ``hi_*``, in tag channel 2
east   Metal3   128    y 1,274.94..1,515.25    1.68    ``dr_data[63:0]``, ``eg_data[63:0]``, channel A
east   Metal3   64     y 463.55..795.40        5.04    ``dr_data[95:64]``, ``eg_data[95:64]``, channel B
east   Metal3   64     y 51.78..203.78         2.10    ``dr_data[127:96]``, ``eg_data[127:96]``, south band
east   Metal3   83     y 937.03..1,132.84      2.10    other ``dr_*`` and ``eg_*``, between P_2 and P_1
south  Metal2   3      x 970.00..1,030.00      19.68   ``core_clk``, ``rst_n``, ``ctl_clk``, centre column
south  Metal2   107    x 25.76..569.76         4.80    ``s_axi_*``, ``irq``
south  Metal2   23     x 589.76..865.76        12.00   ``tck`` ``tms`` ``tdi`` ``tdo`` ``trst_n`` ``test_mode``
                                                       ``scan_en`` ``scan_in[7:0]`` ``scan_out[7:0]``
=====  =======  =====  ======================  ======  ==========================================================

Power grid
----------

====================  ==========  ===================================================================
Layer                 Direction   Shapes
====================  ==========  ===================================================================
Metal1                horizontal  rails of 0.44 um on every row
Metal4                vertical    the macros' own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
Metal5                horizontal  straps of 3 um over every macro, 30 um pitch per rail, rails 15 um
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
The TopMetal1 strap width and pitch were chosen on an earlier trial, where 6 um straps at 45 um per rail halved the
worst static drop of 10 um straps at 90 um (comment in ``pdn.tcl``).

The Metal5 straps are 3 um wide since commit 37fe9b2, against 2 um before.
The requirements limit the supply current density to 70% of the LEF DC limit at 1.25 times the power of the peak
workload, which is 56% at the workload itself.
On the final layout of commit 0e1a441, with 2 um straps, ``measure_current.py`` found four segments over 56% and none
over 70%, the worst at 61.95% on a single Via4 cut of a VDD strap over P_3.
The highest currents ran through the corner cuts of the Via4 arrays where a strap crosses a macro's Metal4 supply pins
(comment in ``pdn.tcl``), and a wider strap gives each crossing more cuts.
The current density and the static drop of the 3 um grid are not yet measured.
No static IR drop analysis was run on the databases of the run of 37fe9b2.

In the pdn stage of the run of 37fe9b2, ``pdngen`` reported 32 places without a Via4 on ``VDD`` (``PDN-0110``), all on
the strap at y 1,221.34 to 1,224.34 over P_1.
That strap overlaps the ends of P_1's ``VDDARRAY!`` pins (y 1,137.84 to 1,221.40) by 0.06 um and does not reach its
``VDD!`` pins, which start at y 1,227.77.
The ``VDDARRAY!`` pins also cross the ``VDD`` straps at y 1,161.34 and y 1,191.34, and ``check_power_grid`` reported
every shape of both nets connected.

Each edge holds two buses in the 46 um of the core next to it, where no rows are placed.
On the north edge VDD runs outside (y 1,718.02 to 1,733.02) and VSS inside (y 1,698.02 to 1,713.02).
On the south edge VSS runs outside (y 5.78 to 20.78) and VDD inside (y 25.78 to 40.78).
A strap of the inner rail ends inside its bus.
A strap of the outer rail ends 3 um short of the inner bus and continues on a Metal5 jumper of its own width under the
inner bus, with a TopVia1 array of 6 x 6 cuts at the strap end and one of 6 x 17 cuts under the outer bus.
In the run of 37fe9b2, 115 straps of the two rails reach both buses, through 115 strap extensions, 115 Metal5 jumpers
and 230 TopVia1 arrays (console of the pdn stage).
Every TopMetal1 line wider than 5 um keeps at least 5 um to its neighbours: the straps are 16.5 um apart and the buses
5 um.

The supply pins are 15 um wide TopMetal1 boxes on the bus of their rail at the tap points.
W is the die width of 2,608.32 um.

===========  =====  ======  ===========  ===========  ==================================
Net (run of  Edge   Tap     x            y (centre)   Pin box
37fe9b2)
===========  =====  ======  ===========  ===========  ==================================
VDD          north  W/6     434.720      1,725.520    427.220 1,718.020 442.220 1,733.020
VDD          north  W/2     1,304.160    1,725.520    1,296.660 1,718.020 1,311.660 1,733.020
VDD          north  5W/6    2,173.600    1,725.520    2,166.100 1,718.020 2,181.100 1,733.020
VDD          south  W/3     869.440      33.280       861.940 25.780 876.940 40.780
VDD          south  2W/3    1,738.880    33.280       1,731.380 25.780 1,746.380 40.780
VSS          south  W/6     434.720      13.280       427.220 5.780 442.220 20.780
VSS          south  W/2     1,304.160    13.280       1,296.660 5.780 1,311.660 20.780
VSS          south  5W/6    2,173.600    13.280       2,166.100 5.780 2,181.100 20.780
VSS          north  W/3     869.440      1,705.520    861.940 1,698.020 876.940 1,713.020
VSS          north  2W/3    1,738.880    1,705.520    1,731.380 1,698.020 1,746.380 1,713.020
===========  =====  ======  ===========  ===========  ==================================

These ten points on TopMetal1 are the power sources for the static drop analysis (``build/pnr/reports/taps.txt``), and
the sign-off configuration lists the same ten points as its supply sources.
In the pdn stage of the run of 37fe9b2, ``check_power_grid`` reported every shape of VDD and of VSS connected
(``PSM-0040``).

Placement
---------

``place.tcl`` reads ``flow/spc_func.sdc`` and runs global placement at a target density of 65% with timing-driven and
routability-driven modes off, with only the centre column cap in place.
The scan chains are then stitched by placement, one set per clock, before any repair buffer exists (Scan document).
``ties_split`` (``flow/scripts/ties.tcl``) follows.
Synthesis leaves one tie cell for each constant, so the ``RESET_B`` pins of the flops without a reset hang on a few
tie-high cells spread across the die.
The procedure splits every tie net by location: each load is taken at its pin, the loads in one 50 um square are
connected to a new tie cell of the same kind, at most 8 of them, placed at their centre, and a tie cell that drives a
port keeps the port.
Until commit 37fe9b2 a load was taken at the centre of its instance, so the tied pins of a macro all fell on the
macro's centre and their tie cells landed on its far side (57 tie nets across overflowing gcell edges on the layout of
commit 0e1a441, Clock tree and routing runs, grt_attribution).
One tie cell per load pin (``repair_tie_fanout``) took the placed utilization over the 56% limit (Clock tree and
routing runs, grt_9, and the comment at the top of ``ties.tcl``).
The stage then removes the last density cap, estimates placement parasitics, buffers the ports, runs ``repair_design``,
legalizes with ``detailed_placement``, repairs setup with ``repair_timing`` and legalizes again.
``check_placement`` stops the stage on a violation, and the stage wrote ``4_place.odb``.
The procedure ``move_into_channels`` in ``place.tcl`` is defined but not called (comment in ``place.tcl`` and
Clock tree and routing runs, grt_2).

=============================================================  ==========================================
Step (run of 37fe9b2, console of the place stage)              Result
=============================================================  ==========================================
global placement                                               431 iterations, 48 s
scan chains                                                    8,558 flops on 8 chains: six on
                                                               ``core_clk`` of 1,328 flops, chain 6 on
                                                               ``ctl_clk`` of 154, chain 7 on ``tck`` of
                                                               436
``ties_split``                                                 37 tie nets, 7,067 loads on 1,523 new tie
                                                               cells
``buffer_ports``                                               415 input and 216 output buffers
``repair_design``                                              8,560 buffers in 2,077 nets, 142 cells
                                                               resized, +3.1% area
first ``detailed_placement``                                   average displacement 4.4 um, maximum
                                                               314.6 um, 8 s
``repair_timing -setup``                                       worst slack -9.738 to -0.395 ns, 212
                                                               buffers added, 53 removed, 703 cells
                                                               resized, 66 endpoints left, 100 s
second ``detailed_placement``                                  maximum displacement 81.4 um, 2 s
=============================================================  ==========================================

==================================================  ======================
Figure (run of 37fe9b2, ``4_place.odb``)            Value
==================================================  ======================
cells, without fill and decap                       61,177
cell area                                           1,023,697 um2
utilization, cells and macros over core             53.03%
cell share of the core outside the macros           32.65%
worst setup slack, func, slow corner                -0.397 ns
total negative slack                                -6.613 ns
==================================================  ======================

Utilization comes from ``openroad -python -exit flow/scripts/utilization.py build/pnr/4_place.odb``.
Timing uses the slow Liberty views of the cells and macros, ideal clocks and placement parasitics
(``build/pnr/reports/place_timing.rpt`` and ``place_timing_summary.txt``).
The worst path runs from ``u_csr/cfg_data_drives[2]`` on ``ctl_clk`` through the lock unit to
``u_lock/log_stripe_q[18]`` on ``core_clk`` (-0.397 ns).
Three of the ten worst paths start at ``u_hi_ingress/u_skid/head_ptr_n_q`` and end at ``u_dr_ingress/u_skid``
(``in_ready``, ``count_q[1]``) and at ``u_parity_ctrl/c2_p_fresh_q`` (-0.346 to -0.186 ns).
The other six start at ``u_parity_ctrl/s_slot_q[5]`` and end in the ``s_q`` registers of ``g_slice[1]``, or start at
``u_beat_arb/c2_slot[2]`` and end at ``u_parity_ctrl/asm_word_q[1]`` and ``asm_busy_q`` (-0.175 to -0.153 ns).

``flow/scripts/region_cells.tcl`` counts the standard cells of each unit by the lower left corner of the cell in a box
(``REGION_ODB=build/pnr/4_place.odb REGIONS="name x0 y0 x1 y1 ..." openroad -exit -no_init
flow/scripts/region_cells.tcl``).
On ``4_place.odb`` of the run of 37fe9b2 it gives the following counts, where "other" is every cell outside a named
unit (port buffers, repair buffers, tie cells).

=======================  ====================================  =======  ===============================================
Area                     Box (x0 y0 x1 y1)                     Density  Largest units (cells)
=======================  ====================================  =======  ===============================================
south band under the     1,114.08 3.78 2,602.56 243.60         0.25     ``g_slice[3]`` 3,273, ``u_parity_ctrl`` 1,284,
slices                                                                  other 410
south band west of the   5.76 3.78 1,114.08 243.78             0.22     ``u_parity_ctrl`` 3,640, other 291
slices
channel B                1,114.08 463.37 2,602.56 795.06       0.54     ``u_lock`` 3,943, ``g_slice[2]`` 3,942,
                                                                        ``u_tap`` 1,660, other 1,362, ``u_mbist``
                                                                        1,017
space behind P_3         1,899.36 380.57 2,602.56 463.37       0.44     ``g_slice[3]`` 229, ``u_tap`` 222,
                                                                        ``u_dr_ingress`` 187
channel A                1,114.08 1,274.81 2,602.56 1,514.94   0.39     ``g_slice[1]`` 3,166, ``g_slice[0]`` 2,530,
                                                                        other 875
west band                85.44 243.78 885.76 743.40            0.54     ``u_lock`` 8,088, ``u_parity_ctrl`` 3,486,
                                                                        ``u_flush`` 2,856, other 860
west corridor            5.76 243.78 85.44 1,735.02            0.17     ``u_flush`` 486, ``u_hi_ingress`` 283, other
                                                                        259
centre column            885.76 243.78 1,114.08 1,735.02       0.28     ``u_lock`` 1,583, ``u_parity_ctrl`` 1,264,
                                                                        ``g_slice[0]`` 797, ``g_slice[1]`` 708
tag channel 1            85.44 1,362.82 869.92 1,616.16        0.15     ``g_slice[0]`` 475, ``u_tag`` 375
tag channel 2            85.44 862.18 869.92 1,115.52          0.39     ``u_tag`` 2,379, ``u_lock`` 605, ``u_csr`` 494
=======================  ====================================  =======  ===============================================

Over the whole die the same script counts 4,011 cells of ``g_slice[3]``, 3,943 of ``g_slice[2]``, 3,909 of
``g_slice[1]``, 3,893 of ``g_slice[0]``, 14,342 of ``u_lock`` and 2,901 of ``u_tag``.
Of the slice 3 cells, 3,273 lie in the south band under slice 3, in front of its pins, 504 in channel B and 229 behind
P_3.
The lock unit has 3,943 cells in channel B, against 8,088 in the west band.

``flow/scripts/layout_image.py`` draws the placed database with its macros, keep-out areas, pins and the cell density
in bins of 20 um (``make pictures``, ``build/pnr/reports/place.png``).
No picture was drawn for the run of 37fe9b2.

The static IR drop and the supply current density of this floorplan are not yet measured, and its clock tree, its
global route after the tree with the repair round, and its detailed route are not yet recorded.
The global-route probes of the new outline (see Macro placement) ran without the clock tree and its buffers.

Checks
------

``flow/scripts/floorplan_check.py`` holds a placed database to the floorplan targets and exits with 1 on any miss
(``make check-floorplan``).
Its rules, in core coordinates:

- utilization of cells (without fill and decap) and macros over the core of at most 56%, and every instance placed;
- four macros of each master with indices 0 to 3;
- orientation per macro kind: tag ways R0, MX, R0, MX for indices 0 to 3, and P and Q macros R0, MX, R0, R0;
- in every slice Q west of P with equal pin edges, and Q at x 1,000 um or more;
- every tag way with its east edge at x 880 um or less (east of the 80 um corridor) and its lower edge at y 735 um
  or more;
- slices in order 0 to 3 from north to south, and tag ways in order 0 to 3 from north to south;
- at least 80 um in channel A and in each tag channel between the facing pin edges, and in channel B between the top
  of slice 3 and the pin edge of slice 2;
- slices 1 and 2 back to back, and no cell within 40 um in front of the pin edge of any of the 12 macros;
- no row closer than 3.2 um to a macro on any of its four edges, beside it or above or below it (the NBL.c spacing
  of the well rules);
- ``hi_*`` on the west edge, ``dr_*`` and ``eg_*`` on the east, control, test, scan, clock and reset ports on the
  south, no signal pin elsewhere;
- signal pins on Metal2 to Metal5;
- every pin shape on the manufacturing grid (0.005 um), since the detailed router stops on an off-grid pin
  (DRT-0416);
- ``hi_data`` bits 0 to 63 level with channel A and 64 to 127 with channel B; ``dr_data`` and ``eg_data`` bits 0 to
  63 level with channel A, 64 to 95 with channel B and 96 to 127 between the core's lower edge and the pin edge of
  slice 3; ``core_clk``, ``ctl_clk`` and ``rst_n`` between the east edge of the tag ways and the west edge of the Q
  macros;
- VDD and VSS pins on TopMetal1 within 1 um of their five tap points;
- no signal wire above Metal5, nothing on TopMetal2 or TopVia2;
- 5 um between TopMetal lines where one is wider than 5 um and they run side by side for more than 50 um.

The pin grid item and the row clearance above and below a macro came with commit 1e5cb31, after the run of 37fe9b2;
on that run's database the pin grid item fails.
On ``4_place.odb`` of the run of 37fe9b2 the 53 items of the check of that time pass and the exit status is 0
(``openroad -python -exit flow/scripts/floorplan_check.py build/pnr/4_place.odb``).
The utilization item reads 53.03%, channel A 240.13 um, channel B 331.69 um, each tag channel 253.34 um and the back
gap 40.21 um, and no row lies closer than 3.2 um to a macro.
The signal wire item has nothing to judge before routing (0 wired nets).
On a routed database the item reads the wires through ``odb.dbWireDecoder`` (commit e33889e).
On the final layout of commit 0e1a441 the row clearance item fails with 455 rows closer than 3.2 um to a macro, and
the utilization item fails at 58.50%.

A copy of the database of the run of 37fe9b2 was changed in two places: P_1 (``g_slice[1].u_slice/u_p_ram``) turned
to R0 on the same lower left corner, and ``dr_data[100]`` moved on the east edge from y 177.02 to y 600.00, into
channel B.
The check on the copy failed with three misses and exit status 1 (its figures are core coordinates):

==========================  ==============================================================================
Item                        Output
==========================  ==============================================================================
``orientation p1``          ``FAIL orientation p1: R0, planned MX``
``slice 1``                 ``FAIL slice 1: Q at x 1108.32, P at x 1893.60, pin edges 1271.03 and 1134.06 um``
``pin positions``           ``FAIL pin positions: ... misses ['dr_data[100] at y 596.22']``
==========================  ==============================================================================

The other 50 items passed on the copy.
A database path that does not exist stops the check with ``ERROR: database not found`` and exit status 1.
