name,figure,value
azulite_hle,bench_lookup_mlps,1000
azulite_hle,bench_sessions_at_first_full,1866
azulite_hle,bench_sessions_at_first_full_churn,1835
azulite_hle,cell_area_um2,9803.26
azulite_hle,core_area_um2,54297.5
azulite_hle,die_area_um2,56372.5
azulite_hle,excepted_endpoints,1008
azulite_hle,exceptions,13
azulite_hle,hold_slack_ns,0.008476
azulite_hle,max_delays_ns,1.5
azulite_hle,period_ns,1
azulite_hle,power_mw,78.3759
azulite_hle,setup_slack_ns,0.119668
azulite_hle,synth_cells,46090
azulite_hle,timed_endpoints,61700
azulite_hle,wire_length_um,793893
