# ============================================================================
# pfe_image.tcl : picture of the placed pfe layout
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pfe_settings.tcl

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

read_lef $platform_dir/lef/$tech_lef
foreach lef $cell_lefs {
  read_lef $platform_dir/lef/$lef
}
foreach master [list $fifo_master $context_master $tag_master] {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(INPUT_DEF)

if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}

# Supply nets hidden, so that the cells show between the macros
save_image -width $image_width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(OUTPUT_IMAGE)
