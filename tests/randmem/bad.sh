#!/bin/bash
# usage: tests/randmem/bad.sh NETLIST
# run.sh on two bad inputs, each of which it must fail:
#   late     the tag arrays are filled again once hi_ready first rises after reset (+randmem_late_tag),
#            so the first requests read random tag words; every run must end in BENCH FAIL
#   missing  a copy of NETLIST without the macro of tag way 3; the fill count must be 11, not 12
# RANDMEM_BAD_DIR: work folder (default: build/randmem/bad)
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: tests/randmem/bad.sh NETLIST"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
netlist=$(realpath -m "$1")
work=$(realpath -m "${RANDMEM_BAD_DIR:-build/randmem/bad}")
[ -f "$netlist" ] || { echo "BAD TEST FAIL: $netlist not found"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
failed=0

# late: same netlist, tag content replaced after the initialization
RANDMEM_DIR="$work/late" RANDMEM_TESTS="resets workload" RANDMEM_SEEDS="1 2" RANDMEM_PLUSARGS="+randmem_late_tag" \
  "$here/run.sh" "$netlist" > "$work/late.out" 2>&1
status=$?
grep "^RANDMEM" "$work/late.out" | sed "s/^/late: /"
runs=$(grep -c "^RANDMEM RUN " "$work/late.out")
caught=$(grep "^RANDMEM RUN FAIL " "$work/late.out" | grep "4 tag arrays filled again" | grep -c "BENCH FAIL")
if [ $status -ne 0 ] && [ "$runs" -eq 4 ] && [ "$caught" -eq 4 ]; then
  echo "BAD TEST PASS late: 4 of 4 runs end in BENCH FAIL"
else
  echo "BAD TEST FAIL late: $caught of $runs runs end in BENCH FAIL after the late fill (exit $status, log $work/late.out)"
  failed=1
fi

# missing: the instance block of way 3's macro removed from a copy of the netlist
python3 - "$netlist" "$work/missing.v" <<'EOF'
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).readlines()
module = [index for index, text in enumerate(lines)
          if text.startswith("module \\spc_tag_ram$spc_top.u_tag.g_way[3].u_tag_ram ")]
if len(module) != 1:
    sys.exit(f"{len(module)} modules of tag way 3 in {source}")
start = module[0]
while not lines[start].startswith("  RM_IHPSG13_1P_256x64_c2_bm_bist "):
    if lines[start].startswith("endmodule"):
        sys.exit("no macro instance in the module of tag way 3")
    start += 1
end = start
while lines[end] != "  );\n":
    end += 1
del lines[start:end + 1]
open(target, "w").writelines(lines)
EOF
if [ $? -ne 0 ]; then
  echo "BAD TEST FAIL missing: the copy without tag way 3's macro could not be written"
  failed=1
else
  RANDMEM_DIR="$work/missing" RANDMEM_TESTS="resets" RANDMEM_SEEDS="1" \
    "$here/run.sh" "$work/missing.v" > "$work/missing.out" 2>&1
  status=$?
  grep "^RANDMEM" "$work/missing.out" | sed "s/^/missing: /"
  if [ $status -ne 0 ] && grep "^RANDMEM RUN FAIL " "$work/missing.out" | grep -q "11 arrays filled (.*), expected 12"; then
    echo "BAD TEST PASS missing: 11 arrays filled, run.sh fails"
  else
    echo "BAD TEST FAIL missing: run.sh did not report 11 of 12 arrays filled (exit $status, log $work/missing.out)"
    failed=1
  fi
fi

if [ $failed -ne 0 ]; then
  echo "RANDMEM BAD TEST FAIL"
  exit 1
fi
echo "RANDMEM BAD TEST PASS: 2 of 2 bad inputs fail"
