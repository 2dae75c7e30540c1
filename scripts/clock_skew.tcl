# Clock skew across the wakeup-select loop's registers against the tree plan's allowance

# Loop registers
# The entries' standing and exposed flops, their producer rows and every
# register of the port schedules. Patterns match the flat names wherever the
# array places an entry, so LOOP_REGISTERS only needs to change if the RTL
# renames the flops themselves.
set loop_patterns {*u_entry.standing_reg *u_entry.exposed*_reg *u_entry.producer_q*_reg *u_schedule.*_reg}
if {[info exists ::env(LOOP_REGISTERS)]} {
  set loop_patterns $::env(LOOP_REGISTERS)
}

# Arrival at each loop register's clock pin, late at SS and early at FF (ps).
# With SS and FF loaded, the latest arrival is the slow corner's and the
# earliest the fast corner's.
proc loop_clock_skew {patterns} {
  set result [dict create]
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    set found [get_pins -quiet -of_objects $cells -filter "is_clock==1"]
    if {[llength $found] == 0} {
      error "no register clock pin matches $pattern"
    }
    dict set result count,$pattern [llength $found]
    lappend pins {*}$found
  }
  foreach side {late early} property {arrival_max_rise arrival_min_rise} {
    set rows {}
    foreach pin $pins {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend rows [list $arrival [get_full_name $pin]]
    }
    set rows [lsort -real -index 0 $rows]
    dict set result $side,first [lindex $rows 0]
    dict set result $side,last [lindex $rows end]
    dict set result $side,skew [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
  }
  dict set result count [llength $pins]
  return $result
}

proc print_loop_clock_skew {skew allowance {channel stdout}} {
  puts $channel [format "Loop registers: %d clock pins" [dict get $skew count]]
  dict for {key value} $skew {
    if {[string match count,* $key]} {
      puts $channel [format "    %-28s %5d" [string range $key 6 end] $value]
    }
  }
  foreach side {late early} corner {SS FF} {
    lassign [dict get $skew $side,first] first_arrival first_pin
    lassign [dict get $skew $side,last] last_arrival last_pin
    puts $channel [format "%s %-5s from %6.1f (%s) to %6.1f (%s), skew %5.1f ps" $corner $side \
      $first_arrival $first_pin $last_arrival $last_pin [dict get $skew $side,skew]]
  }
  set worst [expr {max([dict get $skew late,skew], [dict get $skew early,skew])}]
  set verdict [expr {$worst <= $allowance ? "PASS" : "FAIL"}]
  puts $channel [format "%s loop clock skew %.1f ps, allowance %.1f ps" $verdict $worst $allowance]
  return [expr {$verdict eq "PASS"}]
}

# Standalone check
# Run on a database with the tree built, for example
#   SKEW_ODB=build/cuesta_iq/cts.odb openroad -exit scripts/clock_skew.tcl
# with the flow's variables set as for a stage. The wires are estimated from
# the placement, unless SKEW_SPEF names the database's extracted
# parasitics, which every loaded corner then reads. Exits with 1 when the
# skew exceeds SKEW_ALLOWANCE (ps, 20 unless set) and with 2 when the check
# cannot run.
if {[ord::get_db_block] eq "NULL"} {
  set allowance [expr {[info exists ::env(SKEW_ALLOWANCE)] ? $::env(SKEW_ALLOWANCE) : 20.0}]
  if {[catch {
    read_db $::env(SKEW_ODB)
    source flow/setup.tcl
    set ::clock_tree_built 1
    read_sdc flow/sdc/func.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SKEW_SPEF)]} {
      foreach corner $corners {
        read_spef -corner $corner $::env(SKEW_SPEF)
      }
      puts "Wires: extracted, from $::env(SKEW_SPEF)"
    } else {
      estimate_parasitics -placement
      puts "Wires: estimated from the placement"
    }
    set passed [print_loop_clock_skew [loop_clock_skew $loop_patterns] $allowance]
  } message]} {
    puts "FAIL loop clock skew not measured: $message"
    exit 2
  }
  exit [expr {$passed ? 0 : 1}]
}
