# Registers behind the control outputs

set platform $::env(PLATFORM_DIR)
set netlist $::env(RESET_CLUSTER_NETLIST)
set tile_netlist $::env(RESET_TILE_NETLIST)
set out_dir $::env(RESET_DIR)
set control_ports {link_out_valid ring_out_valid}

# Read the kit and both final netlists
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
foreach lib [glob $::env(KIT_DIR)/lib/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib] { read_liberty $lib }
read_liberty $::env(KIT_DIR)/lib/fakeram7_256x256.lib
read_verilog $tile_netlist
read_verilog $netlist
link_design bpc_cluster

# Find the registers that drive each control output, then those that feed their data input
proc source_registers {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    lappend found [get_cells -of_objects $pin]
  }
  return $found
}

set registers {}
foreach port $control_ports {
  set drivers [source_registers [get_ports $port]]
  puts "reset: $port is driven by [llength $drivers] register(s): [join [lmap cell $drivers {get_full_name $cell}] {, }]"
  foreach cell $drivers {
    dict set registers [get_full_name $cell] $cell
    set feeders [source_registers [get_pins [get_full_name $cell]/D]]
    puts "reset:   [get_full_name $cell] is fed by [llength $feeders] register(s)"
    foreach feeder $feeders { dict set registers [get_full_name $feeder] $feeder }
  }
}
if {[dict size $registers] == 0} {
  puts "reset: FAIL, no register found behind $control_ports"
  exit 1
}

# Write the checks, by instance and output pin for the netlist and by signal for the RTL,
# whose names the netlist keeps up to the cell type suffix
file mkdir $out_dir/netlist $out_dir/rtl
set netlist_checks [open $out_dir/netlist/registers.svh w]
set rtl_checks [open $out_dir/rtl/registers.svh w]
foreach name [lsort [dict keys $registers]] {
  set cell [dict get $registers $name]
  set signal [regsub {\$.*$} $name {}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    puts $netlist_checks "check_register(\"$signal\", dut.\\$name .[get_property $pin lib_pin_name]);"
  }
  puts $rtl_checks "check_register(\"$signal\", dut.$signal);"
}
close $netlist_checks
close $rtl_checks
puts "reset: [dict size $registers] registers listed in $out_dir"
