# Repair of cuesta_iq on its global routes
read_db $::env(BUILD_DIR)/global_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]

# Repair
# Nets that detour round the crowded column carry several times their
# placed wire: two of them took 507 and 790 ps on run 013's worst global-route
# path. Repair buffers them on their routed lengths. The router's incremental
# mode stopped in repair with a heap underflow (GRT-0183) on a signal net, so
# the routes are planned again in full, with the global step's settings.
# Timing repair on these parasitics made no step in five minutes, so it is
# left to the placed stages and the ECO.
# Scan enable is released for repair, as in placement, since repair leaves
# alone a net that case analysis holds constant.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Overflow iterations
# The routes are planned again with thirty overflow iterations, so that
# nets between cells west and east of the keep-out go round its ends rather
# than across it, where no horizontal layer has a track.
set_global_routing_layer_adjustment M2-M7 0.25
file delete $reports/congestion_repair.rpt
global_route -congestion_iterations 30 -critical_nets_percentage 10 -resistance_aware -allow_congestion \
  -congestion_report_file $reports/congestion_repair.rpt -verbose
write_db $build/global_repaired.odb

# Timing on the repaired routes
estimate_parasitics -global_routing
set report [open $reports/global_repair.txt w]
puts $report "Repair on the global routes of cuesta_iq, written by flow/route_repair.tcl"
puts $report ""
puts $report "setup WNS at SS  [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "setup TNS at SS  [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold WNS at FF   [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $report "hold TNS at FF   [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
close $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 -group_path_count 1 \
  -format full_clock_expanded > $reports/global_repair_paths.txt
