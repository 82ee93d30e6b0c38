foreach library $::env(ABSTRACT_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# LAYOUT VIEW
# The routing bands that the block leaves to the top are obstructions in the
# block's own flow. They go before the abstract is written, so that the top
# sees free tracks there and not blocked ones.
if {[info exists ::env(ABSTRACT_LEF)]} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(RESERVED_LAYER)} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $::env(ABSTRACT_LEF)
}

# TIMING VIEW
# One corner a session, from the constraints' view mode, which has no driving
# cells on the ports.
if {[info exists ::env(ABSTRACT_LIB)]} {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(ABSTRACT_RC)
  estimate_parasitics -placement
  write_timing_model -library_name $::env(ABSTRACT_NAME) $::env(ABSTRACT_LIB)
}
