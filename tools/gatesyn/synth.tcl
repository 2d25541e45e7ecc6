# Synthesis of one level

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $build/reports $build/logs

# Read the slow corner, LVT first so that it sets the flops
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/lib/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  foreach lib $::env(SYNTH_EXTRA_LIBS) { read_liberty $lib }
}

# Read the layers for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Bar cells without a scan twin, latches and the thinnest cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register as written, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(NUM_THREADS)

# Read the RTL
set files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list
set options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }
}
read_rtl -top $level {*}$options {*}$files

# Constrain to the functional mode
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Build, keeping the stages for the equivalence check
file delete -force $build/synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -seed $::env(SEED) -stages $build/synth_stages

# Write the netlist and the reports
report_results > $build/reports/synth_results.txt
report_cell_usage > $build/reports/synth_cells.txt
report_estimate > $build/reports/synth_estimate.txt
report_checks -path_count 20 > $build/reports/synth_paths.txt
write_register_record $build/reports/synth_registers.tsv
write_netlist $build/synth.v
