# picture of a DEF, drawn by openroad (QT_QPA_PLATFORM=offscreen): cells, and
# only the layers that PICTURE_LAYERS names
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list -display_option {Layers/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false}]
foreach layer $::env(PICTURE_LAYERS) {
  lappend options -display_option [list Layers/$layer true]
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
