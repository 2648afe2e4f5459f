name,figure,value
upam_part,bench_pixel_cycles,256
upam_part,cell_area_um2,490429
upam_part,core_area_um2,1.12612e+06
upam_part,die_area_um2,1.13448e+06
upam_part,excepted_endpoints,0
upam_part,exceptions,3
upam_part,hold_slack_ns,0.101727
upam_part,period_ns,6.25
upam_part,power_mw,81.1618
upam_part,setup_slack_ns,0.074333
upam_part,synth_cells,23227
upam_part,timed_endpoints,29757
upam_part,wire_length_um,1.76399e+06
upam_top,bench_pixel_cycles,256
upam_top,cell_area_um2,892008
upam_top,core_area_um2,6.22574e+06
upam_top,die_area_um2,6.25494e+06
upam_top,excepted_endpoints,588
upam_top,exceptions,11
upam_top,hold_slack_ns,0.111998
upam_top,max_delays_ns,6.25
upam_top,period_ns,6.25
upam_top,power_mw,394.475
upam_top,setup_slack_ns,0.132423
upam_top,synth_cells,36979
upam_top,timed_endpoints,62638
upam_top,wire_length_um,3.02884e+06
upam_top_eco2,bench_pixel_cycles,256
upam_top_eco2,cell_area_um2,887810
upam_top_eco2,core_area_um2,6.22574e+06
upam_top_eco2,die_area_um2,6.25494e+06
upam_top_eco2,excepted_endpoints,596
upam_top_eco2,exceptions,11
upam_top_eco2,hold_slack_ns,0.080494
upam_top_eco2,max_delays_ns,6.666
upam_top_eco2,period_ns,6.666
upam_top_eco2,power_mw,332.218
upam_top_eco2,setup_slack_ns,0.187955
upam_top_eco2,synth_cells,37199
upam_top_eco2,timed_endpoints,62485
upam_top_eco2,wire_length_um,2.73738e+06
