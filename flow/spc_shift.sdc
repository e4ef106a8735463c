# every clock comes from the tester at 20 MHz
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ctl_clk -period 50.0 [get_ports ctl_clk]
create_clock -name tck -period 50.0 [get_ports tck]

# scan shift mode
# scan_en high: scan flops take the chain input, clock gates are open, macros are disabled
set_case_analysis 1 [get_ports scan_en]
# test_mode high: resets come straight from rst_n
set_case_analysis 1 [get_ports test_mode]

source flow/spc_clocks.tcl
