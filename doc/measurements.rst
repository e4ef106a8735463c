Own measurements
================

Four scripts measure the targets that the ``signoff`` command does not judge: spare cells, decap, clock insertion
and the macro clock lead, and supply current density.
Each script takes its inputs on one command line, prints one line per figure as ``name value unit`` and ends with a
line ``PASS`` or ``FAIL: reason``.
The exit code is 0 on ``PASS``, 1 when a limit is missed and 2 when the script cannot run (a missing file, clock,
column or section, a line that is not read, a crash of the tool).
A script never passes on an empty input: a database without spare groups, a clock without registers or a CSV file
without segments fails.

The scripts are run from the project root.
The database scripts run in the OpenROAD Python interpreter, ``measure_clock.py`` in plain Python, which starts one
OpenROAD session per corner.

=============================  ==========================  ==========================================================
Script                         Target                      Limit and its source
=============================  ==========================  ==========================================================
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
=============================  ==========================  ==========================================================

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

=====================================  ==============================================================================
Figure (per corner and clock)          Definition
=====================================  ==============================================================================
``insertion_min``, ``_mean``, ``_max``  insertion delay over the clock's registers
``skew``                               largest less smallest insertion delay
``macro_clock_max``                    latest arrival at the ``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``
                                       pins of the ``RM_IHPSG13_*`` instances, for the lead clock
``macro_lead``                         mean register insertion of the lead clock less ``macro_clock_max``, at least
                                       1.0 ns at the slow corner; the other corners are reported
``crossing_difference_worst``          largest difference of insertion delay between a ``ctl_clk`` register and a
                                       ``core_clk`` register that it sends data to or receives data from, at most
                                       150 ps at every corner run
=====================================  ==============================================================================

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

==========================================================  ===================================================
Column                                                      Content
==========================================================  ===================================================
``Node0 Layer``, ``Node0 X location``, ``Node0 Y location``  first node of the segment, micrometres
``Node1 Layer``, ``Node1 X location``, ``Node1 Y location``  second node
``Current``                                                 current in amperes
==========================================================  ===================================================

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

Tests
-----

``tests/measure/run.sh`` runs each script on good inputs and on bad inputs that it makes itself under
``build/measure`` (``MEASURE_BUILD``), and fails when a bad input passes or a good input fails.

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
=======================  ======================================================================================

The ``gcd`` clock case runs with ``--clocks core_clock --lead-clock none --crossing none``, because that design has
one clock and no macros.
