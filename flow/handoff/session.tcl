# LEVEL AND CORNER
set level $::env(LEVEL)
set role $::env(CORNER)
set corner [dict get {slow SS typical TT fast FF} $role]
set_thread_count $::env(THREADS)

# VIEWS
# Each level reads its cells and the partition as its own flow does, at this one corner alone.
if {$level eq "toa_chain"} {
  source flow/common/stage.tcl
  read_views [list $role]
} else {
  source flow/toa_combiner/settings.tcl
  source flow/common/cells.tcl
  set timing_corners [list $role]
  set chain_libs [dict create $role $::env(CHAIN_LIB)]
  source flow/toa_combiner/views.tcl
}
read_db $::env(DATABASE)
