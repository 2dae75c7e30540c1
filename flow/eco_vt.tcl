# Post-route ECO of cuesta_iq by threshold voltage alone: the wakeup loop's
# clock leaves, setup, then hold, on the routed database's extracted wires,
# one step a session (ECO_STEP)
# An LVT, RVT and SLVT cell of one kind share their outline and pins, so a
# swap between them changes no wire and the routes stand as they are.
# The extraction runs in a session of its own, which writes the SPEF and no
# database: extract_parasitics rewrites the routed wires in memory, and a
# database written after it streams to a GDS with wires and vias missing.
set step $::env(ECO_STEP)
read_db $::env(ECO_IN)
source flow/setup.tcl
set block [ord::get_db_block]

# Parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_vt.spef
  exit
} elseif {$step ne "swap"} {
  error "ECO_STEP is $step, not extract or swap"
}
source scripts/clock_skew.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/eco_vt.spef
}

proc figures {} {
  set skew [loop_clock_skew $::loop_patterns]
  return [list \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1] \
    [format %.1f [dict get $skew late,skew]] [format %.1f [dict get $skew early,skew]]]
}
set before [figures]
puts "routed: $before"

# Threshold-voltage twin of a master, or "" when the kit has none or its
# outline differs
proc vt_twin {master vt} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" twin] || $twin eq $master} {
    return ""
  }
  set cell [get_lib_cells -quiet */$twin]
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $twin]
  if {[llength $cell] == 0 || $new eq "NULL" ||
      [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return ""
  }
  return [lindex $cell 0]
}

proc vt_of {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return ""
  }
  return $vt
}

# Clock tree of clk
# Each tree cell (a buffer or clock gate on the clock's path) gets its
# parent and the loop registers' clock pins below it.
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loop registers' and payload macros' clock pins: the database's pin, and
# the timer's
set loop_pins [dict create]
foreach pattern $loop_patterns {
  foreach pin [get_pins -of_objects [get_cells $pattern] -filter "is_clock==1"] {
    dict set loop_pins [sta::sta_to_db_pin $pin] $pin
  }
}
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      dict set macro_pins [sta::sta_to_db_pin $pin] $pin
    }
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend register_pins $pin
  }
}

set parent [dict create]
set below [dict create]
proc tree_walk {net up} {
  global parent below loop_pins macro_pins
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [clock_input $inst] eq $iterm} {
      dict set parent $inst $up
      set output [output_net $inst]
      set inner [expr {$output eq "NULL" ? {} : [tree_walk $output $inst]}]
      dict set below $inst $inner
      lappend pins {*}$inner
    } elseif {[dict exists $loop_pins $iterm] || [dict exists $macro_pins $iterm]} {
      lappend pins $iterm
    }
  }
  return $pins
}
tree_walk [[$block findBTerm clk] getNet] NULL

# Leaves
# A leaf is the tree cell that drives loop registers' clock pins, or a
# macro's clock pin, itself. Its chain is the leaf and the tree cells above
# it that clock nothing else of either kind, so a swap anywhere in the chain
# moves that leaf's pins alone.
proc find_leaves {kind} {
  global below parent
  set leaves [dict create]
  dict for {inst pins} $below {
    if {[llength $pins] == 0} {
      continue
    }
    set own 1
    foreach pin $pins {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] ne $inst || ![dict exists $kind $pin]} {
        set own 0
        break
      }
    }
    if {!$own} {
      continue
    }
    set chain [list $inst]
    set up [dict get $parent $inst]
    while {$up ne "NULL" && [lsort [dict get $below $up]] eq [lsort $pins]} {
      lappend chain $up
      set up [dict get $parent $up]
    }
    dict set leaves $inst [list $pins $chain]
  }
  return $leaves
}
set loop_leaves [find_leaves $loop_pins]
set macro_leaves [find_leaves $macro_pins]

