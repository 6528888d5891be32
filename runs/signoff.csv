name,figure,value
bse_curve,bench_burst_scenario_cycles,260
bse_curve,bench_scenario_cycles,1024
bse_curve,cell_area_um2,2951.25
bse_curve,core_area_um2,9737.18
bse_curve,die_area_um2,10340.6
bse_curve,excepted_endpoints,0
bse_curve,exceptions,4
bse_curve,hold_slack_ns,0.002562
bse_curve,period_ns,0.889
bse_curve,power_mw,25.3703
bse_curve,setup_slack_ns,0.007601
bse_curve,synth_cells,19012
bse_curve,timed_endpoints,13432
bse_curve,wire_length_um,129283
bse_tile,bench_burst_scenario_cycles,260
bse_tile,bench_scenario_cycles,1024
bse_tile,cell_area_um2,3893.34
bse_tile,core_area_um2,12494.8
bse_tile,die_area_um2,12982.3
bse_tile,excepted_endpoints,488
bse_tile,exceptions,6
bse_tile,hold_slack_ns,0.003604
bse_tile,max_delays_ns,0.889
bse_tile,period_ns,0.889
bse_tile,power_mw,43.4519
bse_tile,setup_slack_ns,0.034552
bse_tile,synth_cells,23688
bse_tile,timed_endpoints,17000
bse_tile,wire_length_um,145508
bse_top,bench_burst_scenario_cycles,260
bse_top,bench_scenario_cycles,1024
bse_top,cell_area_um2,1231.32
bse_top,core_area_um2,69616.9
bse_top,die_area_um2,70832.6
bse_top,excepted_endpoints,486
bse_top,exceptions,11
bse_top,hold_slack_ns,0.005046
bse_top,max_delays_ns,0.889
bse_top,period_ns,0.889
bse_top,power_mw,203.986
bse_top,setup_slack_ns,0.030175
bse_top,synth_cells,6419
bse_top,timed_endpoints,6816
bse_top,wire_length_um,100144
