# Clock tree of cuesta_iq, balanced to one arrival, then setup and hold repair on the propagated clocks
read_db $::env(BUILD_DIR)/stitched.odb
source flow/setup.tcl
read_sdc flow/sdc/func.sdc
set block [ord::get_db_block]
set stage_start [clock seconds]

proc cell_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

proc minutes {start} {
  return [format "%.1f" [expr {([clock seconds] - $start) / 60.0}]]
}

# Buffer in front of pins of one net
# The new cell sits at the centre of the pins' instances and takes over
# their net, so these pins alone see the extra delay.
proc insert_before_pins {iterms master name} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc insert_before {iterm master name} {
  return [insert_before_pins [list $iterm] $master $name]
}

# BUFx12-class buffers throughout, since clock wires are estimated on M5,
# where a strong driver carries a long way for little skew.
set tree_buffer BUFx12f_ASAP7_75t_L

# Macro clock drivers
# Each payload macro's read and write clocks come straight from a clock gate
# of their own, an ICGx1 that gives the pin a 390 ps edge at SS. Each pin gets
# a tree buffer right behind its gate. The tree builder skips these
# single-sink nets (CTS-0041) but counts the buffer into the gate's delay.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set gate ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set gate [$candidate getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$pin is not alone on a clock gate's output"
    }
    set buffer [insert_before $iterm $tree_buffer clkbuf_[regsub -all {\W+} [$inst getName] _]_$pin]
    $buffer setLocation {*}[$gate getLocation]
  }
}

# Tree
# The dummy loads that the builder would add for balance are left out,
# because it finds no layout for the inverter it picks (CTS-0118).
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# Builder's delay buffers
# The builder balances gated branches from its own estimate of their delay,
# and its delay buffers put some leaf gates 80 ps behind the rest (run 016).
# They are taken out here, and the padding below sets every branch from
# measured arrivals instead.
set builder_delays 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr builder_delays
}

# Clock wires across the payload macros
# The builder places a buffer at its branch point, and a branch point that
# falls on a macro is legalized to the macro's far side, so that the
# buffer's whole net crosses the macro to reach loads that all lie on the
# near side. Over the macros a clock net has M5 to M7 only, under the macro
# band's dense signals, where the global router can detour it by a hundred
# microns and clock its registers tens of ps late. A tree buffer whose
# loads' centre it can reach only across a macro, whichever way the wire
# bends, moves to that centre, unless the centre itself lies on a macro.
# Its own input wire then crosses the macro once, on a net with a single
# load from this buffer, instead of the leaf crossing it to each register.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box xl yl xh yh
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
      return 1
    }
  }
  return 0
}

# Whether a horizontal (or vertical) wire crosses a macro
proc wire_on_macro {axis along from to} {
  set low [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  foreach box $::macro_boxes {
    lassign $box xl yl xh yh
    if {$axis eq "x" && $along > $yl && $along < $yh && $high > $xl && $low < $xh} {
      return 1
    }
    if {$axis eq "y" && $along > $xl && $along < $xh && $high > $yl && $low < $yh} {
      return 1
    }
  }
  return 0
}

proc crosses_macro {x1 y1 x2 y2} {
  set first [expr {[wire_on_macro x $y1 $x1 $x2] || [wire_on_macro y $x2 $y1 $y2]}]
  set second [expr {[wire_on_macro y $x1 $y1 $y2] || [wire_on_macro x $y2 $x1 $x2]}]
  return [expr {$first && $second}]
}

set macro_moved {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set moves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sum_x 0
    set sum_y 0
    set loads 0
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set block_load 1
      }
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {$driver eq "" || $loads == 0 || $block_load || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[on_macro $centre_x $centre_y] || ![crosses_macro $x $y $centre_x $centre_y]} {
      continue
    }
    $driver setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    lappend macro_moved [list [$driver getName] [$net getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
    incr moves
  }
  puts "macro pass $pass: $moves tree buffers moved to their loads across a macro"
  if {$moves == 0} {
    break
  }
}

# Clock wires across the keep-out
# The keep-out blocks M2 to M6, and clock wires route on M4 to M7, so a
# clock net whose driver and a load lie on opposite sides of the keep-out,
# both within its band, is routed round it, and horizontally only round
# it. The builder places its buffers on straight wires, and the padding
# below balances estimated wires, so none of them sees that detour. In run
# 029 the level-0 nets of the root and prepare clocks carried 0.51 and 0.66
# fF a um of their placed span once routed, against a median of 0.23 for
# the other clock nets, and clocked the write cycle's registers up to 218
# ps late at FF. Each tree buffer that drives such a net moves out of the
# band to the keep-out's nearer edge, keeping its other coordinate. Its
# wires then run along the keep-out's edge, where the router can follow
# them, and their length is in the estimate that the padding balances.
set keepout_box ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M2"} {
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout_box eq ""} {
  error "no M2 obstruction for the keep-out in the database"
}
lassign $keepout_box keepout_xl keepout_yl keepout_xh keepout_yh
set keepout_gap [ord::microns_to_dbu 0.5]

