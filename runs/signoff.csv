name,figure,value
azulite_hle,bench_lookup_mlps,850.3
azulite_hle,bench_sessions_at_first_full,1866
azulite_hle,bench_sessions_at_first_full_churn,1835
azulite_hle,cell_area_um2,9212.37
azulite_hle,core_area_um2,54297.5
azulite_hle,die_area_um2,56372.5
azulite_hle,excepted_endpoints,964
azulite_hle,exceptions,9
azulite_hle,hold_slack_ns,0.00905
azulite_hle,max_delays_ns,1
azulite_hle,period_ns,1.176
azulite_hle,power_mw,115.575
azulite_hle,setup_slack_ns,0.120078
azulite_hle,synth_cells,45343
azulite_hle,timed_endpoints,56694
azulite_hle,wire_length_um,762965
azulite_hle_eco1,bench_lookup_mlps,850.3
azulite_hle_eco1,bench_sessions_at_first_full,1866
azulite_hle_eco1,bench_sessions_at_first_full_churn,1835
azulite_hle_eco1,cell_area_um2,9212.37
azulite_hle_eco1,core_area_um2,54297.5
azulite_hle_eco1,die_area_um2,56372.5
azulite_hle_eco1,excepted_endpoints,964
azulite_hle_eco1,exceptions,9
azulite_hle_eco1,hold_slack_ns,0.00905
azulite_hle_eco1,max_delays_ns,1
azulite_hle_eco1,period_ns,1.176
azulite_hle_eco1,power_mw,115.592
azulite_hle_eco1,setup_slack_ns,0.119452
azulite_hle_eco1,synth_cells,45549
azulite_hle_eco1,timed_endpoints,56700
azulite_hle_eco1,wire_length_um,764430
