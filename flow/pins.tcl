# Pin order of cuesta_iq along each edge, used at the floorplan and again once cells are placed

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "${bus}\[$bit\]"
  }
  return $names
}

# Routing tracks of an edge's pin layer: layer, origin and step in microns,
# and the number of tracks
proc edge_tracks {edge} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {$edge in {north south}} {
    set layer M5
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    set layer M4
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $layer [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step] $count]
}

proc nearest_track {edge position} {
  lassign [edge_tracks $edge] layer origin step
  return [expr {round(($position - $origin) / $step)}]
}

# Pins in the given order along an edge, west to east or south to north,
# from track first and pitch tracks apart
proc place_pin_row {edge names first pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [edge_tracks $edge] layer origin step count
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set last [expr {$first + ([llength $names] - 1) * $pitch}]
  if {$first < 0 || $last >= $count} {
    error "pins [lindex $names 0] to [lindex $names end] run off the $edge edge"
  }
  # place_pin takes the centre of the shape, half its depth inside the die,
  # and reports every pin given on the edge itself as moved.
  set depth 0.240
  set track $first
  foreach name $names {
    set along [expr {$origin + $track * $step}]
    switch $edge {
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]] }
      south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $depth / 2}]] }
      east { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] $along] }
      west { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $depth / 2}] $along] }
    }
    if {$edge in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr track $pitch
  }
  return $names
}

