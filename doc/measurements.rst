Own measurements
================

The project's own scripts measure the targets that the ``signoff`` command does not judge: utilization, spare cells,
decap, clock insertion and the macro clock lead, supply current density, and the TopMetal2 space rule TM2.bR.
One more script reports the activity and power of the 12 SRAM macros in the power workload, without a limit.
The fill script of the GDS stage reports the global density of each filled layer.
Except for ``utilization.py``, each script takes its inputs on one command line and ends with a line ``PASS`` or
``FAIL: reason``.
The database and clock scripts print one line per figure as ``name value unit``.
The exit code is 0 on ``PASS``, 1 when a limit is missed and 2 when the script cannot run (a missing file, clock,
column, section or layer, a line that is not read, a crash of the tool).
A script never passes on an empty input: a database without spare groups, a clock without registers, a CSV file
without segments or a GDS without TopMetal2 fails.

The scripts are run from the project root.
The database scripts run in the OpenROAD Python interpreter, ``measure_clock.py`` in plain Python, which starts one
OpenROAD session per corner, ``macro_activity.py`` in plain Python, and the GDS scripts in a Python with the ``klayout`` module (``PYTHON_EXE``, else
``python3``).
``make measure`` runs every script but ``fill.py`` on the final layout, and ``make gds`` runs ``fill.py``.

=============================  ==========================  ==========================================================
Script                         Target                      Limit and its source
=============================  ==========================  ==========================================================
``utilization.py``             utilization                 cells and macros at most 56% of the core (requirements,
                                                           Floorplan); the limit is judged by ``floorplan_check.py``
``measure_spares.py``          spare cells                 1.5% to 3% of the standard cell area, no row point more
                                                           than 150 um from a group, every input tied (requirements,
                                                           Targets)
``measure_decap.py``           decap                       decap in all free row space (requirements, Targets)
``measure_clock.py``           clock insertion and lead    macro clock lead at least 1.0 ns at the slow corner
                                                           (specification, Budgets), ``ctl_clk`` insertion within
                                                           150 ps of ``core_clk`` at the crossing registers
                                                           (architecture plan, Clocks)
``measure_current.py``         supply current density      56% of the LEF DC limit at the workload's power, which is
                                                           70% at 1.25 times that power (requirements, Targets)
``measure_rail_current.py``    Metal1 rail current         the same limit, on the Metal1 rails, whose currents the
                                                           IR solver does not give
``macro_activity.py``          macro activity and power    no limit; the enables, accesses and power of each SRAM
                                                           macro in the workload that gives the IR and current
                                                           density figures (requirements, Targets)
``check_tm2_br.py``            TopMetal2 wide-line space   5 um between TopMetal2 lines where one is wider than 5 um
                                                           and they run side by side for more than 50 um (the kit's
                                                           TM2.bR, requirements)
``fill.py``                    fill density                global density of each filled layer within the kit's
                                                           limits (requirements, Targets)
=============================  ==========================  ==========================================================

Results on the final layout
---------------------------

The figures below are those of the layout of commit bc1d510 (``make gds THREADS=4`` at commit 50f2d78, RTL
87b5035; ``runs/measure.txt``), beside those of the layout of commit 0e1a441 on its old outline of 2,540.16 x
1,693.44 um. ``make measure`` stopped at the clock step (exit 1); its current and TM2.bR steps were then run with the
same command lines.

========================================  ===============================  =============================================
Figure                                    Layout of commit bc1d510         Layout of commit 0e1a441
========================================  ===============================  =============================================
utilization                               56.38% (over the 56% limit)      58.50% (over the 56% limit)
spare cell area                           2.307%, 189 groups, farthest     2.244%, 181 groups, farthest row point
                                          row point 102.33 um (PASS)       110.43 um (PASS)
decap share of the free row space         92.797%, the rest in gaps        91.773%, the rest in gaps narrower than
                                          narrower than                    ``sg13g2_decap_4`` (PASS)
                                          ``sg13g2_decap_4`` (PASS)
macro clock lead, slow corner             1.215 ns (typ 0.713, fast        1.259 ns
                                          0.427 ns)
``ctl_clk`` to ``core_clk`` at the        595.1 ps slow, 344.0 ps typ,     650.3 ps at the slow corner (FAIL)
crossing registers                        193.8 ps fast (FAIL)
worst current density                     79.154% of the LEF DC limit,     61.950% of the LEF DC limit (FAIL at 56%)
                                          VDD Metal1 0.26 um at x
                                          1,931.7 um y 83.8 um; 5 over
                                          56%, 1 over 70% (FAIL)
