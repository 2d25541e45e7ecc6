# Scan insertion by database edits

# Replace every flop of the given masters by its scan twin, keeping name, place and nets.
# The twin's scan enable goes to the scan enable net; its scan input stays open until stitching.
proc swap_scan_flops {twins scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {pattern replacement} $twins {
      if {[regexp $pattern $name]} { set twin [regsub $pattern $name $replacement]; break }
    }
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no scan twin $twin for $name" }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set inst_name [$inst getName]
    $inst rename "${inst_name}__plain"
    set scan [odb::dbInst_create $block $master $inst_name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# Scan flops of the block, by master pattern
proc scan_flops {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in horizontal bands, left to right in even bands and right to left in odd ones
proc serpentine_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [$inst getName] $inst]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the tie cells, buffers and inverters behind it that then
# drive nothing either
proc remove_dangling {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  if {$driver ne "" && [regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dangling $input }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Drive an output port from the given net, removing the constant that held it
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dangling $old
  }
  $bterm connect $net
}

# Output net of a flop, made if the flop drives nothing
proc flop_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops into chains of equal length by location, each from scan_in[c] to scan_out[c]
proc stitch_scan_chains {chains pattern band {input scan_in} {output scan_out}} {
  set order [serpentine_order [scan_flops $pattern] [expr {round($band * [[ord::get_db_block] getDbUnitsPerMicron])}]]
  set total [llength $order]
  set report [open $::reports/scan_chains.txt w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set net [net_of_port "${input}\[$chain\]"]
    for {set i $first} {$i <= $last} {incr i} {
      set inst [lindex $order $i]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $net
      puts $report "$chain [$inst getName]"
      set net [flop_output_net $inst QN]
    }
    drive_port "${output}\[$chain\]" $net
    puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
  }
  close $report
}