proc inside {value low high} {
  return [expr {$value > $low && $value < $high}]
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Direction in which a net's driver must leave the keep-out's band:
# "" for none, else x or y.
proc keepout_crossing {net} {
  global keepout_xl keepout_yl keepout_xh keepout_yh
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    return [list "" ""]
  }
  lassign [iterm_centre $driver] dx dy
  foreach load $loads {
    lassign [iterm_centre $load] lx ly
    if {[inside $dy $keepout_yl $keepout_yh] && [inside $ly $keepout_yl $keepout_yh] &&
        (($dx < $keepout_xl && $lx > $keepout_xh) || ($dx > $keepout_xh && $lx < $keepout_xl))} {
      return [list $driver y]
    }
    if {[inside $dx $keepout_xl $keepout_xh] && [inside $lx $keepout_xl $keepout_xh] &&
        (($dy < $keepout_yl && $ly > $keepout_yh) || ($dy > $keepout_yh && $ly < $keepout_yl))} {
      return [list $driver x]
    }
  }
  return [list $driver ""]
}

set keepout_moved {}
set keepout_fixed {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set moves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [keepout_crossing $net] driver axis
    if {$axis eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend keepout_fixed [$net getName]
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$axis eq "y"} {
      if {$y + $height / 2 - $keepout_yl < $keepout_yh - $y - $height / 2} {
        set y [expr {$keepout_yl - $keepout_gap - $height}]
      } else {
        set y [expr {$keepout_yh + $keepout_gap}]
      }
    } else {
      if {$x + $width / 2 - $keepout_xl < $keepout_xh - $x - $width / 2} {
        set x [expr {$keepout_xl - $keepout_gap - $width}]
      } else {
        set x [expr {$keepout_xh + $keepout_gap}]
      }
    }
    $inst setLocation $x $y
    lappend keepout_moved [list [$inst getName] [$net getName] $axis]
    incr moves
  }
  puts "keep-out pass $pass: $moves tree buffers moved out of the keep-out's band"
  if {$moves == 0} {
    break
  }
}
set keepout_fixed [lsort -unique $keepout_fixed]
detailed_placement
set keepout_left {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [lindex [keepout_crossing $net] 1] ne ""} {
    lappend keepout_left [$net getName]
  }
}

set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Far clock pins
# Sink clustering leaves a few registers of the free-running clock on one
# leaf net across half the die (the core reset synchronizer 100 um from its
# buffer in run 019, with 211.9 ps of slew at its clock pin). Each clock pin
# whose slew at SS passes 45 ps gets a tree buffer of its own beside it,
# before the arrivals are measured for the padding. Buffering every long
# clock wire instead (repair_clock_nets) put 70 ps on the whole tree.
# The pins are listed before the first edit, since an edited net reads no
# wire until its parasitics are estimated again.
set far_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 45.0} {
    lappend far_pins [sta::sta_to_db_pin $pin]
  }
}
set far_buffers 0
set near_buffers 0
set far_nets [dict create]
foreach iterm $far_pins {
  dict set far_nets [$iterm getNet] 1
  insert_before $iterm $tree_buffer clkbuf_far_$far_buffers
  incr far_buffers
}

