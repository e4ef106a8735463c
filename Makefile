# stripe parity cache: build, test and sign-off targets, run from the project root

SHELL := /bin/bash
THREADS ?= 4
SYNTH_DIR := build/synth/results/ihp-sg13g2/spc_top/base
NETLIST := $(SYNTH_DIR)/1_2_yosys.v
PNR := build/pnr
STAGE := python3 flow/scripts/run_stage.py
PYTHON_KLAYOUT := $(or $(PYTHON_EXE),python3)
OPENROAD := openroad -exit -no_init -threads
# thread count of each layout stage, fixed so that a stage repeats exactly whatever THREADS says;
# detailed routing runs alone, the other stages leave room for a second run beside them
PLACE_THREADS := 4
TREE_THREADS := 8
ROUTE_THREADS := 14
RTL := $(wildcard rtl/*.sv)
FLOW_SCRIPTS := flow/scripts/common.tcl flow/scripts/scan.tcl flow/spc_func.sdc flow/spc_clocks.tcl

.PHONY: all test refmodel model cases bench function synth count floorplan pdn place spares cts grt route eco eco-local eco-clock final gds eco-metal eco-test congestion measure measure-test scan scan-final views views-test xprop randmem randmem-test randmem-final \
        early check-floorplan pictures final-picture signoff clean

# every result from committed files: layout, sign-off run, own measurements, final scan simulation, views, pictures
all: gds signoff measure scan-final views randmem-final congestion pictures final-picture

# reference model and vectors
refmodel:
	python3 -m pytest -q model

# Murphi models of the update protocol and of the beat pipeline (outside CI; Debian package rumur)
model:
	MURPHI_DIR=build/murphi MURPHI_THREADS=$(THREADS) model/murphi/run.sh

cases:
	python3 model/gen_cases.py --check

# testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/spc.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/spc.toml -j $(THREADS) --only coverage,mutants --out build/signoff/function

# synthesis (ORFS)
synth:
	$(STAGE) synth $(NETLIST) $(RTL) flow/config.mk flow/spc_func.sdc flow/spc_clocks.tcl -- \
	  bash -c 'rm -rf build/synth && make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/synth synth'

count: synth
	python3 flow/scripts/cell_count.py $(NETLIST)

# own stages after synthesis, one database each
floorplan: synth
	$(STAGE) floorplan $(PNR)/2_1_floorplan.odb $(NETLIST) flow/scripts/floorplan.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) $(PLACE_THREADS) flow/scripts/floorplan.tcl
	$(STAGE) macros $(PNR)/2_2_macros.odb $(PNR)/2_1_floorplan.odb flow/scripts/macros.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) $(PLACE_THREADS) flow/scripts/macros.tcl
	$(STAGE) pins $(PNR)/2_floorplan.odb $(PNR)/2_2_macros.odb flow/scripts/pins.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) $(PLACE_THREADS) flow/scripts/pins.tcl

pdn: floorplan
	$(STAGE) pdn $(PNR)/3_pdn.odb $(PNR)/2_floorplan.odb flow/scripts/pdn.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) $(PLACE_THREADS) flow/scripts/pdn.tcl

place: pdn
	$(STAGE) place $(PNR)/4_place.odb $(PNR)/3_pdn.odb flow/scripts/place.tcl flow/scripts/ties.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) $(PLACE_THREADS) flow/scripts/place.tcl

CORNER_SCRIPTS := $(FLOW_SCRIPTS) flow/spc_flow.sdc flow/scripts/clock.tcl

spares: place
	$(STAGE) spares $(PNR)/4_1_spares.odb $(PNR)/4_place.odb flow/scripts/spares.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) $(PLACE_THREADS) flow/scripts/spares.tcl

cts: spares
	$(STAGE) cts $(PNR)/5_2_balanced.odb $(PNR)/4_1_spares.odb flow/scripts/cts.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) $(TREE_THREADS) flow/scripts/cts.tcl
	$(STAGE) cts_repair $(PNR)/5_cts.odb $(PNR)/5_2_balanced.odb flow/scripts/cts_repair.tcl flow/scripts/reset_tree.tcl flow/scripts/buffer_chains.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) $(TREE_THREADS) flow/scripts/cts_repair.tcl

grt: cts
	$(STAGE) grt $(PNR)/6_grt.odb $(PNR)/5_cts.odb flow/scripts/grt.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) $(TREE_THREADS) flow/scripts/grt.tcl

route: grt
	$(STAGE) route $(PNR)/7_route.odb $(PNR)/6_grt.odb flow/scripts/route.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) $(ROUTE_THREADS) flow/scripts/route.tcl

# repair on extracted parasitics of the routed database, then a new detailed route (doc/eco.rst)
eco: route
	$(STAGE) eco $(PNR)/7_1_eco.odb $(PNR)/7_route.odb flow/scripts/eco.tcl flow/scripts/eco_extract.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) $(ROUTE_THREADS) flow/scripts/eco.tcl

# local changes on the paths left within the setup margin and on nets near their capacitance limit, read on the
# ECO stage's last extraction, then the changed nets routed again (doc/eco.rst)
eco-local: eco
	$(STAGE) eco_local $(PNR)/7_2_eco_local.odb $(PNR)/7_1_eco.odb $(PNR)/eco_after_slow.spef $(PNR)/eco_after_fast.spef \
	  flow/scripts/eco_local.tcl flow/scripts/eco_extract.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) $(ROUTE_THREADS) flow/scripts/eco_local.tcl

# ctl_clk matched to core_clk at the crossing registers: root delay cells for buffers, leaf delays per register,
# then the changed nets routed again (doc/eco.rst)
eco-clock: eco-local
	$(STAGE) eco_clock $(PNR)/7_3_eco_clock.odb $(PNR)/7_2_eco_local.odb $(PNR)/eco_local_after_slow.spef $(PNR)/eco_local_after_fast.spef \
	  flow/scripts/eco_clock.tcl flow/scripts/eco_common.tcl flow/scripts/eco_extract.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) $(ROUTE_THREADS) flow/scripts/eco_clock.tcl

final: eco-clock
	$(STAGE) final $(PNR)/8_final.odb $(PNR)/7_3_eco_clock.odb flow/scripts/final.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) $(TREE_THREADS) flow/scripts/final.tcl

gds: final
	$(STAGE) gds $(PNR)/8_final.gds $(PNR)/8_final.odb flow/scripts/gds.sh flow/scripts/fill.py -- \
	  flow/scripts/gds.sh $(PNR)

# metal-only ECO of a small gate-level change on spare cells, on a copy of the final database, and the
# check that the base layers of its GDS equal those of the final GDS
ECO_CHANGE ?= tests/eco/status_busy.tcl
ECO_METAL := $(PNR)/eco_metal
eco-metal: gds
	$(STAGE) eco_metal $(ECO_METAL)/8_final.odb $(PNR)/8_final.odb $(ECO_CHANGE) flow/scripts/eco_metal.tcl $(FLOW_SCRIPTS) -- \
	  env ECO_CHANGE=$(ECO_CHANGE) ECO_DIR=$(ECO_METAL) $(OPENROAD) $(ROUTE_THREADS) flow/scripts/eco_metal.tcl
	$(STAGE) eco_metal_gds $(ECO_METAL)/8_final.gds $(ECO_METAL)/8_final.odb flow/scripts/gds.sh -- \
	  flow/scripts/gds.sh $(ECO_METAL)
	$${PYTHON_EXE:-python3} flow/scripts/base_layers_check.py $(PNR)/8_final.gds $(ECO_METAL)/8_final.gds

# the base-layer check on good and bad copies of the final GDS
eco-test: gds
	ECO_TEST_DIR=build/eco_test tests/eco/base_layers.sh $(PNR)/8_final.gds $(wildcard $(ECO_METAL)/8_final.gds)

# scan chains on the placed design: structure, a shift simulation through every chain, and the
# same two checks seen to fail on a broken chain
SCAN_SIM := build/scan
scan: place
	openroad -python -exit flow/scripts/scan_check.py $(PNR)/4_place.odb
	mkdir -p $(SCAN_SIM)
	SCAN_DB=$(PNR)/4_place.odb SCAN_NETLIST=$(SCAN_SIM)/4_place.v openroad -exit -no_init tests/scan/netlist.tcl
	SCAN_SIM_DIR=$(SCAN_SIM)/sim THREADS=$(THREADS) tests/scan/run.sh $(SCAN_SIM)/4_place.v $(PNR)/reports/scan_chains.txt
	SCAN_BROKEN_DIR=$(SCAN_SIM)/broken tests/scan/broken.sh $(PNR)/4_place.odb $(PNR)/reports/scan_chains.txt

# the shift simulation on the final netlist
scan-final: final
	mkdir -p $(SCAN_SIM)
	SCAN_DB=$(PNR)/8_final.odb SCAN_NETLIST=$(SCAN_SIM)/8_final.v openroad -exit -no_init tests/scan/netlist.tcl
	SCAN_SIM_DIR=$(SCAN_SIM)/final THREADS=$(THREADS) tests/scan/run.sh $(SCAN_SIM)/8_final.v $(PNR)/reports/scan_chains.txt

# hand-off views of the final database (LEF, netlists, SPEF and timing model per corner, SDC, GDS), then their check
VIEWS := build/views
VIEWS_SCRIPTS := flow/scripts/common.tcl flow/scripts/views.tcl flow/scripts/views.sh flow/spc_func.sdc flow/spc_clocks.tcl

views: final gds
	$(STAGE) views $(VIEWS)/spc_top.gds $(PNR)/8_final.odb $(PNR)/8_final.gds $(VIEWS_SCRIPTS) -- \
	  env IN_ODB=$(PNR)/8_final.odb IN_GDS=$(PNR)/8_final.gds OUT_DIR=$(VIEWS) THREADS=$(THREADS) flow/scripts/views.sh
	python3 flow/scripts/views_check.py $(VIEWS) --odb $(PNR)/8_final.odb

# the views check on the written views and on broken copies of them
views-test: views
	VIEWS_ODB=$(PNR)/8_final.odb tests/views/run.sh $(VIEWS)

# four-state reset check under Icarus, then the same check on copies with one reset removed
xprop:
	tests/xprop/run.sh
	tests/xprop/bad.sh

# testbench runs on the synthesized netlist from random SRAM content at time 0 (DR-9), at most 4 threads;
# then the same check on a late tag fill and on a netlist without one tag macro, each of which it must fail
RANDMEM_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
randmem: synth
	RANDMEM_DIR=build/randmem/run THREADS=$(RANDMEM_THREADS) tests/randmem/run.sh $(NETLIST)

randmem-test: synth
	RANDMEM_BAD_DIR=build/randmem/bad THREADS=$(RANDMEM_THREADS) tests/randmem/bad.sh $(NETLIST)

# the same runs on the final netlist of the views, without the physical-only cells
randmem-final: views
	RANDMEM_DIR=build/randmem/final THREADS=$(RANDMEM_THREADS) tests/randmem/run.sh $(VIEWS)/spc_top.v

# congestion picture of the global route (DR-11); the heat map needs the GUI build, drawn off screen
congestion: grt
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(THREADS) flow/scripts/congestion_image.tcl

# own measurements on the final layout; clock, current and macro activity read the sign-off run's outputs.
# every step runs, and the target fails at the end when one of them failed
SIGNOFF_OUT := build/signoff/full
MEASURE_FAILED := build/measure_failed.txt
measure: final gds
	@rm -f $(MEASURE_FAILED)
	openroad -python -exit flow/scripts/utilization.py $(PNR)/8_final.odb --limit-pct 56 || echo utilization >> $(MEASURE_FAILED)
	openroad -python -exit flow/scripts/measure_spares.py $(PNR)/8_final.odb || echo spares >> $(MEASURE_FAILED)
	openroad -python -exit flow/scripts/measure_decap.py $(PNR)/8_final.odb || echo decap >> $(MEASURE_FAILED)
	python3 flow/scripts/measure_clock.py $(PNR)/8_final.odb flow/spc_func.sdc \
	  $(foreach corner,slow typ fast,$(if $(wildcard $(SIGNOFF_OUT)/parasitics/$(corner)*.spef),--spef $(corner)=$(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/$(corner)*.spef)))) \
	  || echo clock >> $(MEASURE_FAILED)
	openroad -python -exit flow/scripts/measure_current.py $(SIGNOFF_OUT)/ir $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(PNR)/8_final.odb \
	  || echo current >> $(MEASURE_FAILED)
	openroad -python -exit flow/scripts/measure_rail_current.py $(SIGNOFF_OUT)/ir $(SIGNOFF_OUT)/power/instances.tsv \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(PNR)/8_final.odb || echo rail_current >> $(MEASURE_FAILED)
	python3 flow/scripts/macro_activity.py $(SIGNOFF_OUT) || echo macro_activity >> $(MEASURE_FAILED)
	$(PYTHON_KLAYOUT) flow/scripts/check_tm2_br.py $(PNR)/8_final.gds || echo tm2_br >> $(MEASURE_FAILED)
	@if [ -f $(MEASURE_FAILED) ]; then echo "measure: failed steps: $$(tr '\n' ' ' < $(MEASURE_FAILED))"; exit 1; fi

# the measurement scripts on good and bad inputs
measure-test:
	bash tests/measure/run.sh
	$(PYTHON_KLAYOUT) tests/measure/tm2_bad.py build/measure/tm2
	$(PYTHON_KLAYOUT) tests/measure/fill_bad.py build/measure/fill

# constraints and floorplan targets on the placed design
early: place
	signoff run signoff/spc.toml -j $(THREADS) --early $(PNR)/4_place.odb --out build/signoff/early

check-floorplan: place
	openroad -python -exit flow/scripts/utilization.py $(PNR)/4_place.odb
	openroad -python -exit flow/scripts/floorplan_check.py $(PNR)/4_place.odb

pictures: place
	openroad -python -exit flow/scripts/layout_image.py $(PNR)/4_place.odb $(PNR)/reports/place.png

final-picture: final
	openroad -python -exit flow/scripts/layout_image.py $(PNR)/8_final.odb $(PNR)/reports/final.png

# the test command that CI runs
test: refmodel cases bench function xprop early check-floorplan scan

signoff: gds
	signoff run signoff/spc.toml -j $(THREADS) --record --out build/signoff/full

clean:
	rm -rf build/synth build/pnr build/signoff build/stamps build/views build/views_test build/scan build/xprop build/xprop_bad build/eco_test build/murphi build/randmem
