name,figure,value
cuesta_iq,bench_cycles,3444
cuesta_iq,bench_dispatch_stall_cycles,11
cuesta_iq,bench_issues_per_cycle,1.996
cuesta_iq,bench_mean_micro_ops_in_flight,21.9
cuesta_iq,cell_area_um2,12605.9
cuesta_iq,core_area_um2,25984.5
cuesta_iq,die_area_um2,27436.6
cuesta_iq,excepted_endpoints,1114
cuesta_iq,exceptions,13
cuesta_iq,hold_slack_ns,-0.09954
cuesta_iq,max_delays_ns,11.176
cuesta_iq,period_ns,1.176
cuesta_iq,power_mw,31.7423
cuesta_iq,setup_slack_ns,-1.23187
cuesta_iq,synth_cells,79360
cuesta_iq,timed_endpoints,45643
cuesta_iq,wire_length_um,1.40147e+06
