source flow/toa_combiner/settings.tcl
set lef_files [glob -nocomplain -directory $kit_dir -- *.lef */*.lef]
read_lef [lsearch -inline -glob $lef_files *tech*.lef]
foreach flavor $vt_flavors {
  read_lef [lsearch -inline -regexp $lef_files "asap7sc7p5t_28_${flavor}_.*\\.lef$"]
}
read_lef $chain_lef
read_def $::env(PICTURE_DEF)

# Supplies, taps and fill are hidden and cells are filled by module, so the partitions, channels and
# the top's own cells stand out.
file delete -force $::env(PICTURE)
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names true} \
  -display_option {{Misc/Module view} true} \
  $::env(PICTURE)
if {![file exists $::env(PICTURE)]} { error "no picture written to $::env(PICTURE)" }
