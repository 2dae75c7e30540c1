# Floorplan and scan targets of cuesta_iq, held against the placed database
# and the flow's settings. Run with openroad; FLOORPLAN_ODB and PLACED_ODB
# name the databases (default: the flow's), PLACEMENT=global marks one that
# is not legalized yet, and CHAINS=required one whose chains are stitched.

set build build/cuesta_iq
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/floorplan.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build/placed.odb"}]
set chains_required [expr {[info exists ::env(CHAINS)] && $::env(CHAINS) eq "required"}]
set legalized [expr {!([info exists ::env(PLACEMENT)] && $::env(PLACEMENT) eq "global")}]
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

foreach file [list $floorplan_odb $placed_odb] {
  if {![file exists $file]} {
    puts "FAIL  inputs: $file does not exist"
    exit 1
  }
}

proc keepout_blockage {block} {
  set die [$block getDieArea]
  set centre_x [expr {[$die xMin] + 0.40 * [$die dx]}]
  set centre_y [expr {[$die yMin] + 0.55 * [$die dy]}]
  set tolerance [expr {0.1 * [$block getDbUnitsPerMicron]}]
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) < $tolerance && abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y) < $tolerance} {
      lappend found $blockage
    }
  }
  return $found
}

# Utilization at the floorplan
# Synthesized cells plus macros over the core less the keep-out. Taps, and
# the tie cells that the floorplan gives each constant load, are not counted.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|TIEHI|TIELO)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units ** 2}]
set keepout_area 0.0
foreach blockage [keepout_blockage $block] {
  set box [$blockage getBBox]
  set keepout_area [expr {$keepout_area + double([$box getDX]) * [$box getDY] / $units ** 2}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
verdict utilization [expr {abs($utilization - 46.0) <= 0.5 && $keepout_area > 0.0}] \
  [format "%.2f%% at the floorplan (46 +- 0.5), cells %.1f um2, macros %.1f um2, keep-out %.1f um2" $utilization $cell_area $macro_area $keepout_area]

# Placed database
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_microns $die] die_xl die_yl die_xh die_yh
lassign [box_microns $core] core_xl core_yl core_xh core_yh
set core_width [expr {$core_xh - $core_xl}]
set core_height [expr {$core_yh - $core_yl}]

# Outline
set aspect [expr {($die_xh - $die_xl) / ($die_yh - $die_yl)}]
verdict outline [expr {abs($aspect - 1.6) <= 0.01}] \
  [format "die %.2f x %.2f um, %.3f:1 with the wide side north and south" [expr {$die_xh - $die_xl}] [expr {$die_yh - $die_yl}] $aspect]

# Keep-out
# One hard blockage of 22 x 22 um centred 40% of the die's width in from its
# west edge and 55% of its height up, the same box obstructed on M1 to M6 and on nothing else,
# and no cell inside it.
set found [keepout_blockage $block]
if {[llength $found] != 1} {
  verdict keep-out 0 "[llength $found] placement blockages centred 40% across and 55% up the die, expected one"
} else {
  set blockage [lindex $found 0]
  set keepout [box_microns [$blockage getBBox]]
  lassign $keepout xl yl xh yh
  verdict keep-out-size [expr {abs($xh - $xl - 22.0) < 0.01 && abs($yh - $yl - 22.0) < 0.01}] \
    [format "%.3f x %.3f um (22 x 22)" [expr {$xh - $xl}] [expr {$yh - $yl}]]
  verdict keep-out-placement [expr {![$blockage isSoft]}] "hard placement blockage at ([format %.2f $xl] [format %.2f $yl])"
  set layers {}
  foreach obstruction [$block getObstructions] {
    if {[box_microns [$obstruction getBBox]] eq $keepout} {
      lappend layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  verdict keep-out-routing [expr {[lsort $layers] eq {M1 M2 M3 M4 M5 M6}}] "routing blockage on [lsort $layers] (M1 to M6)"
  set inside {}
  foreach inst [$block getInsts] {
    lassign [box_microns [$inst getBBox]] ixl iyl ixh iyh
    if {[$inst isPlaced] && $ixl < $xh && $ixh > $xl && $iyl < $yh && $iyh > $yl} {
      lappend inside [$inst getName]
    }
  }
  # Global placement leaves cells over the blockage until legalization, so
  # only a legalized database is judged.
  if {$legalized} {
    verdict keep-out-empty [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 4]"
  } else {
    puts "SKIP  keep-out-empty: not legalized yet, [llength $inside] cells still over the blockage"
  }
}

# Macros
# Eight banks flush with the south edge of the core, port p in the p-th
# quarter from the west, bank 0 mirrored (pins east) and bank 1 upright (pins
# west) so both pin edges face the channel, 20 to 24 um wide.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^u_payload_p(\d)_b(\d)\.} [$inst getName] -> port bank]} {
      verdict macro-names 0 "[$inst getName] is not a payload bank"
      continue
    }
    dict set macros $port $bank $inst
  }
}
verdict macro-count [expr {[dict size $macros] == 4}] "[dict size $macros] ports with macro pairs"
set pair_edges [dict create]
dict for {port banks} $macros {
  if {[dict size $banks] != 2} {
    verdict "macros p$port" 0 "[dict size $banks] banks"
    continue
  }
  set west [dict get $banks 0]
  set east [dict get $banks 1]
  lassign [box_microns [$west getBBox]] wxl wyl wxh wyh
  lassign [box_microns [$east getBBox]] exl eyl exh eyh
  set channel [expr {$exl - $wxh}]
  set quarter [expr {int(($wxl + $exh) / 2.0 - $core_xl) / int($core_width / 4.0)}]
  set problems {}
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    lappend problems "orientations [$west getOrient] and [$east getOrient], expected MY and R0"
  }
  if {abs($wyl - $core_yl) > 0.001 || abs($eyl - $core_yl) > 0.001} {
    lappend problems "not flush with the core's south edge"
  }
  if {$channel < 20.0 || $channel > 24.0} {
    lappend problems [format "channel %.2f um" $channel]
  }
  if {$quarter != $port} {
    lappend problems "in quarter $quarter"
  }
  foreach inst [list $west $east] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
  }
  verdict "macros p$port" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : [format "pair at x %.2f to %.2f, channel %.2f um" $wxl $exh $channel]}]
  dict set pair_edges $port [list $wxl $exh]
}

