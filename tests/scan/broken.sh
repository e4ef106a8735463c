#!/bin/bash
# usage: tests/scan/broken.sh GOOD_DB REPORT
# breaks one chain of GOOD_DB and expects both scan_check.py and the shift simulation to fail on it
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: tests/scan/broken.sh GOOD_DB REPORT"
  exit 2
fi
good=$1
report=$2
chain=${CHAIN:-3}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(realpath -m "${SCAN_BROKEN_DIR:-build/scan_broken}")
rm -rf "$work"
mkdir -p "$work"

openroad -python -exit "$here/break_chain.py" "$good" "$work/broken.odb" "$chain" > "$work/break.log" 2>&1
grep -q "^wrote" "$work/break.log" || { cat "$work/break.log"; echo "BROKEN TEST FAIL: no broken database"; exit 1; }
grep "skipped" "$work/break.log"

openroad -python -exit "$root/flow/scripts/scan_check.py" "$work/broken.odb" > "$work/check.log" 2>&1
check_status=$?
grep -E "^(fault|SCAN CHECK)" "$work/check.log"
if [ $check_status -eq 0 ] || ! grep -q "^SCAN CHECK FAIL" "$work/check.log"; then
  echo "BROKEN TEST FAIL: scan_check.py passed a broken chain"
  exit 1
fi

SCAN_DB="$work/broken.odb" SCAN_NETLIST="$work/broken.v" openroad -exit -no_init "$here/netlist.tcl" > "$work/netlist.log" 2>&1
[ -f "$work/broken.v" ] || { cat "$work/netlist.log"; echo "BROKEN TEST FAIL: no netlist"; exit 1; }

SCAN_SIM_DIR="$work/sim" "$here/run.sh" "$work/broken.v" "$report" > "$work/sim.out" 2>&1
sim_status=$?
grep -E "^(chain|SCAN)" "$work/sim.out"
if [ $sim_status -eq 0 ] || ! grep -qx "SCAN FAIL chain $chain" "$work/sim.out"; then
  echo "BROKEN TEST FAIL: the shift simulation did not fail on chain $chain"
  exit 1
fi
if [ "$(grep -c '^SCAN FAIL chain' "$work/sim.out")" -ne 1 ]; then
  echo "BROKEN TEST FAIL: the shift simulation failed on other chains than $chain"
  exit 1
fi
echo "BROKEN TEST PASS: scan_check.py and the shift simulation fail on chain $chain"
