# Speed grades: the core clock period and the budgets that follow it, in ps
#
# Release 1.x is the 1000 grade, at 1.0 GHz. A grade's sign-off configuration sets the Tcl
# variable GRADE in each mode, and the flow exports it in the environment; without either,
# the constraints are those of the 1000 grade. Every mode file takes its figures from this
# table, so the grades share one set of constraints.
#
#   core_period        clk_core period
#   tile_instr         tile instr and instr_valid inputs: SRAM clock to output and wire
#   tile_step_en       tile step_en input: spine register, fanout to eight tiles
#   tile_rst           tile rst input: one spine register for each tile
#   tile_ex_in         tile ex_in inputs: xchg_q and its fanout to eight tiles
#   tile_ex_out        tile ex_out outputs: clamp and wire to xchg_q and its setup
#   tile_scan          tile scan ports while scan is off
#   cluster_scan_out   cluster scan_out outputs while scan is off
#
# The 1200 grade keeps every boundary budget but the tile's control inputs and the cluster's
# scan outputs (the plan, section Speed grade 1200). Synthesis reads the constraints with a
# reader of its own, so the table keeps to plain if and set.
if {[info exists ::GRADE]} {
  set grade $::GRADE
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
} else {
  set grade 1000
}
if {$grade == 1000} {
  set core_period 1000
  set tile_instr 350
  set tile_step_en 450
  set tile_rst 450
  set tile_ex_in 500
  set tile_ex_out 500
  set tile_scan 500
  set cluster_scan_out 300
} elseif {$grade == 1200} {
  set core_period 833
  set tile_instr 350
  set tile_step_en 420
  set tile_rst 400
  set tile_ex_in 500
  set tile_ex_out 500
  set tile_scan 500
  set cluster_scan_out 200
} else {
  error "common_grade.sdc: no speed grade $grade"
}
