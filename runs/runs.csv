run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
place_1,338bdd1,placement,-25.373,-32771.1,not run,not run,not run,822761,51.62,repair_design only; grant path through arbiter and lock twice
place_2,bfb7bdf,placement,-22.443,-27367.1,not run,not run,not run,,51.54,repair_design only; commit errors and close registered
place_3,e758fae,placement + repair_timing,-4.07,-6134.6,not run,not run,not run,,,repair_timing added in a scratch script; tag result registered
place_4,79d29e2,placement + repair_timing,-5.66,-7953.0,not run,not run,not run,,,flush picks registered; 440 rebuffer cells on side paths; -10.43 without them
place_5,7dc986e,placement + repair_timing,-2.768,-4047.5,not run,not run,not run,,51.67,skid by pointers; tag busy registered; same figure from make place at 1b36b35
place_6,1b36b35,placement + repair_timing,-1.421,-1976.8,not run,not run,not run,,51.77,make test in a clean clone (.ci/run THREADS=8)
