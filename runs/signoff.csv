name,figure,value
fcs_ledger,bench_audit_latency_cycles,9
fcs_ledger,bench_dead_remote_grants_per_kcycle,1000
fcs_ledger,bench_grants_per_kcycle,1000
fcs_ledger,bench_one_credit_grants_per_kcycle,1000
fcs_ledger,bench_one_slice_grants_per_kcycle,1000
fcs_ledger,bench_window_grants_per_kcycle,1000
fcs_ledger,cell_area_um2,6024.54
fcs_ledger,core_area_um2,13520.9
fcs_ledger,die_area_um2,14034.1
fcs_ledger,excepted_endpoints,0
fcs_ledger,exceptions,3
fcs_ledger,hold_slack_ns,0.004045
fcs_ledger,period_ns,1.024
fcs_ledger,power_mw,44.9728
fcs_ledger,setup_slack_ns,0.005285
fcs_ledger,synth_cells,37460
fcs_ledger,timed_endpoints,40053
fcs_ledger,wire_length_um,295696
fcs_sched,bench_audit_latency_cycles,9
fcs_sched,bench_dead_remote_grants_per_kcycle,1000
fcs_sched,bench_grants_per_kcycle,1000
fcs_sched,bench_one_credit_grants_per_kcycle,1000
fcs_sched,bench_one_slice_grants_per_kcycle,1000
fcs_sched,bench_window_grants_per_kcycle,1000
fcs_sched,cell_area_um2,12988.5
fcs_sched,core_area_um2,31352.8
fcs_sched,die_area_um2,32178.6
fcs_sched,excepted_endpoints,0
fcs_sched,exceptions,4
fcs_sched,hold_slack_ns,0.003015
fcs_sched,period_ns,1.024
fcs_sched,power_mw,49.8531
fcs_sched,setup_slack_ns,0.005424
fcs_sched,synth_cells,76061
fcs_sched,timed_endpoints,59404
fcs_sched,wire_length_um,720223
fcs_top,bench_audit_latency_cycles,9
fcs_top,bench_dead_remote_grants_per_kcycle,1000
fcs_top,bench_grants_per_kcycle,1000
fcs_top,bench_one_credit_grants_per_kcycle,1000
fcs_top,bench_one_slice_grants_per_kcycle,1000
fcs_top,bench_window_grants_per_kcycle,1000
fcs_top,cell_area_um2,1447.4
fcs_top,core_area_um2,117132
fcs_top,die_area_um2,118660
fcs_top,excepted_endpoints,0
fcs_top,exceptions,4
fcs_top,hold_slack_ns,0.005619
fcs_top,period_ns,1.024
fcs_top,power_mw,232.746
fcs_top,setup_slack_ns,0.020654
fcs_top,synth_cells,8796
fcs_top,timed_endpoints,9930
fcs_top,wire_length_um,245817
