# Small routed block with a known short, for the case of flow/route_fix.tcl

set step $::env(CASE_STEP)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/kit_rules.tcl

if {$step eq "build"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  set db [ord::get_db]
  set tech [$db getTech]
  set block [odb::dbBlock_create [odb::dbChip_create $db $tech] fix_case]
  set dbu [$tech getDbUnitsPerMicron]
  proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
  }

  # Die, rows and tracks
  # Four rows of 60 sites sit 0.54 um inside a 4.32 x 2.16 um die.
  $block setDieArea [odb::new_Rect 0 0 [dbu 4.32] [dbu 2.16]]
  set site [[$db findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
  foreach row {0 1 2 3} orient {R0 MX R0 MX} {
    set rows($row) [odb::dbRow_create $block ROW_$row $site [dbu 0.54] [dbu [expr {0.54 + 0.27 * $row}]] \
      $orient HORIZONTAL 60 [dbu 0.054]]
  }
  source $platform/openRoad/make_tracks.tcl

  # Cells
  foreach {name master row x} {
    u_in0 INVx1 0 0.756  u_in1 INVx1 1 0.756  u_nand NAND2xp5 0 1.62  u_nor NOR2xp33 1 1.62
    u_buf BUFx2 2 2.376  u_out INVx2 3 2.376
  } {
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] $name]
    $inst setOrient [$rows($row) getOrient]
    $inst setLocation [dbu $x] [[$rows($row) getBBox] yMin]
    $inst setPlacementStatus FIRM
  }

  # Nets
  # Supply pins stay unconnected, and the router keeps clear of their rails.
  foreach {name pins} {
    n0 {u_in0/Y u_nand/A u_nor/A}  n1 {u_in1/Y u_nand/B u_nor/B}  n2 {u_nand/Y u_buf/A}
    n3 {u_nor/Y u_out/A}  n4 {u_buf/Y u_in0/A}  n5 {u_out/Y u_in1/A}
  } {
    set net [odb::dbNet_create $block $name]
    foreach pin $pins {
      lassign [split $pin /] inst term
      [[$block findInst $inst] findITerm $term] connect $net
    }
  }

  # Route, to the kit's spacing
  set_routing_layers -signal M2-M7
  set lef_rules [tighten_kit_rules]
  pin_access
  global_route
  detailed_route -droute_end_iter 4 -verbose 1
  set violations [detailed_route_num_drvs]
  restore_kit_rules $lef_rules
  if {$violations != 0 || ![design_is_routed]} {
    error "the block routes with $violations violations or open nets, so it can't serve as the case"
  }

  # Short
  # A stray M1 segment of n5 is laid along pin B of u_nand, which is on n1.
  set encoder [odb::dbWireEncoder]
  $encoder append [[$block findNet n5] getWire]
  $encoder newPath [$tech findLayer M1] ROUTED
  lassign [[$block findInst u_nand] getLocation] x y
  $encoder addPoint [expr {$x + [dbu 0.135]}] [expr {$y + [dbu 0.081]}]
  $encoder addPoint [expr {$x + [dbu 0.135]}] [expr {$y + [dbu 0.189]}]
  $encoder end
  write_db $build/broken.odb
  exit
}

# Router's DRC check
# The check is not exported in this build, so it is called in the router's
# namespace. It runs in a session of its own, because after detailed_route
# in the same session it found nothing on the broken block.
set odb_file $::env(CHECK_ODB)
set name [file tail $odb_file]
read_db $odb_file
set lef_rules [tighten_kit_rules]
drt::check_drc -output_file $::env(CHECK_DRC)
restore_kit_rules $lef_rules

set markers {}
set report [open $::env(CHECK_DRC)]
foreach line [split [read $report] \n] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    lappend markers [string trim [string range $line 15 end]]
  } elseif {[string match "srcs:*" $line]} {
    lset markers end "[lindex $markers end] [lrange [split $line] 1 end]"
  }
}
close $report

set failed 0
if {[llength $markers] > 0} {
  puts "FAIL $name: [llength $markers] router markers"
  foreach marker [lrange $markers 0 4] {
    puts "  $marker"
  }
  set failed 1
}
if {![design_is_routed]} {
  puts "FAIL $name: nets left unrouted"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS $name: no router markers, every net routed"
