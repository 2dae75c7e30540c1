# Global and detailed routing of cuesta_iq, one step a session (ROUTE_STEP)
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $::env(BUILD_DIR)/cts.odb
} else {
  read_db $::env(BUILD_DIR)/global_route.odb
}
source flow/setup.tcl
set block [ord::get_db_block]

# Global route
# The router finds the clock nets from the constraints' clocks, so those
# come first. On the placement of run 012, twenty overflow iterations took
# the overflow from 25,533 to 172 in 34 minutes at four threads (run 012
# trials); the routes are kept with whatever overflow is left after them.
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
  # M2 and M3 carry the cells' pin access and keep a quarter of their tracks
  # in reserve. Above them only wires and vias compete, so the router may
  # plan on 90% of M4 to M7. With 0.25 everywhere, one pass over run 011's
  # placement overflowed 62,267 times; with this split, 29,147 (run 012
  # trials).
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.10
  pin_access
  file delete $reports/congestion.rpt
  global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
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
# global routes still overflow.
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [detailed_route_num_drvs]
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
