# Floorplan of cuesta_iq: outline, payload macros, keep-out, pins and taps
source flow/setup.tcl
source flow/pins.tcl

read_verilog $build/synth.v
link_design $design
read_sdc flow/sdc/func.sdc
set block [ord::get_db_block]

# Cells and areas from synthesis
set cell_area 0.0
set macro_area 0.0
set macros {}
set counts [dict create cells 0 flops 0 clock_gates 0 LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  switch -glob [$master getName] {
    DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
  }
  switch -glob [$master getName] {
    *_75t_L { dict incr counts LVT }
    *_75t_R { dict incr counts RVT }
    *_75t_SL { dict incr counts SLVT }
  }
}

# Outline
# Utilization is cells plus macros over the core less the keep-out, at 46%.
# The die is 1.6:1 with the wide side north and south, and the core sits a
# margin of eight rows inside it, so the die height H solves
# (1.6 H - 2 m) (H - 2 m) = core area.
set utilization 0.46
set keepout_size 22.0
set aspect 1.6
set margin 2.16
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_size ** 2}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin ** 2 - $core_area}]
set die_height [expr {($b + sqrt($b ** 2 - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# The specification's die limit of 33,000 um2 was set for the array before
# allocation took two cycles. The revised netlist needs more at 46%, so the
# outline follows the utilization and the die area stands as a listed miss.
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_xl $margin
set core_yl $margin
set core_xh [expr {$margin + $core_width}]
set core_yh [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_xl $core_yl $core_xh $core_yh]
source $platform/openRoad/make_tracks.tcl
apply_design_settings

# Payload macros
# Each port's two banks form a pair along the south edge of the core, FMA0,
# FMA1, permute and integer-vector from west to east, one pair centred in
# each quarter. Bank 0 is mirrored so that both pin edges face the channel
# between them, which holds the port's read address, payload and issue
# registers and the hold buffers of the macro inputs. The channel is two
# halos, the vertical tracks that the pair's nets need at half use of M3, M5
# and M7, and the cells at half density over the macro height.
set master [[lindex $macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set halo 2.0
set macro_pins 0
set macro_inputs 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL" || [string match wmask_in* $name] || [string match *clk $name]} {
    continue
  }
  incr macro_pins
  if {[$mterm getIoType] eq "INPUT"} {
    incr macro_inputs
  }
}
set track_density [expr {0.5 * (1.0 / 0.036 + 1.0 / 0.048 + 1.0 / 0.064)}]
set routing_width [expr {2 * $macro_pins / $track_density}]
set hold_buffers [expr {2 * $macro_inputs * 5 * 0.27 * $row_height}]
set channel_registers [expr {2 * 64 * 1.35 * $row_height}]
set cell_width [expr {($hold_buffers + $channel_registers) / (0.5 * $macro_height)}]
set channel [expr {ceil((2.0 * $halo + $routing_width + $cell_width) / 0.5) * 0.5}]
puts "payload channel: [format %.1f $channel] um for $macro_pins pins and $macro_inputs inputs a macro"

set pair_width [expr {2.0 * $macro_width + $channel}]
foreach inst $macros {
  if {![regexp {u_payload_p(\d)_b(\d)} [$inst getName] -> port bank]} {
    error "macro [$inst getName] is not a payload bank"
  }
  set centre [expr {$core_xl + $core_width * (2 * $port + 1) / 8.0}]
  if {$bank == 0} {
    set x [expr {$centre - $pair_width / 2.0}]
    set orientation MY
  } else {
    set x [expr {$centre + $channel / 2.0}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_yl] -orientation $orientation
}

# Narrow gaps
# Gaps under 14 um beside a macro would hold a few stranded cells, so they
# get a hard blockage over the band.
set edges [list $core_xl $core_xh]
foreach inst $macros {
  set box [$inst getBBox]
  lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
set edges [lsort -real $edges]
set band_top [expr {$core_yl + $macro_height}]
foreach {left right} $edges {
  if {$right - $left > 0.001 && $right - $left < 14.0} {
    create_blockage -region [list $left $core_yl $right $band_top]
  }
}

# Keep-out
# The thermal sensor and process monitor sit at the predicted hot spot,
# centred 40% of the die's width in from its west edge and 55% of its height
# up. Cells are kept out, and M1 to M6 carry no wire there, so only M7
# crosses it.
set keepout_x [expr {0.40 * $die_width - $keepout_size / 2.0}]
set keepout_y [expr {0.55 * $die_height - $keepout_size / 2.0}]

# An edge of the keep-out that falls on a row boundary clips the supply
# rail there: in run 028's floorplan a tap cell in the row below it was left
# off VDD (check_power_grid, PSM-0069). Such an edge is moved to 30 nm
# inside the row above or below it, within the 0.1 um that the keep-out's
# placement allows.
foreach edge {0.0 1.0} {
  set offset [expr {fmod($keepout_y + $edge * $keepout_size - $core_yl, $row_height)}]
  if {$offset < 0.03} {
    set keepout_y [expr {$keepout_y + 0.03 - $offset}]
  } elseif {$row_height - $offset < 0.03} {
    set keepout_y [expr {$keepout_y - 0.03 + $row_height - $offset}]
  }
}
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {ord::microns_to_dbu $value}]
}

# Rows and taps
# Rows are split at the keep-out, since cutting rows only clears macros.
# Rows then stop a halo short of each macro, and segments under 14 um are
# dropped.
lassign [lmap value $keepout {ord::microns_to_dbu $value}] kxl kyl kxh kyh
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $kyl || [$box yMin] >= $kyh || [$box xMax] <= $kxl || [$box xMin] >= $kxh} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  lassign [$row getOrigin] x y
  set last [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($kxl - $x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$x + (($kxh - $x + $step - 1) / $step) * $step}]
  set east_sites [expr {($last - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0

# Ties
# Synthesis leaves one tie cell per constant, so each load gets its own.
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

# Pins
place_io_pins

# Report
set report [open $reports/floorplan.txt w]
puts $report [format "die          %.3f x %.3f um (%.3f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core         %.3f x %.3f um at (%.2f %.2f)" $core_width $core_height $core_xl $core_yl]
dict for {key value} $counts {
  puts $report [format "%-12s %d" $key $value]
}
puts $report [format "cell area    %.1f um2 from synthesis" $cell_area]
puts $report [format "macros       %.1f um2 (%d)" $macro_area [llength $macros]]
puts $report [format "keep-out     %.1f x %.1f um at (%.2f %.2f)" $keepout_size $keepout_size $keepout_x $keepout_y]
puts $report [format "utilization  %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_size ** 2)}]]
puts $report [format "channel      %.1f um" $channel]
close $report

write_db $build/floorplan.odb