# The padding goes in front of tree buffers and gates only, so the
# registers left on a leaf beside far-pin buffers could not be padded (run
# 020: a dispatch leaf's own registers stayed 88.6 ps early). They move
# behind one buffer of their own at their centre.
foreach net [dict keys $far_nets] {
  set near {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_far_* [[$iterm getInst] getName]]} {
      lappend near $iterm
    }
  }
  if {[llength $near] > 0} {
    insert_before_pins $near $tree_buffer clkbuf_near_$near_buffers
    incr near_buffers
  }
}
detailed_placement
estimate_parasitics -placement
set tree_minutes [minutes $stage_start]

# Tree plan
# Every register of clk is brought to the latest register arrival at SS, and
# the payload macros' clock pins 10 ps later, so that the macro inputs take
# their hold from the registers that feed them. Padding goes in front of the
# highest tree buffer or clock gate whose subtree is early as a whole, so a
# gate and its flops move together and no gate is left early against its
# flops. BUFx4f and BUFx12f give 19.2 and 16.7 ps at SS in front of a tree
# cell and scale to FF as the tree's own buffers do, so a branch balanced at
# SS stays balanced at FF. Each pad also changes the load on the net above
# it, which moves every branch of that net, so the passes after the first
# pad only 70% of what is left, where 12 ps or more are missing, and with
# BUFx4f alone: a BUFx12f at the head of a chain triples the pin's load.
set macro_offset 10.0
set pad_cells {BUFx4f_ASAP7_75t_L 19.2 BUFx12f_ASAP7_75t_L 16.7}
set pad_added 0

proc is_tree_input {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match ICG* $master]} {
    return [expr {$pin eq "CLK"}]
  }
  return [expr {[string match BUF* $master] && $pin eq "A"}]
}

# Tree below a net: a list of {node iterm} for tree inputs and {leaf iterm}
# for clock pins, with each node's own list in ::tree_below.
proc tree_walk {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_tree_input $iterm]} {
      lappend items [list node $iterm]
      set output NULL
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} {
          set output [$other getNet]
        }
      }
      dict set ::tree_below $iterm [expr {$output eq "NULL" ? {} : [tree_walk $output]}]
    } else {
      lappend items [list leaf $iterm]
    }
  }
  return $items
}

