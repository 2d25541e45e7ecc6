# Tile power grid

# Connect the cells to the switched rail
add_global_connection -net VDD_EV -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_EV -ground VSS

# Rails on M1 and M2 and straps on M5
define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 0.276
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# Add the M6 pin straps, on single tracks so that every third track stays free for the cluster,
# which reaches them from M7: VDD_EV on track 3m and VSS on track 3m + 1, every 42 tracks
set first_track [expr {3 * int(ceil(($core_margin + 0.1) / (3 * 0.064)))}]
set last_track [expr {int(($die_height - $core_margin - 0.1) / 0.064)}]
set power_centres {}
set ground_centres {}
for {set track $first_track} {$track + 1 <= $last_track} {incr track 42} {
  lappend power_centres [m6_track_y $track]
  lappend ground_centres [m6_track_y [expr {$track + 1}]]
}
set strap_left $core_margin
set strap_right [expr {$die_width - $core_margin}]
add_pin_straps VDD_EV M6 0.032 $power_centres $strap_left $strap_right
add_pin_straps VSS M6 0.032 $ground_centres $strap_left $strap_right
add_strap_vias M5 M6 VIA56 0.058
