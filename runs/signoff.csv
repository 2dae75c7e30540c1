name,figure,value
cuesta_iq,bench_cycles,3448
cuesta_iq,bench_dispatch_stall_cycles,17
cuesta_iq,bench_issues_per_cycle,1.994
cuesta_iq,bench_mean_micro_ops_in_flight,24.1
cuesta_iq,cell_area_um2,16741
cuesta_iq,core_area_um2,33104.2
cuesta_iq,die_area_um2,34740.4
cuesta_iq,excepted_endpoints,4626
cuesta_iq,exceptions,13
cuesta_iq,hold_slack_ns,-0.021871
cuesta_iq,max_delays_ns,11.176
cuesta_iq,period_ns,1.176
cuesta_iq,power_mw,35.9835
cuesta_iq,setup_slack_ns,-0.341634
cuesta_iq,synth_cells,104508
cuesta_iq,timed_endpoints,66772
cuesta_iq,wire_length_um,1.44726e+06
