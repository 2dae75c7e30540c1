# Global placement of cuesta_iq
read_db $::env(BUILD_DIR)/scan.odb
source flow/setup.tcl
source flow/pins.tcl
read_sdc flow/sdc/func.sdc

# Synthesis buffers
# ABC buffers for delay without knowing where the loads will lie, and these
# trees doubled the global router's overflow around the keep-out. They are
# taken out here, and the placement stage buffers by location. The scan
# enable buffer stays, since repair leaves the held port alone, and so do the
# buffers between the tie and each scan_out, which stitching reconnects.
set kept [concat [get_cells scan_enable_buffer] [get_cells -of_objects [get_nets scan_out*]]]
set_dont_touch $kept
remove_buffers
unset_dont_touch $kept

# Density
# After the synthesis buffers are gone, cells fill about half the free core.
# A target of 55% spread the entry array nearly evenly, which took a fifth
# off the global router's overflow for 15 ps of the loop. With the strip
# over the macro band below, 55% diverged (GPL-0305), so 60% is used.
set density 0.60

# Keep-out halo
# Wires across the keep-out detour round it on M2 to M6, so the cells in a
# ring around it are held to 40% during global placement to leave
# those tracks free. The ring is lifted again before legalization, which
# only checks hard blockages against the taps. A 16 um ring at 30% did
# better in one pass without the clock tree, but worse once the tree was in
# and ten iterations had run (26,496 in run 012, 18,743 in run 011). Global
# placement charges the whole ring to every region as fixed area, and with
# the two-cycle allocation's cells a 10 um ring left no room for the
# columns and the producer table's strip together (a column at 103% of its
# region in a first try of run 026), so the ring is 8 um.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M2"} {
    set keepout [$obstruction getBBox]
  }
}
set halo [ord::microns_to_dbu 8.0]
set xl [expr {[$keepout xMin] - $halo}]
set yl [expr {[$keepout yMin] - $halo}]
set xh [expr {[$keepout xMax] + $halo}]
set yh [expr {[$keepout yMax] + $halo}]
set ring {}
foreach box [list \
    [list $xl $yl $xh [$keepout yMin]] \
    [list $xl [$keepout yMax] $xh $yh] \
    [list $xl [$keepout yMin] [$keepout xMin] [$keepout yMax]] \
    [list [$keepout xMax] [$keepout yMin] $xh [$keepout yMax]]] {
  lappend ring [create_blockage -region [lmap value $box {ord::dbu_to_microns $value}] -max_density 40]
}

# Group columns
# Each group of entries is held to a column of the die, west to east, so
# that only its partial reads and the array-wide vectors cross the die. The
# columns span the middle of the die, between a strip over the macro band
# and a strip under the north edge, which with the band's channels take the
# rest of the logic, since global placement keeps other cells out of a
# region. Each column's free area follows its group's cell area. The
# keep-out and its ring count against the column they sit in. Note that
# global placement charges every blockage to every region's fixed area,
# which raised run 019's column targets from 0.55 to 0.79 (0.65 for the
# keep-out's column), so no further blockage may go in while the columns
# are regions.
proc group_of_inst {inst} {
  if {[regexp {^u_array\.g_group\\\[(\d+)\\\]\.} [$inst getName] -> group]} {
    return $group
  }
  return ""
}