# Earliest and latest arrival at SS of each leaf's pins
proc leaf_spans {leaves timer_pins} {
  set spans [dict create]
  dict for {inst entry} $leaves {
    set late {}
    foreach pin [lindex $entry 0] {
      lappend late [get_property [dict get $timer_pins $pin] arrival_max_rise]
    }
    dict set spans $inst [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  return $spans
}

# One swap in a leaf's chain, the leaf's own cell first: slower (SLVT to
# LVT, else LVT to RVT) or faster (RVT to LVT, else LVT to SLVT)
proc chain_swap {chain slower} {
  global swaps
  foreach step [expr {$slower ? {{SL L} {L R}} : {{R L} {L SL}}}] {
    lassign $step from to
    foreach cell $chain {
      set master [[$cell getMaster] getName]
      if {[vt_of $master] ne $from} {
        continue
      }
      set twin [vt_twin $master $to]
      if {$twin eq ""} {
        continue
      }
      replace_cell [get_cells [$cell getName]] $twin
      dict incr swaps "$from to $to"
      return 1
    }
  }
  return 0
}

# Swaps for the leaves outside a window; returns their count
proc trim_round {leaves spans low high} {
  set moved 0
  dict for {inst span} $spans {
    lassign $span first last
    if {($first >= $low && $last <= $high) || ($first < $low && $last > $high)} {
      continue
    }
    incr moved [chain_swap [lindex [dict get $leaves $inst] 1] [expr {$first < $low}]]
  }
  return $moved
}

# Trim
# Each loop leaf's registers are brought within a window of 14 ps on their
# arrivals at SS. The window puts the 90th percentile of the loop
# registers' arrivals 90% of the way up, so that most leaves move later
# (LVT to RVT, which also leaks less) and few earlier (to SLVT, which
# leaks more). Each macro clock pin is brought within 0 to 20 ps after the
# mean arrival of the registers of clk, the tree plan's 10 ps with the same
# tolerance, so that the macros' inputs keep the hold that the plan gives
# them. A leaf outside its window swaps one cell of its chain a round. The
# arrivals are timed again after each round, since a swap moves a leaf by 2
# to 10 ps. A chain with no twin left stays where it is.
set window [expr {[info exists ::env(LOOP_WINDOW)] ? $::env(LOOP_WINDOW) : 14.0}]
set anchor [expr {[info exists ::env(LOOP_ANCHOR)] ? $::env(LOOP_ANCHOR) : 0.9}]
set swaps [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set spans [leaf_spans $loop_leaves $loop_pins]
  set arrivals {}
  dict for {pin timer_pin} $loop_pins {
    lappend arrivals [get_property $timer_pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set quantile [lindex $arrivals [expr {int($anchor * ([llength $arrivals] - 1))}]]
  set high [expr {$quantile + $window * (1.0 - $anchor)}]
  set low [expr {$high - $window}]
  set moved [trim_round $loop_leaves $spans $low $high]

  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $register_pins]}]
  set macro_moved [trim_round $macro_leaves [leaf_spans $macro_leaves $macro_pins] $mean [expr {$mean + 20.0}]]
  puts [format "trim round %d: loop window %.1f to %.1f ps, %d swaps; macro window from %.1f ps, %d swaps" \
    $round $low $high $moved $mean $macro_moved]
  if {$moved + $macro_moved == 0} {
    break
  }
}
set after_trim [figures]
puts "after the trim: $after_trim"

# Cells of the paths' data by name, read before any swap, since a swap
# leaves the timer's paths stale. A path's pins include its launch clock's,
# and the clock tree's cells and any cell that drives a clock net are left
# out.
proc path_cells {paths} {
  set names [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $names $name]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} {
        continue
      }
      set clock [regexp {^clk(buf|pad)_} [$db_inst getName]]
      foreach iterm [$db_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {!$clock} {
        dict set names $name $inst
      }
    }
  }
  return $names
}
# Worst slack over a cell's pins, slack_max for setup or slack_min for hold
proc worst_pin_slack {inst property} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup at SS
# The cells on the worst path to each failing setup endpoint go to SLVT,
# worst paths first, where every pin of the cell keeps 20 ps of hold slack.
# Registers and clock gates stay as they are. SLVT leaks the most, and the
# power ratios count leakage at SS, so the swaps stop at 1% of the
# instances. The paths are timed again after each round, since a swap moves
# the worst path of many endpoints at once.
set setup_limit [expr {[llength [$block getInsts]] / 100}]
set setup_swaps 0
for {set round 1} {$round <= 4 && $setup_swaps < $setup_limit} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
  set failing [llength $paths]
  # Candidates and their hold slack are read before the first swap, so that
  # the timer is updated once a round rather than once a swap.
  set candidates {}
  dict for {name inst} [path_cells $paths] {
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ICG)} $master] || [vt_of $master] ni {L R}} {
      continue
    }
    set twin [vt_twin $master SL]
    if {$twin ne "" && [worst_pin_slack $inst slack_min] >= 20.0} {
      lappend candidates [list $inst $twin]
    }
  }
  set swapped 0
  foreach candidate $candidates {
    if {$setup_swaps >= $setup_limit} {
      break
    }
    replace_cell {*}$candidate
    incr swapped
    incr setup_swaps
  }
  puts [format "setup round %d: %d failing paths, %d cells to SLVT; setup WNS %s ps" $round $failing \
    $swapped [sta::format_time [sta::worst_slack_cmd max] 1]]
  if {$swapped == 0} {
    break
  }
}
set after_setup [figures]
puts "after the setup swaps: $after_setup"

