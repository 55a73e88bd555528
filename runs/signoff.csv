name,figure,value
salp_pfb,bench_frame_cycles,256
salp_pfb,cell_area_um2,485492
salp_pfb,core_area_um2,4.86316e+06
salp_pfb,die_area_um2,4.96654e+06
salp_pfb,excepted_endpoints,1388
salp_pfb,exceptions,14
salp_pfb,hold_slack_ns,0.099976
salp_pfb,max_delays_ns,13.333
salp_pfb,period_ns,13.333
salp_pfb,power_mw,119.76
salp_pfb,setup_slack_ns,0.25258
salp_pfb,synth_cells,44848
salp_pfb,timed_endpoints,36278
salp_pfb,wire_length_um,2.53464e+06
salp_pfb_eco1,bench_frame_cycles,256
salp_pfb_eco1,cell_area_um2,486221
salp_pfb_eco1,core_area_um2,4.86316e+06
salp_pfb_eco1,die_area_um2,4.96654e+06
salp_pfb_eco1,eco_cells,104
salp_pfb_eco1,excepted_endpoints,1388
salp_pfb_eco1,exceptions,14
salp_pfb_eco1,hold_slack_ns,0.101065
salp_pfb_eco1,max_delays_ns,13.333
salp_pfb_eco1,period_ns,13.333
salp_pfb_eco1,power_mw,119.8
salp_pfb_eco1,setup_slack_ns,0.250703
salp_pfb_eco1,synth_cells,44958
salp_pfb_eco1,timed_endpoints,36278
salp_pfb_eco1,wire_length_um,2.53965e+06
salp_pfb_eco2,bench_frame_cycles,256
salp_pfb_eco2,cell_area_um2,486893
salp_pfb_eco2,core_area_um2,4.86316e+06
salp_pfb_eco2,die_area_um2,4.96654e+06
salp_pfb_eco2,eco_cells,55
salp_pfb_eco2,excepted_endpoints,1452
salp_pfb_eco2,exceptions,14
salp_pfb_eco2,hold_slack_ns,0.101558
salp_pfb_eco2,max_delays_ns,13.333
salp_pfb_eco2,period_ns,13.333
salp_pfb_eco2,power_mw,119.833
salp_pfb_eco2,setup_slack_ns,0.252578
salp_pfb_eco2,synth_cells,45282
salp_pfb_eco2,timed_endpoints,36340
salp_pfb_eco2,wire_length_um,2.55374e+06
