# Setup and hold arcs of the cuesta_iq timing model against the block's own timing

set corner $::env(CORNERS)
set odb_file [expr {[info exists ::env(ABSTRACT_ODB)] ? $::env(ABSTRACT_ODB) : "$::env(BUILD_DIR)/final.odb"}]
set model_file [expr {[info exists ::env(ABSTRACT_LIB)] ? $::env(ABSTRACT_LIB) : \
  "$::env(BUILD_DIR)/$::env(DESIGN)_$corner.lib"}]
set tolerance 1.0
set problems {}

# Model arcs
# Every setup and hold arc is a scalar for the data's rise and fall. A
# timing group of another kind is skipped whole, and a line that fits
# neither is a parse error.
if {![file readable $model_file]} {
  puts "FAIL  abstract $corner: no model $model_file"
  exit 1
}
set model [open $model_file]
set line_number 0
set depth 0
set timing_depth -1
set pin ""
set library ""
set model_arcs [dict create]
while {[gets $model line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$depth == 0 && [regexp {^library\s*\(\s*(\S+)\s*\)\s*\{$} $line -> library]} {
    incr depth
    continue
  }
  if {$timing_depth < 0} {
    if {[regexp {^pin\("([^"]+)"\)\s*\{$} $line -> pin]} {
    } elseif {$line eq "timing() \{"} {
      set timing_depth $depth
      set related ""
      set type ""
      set table ""
      set values [dict create]
    }
  } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $line -> related]} {
  } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
  } elseif {[regexp {^(rise|fall)_constraint\(scalar\)\s*\{$} $line -> table]} {
  } elseif {$table ne "" && [regexp {^values\("\s*([-+0-9.eE]+)\s*"\)\s*;$} $line -> value]} {
    if {![string is double -strict $value]} {
      lappend problems "PARSE  $model_file:$line_number: value $value is no number"
    }
    dict set values $table $value
    set table ""
  } elseif {$line eq "\}"} {
  } elseif {[regexp {^(setup|hold)_} $type]} {
    lappend problems "PARSE  $model_file:$line_number: cannot read '$line' in an arc of $pin"
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth >= 0 && $depth == $timing_depth} {
    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
      if {$related eq "" || ![dict size $values]} {
        lappend problems "PARSE  $model_file:$line_number: $check arc of $pin without clock or values"
      }
      dict for {data value} $values {
        dict set model_arcs [list $pin $related [string map {rising rise falling fall} $edge] $check $data] $value
      }
    }
    set timing_depth -1
  }
}
close $model
if {$depth != 0} {
  lappend problems "PARSE  $model_file: braces do not balance ($depth open at the end)"
}
if {$library ne "$::env(DESIGN)_$corner"} {
  lappend problems "PARSE  $model_file: library '$library', expected $::env(DESIGN)_$corner"
}
if {![dict size $model_arcs]} {
  lappend problems "PARSE  $model_file: no setup or hold arc"
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 29] {
    puts $problem
  }
  puts "FAIL  abstract $corner: $model_file does not read as a timing model"
  exit 1
}

# Block timing, set up as flow/views.tcl sets it up
read_db $odb_file
source flow/setup.tcl
set ::clock_tree_built 1
set ::block_views 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
set_clock_latency -source 0 [all_clocks]

# Margins from each input
# Each arc is the worst margin over the port's endpoints on one clock edge,
# data delay less clock latency plus the register's own setup, or latency
# less data delay plus hold. write_timing_model counts the same quantities.
# Each data edge and each side is a search of its own, since a port with a
# wide fan-out can fill one shared list of worst paths with a single edge
# and side. A search frees the paths of the one before, so each list is
# read before the next search. The data's edge at the port is read from the
# first point's tag.
proc input_margins {} {
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {from path_side} {-rise_from max -rise_from min -fall_from max -fall_from min} {
      foreach end [find_timing_paths $from $port -path_delay $path_side -group_path_count 50 -endpoint_path_count 1] {
        if {[$end target_clk_edge] eq "NULL" || [$end check_role] ni {setup hold recovery removal}} {
          continue
        }
        set first [lindex [get_property $end points] 0]
        if {![regexp {^\S+ \S+ ([v^])(min|max) } [$first tag] -> mark side]} {
          error "cannot read the tag '[$first tag]' of the path from $name"
        }
        set data [expr {$mark eq "^" ? "rise" : "fall"}]
        set start [get_property $first arrival]
        set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check_margin [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
          set check setup
          set margin [expr {$delay - $latency + $check_margin}]
        } else {
          set check hold
          set margin [expr {$latency - $delay + $check_margin}]
        }
        set clock [get_name [$end target_clk]]
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set key [list $name $clock $edge $check $data]
        if {![dict exists $found $key] || $margin > [dict get $found $key]} {
          dict set found $key $margin
        }
      }
    }
  }
  return $found
}

# write_timing_model sets the derates aside, so the model is compared with
# the timing without them, and the derates' share is reported on its own.
set derated [input_margins]
unset_timing_derate
set underated [input_margins]

# Comparison
set worst 0.0
set compared 0
dict for {key margin} $underated {
  if {![dict exists $model_arcs $key]} {
    lappend problems "MISS  [join $key { }]: $margin ps in the block, no arc in the model"
    continue
  }
  set difference [expr {[dict get $model_arcs $key] - $margin}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  if {abs($difference) > $tolerance} {
    set model_margin [dict get $model_arcs $key]
    lappend problems [format "MISS  %s: model %.2f ps, block %.2f ps" [join $key { }] $model_margin $margin]
  }
}
dict for {key value} $model_arcs {
  if {![dict exists $underated $key]} {
    lappend problems "MISS  [join $key { }]: model $value ps, no such check in the block"
  }
}

# Derates' share
foreach check {setup hold} {
  set largest 0.0
  set where ""
  dict for {key margin} $derated {
    if {[lindex $key 3] eq $check && [dict exists $underated $key]} {
      set share [expr {$margin - [dict get $underated $key]}]
      if {$share > $largest} {
        set largest $share
        set where [lindex $key 0]
      }
    }
  }
  puts [format "note: the derates add up to %.1f ps to a %s arc at %s (%s), which the model leaves out" \
    $largest $check $corner $where]
}

foreach problem [lrange $problems 0 29] {
  puts $problem
}
if {[llength $problems] > 30} {
  puts "... [expr {[llength $problems] - 30}] more"
}
if {[llength $problems]} {
  puts [format "FAIL  abstract %s: %d misses over %d arcs compared (tolerance %.1f ps), %s" $corner \
    [llength $problems] $compared $tolerance $model_file]
  exit 1
}
puts [format "PASS  abstract %s: %d setup and hold arcs within %.1f ps (worst %+.3f ps), %s" $corner $compared \
  $tolerance $worst $model_file]
