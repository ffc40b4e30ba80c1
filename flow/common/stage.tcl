foreach name {KIT_DIR BUILD_DIR DESIGN SDC SETTINGS} {
  if {![info exists ::env($name)]} {
    error "stage: environment variable $name is not set"
  }
}
set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
source [file dirname [info script]]/cells.tcl
source $::env(SETTINGS)

# VIEWS
proc read_views {} {
  global kit
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeram7_256x32.lef
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
}

# CONSTRAINTS AND WIRES
proc read_constraints {} {
  global kit barred_cells
  set ::mode func
  read_sdc $::env(SDC)
  source $kit/setRC.tcl
  set_dont_use $barred_cells
}

# STAGES
proc open_stage {stage} {
  global build
  read_views
  read_db $build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "stage: $message"
  }
}
