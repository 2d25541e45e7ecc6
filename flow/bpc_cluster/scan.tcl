# Cluster scan chains

# Clock root of a flop: the clock pin's net traced back through buffers and clock gates to
# the clock mux or port that starts its tree
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [$net getName] }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return [$source getName]
    }
  }
}

# Put a lockup latch behind a flop, clocked by the same clock, and return the latch output net.
# The latch sits at the given place, by default on the flop.
proc add_lockup {flop name {place {}}} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  if {$place eq ""} { set place [inst_centre $flop] }
  lassign $place x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [flop_output_net $flop QN]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# Tile input pin that a net reaches, directly or through buffers and inverters (timing-driven
# placement may put clock inverters there too)
proc tile_input_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "bpc_tile"} { return $iterm }
    if {[regexp {^(CK)?(BUF|INV)} $master]} {
      set found [tile_input_of [output_net $inst]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Take a tile input off its net, and remove the buffers and inverters that then drive nothing
proc cut_tile_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(CK)?(BUF|INV)} $master]} break
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Stitch the cluster's flops into segments by location and hang one tile chain behind each
#
# Chain c runs from scan_in[c] through a segment of cluster flops and a lockup latch into
# the tile scan input that scan_in[c] reaches in the netlist. Each clock tree's flops are
# ordered on their own, so that a segment changes trees at most once, behind a lockup latch.
proc stitch_cluster_chains {chains pattern band} {
  set block [ord::get_db_block]
  set band_dbu [dbu $band]

  # Order the flops of each clock tree by location
  set trees {}
  foreach flop [scan_flops $pattern] { dict lappend trees [clock_root $flop] $flop }
  set order {}
  foreach root [lsort [dict keys $trees]] {
    set flops [serpentine_order [dict get $trees $root] $band_dbu]
    puts "scan: [llength $flops] flops on the tree of $root"
    lappend order {*}$flops
  }

  # Keep a lockup latch from following a synchronizer's first stage, whose output must reach its
  # second stage and no other data pin: where one ends a tree's flops or a segment, it trades
  # places with the flop before it
  set total [llength $order]
  set ends {}
  for {set i 0} {$i < $total - 1} {incr i} {
    if {[clock_root [lindex $order $i]] ne [clock_root [lindex $order [expr {$i + 1}]]]} { lappend ends $i }
  }
  for {set segment 0} {$segment < $chains} {incr segment} { lappend ends [expr {($segment + 1) * $total / $chains - 1}] }
  foreach i $ends {
    set flop [lindex $order $i]
    if {$i == 0 || ![string match {*.stage1_q*} [$flop getName]]} continue
    set before [lindex $order [expr {$i - 1}]]
    if {[clock_root $before] ne [clock_root $flop] || [string match {*.stage1_q*} [$before getName]]} {
      error "scan: no flop to trade places with [$flop getName]"
    }
    set order [lreplace $order [expr {$i - 1}] $i $flop $before]
    puts "scan: [$flop getName] moved ahead of [$before getName], away from a lockup latch"
  }

  # Find the tile scan input of each chain, through any buffers that placement put behind the port
  set tile_inputs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set found [tile_input_of [net_of_port "scan_in\[$chain\]"]]
    if {$found eq ""} { error "scan: scan_in\[$chain\] reaches no tile" }
    lappend tile_inputs $found
  }

  # Cut the order into segments and give each the nearest free tile input
  set total [llength $order]
  set pairs {}
  for {set segment 0} {$segment < $chains} {incr segment} {
    set last [lindex $order [expr {($segment + 1) * $total / $chains - 1}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set box [[lindex $tile_inputs $chain] getBBox]
      set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend pairs [list [distance [inst_centre $last] $pin] $segment $chain]
    }
  }
  set chain_of {}
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair -> segment chain
    if {[dict exists $chain_of $segment] || [dict exists $taken $chain]} continue
    dict set chain_of $segment $chain
    dict set taken $chain 1
  }

  # Stitch each segment
  set report [open $::reports/scan_chains.txt w]
  set lockups 0
  for {set segment 0} {$segment < $chains} {incr segment} {
    set chain [dict get $chain_of $segment]
    set tile_input [lindex $tile_inputs $chain]
    set net [net_of_port "scan_in\[$chain\]"]
    cut_tile_input $tile_input
    set first [expr {$segment * $total / $chains}]
    set last [expr {($segment + 1) * $total / $chains - 1}]
    set previous ""
    for {set i $first} {$i <= $last} {incr i} {
      set flop [lindex $order $i]
      if {$previous ne "" && [clock_root $flop] ne [clock_root $previous]} {
        set net [add_lockup $previous "scan_lockup_${chain}_[incr lockups]"]
        puts $report "$chain lockup"
      }
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $net
      puts $report "$chain [$flop getName]"
      set net [flop_output_net $flop QN]
      set previous $flop
    }

    # Put the last latch at the tile's pin, because its half-cycle path ends there
    set box [$tile_input getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [add_lockup $previous "scan_lockup_${chain}_[incr lockups]" $pin]
    $tile_input connect $net
    puts $report "$chain [[$tile_input getInst] getName]/[[$tile_input getMTerm] getName]"
    puts "scan: chain $chain has [expr {$last - $first + 1}] cluster flops, then [[$tile_input getInst] getName]"
  }
  close $report
  puts "scan: $lockups lockup latches"
}
