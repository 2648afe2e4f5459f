name,figure,value
upam_part,bench_pixel_cycles,256
upam_part,cell_area_um2,475366
upam_part,core_area_um2,1.12612e+06
upam_part,die_area_um2,1.13448e+06
upam_part,excepted_endpoints,0
upam_part,exceptions,4
upam_part,hold_slack_ns,0.081642
upam_part,period_ns,6.666
upam_part,power_mw,66.9651
upam_part,setup_slack_ns,0.113551
upam_part,synth_cells,23312
upam_part,timed_endpoints,25854
upam_part,wire_length_um,1.68798e+06