# Hold
# The cells on each path that fails hold at either corner go one step
# slower (SLVT to LVT, LVT to RVT) where every pin of the cell keeps 40 ps
# of setup slack. Registers and clock gates stay as they are. A cell
# swapped here that lies on a failing setup path afterwards goes back, as in
# placement's RVT recovery, since a pin's slack is read before the swaps
# ahead of it.
set hold_swaps [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  set failing [llength $paths]
  set candidates {}
  dict for {name inst} [path_cells $paths] {
    set master [get_property $inst ref_name]
    set vt [vt_of $master]
    if {[dict exists $hold_swaps $name] || [regexp {^(DFF|SDF|ICG)} $master] || $vt ni {SL L}} {
      continue
    }
    set twin [vt_twin $master [dict get {SL L L R} $vt]]
    if {$twin ne "" && [worst_pin_slack $inst slack_max] >= 40.0} {
      lappend candidates [list $name $inst $master $twin]
    }
  }
  set swapped 0
  foreach candidate $candidates {
    lassign $candidate name inst master twin
    replace_cell $inst $twin
    dict set hold_swaps $name $master
    incr swapped
  }
  set restored 0
  dict for {name inst} [path_cells [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]] {
    if {[dict exists $hold_swaps $name] && [dict get $hold_swaps $name] ne ""} {
      replace_cell $inst [lindex [get_lib_cells */[dict get $hold_swaps $name]] 0]
      dict set hold_swaps $name ""
      incr restored
    }
  }
  puts [format "hold round %d: %d failing paths, %d cells slower, %d back; hold WNS %s ps" $round $failing \
    $swapped $restored [sta::format_time [sta::worst_slack_cmd min] 1]]
  if {$swapped == 0} {
    break
  }
}
set hold_kept 0
dict for {name master} $hold_swaps {
  if {$master ne ""} {
    incr hold_kept
  }
}

set after [figures]
write_db $build/eco.odb

set report [open $reports/eco.txt w]
puts $report "Post-route ECO of cuesta_iq by threshold voltage, written by flow/eco_vt.tcl"
puts $report ""
puts $report [format "%-30s %12s %12s %12s %12s" "" "routed" "loop trim" "setup" "hold, last"]
foreach label {"setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)" "hold TNS (ps)" \
                 "loop clock skew at SS (ps)" "loop clock skew at FF (ps)"} \
        old $before mid $after_trim set $after_setup new $after {
  puts $report [format "%-30s %12s %12s %12s %12s" $label $old $mid $set $new]
}
puts $report ""
puts $report [format "loop window         %.1f ps at SS, %.1f to %.1f ps in the last round" $window $low $high]
puts $report [format "macro window        %.1f to %.1f ps at SS in the last round (%d macro clock pins)" $mean [expr {$mean + 20.0}] [dict size $macro_pins]]
set clock_swaps 0
dict for {kind count} $swaps {
  incr clock_swaps $count
}
set kinds [lmap {kind count} [lsort -stride 2 [dict get $swaps]] {format "%d %s" $count $kind}]
puts $report "clock cells swapped $clock_swaps[expr {$clock_swaps > 0 ? " ([join $kinds {, }]; SL is SLVT, L LVT, R RVT)" : ""}]"
puts $report "setup cells to SLVT $setup_swaps (at most $setup_limit)"
puts $report "hold cells slower   $hold_kept"
close $report
