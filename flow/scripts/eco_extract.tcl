# parasitic extraction of an ECO database in a session of its own: extract_parasitics drops the router's
# patches from the wires, so the ECO session's own database must not be extracted
source [file join [file dirname [info script]] common.tcl]

set in_odb [env_or EXTRACT_ODB ""]
set prefix [env_or EXTRACT_PREFIX ""]
require_file $in_odb "database to extract"
if {$prefix eq ""} {
  puts "ERROR: EXTRACT_PREFIX is not set"
  exit 1
}
set rcx_rules [file join $platform_dir IHP_rcx_patterns.rules]
require_file $rcx_rules "extraction rules"
read_db $in_odb

# one extraction, scaled per corner as for the hand-off views: wire resistance, coupling and ground
# capacitance against the nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach {corner resistance coupling ground} {slow 1.17 1.10 1.15 fast 0.83 0.90 0.85} {
  adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
  write_spef ${prefix}_$corner.spef
}
