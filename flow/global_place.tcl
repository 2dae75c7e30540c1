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
# A target of 55% spreads the entry array nearly evenly, which took a fifth
# off the global router's overflow for 15 ps of the loop.
set density 0.55

# Keep-out halo
# Wires across the keep-out detour round it on M2 to M6, so the cells in a
# 10 um ring around it are held to 40% during global placement to leave
# those tracks free. The ring is lifted again before legalization, which
# only checks hard blockages against the taps. A 16 um ring at 30% did
# better in one pass without the clock tree, but worse once the tree was in
# and ten iterations had run (26,496 in run 012, 18,743 in run 011).
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M2"} {
    set keepout [$obstruction getBBox]
  }
}
set halo [ord::microns_to_dbu 10.0]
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
if {$::env(TIMING_DRIVEN)} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
    -keep_resize_below_overflow 0 -density $density
} else {
  global_placement -density $density
}

foreach blockage $ring {
  odb::dbBlockage_destroy $blockage
}
write_db $::env(GLOBAL_ODB)
