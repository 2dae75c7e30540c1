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
# placed wire, so repair buffers them on their routed lengths. The router's
# incremental mode stops in repair with a heap underflow (GRT-0183), so the
# routes are planned again in full afterwards. Timing repair on these
# parasitics makes no progress and is left to the placed stages and the ECO.
# Scan enable is released for repair, since repair leaves alone a net that
# case analysis holds constant. Repair works to 80% of the slew and
# capacitance limits, because extracted slews run above their estimates on
# the global routes.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Keep-out
# The M2 obstruction, which M1 and M3 to M6 share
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
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
if {[lindex $grid_x 0] != 0} {
  error "the gcell grid does not start at the die's origin"
}
# Gcells wholly inside the keep-out
set zx0 [expr {(($kxl + $gcell - 1) / $gcell) * $gcell}]
set zx1 [expr {($kxh / $gcell) * $gcell}]
set zy0 [expr {(($kyl + $gcell - 1) / $gcell) * $gcell}]
set zy1 [expr {($kyh / $gcell) * $gcell}]

# Edge columns of the keep-out
# The global router lets a horizontal wire enter a gcell that the keep-out
# covers in part and climb to M7 there, and the detailed router then leaves
# the vias inside the keep-out. Where the keep-out covers more than half of
# an edge column, the horizontal layers get no capacity into it. A region
# adjustment leaves its outer gcells alone, so each region is three gcells
# wide and centred on the edge that it closes.
proc gcell_centre {index} {
  global gcell
  return [ord::dbu_to_microns [expr {$index * $gcell + $gcell / 2}]]
}
set row_lo [expr {$kyl / $gcell}]
if {($row_lo + 1) * $gcell - $kyl < $gcell / 2} {
  incr row_lo
}
set row_hi [expr {($kyh - 1) / $gcell}]
if {$kyh - $row_hi * $gcell < $gcell / 2} {
  incr row_hi -1
}
set closed_edges {}
set west [expr {$kxl / $gcell}]
if {$kxl % $gcell != 0 && ($kxl - $west * $gcell) < $gcell / 2} {
  # into the west column
  lappend closed_edges [expr {$west - 1}]
}
set east [expr {$kxh / $gcell}]
if {$kxh % $gcell != 0 && (($east + 1) * $gcell - $kxh) < $gcell / 2} {
  # out of the east column
  lappend closed_edges $east
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] ni {M2 M3 M4 M5 M6} ||
      [$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  foreach column $closed_edges {
    set_global_routing_region_adjustment \
      [list [gcell_centre [expr {$column - 1}]] [gcell_centre [expr {$row_lo - 1}]] \
        [gcell_centre [expr {$column + 1}]] [gcell_centre [expr {$row_hi + 1}]]] \
      -layer [$layer getName] -adjustment 1.0
  }
}

# Clock routes
# Overflow iterations detour clock nets as they do signals, which clocks a
# leaf's registers tens of ps late. The clock nets are routed first, so
# their routes without overflow iterations are direct, and those are kept:
# they replace the clock nets' guides after the full route. One that crosses
# the keep-out is framed round it (below).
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
set blocked_layers {M1 M2 M3 M4 M5 M6}
# Guides in the keep-out
# A guide enters the keep-out when it covers a gcell wholly inside it on a
# blocked layer.
proc enters_keepout {guides} {
  global zx0 zy0 zx1 zy1 blocked_layers
  foreach guide $guides {
    lassign $guide layer via_layer xl yl xh yh
    if {[$layer getName] in $blocked_layers && $xl < $zx1 && $xh > $zx0 && $yl < $zy1 && $yh > $zy0} {
      return 1
    }
  }
  return 0
}

