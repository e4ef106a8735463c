# stripe parity cache: build, test and sign-off targets, run from the project root

SHELL := /bin/bash
THREADS ?= 4
SYNTH_DIR := build/synth/results/ihp-sg13g2/spc_top/base
NETLIST := $(SYNTH_DIR)/1_2_yosys.v
PNR := build/pnr
STAGE := python3 flow/scripts/run_stage.py
OPENROAD := openroad -exit -no_init -threads $(THREADS)
RTL := $(wildcard rtl/*.sv)
FLOW_SCRIPTS := flow/scripts/common.tcl flow/spc_func.sdc flow/spc_clocks.tcl

.PHONY: all test model cases bench function synth count floorplan pdn place spares cts grt route final gds \
        early check-floorplan pictures signoff clean

all: gds

# model and vectors
model:
	python3 -m pytest -q model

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
	  $(OPENROAD) flow/scripts/floorplan.tcl
	$(STAGE) macros $(PNR)/2_2_macros.odb $(PNR)/2_1_floorplan.odb flow/scripts/macros.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/macros.tcl
	$(STAGE) pins $(PNR)/2_floorplan.odb $(PNR)/2_2_macros.odb flow/scripts/pins.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/pins.tcl

pdn: floorplan
	$(STAGE) pdn $(PNR)/3_pdn.odb $(PNR)/2_floorplan.odb flow/scripts/pdn.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/pdn.tcl

place: pdn
	$(STAGE) place $(PNR)/4_place.odb $(PNR)/3_pdn.odb flow/scripts/place.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/place.tcl

CORNER_SCRIPTS := $(FLOW_SCRIPTS) flow/spc_flow.sdc flow/scripts/clock.tcl

spares: place
	$(STAGE) spares $(PNR)/4_1_spares.odb $(PNR)/4_place.odb flow/scripts/spares.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/spares.tcl

cts: spares
	$(STAGE) cts $(PNR)/5_2_balanced.odb $(PNR)/4_1_spares.odb flow/scripts/cts.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/cts.tcl
	$(STAGE) cts_repair $(PNR)/5_cts.odb $(PNR)/5_2_balanced.odb flow/scripts/cts_repair.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/cts_repair.tcl

grt: cts
	$(STAGE) grt $(PNR)/6_grt.odb $(PNR)/5_cts.odb flow/scripts/grt.tcl $(CORNER_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/grt.tcl

route: grt
	$(STAGE) route $(PNR)/7_route.odb $(PNR)/6_grt.odb flow/scripts/route.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/route.tcl

final: route
	$(STAGE) final $(PNR)/8_final.odb $(PNR)/7_route.odb flow/scripts/final.tcl $(FLOW_SCRIPTS) -- \
	  $(OPENROAD) flow/scripts/final.tcl

gds: final
	$(STAGE) gds $(PNR)/8_final.gds $(PNR)/8_final.odb flow/scripts/gds.sh -- \
	  flow/scripts/gds.sh $(PNR)

# constraints and floorplan targets on the placed design
early: place
	signoff run signoff/spc.toml -j $(THREADS) --early $(PNR)/4_place.odb --out build/signoff/early

check-floorplan: place
	openroad -python -exit flow/scripts/utilization.py $(PNR)/4_place.odb
	openroad -python -exit flow/scripts/floorplan_check.py $(PNR)/4_place.odb

pictures: place
	openroad -python -exit flow/scripts/layout_image.py $(PNR)/4_place.odb $(PNR)/reports/place.png

# the test command that CI runs
test: model cases bench function early check-floorplan

signoff: gds
	signoff run signoff/spc.toml -j $(THREADS) --record runs/signoff.csv --out build/signoff/full

clean:
	rm -rf build/synth build/pnr build/signoff build/stamps