# Once a session only: a second call in the same session finds the tracks
# taken by the first and moves pins off them. The later stage's call starts
# a session of its own and keeps every pin where it is.
proc place_io_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_xl [ord::dbu_to_microns [$die xMin]]
  set die_xh [ord::dbu_to_microns [$die xMax]]
  set core [$block getCoreArea]
  set core_yl [ord::dbu_to_microns [$core yMin]]
  set core_yh [ord::dbu_to_microns [$core yMax]]

  # Bus widths
  set widths [dict create]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ports [$bterm getName]
    if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus]} {
      dict incr widths $bus
    }
  }
  set placed {}

  # Payload macro pairs and the top of their band
  set band_top $core_yl
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_payload_p(\d)_b(\d)} [$inst getName] -> port bank]} {
      set box [$inst getBBox]
      dict set pairs $port $bank [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      set band_top [expr {max($band_top, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
  set array_middle [expr {($band_top + $core_yh) / 2.0}]

  # North
  # Each dispatch slot takes a quarter of the edge on its side of the clock,
  # slot 0 to the west, with the bits in order and the valid bit innermost.
  # The valid bits feed the free list and the dispatch clock gate straight
  # from the port, and that gate sits by clk. rst_n sits beside clk for the
  # reset synchronizer on the ungated clock. The credits continue the row to
  # the west and the wake broadcasts to the east, each broadcast's valid,
  # kind and tag together.
  set slot_bits [expr {[dict get $widths dispatch_uop] / 2}]
  set slot_0 [concat [bus_bits dispatch_uop 0 [expr {$slot_bits - 1}]] {dispatch_valid[0]}]
  set slot_1 [concat {dispatch_valid[1]} [bus_bits dispatch_uop $slot_bits [expr {2 * $slot_bits - 1}]]]
  set credits [concat credit_ready [bus_bits credit_count 0 [expr {[dict get $widths credit_count] - 1}]]]
  set wakes {}
  set broadcasts [dict get $widths wake_valid]
  set kind_bits [expr {[dict get $widths wake_kind] / $broadcasts}]
  set tag_bits [expr {[dict get $widths wake_tag] / $broadcasts}]
  for {set i 0} {$i < $broadcasts} {incr i} {
    lappend wakes "wake_valid\[$i\]"
    lappend wakes {*}[bus_bits wake_kind [expr {$i * $kind_bits}] [expr {($i + 1) * $kind_bits - 1}]]
    lappend wakes {*}[bus_bits wake_tag [expr {$i * $tag_bits}] [expr {($i + 1) * $tag_bits - 1}]]
  }

  lassign [edge_tracks north] layer origin step
  set clock [nearest_track north [expr {($die_xl + $die_xh) / 2.0}]]
  set pitch [expr {int(($die_xh - $die_xl) / 4.0 / ([llength $slot_0] + 2) / $step)}]
  lappend placed {*}[place_pin_row north {clk} $clock 1]
  lappend placed {*}[place_pin_row north {rst_n} [expr {$clock - 2 * $pitch}] $pitch]
  set slot_0_first [expr {$clock - (2 + [llength $slot_0]) * $pitch}]
  lappend placed {*}[place_pin_row north $slot_0 $slot_0_first $pitch]
  lappend placed {*}[place_pin_row north $slot_1 [expr {$clock + 2 * $pitch}] $pitch]
  lappend placed {*}[place_pin_row north $credits [expr {$slot_0_first - ([llength $credits] + 1) * $pitch}] $pitch]
  lappend placed {*}[place_pin_row north $wakes [expr {$clock + (3 + [llength $slot_1]) * $pitch}] $pitch]

  # South
  # The buses are port-major, so port p owns the p-th quarter of each
  # issue_ bus. A port's pins are centred on the channel of its macro pair,
  # spread as far as half a micron in from the pair's ends, with the payload
  # under the channel where both banks' read data leave. The issue valid and
  # the segment sources go under bank 0, the other sources and the
  # destination under bank 1.
  set sources [expr {[dict get $widths issue_seg_valid] / 4}]
  set source_bits [expr {[dict get $widths issue_seg_tag] / 4 / $sources}]
  dict for {port banks} $pairs {
    if {[dict size $banks] != 2} {
      error "port $port has [dict size $banks] payload macros, expected 2"
    }
    set names [list "issue_valid\[$port\]"]
    for {set source 0} {$source < $sources} {incr source} {
      set index [expr {$port * $sources + $source}]
      lappend names "issue_seg_valid\[$index\]"
      lappend names {*}[bus_bits issue_seg_tag [expr {$index * $source_bits}] [expr {($index + 1) * $source_bits - 1}]]
    }
    foreach bus {issue_payload issue_pred_valid issue_pred_tag issue_vl_valid issue_vl_tag
        issue_dest_valid issue_dest_kind issue_dest_tag} {
      set share [expr {[dict get $widths $bus] / 4}]
      lappend names {*}[bus_bits $bus [expr {$port * $share}] [expr {($port + 1) * $share - 1}]]
    }

    lassign [dict get $banks 0] pair_xl bank_0_xh
    lassign [dict get $banks 1] bank_1_xl pair_xh
    lassign [edge_tracks south] layer origin step
    set pitch [expr {int(($pair_xh - $pair_xl - 1.0) / ([llength $names] - 1) / $step)}]
    set centre [nearest_track south [expr {($bank_0_xh + $bank_1_xl) / 2.0}]]
    set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
    set last [expr {$first + ([llength $names] - 1) * $pitch}]
    if {$origin + $first * $step < $pair_xl + 0.5 || $origin + $last * $step > $pair_xh - 0.5} {
      error "port $port's pins do not fit below its macro pair"
    }
    lappend placed {*}[place_pin_row south $names $first $pitch]
  }

  # East
  # Global placement keeps all but the entry array out of the middle of the
  # die, so the load logic settles at the east end of the strip over the
  # macro band, with the history that takes its broadcasts. The load pins
  # enter just above the band, half a micron apart, channel 0 to the south
  # and each channel's fields together.
  set channels [dict get $widths load_wake_valid]
  set loads {}
  for {set c 0} {$c < $channels} {incr c} {
    lappend loads "load_wake_valid\[$c\]"
    foreach bus {load_wake_kind load_wake_tag} {
      set share [expr {[dict get $widths $bus] / $channels}]
      lappend loads {*}[bus_bits $bus [expr {$c * $share}] [expr {($c + 1) * $share - 1}]]
    }
    lappend loads "load_cancel\[$c\]"
  }
  lassign [edge_tracks east] layer origin step
  set pitch [expr {round(0.5 / $step)}]
  lappend placed {*}[place_pin_row east $loads [nearest_track east [expr {$band_top + 1.0}]] $pitch]

  # West
  # The ring and the BIST controller that it starts settle around port 0's
  # macro pair for the same reason, so the ring pins too enter just above
  # the band.
  # Scan enable reaches every scan flop and clock gate, and enters at the
  # middle of the array with test mode. Stitching moves each scan port to
  # the end of its chain, so here the chains only take their eighths of the
  # edge in index order.
  set ring {ring_clk ring_rst_n ring_in ring_shift ring_update ring_out}
  lassign [edge_tracks west] layer origin step
  set pitch [expr {round(0.5 / $step)}]
  lappend placed {*}[place_pin_row west $ring [nearest_track west [expr {$band_top + 1.0}]] $pitch]
  set pitch [expr {round(1.0 / $step)}]
  lappend placed {*}[place_pin_row west {test_mode scan_en} [nearest_track west $array_middle] $pitch]
  set chains [dict get $widths scan_in]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {$core_yl + ($chain + 0.5) * ($core_yh - $core_yl) / $chains}]
    lappend placed {*}[place_pin_row west [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [nearest_track west $y] $pitch]
  }

  # Every port once, on the die boundary and two tracks clear of the next
  set missing {}
  foreach name $ports {
    if {[lsearch -exact $placed $name] < 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "ports without a place in the pin order: [lrange $missing 0 9]"
  }
  if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "some ports are placed twice"
  }
  foreach edge {north south east west} {
    set along($edge) {}
  }
  foreach name $ports {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
      lappend along(north) [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    } elseif {[$box yMin] == [$die yMin]} {
      lappend along(south) [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend along(east) [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    } elseif {[$box xMin] == [$die xMin]} {
      lappend along(west) [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    } else {
      error "port $name is off the die boundary"
    }
  }
  foreach edge {north south east west} {
    lassign [edge_tracks $edge] layer origin step
    set spacing [ord::microns_to_dbu [expr {2 * $step}]]
    set previous {}
    foreach pin [lsort -integer -index 0 $along($edge)] {
      if {[llength $previous] && [lindex $pin 0] - [lindex $previous 0] < $spacing} {
        error "[lindex $previous 1] and [lindex $pin 1] are closer than two tracks on the $edge edge"
      }
      set previous $pin
    }
  }
}
