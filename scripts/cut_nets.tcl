# Nets across a north-south cut of a placed database, counted by kind
# (ODB= database, CUT_X= the cut in um from the die's west edge)
read_db $::env(ODB)
set block [ord::get_db_block]
set cut [ord::microns_to_dbu $::env(CUT_X)]

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return $x
}

# Name with bit and entry numbers taken out
proc kind_of {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[]} kind
  regsub -all {[0-9]+} $kind N kind
  return $kind
}

# The signal that a net carries: up through buffers, inverters and hold
# cells to the first other driver. A flop's output is named after the flop,
# since its net keeps no RTL name, and other unnamed logic after the cell.
proc root_kind {net} {
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [kind_of [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set net $input
        continue
      }
    }
    set kind [kind_of [$net getName]]
    if {[string match {SDF*} $master]} {
      return "flop [kind_of [$inst getName]]"
    } elseif {$kind in {_N_ netN}} {
      regsub {_ASAP7.*} $master {} cell
      return "unnamed, driven by $cell"
    }
    return $kind
  }
  return [kind_of [$net getName]]
}

set kinds [dict create]
set roots [dict create]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set west 0
  set east 0
  set xs [lmap iterm [$net getITerms] {pin_x $iterm}]
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  foreach x $xs {
    if {$x < $cut} { incr west } else { incr east }
  }
  if {$west == 0 || $east == 0} {
    continue
  }
  incr crossing
  dict incr kinds [kind_of [$net getName]]
  if {[$net getSigType] eq "SIGNAL"} {
    dict incr roots [root_kind $net]
  }
}

puts "nets across x = $::env(CUT_X) um: $crossing"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "%7d  %s" $count $kind]
}
puts ""
puts "signal nets by the signal they carry"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $roots] {
  puts [format "%7d  %s" $count $kind]
}
