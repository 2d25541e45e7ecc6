# Shared flow procedures

set ::level $::env(LEVEL)
set ::build $::env(BUILD_DIR)
set ::kit $::env(KIT_DIR)
set ::platform $::env(PLATFORM_DIR)
set ::reports $::env(REPORT_DIR)
set ::seed $::env(SEED)

# Speed grade, which the constraints read; empty for releases 1.x
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { set ::GRADE $::env(GRADE) }
file mkdir $::reports

# Kit views
set ::tech_lef $::platform/lef/asap7_tech_1x_201209.lef
set ::cell_lefs [list $::platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $::platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ::corner_tags {slow SS fast FF typical TT}

proc kit_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files {*}[glob $::kit/lib/asap7sc7p5t_${group}_${vt}_${tag}_*.lib]
    }
  }
  return $files
}

# Read the LEF views, then the Liberty views of the given corners
proc read_kit {corners {macro_lefs {}} {macro_libs {}}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $macro_lefs] { read_lef $lef }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat [kit_libraries $corner] $macro_libs] { read_liberty -corner $corner $lib }
    }
  } else {
    foreach lib [concat [kit_libraries [lindex $corners 0]] $macro_libs] { read_liberty $lib }
  }
  source $::platform/liberty_suppressions.tcl
}

# Options of every extraction, which a tool hook can add to
set ::extract_options {}

proc set_kit_rc {} {
  source $::platform/setRC.tcl
}

# Run the tool hook of a stage, if there is one
proc run_hook {name} {
  set hook $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    puts "hook $name"
    uplevel #0 [list source $hook]
  }
}

# Take the tool's settings for every stage
run_hook common

proc load_stage {database} {
  read_db $::build/$database.odb
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Read the flow constraints: the functional mode with the scan enable left free, so that shift paths are repaired too
proc read_flow_constraints {} {
  read_sdc constraints/$::level\_func.sdc
  unset_case_analysis [get_ports scan_en]
}

# Timing, area and cell figures of a stage, and one summary line
proc report_stage {name} {
  set file $::reports/$name
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input nets fanout} > $file.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap input nets fanout} > $file.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical.rpt
  report_design_area > $file.area.rpt
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set cells 0
  set area 0.0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set line [format "%s %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.1f um2 cell area, SLVT %.1f%%" \
    $::level $name [expr {[sta::time_sta_ui $wns]}] [expr {[sta::time_sta_ui $tns]}] [expr {[sta::time_sta_ui $hold]}] \
    $cells $area [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  puts $line
  set out [open $file.summary w]
  puts $out $line
  close $out
}

# Copy an SDC file without its set_driving_cell lines, with the project files that it sources
# written in place. Timing models count a port's driving cell into every arc, so views are
# written from such a copy.
proc write_sdc_without_drivers {source target} {
  set lines {}
  set in [open $source]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      set copy [file tempfile path]
      close $copy
      write_sdc_without_drivers $inner $path
      set nested [open $path]
      lappend lines [string trimright [read $nested] \n]
      close $nested
      file delete $path
      continue
    }
    lappend lines $line
  }
  close $in
  set out [open $target w]
  puts $out [join $lines \n]
  close $out
}

# Pins and places of every signal net, to find the nets that an edit of a routed design touched
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Remove the wires of nets that are new or whose pins changed or moved since the signatures were taken
proc destroy_changed_wires {before} {
  set destroyed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets removed for rerouting"
  return $destroyed
}
