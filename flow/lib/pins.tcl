# Pin rows

# Track grid of a routing layer across an edge: offset and pitch in um
set ::pin_tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048}}
set ::pin_widths {M3 0.018 M4 0.024 M5 0.024}

proc snap_to_track {layer position} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  expr {$offset + round(($position - $offset) / $pitch) * $pitch}
}

# Place pins in the given order along one die edge, from start to end (um along the edge),
# taking the layers in turn and snapping each pin to its layer's track
proc place_pin_row {pins edge layers start end {depth 0.27}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($units)}]
  set height [expr {[$die dy] / double($units)}]
  set count [llength $pins]
  set step [expr {($end - $start) / double($count)}]
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    set pin [lindex $pins $i]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set along [snap_to_track $layer [expr {$start + ($i + 0.5) * $step}]]
    lassign [dict get $::pin_tracks $layer] offset pitch
    while {[dict exists $used $layer,$along]} { set along [expr {$along + $pitch}] }
    dict set used $layer,$along 1
    set thickness [dict get $::pin_widths $layer]
    switch $edge {
      top    { set location [list $along [expr {$height - $depth / 2}]]; set size [list $thickness $depth] }
      bottom { set location [list $along [expr {$depth / 2}]]; set size [list $thickness $depth] }
      left   { set location [list [expr {$depth / 2}] $along]; set size [list $depth $thickness] }
      right  { set location [list [expr {$width - $depth / 2}] $along]; set size [list $depth $thickness] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
  }
}
