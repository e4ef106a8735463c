set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set control_clock [at_mean_arrival ctl_clk]
set jtag_clock [at_mean_arrival tck]

# host ingress
set host_inputs [get_ports -filter "direction == input" hi_*]
set host_outputs [get_ports -filter "direction == output" hi_*]
set_input_delay -max 3.3 {*}$core_clock $host_inputs
set_input_delay -min 0.0 {*}$core_clock $host_inputs
set_output_delay -max 3.3 {*}$core_clock $host_outputs
set_output_delay -min 0.0 {*}$core_clock $host_outputs

# drive-read
set read_inputs [get_ports -filter "direction == input" dr_*]
set read_outputs [get_ports -filter "direction == output" dr_*]
set_input_delay -max 3.8 {*}$core_clock $read_inputs
set_input_delay -min 0.0 {*}$core_clock $read_inputs
set_output_delay -max 3.8 {*}$core_clock $read_outputs
set_output_delay -min 0.0 {*}$core_clock $read_outputs

# flush egress
set egress_inputs [get_ports -filter "direction == input" eg_*]
set egress_outputs [get_ports -filter "direction == output" eg_*]
set_input_delay -max 3.8 {*}$core_clock $egress_inputs
set_input_delay -min 0.0 {*}$core_clock $egress_inputs
set_output_delay -max 3.8 {*}$core_clock $egress_outputs
set_output_delay -min 0.0 {*}$core_clock $egress_outputs

# axi4-lite and interrupt
set control_inputs [get_ports -filter "direction == input" s_axi_*]
set control_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay -max 8.3 {*}$control_clock $control_inputs
set_input_delay -min 0.0 {*}$control_clock $control_inputs
set_output_delay -max 8.3 {*}$control_clock $control_outputs
set_output_delay -min 0.0 {*}$control_clock $control_outputs

# jtag: the tester drives tms and tdi on the falling edge of tck, tdo leaves on it
set jtag_period [get_property [get_clocks tck] period]
set_input_delay -max [expr {$jtag_period / 2}] {*}$jtag_clock [get_ports {tms tdi}]
set_input_delay -min 0.0 {*}$jtag_clock [get_ports {tms tdi}]
set_output_delay -max [expr {$jtag_period / 4}] {*}$jtag_clock [get_ports tdo]
set_output_delay -min 0.0 {*}$jtag_clock [get_ports tdo]

# scan ports: each chain's ports against the clock of its flops, a fifth of that clock's period outside.
# flow/scripts/scan.tcl stitches chains 0 to 5 on core_clk, chain 6 on ctl_clk and chain 7 on tck
foreach {index clock_name} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 ctl_clk 7 tck} {
  set scan_clock [at_mean_arrival $clock_name]
  set scan_budget [expr {[get_property [get_clocks $clock_name] period] / 5}]
  set_input_delay -max $scan_budget {*}$scan_clock [get_ports "scan_in\[$index\]"]
  set_input_delay -min 0.0 {*}$scan_clock [get_ports "scan_in\[$index\]"]
  set_output_delay -max $scan_budget {*}$scan_clock [get_ports "scan_out\[$index\]"]
  set_output_delay -min 0.0 {*}$scan_clock [get_ports "scan_out\[$index\]"]
}

# asynchronous resets
# rst_n asserts asynchronously and is released through a two-flop synchronizer in each of core_clk and ctl_clk, so bound its delay and drop the hold and removal checks
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# trst_n resets the tap asynchronously and is released while tms holds the controller in Test-Logic-Reset, so bound its delay and drop the hold and removal checks
set_max_delay 8.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck crossings
# mbist_req and mbist_fail_inject reach core_clk through a two-flop synchronizer or as held data, so bound the delay to keep the bits together within one core_clk cycle
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {core_clk ctl_clk}]
# no hold check on the tck to core_clk crossing: the receiving synchronizer or the held data makes its timing free
set_false_path -hold -from [get_clocks tck] -to [get_clocks {core_clk ctl_clk}]
# the mbist acknowledge reaches tck through a two-flop synchronizer and the status is held while it is high, so bound the delay to one core_clk cycle
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {core_clk ctl_clk}] -to [get_clocks tck]
# no hold check on the core_clk to tck crossing: the receiving synchronizer or the held data makes its timing free
set_false_path -hold -from [get_clocks {core_clk ctl_clk}] -to [get_clocks tck]
