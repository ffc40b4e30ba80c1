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
set lib_files [glob -nocomplain -directory $kit_dir -- *.lib *.lib.gz */*.lib */*.lib.gz */*/*.lib */*/*.lib.gz]
foreach flavor $vt_flavors {
  set corner_libs [lsearch -all -inline -regexp $lib_files "asap7sc7p5t_\[A-Z\]+_${flavor}VT_${corner}_nldm_\[0-9\]+\\.lib"]
  if {[llength $corner_libs] < 5} { error "expected five ${flavor}VT $corner libraries under $kit_dir, found [llength $corner_libs]" }
  foreach lib $corner_libs { read_liberty $lib }
}
read_liberty $chain_lib

# KIT SCRIPTS
set rc_script [lindex [glob -nocomplain -directory $kit_dir -- setRC.tcl */setRC.tcl] 0]
set tracks_script [lindex [glob -nocomplain -directory $kit_dir -- make_tracks.tcl */make_tracks.tcl] 0]
if {$rc_script eq "" || $tracks_script eq ""} { error "setRC.tcl or make_tracks.tcl missing under $kit_dir" }
