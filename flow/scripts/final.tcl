source [file join [file dirname [info script]] common.tcl]

load_stage 7_route.odb
set block [ord::get_db_block]

# plain fill in the gaps that decap could not take
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# metal fill by the platform's density rules, after the last routing edit; TopMetal2 belongs to the chip,
# so a run-time copy of the rules leaves it out
set fill_rules [file join $build_dir fill_rules.json]
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal2"]
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} [file join $platform_dir fill.json] $fill_rules
density_fill -rules $fill_rules

set out_dir $build_dir
save_stage 8_final.odb
write_def [file join $out_dir 8_final.def]
write_verilog [file join $out_dir 8_final.v]
