name,figure,value
upam_part,bench_pixel_cycles,256
upam_part,cell_area_um2,480177
upam_part,core_area_um2,1.12612e+06
upam_part,die_area_um2,1.13448e+06
upam_part,excepted_endpoints,0
upam_part,exceptions,4
upam_part,hold_slack_ns,0.081766
upam_part,period_ns,6.666
upam_part,power_mw,66.4541
upam_part,setup_slack_ns,0.41108
upam_part,synth_cells,23312
upam_part,timed_endpoints,25854
upam_part,wire_length_um,1.70765e+06
upam_top,bench_pixel_cycles,256
upam_top,cell_area_um2,878852
upam_top,core_area_um2,6.22574e+06
upam_top,die_area_um2,6.25494e+06
upam_top,excepted_endpoints,746
upam_top,exceptions,12
upam_top,hold_slack_ns,0.080669
upam_top,max_delays_ns,6.666
upam_top,period_ns,6.666
upam_top,power_mw,328.561
upam_top,setup_slack_ns,0.183618
upam_top,synth_cells,37097
upam_top,timed_endpoints,54095
upam_top,wire_length_um,2.81195e+06
upam_top_eco,bench_pixel_cycles,256
upam_top_eco,cell_area_um2,879823
upam_top_eco,core_area_um2,6.22574e+06
upam_top_eco,die_area_um2,6.25494e+06
upam_top_eco,excepted_endpoints,746
upam_top_eco,exceptions,12
upam_top_eco,hold_slack_ns,0.080665
upam_top_eco,max_delays_ns,6.666
upam_top_eco,period_ns,6.666
upam_top_eco,power_mw,328.62
upam_top_eco,setup_slack_ns,0.087268
upam_top_eco,synth_cells,37065
upam_top_eco,timed_endpoints,54149
upam_top_eco,wire_length_um,2.82233e+06
