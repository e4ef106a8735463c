create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name ctl_clk -period 16.666 [get_ports ctl_clk]
create_clock -name tck -period 100.0 [get_ports tck]

# mbist mode, at speed
# scan_en low: clock gates follow their enables and the macros are enabled
set_case_analysis 0 [get_ports scan_en]
# test_mode low: resets reach the registers through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# macros on their BIST ports
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
# BIST_EN high selects the BIST port of every macro while March C- runs
set_case_analysis 1 [get_pins -of_objects $macro_cells -filter "name =~ *_BIST_EN"]

source flow/spc_clocks.tcl
