# Placement repair, SLVT on the loop and legalization of cuesta_iq
read_db $::env(BUILD_DIR)/global.odb
source flow/setup.tcl
read_sdc flow/sdc/func.sdc
set block [ord::get_db_block]

# Cells of the global placement
# The stage's own cells are found by name against this list (below).
set globally_placed [dict create]
foreach inst [$block getInsts] {
  dict set globally_placed [$inst getName] 1
}

# History gate's lead
# The history's clock gate sits about 240 ps ahead of its flops in the tree
# (run 026: 243 ps at SS), and its enable gathers every entry's request
# across the die. With ideal clocks the gating check sees no lead, and run
# 026 reached the tree with that enable 153 ps short, so placement's repair
# is shown the lead. Its flops keep their own arrival.
set_clock_latency -240 [get_pins u_history.u_history_gate.u_cell/CLK]
set_clock_latency 0 [get_pins u_history.u_history_gate.u_cell/GCLK]

# Port buffers
# Every port but the clocks drives or is driven by a buffer of its own.
# buffer_ports skips test_mode, which case analysis holds, so its buffer is
# put in by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set test_buffer [buffer_held_port test_mode BUFx2_ASAP7_75t_L test_mode_buffer test_mode_buffered]
set test_pin [[$block findBTerm test_mode] getBBox]
$test_buffer setLocation [expr {[$test_pin xMax] + [ord::microns_to_dbu 3.0]}] [$test_pin yMin]
$test_buffer setPlacementStatus PLACED

# Buffer trees on the loop's wide nets
source flow/fanout_trees.tcl

# Electrical repair
# Repair leaves alone a net that case analysis holds constant, so scan enable
# is released while repair buffers its fanout to every SE pin and clock gate,
# and held at 0 again for timing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Spreading with the stage's cells
# The port buffers, fanout trees and electrical repair add about a quarter
# to the cell area after global placement has spread the cells at 60%, and
# they land where the loop's wide nets are, so run 028b's routed cells came
# to 65 to 78% in 70 of the core's 10 um squares. The detailed router's
# violations rose with that density: about 40 a square up to 55%, 143 at
# 60 to 65%, 238 at 70 to 75% and 371 above. The new cells are therefore
# left to the global placer, which places them with the rest held and then
# spreads all cells again.
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $globally_placed [$inst getName]]} {
    $inst setPlacementStatus NONE
    incr new_cells
  }
}
puts "spreading: $new_cells cells of this stage"

# The keep-out's ring is held to 40% during the spread too, as in global
# placement. Without it the spread filled the ring like the rest of the core,
# and run 029's detailed router left 1,769 violations, all at the keep-out's
# corners, where the wires that detour round it turn (1,608 of them between
# signal nets), and the global routes overflowed there too.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M2"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout kxl kyl kxh kyh
set halo [ord::microns_to_dbu 8.0]
set ring {}
foreach box [list \
    [list [expr {$kxl - $halo}] [expr {$kyl - $halo}] [expr {$kxh + $halo}] $kyl] \
    [list [expr {$kxl - $halo}] $kyh [expr {$kxh + $halo}] [expr {$kyh + $halo}]] \
    [list [expr {$kxl - $halo}] $kyl $kxl $kyh] \
    [list $kxh $kyl [expr {$kxh + $halo}] $kyh]] {
  lappend ring [create_blockage -region [lmap value $box {ord::dbu_to_microns $value}] -max_density 40]
}
global_placement -incremental -density 0.60 -skip_io
foreach blockage $ring {
  odb::dbBlockage_destroy $blockage
}

# Electrical repair after the spread
# The spread moves the first repair's buffers and loads apart again: run
# 029's placement ended with 1,144 slew and capacitance violations, the
# scan-enable trees and the fanout trees among them (557 ps at a fanout
# tree's input), and with scan enable held by case analysis no later
# repair touched its nets, so 158 of them were still over the limit once
# routed. Repair runs again on the spread cells, with scan enable released
# as above.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Timing repair
# Only the worst endpoint is repaired in each iteration (-repair_tns 0). The
# failing endpoints are nearly all ready and mask flops at the end of the
# one wakeup loop, so sizing its worst path moves them together, and the
# bounded count keeps the step to a few minutes.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -max_iterations 1000 -skip_last_gasp