SRAM macro power (estimate, typical)      62.843 mW of 172.337 mW          not measured
                                          (36.46%), 12 macros (PASS)
TM2.bR violations                         0 (PASS)                         0, on the GDS filled by ``fill.py``
global density after fill                 Activ 39.95%, Metal2 to Metal5   Activ 39.94%, Metal2 to Metal5 37.17% to
                                          37.05% to 50.02%, TopMetal2      49.24%, TopMetal2 45.42%
                                          45.15%
========================================  ===============================  =============================================

The figures of the final layout come from ``make measure`` after ``make signoff``, whose parasitics and currents the
clock and current scripts read, and the fill figures from ``build/pnr/reports/fill.txt`` of ``make gds``.
``macro_activity.py`` was added after that run of ``make measure`` and was run alone on the folder of the same
whole sign-off run (``runs/macro_activity.txt``).

Utilization
-----------

::

    openroad -python -exit flow/scripts/utilization.py DATABASE.odb

The script prints the core size and area, the count and area of the standard cells (fill and decap aside) and of the
macros, the unplaced instances, ``utilization_pct`` (cells and macros over the core) and
``cell_utilization_of_free_core_pct`` (cells over the core outside the macros).
It has no limit of its own and ends without a verdict.
A missing database, a database without a block or core, or one without standard cells stops it with exit code 1.

The core of the held outline is 2,596.80 x 1,731.24 um (4,495,684 um2).
On the placed database of the run of commit 37fe9b2 the script gives 53.03% (*Floorplan, power grid and placement*,
section Placement).
The cell area of the final layout of commit 0e1a441 would stand at 55.97% in this core (same document, section Core
size).
The final layout on this outline is not yet measured (``make measure``).

Floorplan check
---------------

``flow/scripts/floorplan_check.py`` holds a database to the floorplan targets, utilization included, and exits with 1
on any miss.
Its items are listed in *Floorplan, power grid and placement*, section Checks.
``make check-floorplan`` runs it on the placed database, and CI runs that target.
Commit 1e5cb31 changed three of its items:

