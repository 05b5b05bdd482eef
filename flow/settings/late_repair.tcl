# Repair options after placement

# Keep later repairs to the failing paths
# The router's repairs after placement take the options in
# LATE_REPAIR_OPTIONS, so that they change only the cells of paths below
# their margin and move no other cell. Paths that met keep the cells that
# placement timed.
if {![info exists ::env(LATE_REPAIR_OPTIONS)]} {
  error "late repair: LATE_REPAIR_OPTIONS is not set"
}
if {[info commands ::repair_timing_all_paths] eq ""} {
  rename ::repair_timing_helper ::repair_timing_all_paths
  proc ::repair_timing_helper {args} {
    ::repair_timing_all_paths {*}$args {*}$::env(LATE_REPAIR_OPTIONS)
  }
}
