# Post-route ECO of cuesta_iq: hold, slew and capacitance on extracted wires
read_db $::env(BUILD_DIR)/routed.odb
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]

# Parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  global build corners platform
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

extract eco_routed
set before [figures]

# Cells before the repair
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair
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
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

check_placement
if {![design_is_routed]} {
  error "some nets are left unrouted after the ECO"
}

extract eco_final
set after [figures]

# Report
set report [open $reports/eco.txt w]
puts $report "Post-route ECO of cuesta_iq, written by flow/eco.tcl"
puts $report ""
puts $report [format "%-26s %12s %12s" "" "routed" "after ECO"]
foreach label {"setup WNS at SS (ps)" "setup TNS at SS (ps)" "hold WNS at FF (ps)" "hold TNS at FF (ps)" \
                 "slew violations" "capacitance violations"} old $before new $after {
  puts $report [format "%-26s %12s %12s" $label $old $new]
}
puts $report ""
puts $report "cells added, resized or moved  $changed_cells"
puts $report "nets routed again              $touched"
puts $report "detailed route DRC             $violations violations"
close $report

write_db $build/eco.odb
