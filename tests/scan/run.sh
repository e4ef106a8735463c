#!/bin/bash
# usage: tests/scan/run.sh NETLIST [REPORT]
# scan shift through every chain of NETLIST; REPORT (the chain report of scan_stitch_chains) gives the lengths
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/scan/run.sh NETLIST [REPORT]"
  exit 2
fi
netlist=$(realpath "$1")
report=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
work=$(realpath -m "${SCAN_SIM_DIR:-build/scan_sim}")
threads=${THREADS:-4}
seed=${SEED:-1}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

for tool in yosys verilator; do
  command -v $tool >/dev/null || { echo "SCAN FAIL: $tool not found"; exit 1; }
done
for file in "$netlist" "$lib" "$here/scan_tb.sv" "$here/sg13g2_slgcp_1.v"; do
  [ -f "$file" ] || { echo "SCAN FAIL: $file not found"; exit 1; }
done
rm -rf "$work/obj" "$work/sim.log"
mkdir -p "$work"

# chain lengths from the report
lengths=()
if [ -n "$report" ]; then
  [ -f "$report" ] || { echo "SCAN FAIL: $report not found"; exit 1; }
  while read -r chain clock length rest; do
    case $chain in
      '#'* | chain) ;;
      *)
        [[ $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || { echo "SCAN FAIL: unparsed report line: $chain $clock $length $rest"; exit 1; }
        lengths+=("+length$chain=$length")
        ;;
    esac
  done < "$report"
  [ ${#lengths[@]} -gt 0 ] || { echo "SCAN FAIL: no chain in $report"; exit 1; }
fi

# cell models from Liberty; Yosys leaves out the clock gates, whose model is sg13g2_slgcp_1.v
yosys -q -l "$work/yosys_cells.log" -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $work/cells.v"
if grep -q "^module sg13g2_slgcp_1" "$work/cells.v"; then
  echo "SCAN FAIL: Yosys wrote a model of sg13g2_slgcp_1"
  exit 1
fi

# srams: outputs at 0, they take no part in shift
yosys -q -l "$work/yosys_srams.log" -p "read_liberty -lib $(ls $sram/RM_IHPSG13_*_c2_bm_bist_typ_1p20V_25C.lib | tr '\n' ' '); write_verilog -noattr -blackboxes $work/srams_ports.v"
sed -E 's/^( *)output (\[[0-9]+:0\] )?([A-Za-z_0-9]+);/&\n\1assign \3 = 0;/' "$work/srams_ports.v" > "$work/srams.v"

start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module scan_tb --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
  -Mdir "$work/obj" -o scan_sim \
  "$work/cells.v" "$work/srams.v" "$here/sg13g2_slgcp_1.v" "$netlist" "$here/scan_tb.sv" \
  > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; echo "SCAN FAIL: verilator build failed"; exit 1; }
echo "build $(( $(date +%s) - start )) s"

start=$(date +%s)
status=0
timeout 1800 "$work/obj/scan_sim" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed "${lengths[@]}" \
  > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
echo "simulation $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  echo "SCAN FAIL: simulation exit code $status"
  exit 1
fi
grep -qx "SCAN PASS" "$work/sim.log" || exit 1