# Gaps under 14 um beside a macro are blocked.
set edges [list $core_xl $core_xh]
dict for {port pair} $pair_edges {
  lappend edges {*}$pair
}
set edges [lsort -real $edges]
set open {}
foreach {left right} $edges {
  if {$right - $left > 0.001 && $right - $left < 14.0} {
    set covered 0
    foreach blockage [$block getBlockages] {
      lassign [box_microns [$blockage getBBox]] xl yl xh yh
      if {$xl <= $left + 0.001 && $xh >= $right - 0.001 && $yl <= $core_yl + 0.001 && ![$blockage isSoft]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open [format "%.2f-%.2f" $left $right]
    }
  }
}
verdict macro-gaps [expr {[llength $open] == 0}] "narrow gaps without a blockage: [expr {[llength $open] ? $open : "none"}]"

# Pins
# Each prefix on its edge, clk in the middle of the north edge, and each
# port's issue pins below its own macro pair.
set bus_widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(issue_\w+)\[\d+\]$} [$bterm getName] -> bus]} {
    dict incr bus_widths $bus
  }
}
set wrong {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_microns $box] xl yl xh yh
  dict set pin_layers [[$box getTechLayer] getName] 1
  if {$yh >= $die_yh - 0.001} {
    set edge north
  } elseif {$yl <= $die_yl + 0.001} {
    set edge south
  } elseif {$xh >= $die_xh - 0.001} {
    set edge east
  } elseif {$xl <= $die_xl + 0.001} {
    set edge west
  } else {
    set edge inside
  }
  switch -glob $name {
    clk - rst_n - dispatch_* - credit_* - wake_* { set expected north }
    issue_* { set expected south }
    load_* { set expected east }
    ring_* - scan_* - test_* { set expected west }
    default { set expected none }
  }
  if {$edge ne $expected} {
    lappend wrong "$name on $edge"
  } elseif {$name eq "clk" && abs(($xl + $xh) / 2.0 - ($die_xl + $die_xh) / 2.0) > 1.0} {
    lappend wrong "clk at x [format %.2f $xl]"
  } elseif {$expected eq "south"} {
    regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
    set port [expr {$bit / ([dict get $bus_widths $bus] / 4)}]
    lassign [dict get $pair_edges $port] pair_xl pair_xh
    if {$xl < $pair_xl - 0.001 || $xh > $pair_xh + 0.001} {
      lappend wrong "$name at x [format %.2f $xl], not under port $port's pair"
    }
  }
}
verdict pin-sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 5]"

