# Cluster power grid

# Connect the supplies: the tiles' own rail to VDD_EV, every other cell and macro to VDD_AON
add_global_connection -net VDD_EV -pin_pattern {^VDD_EV$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_EV

# Rails and straps of the cell rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -nets {VDD_AON VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5 -nets {VDD_AON VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0 -nets {VDD_AON VSS}

# Bump meshes
#
# M8 and M9 carry all three nets in groups of three straps on an 8 um pitch, so that the
# 25 um pad of every bump covers three straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.066 -pitch 8.0 -offset 1.0 -nets {VDD_AON VSS VDD_EV} -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.066 -pitch 8.0 -offset 1.0 -nets {VDD_AON VSS VDD_EV} -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart, because the via array's own 34 nm breaks the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart for the same reason
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: VDD_EV and VSS straps on M7 over each tile, down to the tile's own M6 straps
define_pdn_grid -macro -name tile -cells bpc_tile -grid_over_boundary -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0 -nets {VDD_EV VSS}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# SRAMs: the core's M5 straps cross each macro and reach its M4 pins
define_pdn_grid -macro -name sram -cells $::sram_master -grid_over_boundary -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
