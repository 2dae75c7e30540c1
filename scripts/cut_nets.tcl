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

set kinds [dict create]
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

  # Kind: the name with bit and entry numbers taken out
  regsub -all {\\?\[[0-9]+\\?\]} [$net getName] {[]} kind
  regsub -all {[0-9]+} $kind N kind
  dict incr kinds $kind
}

puts "nets across x = $::env(CUT_X) um: $crossing"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "%7d  %s" $count $kind]
}
