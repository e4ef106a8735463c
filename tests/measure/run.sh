#!/usr/bin/env bash
set -u

root=$(pwd)
build=${MEASURE_BUILD:-build/measure}
placed=${MEASURE_PLACED:-build/pnr/4_place.odb}
tree=${MEASURE_TREE:-build/pnr/5_cts.odb}
ir_folder=${MEASURE_IR:-build/signoff/spc/ir}
ir_database=${MEASURE_IR_DB:-build/pnr/6_final.odb}
signoff=${MEASURE_SIGNOFF:-build/signoff/full}
gcd=$build/gcd/results/ihp-sg13g2/gcd/base
tech_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
fixtures=tests/measure
python_db="openroad -python -exit"
misses=0
cases=0
mkdir -p "$build/logs"

# expect NAME CODE TEXT COMMAND...: exit code and a text of the final line
expect() {
  local name=$1 code=$2 text=$3
  shift 3
  cases=$((cases + 1))
  "$@" > "$build/logs/$name.log" 2>&1
  local result=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL)' "$build/logs/$name.log" | tail -1)
  if [[ $result -eq $code && $verdict == *"$text"* ]]; then
    echo "ok   $name: exit $result, $verdict"
  else
    echo "MISS $name: exit $result (expected $code), '$verdict' (expected '$text')"
    misses=$((misses + 1))
  fi
}

# make NAME COMMAND...: a bad input; a failure to make it is a miss
make_input() {
  local name=$1
  shift
  if ! "$@" > "$build/logs/make_$name.log" 2>&1; then
    echo "MISS $name: input not made, see $build/logs/make_$name.log"
    misses=$((misses + 1))
    return 1
  fi
}

# signoff_copy NAME KIND: the sign-off run's power and activity files, linked, with one of them bad
signoff_copy() {
  local copy=$build/$1 origin
  origin=$(realpath "$signoff") || return 1
  rm -rf "$copy"
  mkdir -p "$copy/power" "$copy/activity" || return 1
  ln -s "$origin/report.json" "$copy/report.json"
  for file in "$origin"/power/instances.tsv "$origin"/power/macro*.lib "$origin/activity/activity.tcl"; do
    ln -s "$file" "$copy/${file#$origin/}" || return 1
  done
  case $2 in
    no-activity) rm "$copy/activity/activity.tcl" ;;
    no-enable) rm "$copy/activity/activity.tcl"
      grep -v -F 'u_tag.g_way\[3\].u_tag_ram.u_macro.A_MEN)' "$origin/activity/activity.tcl" > "$copy/activity/activity.tcl" ;;
    cut-line) rm "$copy/activity/activity.tcl"
      sed '1s/}$//' "$origin/activity/activity.tcl" > "$copy/activity/activity.tcl" ;;
    eleven-macros) rm "$copy/power/instances.tsv"
      grep -v -F 'u_tag/g_way[3].u_tag_ram/u_macro' "$origin/power/instances.tsv" > "$copy/power/instances.tsv" ;;
    *) return 1 ;;
  esac
}

# stock gcd design from the flow, as a small routed database
if [[ ! -f $gcd/6_final.odb ]]; then
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$FLOW_HOME/designs/ihp-sg13g2/gcd/config.mk" \
    WORK_HOME="$root/$build/gcd" NUM_CORES=4 > "$build/logs/gcd.log" 2>&1 || echo "MISS gcd: build failed"
fi

# spare cells
make_input spares_good env IN_ODB="$placed" OUT_ODB="$build/spares_good.odb" PITCH_X_UM=180 PITCH_Y_UM=170 \
  openroad -exit -no_init -threads 4 $fixtures/make_spares.tcl
make_input spares_hole $python_db $fixtures/damage.py remove-group "$build/spares_good.odb" "$build/spares_hole.odb"
make_input spares_untied $python_db $fixtures/damage.py untie "$build/spares_good.odb" "$build/spares_untied.odb"
expect spares_good 0 PASS $python_db flow/scripts/measure_spares.py "$build/spares_good.odb"
expect spares_none 1 "FAIL: no spare groups" $python_db flow/scripts/measure_spares.py "$placed"
expect spares_hole 1 "from the nearest group" $python_db flow/scripts/measure_spares.py "$build/spares_hole.odb"
expect spares_untied 1 "spare inputs not tied" $python_db flow/scripts/measure_spares.py "$build/spares_untied.odb"
expect spares_missing 2 "FAIL: database not found" $python_db flow/scripts/measure_spares.py "$build/none.odb"

# decap
make_input decap_row $python_db $fixtures/damage.py remove-decap-row "$gcd/6_final.odb" "$build/decap_row.odb"
expect decap_good 0 PASS $python_db flow/scripts/measure_decap.py "$gcd/6_final.odb"
expect decap_row 1 "without decap" $python_db flow/scripts/measure_decap.py "$build/decap_row.odb"
expect decap_placed 1 "without decap" $python_db flow/scripts/measure_decap.py "$placed"
expect decap_bound 1 "bound 100.00 um2" $python_db flow/scripts/measure_decap.py "$gcd/6_final.odb" --bound-um2 100
expect decap_missing 2 "FAIL: database not found" $python_db flow/scripts/measure_decap.py "$build/none.odb"

# clock insertion, skew, macro lead and crossing
expect clock_gcd 0 PASS python3 flow/scripts/measure_clock.py "$gcd/4_cts.odb" "$gcd/4_cts.sdc" \
  --clocks core_clock --lead-clock none --crossing none
