name,figure,value
rhm_engine,bench_hit_drfm_latency_cycles,9
rhm_engine,bench_same_bank_rate_pct,53
rhm_engine,bench_split_bank_rate_pct,100
rhm_engine,bench_starved_install_request_cycles,507
rhm_engine,cell_area_um2,12009.4
rhm_engine,core_area_um2,41637.7
rhm_engine,die_area_um2,42525.5
rhm_engine,excepted_endpoints,2928
rhm_engine,exceptions,11
rhm_engine,hold_slack_ns,0.00384
rhm_engine,max_delays_ns,1.25
rhm_engine,period_ns,1.25
rhm_engine,power_mw,50.8164
rhm_engine,setup_slack_ns,0.019093
rhm_engine,synth_cells,72737
rhm_engine,timed_endpoints,76682
rhm_engine,wire_length_um,688184
