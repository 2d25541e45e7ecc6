# Hold at the tile inputs, tile view against tile netlist

set session $::env(TILE_HOLD_SESSION)
set mode $::env(TILE_HOLD_MODE)
set corner $::env(TILE_HOLD_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set report_dir $::env(TILE_HOLD_DIR)
set name ${mode}_$corner
puts "tile-input-hold: $mode mode at the $corner corner, $session session"

proc fail {message} {
  puts "tile-input-hold: FAIL, $message"
  exit 1
}

# Slack of a path in ps, refusing a figure that is not a finite number
proc slack_of {path} {
  set slack [sta::time_sta_ui [$path slack]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "unreadable slack $slack" }
  return $slack
}

# Refuse inputs that are missing, and parasitics or views older than what they describe
set pairs [list $::env(TILE_HOLD_CLUSTER_SPEF) $::env(TILE_HOLD_DATABASE) \
  $::env(TILE_VIEW_DIR)/bpc_tile_$corner.lib $::env(TILE_HOLD_TILE_NETLIST)]
if {$session eq "flat"} {
  lappend pairs $::env(TILE_HOLD_CLUSTER_SPEF) $::env(TILE_HOLD_CLUSTER_NETLIST) \
    $::env(TILE_HOLD_TILE_SPEF) $::env(TILE_HOLD_TILE_NETLIST)
}
foreach {newer older} $pairs {
  if {![file exists $older]} { fail "$older is missing" }
  if {![file exists $newer] || [file mtime $newer] < [file mtime $older]} { fail "$newer is missing or older than $older" }
}
set database "$::env(TILE_HOLD_DATABASE) of [clock format [file mtime $::env(TILE_HOLD_DATABASE)] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
puts "tile-input-hold: database $database"

# Kit views of the corner
set libraries [glob $::env(KIT_DIR)/lib/asap7sc7p5t_*_{LVT,SLVT}_${tag}_*.lib]
lappend libraries $::env(KIT_DIR)/lib/fakeram7_256x256.lib

if {$session eq "view"} {
  # Load the final database with the tile's view and the cluster wires
  read_db $::env(TILE_HOLD_DATABASE)
  foreach lib $libraries { read_liberty $lib }
  read_liberty $::env(TILE_VIEW_DIR)/bpc_tile_$corner.lib
  puts "tile-input-hold: cluster parasitics from $::env(TILE_HOLD_CLUSTER_SPEF)"
  read_spef $::env(TILE_HOLD_CLUSTER_SPEF)
} else {
  # Link both netlists as flat timing does, and give each tile copy the tile's wires
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram7_256x256.lef
  foreach lib $libraries { read_liberty $lib }
  read_verilog $::env(TILE_HOLD_TILE_NETLIST)
  read_verilog $::env(TILE_HOLD_CLUSTER_NETLIST)
  link_design -hier bpc_cluster
  puts "tile-input-hold: cluster parasitics from $::env(TILE_HOLD_CLUSTER_SPEF)"
  read_spef $::env(TILE_HOLD_CLUSTER_SPEF)
  set netlist [open $::env(TILE_HOLD_CLUSTER_NETLIST)]
  set copies [dict values [regexp -all -inline -line {^\s*bpc_tile\s+(\S+)\s*\(} [read $netlist]]]
  close $netlist
  puts "tile-input-hold: tile parasitics from $::env(TILE_HOLD_TILE_SPEF) for [llength $copies] copies"
  foreach copy $copies { read_spef -path $copy $::env(TILE_HOLD_TILE_SPEF) }
}

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
read_sdc constraints/bpc_cluster_$mode.sdc
set_propagated_clock [all_clocks]

# List the input pins of every tile
if {$session eq "view"} {
  set tiles [get_cells -filter "ref_name == bpc_tile"]
  set pins [get_pins -of_objects $tiles -filter "direction == input"]
} else {
  set tiles [get_cells $copies]
  set pins {}
  foreach copy $copies {
    lappend pins {*}[get_pins $copy/* -filter "direction == input"]
  }
}
if {[llength $tiles] == 0 || [llength $pins] == 0} { fail "no tile or no tile input found" }
puts "tile-input-hold: [llength $pins] input pins of [llength $tiles] tiles"
file mkdir $report_dir

# View session: the hold check that the view places at each pin
if {$session eq "view"} {
  file delete $report_dir/$name.tsv $report_dir/$name.summary
  set table [open $report_dir/$name.view.tsv w]
  puts $table [join {pin view_slack startpoint} \t]
  set count 0
  foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    puts $table [join [list [get_full_name [$path pin]] [format %.2f [slack_of $path]] \
      [get_full_name [get_property $path startpoint]]] \t]
    incr count
  }
  close $table
  if {$count == 0} { fail "no hold check at any tile input" }
  puts "tile-input-hold: $count of [llength $pins] tile inputs have a hold check in the view"
  exit 0
}

# Flat session: read the view's figures back
set view_file $report_dir/$name.view.tsv
if {![file exists $view_file] || [file mtime $view_file] < [file mtime $::env(TILE_HOLD_DATABASE)]} {
  fail "$view_file is missing or older than the database; run the view session first"
}
set view {}
set in [open $view_file]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] pin slack start
  if {![string is double -strict $slack]} { fail "unparsed line in $view_file: $line" }
  dict set view $pin [list $slack $start]
}
close $in
if {![dict size $view]} { fail "$view_file holds no pin" }

# Time the worst path through each hierarchical tile pin, and join it with the view
set rows {}
set view_only {}
set flat_only 0
foreach pin $pins {
  set pin_name [get_full_name $pin]
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [slack_of $path]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
    }
  }
  if {![dict exists $view $pin_name]} {
    if {$worst ne ""} { incr flat_only }
    continue
  }
  lassign [dict get $view $pin_name] view_slack view_start
  if {$worst eq ""} {
    lappend view_only $pin_name
    continue
  }
  lassign $worst flat_slack flat_start flat_end
  lappend rows [list $pin_name $view_slack $flat_slack [expr {$view_slack - $flat_slack}] $view_start $flat_start $flat_end]
}
set flat_names {}
foreach pin $pins { dict set flat_names [get_full_name $pin] 1 }
foreach pin_name [dict keys $view] {
  if {![dict exists $flat_names $pin_name]} { fail "view pin $pin_name is not a tile input of the flat design" }
}
if {![llength $rows]} { fail "no tile input is timed in both sessions" }
set rows [lsort -real -decreasing -index 3 $rows]

# Time the pins of the largest gaps again through the first cells inside the tile, whose input
# net takes the port's name, to confirm what the hierarchical pin gave
set confirmed 0
foreach row [lrange $rows 0 9] {
  lassign $row pin_name view_slack flat_slack
  set loads [get_pins -quiet -of_objects [get_nets -quiet $pin_name] -filter "direction == input"]
  if {![llength $loads]} { fail "no cell inside the tile on the net of $pin_name" }
  set worst ""
  foreach path [find_timing_paths -through $loads -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [slack_of $path]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq "" || abs($worst - $flat_slack) > 0.01} {
    fail "$pin_name gives $flat_slack ps at the pin but $worst ps at the cells inside"
  }
  incr confirmed
}
puts "tile-input-hold: $confirmed pins of the largest gaps give the same slack at the cells inside"

# Write the joined table, largest gap first
set table [open $report_dir/$name.tsv w]
puts $table [join {pin view_slack flat_slack gap view_startpoint flat_startpoint flat_endpoint} \t]
foreach row $rows {
  lassign $row pin_name view_slack flat_slack gap view_start flat_start flat_end
  puts $table [join [list $pin_name [format %.2f $view_slack] [format %.2f $flat_slack] [format %.2f $gap] \
    $view_start $flat_start $flat_end] \t]
}
close $table

# Summarize the gap: count, largest, mean and 99th percentile (nearest rank)
set gaps [lsort -real [lmap row $rows {lindex $row 3}]]
set count [llength $gaps]
set mean [expr {[tcl::mathop::+ {*}$gaps] / $count}]
set p99 [lindex $gaps [expr {int(ceil(0.99 * $count)) - 1}]]
set largest [lindex $gaps end]
set smallest [lindex $gaps 0]
set view_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set flat_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
set summary [open $report_dir/$name.summary w]
puts $summary "$mode $corner: database $database"
puts $summary "$mode $corner: parasitics $::env(TILE_HOLD_CLUSTER_SPEF) and $::env(TILE_HOLD_TILE_SPEF), view $::env(TILE_VIEW_DIR)/bpc_tile_$corner.lib"
set line [format "tile-input-hold: %s %s: %d pins, gap largest %.1f ps, mean %.1f ps, 99th percentile %.1f ps, smallest %.1f ps; worst view slack %.1f ps, worst flat slack %.1f ps" \
  $mode $corner $count $largest $mean $p99 $smallest $view_worst $flat_worst]
puts $line
puts $summary $line
set line [format "tile-input-hold: %s %s: %d inputs timed in the view only, %d in flat timing only, %d untimed in both" \
  $mode $corner [llength $view_only] $flat_only [expr {[llength $pins] - $count - [llength $view_only] - $flat_only}]]
puts $line
puts $summary $line
if {[llength $view_only]} {
  puts $summary "  timed in the view only: [join [lrange [lsort -dictionary $view_only] 0 19] {, }][expr {[llength $view_only] > 20 ? ", ..." : ""}]"
}
puts $summary [format "  %-22s %8s %8s %7s  %s" pin view flat gap "flat path"]
foreach row [lrange $rows 0 9] {
  lassign $row pin_name view_slack flat_slack gap view_start flat_start flat_end
  puts $summary [format "  %-22s %8.1f %8.1f %7.1f  %s to %s" $pin_name $view_slack $flat_slack $gap $flat_start $flat_end]
}
close $summary
