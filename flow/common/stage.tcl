foreach name {KIT_DIR BUILD_DIR DESIGN SDC SETTINGS} {
  if {![info exists ::env($name)]} {
    error "stage: environment variable $name is not set"
  }
}
set kit $::env(KIT_DIR)
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
source [file dirname [info script]]/cells.tcl
source [file dirname [info script]]/wires.tcl
source $::env(SETTINGS)

# VIEWS
# Corners go by role. A session with more than one defines them as timing corners, slow first. The SRAM
# has a typical view only, so every corner reads the same one.
set corner_process {slow SS typical TT fast FF}

proc read_views {{corners slow}} {
  global kit corner_process
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeram7_256x32.lef
  set corner_option {}
  # The SRAM's one view is read again for each corner under its own name, and the kit's fast RVT library
  # lacks a timing group of four XOR and XNOR arcs that the slow one has. Both are known and passed by.
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    suppress_message STA 1140
    suppress_message STA 1122
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    set process [dict get $corner_process $corner]
    foreach vt {RVT LVT SLVT} {
      foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty {*}$corner_option $kit/lib/NLDM/asap7sc7p5t_$group
      }
    }
    read_liberty {*}$corner_option $kit/lib/NLDM/fakeram7_256x32.lib
  }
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
proc open_stage {stage {corners slow}} {
  global build
  read_views $corners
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
