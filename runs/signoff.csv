name,figure,value
stevia_zfp,bench_idle_end_ns,58950.9
stevia_zfp,bench_idle_start_ns,55899.9
stevia_zfp,bench_load_end_ns,54881.9
stevia_zfp,bench_load_start_ns,9391.49
stevia_zfp,bench_subband_cycles,8946
stevia_zfp,bench_t3_subband_cycles,11047
stevia_zfp,cell_area_um2,10655.4
stevia_zfp,core_area_um2,28917
stevia_zfp,die_area_um2,30417.7
stevia_zfp,excepted_endpoints,16
stevia_zfp,exceptions,5
stevia_zfp,hold_slack_ns,0.003028
stevia_zfp,max_delays_ns,27.459
stevia_zfp,period_ns,1.017
stevia_zfp,power_mw,43.2613
stevia_zfp,setup_slack_ns,0.007854
stevia_zfp,synth_cells,75035
stevia_zfp,timed_endpoints,37404
stevia_zfp,wire_length_um,585510
stevia_zfp_eco1,bench_idle_end_ns,58950.9
stevia_zfp_eco1,bench_idle_start_ns,55899.9
stevia_zfp_eco1,bench_load_end_ns,54881.9
stevia_zfp_eco1,bench_load_start_ns,9391.49
stevia_zfp_eco1,bench_subband_cycles,8946
stevia_zfp_eco1,bench_t3_subband_cycles,11047
stevia_zfp_eco1,cell_area_um2,10659
stevia_zfp_eco1,core_area_um2,28917
stevia_zfp_eco1,die_area_um2,30417.7
stevia_zfp_eco1,excepted_endpoints,16
stevia_zfp_eco1,exceptions,5
stevia_zfp_eco1,hold_slack_ns,0.009037
stevia_zfp_eco1,max_delays_ns,27.459
stevia_zfp_eco1,period_ns,1.017
stevia_zfp_eco1,power_mw,43.2672
stevia_zfp_eco1,setup_slack_ns,0.007848
stevia_zfp_eco1,synth_cells,75035
stevia_zfp_eco1,timed_endpoints,37404
stevia_zfp_eco1,wire_length_um,585511
stevia_zfp_lp,bench_idle_end_ns,58950.9
stevia_zfp_lp,bench_idle_start_ns,55899.9
stevia_zfp_lp,bench_load_end_ns,54881.9
stevia_zfp_lp,bench_load_start_ns,9391.49
stevia_zfp_lp,bench_subband_cycles,8946
stevia_zfp_lp,bench_t3_subband_cycles,11047
stevia_zfp_lp,cell_area_um2,10407.3
stevia_zfp_lp,cell_power_mw,25.1751
stevia_zfp_lp,core_area_um2,28917
stevia_zfp_lp,die_area_um2,30417.7
stevia_zfp_lp,excepted_endpoints,16
stevia_zfp_lp,exceptions,5
stevia_zfp_lp,hold_slack_ns,0.006174
stevia_zfp_lp,max_delays_ns,27.459
stevia_zfp_lp,period_ns,1.017
stevia_zfp_lp,power_mw,41.502
stevia_zfp_lp,setup_slack_ns,0.015858
stevia_zfp_lp,synth_cells,75035
stevia_zfp_lp,timed_endpoints,37404
stevia_zfp_lp,wire_length_um,565056
