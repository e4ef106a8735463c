#!/bin/bash
# usage: tests/randmem/run.sh NETLIST
# testbench runs on NETLIST with every SRAM model array filled with random words at time 0
# (tb/spc_tb_randmem.sv), one run for each test and seed.
# RANDMEM_DIR: work folder (default: build/randmem/run); THREADS: build jobs and parallel runs (default: 4)
# RANDMEM_TESTS (default: "resets mbist workload"); RANDMEM_SEEDS (default: "1 2 3")
# RANDMEM_PLUSARGS: added to every run; RANDMEM_SECONDS: time-out of the build (default: 900)
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: tests/randmem/run.sh NETLIST"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=$(realpath -m "$1")
work=$(realpath -m "${RANDMEM_DIR:-build/randmem/run}")
threads=${THREADS:-4}
tests=${RANDMEM_TESTS:-resets mbist workload}
seeds=${RANDMEM_SEEDS:-1 2 3}
extra=${RANDMEM_PLUSARGS:-}
build_limit=${RANDMEM_SECONDS:-900}
run_limit=300
period=8.333
lib=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "RANDMEM FAIL: $*"
  exit 1
}

for tool in yosys verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "THREADS must be 1 to 4, not $threads"

# bench files from design.json, then the fill
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json")
[ ${#bench[@]} -gt 0 ] || fail "no bench files in design.json"
models=(
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
sources=()
for name in "${bench[@]}"; do
  sources+=("$root/$name")
done
sources+=("$root/tb/spc_tb_randmem.sv")
for file in "$netlist" "$lib" "${models[@]}" "${sources[@]}" "$root/tests/scan/sg13g2_slgcp_1.v"; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$work"
mkdir -p "$work/logs"

# cell models from Liberty; the clock gate model is that of the scan check
yosys -q -l "$work/yosys_cells.log" -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not write the cell models"
grep -q "^module sg13g2_slgcp_1" "$work/cells.v" && fail "yosys wrote a model of sg13g2_slgcp_1"

start=$(date +%s)
timeout "$build_limit" verilator --binary --timing -j "$threads" --top-module spc_tb \
  -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Mdir "$work/obj" -o bench \
  "$work/cells.v" "$root/tests/scan/sg13g2_slgcp_1.v" "$netlist" "${models[@]}" "${sources[@]}" \
  > "$work/verilator.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$work/verilator.log"
  fail "verilator build failed (exit $status, $work/verilator.log)"
fi
echo "RANDMEM build $(( $(date +%s) - start )) s"

# one run: random flops and arrays from the same seed
run_one() {
  local test=$1 seed=$2 log="$work/logs/test=$1.seed$2.log" begin status
  begin=$(date +%s.%N)
  (cd "$root" && timeout "$run_limit" "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +randmem_seed="$seed" +test="$test" $extra +period_ns=$period) > "$log" 2>&1
  status=$?
  echo "$status $(python3 -c "import sys, time; print(f'{time.time() - float(sys.argv[1]):.1f}')" "$begin")" > "$log.status"
}

for test in $tests; do
  for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    run_one "$test" "$seed" &
  done
done
wait

# verdict of each run
failed=0
total=0
for test in $tests; do
  for seed in $seeds; do
    total=$((total + 1))
    log="$work/logs/test=$test.seed$seed.log"
    python3 - "$log" "$seed" "$test" <<'EOF'
import re
import sys

path, seed, test = sys.argv[1], sys.argv[2], sys.argv[3]
name = f"test={test} seed={seed}"
try:
    status, seconds = open(path + ".status").read().split()
    lines = open(path, errors="replace").read().splitlines()
except (OSError, ValueError) as error:
    print(f"RANDMEM RUN FAIL {name}: no result ({error})")
    sys.exit(1)

# 12 arrays, each once, with the run's seed: 4 tag 256x64, 4 p 256x32, 4 q 512x32
fills = {}
reasons = []
pattern = re.compile(r"^RANDMEM fill (\S+) (\d+x\d+) seed (\d+) checksum ([0-9a-f]{16}) at 0, (\d+) words nonzero before$")
for line in lines:
    if line.startswith("RANDMEM fill"):
        match = pattern.match(line)
        if not match:
            reasons.append(f"unparsed fill line: {line}")
        elif match.group(1) in fills:
            reasons.append(f"array filled twice: {match.group(1)}")
        else:
            fills[match.group(1)] = match.group(2)
            if match.group(3) != seed:
                reasons.append(f"fill seed {match.group(3)} in a run of seed {seed}")
sizes = sorted(fills.values())
if len(fills) != 12 or sizes != ["256x32"] * 4 + ["256x64"] * 4 + ["512x32"] * 4:
    reasons.append(f"{len(fills)} arrays filled ({', '.join(sizes) or 'none'}), expected 12")

failures = [line for line in lines if "BENCH FAIL" in line or line.startswith(("%Error", "%Fatal"))]
bench = [line for line in lines if line.startswith("BENCH ")]
if status == "124":
    reasons.append(f"time-out after {seconds} s")
elif status != "0":
    reasons.append(f"exit code {status}")
if failures:
    reasons.append(failures[0])
elif not bench or bench[-1] != "BENCH PASS":
    reasons.append("no BENCH PASS")

late = sum(1 for line in lines if line.startswith("RANDMEM late "))
extra = f", {late} tag arrays filled again after the initialization" if late else ""
if reasons:
    print(f"RANDMEM RUN FAIL {name}: {len(fills)} arrays filled{extra}, {seconds} s: {'; '.join(reasons)}")
    sys.exit(1)
print(f"RANDMEM RUN PASS {name}: 12 arrays filled{extra}, BENCH PASS, {seconds} s")
EOF
    [ $? -eq 0 ] || failed=$((failed + 1))
  done
done

[ $total -gt 0 ] || fail "no run"
if [ $failed -ne 0 ]; then
  echo "RANDMEM FAIL: $failed of $total runs failed"
  exit 1
fi
echo "RANDMEM PASS: $total of $total runs"
