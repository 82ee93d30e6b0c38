define_corners slow fast
foreach library $::env(STAGE_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(STAGE_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(STAGE_DB)
source $::env(STAGE_RC)

# CONSTRAINTS
# The clock tree is built, so the port delays count from its mean arrival.
# The register that stands for the mean is chosen as the constraints are
# read, from the parasitics loaded then, so they are read once the stage's
# parasitics are in, as sign-off reads them.
proc stage_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
}
