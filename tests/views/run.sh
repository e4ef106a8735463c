#!/usr/bin/env bash
# usage: tests/views/run.sh [VIEWS_DIR]
# the views check on the written views, and on copies each broken in one place
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
views=$(realpath -m "${1:-build/views}")
odb=${VIEWS_ODB:-build/pnr/8_final.odb}
work=$(realpath -m "${VIEWS_TEST_DIR:-build/views_test}")
# --no-gds for views of a test database
options=${VIEWS_CHECK_OPTIONS:-}
check="python3 flow/scripts/views_check.py"
misses=0
cases=0
rm -rf "$work"
mkdir -p "$work/logs"

# expect NAME CODE TEXT FOLDER: exit code and a text in the output
expect() {
  local name=$1 code=$2 text=$3 folder=$4
  cases=$((cases + 1))
  $check "$folder" --odb "$odb" $options > "$work/logs/$name.log" 2>&1
  local result=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL)' "$work/logs/$name.log" | tail -1)
  if [[ $result -eq $code ]] && grep -qF -- "$text" "$work/logs/$name.log"; then
    echo "ok   $name: exit $result, $verdict"
  else
    echo "MISS $name: exit $result (expected $code), '$verdict', no '$text' in $work/logs/$name.log"
    misses=$((misses + 1))
  fi
}

# copy NAME: the views as links, in a folder of their own
copy() {
  mkdir -p "$work/$1"
  for file in "$views"/spc_top*; do
    ln -s "$file" "$work/$1/$(basename "$file")"
  done
}

if [[ ! -f $views/spc_top.lef ]]; then
  echo "MISS views: no spc_top.lef in $views"
  echo "FAIL views tests: views not written"
  exit 1
fi

expect written 0 "PASS views" "$views"

# the first signal pin of the LEF removed
copy pin_removed
removed=$(awk '/^  PIN / && !seen { print $2; seen = 1 }' "$views/spc_top.lef")
rm "$work/pin_removed/spc_top.lef"
awk -v pin="$removed" '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } $1 == "END" && $2 == pin { skip = 0 }' \
  "$views/spc_top.lef" > "$work/pin_removed/spc_top.lef"
expect pin_removed 1 "LEF lacks pin $removed of the netlist" "$work/pin_removed"

# an empty timing model
copy empty_model
rm "$work/empty_model/spc_top_typ.lib"
: > "$work/empty_model/spc_top_typ.lib"
expect empty_model 1 "spc_top_typ.lib missing or empty" "$work/empty_model"

# the LEF 0.02 um wider than the die
copy size_off
rm "$work/size_off/spc_top.lef"
awk '$1 == "SIZE" && !done { $2 = sprintf("%.2f", $2 + 0.02); $0 = "  " $0; done = 1 } { print }' \
  "$views/spc_top.lef" > "$work/size_off/spc_top.lef"
expect size_off 1 "LEF SIZE" "$work/size_off"

# the typical model under the slow corner's library name
copy wrong_library
rm "$work/wrong_library/spc_top_typ.lib"
sed 's/^library (spc_top_typ)/library (spc_top_slow)/' "$views/spc_top_typ.lib" > "$work/wrong_library/spc_top_typ.lib"
expect wrong_library 1 "spc_top_typ.lib: library spc_top_slow" "$work/wrong_library"

# the fast parasitics without the net of core_clk
copy spef_net_missing
rm "$work/spef_net_missing/spc_top_fast.spef"
sed 's/^\*D_NET core_clk /*D_NET core_clk_renamed /' "$views/spc_top_fast.spef" > "$work/spef_net_missing/spc_top_fast.spef"
expect spef_net_missing 1 "spc_top_fast.spef lacks *D_NET core_clk" "$work/spef_net_missing"

if [[ $misses -ne 0 ]]; then
  echo "FAIL views tests: $misses of $cases cases missed"
  exit 1
fi
echo "PASS views tests: $cases cases"
