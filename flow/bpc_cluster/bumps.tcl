# Bump map

# Bumps lie on a 50 um pitch from (25, 25) in the cluster's own coordinates. VDD and VSS
# alternate in a checkerboard, so the map repeats every 100 um and every copy of the cluster
# that is placed at a multiple of 100 um sees the same one.
set ::bump_pitch 50.0
set ::bump_first 25.0
set ::bump_pad 25.0

# Every bump as {x y supply}, supply VDD or VSS
proc bump_sites {die_width die_height} {
  set sites {}
  set columns [expr {int(($die_width - $::bump_first) / $::bump_pitch) + 1}]
  set rows [expr {int(($die_height - $::bump_first) / $::bump_pitch) + 1}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$::bump_first + $column * $::bump_pitch}]
      set y [expr {$::bump_first + $row * $::bump_pitch}]
      lappend sites [list $x $y [expr {($row + $column) % 2 ? "VSS" : "VDD"}]]
    }
  }
  return $sites
}

# Is the point (x, y) inside the box {x0 y0 x1 y1}?
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# Bumps with their nets: a VDD bump whose centre lies over a tile is VDD_EV, every other VDD
# bump is VDD_AON. The tiles are given as boxes in um.
proc bump_map {die_width die_height tile_boxes} {
  set map {}
  foreach site [bump_sites $die_width $die_height] {
    lassign $site x y supply
    set net $supply
    if {$supply eq "VDD"} {
      set net VDD_AON
      foreach box $tile_boxes {
        if {[inside $x $y $box]} { set net VDD_EV }
      }
    }
    lappend map [list $x $y $net]
  }
  return $map
}
