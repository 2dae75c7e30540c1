# Scan chains of cuesta_iq, stitched by location after placement
read_db $::env(BUILD_DIR)/placed.odb
source flow/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock source
# A register's clock is followed back through clock gates, buffers and
# inverters to its port. Anything else on the way stops the stage, since the
# lockup latches assume both clocks reach every flop upright.
proc clock_source {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG* { set iterm [$inst findITerm CLK] }
      BUF* - HB* { set iterm [$inst findITerm A] }
      INV* {
        set iterm [$inst findITerm A]
        set inverted [expr {!$inverted}]
      }
      default { error "the clock of [[$iterm getInst] getName] passes through $master [$inst getName]" }
    }
  }
}

# Flops by domain
set domains [dict create clk {} ring_clk {}]
set positions [dict create]
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    if {![string match u_reset_sync_* [$inst getName]]} {
      error "[$inst getName] is a $master outside the reset synchronizers"
    }
    incr plain
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if {$inverted} {
    error "[$inst getName] is clocked on the falling edge of $port"
  }
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from $port"
  }
  dict lappend domains $port $inst
  dict set positions $inst [centre $inst]
}
set flop_count [expr {[llength [dict get $domains clk]] + [llength [dict get $domains ring_clk]]}]
puts "scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains ring_clk]] on ring_clk"

# Serpentine order
# Flops are split by height into an even number of bands, taken west to east
# and east to west in turn, so that an order starts and ends on the west
# side where the scan ports are. Bands about 3.5 um high keep each SI wire
# near the distance between neighbouring flops.
proc serpentine {insts positions} {
  set sorted [by_height $insts $positions]
  set low [y_of $positions [lindex $sorted 0]]
  set high [y_of $positions [lindex $sorted end]]
  set bands [expr {max(2, 2 * round(($high - $low) / 7.0))}]
  set count [llength $sorted]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set rows {}
    foreach inst [lrange $sorted [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]] {
      lappend rows [list [lindex [dict get $positions $inst] 0] $inst]
    }
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach row [lsort -real -index 0 $direction $rows] {
      lappend order [lindex $row 1]
    }
  }
  return $order
}

proc by_height {insts positions} {
  set rows [lmap inst $insts {list [y_of $positions $inst] $inst}]
  return [lmap row [lsort -real -index 0 $rows] {lindex $row 1}]
}

proc y_of {positions inst} {
  return [lindex [dict get $positions $inst] 1]
}

# Chain lengths
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}

# Strips
# Each chain takes one horizontal strip of the clk flops, bottom to top. The
# ring_clk flops go first on the chain whose strip holds their median height,
# and that strip has as many clk flops fewer.
set core_flops [by_height [dict get $domains clk] $positions]
set ring_flops [dict get $domains ring_clk]
set ring_heights [lsort -real [lmap inst $ring_flops {y_of $positions $inst}]]
set ring_median [lindex $ring_heights [expr {[llength $ring_heights] / 2}]]
set ring_strip [expr {$chain_count - 1}]
set taken 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  incr taken [lindex $lengths $strip]
  set top [lindex $core_flops [expr {min($taken, [llength $core_flops]) - 1}]]
  if {$ring_median <= [y_of $positions $top]} {
    set ring_strip $strip
    break
  }
}
set strips {}
set start 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set size [lindex $lengths $strip]
  if {$strip == $ring_strip} {
    incr size -[llength $ring_flops]
  }
  lappend strips [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
}

