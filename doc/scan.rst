Scan
====

Every flop of ``spc_top`` is a scan flop on one of eight chains.
The chains are shifted at 50 ns on every scan clock with ``test_mode`` and ``scan_en`` high.
``test_mode`` selects ``rst_n`` directly for the flop resets, and ``scan_en`` opens every clock gate
(``sg13g2_slgcp_1``, test enable ``SCE``) and holds ``MEN`` of every macro low, so that shift neither reads nor writes
the SRAMs.

Insertion is done on the OpenROAD database by ``flow/scripts/scan.tcl`` in two steps.
The synthesized netlist holds no scan flop, and the RTL already declares the scan ports ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]`` (``scan_out`` tied low).

Flop replacement
----------------

``scan_replace_flops`` runs in the floorplan stage, before the power grid is built, because OpenROAD's
``scan_replace`` crashes on IHP once the grid exists.
Each plain flop (a cell with ``D``, ``CLK`` and ``Q`` and no ``SCD``) is rebuilt as its scan twin under the same name,
``sg13g2_dfrbpq_1`` as ``sg13g2_sdfrbpq_1``, with its connections kept and ``SCE`` on the ``scan_en`` port net.
``dbInst swapMaster`` cannot be used, since it refuses a master with more pins.
``SCD`` stays open until the chains are stitched, so that global placement does not see one large net on the scan
inputs.
The procedure stops the stage if any plain flop remains or if a flop has no scan twin in the kit.

The ``scan_en`` net then reaches 8,211 pins (8,157 ``SCE`` pins, the clock gates and the macro enable logic).
Port buffering and ``repair_design`` skip a net whose port is under case analysis, and ``flow/spc_func.sdc`` holds
``scan_en`` at 0.
The placement stage must therefore release ``scan_en`` from case analysis around ``buffer_ports`` and
``repair_design``.
In a run of the stages without that release, the net stayed unbuffered, the macro ``MEN`` gates saw a 14 ns slew and
the worst setup slack at placement was -19.990 ns, against -1.421 ns without scan from the same scripts.

The scan flop is 16.80 x 3.78 um against 12.96 x 3.78 um for the plain flop, so the swap adds 14.52 um2 for each flop,
118,400 um2 for 8,157 flops, or 15.0% of the synthesized cell area of 787,539 um2.
The floorplan sizes the core with a scan growth of 1.12 while the netlist holds no scan flop.

Chains
------

``scan_stitch_chains`` runs in the placement stage after global placement and before port buffering and repair.
It takes each scan flop's clock from its ``CLK`` pin, traced upstream through clock gates, buffers and inverters to a
clock port, so a gated clock belongs to its master clock.
A chain never holds flops of two clocks.

=====  ==========  =======================================================================
Chain  Clock       Flops
=====  ==========  =======================================================================
0-5    core_clk    core flops in six chains of equal length (within one), west to east
6      ctl_clk     control register flops (``u_csr``) and the ``ctl_clk`` reset synchronizer
7      tck         test access port flops (``u_tap``)
=====  ==========  =======================================================================

The split follows the flop count per clock.
``core_clk`` carries 7,567 of the 8,157 flops, so its six chains set the shift length, and one chain each is the
least that ``ctl_clk`` (154 flops) and ``tck`` (436 flops) can have with eight scan ports.

The longest chain has 1,262 flops, so one load or unload takes 1,262 shift cycles (63.1 us at 50 ns).
Chain ``i`` starts at ``scan_in[i]`` and ends at ``scan_out[i]``.
The tie cell that drove the ``scan_out`` ports is removed.

Order
-----

The flops of a clock are sorted by x and cut into chains of equal count, so each ``core_clk`` chain covers a vertical
strip of the core.
Inside a chain the flops are ordered along a U: up the west half of the strip in horizontal bands, each band run in
alternating direction, then down the east half.
Both ends of every chain therefore lie near the south edge, where the scan ports are placed.
The band height is chosen from five values around the square root of three times the area per flop, by the shortest
path, and a 2-opt pass over windows of 40 flops then shortens the path further.

Synchronizers
-------------

A synchronizer first stage is found by its connections: its ``D`` comes from a flop of another clock (``spc_sync``)
or from a tie cell with ``RESET_B`` straight from a port (``spc_rst_sync``), and its ``Q`` drives only the ``D`` pin of
one flop of the same clock, the second stage.
Each first stage is placed in its chain immediately before its own second stage, so its ``Q`` still feeds only that
flop and no chain ends on a first stage.
The run below found four pairs:

==========================================  ==============================
First stage                                 Second stage
==========================================  ==============================
``u_mbist/u_req_sync/sync_meta``            ``u_mbist/u_req_sync/q``
``u_tap/u_ack_sync/sync_meta``              ``u_tap/u_ack_sync/q``
``u_rst_core/rst_meta``                     ``u_rst_core/rst_q``
``u_rst_ctl/rst_meta``                      ``u_rst_ctl/rst_q``
==========================================  ==============================

Falling-edge flops
------------------

``u_tap/tdo`` is clocked on the falling edge of ``tck`` (an inverter on its clock).
Falling-edge flops are placed at the start of their chain.
Data then still moves one flop for each clock cycle, and the chain length equals the number of shift cycles when the
tester drives ``scan_in`` and samples ``scan_out`` in the low phase of the clock.
A falling-edge flop after a rising-edge flop in one chain would let a bit pass two flops in one cycle.

