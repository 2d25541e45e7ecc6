# Routing tracks

# Make the kit's tracks, leaving out every reserved-th M6 track from the router's grid.
# The left-out tracks start at y = 2 x 0.064 + 0.016 from the die origin, so the level above
# can route over the block on them.
proc make_block_tracks {{m6_reserved_every 0}} {
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

  if {$m6_reserved_every > 1} {
    set pitch [expr {0.064 * $m6_reserved_every}]
    for {set track 0} {$track < $m6_reserved_every - 1} {incr track} {
      make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset [expr {0.016 + 0.064 * $track}] -y_pitch $pitch
    }
  } else {
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  }
}

# Centre of the M6 track with the given index from the die origin, in um
proc m6_track_y {index} {
  expr {0.016 + 0.064 * $index}
}

# Rewrite the obstruction of one horizontal layer in an abstract as whole-width bars over
# the block's own tracks, leaving the reserved tracks open; tracks that carry supply pins
# stay out of the bars. Centres as from m6_track_y, width and die size in um.
proc open_reserved_tracks {lef layer reserved_every wire_width die_width die_height pin_centres} {
  set bars {}
  for {set track 0} {[m6_track_y $track] + $wire_width / 2 <= $die_height} {incr track} {
    set y [m6_track_y $track]
    if {$track % $reserved_every == $reserved_every - 1} continue
    if {[lsearch -real $pin_centres $y] >= 0} continue
    lappend bars [format "      RECT 0 %.3f %.3f %.3f ;" [expr {$y - $wire_width / 2}] $die_width [expr {$y + $wire_width / 2}]]
  }
  set in [open $lef]
  set text [read $in]
  close $in
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} { error "no obstructions in $lef" }
  set head [string range $text 0 $start]
  set tail [string range $text [expr {$start + 1}] end]
  set section [format {(\n\s*LAYER %s ;\n)(?:\s*RECT[^\n]*\n)+} $layer]
  set replacement "\\1[join $bars \n]\n"
  if {![regsub $section $tail $replacement tail]} { error "no $layer obstruction in $lef" }
  set text $head$tail
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
  puts "abstract: $layer obstruction as [llength $bars] bars, one track in $reserved_every open"
}
