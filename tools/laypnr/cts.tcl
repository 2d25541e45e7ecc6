# Clock tree options

# Keep the cluster's named clock mux cells whole at the grade: the tree builder would
# otherwise copy each mux and split the tree behind the copies
if {[info exists ::GRADE] && $::level eq "bpc_cluster"} {
  set ::clock_tree_options -no_gate_clones
}
