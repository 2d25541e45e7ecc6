# Power grid helpers

# Join crossing straps of each supply net on two adjacent layers with a tech via, in a row of
# cuts across the wider strap. pdngen refuses a single-track M6 strap for want of enclosure
# across it, while the router uses the same via on such wires.
proc add_strap_vias {lower upper via_name cut_pitch} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set via [$tech findVia $via_name]
  set units [$block getDbUnitsPerMicron]
  set pitch [expr {round($cut_pitch * $units)}]
  set added 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set lows {}
    set highs {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq $lower} { lappend lows $box }
        if {$layer eq $upper} { lappend highs $box }
      }
    }
    if {![llength $lows] || ![llength $highs]} continue
    set swire [lindex [$net getSWires] 0]
    foreach high $highs {
      foreach low $lows {
        set x1 [expr {max([$low xMin], [$high xMin])}]
        set x2 [expr {min([$low xMax], [$high xMax])}]
        set y1 [expr {max([$low yMin], [$high yMin])}]
        set y2 [expr {min([$low yMax], [$high yMax])}]
        if {$x1 >= $x2 || $y1 >= $y2} continue
        set y [expr {($y1 + $y2) / 2}]
        set cuts [expr {max(1, ($x2 - $x1) / $pitch)}]
        set first [expr {($x1 + $x2) / 2 - ($cuts - 1) * $pitch / 2}]
        for {set cut 0} {$cut < $cuts} {incr cut} {
          odb::dbSBox_create $swire $via [expr {$first + $cut * $pitch}] $y STRIPE
          incr added
        }
      }
    }
  }
  puts "power: $added $lower to $upper cuts"
  return $added
}

# Supply straps on single tracks across the core, each one a pin of its net, at the given centres (um).
# Horizontal straps run from x1 to x2.
proc add_pin_straps {net_name layer_name width centres x1 x2} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set units [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set half [expr {round($width * $units / 2)}]
  set left [expr {round($x1 * $units)}]
  set right [expr {round($x2 * $units)}]
  foreach centre $centres {
    set y [expr {round($centre * $units)}]
    odb::dbSBox_create $swire $layer $left [expr {$y - $half}] $right [expr {$y + $half}] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $left [expr {$y - $half}] $right [expr {$y + $half}]
    $pin setPlacementStatus FIRM
  }
  puts "power: [llength $centres] $layer_name straps on $net_name"
}