# Latest arrival at SS below each node, macro pins counted early by their
# offset, in ::tree_latest. Returns the latest below the items.
proc tree_arrivals {items} {
  set latest -1e9
  foreach item $items {
    lassign $item kind iterm
    if {$kind eq "leaf"} {
      set inst [$iterm getInst]
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[[$inst getMaster] isBlock]} {
        set arrival [expr {$arrival - $::macro_offset}]
      }
    } else {
      set arrival [tree_arrivals [dict get $::tree_below $iterm]]
      dict set ::tree_latest $iterm $arrival
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Closest sum of the two padding cells to a delay: {coarse fine}
proc pad_choice {delay most_fines} {
  lassign $::pad_cells coarse_cell coarse fine_cell fine
  set best {0 0}
  set best_error $delay
  for {set fines 0} {$fines <= $most_fines} {incr fines} {
    set coarses [expr {max(0, round(($delay - $fines * $fine) / $coarse))}]
    set error [expr {abs($delay - $coarses * $coarse - $fines * $fine)}]
    if {$error < $best_error - 0.5} {
      set best [list $coarses $fines]
      set best_error $error
    }
  }
  return $best
}

proc pad_plan {items target above share least most_fines} {
  lassign $::pad_cells coarse_cell coarse fine_cell fine
  set plan {}
  foreach item $items {
    lassign $item kind iterm
    if {$kind ne "node"} {
      continue
    }
    set early [expr {$target - [dict get $::tree_latest $iterm] - $above}]
    set added 0
    if {$early >= $least} {
      lassign [pad_choice [expr {$share * $early}] $most_fines] coarses fines
      if {$coarses + $fines > 0} {
        lappend plan [list $iterm $coarses $fines]
        set added [expr {$coarses * $coarse + $fines * $fine}]
      }
    }
    lappend plan {*}[pad_plan [dict get $::tree_below $iterm] $target [expr {$above + $added}] $share $least $most_fines]
  }
  return $plan
}

set clock_net [[$block findBTerm clk] getNet]
for {set pass 1} {$pass <= 3} {incr pass} {
  set tree_below [dict create]
  set tree_latest [dict create]
  set tree [tree_walk $clock_net]
  set target [tree_arrivals $tree]
  if {$pass == 1} {
    set plan [pad_plan $tree $target 0 1.0 [expr {[lindex $pad_cells 3] / 2}] 3]
  } else {
    set plan [pad_plan $tree $target 0 0.7 12.0 0]
  }
  puts "tree plan pass $pass: target [format %.1f $target] ps, [llength $plan] pins to pad"
  if {[llength $plan] == 0} {
    break
  }
  foreach step $plan {
    lassign $step iterm coarses fines
    foreach {cell count} [list [lindex $pad_cells 0] $coarses [lindex $pad_cells 2] $fines] {
      for {set index 0} {$index < $count} {incr index} {
        insert_before $iterm $cell clkpad_$pad_added
        incr pad_added
      }
    }
  }
  estimate_parasitics -placement
}
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^clk(buf|pad)_} [$inst getName]]} {
    incr tree_buffers
  }
}
set cells_tree [cell_count]
write_db $build/cts_tree.odb

# Constraints on the balanced tree
# Port budgets count from the mean register arrival, which has moved with
# the padding.
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.txt
set plan_minutes [minutes $stage_start]

# Setup repair
# Each move retimes both corners on the propagated tree, 30 to 60 s at four
# threads on run 016's database, so the pass takes the worst 2% of the
# failing endpoints once each, in slack order. Once the tree is balanced the
# loop's endpoints lie within about 60 ps, where sizing and pin swaps serve.
# A bound by -max_iterations instead stops repair_timing on an assertion in
# the database's journal (commitEco). Vt stays as placement left it.
set setup_start [clock seconds]
set setup_before [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]
set setup_share 2
repair_timing -setup -sequence "sizeup,swap" -repair_tns $setup_share -max_passes 1 \
  -skip_last_gasp -skip_crit_vt_swap -skip_vt_swap -verbose
set cells_setup [cell_count]
set setup_minutes [minutes $setup_start]

# Hold repair at FF
# Scan enable is released so that the scan ports' paths through their gates
# get hold buffers too, while paths from the scan_en port itself stay
# untimed, as in the sign-off modes that hold it.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# The chain heads' paths from scan_in carry the shift mode's 2 ns input
# delay, which against this mode's period read as 1,000 ps short of setup
# and kept their hold cells out (seven pins in run 019). Their setup is timed
# in the shift mode only, so it is set aside here.
set_false_path -setup -from [get_ports scan_in*]