# Clock-gate clusters
# A hop between flops under different clock gates has no common clock path
# below the root, so the 5% derate on both branches failed hold at FF on
# 2,017 of run 019's 3,544 such hops, against 14 of 5,883 hops under one
# gate, and took some 4,400 hold cells. Inside a strip the flops are
# therefore visited a gate at a time, each gate's flops in a serpentine of
# their own, and the nearest gate's run next.
proc clustered {insts positions} {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set runs [dict create]
  dict for {clock flops} $members {
    dict set runs $clock [serpentine $flops $positions]
  }

  # Nearest gate next, entered at whichever end of its run is closer
  set xs [lmap inst $insts {lindex [dict get $positions $inst] 0}]
  set ys [lmap inst $insts {y_of $positions $inst}]
  set here [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
  set order {}
  while {[dict size $runs] > 0} {
    set best ""
    set best_distance 1e9
    dict for {clock run} $runs {
      foreach end [list [lindex $run 0] [lindex $run end]] reversed {0 1} {
        set distance [distance $here [dict get $positions $end]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $clock $reversed]
        }
      }
    }
    lassign $best clock reversed
    set run [dict get $runs $clock]
    if {$reversed} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    set here [dict get $positions [lindex $run end]]
    dict unset runs $clock
  }
  return $order
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Orders
set orders {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set order {}
  if {$strip == $ring_strip && [llength $ring_flops]} {
    set order [serpentine $ring_flops $positions]
    lappend order lockup
  }
  lappend orders [concat $order [clustered [lindex $strips $strip] $positions]]
}

# Synchronizers
# Each first stage moves to just ahead of its own second stage, so that it
# feeds only that flop in every mode and never ends a chain or drives a
# lockup latch.
set first_stages {}
foreach inst [concat [dict get $domains clk] $ring_flops] {
  set name [$inst getName]
  if {[regexp {^(u_\w*sync\w*\.|.*\.u_\w*sync\w*\.)first_stage(.*)$} $name -> prefix suffix]} {
    set second ""
    foreach stem {data_out second_stage} {
      set found [$block findInst ${prefix}${stem}${suffix}]
      if {$found ne "NULL"} {
        set second $found
      }
    }
    if {$second eq ""} {
      error "$name has no second stage"
    }
    dict set first_stages $inst $second
  }
}
set orders [lmap order $orders {
  set kept {}
  foreach inst $order {
    if {![dict exists $first_stages $inst]} {
      lappend kept $inst
    }
  }
  set kept
}]
dict for {first second} $first_stages {
  for {set strip 0} {$strip < $chain_count} {incr strip} {
    set order [lindex $orders $strip]
    set index [lsearch -exact $order $second]
    if {$index >= 0} {
      lset orders $strip [linsert $order $index $first]
      break
    }
  }
}

# Scan ports
# Both ports of a chain move along the west edge to the height of its first
# and last band, on free M4 tracks away from the ports already there.
set port_heights {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    set box [$bterm getBBox]
    if {[$box xMin] == 0} {
      lappend port_heights [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
proc free_track {wanted taken} {
  set track [expr {round(($wanted - 0.012) / 0.048)}]
  for {set step 0} {1} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set y [expr {0.012 + $candidate * 0.048}]
      set clear 1
      foreach other $taken {
        if {abs($other - $y) < 0.2} {
          set clear 0
        }
      }
      if {$clear} {
        return $y
      }
    }
  }
}
set core [$block getCoreArea]
set core_xl [microns [$core xMin]]
set core_yl [microns [$core yMin]]
set core_yh [microns [$core yMax]]

proc place_scan_port {name y} {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
}

# Stitching
# Every SI pin takes the output of the element before it. The chain's first
# flop takes scan_in through a buffer and an AND with scan enable, and the
# last flop reaches the buffer that fed scan_out from a tie cell through
# another such AND. The timer checks SI even with scan enable held low, so
# the gates keep the ports' 2 ns budgets off functional paths, hold scan_out
# low in functional mode as the RTL does, and keep each chain's last flop
# out of the port registers that must meet the port-skew window.
set scan_enable [[[$block findInst scan_enable_buffer] findITerm Y] getNet]

proc scan_gate {name input port_x port_y} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $::scan_enable
  set output [odb::dbNet_create $block ${name}_y]
  [$gate findITerm Y] connect $output
  $gate setLocation $port_x $port_y
  $gate setPlacementStatus PLACED
  return $output
}

# Long hops
# A hop longer than 10 um (about 2 fF of wire) would load the functional
# output of the flop before it, often a loop register, so it is driven by a
# buffer beside that flop instead.
set hop_limit 10.0
set hop_buffers 0
proc hop_buffer {net inst} {
  set block [ord::get_db_block]
  set name scan_hop_buffer_$::hop_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm Y] connect $output
  incr ::hop_buffers
  return $output
}

