# Kit spacing rules that the technology LEF leaves looser
# The LEF lets V6 cuts stand 34 nm apart and a tip narrower than 25 nm come
# within 18 nm of a wire on M2 and M3, where the kit's rule table wants
# 45 nm between V6 cuts and 25 nm from any edge of 36 nm or less to a
# longer one. The router works to the kit's figures, and the database is
# written with the LEF's values again.

proc tighten_kit_rules {} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set saved {}

  set cut_rule [lindex [[$tech findLayer V6] getTechLayerCutSpacingTableDefRules] 0]
  lappend saved [list cut $cut_rule [$cut_rule getDefault]]
  $cut_rule setDefault [expr {round(0.045 * $dbu)}]

  foreach name {M2 M3} {
    foreach rule [[$tech findLayer $name] getTechLayerSpacingEolRules] {
      lappend saved [list eol $rule [$rule getEolWidth] [$rule getEolSpace] [$rule isParallelEdgeValid]]
      $rule setEolWidth [expr {round(0.037 * $dbu)}]
      $rule setEolSpace [expr {round(0.025 * $dbu)}]
      $rule setParallelEdgeValid 0
    }
  }
  if {[llength $saved] != 3} {
    error "expected the LEF's V6 spacing table and one end-of-line rule on each of M2 and M3"
  }
  return $saved
}

proc restore_kit_rules {saved} {
  foreach entry $saved {
    lassign $entry kind rule first second third
    if {$kind eq "cut"} {
      $rule setDefault $first
    } else {
      $rule setEolWidth $first
      $rule setEolSpace $second
      $rule setParallelEdgeValid $third
    }
  }
}
