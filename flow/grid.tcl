# Power grid of cuesta_iq
read_db $::env(BUILD_DIR)/floorplan.odb
source flow/setup.tcl
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep-out
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] == [$box getDY]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign $keepout kxl kyl kxh kyh

# M5 strap offset
# The strap pairs sit midway between the keep-out's west and east edges
# within the strap pitch, on the M5 track grid, so that no pair is cut on
# an edge and ends in via stacks there, beside the ring.
set m5_pitch 5.4
set m5_pair [expr {2 * 0.12 + 0.072}]
set core_xl [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set west_phase [expr {fmod([ord::dbu_to_microns $kxl] - $core_xl, $m5_pitch)}]
set east_phase [expr {fmod([ord::dbu_to_microns $kxh] - $core_xl, $m5_pitch)}]
set arc [expr {fmod($east_phase - $west_phase + $m5_pitch, $m5_pitch)}]
if {$arc > $m5_pitch / 2.0} {
  set centre [expr {$west_phase + $arc / 2.0}]
} else {
  set centre [expr {$east_phase + ($m5_pitch - $arc) / 2.0}]
}
set m5_offset [expr {fmod($centre - $m5_pair / 2.0 + $m5_pitch, $m5_pitch)}]
set m5_offset [expr {0.3 + 0.048 * round(($m5_offset - 0.3) / 0.048)}]
puts [format "M5 strap offset %.3f um" $m5_offset]

# Core grid
# Rails on M1 and M2, straps on M5 and M6 that stop at the keep-out, thin
# straps on M7 that leave it most of its tracks for signals, and wide M8 and
# M9 straps under the bumps. M9 gets the block pins that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.5 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0

# M8 over the macros
# The payload macros draw most of the current in the south band, so M8 is
# at the layer's widest there and at a closer pitch. Above the band the
# usual M8 straps resume.
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set band_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [ord::dbu_to_microns [expr {[[$inst getBBox] yMax] - [$core yMin]}]]
    set band_height [expr {max($band_height, $top)}]
  }
}
set band_pitch 6.5
set band_straps [expr {int(($band_height - 1.0) / $band_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $band_pitch -offset 1.0 -number_of_straps $band_straps
set upper_offset [expr {$band_height + 3.0}]
set upper_straps [expr {int(($core_height - $upper_offset - 4.2) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset $upper_offset -number_of_straps $upper_straps

# Vias
# Cut pitches on V6 and V8 keep the arrays to the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Payload macros
# Their supply pins are M4 rails across the whole macro, which the core M5
# straps cross.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid payload -layers {M4 M5}

# Room for the keep-out ring
# pdngen stops straps short of a routing blockage but cannot ring one, so
# the ring is drawn after it. While pdngen runs, M5 and M6 are also blocked
# in a band a micron wide around the keep-out, which leaves room for a VDD
# ring inside a VSS ring, each of strap width with a 0.1 um gap.
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set room [ord::microns_to_dbu 1.0]
set band {}
foreach layer {M5 M6} {
  lappend band [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {$kxl - $room}] [expr {$kyl - $room}] [expr {$kxh + $room}] [expr {$kyh + $room}]]
}

pdngen

foreach obstruction $band {
  odb::dbObstruction_destroy $obstruction
}

# Keep-out ring
# The straps cut at the keep-out are stretched across both rings, from up to
# a strap pitch away since pdngen trims a strap back to its last via, and
# every crossing of one net's M5 and M6 at a ring side gets the via that
# pdngen uses between the straps.
set gap [ord::microns_to_dbu 0.1]
set reach [ord::microns_to_dbu 6.0]
set w5 [ord::microns_to_dbu 0.12]
set w6 [ord::microns_to_dbu 0.288]

proc sbox_corners {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

set outer_south [expr {$kyl - $room + $gap}]
set inner_south [expr {$outer_south + $w6 + $gap}]
set outer_north [expr {$kyh + $room - $gap - $w6}]
set inner_north [expr {$outer_north - $gap - $w6}]
set outer_west [expr {$kxl - $room + $gap}]
set inner_west [expr {$outer_west + $w5 + $gap}]
set outer_east [expr {$kxh + $room - $gap - $w5}]
set inner_east [expr {$outer_east - $gap - $w5}]
set rings [list \
  VSS [list $outer_west $outer_south [expr {$outer_east + $w5}] [expr {$outer_north + $w6}]] \
  VDD [list $inner_west $inner_south [expr {$inner_east + $w5}] [expr {$inner_north + $w6}]]]

# Straps cut by the band, stretched to the inner ring
set shapes {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      lassign [sbox_corners $sbox] xl yl xh yh
      set stretched [list $xl $yl $xh $yh]
      if {$layer eq "M5" && $xl >= $kxl && $xh <= $kxh} {
        if {$yh <= $kyl - $room && $yh > $kyl - $room - $reach} { lset stretched 3 [expr {$inner_south + $w6}] }
        if {$yl >= $kyh + $room && $yl < $kyh + $room + $reach} { lset stretched 1 $inner_north }
      } elseif {$layer eq "M6" && $yl >= $kyl && $yh <= $kyh} {
        if {$xh <= $kxl - $room && $xh > $kxl - $room - $reach} { lset stretched 2 [expr {$inner_west + $w5}] }
        if {$xl >= $kxh + $room && $xl < $kxh + $room + $reach} { lset stretched 0 $inner_east }
      } else {
        continue
      }
      if {$stretched ne [list $xl $yl $xh $yh]} {
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [$tech findLayer $layer] {*}$stretched $type
        lappend shapes [list $net $layer {*}$stretched 0]
      }
    }
  }
}

# Ring sides
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
foreach {name box} $rings {
  lassign $box xl yl xh yh
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach side [list \
    [list $m6 $xl $yl $xh [expr {$yl + $w6}]] \
    [list $m6 $xl [expr {$yh - $w6}] $xh $yh] \
    [list $m5 $xl $yl [expr {$xl + $w5}] $yh] \
    [list $m5 [expr {$xh - $w5}] $yl $xh $yh]] {
    odb::dbSBox_create $swire {*}$side RING
    lappend shapes [list $net [[lindex $side 0] getName] {*}[lrange $side 1 end] 1]
  }
}

# Vias where one net's M5 and M6 cross at a ring side
set template {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M5"} {
      set template [$sbox getBlockVia]
      break
    }
  }
}
set vias 0
foreach lower $shapes {
  lassign $lower net layer xl yl xh yh ring
  if {$layer ne "M5"} {
    continue
  }
  foreach upper $shapes {
    lassign $upper other_net other_layer uxl uyl uxh uyh other_ring
    if {$other_layer ne "M6" || $other_net ne $net || !($ring || $other_ring)} {
      continue
    }
    if {$uxl > $xl || $uxh < $xh || $yl > $uyl || $yh < $uyh} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $template [expr {($xl + $xh) / 2}] [expr {($uyl + $uyh) / 2}] STRIPE
    incr vias
  }
}
puts "keep-out ring: [llength $shapes] shapes, $vias vias"

write_db $build/grid.odb
