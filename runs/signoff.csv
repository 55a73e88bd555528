name,figure,value
salp_pfb,bench_frame_cycles,256
salp_pfb,cell_area_um2,470924
salp_pfb,core_area_um2,4.86316e+06
salp_pfb,die_area_um2,4.96654e+06
salp_pfb,excepted_endpoints,1520
salp_pfb,exceptions,14
salp_pfb,hold_slack_ns,-0.065967
salp_pfb,max_delays_ns,13.333
salp_pfb,period_ns,13.333
salp_pfb,power_mw,120.642
salp_pfb,setup_slack_ns,0.236666
salp_pfb,synth_cells,44848
salp_pfb,timed_endpoints,35990
salp_pfb,wire_length_um,2.47023e+06
