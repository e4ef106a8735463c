name,figure,value
spc,bench_sustained_beats_per_kcycle,1000
spc,cell_area_um2,1.19205e+06
spc,core_area_um2,4.49568e+06
spc,die_area_um2,4.53535e+06
spc,die_aspect,1.50007
spc,excepted_endpoints,10910
spc,exceptions,16
spc,hold_slack_ns,0.014668
spc,max_delays_ns,8
spc,period_ns,8.333
spc,power_mw,161.022
spc,setup_slack_ns,-0.802664
spc,synth_cells,56648
spc,timed_endpoints,68990
spc,wire_length_um,5.84964e+06
