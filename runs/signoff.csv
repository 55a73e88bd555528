name,figure,value
salp_pfb,bench_frame_cycles,256
salp_pfb,cell_area_um2,474035
salp_pfb,core_area_um2,4.86316e+06
salp_pfb,die_area_um2,4.96654e+06
salp_pfb,excepted_endpoints,1388
salp_pfb,exceptions,14
salp_pfb,hold_slack_ns,0.101822
salp_pfb,max_delays_ns,13.333
salp_pfb,period_ns,13.333
salp_pfb,power_mw,118.673
salp_pfb,setup_slack_ns,0.185661
salp_pfb,synth_cells,44848
salp_pfb,timed_endpoints,35924
salp_pfb,wire_length_um,2.5154e+06
salp_pfb_eco1,bench_frame_cycles,256
salp_pfb_eco1,cell_area_um2,474754
salp_pfb_eco1,core_area_um2,4.86316e+06
salp_pfb_eco1,die_area_um2,4.96654e+06
salp_pfb_eco1,eco_cells,103
salp_pfb_eco1,excepted_endpoints,1388
salp_pfb_eco1,exceptions,14
salp_pfb_eco1,hold_slack_ns,0.101822
salp_pfb_eco1,max_delays_ns,13.333
salp_pfb_eco1,period_ns,13.333
salp_pfb_eco1,power_mw,118.715
salp_pfb_eco1,setup_slack_ns,0.155429
salp_pfb_eco1,synth_cells,44958
salp_pfb_eco1,timed_endpoints,35924
salp_pfb_eco1,wire_length_um,2.52031e+06
salp_pfb_eco2,bench_frame_cycles,256
salp_pfb_eco2,cell_area_um2,475459
salp_pfb_eco2,core_area_um2,4.86316e+06
salp_pfb_eco2,die_area_um2,4.96654e+06
salp_pfb_eco2,eco_cells,55
salp_pfb_eco2,excepted_endpoints,1452
salp_pfb_eco2,exceptions,14
salp_pfb_eco2,hold_slack_ns,0.101822
salp_pfb_eco2,max_delays_ns,13.333
salp_pfb_eco2,period_ns,13.333
salp_pfb_eco2,power_mw,118.752
salp_pfb_eco2,setup_slack_ns,0.081103
salp_pfb_eco2,synth_cells,45282
salp_pfb_eco2,timed_endpoints,35986
salp_pfb_eco2,wire_length_um,2.53417e+06
