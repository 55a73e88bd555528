name,figure,value
salp_pfb,bench_frame_cycles,256
salp_pfb,cell_area_um2,486104
salp_pfb,core_area_um2,4.86316e+06
salp_pfb,die_area_um2,4.96654e+06
salp_pfb,excepted_endpoints,1388
salp_pfb,exceptions,14
salp_pfb,hold_slack_ns,0.097189
salp_pfb,max_delays_ns,13.333
salp_pfb,period_ns,13.333
salp_pfb,power_mw,119.625
salp_pfb,setup_slack_ns,0.539764
salp_pfb,synth_cells,44850
salp_pfb,timed_endpoints,36290
salp_pfb,wire_length_um,2.52518e+06
salp_pfb_eco1,bench_frame_cycles,256
salp_pfb_eco1,cell_area_um2,486827
salp_pfb_eco1,core_area_um2,4.86316e+06
salp_pfb_eco1,die_area_um2,4.96654e+06
salp_pfb_eco1,eco_cells,103
salp_pfb_eco1,excepted_endpoints,1388
salp_pfb_eco1,exceptions,14
salp_pfb_eco1,hold_slack_ns,0.092257
salp_pfb_eco1,max_delays_ns,13.333
salp_pfb_eco1,period_ns,13.333
salp_pfb_eco1,power_mw,119.672
salp_pfb_eco1,setup_slack_ns,0.411555
salp_pfb_eco1,synth_cells,44960
salp_pfb_eco1,timed_endpoints,36290
salp_pfb_eco1,wire_length_um,2.53078e+06
salp_pfb_eco2,bench_frame_cycles,256
salp_pfb_eco2,cell_area_um2,487526
salp_pfb_eco2,core_area_um2,4.86316e+06
salp_pfb_eco2,die_area_um2,4.96654e+06
salp_pfb_eco2,eco_cells,57
salp_pfb_eco2,excepted_endpoints,1452
salp_pfb_eco2,exceptions,14
salp_pfb_eco2,hold_slack_ns,0.093576
salp_pfb_eco2,max_delays_ns,13.333
salp_pfb_eco2,period_ns,13.333
salp_pfb_eco2,power_mw,119.707
salp_pfb_eco2,setup_slack_ns,0.275833
salp_pfb_eco2,synth_cells,45288
salp_pfb_eco2,timed_endpoints,36352
salp_pfb_eco2,wire_length_um,2.54452e+06
salp_pfb_eco3,bench_frame_cycles,256
salp_pfb_eco3,cell_area_um2,487526
salp_pfb_eco3,core_area_um2,4.86316e+06
salp_pfb_eco3,die_area_um2,4.96654e+06
salp_pfb_eco3,eco_cells,0
salp_pfb_eco3,excepted_endpoints,1462
salp_pfb_eco3,exceptions,14
salp_pfb_eco3,hold_slack_ns,0.09586
salp_pfb_eco3,max_delays_ns,13.333
salp_pfb_eco3,period_ns,13.333
salp_pfb_eco3,power_mw,119.722
salp_pfb_eco3,setup_slack_ns,0.252484
salp_pfb_eco3,synth_cells,44995
salp_pfb_eco3,timed_endpoints,36357
salp_pfb_eco3,wire_length_um,2.54962e+06