- row clearance: no row comes within 3.2 um of a macro on any of its four edges, above and below it as well as beside
  it (the NBL.c spacing of the kit's well rules);
- pin grid (new): every pin shape of the block lies on the manufacturing grid of 0.005 um, because the detailed router
  stops on a pin shape off that grid (DRT-0416);
- pin positions: ``hi_data`` bits 96 to 127 lie on the west edge between the core's lower edge and the lower edge of
  tag way 3, level with the logic of slice 3.

On the final database of commit 0e1a441 the check failed on utilization (58.50%) and on row clearance (455 rows closer
than 3.2 um to a macro, judged beside the macros only), and found no signal wire above Metal5 (commit e33889e).
On the database of run route_15 the pin grid item fails on ``dr_data[0]`` and other west and east pins (*Clock tree
and routing runs*, grt_15 and route_15).
On the final layout of the last commit the check is not yet run::

    openroad -python -exit flow/scripts/floorplan_check.py build/pnr/8_final.odb

Spare cells
-----------

::

    openroad -python -exit flow/scripts/measure_spares.py DATABASE.odb

Spare cells are the instances whose names start with ``spare_``.
Every such name must have the form ``spare_GROUP_KIND_INDEX``, with a decimal group number, a kind in lower-case
letters and digits, and a decimal index within the group and kind (``spare_12_nand2_0``, ``spare_12_dff_0``,
``spare_12_tielo_0``).
A name that starts with ``spare_`` and does not match this form stops the script with exit code 2.
The tie cell of a group may carry the group's name, and then counts as a spare cell.

=========================  =======================================================================================
Figure                     Definition
=========================  =======================================================================================
``spare_groups``           number of distinct group numbers
``spare_cells``            number of spare instances
``spare_area_pct``         spare cell area over the area of all standard cells (fill, decap and macros aside),
                           pass band 1.5% to 3%
``max_distance``           largest straight-line distance from a point on a placement row to the nearest group
                           centre, limit 150 um; its place is ``max_distance_x`` and ``max_distance_y``
``untied_inputs``          spare input pins that are floating, undriven, driven by a port or driven by any cell
                           other than ``sg13g2_tiehi`` or ``sg13g2_tielo``; supply nets count as tied
``unplaced_spares``        spare instances that are not placed
=========================  =======================================================================================

Row points lie on the centre line of every row, at both ends and at equal steps of at most 10 um.
A group centre is the centre of the bounding box of the group's instances.

Decap
-----

::

    openroad -python -exit flow/scripts/measure_decap.py DATABASE.odb [--bound-um2 AREA]

Free row space is the row area that no logic cell and no macro covers: the area under decap cells
(``sg13g2_decap_*``), under plain fill (``sg13g2_fill_*``) and the empty sites.
The script reports each of the three in um2 and as a percentage of the free row space.
A gap is a run of sites in one row between logic cells, macros, decap cells and the row ends, empty or under fill.
Without ``--bound-um2`` only gaps narrower than ``sg13g2_decap_4`` (1.92 um) may stay without decap, and every wider
gap fails the check.
With ``--bound-um2`` the check fails when the total of all gaps exceeds that area.
``narrow_gap_area`` and ``wide_gap_area`` give the two totals, ``widest_gap`` the widest gap and its place.

Clocks
------

::

    python3 flow/scripts/measure_clock.py DATABASE.odb SDC [--spef CORNER=FILE ...] [--corners slow typ fast]
        [--clocks core_clk ctl_clk tck] [--lead-clock core_clk] [--crossing ctl_clk core_clk] [--log STEM]

Each corner is timed in its own OpenROAD session (``flow/scripts/measure_clock.tcl``), with the kit's standard
cell Liberty and the SRAM Liberty of that corner:

======  ==================================  ================================================
Corner  Standard cells                      SRAM macros
======  ==================================  ================================================
slow    ``sg13g2_stdcell_slow_1p08V_125C``  ``RM_IHPSG13_*_slow_1p08V_125C``
typ     ``sg13g2_stdcell_typ_1p20V_25C``    ``RM_IHPSG13_*_typ_1p20V_25C``
fast    ``sg13g2_stdcell_fast_1p32V_m40C``  ``RM_IHPSG13_*_fast_1p32V_m55C``
======  ==================================  ================================================

The SDC is read as given, so its derates apply.
Parasitics come from the SPEF of the corner where one is given, else from the placement estimate with the
platform's layer RC (``PARASITICS placement`` in the output).
All clocks are propagated.
The insertion delay of a register is the late arrival of the rising edge at its clock pin less the time of the
source edge (half a period for a register clocked on the falling source edge).
Macros are not registers here.

=======================================  ==============================================================================
Figure (per corner and clock)            Definition
=======================================  ==============================================================================
``insertion_min``, ``_mean``, ``_max``   insertion delay over the clock's registers
``skew``                                 largest less smallest insertion delay
``macro_clock_max``                      latest arrival at the ``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``
                                         pins of the ``RM_IHPSG13_*`` instances, for the lead clock
``macro_lead``                           mean register insertion of the lead clock less ``macro_clock_max``, at least
                                         1.0 ns at the slow corner; the other corners are reported
``crossing_difference_worst``            largest difference of insertion delay between a ``ctl_clk`` register and a
                                         ``core_clk`` register that it sends data to or receives data from, at most
                                         150 ps at every corner run
=======================================  ==============================================================================

Crossing registers are found from the timed paths between the two clocks in both directions, one path per
endpoint.
A macro clock pin without an arrival of the lead clock fails the check.
``--lead-clock none`` and ``--crossing none`` leave those figures out, for a design without macros or without a
second clock.
The lead is judged only when the slow corner is among the corners run.

Supply current density
----------------------

::

    openroad -python -exit flow/scripts/measure_current.py IR_FOLDER TECH_LEF DATABASE.odb [--limit-pct 56]

``IR_FOLDER`` is the ``ir`` folder of a ``signoff`` run, which holds ``NET.current.csv`` for each supply net.
``TECH_LEF`` is ``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef`` and ``DATABASE.odb`` is the database
that the ``signoff`` run read (``files.odb``).
The columns are found by their names in the header:

============================================================  ===================================================
Column                                                        Content
============================================================  ===================================================
``Node0 Layer``, ``Node0 X location``, ``Node0 Y location``   first node of the segment, micrometres
``Node1 Layer``, ``Node1 X location``, ``Node1 Y location``   second node
``Current``                                                   current in amperes
============================================================  ===================================================

A missing column stops the script with exit code 2 and names the column.
The CSV has no width and no cut count, so both come from the database.

- A segment between two nodes on one layer is a wire.
  Its limit is the layer's ``DCCURRENTDENSITY AVERAGE`` (mA/um) times the width of the supply shape under its
  nodes: the special wires of the net, the outlines of its vias, the supply pins of its instances and its block
  pins.
  Where several shapes meet a node, the narrowest counts.
  A segment with no shape under either node takes the layer's minimum ``WIDTH`` and is counted in
  ``segments_without_shape``.
- A segment between two layers is a via on the cut layer between them.
  Its limit is the cut layer's ``DCCURRENTDENSITY AVERAGE``, read as mA per cut, times its cuts.
  The IR solver splits a large via array into one segment per cut, so the cuts of a via are shared equally among
  the segments that fall on it.
  A via segment with no via under it counts as one cut.

The ratio of current to limit is computed for every segment.
``worst_ratio`` and ``worst_place`` give the worst segment, ``over_56_pct`` and ``over_70_pct`` the count over each
bound.
The check fails when any segment is over ``--limit-pct`` (56 by default).

The CSV gives each segment's current without its sign.
A node is unbalanced when its largest segment carries more than its other segments together by over 70 uA, which
is more than any standard cell draws (63.5 uA on the workload run of eco_local_8).
Such a node breaks Kirchhoff's current law unless a source or a macro supply pin sits on it.
``unbalanced_nodes_NET_LAYER`` gives the count per net and layer, where it is not zero, and
``over_limit_at_unbalanced_nodes`` the segments over ``--limit-pct`` with an unbalanced end.
These lines are figures only: they change neither the ratios nor the verdict.

Run on the ``ir`` folder of the whole sign-off run of eco_local_8, the script gives, with the CSV lines read
beside it:

- 1,500 VDD and 1,406 VSS Metal1 nodes are unbalanced; Metal2, Metal3, Metal5 and every cut layer have none;
  Metal4 (142 and 127 nodes) carries the macro supply pins and TopMetal1 (9 and 9) the sources.
- All 4 segments over 56% have an unbalanced end. They are short solver segments between a rail node and a node
  on a cell's 0.20 um supply pin: the worst, 0.138 mA, ends at x 1,955.365 um y 61.220 um on the pin of
  spare_146_mux2_0, a spare cell whose own current is 0.2 nA, and that node's other segment carries 0.1 uA.
- Along the VDD rail at y 52.92 um between x 1,925 um and 1,934 um, where only decap cells sit, the solver's
  segment currents step between 0.6 uA and 189 uA, while the cell pin voltages of the same run fall by 24 uV every
  3.36 um, which is 23 uA in the 0.44 um rail.
- The pin voltages are not consistent with one rail either: on the VDD rail at y 748.44 um, which is one shape
  from x 873.6 um to 2,602.56 um, they step by 1.28 mV between x 1,136.4 um and 1,138.6 um and are flat on both
  sides.
- The largest Via1 segment, whose Metal2 node balances, carries 80.6 uA (VDD, x 1,758.3 um y 90.7 um), which is
  18.3% of a 0.44 um Metal1 rail's limit.

The solver's Metal1 results are therefore not a measurement of the rail currents.
The script still judges the Metal1 segments as the CSV gives them, and ``measure_rail_current.py`` measures the rails
in their place.

Metal1 rail current
-------------------

::

    openroad -python -exit flow/scripts/measure_rail_current.py IR_FOLDER POWER_TSV TECH_LEF DATABASE.odb \
        [--config signoff/spc.toml] [--volts 1.2] [--limit-pct 56]

``IR_FOLDER`` and ``DATABASE.odb`` are those of ``measure_current.py``.
``POWER_TSV`` is ``power/instances.tsv`` of the same ``signoff`` run (columns ``instance`` and ``total_w``), the
power of each instance in the workload, which the IR solver also reads.
``--config`` gives the supply sources (``[power] sources``) and ``--volts`` the supply that turns power into
current.

Each rail is a Metal1 special wire of a supply net, wider than tall, with the wires that touch it on one line
merged.
A cell draws its current at the centre of its Metal1 supply pin on the rail.
The 12 SRAM macros connect on Metal4 and are left out.
Current enters or leaves a rail only through the Via1 segments of the CSV, whose currents balance at every node.

The CSV gives currents without a sign, so the script finds each segment's direction by Kirchhoff's current law on
every segment that does not lie on Metal1.
At the sources all current leaves a ``VDD`` node and enters a ``VSS`` node.
At any other node the signs of the known segments leave one or more choices for the others that balance the node
within 0.1% (the CSV's four digits).
A segment takes the direction on which every balancing choice agrees.
A rail counts as one node, which gives its cells' current, and it balances within 2 uA or 2% of its cells' current.
Nodes that no choice balances are left out: the sources and the macro supply pins.
A Via1 segment whose direction is not found stays undecided.

The rail current at each point is the sum of the feeds and the cells on one side of it.
The script walks each rail from both ends, counts an undecided feed against the limit on either side, and takes the
larger of the two walks.
The limit is the Metal1 ``DCCURRENTDENSITY`` (1 mA/um) times the rail's width.
The check fails when a segment is over ``--limit-pct`` (56 by default).
It cannot run (exit 2) when a rail does not balance with its undecided feeds added, when a Via1 segment or a cell
is on no rail, when a line or column is not read, or when no source is found.

Run on the ``ir`` and ``power`` folders of the whole sign-off run of eco_clock_4, the script gives:

- 6,639 ``VDD`` and 6,865 ``VSS`` Via1 segments, 79.54 mA of cell current on each net, and 79.48 mA and 79.47 mA
  of net feed current once the directions are found.
- 617 ``VDD`` Via1 segments (2.78 mA) and 441 ``VSS`` Via1 segments (2.42 mA) carry current against the supply
  direction: a rail also carries current from one strap to the next.
- 192 uA (``VDD``) and 153 uA (``VSS``) of feeds stay undecided, on 146 and 140 rails.
- The worst rail current is 45.83% of the limit, 0.2017 mA on the ``VDD`` rail at y 52.92 um between x 1,848.2 um
  and 1,849.7 um, next to the south supply tap at x 1,738.9 um.
  No rail segment is over 56%.

The IR solver's own Metal1 currents are not used.

Macro activity and power
------------------------

::

    python3 flow/scripts/macro_activity.py SIGNOFF_FOLDER [--macros 12]

``SIGNOFF_FOLDER`` is the output folder of a whole ``signoff`` run (``build/signoff/full``).
The script reads four of its files:

=============================  ==================================================================================
File                           Content
=============================  ==================================================================================
``activity/activity.tcl``      toggle density (transitions per second) and duty (fraction of time high) of every
                               pin of the final netlist, counted in the zero-delay simulation of the power
                               workload (``[power] workload`` of ``signoff/spc.toml``, the bench run
                               ``test=workload``), one ``set "::so::activity(PIN)" {DENSITY DUTY}`` line per pin
``power/instances.tsv``        internal, switching, leakage and total power of each instance, in W, at the
                               power corner
``power/macro*.lib``           the SRAM Liberty files that the power check read, which give the macro cells and
                               their pin names
``report.json``                the power check's total (``power_mw``), its status and its run, mode and corner
=============================  ==================================================================================

The macros are the instances of the power table whose cell is one of the Liberty cells.
For each port of a macro (``A``, and ``B`` on the two-port cells), the port's pins ``X_CLK``, ``X_MEN``, ``X_REN``
and ``X_WEN`` are taken from the Liberty, and their activity from ``activity.tcl``.
The BIST pins are not reported; in the workload ``X_BIST_EN`` stays at 0.

=============================  ==================================================================================
Figure                         Definition
=============================  ==================================================================================
clock                          half the toggle density of ``X_CLK``, in MHz
duty                           duty of ``X_MEN``, ``X_REN`` and ``X_WEN``, in percent
toggles                        toggle density of the pin over the clock frequency, per 1000 cycles
accesses                       1000 times the duty of ``X_MEN``: cycles with the chip enable high at the rising
                               clock edge, per 1000 cycles
reads, writes                  the accesses of a port whose ``X_WEN`` (reads) or ``X_REN`` (writes) never
                               toggles and is low; ``-`` where the port both reads and writes
power                          internal, switching, leakage and total power of the instance from the power table,
                               in mW
clock pin at accesses          reads times the clock-pin energy of the Liberty state ``X_MEN & !X_WEN & X_REN``
                               plus writes times that of ``X_MEN & X_WEN & !X_REN``, at the clock frequency; a
                               range from all reads to all writes where the port does both
=============================  ==================================================================================

The accesses count exactly because the simulation has no cell delays, so each enable changes only at a clock edge.
They count an access wherever ``X_MEN`` is high, and the wrappers drive a read or a write enable in every such cycle:
``spc_p_ram`` and ``spc_q_ram`` drive ``A_REN`` and ``B_WEN`` from the same signals as ``A_MEN`` and ``B_MEN``, and
``spc_tag_ram`` drives ``A_REN`` as the inverse of ``A_WEN``.
The duties of ``A_MEN`` and ``A_WEN`` of a tag macro do not give the split between reads and writes, since their
joint state is not counted.

The script prints the clock-pin energies that it uses, one table of the ports and one of the macros, the power of
each macro cell and of all macros, the block power (the sum of the power table) and the share of the macros in it.
It ends with ``PASS: 12 macros, activity and power of each found`` and exit code 0.
It stops with exit code 2 when a file is missing, when a line of ``activity.tcl`` before its closing ``foreach``
block or a line of the power table is not read, when a macro has no activity for one of its pins or its clock pin
does not toggle, when the Liberty has no such pin or state, when the power table holds other than ``--macros``
macros, and when the power table does not sum to the power check's ``power_mw`` within 0.1%.

The power of the macros is an estimate.
The power check reads only the typical Liberty (``typ_1p20V_25C``), so no slow or fast figure exists.
It also weights each state of the clock pin's internal power by the product of the duties of the state's pins,
as if they were independent, while ``A_MEN`` and ``A_REN`` of a scratch macro are driven from one signal.
The column clock pin at accesses applies the same Liberty energies to the counted accesses.
For all 12 macros it gives 67.681 to 70.240 mW for the clock pins alone, 4.8 to 7.4 mW more than the power check's
62.843 mW for the whole macros.

On the whole sign-off run of the layout of commit bc1d510 (``runs/macro_activity.txt``) the script gives:

===================================  ==========  ===================  ==========  =====================
Cell                                 Macros      Accesses per 1000    Power       Clock pin at
                                                 cycles, each macro   (4 macros)  accesses (4 macros)
===================================  ==========  ===================  ==========  =====================
``RM_IHPSG13_2P_256x32_c2_bm_bist``  P scratch   760.6 reads,         21.916 mW   24.471 mW
                                                 932.9 writes
``RM_IHPSG13_2P_512x32_c2_bm_bist``  D scratch   871.5 reads,         31.577 mW   34.009 mW
                                                 932.9 writes
``RM_IHPSG13_1P_256x64_c2_bm_bist``  tag ways    390.4 (ways 0, 1),   9.349 mW    9.201 to 11.759 mW
                                                 382.0 (ways 2, 3)
all 12                                                                62.843 mW   67.681 to 70.240 mW
===================================  ==========  ===================  ==========  =====================

The macros take 36.46% of the block's 172.337 mW.

TopMetal2 space beside wide lines
---------------------------------

::

    $PYTHON_EXE flow/scripts/check_tm2_br.py GDS [--top CELL]

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines where one of them is wider than 5 um and they run side by
side for more than 50 um.
The kit's DRC deck checks it only among its recommended rules and only on drawn TopMetal2 (GDS layer 134/0), while
the requirements ask for it on every TopMetal2 shape, straps and rings included.
The script reads the three values (``TM2_bR``, ``TM2_bR_w``, ``TM2_bR_cr``) from the kit's rule table
``sg13g2_tech_default.json`` under ``$PDK_ROOT``.

TopMetal2 drawing (GDS layer 134/0) and fill (134/22) are merged over the whole hierarchy of the top cell.
The wide parts are the parts of that region that remain after it is sized down and up by half the width limit.
A violation is a pair of edges, one of them on a wide part, closer than 5 um, with a projected parallel run of more
than 50 um.
A pair of two wide lines is found from both sides and counted once.

============================  ==========================================================================
Line                          Content
============================  ==========================================================================
first                         top cell, count of TopMetal2 drawing shapes and of fill shapes
second                        count of parts wider than 5 um
``TM2.bR:``                   violations, and the closest pair within 50 um that runs side by side for
                              more than 50 um, with its place, also when the check passes
last                          ``PASS: TM2.bR holds`` or ``FAIL: N TopMetal2 spaces under 5.0 um``
============================  ==========================================================================

The exit code is 1 on any violation and 2 when the rule table or the GDS cannot be read, when the GDS has more than
one top cell and no ``--top`` is given, or when the top cell holds no TopMetal2 shape.
The block draws no TopMetal2 wire, so the check has its shapes only after fill, and ``make measure`` runs it on
``build/pnr/8_final.gds``.
On the GDS of commit 0e1a441 filled by ``fill.py`` it found no violation (commit 0bf6182).
On the final GDS of the last commit it is not yet measured (``make measure``).
The chip's straps over the tap buses are not in the block's GDS, and *Integration notes* give the widths that keep
TM2.bR for them.

Fill
----

::

    $PYTHON_EXE flow/scripts/fill.py STREAM.gds FILLED.gds [--top CELL]

``flow/scripts/gds.sh`` runs the script on ``build/pnr/8_stream.gds`` and writes ``build/pnr/8_final.gds`` and
``build/pnr/reports/fill.txt``.
The fill shapes are described in *Implementation flow*, section Fill and stream-out.
After the fill the script measures the global density of each layer over the die as the kit's density deck counts
it: drawing and fill (for Activ also its mask datatype 1/20), less slits.
The limits come from the kit's rule tables (``sg13g2_tech_default.json``, with ``sg13g2_tech_mod.json`` over it).

==========  ==================  =================
Layer       Rules               Global density
==========  ==================  =================
Activ       AFil.g, AFil.g1     35% to 55%
GatPoly     GFil.g              at least 15%
Metal1      M1.j, M1.k          35% to 60%
Metal2 to   Mn.j, Mn.k          35% to 60%
Metal5
TopMetal1   TM1.c, TM1.d        25% to 70%
TopMetal2   TM2.c, TM2.d        25% to 70%
==========  ==================  =================

The report gives, per layer, the fill shapes added, the global density and its limits, and marks a layer outside
them.
The die comes from the placement boundary (GDS layer 189), or from the extent of the layout when there is none.
The exit code is 1 when a layer lies outside its limits, and the filled GDS is still written.
It is 2 when the input or the kit's rule table cannot be read, when the GDS has no single top cell, no cells or
macros, or no TopMetal1 tap bus on its north or south edge, or when the GatPoly fill bar does not fit its Activ
square.
The script fills every free place and has no density target, so a layer can exceed its upper limit, as the small
test block below does.
Density in windows (for example AFil.g2 and M2Fil.h over 800 um windows) is not measured here, and the kit's deck in
the sign-off DRC judges it.

On the GDS of commit 0e1a441 the kit's density deck reported no marker after this fill (Activ 39.94%, Metal2 to
Metal5 37.17% to 49.24%, TopMetal2 45.42%), and no marker from its fill tables (commit 0bf6182).
The fill report of the final GDS of the last commit is not yet written (``make gds``).

Tests
-----

``make measure-test`` runs three test scripts, each of which fails when a bad input passes or a good input fails.
``tests/measure/run.sh`` runs the database, clock, current and rail current scripts on good inputs and on bad inputs that it makes
itself under ``build/measure`` (``MEASURE_BUILD``).

=======================  ======================================================================================
Input                    Source
=======================  ======================================================================================
placed database          ``build/pnr/4_place.odb`` (``MEASURE_PLACED``)
clock tree database      ``build/pnr/5_cts.odb`` (``MEASURE_TREE``)
``ir`` folder            ``build/signoff/spc/ir`` and its database ``build/pnr/6_final.odb`` (``MEASURE_IR``,
                         ``MEASURE_IR_DB``)
stock ``gcd`` design     built by the script with the flow's ``designs/ihp-sg13g2/gcd/config.mk`` when missing
spare groups             ``tests/measure/make_spares.tcl``: one tie cell, one scan flip-flop, two NAND2, two
                         NOR2, two inverters, one MUX2 and one BUF4 per group on a 180 x 170 um grid in a copy of
                         the placed database, then detailed placement
bad databases            ``tests/measure/damage.py``: spare groups removed near the core centre, a spare input
                         disconnected, the decap of one row removed, six delay cells in front of one macro
                         ``A_CLK``, six delay cells at the ``ctl_clk`` root
CSV files                hand-typed fixtures under ``tests/measure/current_*`` on the grid of the placed database:
                         three segments below the limit, one Metal1 segment at 91% of its limit, a file without
                         the ``Current`` column
sign-off folder          ``build/signoff/full`` (``MEASURE_SIGNOFF``)
bad sign-off folders     ``signoff_copy`` in ``run.sh``: links to the sign-off folder's files, with
                         ``activity.tcl`` removed, without the line of
                         ``u_tag/g_way[3].u_tag_ram/u_macro`` pin ``A_MEN``, or with its first line cut short,
                         or with the power table without the row of that macro
=======================  ======================================================================================

The ``gcd`` clock case runs with ``--clocks core_clock --lead-clock none --crossing none``, because that design has
one clock and no macros.

The macro activity cases expect:

=====================  ===============================================  =========  =======================================
Case                   Input                                            Exit code  Text in the output
=====================  ===============================================  =========  =======================================
``macro_signoff``      the sign-off folder                              0          ``PASS: 12 macros``
``macro_no_activity``  no ``activity/activity.tcl``                     2          ``activity not found``
``macro_no_enable``    no activity line for ``A_MEN`` of tag way 3      2          ``no activity for
                                                                                   u_tag/g_way[3].u_tag_ram/u_macro/A_MEN``
``macro_cut_line``     first line of ``activity.tcl`` without its       2          ``activity.tcl:1: line not read``
                       closing brace
``macro_eleven``       power table without the row of tag way 3         2          ``11 macros``
=====================  ===============================================  =========  =======================================

These five cases were run alone, with the ``expect``, ``make_input`` and ``signoff_copy`` functions of ``run.sh``
and ``MEASURE_SIGNOFF`` set to the folder of the whole sign-off run of the layout of commit bc1d510: each gave its
expected exit code and text.
The rest of ``run.sh`` was not run with them.

The rail current cases make their bad inputs from the sign-off folder with ``awk``:

=================  ==========================================================  =========  ===========================
Case               Input                                                       Exit code  Text in the output
=================  ==========================================================  =========  ===========================
``rail_signoff``   the sign-off folder                                         0          ``PASS``
``rail_double``    every current of both CSV files and every ``total_w`` of    1          ``segments over 56%``
                   the power table doubled
``rail_cut``       the ``VDD`` file without the Via1 segments of the rail at   2          ``FAIL: closure``
                   y 748.44 um
``rail_no_power``  a power table that does not exist                           2          ``power table not found``
=================  ==========================================================  =========  ===========================

These four cases were run alone, with the ``expect`` and ``make_input`` functions of ``run.sh`` and
``MEASURE_SIGNOFF`` set to the folder of the whole sign-off run of eco_clock_4: each gave its expected exit code and
text (``rail_double``: worst 91.66%, 996 segments over 56%).

``tests/measure/tm2_bad.py`` writes small GDS files into ``build/measure/tm2`` and runs ``check_tm2_br.py`` on each.
A case passes when both the exit code and a text of the output match.

==========================  ================================================  =========  ==========================
Case                        Input                                             Exit code  Text in the output
==========================  ================================================  =========  ==========================
bars 3 um apart             two TopMetal2 bars of 10 x 100 um, 3 um apart     1          ``worst space 3.000 um``
bars 6 um apart             the same bars 6 um apart                          0          ``worst space 6.000 um``
fill bars 3 um apart        the bars of the first case on the fill datatype   1          ``worst space 3.000 um``
                            (134/22)
no TopMetal2                the bars on Metal5                                2          ``no TopMetal2 shape``
unreadable input            a file that does not exist                        2          ``cannot read``
==========================  ================================================  =========  ==========================

``tests/measure/fill_bad.py`` writes small GDS files into ``build/measure/fill`` and runs ``fill.py`` on each, with the
same rule for a pass.
Its inputs are bad only; the good case is the fill of the final GDS in ``make gds``.

==========================  ================================================  =========  ==================================
Case                        Input                                             Exit code  Text in the output
==========================  ================================================  =========  ==================================
unreadable input            a file that does not exist                        2          ``cannot read``
no north tap bus            a 300 x 200 um block with one macro and one       2          ``no tap bus on the north edge``
                            TopMetal1 bus on its south edge
small block                 the same block with buses on both edges, whose    1          ``out of the global density
                            free area the fill overfills                                 limits``
==========================  ================================================  =========  ==================================

Both GDS tests need ``$PDK_ROOT`` for the kit's rule tables.
No run of ``make measure-test`` since commit 0bf6182 is recorded.
