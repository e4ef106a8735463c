source [file join [file dirname [info script]] common.tcl]

load_stage 7_3_eco_clock.odb
set block [ord::get_db_block]

# plain fill in the gaps that decap could not take
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# metal, Activ, GatPoly and TopMetal2 fill go into the streamed GDS (fill.py), not into the database

set out_dir $build_dir
save_stage 8_final.odb
write_def [file join $out_dir 8_final.def]
write_verilog [file join $out_dir 8_final.v]
