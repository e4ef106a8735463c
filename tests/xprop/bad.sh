#!/bin/bash
# usage: tests/xprop/bad.sh
# removes the reset of one control register in a copy of the rtl and expects run.sh to fail on
# that output: s_axi_bvalid (spc_csr.sv), the register of hi_ready and the skid count behind it
# (spc_skid.sv).
# XPROP_RTL_ROOT: folder holding the rtl/ to copy (default: the project root)
# XPROP_BAD_DIR: work folder (default: build/xprop_bad)
set -uo pipefail

if [ $# -ne 0 ]; then
  echo "usage: tests/xprop/bad.sh"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_root=$(realpath -m "${XPROP_RTL_ROOT:-$root}")
work=$(realpath -m "${XPROP_BAD_DIR:-build/xprop_bad}")

# name, file, reset line removed, output expected to fail
mutants=(
  "bvalid|rtl/spc_csr.sv|      s_axi_bvalid <= 1'b0;|s_axi_bvalid"
  "skid_ready|rtl/spc_skid.sv|      ready_q <= 1'b0;|hi_ready"
  "skid_count|rtl/spc_skid.sv|      count_q <= 2'd0;|hi_ready"
)

rm -rf "$work"
mkdir -p "$work"
failed=0
for mutant in "${mutants[@]}"; do
  IFS='|' read -r name file line output <<< "$mutant"
  copy="$work/$name"
  mkdir -p "$copy"
  cp -r "$source_root/rtl" "$copy/rtl"
  # exactly one line removed, else the mutant is not what it claims
  python3 - "$copy/$file" "$line" <<'EOF'
import sys
path, line = sys.argv[1], sys.argv[2] + "\n"
lines = open(path).readlines()
found = [index for index, text in enumerate(lines) if text == line]
if len(found) != 1:
    print(f"found {len(found)} copies of the line")
    sys.exit(1)
del lines[found[0]]
open(path, "w").writelines(lines)
EOF
  if [ $? -ne 0 ]; then
    echo "BAD TEST FAIL $name: reset line not found once in $file"
    failed=1
    continue
  fi
  diff "$source_root/$file" "$copy/$file" > "$copy/mutant.diff"
  XPROP_RTL_ROOT="$copy" XPROP_DIR="$copy/sim" "$here/run.sh" > "$copy/run.out" 2>&1
  status=$?
  grep -E "^XPROP (FAIL|PASS)" "$copy/run.out" | sed "s/^/$name: /"
  if [ $status -ne 0 ] && grep -q "^XPROP FAIL $output " "$copy/run.out"; then
    echo "BAD TEST PASS $name: run.sh fails on $output"
  else
    echo "BAD TEST FAIL $name: run.sh did not report $output unknown (exit $status, log $copy/run.out)"
    failed=1
  fi
done
exit $failed
