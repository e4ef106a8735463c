# flow constraints for the clock tree, repair and routing stages, not for sign-off:
# the func clocks with scan_en, test_mode and the macros' BIST_EN left free, so that timing repair
# sees functional, scan-shift and self-test paths in one session (shift paths get their hold repair here)
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name ctl_clk -period 16.666 [get_ports ctl_clk]
create_clock -name tck -period 100.0 [get_ports tck]
source flow/spc_clocks.tcl