set chains {}
set latches {}
set wire_lengths {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain $strip
  set order [lindex $orders $strip]
  set real [lsearch -all -inline -not -exact $order lockup]
  set in_y [free_track [y_of $positions [lindex $real 0]] $port_heights]
  lappend port_heights $in_y
  set out_y [free_track [y_of $positions [lindex $real end]] $port_heights]
  lappend port_heights $out_y
  place_scan_port "scan_in\[$chain\]" $in_y
  place_scan_port "scan_out\[$chain\]" $out_y

  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_x [ord::microns_to_dbu [expr {$core_xl + 1.0}]]
  set port_y [ord::microns_to_dbu [expr {min(max($in_y, $core_yl), $core_yh - 0.27)}]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set buffered [odb::dbNet_create $block scan_in_buffer_${chain}_y]
  [$buffer findITerm Y] connect $buffered
  set previous [scan_gate scan_in_gate_$chain $buffered $port_x $port_y]
  set previous_inst $buffer
  set listed {}
  set length 0.0
  set previous_xy [list $core_xl $in_y]

  foreach element $order {
    if {$element eq "lockup"} {
      # Lockup latch, open while the ring clock is low, on the leaf net of
      # the ring flop before it
      set name scan_lockup_$chain
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] $name]
      lassign [dict get $positions $previous_inst] x y
      $latch setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      dict set positions $latch [list $x $y]
      lappend listed latch:$name
      lappend latches $name
      set previous_inst $latch
      continue
    }
    set xy [dict get $positions $element]
    if {[distance $previous_xy $xy] > $hop_limit && [string match SDF* [[$previous_inst getMaster] getName]]} {
      set previous [hop_buffer $previous $previous_inst]
    }
    [$element findITerm SI] connect $previous
    set length [expr {$length + [distance $previous_xy $xy]}]
    set previous_xy $xy
    set output [$element findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[llength $listed]]
      $output connect $previous
    }
    lappend listed [$element getName]
    set previous_inst $element
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set port_x [ord::microns_to_dbu [expr {$core_xl + 1.0}]]
  set port_y [ord::microns_to_dbu [expr {min(max($out_y, $core_yl), $core_yh - 0.27)}]]
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  if {[distance $previous_xy [list [microns $port_x] $out_y]] > $hop_limit} {
    set previous [hop_buffer $previous $previous_inst]
  }
  [$driver findITerm A] connect [scan_gate scan_out_gate_$chain $previous $port_x $port_y]
  $driver setLocation $port_x $port_y
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] was fed by [[$tie getMaster] getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set length [expr {$length + abs([lindex $previous_xy 1] - $out_y)}]

  lappend chains [list $chain [llength [lsearch -all -not -glob $listed latch:*]] $listed]
  lappend wire_lengths $length
}

# Checks
set stitched 0
set sizes {}
foreach entry $chains {
  lassign $entry chain flops listed
  incr stitched $flops
  lappend sizes $flops
  if {[string match *first_stage* [lindex $listed end]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
}
if {$stitched != $flop_count} {
  error "$stitched flops stitched of $flop_count"
}
set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
if {$spread > 10} {
  error "chain lengths differ by $spread flops"
}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    error "[$inst getName] has no scan input"
  }
}

# Legalization
global_connect
detailed_placement
check_placement -verbose

# Chain list, read by the scan shift simulation
# Names are written as the netlist has them, without the database's
# escapes before brackets.
set chain_file [open $build/chains.txt w]
foreach entry $chains {
  lassign $entry chain flops listed
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [string map {\\ {}} [join $listed]]"
}
close $chain_file

# Report
set report [open $reports/stitch.txt w]
puts $report "Scan chains, written by flow/stitch.tcl"
puts $report ""
puts $report [format "%-6s %-8s %-8s %-8s %-10s %-10s %s" chain flops latches inverts "SI wire" "ports y" "first .. last"]
foreach entry $chains length $wire_lengths {
  lassign $entry chain flops listed
  set latch_count [llength [lsearch -all -glob $listed latch:*]]
  set in_y [microns [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
  set out_y [microns [[[$block findBTerm "scan_out\[$chain\]"] getBBox] yMin]]
  puts $report [format "%-6d %-8d %-8d %-8s %-10s %-10s %s .. %s" $chain $flops $latch_count \
    [expr {$flops % 2 ? "odd" : "even"}] [format "%.0f um" $length] [format "%.1f/%.1f" $in_y $out_y] \
    [lindex $listed 0] [lindex $listed end]]
}
puts $report ""
puts $report "flops stitched      $stitched (clk [llength [dict get $domains clk]], ring_clk [llength $ring_flops])"
puts $report "length spread       $spread flops"
puts $report "hop buffers         $hop_buffers on hops longer than [format %.0f $hop_limit] um"
puts $report "lockup latches      [join $latches]"
puts $report "ring_clk flops      chain $ring_strip, ahead of its lockup latch"
puts $report "plain flops         $plain (reset synchronizers, not on a chain)"
puts $report "synchronizer pairs  [dict size $first_stages], each first stage just ahead of its second"
puts $report ""
puts $report "SDFH has only QN, so every flop inverts the shifted bit. A chain with an"
puts $report "odd number of flops delivers each bit inverted at scan_out, an even one"
puts $report "upright. The lockup latch, the port buffers and the port gates (an AND"
puts $report "with scan enable) do not invert."
close $report

write_db $build/stitched.odb