# Each failing pin gets delay cells right in front of it, but only as many
# as its setup slack at SS can carry above the setup floor, so that no hold
# cell lands on a path with less than 50 ps of setup. Whatever the floor
# stops is listed in the report. A delay cell costs up to 2.8 times at SS
# what it gives at FF. The HB cells are among the *xp* cells that repair
# may not pick, and are placed here directly.
set hold_cells {HB4xp67_ASAP7_75t_L 30.0 HB1xp67_ASAP7_75t_L 17.6}
set hold_margin 5.0
set setup_floor 50.0
set hold_cost 2.8
set hold_start [clock seconds]
set hold_added 0
set hold_limited {}
set hold_most 8
lassign $hold_cells large large_delay small small_delay
for {set round 0} {$round < 2} {incr round} {
  set hold_limited {}
  set failing {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend failing [get_property $path_end endpoint] [get_property $path_end slack]
  }

  # Setup slacks are read once the path list is done with, because reading
  # them retimes the design and frees the listed paths, and all of them
  # before the first edit, so that the design is retimed only once.
  set repairs {}
  foreach {pin slack} $failing {
    if {![get_property $pin is_port]} {
      lappend repairs [list $pin $slack [get_property $pin slack_max]]
    }
  }
  foreach repair $repairs {
    lassign $repair pin slack setup
    if {![string is double -strict $setup]} {
      set setup 1e6
    }
    set short [expr {$hold_margin - $slack}]
    set allowed [expr {max(0.0, ($setup - $setup_floor) / $hold_cost)}]
    set larges [expr {int($short / $large_delay)}]
    set smalls [expr {int(ceil(($short - $larges * $large_delay) / $small_delay))}]
    while {($larges * $large_delay + $smalls * $small_delay > $allowed || $larges + $smalls > $hold_most) && $larges + $smalls > 0} {
      if {$smalls > 0} {
        incr smalls -1
      } else {
        incr larges -1
      }
    }
    if {$larges * $large_delay + $smalls * $small_delay < $short} {
      lappend hold_limited [list [get_full_name $pin] $slack $setup]
    }
    set iterm [sta::sta_to_db_pin $pin]
    foreach {cell count} [list $large $larges $small $smalls] {
      for {set index 0} {$index < $count} {incr index} {
        insert_before $iterm $cell hold_buffer_$hold_added
        incr hold_added
      }
    }
  }
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]
global_connect
set cells_hold [cell_count]
set hold_minutes [minutes $hold_start]

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after repair
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} \
  -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# Hold cells against setup
