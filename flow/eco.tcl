# Post-route ECO of cuesta_iq: hold, slew and capacitance on extracted wires,
# one step a session (ECO_STEP)
# The repair and the detailed route run apart: with the extracted parasitics
# of two corners and the timing graph beside the router, run 028b's ECO
# reached 48.9 GB and was stopped by the system in its detailed route. The
# repair step saves its database with the new global routes, and the route
# step loads no timing until the router is done.
set step $::env(ECO_STEP)
if {$step eq "repair"} {
  read_db $::env(BUILD_DIR)/routed.odb
} else {
  read_db $::env(BUILD_DIR)/eco_repaired.odb
}
source flow/setup.tcl
set block [ord::get_db_block]

proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc flow/sdc/func.sdc
  set_propagated_clock [all_clocks]
}

# Parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
proc extract {name} {
  global build corners platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}

proc figures {} {
  return [list \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc read_lines {path} {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return $text
}

proc write_lines {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}

# Repair step
proc repair {} {
  global block build reports
  read_constraints
  extract eco_routed
  write_lines $reports/eco_before.txt [figures]

  # Cells before the repair
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # Hold is repaired at FF with the routes' own parasitics. New buffers and
  # resized cells are legalized with the rest held in place.
  # The global router plans on the layer adjustments of flow/route.tcl.
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin 2 -max_buffer_percent 2
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets to route again
  # Every net on a cell that was added, resized or moved loses its wires, so
  # the detailed router connects the new pins.
  set touched 0
  set changed_cells 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $now} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  global_route -end_incremental
  write_lines $reports/eco_repair.txt [format "cells added, resized or moved  %d\nnets routed again              %d" \
    $changed_cells $touched]
  write_db $build/eco_repaired.odb
}

# Route step
proc route {} {
  global build reports
  source flow/kit_rules.tcl
  set lef_rules [tighten_kit_rules]
  detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  restore_kit_rules $lef_rules
  check_placement
  if {![design_is_routed]} {
    error "some nets are left unrouted after the ECO"
  }
  write_db $build/eco.odb

  read_constraints
  extract eco_final
  set after [figures]
  set before [read_lines $reports/eco_before.txt]
  set report [open $reports/eco.txt w]
  puts $report "Post-route ECO of cuesta_iq, written by flow/eco.tcl"
  puts $report ""
  puts $report [format "%-26s %12s %12s" "" "routed" "after ECO"]
  foreach label {"setup WNS at SS (ps)" "setup TNS at SS (ps)" "hold WNS at FF (ps)" "hold TNS at FF (ps)" \
                   "slew violations" "capacitance violations"} old $before new $after {
    puts $report [format "%-26s %12s %12s" $label $old $new]
  }
  puts $report ""
  puts $report [read_lines $reports/eco_repair.txt]
  puts $report "detailed route DRC             $violations violations"
  close $report
}

if {$step eq "repair"} {
  repair
} elseif {$step eq "route"} {
  route
} else {
  error "ECO_STEP is $step, not repair or route"
}
