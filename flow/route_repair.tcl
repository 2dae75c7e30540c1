# Repair of cuesta_iq on its global routes (REPAIR_STEP repair), and its
# timing on the repaired routes as the database holds them (REPAIR_STEP
# report), in a session of its own
set step $::env(REPAIR_STEP)
if {$step eq "report"} {
  read_db $::env(BUILD_DIR)/global_repaired.odb
} else {
  read_db $::env(BUILD_DIR)/global_route.odb
}
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$step eq "report"} {
  # Timing on the repaired routes, read back from the database's guides
  estimate_parasitics -global_routing
  set report [open $reports/global_repair.txt a]
  puts $report ""
  puts $report "Timing on the routes as written, clock nets on their first routes"
  puts $report "setup WNS at SS  [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  puts $report "setup TNS at SS  [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  puts $report "hold WNS at FF   [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  puts $report "hold TNS at FF   [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
  close $report
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 -group_path_count 1 \
    -format full_clock_expanded > $reports/global_repair_paths.txt
  report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 -group_path_count 1 \
    -format full_clock_expanded > $reports/global_repair_hold.txt
  exit
}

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
# Margins: repair works to 80% of the slew and capacitance limits, since
# extracted slews run above their estimates on the global routes and the
# routes after repair are planned again, so that nets repaired just under
# the limits would cross them once routed.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Clock routes
# Overflow iterations rip up and detour clock nets as they do signals, by
# up to about 100 um round the macro band, which clocks a leaf's registers
# tens of ps late and breaks the port registers' skew. The clock
# nets are routed first, before any signal takes their tracks, so the
# routes that the router gives them before its overflow iterations are
# direct. Those are kept: the routes are planned once without overflow
# iterations, the clock nets' guides are saved, and after the full route
# they replace the clock nets' new guides. A first route that enters the
# keep-out on a layer that it blocks is not kept, since the detailed
# router can't follow it there without a short.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 0 -critical_nets_percentage 10 -resistance_aware -allow_congestion
# A net's guides as a list of {layer via_layer xl yl xh yh congested jumper
# to_term}, in the form that dbGuide_create and its setters take back.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}
# The keep-out: the M2 obstruction, which M3 to M6 share
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M2"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "no M2 obstruction for the keep-out in the database"
}
lassign $keepout kxl kyl kxh kyh
# A guide enters the keep-out when it covers a gcell that lies wholly
# inside it on a blocked layer. The gcells on its edges are partly outside,
# and the detailed router finds its tracks there.
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
proc enters_keepout {guides} {
  global kxl kyl kxh kyh gcell
  foreach guide $guides {
    lassign $guide layer via_layer xl yl xh yh
    if {[$layer getName] in {M1 M2 M3 M4 M5 M6} &&
        min($xh, $kxh) - max($xl, $kxl) >= $gcell && min($yh, $kyh) - max($yl, $kyl) >= $gcell} {
      return 1
    }
  }
  return 0
}
set clock_guides [dict create]
set clock_keepout 0
set signal_guides [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "CLOCK"} {
    set guides [net_guides $net]
    if {[enters_keepout $guides]} {
      incr clock_keepout
    } else {
      dict set clock_guides $net $guides
    }
  } elseif {$type eq "SIGNAL"} {
    dict set signal_guides $net [net_guides $net]
  }
}

# Overflow iterations
# The routes are planned again with thirty overflow iterations, so that
# nets between cells west and east of the keep-out go round its ends rather
# than across it, where no horizontal layer has a track.
file delete $reports/congestion_repair.rpt
global_route -congestion_iterations 30 -critical_nets_percentage 10 -resistance_aware -allow_congestion \
  -congestion_report_file $reports/congestion_repair.rpt -verbose

# First routes given back
proc restore_guides {net guides} {
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer xl yl xh yh congested jumper to_term
    set box [odb::Rect]
    $box init $xl $yl $xh $yh
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $to_term
  }
}

# The clock nets' first routes replace their new ones.
set clock_changed 0
dict for {net guides} $clock_guides {
  if {[lsort [net_guides $net]] eq [lsort $guides]} {
    continue
  }
  incr clock_changed
  restore_guides $net $guides
}

# Detoured critical nets
# The overflow iterations send some signal nets a long way round as well,
# up to several times their first route, and such nets carry the worst
# setup paths. Every net on the worst path to a failing setup endpoint whose
# route with overflow iterations is more than twice its first route plus
# 20 um gets its first route back, unless that enters the keep-out. Such a
# route may cross full gcells again, which the detailed router resolves
# locally. The length of a route is that of its guides that span more than
# one gcell.
proc route_length {guides} {
  global gcell
  set length 0
  foreach guide $guides {
    lassign $guide layer via_layer xl yl xh yh
    set span [expr {max($xh - $xl, $yh - $yl)}]
    if {$span > $gcell} {
      incr length $span
    }
  }
  return $length
}
estimate_parasitics -global_routing
set critical_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set critical_nets [$iterm getNet] 1
    }
  }
}
set signal_detoured 0
set signal_restored 0
set detour [ord::microns_to_dbu 20]
foreach net [dict keys $critical_nets] {
  if {![dict exists $signal_guides $net]} {
    continue
  }
  set first [dict get $signal_guides $net]
  if {[route_length [net_guides $net]] <= 2 * [route_length $first] + $detour} {
    continue
  }
  incr signal_detoured
  if {[enters_keepout $first]} {
    continue
  }
  incr signal_restored
  restore_guides $net $first
}
write_db $build/global_repaired.odb

set report [open $reports/global_repair.txt w]
puts $report "Repair on the global routes of cuesta_iq, written by flow/route_repair.tcl"
puts $report ""
puts $report "clock nets       [expr {[dict size $clock_guides] + $clock_keepout}], of which $clock_keepout entered the keep-out on their first routes and kept their new ones"
puts $report "                 and $clock_changed were routed differently with overflow iterations and got their first routes back"
puts $report "critical nets    [dict size $critical_nets] on the worst paths to failing setup endpoints, of which $signal_detoured were detoured"
puts $report "                 by the overflow iterations and $signal_restored got their first routes back (the rest enter the keep-out)"
close $report