# Routing layers
# The flow routes signals on M2 to M7 (cell pins on M1), and M8 and M9
# carry power only: no signal pin or wire above M7.
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing-layers [expr {$max_layer eq "M7"}] "signals up to $max_layer"
set high {}
foreach layer [dict keys $pin_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
    lappend high "pins on $layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > 7} {
      lappend high [$net getName]
      break
    }
  }
}
verdict signal-layers [expr {[llength $high] == 0}] "[llength $high] signals above M7 [lrange $high 0 4]"

# Scan flops
# Every flop is an SDFH scan flop except the reset synchronizers' own.
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]]} {
    continue
  } elseif {![string match u_reset_sync_* [$inst getName]]} {
    lappend plain "[$inst getName] ($master)"
  }
}
verdict scan-flops [expr {[llength $plain] == 0}] "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 3]"

# Scan chains
# Each chain runs from scan_in[i] through SI and QN (inverting) of each flop,
# and through any buffer, hold cell, lockup latch or scan-enable gate between
# them, to scan_out[i]. A net that also feeds logic is followed to its SI pin
# first. Chains must be within 10 flops of each other and hold every scan
# flop.
proc chain_step {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [expr {$pin eq "SI" ? 0 : -1}]
  }
  if {[string match scan_lockup_* [$inst getName]]} {
    return [expr {$pin eq "D" ? 1 : -1}]
  }
  if {[regexp {^scan_(in|out)_gate_} [$inst getName]]} {
    return 2
  }
  if {[llength [lsearch -all -inline [lmap term [$inst getITerms] {$term isInputSignal}] 1]] == 1} {
    return 3
  }
  return -1
}

# Where a flop's output also drives logic, a one-input cell on its net may
# be functional. Only one whose output reaches the next chain element
# through one-input cells is followed.
proc cell_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc leads_to_chain {block chain iterm depth} {
  set net [cell_output [$iterm getInst]]
  if {$net eq "NULL"} {
    return 0
  }
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] eq $net} {
    return 1
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set rank [chain_step $term]
    if {$rank >= 0 && $rank <= 2} {
      return 1
    }
    if {$rank == 3 && $depth > 0 && [leads_to_chain $block $chain $term [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc chain_length {block chain limit} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $length <= $limit} {
    if {[[$block findBTerm "scan_out\[$chain\]"] getNet] eq $net} {
      return $length
    }
    set best ""
    set best_rank 4
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set rank [chain_step $iterm]
      if {$rank == 3 && ![leads_to_chain $block $chain $iterm 8]} {
        continue
      }
      if {$rank >= 0 && $rank < $best_rank} {
        set best $iterm
        set best_rank $rank
      }
    }
    if {$best eq ""} {
      return -1
    }
    if {$best_rank == 0} {
      incr length
    }
    set net [cell_output [$best getInst]]
  }
  return -1
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0 && !$chains_required} {
  puts "SKIP  scan-chains: not stitched in this database, since stitching follows placement"
} else {
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend lengths [chain_length $block $chain [llength $scan_flops]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set total [tcl::mathop::+ {*}$lengths]
  verdict scan-chains [expr {[lsearch $lengths -1] < 0 && $spread <= 10 && $total == [llength $scan_flops]}] \
    "lengths $lengths (-1 for a broken chain), spread $spread (at most 10), $total of [llength $scan_flops] scan flops on chains"
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