Chain report
------------

``scan_stitch_chains`` writes ``reports/scan_chains.txt`` in the build folder, one line per chain: chain, clock,
length, first and last flop, wire estimate in micrometres (Manhattan distance between flop centres, ports included)
and the number of falling-edge flops.

Check
-----

``flow/scripts/scan_check.py`` reads a database and traces every chain from ``scan_in[i]`` through buffers to
``scan_out[i]``::

    openroad -python -exit flow/scripts/scan_check.py build/pnr/4_place.odb

It fails (exit code 1, ``SCAN CHECK FAIL``) if a plain flop remains, a scan flop is on no chain or on two, a chain
forks, loops or ends on another chain's port, a chain mixes clocks, chains of one clock differ in length by more than
one, a synchronizer first stage is not followed by its own second stage, a falling-edge flop follows a rising-edge flop
in a chain, or the ``SCE`` pin of a scan flop is not driven from ``scan_en``.

Shift simulation
----------------

``tests/scan/run.sh NETLIST [REPORT]`` shifts every chain of a netlist written from the database by
``write_verilog`` (no supply pins; ``tests/scan/netlist.tcl`` writes one).
Cell models come from the kit's typical Liberty view through Yosys ``read_liberty`` and ``write_verilog``.
Yosys leaves out the clock gate, whose model is ``tests/scan/sg13g2_slgcp_1.v`` (a latch on the enable while
``CLK`` is low, ``GATE`` or ``SCE``).
The three SRAM macros are stubs with every output at 0, written from the ports in their Liberty views.
Verilator (``--binary --timing``) builds the testbench ``tests/scan/scan_tb.sv`` with the flops at random start values.

The testbench drives all three clocks at 50 ns with ``test_mode``, ``scan_en``, ``rst_n`` and ``trst_n`` high.
It drives each ``scan_in`` and samples each ``scan_out`` 12.5 ns after the falling edge.
It first shifts 4,096 zeros, then a marker bit, 2,048 bits of ``0011`` repeated and 2,047 random bits of each
chain's own, then 4,096 zeros.
The cycle at which the marker appears gives the chain length, and every later bit is compared with the pattern
delayed by that length.
With REPORT, the lengths must also equal those of the chain report.
The testbench prints ``SCAN PASS``, or ``SCAN FAIL chain N`` for each failing chain.

``tests/scan/broken.sh GOOD_DB REPORT`` makes a database in which chain 3 skips the flop in its middle
(``tests/scan/break_chain.py``) and expects both ``scan_check.py`` and the shift simulation to fail on it.

Results
-------

Run: stages floorplan to place (``flow/scripts/floorplan.tcl`` to ``place.tcl``, with the calls of
``scan.tcl`` added and ``scan_en`` released around port buffering and repair) on the synthesized netlist
``1_2_yosys.v`` of commit 051b4e9, then ``scan_check.py`` on the placed database, ``tests/scan/netlist.tcl``,
``tests/scan/run.sh`` with the chain report (seeds 1 and 7), and ``tests/scan/broken.sh``.
The comparison run is the same stages without the calls of ``scan.tcl``.

=====  ==========  ======  ========================  ===========
Chain  Clock       Flops   Falling-edge flops        Wire (um)
=====  ==========  ======  ========================  ===========
0      core_clk    1,262   0                         25,152
1      core_clk    1,261   0                         25,619
2      core_clk    1,261   0                         27,248
3      core_clk    1,261   0                         27,049
4      core_clk    1,261   0                         26,510
5      core_clk    1,261   0                         26,347
6      ctl_clk     154     0                         8,640
7      tck         436     1                         8,313
=====  ==========  ======  ========================  ===========

=============================================  ==========================================================
Step                                           Result
=============================================  ==========================================================
``scan_replace_flops``                         8,157 ``sg13g2_dfrbpq_1`` swapped, none left, 1.9 s
``scan_stitch_chains``                         8 chains, 4 synchronizer pairs, 1 tie cell removed, 11.3 s
wire estimate, all chains                      174,878 um
``scan_check.py`` on ``4_place.odb``           ``SCAN CHECK PASS`` (after port buffering and repair)
``tests/scan/run.sh`` with the chain report    ``SCAN PASS`` at seeds 1 and 7, every chain at its reported length, 0 of 4,096 bits differ
``tests/scan/broken.sh``                       ``SCAN CHECK FAIL`` (633 faults) and ``SCAN FAIL chain 3`` (length 1,260 against 1,261)
utilization at placement                       54.80% (51.77% without scan, ``flow/scripts/utilization.py``)
cell area at placement                         996,764 um2 (866,465 um2 without scan)
worst setup slack, func, slow corner           -2.899 ns (-1.421 ns without scan)
total negative slack, func, slow corner        -4,176.4 ns (-1,976.8 ns without scan)
=============================================  ==========================================================

The shift simulation starts from the placed database, before the clock tree, routing and the final netlist.
It runs in zero delay, so it shows the connection and order of every chain, not shift timing.
Hold on the shift paths is left to the timing of the ``shift`` mode.

The worst setup path of the scan run is not a scan path.
It runs through a string of 31 ``rebuffer`` cells (``sg13g2_buf_1``) that ``repair_timing`` left in
``u_parity_ctrl`` on the way to ``u_parity_ctrl/e3_index_q``.
