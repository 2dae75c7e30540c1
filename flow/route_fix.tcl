# Reroute of the nets in the detailed router's last markers, to the kit's spacing
# FIX_IN, FIX_DRC and FIX_OUT name the routed database, its router report
# and the database to write.
read_db $::env(FIX_IN)
source flow/setup.tcl
set block [ord::get_db_block]

# Nets in the router's markers
# Each marker is a "violation type" line followed by its sources, one of
# them "net:NAME" for each net, with the name escaped as the database holds
# it; obstructions and supply nets are not rerouted.
proc marker_nets {report_file} {
  set block [ord::get_db_block]
  set nets [dict create]
  set markers 0
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line] 1 end] {
        if {![string match "net:*" $source]} {
          continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "marker names net $name, which the database doesn't hold"
        }
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        dict set nets $net 1
      }
    }
  }
  close $report
  return [list $markers [dict keys $nets]]
}

lassign [marker_nets $::env(FIX_DRC)] markers nets
if {[llength $nets] == 0} {
  write_db $::env(FIX_OUT)
  set summary [open $reports/route_fix.txt w]
  puts $summary "Reroute of the router's markers on [file tail $::env(FIX_IN)], written by flow/route_fix.tcl"
  puts $summary ""
  puts $summary "markers in [file tail $::env(FIX_DRC)]  $markers, on no signal net: nothing rerouted"
  close $summary
  exit
}
foreach net $nets {
  if {[llength [$net getGuides]] == 0} {
    error "net [$net getName] has no guides to route in"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Pins without access
# With the other wires in place, the router can find no access point for
# some pins of nets that it does not reroute, and stops (DRT-1231). The make
# rule then runs the stage again with those pins' nets added (FIX_PINS).
set blocked_pins {}
if {[info exists ::env(FIX_PINS)]} {
  set blocked_pins [regexp -all -inline {\S+} $::env(FIX_PINS)]
}
foreach pin $blocked_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $pin is not connected in the database"
  }
  set net [$iterm getNet]
  if {$net ni $nets} {
    lappend nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Guides of the nets that stand
# The router routes every net that has guides, wired or not, so only the
# rerouted nets keep theirs. Without this it starts the whole layout again.
set rerouted [dict create]
foreach net $nets {
  dict set rerouted $net 1
}
foreach net [$block getNets] {
  if {![dict exists $rerouted $net]} {
    $net clearGuides
  }
}

# Reroute
source flow/kit_rules.tcl
set lef_rules [tighten_kit_rules]
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $reports/route_fix_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
restore_kit_rules $lef_rules
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
write_db $::env(FIX_OUT)

set summary [open $reports/route_fix.txt w]
puts $summary "Reroute of the router's markers on [file tail $::env(FIX_IN)], written by flow/route_fix.tcl"
puts $summary ""
puts $summary "markers in [file tail $::env(FIX_DRC)]  $markers"
puts $summary "pins without access     [llength $blocked_pins] [join $blocked_pins]"
puts $summary "nets rerouted           [llength $nets]"
foreach net $nets {
  puts $summary "  [$net getName]"
}
puts $summary "violations after it     $violations"
close $summary