make_input clock_late $python_db $fixtures/damage.py late-macro-clock "$tree" "$build/clock_late.odb"
make_input clock_ctl_late $python_db $fixtures/damage.py delay-root "$tree" "$build/clock_ctl_late.odb" ctl_clk=6
expect clock_tree_lead 0 PASS python3 flow/scripts/measure_clock.py "$tree" flow/spc_func.sdc --corners slow --crossing none
expect clock_late 1 "macro lead" python3 flow/scripts/measure_clock.py "$build/clock_late.odb" flow/spc_func.sdc \
  --corners slow --crossing none
expect clock_tree_crossing 0 PASS python3 flow/scripts/measure_clock.py "$tree" flow/spc_func.sdc --corners slow --lead-clock none
expect clock_ctl_late 1 "insertion" python3 flow/scripts/measure_clock.py "$build/clock_ctl_late.odb" flow/spc_func.sdc \
  --corners slow --lead-clock none
expect clock_no_clock 2 "not in the SDC" python3 flow/scripts/measure_clock.py "$gcd/4_cts.odb" "$gcd/4_cts.sdc" \
  --corners slow --lead-clock none --crossing none

# current density
expect current_fixture 0 PASS $python_db flow/scripts/measure_current.py $fixtures/current_good "$tech_lef" "$placed"
expect current_over 1 "segments over 56%" $python_db flow/scripts/measure_current.py $fixtures/current_over "$tech_lef" "$placed"
expect current_column 2 "no column 'Current'" $python_db flow/scripts/measure_current.py $fixtures/current_no_column "$tech_lef" "$placed"
expect current_signoff 0 PASS $python_db flow/scripts/measure_current.py "$ir_folder" "$tech_lef" "$ir_database"

# rail current from the Via1 segments: the workload at twice its power, and one rail without its vias
final=${MEASURE_FINAL:-build/pnr/8_final.odb}
rail() {
  $python_db flow/scripts/measure_rail_current.py "$1" "$2" "$tech_lef" "$final"
}
double_power() {
  mkdir -p "$build/rail_double/ir" &&
    awk -F, -v OFS=, 'NR > 1 { $7 = sprintf("%.3e", 2 * $7) } 1' "$signoff/ir/VDD.current.csv" > "$build/rail_double/ir/VDD.current.csv" &&
    awk -F, -v OFS=, 'NR > 1 { $7 = sprintf("%.3e", 2 * $7) } 1' "$signoff/ir/VSS.current.csv" > "$build/rail_double/ir/VSS.current.csv" &&
    awk -F '\t' -v OFS='\t' 'NR > 1 { $6 = 2 * $6 } 1' "$signoff/power/instances.tsv" > "$build/rail_double/instances.tsv"
}
cut_rail() {
  mkdir -p "$build/rail_cut/ir" && cp "$signoff/ir/VSS.current.csv" "$build/rail_cut/ir/" &&
    awk -F, '!($1 ~ /^Metal[12]$/ && $4 ~ /^Metal[12]$/ && $1 != $4 && ($3 > 747.8 && $3 < 749.1 || $6 > 747.8 && $6 < 749.1))' \
      "$signoff/ir/VDD.current.csv" > "$build/rail_cut/ir/VDD.current.csv"
}
make_input rail_double double_power
make_input rail_cut cut_rail
expect rail_signoff 0 PASS rail "$signoff/ir" "$signoff/power/instances.tsv"
expect rail_double 1 "segments over 56%" rail "$build/rail_double/ir" "$build/rail_double/instances.tsv"
expect rail_cut 2 "FAIL: closure" rail "$build/rail_cut/ir" "$signoff/power/instances.tsv"
expect rail_no_power 2 "power table not found" rail "$signoff/ir" "$build/none.tsv"

# macro activity and power
make_input macro_no_activity signoff_copy macro_no_activity no-activity
make_input macro_no_enable signoff_copy macro_no_enable no-enable
make_input macro_cut_line signoff_copy macro_cut_line cut-line
make_input macro_eleven signoff_copy macro_eleven eleven-macros
expect macro_signoff 0 "PASS: 12 macros" python3 flow/scripts/macro_activity.py "$signoff"
expect macro_no_activity 2 "activity not found" python3 flow/scripts/macro_activity.py "$build/macro_no_activity"
expect macro_no_enable 2 "no activity for u_tag/g_way[3].u_tag_ram/u_macro/A_MEN" \
  python3 flow/scripts/macro_activity.py "$build/macro_no_enable"
expect macro_cut_line 2 "activity.tcl:1: line not read" python3 flow/scripts/macro_activity.py "$build/macro_cut_line"
expect macro_eleven 2 "11 macros" python3 flow/scripts/macro_activity.py "$build/macro_eleven"

# utilization
expect utilization_missing 1 "" $python_db flow/scripts/utilization.py "$build/none.odb"
expect utilization_placed 0 "PASS: utilization" $python_db flow/scripts/utilization.py "$placed" --limit-pct 56
expect utilization_over 1 "FAIL: utilization" $python_db flow/scripts/utilization.py "$placed" --limit-pct 50
expect utilization_limit 1 "" $python_db flow/scripts/utilization.py "$placed" --limit-pct none

echo "measure tests: $cases cases, $misses misses"
[[ $misses -eq 0 ]]
