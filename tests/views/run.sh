#!/usr/bin/env bash
# usage: tests/views/run.sh [VIEWS_DIR]
# the views check on the written views, and on copies each broken in one place
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
views=$(realpath -m "${1:-build/views}")
odb=${VIEWS_ODB:-build/pnr/8_final.odb}
work=$(realpath -m "${VIEWS_TEST_DIR:-build/views_test}")
# --no-gds for views of a test database; the flat timing tables of the views check are kept with the views,
# and corners are timed THREADS at once (at most 3) unless VIEWS_CHECK_JOBS says otherwise
options="--flat-dir $views/flat ${VIEWS_CHECK_JOBS:+--jobs $VIEWS_CHECK_JOBS} ${VIEWS_CHECK_OPTIONS:-}"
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

# the fast parasitics without the net of core_clk, by its name or by its entry in the name map
copy spef_net_missing
rm "$work/spef_net_missing/spc_top_fast.spef"
sed -e 's/^\*D_NET core_clk /*D_NET core_clk_renamed /' -e 's/^\(\*[0-9][0-9]*\) core_clk$/\1 core_clk_renamed/' \
  "$views/spc_top_fast.spef" > "$work/spef_net_missing/spc_top_fast.spef"
expect spef_net_missing 1 "spc_top_fast.spef lacks *D_NET core_clk" "$work/spef_net_missing"

# a TopMetal2 shape in the first port of VDD
copy topmetal2_pin
rm "$work/topmetal2_pin/spc_top.lef"
awk '$1 == "PIN" && $2 == "VDD" { pin = 1 } { print } pin && $1 == "PORT" { print "      LAYER TopMetal2 ;"; print "        RECT 0 0 10 10 ;"; pin = 0 }' \
  "$views/spc_top.lef" > "$work/topmetal2_pin/spc_top.lef"
expect topmetal2_pin 1 "LEF pin VDD has a TopMetal2 shape" "$work/topmetal2_pin"

# the TopMetal2 obstruction taken down to the south edge, over the strip of the south tap buses
copy obstruction_on_strip
rm "$work/obstruction_on_strip/spc_top.lef"
awk 'layer && $1 == "RECT" { $3 = "0"; $0 = "      " $0 } { layer = ($1 == "LAYER" && $2 == "TopMetal2") } { print }' \
  "$views/spc_top.lef" > "$work/obstruction_on_strip/spc_top.lef"
expect obstruction_on_strip 1 "into the south strip" "$work/obstruction_on_strip"

# the Metal3 obstruction cut back 3 um from the east edge of the die
copy metal3_cut_back
rm "$work/metal3_cut_back/spc_top.lef"
awk 'layer && $1 == "RECT" { $4 = sprintf("%.3f", $4 - 3); $0 = "      " $0 } { layer = ($1 == "LAYER" && $2 == "Metal3") } { print }' \
  "$views/spc_top.lef" > "$work/metal3_cut_back/spc_top.lef"
gap=$(awk '$1 == "SIZE" { printf "%.3f um2 of the die uncovered: x %.3f to %.3f, y 0.000 to %.3f um", 3 * $4, $2 - 3, $2, $4; exit }' \
  "$views/spc_top.lef")
expect metal3_cut_back 1 "LEF obstructions on Metal3 leave $gap" "$work/metal3_cut_back"

# one setup arc of the slow model 0.1 ns later than written
copy arc_edited
rm "$work/arc_edited/spc_top_slow.lib"
awk '/pin\("hi_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { arc = 1 }
     arc && /values\(/ { match($0, /"[-0-9.]+"/); value = substr($0, RSTART + 1, RLENGTH - 2)
                         sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", value + 0.1)); pin = 0; arc = 0 } { print }' \
  "$views/spc_top_slow.lib" > "$work/arc_edited/spc_top_slow.lib"
expect arc_edited 1 "spc_top_slow.lib: setup of hi_valid at core_clk ^ (rise)" "$work/arc_edited"

# the rising arc of eg_valid in the slow model 0.1 ns earlier than written, at every load
copy output_arc_early
rm "$work/output_arc_early/spc_top_slow.lib"
awk '/pin\("eg_valid"\)/ { pin = 1 } pin && /cell_rise/ { arc = 1 }
     arc && /values\(/ { line = $0; out = ""
                         while (match(line, /[0-9][-0-9.]*/)) {
                           out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - 0.1)
                           line = substr(line, RSTART + RLENGTH)
                         }
                         $0 = out line; pin = 0; arc = 0 } { print }' \
  "$views/spc_top_slow.lib" > "$work/output_arc_early/spc_top_slow.lib"
expect output_arc_early 1 "spc_top_slow.lib: output of eg_valid at core_clk ^ (rise)" "$work/output_arc_early"

# the first setup arc of the typical model turned into a recovery arc, which the check does not compare
copy arc_type_unknown
rm "$work/arc_type_unknown/spc_top_typ.lib"
awk '!done && /timing_type : setup_rising/ { sub(/setup_rising/, "recovery_rising"); done = 1 } { print }' \
  "$views/spc_top_typ.lib" > "$work/arc_type_unknown/spc_top_typ.lib"
expect arc_type_unknown 1 "recovery_rising arc of pin" "$work/arc_type_unknown"

# the typical parasitics without the first net that reaches no port, so that its driver is timed without wire
copy spef_unannotated
rm "$work/spef_unannotated/spc_top_typ.spef"
awk 'function flush() { if (!dropped && !port) dropped = 1; else printf "%s", block; block = "" }
     $1 == "*D_NET" { inside = 1; port = 0; block = "" }
     inside { block = block $0 "\n"; if ($1 == "*P") port = 1; if ($1 == "*END") { flush(); inside = 0 }; next }
     { print }' \
  "$views/spc_top_typ.spef" > "$work/spef_unannotated/spc_top_typ.spef"
expect spef_unannotated 1 "loaded drivers lack parasitics" "$work/spef_unannotated"

if [[ $misses -ne 0 ]]; then
  echo "FAIL views tests: $misses of $cases cases missed"
  exit 1
fi
echo "PASS views tests: $cases cases"
