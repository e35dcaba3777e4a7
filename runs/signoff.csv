name,figure,value
brambling,cell_area_um2,1.19108e+06
brambling,core_area_um2,7.39091e+06
brambling,die_area_um2,1.21571e+07
brambling,excepted_endpoints,806
brambling,exceptions,15
brambling,hold_slack_ns,0.0748
brambling,max_delays_ns,10
brambling,period_ns,10
brambling,power_mw,489.244
brambling,setup_slack_ns,0.07355
brambling,synth_cells,92971
brambling,timed_endpoints,47599
brambling,wire_length_um,4.84831e+06
