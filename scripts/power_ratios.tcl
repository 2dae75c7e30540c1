# Standard-cell power of one bench run at one corner, for scripts/power_ratios.py
set corner $::env(POWER_CORNER)
set lib_dir $::env(POWER_LIB_DIR)

# Libraries
# The kit's list of harmless Liberty warnings needs OpenROAD's message
# commands, which sta lacks.
if {[info commands suppress_message] ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}.lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64_${corner}.lib

# Design and parasitics
# A placed database gives the kit's wire estimate in place of a SPEF, and
# the netlist alone gives pin loads only.
if {$::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
  read_sdc flow/sdc/func.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "POWER parasitics estimated from $::env(POWER_ODB)"
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design cuesta_iq
  read_sdc flow/sdc/func.sdc
  if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics from $::env(POWER_SPEF)"

    # SPEF coverage
    # A driver whose net reaches nothing else has no wire to extract, so it
    # is counted apart. A name that cannot be found counts as unannotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    puts -nonewline $annotation
    set unannotated 0
    set partial 0
    set floating 0
    set section ""
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
        continue
      }
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      if {$section eq "partially unannotated"} {
        incr partial
        continue
      }
      if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        incr unannotated
        continue
      }
      set ends 0
      if {$net ne ""} {
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      }
      if {$ends > 1} {
        incr unannotated
      } else {
        incr floating
      }
    }
    puts "POWER spef unannotated $unannotated partial $partial floating $floating"
  } else {
    puts "POWER parasitics none, pin loads only"
  }
}

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power

# Standard cells
# The payload macros are taken out by instance, whichever group they fall in.
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set macros [get_cells -filter "ref_name == fakeregfile_64x64" *]
set macro_count 0
foreach macro $macros {
  lassign [sta::instance_power $macro $scene] macro_internal macro_switching macro_leakage macro_total
  set internal [expr {$internal - $macro_internal}]
  set switching [expr {$switching - $macro_switching}]
  set leakage [expr {$leakage - $macro_leakage}]
  set total [expr {$total - $macro_total}]
  incr macro_count
}
puts "POWER macros $macro_count"
puts "POWER cells [expr {[llength [get_cells *]] - $macro_count}]"
puts [format "POWER standard_cells internal %.6e switching %.6e leakage %.6e total %.6e" \
  $internal $switching $leakage $total]