# Routes framed round the keep-out
# A route that crosses the keep-out below M7 keeps its guides outside the
# gcells wholly inside it, and gets a frame of guides two gcells wide round
# it on each layer from its lowest to M7. Every part of the route ends on
# the frame, so the detailed router joins them along the keep-out's edges.
# The overflow iterations would send such a net round far more of the die.
proc clipped_guides {guides} {
  global zx0 zy0 zx1 zy1 blocked_layers
  set kept {}
  foreach guide $guides {
    lassign $guide layer via_layer xl yl xh yh
    if {[$layer getName] ni $blocked_layers || $xl >= $zx1 || $xh <= $zx0 || $yl >= $zy1 || $yh <= $zy0} {
      lappend kept $guide
      continue
    }
    set pieces {}
    if {$xl < $zx0} {
      lappend pieces [list $xl $yl $zx0 $yh]
    }
    if {$xh > $zx1} {
      lappend pieces [list $zx1 $yl $xh $yh]
    }
    set mxl [expr {max($xl, $zx0)}]
    set mxh [expr {min($xh, $zx1)}]
    if {$yl < $zy0} {
      lappend pieces [list $mxl $yl $mxh $zy0]
    }
    if {$yh > $zy1} {
      lappend pieces [list $mxl $zy1 $mxh $yh]
    }
    foreach piece $pieces {
      lappend kept [lreplace $guide 2 5 {*}$piece]
    }
  }
  return $kept
}
proc framed_guides {guides} {
  global zx0 zy0 zx1 zy1 gcell
  set tech [ord::get_db_tech]
  set lowest 7
  foreach guide $guides {
    regexp {^M(\d)$} [[lindex $guide 0] getName] -> level
    if {[info exists level]} {
      set lowest [expr {min($lowest, max($level, 2))}]
      unset level
    }
  }
  set fx0 [expr {$zx0 - 2 * $gcell}]
  set fx1 [expr {$zx1 + 2 * $gcell}]
  set fy0 [expr {$zy0 - 2 * $gcell}]
  set fy1 [expr {$zy1 + 2 * $gcell}]
  set frame [list \
    [list $fx0 $fy0 $fx1 $zy0] [list $fx0 $zy1 $fx1 $fy1] \
    [list $fx0 $fy0 $zx0 $fy1] [list $zx1 $fy0 $fx1 $fy1]]
  set framed [clipped_guides $guides]
  for {set level $lowest} {$level <= 7} {incr level} {
    set layer [$tech findLayer M$level]
    foreach side $frame {
      lappend framed [list $layer $layer {*}$side 0 0 0]
    }
  }
  return $framed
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
      set guides [framed_guides $guides]
    }
    dict set clock_guides $net $guides
  } elseif {$type eq "SIGNAL"} {
    dict set signal_guides $net [net_guides $net]
  }
}

# Overflow iterations
# Thirty iterations send most nets between cells west and east of the
# keep-out round its ends, since no horizontal layer crosses it.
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

set clock_changed 0
dict for {net guides} $clock_guides {
  if {[lsort [net_guides $net]] eq [lsort $guides]} {
    continue
  }
  incr clock_changed
  restore_guides $net $guides
}

# Detoured critical nets
# Every net on the worst path to a failing setup endpoint whose route with
# overflow iterations is more than twice its first route plus 20 um gets
# its first route back, framed where it crosses the keep-out. Such a route
# may cross full gcells again, which the detailed router resolves locally.
# A route's length counts its guides that span more than one gcell.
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
set signal_framed 0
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
    incr signal_framed
    set first [framed_guides $first]
  }
  incr signal_restored
  restore_guides $net $first
}

# Routes still across the keep-out
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set guides [net_guides $net]
  if {[enters_keepout $guides]} {
    incr crossing
    restore_guides $net [framed_guides $guides]
  }
}
write_db $build/global_repaired.odb

set report [open $reports/global_repair.txt w]
puts $report "Repair on the global routes of cuesta_iq, written by flow/route_repair.tcl"
puts $report ""
puts $report "keep-out         gcells wholly inside from ([ord::dbu_to_microns $zx0], [ord::dbu_to_microns $zy0]) to ([ord::dbu_to_microns $zx1], [ord::dbu_to_microns $zy1]) um;"
puts $report "                 horizontal capacity closed into [llength $closed_edges] edge columns, rows [expr {$row_lo}] to [expr {$row_hi}]"
puts $report "clock nets       [dict size $clock_guides], of which $clock_keepout crossed the keep-out on their first routes and were framed round it,"
puts $report "                 and $clock_changed were routed differently with overflow iterations and got their first routes back"
puts $report "critical nets    [dict size $critical_nets] on the worst paths to failing setup endpoints, of which $signal_detoured were detoured"
puts $report "                 by the overflow iterations and $signal_restored got their first routes back ($signal_framed of them framed round the keep-out)"
puts $report "other crossings  $crossing nets whose routes with overflow iterations crossed the keep-out, framed round it"
close $report