set group_insts [dict create]
set group_area [dict create]
set other_area 0.0
set table_insts {}
set table_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match {u_array.u_producer_table.*} [$inst getName]]} {
    lappend table_insts $inst
    set table_area [expr {$table_area + $area}]
  } elseif {[set group [group_of_inst $inst]] ne ""} {
    dict lappend group_insts $group $inst
    if {![dict exists $group_area $group]} {
      dict set group_area $group 0.0
    }
    dict set group_area $group [expr {[dict get $group_area $group] + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}
set groups [lsort -integer [dict keys $group_insts]]

# Cancel copies
# Each copy of the request cancel serves the requests of a few entries of
# one group, and each copy of the mask cancel one group's masks. As cells
# outside the groups they were placed in the strip under the north edge, up
# to 94 um from their entries (run 026). Each copy's
# flops join the group whose cells their outputs reach, found through at
# most one cell outside the groups, so that the copy sits by its entries.
proc load_groups {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set group [group_of_inst [$load getInst]]
      if {$group ne ""} {
        lappend found $group
      } elseif {$depth > 0} {
        lappend found {*}[load_groups [$load getInst] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set copies 0
foreach inst [$block getInsts] {
  if {!([string match {u_load.g_cancel_copy*} [$inst getName]] || [string match {u_load.g_mask_copy*} [$inst getName]]) || [$inst isFixed]} {
    continue
  }
  set counts [dict create]
  foreach group [load_groups $inst 1] {
    dict incr counts $group
  }
  if {[dict size $counts] == 0} {
    error "cancel copy [$inst getName] reaches no group"
  }
  set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict lappend group_insts $group $inst
  dict set group_area $group [expr {[dict get $group_area $group] + $area}]
  set other_area [expr {$other_area - $area}]
  incr copies
}
if {$copies == 0} {
  error "found no cancel copies"
}
puts "cancel copies: $copies flops held to their groups"
if {[llength $groups] != 4} {
  error "found [llength $groups] groups of entries, expected 4"
}
if {[llength $table_insts] == 0} {
  error "found no cells of the producer table"
}

set core [$block getCoreArea]
set core_xl [ord::dbu_to_microns [$core xMin]]
set core_yl [ord::dbu_to_microns [$core yMin]]
set core_xh [ord::dbu_to_microns [$core xMax]]
set core_yh [ord::dbu_to_microns [$core yMax]]
set band_top $core_yl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}

# The ring is held to 40% against the density elsewhere, so it counts as
# that much less free area.
set keepout_box [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {ord::dbu_to_microns $value}]
set ring_box [lmap value [list $xl $yl $xh $yh] {ord::dbu_to_microns $value}]
set ring_loss [expr {1.0 - 40.0 / (100.0 * $density)}]
set ring_area [expr {([lindex $ring_box 2] - [lindex $ring_box 0]) * ([lindex $ring_box 3] - [lindex $ring_box 1])}]
set width [expr {$core_xh - $core_xl}]

# Strips outside the columns
# Over a payload macro only M6 runs east-west, so the logic that serves
# every pair (history, port schedules) must sit above the band, not in its
# channels. Run 019's strips of 4.05 um left it in the band, where nets
# crossing p1_b1 and p2_b0 overflowed by 1,250. A 12 um strip over the band
# halved the nets that cross the inner macros inside the band in a trial
# placement with run 019's pins, but with the pins in data-flow order the
# logic outside the columns stalled at 54% overflow and diverged, so the
# strip is 8 um. The strip under the north edge is 4 um, and deeper where
# the producer table needs room (below).
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set column_yl [expr {$band_top + round(8.0 / $row_height) * $row_height}]
set north_yl [expr {$core_yh - round(4.0 / $row_height) * $row_height}]

# Producer table
# The table compares the dispatch registers' sources with its copies of the
# queued destinations and sends the results to every entry. Run 022, with
# the 4 um strip alone under the north edge, left it in the strip over the
# macro band, so its tags ran 110 um south and its results back north. The
# north strip is deepened for the table, which is held there by a region.
# Global placement charges the keep-out and its ring to this region's fixed
# area as well (run 025's first try stopped at 147.8% utilization), so the
# strip takes the ring's area on top of the table's at the placement
# density. At 80% the strip came to 99.5% with the charge, and run 027's
# first placement diverged (GPL-0305).
set table_depth [expr {ceil(($table_area / $density + $ring_area) / $width / $row_height) * $row_height}]
set column_yh [expr {$north_yl - $table_depth}]

# Column edges, stepping east until each column holds its share
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}
set column_height [expr {$column_yh - $column_yl}]
set group_total [tcl::mathop::+ {*}[dict values $group_area]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set edges [list $core_xl]
set x $core_xl
set free 0.0
foreach group [lrange $groups 0 end-1] {
  set share [expr {[dict get $group_area $group] / $group_total}]
  set target [expr {$share * ($width * $column_height - 22.0 * 22.0 - $ring_loss * ($ring_area - 22.0 * 22.0))}]
  set free 0.0
  while {$free < $target && $x < $core_xh} {
    set next [expr {$x + $site_width}]
    set blocked [expr {[overlap $x $next {*}[lmap i {0 2} {lindex $keepout_box $i}]] * [overlap $column_yl $column_yh {*}[lmap i {1 3} {lindex $keepout_box $i}]]}]
    set held [expr {[overlap $x $next {*}[lmap i {0 2} {lindex $ring_box $i}]] * [overlap $column_yl $column_yh {*}[lmap i {1 3} {lindex $ring_box $i}]] - $blocked}]
    set free [expr {$free + $site_width * $column_height - $blocked - $ring_loss * $held}]
    set x $next
  }
  lappend edges $x
}
lappend edges $core_xh

set regions {}
foreach group $groups {
  set column_xl [lindex $edges $group]
  set column_xh [lindex $edges [expr {$group + 1}]]
  set region [odb::dbRegion_create $block group_$group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $column_xl] [ord::microns_to_dbu $column_yl] \
    [ord::microns_to_dbu $column_xh] [ord::microns_to_dbu $column_yh]
  set members [odb::dbGroup_create $region group_$group]
  foreach inst [dict get $group_insts $group] {
    $members addInst $inst
  }
  lappend regions $region
  puts [format "group %d: %d cells, %.1f um2, column x %.2f to %.2f, y %.2f to %.2f" $group \
    [llength [dict get $group_insts $group]] [dict get $group_area $group] $column_xl $column_xh $column_yl $column_yh]
}
# Table region
# Without it the table lands in the strip over the macro band, where only
# M5 to M7 pass over the macros: run 024 left 4,607 of its 6,194 cells
# there, and run 026 the larger two-cycle table, with about 1,600 congested
# gcells between the inner macro pairs and 7,581 overflow in all. Run 025
# held it north and moved its congestion to the keep-out instead. The table
# is held to the north strip below the dispatch registers' 4 um.
set table_region [odb::dbRegion_create $block producer_table]
$table_region setRegionType INCLUSIVE
odb::dbBox_create $table_region [ord::microns_to_dbu $core_xl] [ord::microns_to_dbu $column_yh] \
  [ord::microns_to_dbu $core_xh] [ord::microns_to_dbu $north_yl]
set table_members [odb::dbGroup_create $table_region producer_table]
foreach inst $table_insts {
  $table_members addInst $inst
}
lappend regions $table_region
puts [format "producer table: %d cells, %.1f um2, north strip from y %.2f" \
  [llength $table_insts] $table_area $column_yh]
puts [format "other cells: %.1f um2" $other_area]

# Pins beside the cells they serve
# A first placement without pins, stopped after its initial quadratic pass,
# is enough to choose where each pin goes along its edge.
global_placement -skip_io -skip_nesterov_place -density $density
place_io_pins

# Timing-driven placement
# The nets are reweighted once, at 30% overflow, since the resizer's
# rebuffering inside each timing-driven step takes most of an hour at this
# size. Its repairs only steer the weights and are undone (kept below
# overflow 0); repair proper follows in the next stage. The CI run places for
# wirelength alone (TIMING_DRIVEN=0), as CI judges constraints and the
# floorplan, not slack.
# With the table's region the whole placement diverged near 17% overflow at
# the default step bound (GPL-0307 in run 027's second try), so the step is
# bounded lower, as the placer's message advises.
if {$::env(TIMING_DRIVEN)} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
    -keep_resize_below_overflow 0 -density $density -max_phi_coef 1.0
} else {
  global_placement -density $density -max_phi_coef 1.0
}

# The ring and the columns are lifted again before legalization, and the
# placement stage's buffers go where their nets lie.
foreach blockage $ring {
  odb::dbBlockage_destroy $blockage
}
foreach region $regions {
  foreach members [$region getGroups] {
    odb::dbGroup_destroy $members
  }
  odb::dbRegion_destroy $region
}
set table_ys [lsort -real [lmap inst $table_insts {ord::dbu_to_microns [lindex [$inst getLocation] 1]}]]
puts [format "producer table placed from y %.2f to %.2f, median %.2f" \
  [lindex $table_ys 0] [lindex $table_ys end] [lindex $table_ys [expr {[llength $table_ys] / 2}]]]
write_db $::env(GLOBAL_ODB)
