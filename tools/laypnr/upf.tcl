# Supply crossings

# List the crossings that the power intent leaves without isolation or level shifting
report_domain_crossings -bare > $::reports/1_floorplan.crossings.rpt
