# Global and detailed routing of cuesta_iq, one step a session (ROUTE_STEP)
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $::env(BUILD_DIR)/cts.odb
} else {
  read_db $::env(BUILD_DIR)/global_repaired.odb
}
source flow/setup.tcl
set block [ord::get_db_block]

# Global route
# The router finds the clock nets from the constraints' clocks, so those
# come first. Thirty overflow iterations are needed before the nets that
# join cells west and east of the keep-out stop running straight across it,
# where no horizontal layer has a track, and go round its ends. The repair
# in route_repair.tcl sizes and buffers nets on these routes, so they must
# already be the detoured ones; its own second route has the same settings.
if {$step eq "global"} {
  set ::clock_tree_built 1
  read_sdc flow/sdc/func.sdc
  set_propagated_clock [all_clocks]

  # Clock spacing rules
  # The router drops the tree's double-spacing rule from a congested clock
  # net (GRT-0273) and runs its iterations again, about a dozen nets a round
  # of ten minutes, for 329 nets here. The rules are dropped up front.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  # Layer adjustment
  # A quarter of every layer is kept in reserve. Planning on 90% of M4 to M7
  # halved the global router's overflow (run 012), but the detailed router
  # could not place what it planned: its first pass left 273,152 violations,
  # against 204,869 in run 011, which planned on 75% (with a narrower ring
  # round the keep-out).
  set_global_routing_layer_adjustment M2-M7 0.25

  # Pin access, to the kit's spacing
  source flow/kit_rules.tcl
  set lef_rules [tighten_kit_rules]
  pin_access
  restore_kit_rules $lef_rules

  # Critical nets
  # The array's request vector and grant columns span the die, and planned
  # partly on M2 and M3 one such net showed 748 ps of wire delay (run 017).
  # The worst tenth of the nets by slack is routed first and layered by its
  # resistance, which took the global routes' setup from -1,008.5 to
  # -694.7 ps on run 017's tree for the same overflow.
  file delete $reports/congestion.rpt
  global_route -congestion_iterations 30 -critical_nets_percentage 10 -resistance_aware -allow_congestion \
    -congestion_report_file $reports/congestion.rpt -verbose
  write_db $build/global_route.odb
  set congested 0
  if {[file exists $reports/congestion.rpt]} {
    set congestion [open $reports/congestion.rpt]
    foreach line [split [read $congestion] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr congested
      }
    }
    close $congestion
    if {$congested == 0 && [file size $reports/congestion.rpt] > 0} {
      error "congestion.rpt has entries that this script can't read"
    }
  }

  # Timing on the global routes
  estimate_parasitics -global_routing
  set report [open $reports/global_route.txt w]
  puts $report "Global route of cuesta_iq, written by flow/route.tcl"
  puts $report ""
  puts $report "congested gcells $congested (in congestion.rpt)"
  puts $report "setup WNS at SS  [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  puts $report "setup TNS at SS  [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  puts $report "hold WNS at FF   [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  puts $report "hold TNS at FF   [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
  close $report
  report_wire_length -global_route -summary
  exit
}

# Detailed route
# The result repeats exactly only at a fixed thread count, which the make
# rule pins. The last iteration is a setting (ROUTE_ITERATIONS), so that a
# congested design can end with its violations listed rather than run on
# for hours: the first pass alone takes 45 minutes at 14 threads while the
# global routes still overflow. It works to the kit's spacing where the LEF
# is looser (flow/kit_rules.tcl).
source flow/kit_rules.tcl
set lef_rules [tighten_kit_rules]
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
restore_kit_rules $lef_rules
if {![design_is_routed]} {
  write_db $build/routed_open.odb
  error "some nets are left unrouted, see routed_open.odb"
}
write_db $build/routed.odb

# Report
# The router's log gives the wire length and vias by layer.
set report [open $reports/route.txt w]
puts $report "Routing of cuesta_iq, written by flow/route.tcl"
puts $report ""
puts $report "global route           see global_route.txt"
puts $report "threads                $::env(THREADS)"
puts $report "detailed route DRC     $violations violations"
close $report
