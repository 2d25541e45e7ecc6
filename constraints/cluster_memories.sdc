# Instruction SRAMs

# Derate the SRAM by 10%, because its Liberty view is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Derate its setup and hold times by the same 10%. The cell derate leaves timing checks as they
# are, and the view's hold time of 50 ps is then the only figure at the SRAM inputs that no
# corner moves.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_256x256]

# Program-write data
#
# wd_in is driven only by the program-write staging register, which never loads at an edge
# that captures a write or at the edge before it (assertions in bpc_prog_write check this).
# Its data therefore has two cycles to reach the SRAMs, and the hold check stays at the
# launch edge.
set sram_write_data {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] {
  lappend sram_write_data {*}[get_pins [get_full_name $sram]/wd_in*]
}
set_multicycle_path -setup 2 -to $sram_write_data
set_multicycle_path -hold 1 -to $sram_write_data
