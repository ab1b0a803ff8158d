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