# SLVT on the loop
# Synthesis maps to LVT, and repair and the fanout trees add RVT buffers. In
# each round the cells on the worst path to every failing endpoint go to
# SLVT, buffers included, and the paths are timed again, since a swap moves
# the worst path of many endpoints at once. One round gained 37 ps and three
# gained 134 ps on run 013's first placement. The rounds stop at a fifth of
# the cells, which keeps room under the 25% limit for the clock tree and
# hold buffers.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_75t_SL $name]} {
      incr slvt
    }
  }
}
set limit [expr {int(0.20 * $cells)}]
for {set round 1} {$round <= 8 && $slvt < $limit} {incr round} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $slvt >= $limit} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[string match ICG* $master] || ![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} {
        continue
      }
      set cell [get_lib_cells -quiet */$faster]
      if {[llength $cell] == 0} {
        continue
      }
      replace_cell $inst [lindex $cell 0]
      incr swapped
      incr slvt
    }
  }
  estimate_parasitics -placement
  puts "SLVT round $round: $swapped cells on [llength $paths] failing paths, WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {$swapped == 0} {
    break
  }
}

# Timing repair after the rounds
# The rounds change Vt only, so the loop's gates keep the sizes that the
# first repair chose for slower cells. A second pass sizes them again; on
# run 014b's placement it took the worst slack from -192.7 to -128.3 ps.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -max_iterations 1000 -skip_last_gasp

# RVT off the loop
# Leakage is two thirds of idle power at SS, so every LVT cell whose pins
# all keep more than 200 ps of slack goes to RVT, flops included. RVT is
# about a quarter slower, which such a path can absorb.
set recovered_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower] || [string match ICG* $master]} {
    continue
  }
  set sta_inst [get_cells [$inst getName]]
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $sta_inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < 200.0} {
    continue
  }
  set cell [get_lib_cells -quiet */$slower]
  if {[llength $cell] == 0} {
    continue
  }
  replace_cell $sta_inst [lindex $cell 0]
  dict set recovered_cells [get_full_name $sta_inst] $master
}
estimate_parasitics -placement
puts "RVT: [dict size $recovered_cells] cells with 200 ps of slack, WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# The pins' slack is read before the swaps ahead of them on a path take
# effect, so a path of weak cells that each showed 200 ps could lose all of
# it at once (run 028: WNS from -50.2 to -98.3 ps). Every recovered cell on
# a path that now fails goes back to LVT, until no failing path holds one.
for {set round 1} {$round <= 8} {incr round} {
  set restored 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {![dict exists $recovered_cells $name]} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */[dict get $recovered_cells $name]] 0]
      dict unset recovered_cells $name
      incr restored
    }
  }
  estimate_parasitics -placement
  puts "RVT round $round: $restored cells back to LVT, WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {$restored == 0} {
    break
  }
}

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Summary
set counts [dict create cells 0 flops 0 clock_gates 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  dict incr counts cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob $name {
    DFF* - SDF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
  }
  switch -glob $name {
    *_75t_L { dict incr counts LVT }
    *_75t_R { dict incr counts RVT }
    *_75t_SL { dict incr counts SLVT }
  }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "WNS (SS, setup)  %s ps" [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $summary [format "TNS (SS, setup)  %s ps" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
dict for {key value} $counts {
  puts $summary [format "%-16s %d" $key $value]
}
puts $summary [format "SLVT share       %.1f %%" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $summary [format "cell area        %.1f um2 (taps aside)" $area]
puts $summary [format "utilization      %.1f %% of the core" [expr {100.0 * [rsz::utilization]}]]
close $summary

write_db $build/placed.odb