# Worst setup slack through each hold cell in the functional mode; cells on
# paths that the mode does not time (scan shift) have none.
set hold_tight 0
set hold_untimed 0
foreach inst [$block getInsts] {
  if {![string match hold_buffer_* [$inst getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {![string is double -strict $slack] || $slack > 1e5} {
    incr hold_untimed
  } elseif {$slack < $setup_floor} {
    incr hold_tight
  }
}

# Arrivals
# Each register's clock arrival, late at SS and early at FF, in ps.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    lappend found [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $found
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc owner {pin} {
  return [regsub {/[^/]+$} [get_full_name $pin] {}]
}

# Port registers in clk: the registers that inputs reach and that outputs
# are reached from. Resets, clocks and test controls are left out, since
# they carry a delay bound or case analysis instead of a budget.
set skipped {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $skipped && ![string match scan_in* $name]} {
    lappend inputs $port
  }
}
set clk_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set clk_pins [owner $pin] $pin
}
set port_pins [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [owner $pin]
  if {[dict exists $clk_pins $cell]} {
    dict set port_pins $cell [dict get $clk_pins $cell]
  }
}

# Loop registers and clock slew
source scripts/clock_skew.tcl
set loop_skew [loop_clock_skew $loop_patterns]
# The slowest loaded corner gives the largest slew, so with SS loaded this
# bounds the typical corner's figure from above.
set slew_worst 0.0
set slew_pin ""
foreach pin [dict values $clk_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
}

# Report
set report [open $reports/cts.txt w]
puts $report "Clock tree of cuesta_iq, written by flow/cts.tcl"
puts $report ""
puts $report "Arrival at register clock pins, late at SS and early at FF (ps)"
puts $report [format "%-10s %-7s %8s %8s %8s %8s" clock corner registers mean min max]
foreach clock {clk ring_clk} {
  set rows [arrivals [all_registers -clock $clock -clock_pins]]
  foreach corner {SS FF} column {1 2} {
    set values [lmap row $rows {lindex $row $column}]
    puts $report [format "%-10s %-7s %8d %8.1f %8.1f %8.1f" $clock $corner [llength $values] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

puts $report ""
puts $report "Port registers in clk against the mean of all clk registers (ps)"
set all_rows [arrivals [dict values $clk_pins]]
set port_rows [arrivals [dict values $port_pins]]
set centres {}
foreach corner {SS FF} column {1 2} {
  set centre [mean [lmap row $all_rows {lindex $row $column}]]
  lappend centres $centre
  set offsets [lsort -real -index 0 [lmap row $port_rows {list [expr {[lindex $row $column] - $centre}] [lindex $row 0]}]]
  puts $report [format "%-3s mean %6.1f  %d port registers from %+6.1f (%s) to %+6.1f (%s)" $corner $centre \
    [llength $offsets] {*}[lindex $offsets 0] {*}[lindex $offsets end]]
  foreach window {30.0 58.8} {
    set outside 0
    foreach row $offsets {
      if {abs([lindex $row 0]) > $window} {
        incr outside
      }
    }
    puts $report [format "    %d more than %.1f ps from the mean" $outside $window]
  }
}
puts $report "reference pins     [lsort [array names ::clock_arrival::chosen]]"

puts $report ""
puts $report "Payload macro clock pins against the mean of all clk registers (ps)"
foreach row [arrivals [get_pins -quiet u_payload_*.u_macro/*clk]] {
  puts $report [format "%-32s %+6.1f at SS %+6.1f at FF" [lindex $row 0] \
    [expr {[lindex $row 1] - [lindex $centres 0]}] [expr {[lindex $row 2] - [lindex $centres 1]}]]
}

puts $report ""
puts $report "Loop registers against the plan's allowance"
print_loop_clock_skew $loop_skew 20.0 $report
puts $report [format "clock slew at register pins, worst of %s: %.1f ps (%s)" $corners $slew_worst $slew_pin]

puts $report ""
puts $report "Timing after repair (ps)"
puts $report [format "setup WNS at SS  %s" [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $report [format "setup TNS at SS  %s" [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $report [format "hold WNS at FF   %s" [sta::format_time [sta::worst_slack_cmd min] 1]]
puts $report [format "hold TNS at FF   %s" [sta::format_time [sta::total_negative_slack_cmd min] 1]]
puts $report ""
puts $report "clock tree         $tree_buffers buffers, $pad_added of them padding, $far_buffers beside far clock pins and $near_buffers for the rest of their leaves ($builder_delays builder delay buffers removed)"
puts $report "macros             [llength $macro_moved] moves of tree buffers to their loads across a payload macro"
foreach row $macro_moved {
  puts $report [format "    moved: %s (net %s) from (%.1f, %.1f) to (%.1f, %.1f) um" {*}$row]
}
puts $report "keep-out           [llength $keepout_moved] moves of tree buffers out of the keep-out's band, [llength $keepout_left] clock nets still across it after legalization"
foreach row $keepout_moved {
  puts $report [format "    moved: %s (net %s), along %s" {*}$row]
}
foreach name $keepout_left {
  puts $report "    across: $name"
}
foreach name $keepout_fixed {
  puts $report "    not a tree buffer, left in place: $name"
}
puts $report "setup repair       [expr {$cells_setup - $cells_tree}] cells added on the worst $setup_share% of failing endpoints"
puts $report [format "    before repair: setup WNS %s, TNS %s" \
  [sta::format_time [lindex $setup_before 0] 1] [sta::format_time [lindex $setup_before 1] 1]]
puts $report "hold repair        $hold_added cells ([lindex $hold_cells 0], [lindex $hold_cells 2])"
puts $report [format "    on paths with setup slack under %.0f ps: %d (%d on paths untimed in this mode)" \
  $setup_floor $hold_tight $hold_untimed]
puts $report "    [llength $hold_limited] pins left short, setup slack too small for more"
foreach row [lrange [lsort -real -index 1 $hold_limited] 0 19] {
  puts $report [format "    left: %s at %.1f ps, setup slack %.1f ps" {*}$row]
}
puts $report ""
puts $report "stage time         [minutes $stage_start] min (tree $tree_minutes, plan to $plan_minutes, setup $setup_minutes, hold $hold_minutes)"
close $report

write_db $build/cts.odb
