# TECHNOLOGY AND CELLS
set lef_files [glob -nocomplain -directory $kit_dir -- *.lef */*.lef]
set tech_lef [lsearch -all -inline -glob $lef_files *tech*.lef]
if {[llength $tech_lef] != 1} { error "expected one technology LEF under $kit_dir, found [llength $tech_lef]" }
read_lef $tech_lef
foreach flavor $vt_flavors {
  set cell_lef [lsearch -all -inline -regexp $lef_files "asap7sc7p5t_28_${flavor}_.*\\.lef$"]
  if {[llength $cell_lef] != 1} { error "expected one ${flavor} cell LEF under $kit_dir, found [llength $cell_lef]" }
  read_lef $cell_lef
}
read_lef $chain_lef

# TIMING VIEWS
# A stage that repairs hold reads each corner as a timing corner of its own, slow first. The kit's fast
# RVT library lacks a timing group of four XOR and XNOR arcs that the slow one has, which is passed by.
set lib_files [glob -nocomplain -directory $kit_dir -- *.lib *.lib.gz */*.lib */*.lib.gz */*/*.lib */*/*.lib.gz]
if {![info exists timing_corners]} { set timing_corners slow }
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  suppress_message STA 1140
  suppress_message STA 1122
}
foreach timing_corner $timing_corners {
  set corner [dict get $corner_process $timing_corner]
  if {[llength $timing_corners] > 1} { set corner_option [list -corner $timing_corner] }
  foreach flavor $vt_flavors {
    set corner_libs [lsearch -all -inline -regexp $lib_files "asap7sc7p5t_\[A-Z\]+_${flavor}VT_${corner}_nldm_\[0-9\]+\\.lib"]
    if {[llength $corner_libs] < 5} { error "expected five ${flavor}VT $corner libraries under $kit_dir, found [llength $corner_libs]" }
    # The kit ships a later copy of some groups; the earliest of each is read, as in the partition.
    set groups {}
    foreach lib [lsort $corner_libs] {
      regexp {asap7sc7p5t_([A-Z0-9]+)_} [file tail $lib] -> group
      if {[dict exists $groups $group]} continue
      dict set groups $group $lib
      read_liberty {*}$corner_option $lib
    }
  }
  if {![dict exists $chain_libs $timing_corner]} { error "no timing view of $chain_master for the $timing_corner corner" }
  read_liberty {*}$corner_option [dict get $chain_libs $timing_corner]
}

source flow/common/wires.tcl

# KIT SCRIPTS
set rc_script [lindex [glob -nocomplain -directory $kit_dir -- setRC.tcl */setRC.tcl] 0]
set tracks_script [lindex [glob -nocomplain -directory $kit_dir -- make_tracks.tcl */make_tracks.tcl] 0]
set rcx_rules [lindex [glob -nocomplain -directory $kit_dir -- rcx_patterns.rules */rcx_patterns.rules] 0]
if {$rc_script eq "" || $tracks_script eq "" || $rcx_rules eq ""} {
  error "setRC.tcl, make_tracks.tcl or rcx_patterns.rules missing under $kit_dir"
}
