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
