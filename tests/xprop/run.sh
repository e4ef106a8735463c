#!/bin/bash
# usage: tests/xprop/run.sh
# four-state reset check of spc_top under Icarus Verilog (tests/xprop/xprop_tb.sv).
# XPROP_RTL_ROOT: folder holding the rtl/ files of design.json (default: the project root)
# XPROP_DIR: work folder (default: build/xprop); XPROP_SECONDS: time-out per step (default: 240)
set -uo pipefail

if [ $# -ne 0 ]; then
  echo "usage: tests/xprop/run.sh"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl_root=$(realpath -m "${XPROP_RTL_ROOT:-$root}")
work=$(realpath -m "${XPROP_DIR:-build/xprop}")
limit=${XPROP_SECONDS:-240}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in iverilog vvp timeout python3; do
  command -v $tool >/dev/null || { echo "XPROP FAIL: $tool not found"; exit 1; }
done

# rtl files and macro names from design.json, spc_pkg.sv first
design_list() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$root/design.json" "$1"
}
mapfile -t rtl < <(design_list files)
mapfile -t macros < <(design_list macros)
if [ ${#rtl[@]} -eq 0 ] || [ ${#macros[@]} -eq 0 ]; then
  echo "XPROP FAIL: no rtl files or macros in design.json"
  exit 1
fi
sources=()
for name in "${rtl[@]}"; do
  sources+=("$rtl_root/$name")
done
sources+=("$here/xprop_tb.sv" "$cells/sg13g2_udp.v")
# kit models as libraries: only the modules used are elaborated
libraries=("$cells/sg13g2_stdcell.v")
for name in "${macros[@]}"; do
  libraries+=("$srams/$name.v")
done
libraries+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${sources[@]}" "${libraries[@]}"; do
  [ -f "$file" ] || { echo "XPROP FAIL: $file not found"; exit 1; }
done
library_options=()
for file in "${libraries[@]}"; do
  library_options+=(-l "$file")
done

rm -rf "$work"
mkdir -p "$work"

# concurrent assertions are skipped by Icarus (-gsupported-assertions); they hold no design logic
for name in "${rtl[@]}"; do
  grep -n "assert property" "$rtl_root/$name" | sed "s|^\([0-9]*\):.*|XPROP NOTE concurrent assertion not compiled: $name:\1|"
done

# FUNCTIONAL selects the macro models without timing checks
start=$(date +%s.%N)
timeout "$limit" iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" \
  "${sources[@]}" "${library_options[@]}" > "$work/compile.log" 2>&1
compile_status=$?
compile_end=$(date +%s.%N)
if [ $compile_status -eq 124 ]; then
  echo "XPROP FAIL: compile time-out after $limit s"
  exit 1
fi
if [ $compile_status -ne 0 ] || [ ! -f "$work/xprop.vvp" ]; then
  grep -E ": (error|syntax error)" "$work/compile.log" | head -40
  echo "XPROP FAIL: compile error (exit $compile_status, log $work/compile.log)"
  exit 1
fi

timeout "$limit" vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1
sim_status=$?
end=$(date +%s.%N)
grep -E "^(INFO|XPROP)" "$work/sim.log"
awk -v a="$start" -v b="$compile_end" -v c="$end" 'BEGIN { printf "INFO compile %.1f s, simulation %.1f s\n", b - a, c - b }'
if [ $sim_status -eq 124 ]; then
  echo "XPROP FAIL: simulation time-out after $limit s"
  exit 1
fi
if grep -q "^XPROP FAIL" "$work/sim.log"; then
  exit 1
fi
if [ $sim_status -ne 0 ]; then
  echo "XPROP FAIL: vvp exit $sim_status (log $work/sim.log)"
  exit 1
fi
if ! grep -q "^XPROP PASS" "$work/sim.log"; then
  echo "XPROP FAIL: no XPROP line in $work/sim.log"
  exit 1
fi
exit 0
